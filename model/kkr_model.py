#!/usr/bin/env python3
# ===========================================================================
# kkr_model.py  Bit-exact reference model of the engine
# ===========================================================================

import argparse
import math
import os
import sys
from collections import Counter

ROWS = 64
COLS = 64
SAMPLES = ROWS * COLS
PASSES = 36
GROUPS = 256

# Set to a Counter to record which arithmetic paths a frame exercises
coverage = None


def note(event):
    if coverage is not None:
        coverage[event] += 1


# ===========================================================================
# Rounding and saturation
# ===========================================================================

def rhe(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        return quotient + 1
    return quotient


def is_tie(value, shift):
    return value & ((1 << shift) - 1) == 1 << (shift - 1)


def sat16(value):
    if value > 32767:
        return 32767
    if value < -32768:
        return -32768
    return value


def sat16_at(value, site):
    if value > 32767:
        note(site + " sat high")
        return 32767
    if value < -32768:
        note(site + " sat low")
        return -32768
    return value


def rhe_at(value, shift, site):
    if is_tie(value, shift):
        quotient = value >> shift
        note(site + (" tie up" if quotient & 1 else " tie down"))
    return rhe(value, shift)


def bitrev6(value):
    result = 0
    for bit in range(6):
        result |= ((value >> bit) & 1) << (5 - bit)
    return result


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# ===========================================================================
# Tables
# ===========================================================================

def round_half_up(value):
    return math.floor(value + 0.5)


LN_TABLE = [round_half_up(32768 * math.log(1 + i / 64)) for i in range(65)]
SINE_TABLE = [round_half_up(16384 * math.sin(math.pi * i / 256)) for i in range(129)]
EXP_TABLE = [round_half_up(16384 * 2 ** (i / 64)) for i in range(65)]

LN2_Q15 = 22713
LOG2E_Q15 = 47274
PHASE_TO_ANGLE_Q13 = 41722


def table_ties():
    """Return the entries whose real value lies within 1e-6 of a rounding tie."""
    sources = {
        "LN": [32768 * math.log(1 + i / 64) for i in range(65)],
        "T": [16384 * math.sin(math.pi * i / 256) for i in range(129)],
        "E": [16384 * 2 ** (i / 64) for i in range(65)],
        "log2e": [32768 / math.log(2)],
        "ln2": [32768 * math.log(2)],
        "angle": [2 ** 16 / (2 * math.pi) / 2 ** 11 * 2 ** 13],
    }
    found = []
    for name, values in sources.items():
        for index, value in enumerate(values):
            if abs(value - math.floor(value) - 0.5) < 1e-6:
                found.append((name, index, value))
    return found


# ===========================================================================
# Intake
# ===========================================================================

def intake_log(pixel, dark, background):
    if pixel > dark:
        x = pixel - dark
    else:
        x = 1
        note("intake below dark")

    exponent = x.bit_length() - 1
    fraction = (x << (11 - exponent)) - 2048
    index = fraction >> 5
    step = fraction & 31
    if index == 63:
        note("intake last segment")

    delta = (LN_TABLE[index + 1] - LN_TABLE[index]) * step
    y = LN_TABLE[index] + rhe_at(delta, 5, "intake interp")
    log_q15 = exponent * LN2_Q15 + y
    return sat16_at(rhe_at(log_q15, 5, "intake halve") - background, "intake")


# ===========================================================================
# Complex-exponential unit
# ===========================================================================

def sinq(r):
    index = r >> 7
    if index == 128:
        return SINE_TABLE[128]
    delta = (SINE_TABLE[index + 1] - SINE_TABLE[index]) * (r & 127)
    return SINE_TABLE[index] + rhe(delta, 7)


def cossin(angle):
    quadrant = (angle >> 14) & 3
    r = angle & 0x3FFF
    s1 = sinq(r)
    s2 = sinq(16384 - r)
    note("quadrant %d" % quadrant)
    if quadrant == 0:
        return s2, s1
    if quadrant == 1:
        return -s1, s2
    if quadrant == 2:
        return -s2, -s1
    return s1, -s2


def exp2q(a):
    u = rhe_at(a * LOG2E_Q15, 15, "exp scale")
    n = u >> 11
    v = u & 2047
    index = v >> 5
    step = v & 31
    w = EXP_TABLE[index] + rhe_at((EXP_TABLE[index + 1] - EXP_TABLE[index]) * step, 5, "exp interp")

    shift = n - 3
    if shift > 0:
        note("exp saturate")
        return 32767
    if shift == 0:
        note("exp unshifted")
        return w
    if -shift >= 16:
        note("exp shift 16")
    else:
        note("exp shift")
    return rhe_at(w, min(-shift, 16), "exp shift")


# ===========================================================================
# Lane operations
# ===========================================================================

def lane_read(xr, xi, gain, angle, rebuild):
    """Gain, field rebuild and rotation of one butterfly input."""
    if gain == 0:
        xr = 0
        xi = 0
    elif gain == 2:
        xr = sat16_at(2 * xr, "gain")
        xi = sat16_at(2 * xi, "gain")
    note("gain %d" % gain)

    if rebuild:
        angle = (angle + rhe_at(xi * PHASE_TO_ANGLE_Q13, 13, "rebuild angle")) & 0xFFFF
        xr = exp2q(xr)
        xi = 0

    cosine, sine = cossin(angle)
    real = xr * cosine - xi * sine
    imag = xr * sine + xi * cosine
    return (sat16_at(rhe_at(real, 14, "rotate"), "rotate"),
            sat16_at(rhe_at(imag, 14, "rotate"), "rotate"))


def butterfly(a, b, forward):
    """Return the outputs for A's and B's positions, each a (real, imag) pair."""
    if forward:
        return (tuple(sat16_at(rhe_at(a[k] + b[k], 1, "forward"), "forward") for k in range(2)),
                tuple(sat16_at(rhe_at(a[k] - b[k], 1, "forward"), "forward") for k in range(2)))
    return (tuple(sat16_at(a[k] + b[k], "inverse") for k in range(2)),
            tuple(sat16_at(a[k] - b[k], "inverse") for k in range(2)))


# ===========================================================================
# Pass schedule
# ===========================================================================

def pass_bit(p):
    if p <= 6:
        return 6 - p
    if p <= 12:
        return p - 7
    if p <= 18:
        return 18 - p
    if p <= 24:
        return 30 - p
    return p - 25


def pass_forward(p):
    return p <= 6 or 13 <= p <= 24


def local_twiddle(bit, n):
    """Index k and local bit l of sample n for pairing bit b."""
    j = n & 63 if bit < 6 else n >> 6
    level = bit % 6
    return j & ((1 << level) - 1), level


def read_angle(p, n, kernel_entry=0):
    angle = 0
    if p > 1 and pass_forward(p - 1):
        previous = pass_bit(p - 1)
        if (n >> previous) & 1:
            k, level = local_twiddle(previous, n)
            angle -= k << (15 - level)
    if not pass_forward(p):
        bit = pass_bit(p)
        if (n >> bit) & 1:
            k, level = local_twiddle(bit, n)
            angle += k << (15 - level)
    if p == 25:
        angle += (kernel_entry & 0x7FFF) << 1
    return angle & 0xFFFF


def read_gain(p, n, kernel_entry=0):
    if p == 7:
        f = bitrev6(n & 63)
        if f in (0, 32):
            return 1
        return 2 if f < 32 else 0
    if p == 25:
        return kernel_entry >> 15
    return 1


def read_sample(p, n, sample, kernel_entry=0):
    """Rotated butterfly input for sample n on the read of pass p."""
    return lane_read(sample[0], sample[1], read_gain(p, n, kernel_entry),
                     read_angle(p, n, kernel_entry), p == 13)


def group_words(p, g):
    bit = pass_bit(p)
    z = bit - 3 if bit >= 3 else 0
    w0 = ((g >> z) << (z + 1)) | (g & ((1 << z) - 1))
    return w0, w0 + (1 << z)


def group_pairs(p, g):
    bit = pass_bit(p)
    w0, w1 = group_words(p, g)
    if bit >= 3:
        return [(8 * w0 + s, 8 * w1 + s) for s in range(8)]
    base = 8 * w0
    return [(n, n + (1 << bit)) for n in range(base, base + 16) if not (n >> bit) & 1]


def kernel_by_position(kernel):
    """Reorder a natural-order kernel into the positions that pass 25 reads."""
    return [kernel[64 * bitrev6(n >> 6) + bitrev6(n & 63)] for n in range(SAMPLES)]


# ===========================================================================
# Whole frame
# ===========================================================================

def intake_frame(pixels, dark, background):
    return [intake_log(pixels[n], dark, background[n & 63]) for n in range(SAMPLES)]


def run_pass(p, frame, kernel_positions):
    forward = pass_forward(p)
    result = [None] * SAMPLES
    for g in range(GROUPS):
        for n_a, n_b in group_pairs(p, g):
            entry_a = kernel_positions[n_a] if p == 25 else 0
            entry_b = kernel_positions[n_b] if p == 25 else 0
            a = read_sample(p, n_a, frame[n_a], entry_a)
            b = read_sample(p, n_b, frame[n_b], entry_b)
            result[n_a], result[n_b] = butterfly(a, b, forward)
    return result


def process_frame(pixels, dark, background, kernel):
    """Return the intake frame and the frames written by passes 1 to 36."""
    intake = intake_frame(pixels, dark, background)
    kernel_positions = kernel_by_position(kernel)
    frames = [[(value, 0) for value in intake]]
    for p in range(1, PASSES + 1):
        frames.append(run_pass(p, frames[-1], kernel_positions))
    return intake, frames


# ===========================================================================
# Vector files
# ===========================================================================

def read_hex(path, width=None):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            if width is not None and len(text) != width:
                raise ValueError("%s:%d: expected %d hex digits, got '%s'" % (path, number, width, text))
            values.append(int(text, 16))
    return values


def write_hex(path, values, width, comment):
    with open(path, "w") as handle:
        handle.write("// %s\n" % comment)
        for value in values:
            handle.write("%0*x\n" % (width, value & ((1 << (4 * width)) - 1)))


def pack_sample(sample):
    return ((sample[1] & 0xFFFF) << 16) | (sample[0] & 0xFFFF)


def unpack_sample(word):
    return to_signed16(word), to_signed16(word >> 16)


def load_case(folder):
    pixels = read_hex(os.path.join(folder, "pixels.hex"), 3)
    dark = read_hex(os.path.join(folder, "dark.hex"), 3)
    background = [to_signed16(v) for v in read_hex(os.path.join(folder, "bg.hex"), 4)]
    kernel = read_hex(os.path.join(folder, "kernel.hex"), 4)
    expected = {"pixels.hex": (len(pixels), SAMPLES), "dark.hex": (len(dark), 1),
                "bg.hex": (len(background), COLS), "kernel.hex": (len(kernel), SAMPLES)}
    for name, (found, wanted) in expected.items():
        if found != wanted:
            raise ValueError("%s/%s: %d values, expected %d" % (folder, name, found, wanted))
    if max(pixels) > 4095 or dark[0] > 4095:
        raise ValueError("%s: pixel or dark level over 12 bits" % folder)
    return pixels, dark[0], background, kernel


def dump_frames(folder, intake, frames):
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "intake.hex"), intake, 4,
              "intake frame, log-amplitude of sample n, raster order")
    for p in range(1, PASSES + 1):
        write_hex(os.path.join(folder, "pass_%02d.hex" % p), [pack_sample(s) for s in frames[p]], 8,
                  "frame after pass %d, {imag, real} at position n" % p)


