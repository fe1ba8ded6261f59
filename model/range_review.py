#!/usr/bin/env python3
# Worst cases of the datapath arithmetic

import argparse
import itertools
import sys

import fse_model as model
import numpy as np

# Each row: name, figure in the specification, field (bits, signed)
FIELDS = {
    "Vr": ("-18..273", 10, True),
    "H before clamp": ("", 17, True),
    "chroma C": ("0..255", 8, False),
    "E": ("0..3060", 12, False),
    "T": ("<= 76500", 17, False),
    "best code": ("<= 767", 10, False),
    "runner-up code": ("", 9, False),
    "W": ("<= 2625", 12, False),
    "P": ("<= 81375", 17, False),
    "divider numerator": ("", 22, False),
    "depth": ("0..992", 10, False),
    "luma or chroma sum": ("<= 2047", 11, False),
    "x(511)": ("", 26, False),
    "y(2047)": ("", 28, False),
    "S at R = 2048": ("", 12, False),
    "lead L(j) - j": ("about 9 to 137", 12, False),
}


def vertical_extremes():
    """Vr is linear in the four source pixels, so its extremes lie at 0 and 255."""
    low = high = 0
    for taps in model.KEYS:
        for pixels in itertools.product((0, 255), repeat=4):
            value = (int(np.dot(taps, pixels)) + 64) >> 7
            low = min(low, value)
            high = max(high, value)
    return low, high


def horizontal_extremes(low, high):
    bottom = top = 0
    for taps in model.KEYS:
        for inputs in itertools.product((low, high), repeat=4):
            value = int(np.dot(taps, inputs))
            bottom = min(bottom, value)
            top = max(top, value)
    return bottom, top


def row_energy(pixels):
    """Return the horizontal part of E summed over the five centre pixels of an 11-pixel row."""
    total = 0
    for centre in range(3, 8):
        for spacing in (1, 2, 3):
            total += abs(2 * pixels[centre] - pixels[centre - spacing] - pixels[centre + spacing])
    return total


def largest_score_sum():
    """Return the largest T and an aligned luma window that reaches it.

    T splits into a horizontal part per window row and a vertical part per
    window column, which share only the 5 x 5 centre. T is convex in every
    pixel, so each pixel is 0 or 255 at the maximum. The six outer pixels of a
    row serve that row alone and are chosen for each centre pattern, which
    leaves 2^25 centre patterns to search.
    """
    best_outer = []
    best_value = []
    for centre in range(32):
        values = []
        for outer in range(64):
            pixels = [(outer >> bit) & 1 for bit in range(3)] + [(centre >> bit) & 1 for bit in range(5)]
            pixels += [(outer >> bit) & 1 for bit in range(3, 6)]
            values.append(row_energy(pixels))
        best_value.append(max(values))
        best_outer.append(values.index(max(values)))
    line_value = np.array(best_value, dtype=np.int64)

    # search the centre patterns, one first row at a time
    rest = np.arange(1 << 20, dtype=np.int64)
    rest_rows = sum(line_value[(rest >> (5 * row)) & 31] for row in range(4))
    top = -1
    top_pattern = 0
    for first in range(32):
        pattern = (rest << 5) | first
        total = rest_rows + line_value[first]
        for column in range(5):
            bits = np.zeros_like(rest)
            for row in range(5):
                bits |= ((pattern >> (5 * row + column)) & 1) << row
            total = total + line_value[bits]
        index = int(total.argmax())
        if total[index] > top:
            top = int(total[index])
            top_pattern = int(pattern[index])

    # rebuild the 11 x 11 window around the centre
    window = np.zeros((11, 11), dtype=np.int64)
    for row in range(5):
        for column in range(5):
            window[3 + row, 3 + column] = (top_pattern >> (5 * row + column)) & 1
    for line in range(5):
        row_bits = sum(int(window[3 + line, 3 + column]) << column for column in range(5))
        outer = best_outer[row_bits]
        window[3 + line, [0, 1, 2, 8, 9, 10]] = [(outer >> bit) & 1 for bit in range(6)]
        column_bits = sum(int(window[3 + row, 3 + line]) << row for row in range(5))
        outer = best_outer[column_bits]
        window[[0, 1, 2, 8, 9, 10], 3 + line] = [(outer >> bit) & 1 for bit in range(6)]
    return 255 * top, 255 * window


