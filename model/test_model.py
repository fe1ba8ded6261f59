#!/usr/bin/env python3
# Reference model self-checks

import argparse
import sys

import fse_model as model
import numpy as np

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(name, got, wanted):
    if got != wanted:
        raise AssertionError(f"{name}: got {got}, expected {wanted}")


def single_row(values, width=model.WIDTH):
    row = np.zeros((1, width), dtype=np.int64)
    row[0, :len(values)] = values
    return row


# Resampler

@check
def keys_rows():
    table = model.keys_table()
    expect("phase 0", table[0], [0, 128, 0, 0])
    expect("phase 1", table[1], [-2, 128, 2, 0])
    expect("phase 2", table[2], [-4, 127, 5, 0])
    expect("phase 3", table[3], [-5, 126, 8, -1])
    expect("phase 16", table[16], [-8, 72, 72, -8])
    expect("phase 31", table[31], [0, 2, 128, -2])
    for phase, taps in enumerate(table):
        expect(f"sum of phase {phase}", sum(taps), 128)
    expect("resampler table", model.KEYS.tolist(), table)


@check
def accumulator_at_largest_step():
    expect("px(511)", model.px(511, 0, 4095), 542)
    expect("phx(511)", model.phx(511, 0, 4095), 29)
    expect("py(2047)", model.py(2047, 0, 4095), 2174)
    expect("phy(2047)", model.phy(2047, 0, 4095), 29)
    expect("px(511) at the largest start", model.px(511, 0x1FFFF, 4095), 544)
    expect("py(2047) at the largest start", model.py(2047, 0x1FFFF, 4095), 2176)
    expect("phy(2047) at the largest start", model.phy(2047, 0x1FFFF, 4095), 29)


@check
def source_rows_and_lead():
    expect("S at f = 0", model.needed_source_rows(2048, 0, 0), 2050)
    expect("S at f = 4095", model.needed_source_rows(2048, 0, 4095), 2177)
    S = 2177
    expect("alignment L(0)", model.lead_rows(model.ALIGNMENT, 0, 2048, S, 0, 4095), 9)
    expect("alignment L(2047)", model.lead_rows(model.ALIGNMENT, 2047, 2048, S, 0, 4095), 2177)
    expect("alignment L(2000)", model.lead_rows(model.ALIGNMENT, 2000, 2048, S, 0, 4095), 2134)
    expect("blending L(0)", model.lead_rows(model.BLENDING, 0, 2048, S, 0, 4095), 4)
    expect("blending L(2047)", model.lead_rows(model.BLENDING, 2047, 2048, S, 0, 4095), 2177)


@check
def bicubic_edge_at_phase_16():
    S, R = 4, 2
    luma = np.full((S, model.WIDTH), 255, dtype=np.int64)
    luma[:, :4] = 0
    chroma = np.zeros((S, model.BEATS), dtype=np.int64)
    beats = model.pack_frame(luma, chroma, chroma)
    aligned, _ = model.resample(beats, S, R, 0x8000, 0, 0, 0)
    expect("A at columns 1 to 5", aligned[0, 1:6].tolist(), [0, 0, 128, 255, 255])


@check
def bilinear_chroma_at_phase_16():
    S, R = 4, 2
    luma = np.zeros((S, model.WIDTH), dtype=np.int64)
    cb = np.tile(np.arange(model.BEATS), (S, 1))
    cr = np.zeros((S, model.BEATS), dtype=np.int64)
    cr[1] = 100
    beats = model.pack_frame(luma, cb, cr)
    _, (cb_out, _) = model.resample(beats, S, R, 0x10000, 0, 0, 0)
    expect("Cb at pairs 0, 10 and 255", [int(cb_out[0, m]) for m in (0, 10, 255)], [1, 11, 255])
    _, (_, cr_out) = model.resample(beats, S, R, 0, 0x8000, 0, 0)
    expect("Cr between rows 0 and 1", int(cr_out[0, 7]), 50)


@check
def unit_step_is_identity():
    S, R = 10, 7
    random = np.random.RandomState(1)
    luma = random.randint(0, 256, (S, model.WIDTH))
    cb = random.randint(0, 256, (S, model.BEATS))
    cr = random.randint(0, 256, (S, model.BEATS))
    aligned, (cb_out, cr_out) = model.resample(model.pack_frame(luma, cb, cr), S, R, 0, 0, 0, 0)
    expect("luma", aligned.tolist(), luma[:R].tolist())
    expect("Cb", cb_out.tolist(), cb[:R].tolist())
    expect("Cr", cr_out.tolist(), cr[:R].tolist())


# Focus and score code

@check
def focus_of_one_bright_pixel():
    A = np.zeros((11, model.WIDTH), dtype=np.int64)
    A[5, 100] = 255
    T, guide = model.focus(A, 11)
    expect("T at the pixel", int(T[5, 100]), 5100)
    expect("T three columns right", int(T[5, 103]), 765)
    expect("T off the cross", int(T[8, 103]), 0)
    expect("guide", int(guide[5, 100]), 255)


