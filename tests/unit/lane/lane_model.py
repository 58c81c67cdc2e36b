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


def apply_gain(re, im, gain):
    """Gain of the select stage: 0 clears the sample, 2 doubles it."""
    if gain == 0:
        return 0, 0
    if gain == 2:
        return sat16(2 * re), sat16(2 * im)
    return re, im


def rotate(re, im, angle, rebuild):
    if rebuild:
        angle = (angle + rhe(im * 41722, 13)) & 0xFFFF
        re, im = exp2q(re), 0
    cos, sin = cossin(angle)
    return sat16(rhe(re * cos - im * sin, 14)), sat16(rhe(re * sin + im * cos, 14))


def lane_sums(rebuild, kernel, a, b):
    """Butterfly sums as the lane leaves them, before halving and saturation.

    a and b are (re, im, twiddle, kangle) with signed re and im, their gain
    already applied. The kernel angle counts only on the kernel pass.
    """
    rotated = []
    for re, im, twiddle, kangle in (a, b):
        angle = twiddle
        if kernel:
            angle = (twiddle + (kangle << 1)) & 0xFFFF
        rotated.append(rotate(re, im, angle, rebuild))
    (a_re, a_im), (b_re, b_im) = rotated
    return (a_re + b_re, a_im + b_im, a_re - b_re, a_im - b_im)
