# ===========================================================================
# lane_model.py  Reference arithmetic of the lane
# ===========================================================================

import math

SINE = [math.floor(16384 * math.sin(math.pi * i / 256) + 0.5) for i in range(129)]
EXP2 = [math.floor(16384 * 2 ** (i / 64) + 0.5) for i in range(65)]


def rhe(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        return quotient + 1
    return quotient


def sat16(value):
    return max(-32768, min(32767, value))


def sinq(r):
    if r == 16384:
        return SINE[128]
    i = r >> 7
    return SINE[i] + rhe((SINE[i + 1] - SINE[i]) * (r & 127), 7)


def cossin(angle):
    quadrant = angle >> 14
    r = angle & 0x3FFF
    s1 = sinq(r)
    s2 = sinq(16384 - r)
    return [(s2, s1), (-s1, s2), (-s2, -s1), (s1, -s2)][quadrant]


def exp2q(level):
    u = rhe(level * 47274, 15)
    n = u >> 11
    v = u & 2047
    i = v >> 5
    t = v & 31
    w = EXP2[i] + rhe((EXP2[i + 1] - EXP2[i]) * t, 5)
    s = n - 3
    if s > 0:
        return 32767
    if s == 0:
        return w
    return rhe(w, min(-s, 16))


def rotate(re, im, gain, angle, rebuild):
    if gain == 0:
        re, im = 0, 0
    elif gain == 2:
        re, im = sat16(2 * re), sat16(2 * im)
    if rebuild:
        angle = (angle + rhe(im * 41722, 13)) & 0xFFFF
        re, im = exp2q(re), 0
    cos, sin = cossin(angle)
    return sat16(rhe(re * cos - im * sin, 14)), sat16(rhe(re * sin + im * cos, 14))


def lane_sums(inverse, rebuild, kernel, a, b):
    """Butterfly sums as the lane leaves them, before halving and saturation.

    a and b are (re, im, twiddle, gain, kentry) with signed re and im. A
    forward pass adds the rounding one of the halving.
    """
    rotated = []
    for re, im, twiddle, gain, kentry in (a, b):
        angle = twiddle
        if kernel:
            gain = kentry >> 15
            angle = (twiddle + ((kentry & 0x7FFF) << 1)) & 0xFFFF
        rotated.append(rotate(re, im, gain, angle, rebuild))
    (a_re, a_im), (b_re, b_im) = rotated
    one = 0 if inverse else 1
    return (a_re + b_re + one, a_im + b_im + one, a_re - b_re + one, a_im - b_im + one)