@check
def score_codes():
    expect("code(63)", model.score_code(63), 63)
    expect("code(64)", model.score_code(64), 64)
    expect("code(65)", model.score_code(65), 65)
    expect("code(128)", model.score_code(128), 128)
    expect("code(5100)", model.score_code(5100), 463)
    expect("code(76500)", model.score_code(76500), 714)
    expect("code(131071)", model.score_code(131071), 767)
    values = np.arange(1 << 17)
    codes = model.score_code(values)
    expect("array form", [int(codes[T]) for T in (63, 64, 65, 5100, 76500)], [63, 64, 65, 463, 714])
    expect("monotonic", bool(np.all(np.diff(codes) >= 0)), True)


# Map update

@check
def map_update_rows():
    guide = single_row([7, 7, 7])
    incoming = single_row([model.alignment_word(90, 1, 100, 20)] * 3)
    incoming[0, 2] = model.alignment_word(90, 1, 100, 60)
    T = single_row([200, 100, 5])
    first = model.map_update(0, T, guide, None)
    expect("k = 0", int(first[0, 0]), model.alignment_word(7, 0, 164, 0))
    later = model.map_update(2, T, guide, incoming)
    expect("k > 0, c > B", int(later[0, 0]), model.alignment_word(7, 2, 164, 50))
    expect("k > 0, tie", int(later[0, 1]), model.alignment_word(90, 1, 100, 50))
    expect("k > 0, c < B", int(later[0, 2]), model.alignment_word(90, 1, 100, 60))


# Smoothing

@check
def smoothing_weighted_mean():
    words = np.full((1, model.WIDTH), model.alignment_word(100, 0, 200, 20), dtype=np.int64)
    words[0, 10] = model.alignment_word(100, 4, 200, 20)
    depth = model.smooth(words, 1, [15] * 16) >> 22
    expect("conf", int(model.confidence(words)[0, 0]), 7)
    expect("depth at columns 7 to 13", depth[0, 7:14].tolist(), [0, 26, 26, 26, 26, 26, 0])


@check
def smoothing_zero_weight():
    words = np.full((3, model.WIDTH), model.alignment_word(100, 5, 200, 100), dtype=np.int64)
    words[1, 1] = model.alignment_word(30, 2, 600, 10)
    depth = model.smooth(words, 3, [15] * 16) >> 22
    expect("no confidence", int(depth[0, 40]), 160)
    expect("confident centre", int(depth[1, 1]), 64)
    expect("luma far off", int((model.smooth(words, 3, [15] + [0] * 15) >> 22)[1, 3]), 160)


# Blending

@check
def blending_depth_edge_in_a_pair():
    depth_map = single_row([0 << 22, 32 << 22])
    first = model.blend(0, 2, single_row([200, 100]), (single_row([80], 256), single_row([240], 256)), depth_map)
    expect("luma sums", [(int(word) >> 11) & 2047 for word in first[0, :2]], [1600, 0])
    expect("chroma sums", [int(word) & 2047 for word in first[0, :2]], [320, 960])
    composite = model.blend(1, 2, single_row([50, 120]), (single_row([10], 256), single_row([30], 256)), first)
    expect("composite", int(composite[0, 0]), 200 | (45 << 8) | (120 << 16) | (135 << 24))


@check
def blending_saturates():
    depth_map = single_row([(0 << 22) | (2040 << 11) | 2040])
    composite = model.blend(0, 1, single_row([255]), (single_row([255], 256), single_row([0], 256)), depth_map)
    expect("Y0 and Cb", int(composite[0, 0]) & 0xFFFF, 255 | (255 << 8))


PERTURBATIONS = {
    "code": ("score_code", lambda original: lambda T: original(T) + 1),
    "lead": ("lead_rows", lambda original: lambda kind, j, R, S, y_start, y_step: original(kind, j + 1, R, S, y_start, y_step)),
    "conf": ("confidence", lambda original: lambda words: np.minimum(7, original(words) + 1)),
}


def main():
    parser = argparse.ArgumentParser(description="Hold the reference model to hand-computed values.")
    parser.add_argument("--perturb", choices=sorted(PERTURBATIONS),
                        help="replace one model formula by a wrong one, so that the checks must fail")
    arguments = parser.parse_args()

    if arguments.perturb:
        name, wrong = PERTURBATIONS[arguments.perturb]
        setattr(model, name, wrong(getattr(model, name)))
        print(f"perturbed {name}")

    failures = 0
    for function in CHECKS:
        try:
            function()
        except AssertionError as error:
            failures += 1
            print(f"FAIL {function.__name__}: {error}", flush=True)
            continue
        print(f"PASS {function.__name__}", flush=True)
    print(f"{len(CHECKS) - failures} of {len(CHECKS)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