# ===========================================================================
# Frame timeline
# ===========================================================================

FIRST_PASS_EDGE = 4110
READ_TO_WRITE = 15
FRAME_BOUND = 48000

# Figures as stated in the frame timeline table of the specification
STATED_TIMELINE = {
    2: {"group period": 4, "pass length": 1024, "first read-out": 40986,
        "first field pair": 40990, "last field pair": 43037, "occupancy": 38924},
    4: {"group period": 2, "pass length": 512, "first read-out": 22556,
        "first field pair": 22560, "last field pair": 24607, "occupancy": 20494},
}
STATED_LARGEST_LAG = 128


def timeline(lanes):
    period = 8 // lanes
    pass_length = GROUPS * period
    readout = FIRST_PASS_EDGE + PASSES * pass_length - period + READ_TO_WRITE + 1
    return {
        "group period": period,
        "pass length": pass_length,
        "first read-out": readout,
        "first field pair": readout + 4,
        "last field pair": readout + 4 + 2047,
        "occupancy": readout + 2048 - FIRST_PASS_EDGE,
    }


def pass_edge(p, period):
    return FIRST_PASS_EDGE + GROUPS * period * (p - 1)


def frame_written(p):
    """Frame that pass p writes (pass 1 writes A)."""
    return "A" if p % 2 else "B"


