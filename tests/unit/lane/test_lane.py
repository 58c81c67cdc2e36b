#!/usr/bin/env python3
# ===========================================================================
# test_lane.py  Lane unit test against the reference arithmetic
# ===========================================================================

import argparse
import os
import random
import subprocess
import sys

from lane_model import apply_gain, lane_sums

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit-lane")

RTL = [
    "rtl/kkr_icg.sv",
    "rtl/kkr_sine_rom.sv",
    "rtl/kkr_cosine_rom.sv",
    "rtl/kkr_exp2_rom.sv",
    "rtl/kkr_cexp.sv",
    "rtl/kkr_rot.sv",
    "rtl/kkr_lane.sv",
]
MODELS = ["tb/models/ICGx1_ASAP7_75t_R.sv"]

EXTREME_DATA = [-32768, -32767, -16384, -2, -1, 0, 1, 2, 16383, 16384, 32766, 32767]
# Twiddles are multiples of 2^10, and the lane takes only their bits 15 to 10
EDGE_TWIDDLES = [value << 10 for value in (0, 1, 15, 16, 17, 31, 32, 33, 47, 48, 49, 63)]


# ---------------------------------------------------------------------------
# Stimulus
# ---------------------------------------------------------------------------

def signed16(value):
    return value - 65536 if value & 0x8000 else value