def blending_sum():
    largest = 0
    for depth in range(993):
        total = 0
        for k in range(32):
            weight = max(0, 32 - abs(depth - 32 * k))
            total += (weight * 255 + 2) >> 2
        largest = max(largest, total)
    return largest


def worst_cases():
    results = {}
    low, high = vertical_extremes()
    results["Vr"] = (low, high)
    results["H before clamp"] = horizontal_extremes(low, high)
    results["chroma C"] = (0, (1024 * 255 + 512) >> 10)

    # focus energy and score sum, confirmed on the model
    A = np.zeros((11, model.WIDTH), dtype=np.int64)
    A[5, 100] = 255
    results["E"] = (0, int(model.energy(A, 11).max()))
    T_max, window = largest_score_sum()
    A = np.zeros((11, model.WIDTH), dtype=np.int64)
    A[:, 200:211] = window
    T, _ = model.focus(A, 11)
    if int(T[5, 205]) != T_max:
        raise AssertionError(f"the model gives T = {int(T[5, 205])} on the worst window, not {T_max}")
    results["T"] = (0, T_max)
    results["best code"] = (0, model.score_code(T_max))
    results["runner-up code"] = (0, model.score_code(T_max) >> 1)

    # smoothing sums on a uniform map of index 31
    words = np.full((5, model.WIDTH), model.alignment_word(77, 31, 700, 0), dtype=np.int64)
    W, P, _ = model.smooth_sums(words, 5, [15] * 16)
    results["W"] = (0, int(W.max()))
    results["P"] = (0, int(P.max()))
    results["divider numerator"] = (0, int((32 * P + (W >> 1)).max()))
    depth_top = max((32 * 31 * weight + (weight >> 1)) // weight for weight in range(1, 2626))
    results["depth"] = (0, max(depth_top, int((model.smooth(words, 5, [15] * 16) >> 22).max())))

    results["luma or chroma sum"] = (0, blending_sum())
    results["x(511)"] = (0, model.coordinate(511, 0x1FFFF, 4095))
    results["y(2047)"] = (0, model.coordinate(2047, 0x1FFFF, 4095))
    results["S at R = 2048"] = (model.needed_source_rows(2048, 0, 0), model.needed_source_rows(2048, 0x1FFFF, 4095))
    leads = []
    for y_start in (0, 0x1FFFF):
        S = model.needed_source_rows(2048, y_start, 4095)
        leads += [model.lead_rows(model.ALIGNMENT, j, 2048, S, y_start, 4095) - j for j in range(2048)]
    results["lead L(j) - j"] = (min(leads), max(leads))
    return results


def fits(low, high, bits, signed):
    if signed:
        return -(1 << (bits - 1)) <= low and high < (1 << (bits - 1))
    return 0 <= low and high < (1 << bits)


def main():
    parser = argparse.ArgumentParser(description="Compute the worst cases of the datapath arithmetic.")
    parser.add_argument("--narrow", choices=sorted(FIELDS), help="take one bit off a field, so that the check must fail")
    arguments = parser.parse_args()

    print("computing worst cases (about ten seconds)", flush=True)
    results = worst_cases()
    failures = 0
    print(f"{'quantity':22} {'specification':16} {'worst case':>22} {'field':>10}  result")
    for name, (figure, bits, signed) in FIELDS.items():
        if name == arguments.narrow:
            bits -= 1
        low, high = results[name]
        verdict = "fits" if fits(low, high, bits, signed) else "OVERFLOW"
        failures += verdict != "fits"
        field = f"{bits}{' signed' if signed else ''}"
        print(f"{name:22} {figure:16} {f'{low}..{high}':>22} {field:>10}  {verdict}")
    print("FAIL" if failures else "PASS", f"{failures} fields overflow")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