def check_order(lanes, words=group_words):
    """Check read-after-write between passes and macro port use over a frame.

    Returns the largest lag g - g', the pass pairs that reach it and a list of
    faults. Pass 1 reads the intake macro and is checked only as a writer.
    """
    period = 8 // lanes
    faults = []
    largest = None
    where = []
    accesses = {}

    for p in range(1, PASSES + 1):
        for g in range(GROUPS):
            read_edge = pass_edge(p, period) + period * g
            write_edge = read_edge + READ_TO_WRITE
            for w in words(p, g):
                bank = bin(w & 0x1FF).count("1") & 1
                if p > 1:
                    accesses.setdefault((frame_written(p - 1), bank, read_edge), []).append("read")
                accesses.setdefault((frame_written(p), bank, write_edge), []).append("write")

    for (frame, bank, edge), kinds in accesses.items():
        if len(kinds) > 1:
            faults.append("frame %s bank %d edge %d: %s" % (frame, bank, edge, " and ".join(kinds)))

    for p in range(1, PASSES):
        writer = {}
        for g in range(GROUPS):
            for w in words(p, g):
                writer.setdefault(w, []).append(g)
        reader = {}
        for g in range(GROUPS):
            for w in words(p + 1, g):
                reader.setdefault(w, []).append(g)
        if sorted(writer) != list(range(512)) or any(len(v) != 1 for v in writer.values()):
            faults.append("pass %d does not write every word once" % p)
            continue
        if sorted(reader) != list(range(512)) or any(len(v) != 1 for v in reader.values()):
            faults.append("pass %d does not read every word once" % (p + 1))
            continue

        for w in range(512):
            g = writer[w][0]
            g_next = reader[w][0]
            write_edge = pass_edge(p, period) + period * g + READ_TO_WRITE
            read_edge = pass_edge(p + 1, period) + period * g_next
            if write_edge >= read_edge:
                faults.append("word %d: written by pass %d at edge %d, read by pass %d at edge %d"
                              % (w, p, write_edge, p + 1, read_edge))
            lag = g - g_next
            if largest is None or lag > largest:
                largest = lag
                where = [(p, p + 1)]
            elif lag == largest and (p, p + 1) not in where:
                where.append((p, p + 1))

    return largest, where, faults