class Stimulus:

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.vectors = []

    def sample(self):
        rng = self.rng
        if rng.random() < 0.15:
            return rng.choice(EXTREME_DATA)
        return rng.randint(-32768, 32767)

    def twiddle(self):
        rng = self.rng
        if rng.random() < 0.15:
            return rng.choice(EDGE_TWIDDLES)
        return rng.randrange(64) << 10

    def level(self):
        # Log-amplitudes spread over the exponent range, saturation and underflow
        rng = self.rng
        choice = rng.random()
        if choice < 0.1:
            return rng.choice(EXTREME_DATA)
        if choice < 0.6:
            return rng.randint(-12000, 7000)
        return rng.randint(-32768, 32767)

    @staticmethod
    def lane_input(sample, kernel):
        # The select stage applies the gain, from the pass bit on the kernel pass
        re, im, twiddle, gain, kentry = sample
        if kernel:
            gain = kentry >> 15
        re, im = apply_gain(re, im, gain)
        return (re, im, twiddle, kentry & 0x7FFF)

    def add(self, rebuild, kernel, a, b):
        rng = self.rng
        tag = rng.randrange(256)
        a = self.lane_input(a, kernel)
        b = self.lane_input(b, kernel)
        expected = lane_sums(rebuild, kernel, a, b)
        self.vectors.append((1, rebuild, kernel, a, b, tag, expected))
        while rng.random() < 0.05:
            self.bubble()
        if rng.random() < 0.002:
            for _ in range(rng.randint(9, 20)):
                self.bubble()

    def bubble(self):
        rng = self.rng
        junk = tuple((rng.randrange(65536), rng.randrange(65536), rng.randrange(65536),
                      rng.randrange(32768)) for _ in range(2))
        a = (signed16(junk[0][0]),) + junk[0][1:]
        b = (signed16(junk[1][0]),) + junk[1][1:]
        flags = [rng.randrange(2) for _ in range(2)]
        self.vectors.append((0, *flags, a, b, rng.randrange(256), (0, 0, 0, 0)))

    def input(self, gain=1, re=None, im=None, twiddle=None, kentry=None):
        rng = self.rng
        return (self.sample() if re is None else re,
                self.sample() if im is None else im,
                self.twiddle() if twiddle is None else twiddle,
                gain,
                rng.randrange(65536) if kentry is None else kentry)

    def build(self, random_count):
        rng = self.rng

        # Plain rotation
        for _ in range(random_count):
            self.add(0, 0, self.input(), self.input())

        # Samples after gains 0, 1 and 2
        for _ in range(random_count):
            self.add(0, 0, self.input(gain=rng.randrange(3)), self.input(gain=rng.randrange(3)))

        # Field rebuild
        for _ in range(random_count):
            self.add(1, 0, self.input(re=self.level()), self.input(re=self.level()))

        # Kernel with pass bit 0 and 1
        for _ in range(random_count):
            self.add(0, 1, self.input(gain=rng.randrange(3)), self.input(gain=rng.randrange(3)))

        # Extreme data at quadrant edges
        for _ in range(random_count // 4):
            a = self.input(re=rng.choice(EXTREME_DATA), im=rng.choice(EXTREME_DATA),
                           twiddle=rng.choice(EDGE_TWIDDLES), gain=rng.randrange(3))
            b = self.input(re=rng.choice(EXTREME_DATA), im=rng.choice(EXTREME_DATA),
                           twiddle=rng.choice(EDGE_TWIDDLES), gain=rng.randrange(3))
            self.add(rng.randrange(2), 0, a, b)

        # Every flag combination
        for _ in range(random_count):
            self.add(rng.randrange(2), rng.randrange(2),
                     self.input(gain=rng.randrange(3)), self.input(gain=rng.randrange(3)))

        # Sweeps of every level and phase value on the rebuild pass
        for value in range(-32768, 32768):
            a = self.input(re=value, gain=1)
            b = self.input(im=value, gain=1)
            self.add(1, 0, a, b)

        # Sweep of every even angle with full-scale data, by the kernel angle.
        # Odd angles come from the phase sweep above.
        for half_angle in range(32768):
            a = self.input(re=32767, im=-32768, twiddle=0, kentry=0x8000 | half_angle)
            b = self.input(kentry=0x8000 | ((half_angle * 40503) & 0x7FFF))
            self.add(0, 1, a, b)

    def write(self, path, corrupt):
        # The corrupted vector is the first valid one from the middle on
        target = None
        if corrupt:
            target = next(index for index in range(len(self.vectors) // 2, len(self.vectors))
                          if self.vectors[index][0])
        with open(path, "w") as handle:
            for index, (valid, rebuild, kernel, a, b, tag, expected) in enumerate(self.vectors):
                if index == target:
                    expected = (expected[0] ^ 1,) + expected[1:]
                fields = [valid, rebuild, kernel,
                          a[0] & 0xFFFF, a[1] & 0xFFFF, b[0] & 0xFFFF, b[1] & 0xFFFF,
                          a[2], b[2], a[3], b[3], tag]
                fields += [value & 0x3FFFF for value in expected]
                handle.write(" ".join(f"{value:x}" for value in fields) + "\n")


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

def run(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        return result.returncode, log.read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20000, help="vectors per random group")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit; the bench must then fail")
    args = parser.parse_args()

    os.makedirs(BUILD, exist_ok=True)
    vectors_path = os.path.join(BUILD, "lane_vectors.txt")
    stimulus = Stimulus(args.seed)
    stimulus.build(args.count)
    stimulus.write(vectors_path, args.corrupt)
    print(f"test_lane: {len(stimulus.vectors)} vectors in {vectors_path}")

    object_dir = os.path.join(BUILD, "obj")
    compile_command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "4",
                       "--top-module", "tb_lane", "--Mdir", object_dir,
                       "-GVECTORS=\"" + vectors_path + "\""]
    compile_command += MODELS + RTL + [os.path.join(HERE, "tb_lane.sv")]
    code, log = run(compile_command, os.path.join(BUILD, "compile.log"))
    if code != 0:
        print(log[-3000:])
        print("test_lane: compile failed")
        return 1

    code, log = run([os.path.join(object_dir, "Vtb_lane")], os.path.join(BUILD, "sim.log"))
    print(log[-2000:].rstrip())
    summary = [line for line in log.splitlines() if line.startswith("lane: ") and "passed" in line]
    bench_passed = code == 0 and len(summary) == 1 and summary[0].endswith(" 0 failed")

    if args.corrupt:
        if bench_passed:
            print("test_lane: corrupted vector was not detected")
            return 1
        print("test_lane: corrupted vector detected as required")
        return 0
    if not bench_passed:
        print("test_lane: FAILED")
        return 1
    print("test_lane: PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
