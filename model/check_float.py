#!/usr/bin/env python3
# ===========================================================================
# check_float.py  Fixed-point model against a float computation
# ===========================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kkr_model as model

SCALE = 2048.0
BITREV = np.array([model.bitrev6(i) for i in range(64)])

# Lowest cumulative signal-to-error ratio (dB) accepted at the output. The
# other cases saturate by design, so their figures are printed but not judged.
OUTPUT_FLOOR = {"cell": 30.0, "point": 30.0}

STAGES = [
    "intake log-amplitude",
    "row FFT",
    "mask and row IFFT",
    "field rebuild",
    "2D FFT",
    "kernel multiply",
    "2D IFFT (field.hex)",
]


def ser(reference, value):
    error = np.sum(np.abs(value - reference) ** 2)
    signal = np.sum(np.abs(reference) ** 2)
    if error == 0:
        return float("inf")
    return 10 * np.log10(signal / error)


def ser_any_phase(reference, value):
    """Ratio after the best global phase, which phase retrieval cannot recover."""
    return ser(reference, value * np.exp(1j * np.angle(np.vdot(value, reference))))


def as_array(samples):
    return np.array([complex(*s) for s in samples]).reshape(64, 64) / SCALE


def column_order(frame):
    """Frame with bit-reversed column positions put into frequency order."""
    result = np.empty_like(frame)
    result[:, BITREV] = frame
    return result


def spectrum_order(frame):
    result = np.empty_like(frame)
    result[np.ix_(BITREV, BITREV)] = frame
    return result


# ===========================================================================
# Float stages
# ===========================================================================

MASK = np.zeros(64)
MASK[0] = 1
MASK[32] = 1
MASK[1:32] = 2


def float_intake(pixels, dark, background):
    values = np.array(pixels, dtype=float).reshape(64, 64)
    x = np.where(values > dark, values - dark, 1.0)
    return 0.5 * np.log(x) - np.array(background, dtype=float)[np.newaxis, :] / SCALE


def float_row_fft(a):
    return np.fft.fft(a, axis=1) / 64


def float_row_ifft(spectrum):
    return np.fft.ifft(spectrum * MASK[np.newaxis, :], axis=1) * 64


def float_rebuild(log_field):
    return np.exp(log_field.real + 1j * log_field.imag)


def float_fft2(field):
    return np.fft.fft2(field) / 4096


def float_kernel(kernel):
    entries = np.array(kernel).reshape(64, 64)
    return (entries >> 15) * np.exp(2j * np.pi * (entries & 0x7FFF) / 32768)


def float_ifft2(spectrum):
    return np.fft.ifft2(spectrum) * 4096


# ===========================================================================
# Comparison
# ===========================================================================

def model_stages(pixels, dark, background, kernel, stored_field):
    intake, frames = model.process_frame(pixels, dark, background, kernel)
    positions = model.kernel_by_position(kernel)
    rebuilt = [model.read_sample(13, n, frames[12][n]) for n in range(model.SAMPLES)]
    weighted = [model.read_sample(25, n, frames[24][n], positions[n]) for n in range(model.SAMPLES)]
    return [
        np.array(intake, dtype=float).reshape(64, 64) / SCALE,
        column_order(as_array(frames[6])),
        as_array(frames[12]),
        as_array(rebuilt),
        spectrum_order(as_array(frames[24])),
        spectrum_order(as_array(weighted)),
        as_array(stored_field),
    ], frames[model.PASSES]


def compare_case(folder):
    pixels, dark, background, kernel = model.load_case(folder)
    stored = [model.unpack_sample(v) for v in model.read_hex(os.path.join(folder, "field.hex"), 8)]
    if len(stored) != model.SAMPLES:
        raise ValueError("%s/field.hex holds %d samples" % (folder, len(stored)))

    fixed, final = model_stages(pixels, dark, background, kernel, stored)
    kernel_float = float_kernel(kernel)
    steps = [float_row_fft, float_row_ifft, float_rebuild, float_fft2,
             lambda s: s * kernel_float, float_ifft2]

    cumulative = [float_intake(pixels, dark, background)]
    for step in steps:
        cumulative.append(step(cumulative[-1]))
    local = [cumulative[0]] + [step(fixed[i]) for i, step in enumerate(steps)]

    figures = [(ser(cumulative[i], fixed[i]), ser(local[i], fixed[i])) for i in range(len(STAGES))]
    return figures, stored == final, stored


def main():
    parser = argparse.ArgumentParser(description="Signal-to-error ratio of every stage against float.")
    parser.add_argument("cases", help="folder holding one subfolder per case")
    parser.add_argument("--case", action="append", help="compare only this case")
    arguments = parser.parse_args()

    names = arguments.case or sorted(name for name in os.listdir(arguments.cases)
                                     if os.path.isdir(os.path.join(arguments.cases, name)))
    if not names:
        print("FAIL: no case folder in %s" % arguments.cases)
        return 1

    status = 0
    for name in names:
        folder = os.path.join(arguments.cases, name)
        if not os.path.isdir(folder):
            print("FAIL: %s is missing" % folder)
            status = 1
            continue
        figures, exact, stored = compare_case(folder)

        print("case %s" % name)
        print("  %-24s %12s %12s" % ("Stage", "cumulative", "local"))
        for stage, (total, step) in zip(STAGES, figures):
            print("  %-24s %9.1f dB %9.1f dB" % (stage, total, step))

        if name == "cell":
            import gen_cases
            focused, camera = gen_cases.cell_fields()
            retrieved = float_rebuild(float_row_ifft(float_row_fft(np.log(np.abs(camera)))))
            print("  against the in-focus object field: output %.1f dB, camera field %.1f dB"
                  % (ser_any_phase(focused, as_array(stored)), ser_any_phase(focused, camera)))
            print("  float retrieval of the noiseless camera field: %.1f dB"
                  % ser_any_phase(camera, retrieved))

        if not exact:
            print("  FAIL: field.hex differs from the model")
            status = 1
        floor = OUTPUT_FLOOR.get(name)
        if floor is None:
            print("  not judged: this case saturates by design")
        elif figures[-1][0] < floor:
            print("  FAIL: output %.1f dB, below %.1f dB" % (figures[-1][0], floor))
            status = 1
        else:
            print("  PASS: output %.1f dB, floor %.1f dB" % (figures[-1][0], floor))
    return status


if __name__ == "__main__":
    sys.exit(main())