def alternating_group_words(p, g):
    return group_words(p, GROUPS - 1 - g if p % 2 == 0 else g)


# ===========================================================================
# Command line
# ===========================================================================

def command_run(arguments):
    pixels, dark, background, kernel = load_case(arguments.case)
    intake, frames = process_frame(pixels, dark, background, kernel)
    if arguments.dump:
        dump_frames(arguments.dump, intake, frames)
        print("frames written to %s" % arguments.dump)

    field_path = os.path.join(arguments.case, "field.hex")
    if not os.path.exists(field_path):
        print("FAIL: %s is missing" % field_path)
        return 1
    stored = [unpack_sample(v) for v in read_hex(field_path, 8)]
    if len(stored) != SAMPLES:
        print("FAIL: %s holds %d samples" % (field_path, len(stored)))
        return 1
    mismatches = [n for n in range(SAMPLES) if stored[n] != frames[PASSES][n]]
    if mismatches:
        print("FAIL: %d samples differ from %s, first at n = %d" % (len(mismatches), field_path, mismatches[0]))
        return 1
    print("PASS: %s matches the model" % field_path)
    return 0


def command_timeline(arguments):
    status = 0
    names = ["group period", "pass length", "first read-out", "first field pair",
             "last field pair", "occupancy"]
    figures = {lanes: timeline(lanes) for lanes in (2, 4)}

    print("%-22s %10s %10s" % ("Figure", "LANES=2", "LANES=4"))
    for name in names:
        print("%-22s %10d %10d" % (name, figures[2][name], figures[4][name]))
    print("%-22s %10d" % ("margin to bound", FRAME_BOUND - figures[2]["last field pair"]))
    for lanes in (2, 4):
        for name in names:
            if figures[lanes][name] != STATED_TIMELINE[lanes][name]:
                print("FAIL: LANES=%d %s is %d, the specification states %d"
                      % (lanes, name, figures[lanes][name], STATED_TIMELINE[lanes][name]))
                status = 1

    for lanes in (2, 4):
        largest, where, faults = check_order(lanes)
        period = 8 // lanes
        safe = (GROUPS * period - READ_TO_WRITE - 1) // period
        pairs = ", ".join("%d to %d" % pair for pair in where)
        print("LANES=%d largest lag %d groups (passes %s), safe up to %d" % (lanes, largest, pairs, safe))
        if largest != STATED_LARGEST_LAG:
            print("FAIL: LANES=%d largest lag %d, the specification states %d"
                  % (lanes, largest, STATED_LARGEST_LAG))
            status = 1
        for fault in faults[:10]:
            print("  FAULT %s" % fault)
        if faults:
            print("FAIL: LANES=%d has %d ordering faults" % (lanes, len(faults)))
            status = 1

    if arguments.reversed:
        for lanes in (2, 4):
            _, _, faults = check_order(lanes, alternating_group_words)
            print("LANES=%d even passes reversed: %d ordering faults (expected)" % (lanes, len(faults)))
            if not faults:
                print("FAIL: the order check accepts a group order reversed on even passes")
                status = 1
    print("PASS" if status == 0 else "FAIL")
    return status


def main():
    parser = argparse.ArgumentParser(description="Bit-exact reference model of the engine.")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="run a case and compare with its field.hex")
    run.add_argument("case", help="case folder holding pixels.hex, dark.hex, bg.hex, kernel.hex")
    run.add_argument("--dump", metavar="FOLDER", help="write the frame after every pass into FOLDER")

    order = commands.add_parser("timeline", help="frame timeline and read-after-write check")
    order.add_argument("--reversed", action="store_true",
                       help="also check a group order reversed on even passes, which must be rejected")

    arguments = parser.parse_args()
    if arguments.command == "run":
        return command_run(arguments)
    return command_timeline(arguments)


if __name__ == "__main__":
    sys.exit(main())
