#!/usr/bin/env python3
# ===========================================================================
# test_intake.py  Intake unit test against a Python model
# ===========================================================================

import argparse
import math
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))

LN = [math.floor(32768 * math.log(1 + i / 64) + 0.5) for i in range(65)]
COMMIT_EDGE = 4096
LAST_WRITE_CYCLE = 4108


def occupancy(lanes):
    group = 8 // lanes
    readout = 4110 + 36 * 256 * group - group + 15 + 1
    return readout + 2048 - 4110


# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------

def rhe(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        return quotient + 1
    return quotient


def sat16(value):
    return max(-32768, min(32767, value))


def log_amplitude(pixel, dark, background):
    x = pixel - dark if pixel > dark else 1
    e = x.bit_length() - 1
    f = (x << (11 - e)) - 2048
    i = f >> 5
    t = f & 31
    y = LN[i] + rhe((LN[i + 1] - LN[i]) * t, 5)
    log = e * 22713 + y
    return sat16(rhe(log, 5) - background)


def signed16(value):
    return value - 65536 if value & 0x8000 else value


def pack_frame(pixels, dark, table):
    samples = [log_amplitude(p, dark, signed16(table[n & 63])) & 0xFFFF for n, p in enumerate(pixels)]
    words = []
    for address in range(256):
        row = address >> 2
        q = address & 3
        slots = [samples[64 * row + 8 * q + s] for s in range(8)]
        slots += [samples[64 * row + 8 * q + 32 + s] for s in range(8)]
        words.append(sum(v << (16 * s) for s, v in enumerate(slots)))
    return words


# ---------------------------------------------------------------------------
# Stimulus
# ---------------------------------------------------------------------------

class Stimulus:
    def __init__(self, rng):
        self.rng = rng
        self.rows = []
        self.enable = 0
        self.dark = 0

    def cycle(self, rst=0, valid=0, sof=0, sol=0, data=None, bg_we=0, bg_index=0, bg_wdata=0, bg_read=0):
        if data is None:
            data = self.rng.randrange(4096)
        self.rows.append([rst, valid, sof, sol, data, self.enable, self.dark, bg_we, bg_index, bg_wdata, bg_read])

    def idle(self, count, junk=False):
        # The first idle cycle stays empty, so that it never makes a long fault
        for n in range(count):
            if junk and n > 0 and self.rng.random() < 0.3:
                self.cycle(valid=1, sol=self.rng.randrange(2))
            else:
                self.cycle()

    def until(self, edge, junk=False):
        assert edge >= len(self.rows), (edge, len(self.rows))
        self.idle(edge - len(self.rows), junk)

    def frame(self, pixels=None, length=4096, gap_at=None, sof_at=None, bad_sol_at=None, first_sol=1,
              enable_after=None):
        """Append frame pixels. Returns the edge of the first pixel."""
        start = len(self.rows)
        if pixels is None:
            pixels = [self.rng.randrange(4096) for _ in range(4096)]
        for n in range(length):
            if n == gap_at:
                self.cycle()
            if n == 1 and enable_after is not None:
                self.enable = enable_after
            sol = 1 if n % 64 == 0 else 0
            if n == 0:
                sol = first_sol
            if n == bad_sol_at:
                sol ^= 1
            if n == sof_at:
                return start
            self.cycle(valid=1, sof=1 if n == 0 else 0, sol=sol, data=pixels[n % 4096])
        return start



# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

def run_model(rows, lanes):
    hold_cycles = occupancy(lanes) - COMMIT_EDGE - 1
    receiving = False
    count = 0
    hold = 0
    port = None
    table = [0] * 64
    frames = []
    current = None
    events = []
    opened = {}
    commits = []
    bg_reads = []

    for edge, row in enumerate(rows):
        rst, valid, sof, sol, data, enable, dark, bg_we, bg_index, bg_wdata, bg_read = row

        if bg_read:
            bg_reads.append((edge, bg_index, table[bg_index]))

        if rst:
            receiving = False
            count = 0
            hold = 0
            port = None
            table = [0] * 64
            current = None
            opened[edge + 1] = False
            continue

        if bg_we:
            table[bg_index] = bg_wdata

        if port is not None:
            p_edge, p_valid, p_sof, p_sol, p_data, p_enable, p_dark = port
            full = receiving and count == 4096
            in_frame = receiving and count < 4096
            start = p_valid and p_sof
            long_fault = full and p_valid and not p_sof
            commit_now = full and not long_fault
            if commit_now:
                commits.append(edge)
                current["committed"] = True
                current["commit"] = edge
            if start and in_frame:
                events.append(("E", p_edge))
            elif in_frame and not p_valid:
                events.append(("E", p_edge))
                receiving = False
            elif in_frame and p_valid and not p_sof and p_sol != (count % 64 == 0):
                events.append(("E", p_edge))
                receiving = False
            elif long_fault:
                events.append(("E", p_edge))
            if full:
                receiving = False

            if start:
                blocked = commit_now or hold > 0
                if p_enable and not blocked:
                    current = {"start": p_edge, "pixels": [p_data], "dark": p_dark, "table": list(table),
                               "committed": False}
                    frames.append(current)
                    if p_sol:
                        receiving = True
                        count = 1
                    else:
                        events.append(("E", p_edge))
                        receiving = False
                else:
                    events.append(("D", p_edge))
                    receiving = False
            elif receiving and count < 4096:
                current["pixels"].append(p_data)
                count += 1

            if commit_now:
                hold = hold_cycles
            elif hold > 0:
                hold -= 1
        elif hold > 0:
            hold -= 1

        opened[edge + 1] = receiving
        port = (edge, valid, sof, sol, data, enable, dark)

    return frames, events, commits, opened, bg_reads


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def read_trace(path):
    trace = {"C": [], "D": [], "E": [], "W": [], "O": [], "R": [], "X": [], "END": None}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if parts[0] == "END":
                trace["END"] = int(parts[1])
            elif parts[0] == "W":
                trace["W"].append((int(parts[1]), int(parts[2]), int(parts[3], 16)))
            elif parts[0] == "O":
                trace["O"].append((int(parts[1]), int(parts[2])))
            elif parts[0] == "R":
                trace["R"].append((int(parts[1]), int(parts[2]), int(parts[3], 16)))
            else:
                trace[parts[0]].append(int(parts[1]))
    return trace


def compare(rows, lanes, trace):
    failures = []
    frames, events, commits, opened, bg_reads = run_model(rows, lanes)

    if trace["END"] != len(rows):
        failures.append("trace ends at cycle %s of %d" % (trace["END"], len(rows)))
    if trace["X"]:
        failures.append("unknown control output in cycles %s" % trace["X"][:5])

    # Commit pulses
    expected_commits = [f["start"] + COMMIT_EDGE + 1 for f in frames if f["committed"]]
    if expected_commits != commits:
        failures.append("model commit timing disagrees with itself: %s %s" % (expected_commits, commits))
    if trace["C"] != expected_commits:
        failures.append("commit pulses %s, expected %s" % (trace["C"], expected_commits))

    # Events within three cycles of the deciding edge
    for kind in ("D", "E"):
        pending = sorted(edge for k, edge in events if k == kind)
        seen = sorted(trace[kind])
        if len(pending) != len(seen):
            failures.append("%d %s events, expected %d (%s against %s)" % (len(seen), kind, len(pending), seen, pending))
            continue
        for decided, pulse in zip(pending, seen):
            # A pulse presented in cycle c is counted at edge c
            if not decided + 1 <= pulse <= decided + 3:
                failures.append("%s event of edge %d counted at edge %d" % (kind, decided, pulse))

    # Memory writes
    windows = [(f["start"] + 1, f["start"] + LAST_WRITE_CYCLE) for f in frames]
    for cycle, address, data in trace["W"]:
        if not any(low <= cycle <= high for low, high in windows):
            failures.append("write to %d in cycle %d outside every admitted frame" % (address, cycle))
    latest = 0
    for f in frames:
        if not f["committed"]:
            continue
        low, high = f["start"] + 1, f["start"] + LAST_WRITE_CYCLE
        writes = [(c, a, d) for c, a, d in trace["W"] if low <= c <= high]
        words = pack_frame(f["pixels"], f["dark"], f["table"])
        if [a for _, a, _ in writes] != list(range(256)):
            failures.append("frame at %d wrote addresses %s" % (f["start"], [a for _, a, _ in writes][:8]))
            continue
        bad = [a for _, a, d in writes if d != words[a]]
        if bad:
            failures.append("frame at %d: %d words differ, first at address %d" % (f["start"], len(bad), bad[0]))
        last = writes[-1][0] - f["start"]
        latest = max(latest, last)
        if last > LAST_WRITE_CYCLE:
            failures.append("frame at %d: last request in cycle %d" % (f["start"], last))

    # Intake status, compared at every change
    level = False
    changes = []
    for cycle in range(len(rows)):
        value = opened.get(cycle, level)
        if value != level:
            changes.append((cycle, int(value)))
            level = value
    if changes != [c for c in trace["O"] if c[0] > 0 or c[1] != 0]:
        failures.append("intake_open changes %s, expected %s" % (trace["O"][:6], changes[:6]))

    # Background read-back
    if [(c, i, v) for c, i, v in trace["R"]] != bg_reads:
        failures.append("background reads %s, expected %s" % (trace["R"][:4], bg_reads[:4]))

    summary = {
        "frames admitted": len(frames),
        "frames committed": len(expected_commits),
        "drop events": len([e for e in events if e[0] == "D"]),
        "error events": len([e for e in events if e[0] == "E"]),
        "memory writes": len(trace["W"]),
        "last request cycle": latest,
    }
    return failures, summary


# ---------------------------------------------------------------------------
# Scenarios
# ---------------------------------------------------------------------------

def build_scenario(lanes, seed):
    rng = random.Random(seed)
    hold = occupancy(lanes)
    s = Stimulus(rng)

    for _ in range(4):
        s.cycle(rst=1)
    table = [rng.randrange(65536) for _ in range(64)]
    table[3] = 0x8000
    table[7] = 0x8123
    table[10] = 0x7FFF
    for column, value in enumerate(table):
        s.cycle(bg_we=1, bg_index=column, bg_wdata=value)
    for column in range(0, 64, 9):
        s.cycle(bg_index=column, bg_read=1)

    # Normal frame with a dark level above some pixels
    s.enable = 1
    s.dark = 1000
    s.idle(20, junk=True)
    a = s.frame()

    # Inside the occupancy: dropped. One cycle short of it, then exactly at it.
    s.until(a + 5000, junk=True)
    s.frame(length=100)
    s.until(a + hold - 1)
    s.frame(length=1)
    b = s.frame(pixels=[rng.choice([0, 1, 4095, rng.randrange(4096)]) for _ in range(4096)])

    # Next first pixel right after the last pixel: commit and drop together
    s.dark = 0
    c = b + hold
    s.until(c)
    s.frame()
    s.frame(length=300)

    # ENABLE at 0 on the first pixel, then ENABLE falling after an admitted first pixel
    d = c + hold
    s.until(d, junk=True)
    s.enable = 0
    s.frame(length=50, enable_after=1)
    s.idle(10)
    e = s.frame(enable_after=0)
    s.enable = 1

    # Faults, each on an admitted frame
    f = e + hold
    s.until(f)
    s.frame(gap_at=1000)
    s.idle(30, junk=True)
    s.frame(bad_sol_at=64 * 3 + 5)
    s.idle(7)
    s.frame(bad_sol_at=64 * 10)
    s.idle(3)
    s.frame(first_sol=0, length=200)
    s.idle(5)
    s.frame(length=4097)
    s.idle(40, junk=True)
    s.frame(sof_at=2000)
    g = s.frame()

    # Start fault whose new frame fails its row check at once, then a start
    # fault whose new frame is dropped
    h = g + hold
    s.until(h)
    s.frame(sof_at=700)
    s.frame(first_sol=0, sof_at=1)
    s.frame(sof_at=9)
    s.frame(first_sol=0, sof_at=1)
    for _ in range(3):
        s.frame(sof_at=1)
        s.frame(first_sol=0, sof_at=1)
    s.frame(sof_at=300)
    s.enable = 0
    s.frame(length=64)
    s.enable = 1
    s.idle(20)

    # Core reset inside a frame, then a frame soon after the reset
    s.frame(sof_at=1500)
    for _ in range(5):
        s.cycle(rst=1, valid=1)
    for column in range(0, 64, 21):
        s.cycle(bg_index=column, bg_read=1)
    s.idle(4)
    s.frame()
    s.idle(4200, junk=True)
    return s.rows


def build_threshold(lanes, seed):
    rng = random.Random(seed)
    hold = occupancy(lanes)
    s = Stimulus(rng)
    for _ in range(3):
        s.cycle(rst=1)
    s.enable = 1
    s.dark = rng.randrange(4096)
    s.idle(5)
    a = s.frame()
    s.until(a + hold - 1)
    s.frame(length=1)
    s.frame()
    s.idle(4200)
    return s.rows


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

def write_rows(rows, path):
    with open(path, "w") as handle:
        for row in rows:
            handle.write("%d %d %d %d %03x %d %03x %d %d %04x %d\n" % tuple(row))


def compile_bench(lanes, obj):
    sources = [os.path.join(ROOT, "rtl", name) for name in ("kkr_pkg.sv", "kkr_icg.sv", "kkr_intake.sv")]
    sources += [os.path.join(ROOT, "tb", "models", "ICGx1_ASAP7_75t_R.sv"), os.path.join(HERE, "tb_intake.sv")]
    os.makedirs(obj, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-j", "4", "--timescale", "1ns/10ps",
               "--top-module", "tb_intake", "-GLANES=%d" % lanes, "--Mdir", obj] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(obj, "Vtb_intake")


def simulate(rows, binary, run):
    os.makedirs(run, exist_ok=True)
    write_rows(rows, os.path.join(run, "intake_stimulus.txt"))
    subprocess.run([binary], check=True, cwd=run, stdout=subprocess.DEVNULL)
    return read_trace(os.path.join(run, "intake_trace.txt"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit-per", "intake"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)

    status = 0
    binaries = {}
    for lanes, builder in ((2, build_scenario), (4, build_threshold), (4, build_scenario)):
        name = "%s_lanes%d" % (builder.__name__[6:], lanes)
        if lanes not in binaries:
            binaries[lanes] = compile_bench(lanes, os.path.join(args.build, "obj_lanes%d" % lanes))
        rows = builder(lanes, args.seed)
        trace = simulate(rows, binaries[lanes], os.path.join(args.build, name))
        failures, summary = compare(rows, lanes, trace)

        # The comparison must reject a trace with one corrupted word
        if trace["W"]:
            corrupted = dict(trace)
            cycle, address, data = trace["W"][-1]
            corrupted["W"] = trace["W"][:-1] + [(cycle, address, data ^ 1)]
            if not compare(rows, lanes, corrupted)[0]:
                failures.append("comparison accepted a corrupted word")

        result = "PASS" if not failures else "FAIL"
        print("%s %s: %s" % (result, name, ", ".join("%s %d" % kv for kv in summary.items())))
        for failure in failures[:20]:
            print("  " + failure)
        if failures:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
