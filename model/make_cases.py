#!/usr/bin/env python3
# Test case generator

import argparse
import filecmp
import shutil
import sys
import tempfile
from pathlib import Path

import fse_model as model
import numpy as np

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
KIND_NAMES = {model.ALIGNMENT: "align", model.SMOOTHING: "smooth", model.BLENDING: "blend"}

RANGE_FALLING = [15, 14, 13, 11, 9, 7, 5, 4, 3, 2, 2, 1, 1, 0, 0, 0]
RANGE_SCRAMBLED = [12, 15, 9, 10, 3, 8, 0, 6, 1, 7, 2, 5, 4, 0, 11, 13]
RANGE_FLAT = [15] * 16
RANGE_STEEP = [15, 12, 9, 7, 5, 3, 2, 1, 0, 0, 0, 0, 0, 0, 0, 0]
RANGE_EDGE = [15, 15, 15, 10, 6, 3, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0]


# Synthetic scene

def box_blur(image, radius):
    if radius == 0:
        return image.astype(np.float64)
    padded = np.pad(image.astype(np.float64), radius, mode="edge")
    size = 2 * radius + 1
    total = np.cumsum(np.pad(padded, ((1, 0), (1, 0))), axis=0)
    total = np.cumsum(total, axis=1)
    window = total[size:, size:] - total[:-size, size:] - total[size:, :-size] + total[:-size, :-size]
    return window / (size * size)


def sharp_luma(random, rows):
    luma = np.zeros((rows, model.WIDTH))
    yy, xx = np.mgrid[0:rows, 0:model.WIDTH]
    texture_count = 8

    # pick a texture per 64-column band and 16-row block
    for block in range(0, rows, 16):
        order = random.permutation(texture_count)
        for band in range(8):
            area = (slice(block, block + 16), slice(64 * band, 64 * band + 64))
            shape = luma[area].shape
            texture = order[band]
            if texture == 0:
                patch = np.full(shape, 128.0)
            elif texture == 1:
                patch = np.full(shape, 255.0)
                patch[:, 20:23] = 0
                patch[6:8, 40:] = 30
            elif texture == 2:
                patch = random.randint(0, 24, shape).astype(np.float64)
                patch[:, :24] = 0
            elif texture == 3:
                patch = 255.0 * random.randint(0, 2, shape)
            elif texture == 4:
                patch = 60 + 2.0 * xx[area] % 120 + random.randint(0, 4, shape)
            elif texture == 5:
                period = random.randint(1, 4)
                amplitude = random.randint(20, 128)
                checker = ((yy[area] // period + xx[area] // period) % 2) * 2 - 1
                patch = 128 + amplitude * checker
            elif texture == 6:
                coarse = random.randint(60, 190, ((shape[0] + 1) // 2 + 1, shape[1] // 2 + 1))
                patch = np.repeat(np.repeat(coarse, 2, axis=0), 2, axis=1)[:shape[0], :shape[1]].astype(np.float64)
            else:
                width = random.randint(3, 10)
                patch = 255.0 * (((xx[area] + yy[area] // 5) // width) % 2)
            luma[area] = patch
    return np.clip(luma, 0, 255)


def sharp_chroma(random, rows, phase):
    yy, xx = np.mgrid[0:rows, 0:model.BEATS]
    plane = 128 + 110 * np.sin(2 * np.pi * xx / 97 + phase) * np.cos(2 * np.pi * yy / 41)
    plane += random.randint(-12, 13, plane.shape)

    # add saturated and dark patches
    plane[:, 40:56] = 255
    plane[:, 150:166] = 0
    plane[::7, 200:232] = 255 - plane[::7, 200:232]
    return np.clip(plane, 0, 255)


def focus_depth(random, rows, N):
    if N == 1:
        return np.zeros((rows, model.WIDTH))
    yy, xx = np.mgrid[0:rows, 0:model.WIDTH]
    wave = 0.5 + 0.5 * np.sin(2 * np.pi * xx / 173 + 2 * np.pi * yy / 37 + random.uniform(0, 6))
    depth = (N - 1) * wave

    # add blocks of one depth for sharp depth edges
    for _ in range(6):
        top = random.randint(0, rows)
        left = random.randint(0, model.WIDTH - 40)
        depth[top:top + random.randint(4, 20), left:left + random.randint(12, 40)] = random.randint(0, N)
    return depth


def defocus(sharp, depth, k, N):
    levels = [sharp.astype(np.float64)] + [box_blur(sharp, radius) for radius in (1, 2, 4)]
    scale = 3.0 / (N - 1) if N > 1 else 0.0
    amount = np.clip(np.abs(depth - k) * scale, 0, 3)
    lower = np.floor(amount).astype(int)
    upper = np.minimum(lower + 1, 3)
    fraction = amount - lower
    stack = np.stack(levels)
    rows, columns = np.indices(sharp.shape)
    blurred = (1 - fraction) * stack[lower, rows, columns] + fraction * stack[upper, rows, columns]
    return np.clip(np.rint(blurred), 0, 255).astype(np.int64)


def render_frames(seed, N, source_rows):
    """Return the frame beats of every slice, each slice blurred by its own distance."""
    random = np.random.RandomState(seed)
    rows = max(source_rows)
    luma = sharp_luma(random, rows)
    cb = sharp_chroma(random, rows, 0.0)
    cr = sharp_chroma(random, rows, 2.1)
    depth = focus_depth(random, rows, N)
    frames = {}
    for k in range(N):
        S = source_rows[k]
        frame_luma = defocus(luma, depth, k, N)[:S]
        frame_cb = defocus(cb, depth[:, 0::2], k, N)[:S]
        frame_cr = defocus(cr, depth[:, 0::2], k, N)[:S]
        frames[k] = model.pack_frame(frame_luma, frame_cb, frame_cr)
    return frames


# Pass lists

def geometry_passes(kind, slices, N, R, range_word, geometry, source_rows):
    passes = []
    for k in slices:
        x_start, y_start, x_step, y_step = geometry[k]
        passes.append({
            "kind": kind, "k": k, "N": N, "R": R, "S": source_rows[k],
            "x_start": x_start, "y_start": y_start, "x_step": x_step, "y_step": y_step,
            "range": range_word,
        })
    return passes


def smoothing_pass(N, R, range_word):
    # The parameter check drops any pass with S = 0, so the smoothing pass gets one row.
    return {
        "kind": model.SMOOTHING, "k": 0, "N": N, "R": R, "S": 1,
        "x_start": 0, "y_start": 0, "x_step": 0, "y_step": 0, "range": range_word,
    }


def full_passes(N, R, range_word, geometry, source_rows):
    passes = geometry_passes(model.ALIGNMENT, range(N), N, R, range_word, geometry, source_rows)
    passes.append(smoothing_pass(N, R, range_word))
    passes += geometry_passes(model.BLENDING, range(N), N, R, range_word, geometry, source_rows)
    return passes


def exact_rows(R, geometry, extra=None):
    extra = extra or {}
    return [model.needed_source_rows(R, y_start, y_step) + extra.get(k, 0)
            for k, (_, y_start, _, y_step) in enumerate(geometry)]


# Cases

def case_workload():
    N, R = 3, 48
    geometry = [(0x00000, 0x00000, 0, 0), (0x0C35, 0x12000, 2000, 1500), (0x1FFFF, 0x00800, 4095, 4095)]
    rows = exact_rows(R, geometry)
    return {
        "about": "Sustained workload over the step range, with every pass of a stripe.",
        "N": N, "R": R, "range": RANGE_FALLING, "geometry": geometry, "rows": rows,
        "seed": 101, "passes": full_passes(N, R, model.range_word(RANGE_FALLING), geometry, rows),
    }


def case_stalls():
    N, R = 2, 12
    geometry = [(0x05123, 0x0A000, 3000, 700), (0x1ABCD, 0x15555, 150, 4095)]
    rows = exact_rows(R, geometry, {1: 2})
    return {
        "about": "Mixed steps for random stalls on every stream. Slice 1 has two source rows "
                 "beyond the last needed one, which the engine reads and drops.",
        "N": N, "R": R, "range": RANGE_SCRAMBLED, "geometry": geometry, "rows": rows,
        "seed": 202, "passes": full_passes(N, R, model.range_word(RANGE_SCRAMBLED), geometry, rows),
    }


def case_n1():
    N, R = 1, 8
    geometry = [(0x0ACE1, 0x0F00F, 1234, 3210)]
    rows = exact_rows(R, geometry, {0: 1})
    return {
        "about": "One slice, so the composite is the aligned slice itself. One extra source row is dropped.",
        "N": N, "R": R, "range": RANGE_FLAT, "geometry": geometry, "rows": rows,
        "seed": 303, "passes": full_passes(N, R, model.range_word(RANGE_FLAT), geometry, rows),
    }


def case_n32():
    N, R = 32, 6
    geometry = []
    for k in range(N):
        geometry.append(((k * 9973) % 0x20000, (k * 5077) % 0x8000, (k * 4095) // 31, (k * 37) % 600))

    # Give slice 16 the geometry and frame of slice 15 so that every score ties.
    geometry[16] = geometry[15]
    rows = exact_rows(R, geometry)
    return {
        "about": "Thirty-two slices on a short stripe. Slice 16 repeats slice 15, so every "
                 "pixel ties there and keeps slice 15.",
        "N": N, "R": R, "range": RANGE_STEEP, "geometry": geometry, "rows": rows,
        "seed": 404, "copy": {16: 15},
        "passes": full_passes(N, R, model.range_word(RANGE_STEEP), geometry, rows),
    }


def case_lead():
    N, R = 2, 160
    geometry = [(0x00000, 0x00000, 4095, 4095), (0x1FFFF, 0x1FFFF, 4095, 4095)]
    rows = exact_rows(R, geometry)
    range_word = model.range_word(RANGE_FALLING)
    return {
        "about": "Largest step in both directions on a tall stripe, so that the frame lead "
                 "of alignment pass 1 grows past 16 rows. Only the two alignment passes run.",
        "N": N, "R": R, "range": RANGE_FALLING, "geometry": geometry, "rows": rows,
        "seed": 505, "passes": geometry_passes(model.ALIGNMENT, range(N), N, R, range_word, geometry, rows),
    }


def case_framing():
    N, R = 1, 6
    geometry = [(0x00A00, 0x04000, 777, 1500)]
    rows = exact_rows(R, geometry)
    range_word = model.range_word(RANGE_FALLING)
    return {
        "about": "First alignment pass only, for misplaced tlast on the frame stream.",
        "N": N, "R": R, "range": RANGE_FALLING, "geometry": geometry, "rows": rows,
        "seed": 606, "passes": geometry_passes(model.ALIGNMENT, [0], N, R, range_word, geometry, rows),
    }


def case_backpressure():
    N, R = 1, 40
    geometry = [(0x00000, 0x1FFFF, 4095, 4095)]
    rows = exact_rows(R, geometry)
    return {
        "about": "Largest step in both directions on one slice, for the run with a fixed ready pattern. "
                 "Every sixteenth output row waits for two new source rows, so the engine runs short of "
                 "frame beats there.",
        "N": N, "R": R, "range": RANGE_FALLING, "geometry": geometry, "rows": rows,
        "seed": 909, "passes": full_passes(N, R, model.range_word(RANGE_FALLING), geometry, rows),
    }


def edge_word(random, luma, index, conf):
    if conf == 0 and random.randint(0, 2):
        best = random.randint(0, 768)
        return model.alignment_word(luma, index, best, min(511, (best >> 1) + random.randint(0, 50)))
    margin = 8 * conf + random.randint(0, 8)
    if conf == 7:
        margin = 56 + random.randint(0, 64)
    best = random.randint(2 * margin, 768)
    return model.alignment_word(luma, index, best, (best >> 1) - margin)


def edge_map(R):
    """Craft an alignment map whose depth edges fall inside pixel pairs."""
    random = np.random.RandomState(707)
    words = np.zeros((R, model.WIDTH), dtype=np.int64)
    for r in range(R):
        for c in range(model.WIDTH):
            region = c // 64
            odd = c & 1
            if region == 0:
                word = edge_word(random, 200 if odd else 40, odd, 7)
            elif region == 1:
                word = edge_word(random, 40 if odd else 200, 1 - odd, 7)
            elif region == 2:
                word = edge_word(random, 120, random.randint(0, 2), random.randint(0, 8))
            elif region == 3:
                word = edge_word(random, random.randint(0, 256), odd, 0)
            elif region == 4:
                word = model.alignment_word(random.randint(0, 256), random.randint(0, 2),
                                            random.randint(0, 1024), random.randint(0, 512))
            elif region == 5:
                word = edge_word(random, 90, odd, 7)
            elif region == 6:
                word = edge_word(random, 2 * c - 768 + random.randint(0, 12), random.randint(0, 2), (c - 384) // 8)
            elif c < 464:
                word = edge_word(random, 77, 31, 7)
            else:
                word = edge_word(random, random.randint(0, 256), random.randint(0, 32), random.randint(0, 8))
            words[r, c] = word
    return words


def case_depth_edge():
    N, R = 2, 8
    geometry = [(0x08000, 0x03000, 500, 900), (0x10000, 0x0C000, 3500, 2500)]
    rows = exact_rows(R, geometry)
    range_word = model.range_word(RANGE_EDGE)
    passes = [smoothing_pass(N, R, range_word)]
    passes += geometry_passes(model.BLENDING, range(N), N, R, range_word, geometry, rows)
    return {
        "about": "Smoothing and both blending passes from a crafted alignment map. Columns 0 to 127 "
                 "put depth 0 and 32 inside pairs, columns 192 to 255 have no confidence so the "
                 "centre index stands, and columns 448 to 463 reach the largest weight sum "
                 "(2625) and depth (992).",
        "N": N, "R": R, "range": RANGE_EDGE, "geometry": geometry, "rows": rows,
        "seed": 808, "passes": passes, "map_init": model.beats_from_words(edge_map(R)),
    }


CASES = {
    "workload": case_workload,
    "stalls": case_stalls,
    "n1": case_n1,
    "n32": case_n32,
    "lead": case_lead,
    "depth_edge": case_depth_edge,
    "framing": case_framing,
    "backpressure": case_backpressure,
}


# Writers

def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def pass_name(record):
    name = f"{KIND_NAMES[record['kind']]} {record['k']}"
    if record["kind"] == model.SMOOTHING:
        name = "smooth"
    if record["kind"] == model.BLENDING and record["k"] == record["N"] - 1:
        name += " composite"
    return name


def describe(name, case):
    passes = case["passes"]
    lines = [
        f"Case {name}, generated by model/make_cases.py. Do not edit by hand: "
        "run python3 model/make_cases.py to regenerate it.",
        case["about"],
        f"N = {case['N']}, R = {case['R']}, {len(passes)} passes: "
        + ", ".join(pass_name(record) for record in passes) + ".",
    ]
    for k, (x_start, y_start, x_step, y_step) in enumerate(case["geometry"]):
        lines.append(f"Slice {k}: S = {case['rows'][k]}, X_START 0x{x_start:05x}, Y_START 0x{y_start:05x}, "
                     f"X_STEP {x_step}, Y_STEP {y_step}.")
    lines.append("RANGE entries 0 to 15: " + " ".join(str(value) for value in case["range"]) + ".")
    if "map_init" in case:
        lines.append("map_init.hex is the map input of pass 0.")
    return "\n".join(lines) + "\n"


def generate(name, folder):
    case = CASES[name]()
    passes = case["passes"]
    print(f"{name}: N = {case['N']}, R = {case['R']}, {len(passes)} passes", flush=True)

    # render the frames of the slices that the passes read
    slices = sorted({record["k"] for record in passes if record["kind"] != model.SMOOTHING})
    frames = render_frames(case["seed"], case["N"], case["rows"])
    for k, source in case.get("copy", {}).items():
        frames[k] = frames[source]

    def report(number, record):
        print(f"{name}: pass {number + 1} of {len(passes)}, {pass_name(record)}", flush=True)

    outputs = model.run_passes(passes, frames, case.get("map_init"), progress=report)

    # write the case folder
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    words = [len(passes)]
    for record in passes:
        words += model.pass_words(record)
    write_hex(folder / "passes.hex", words, 8)
    for k in slices:
        write_hex(folder / f"frame_{k}.hex", frames[k], 8)
    if "map_init" in case:
        write_hex(folder / "map_init.hex", case["map_init"], 16)
    for number, beats in enumerate(outputs):
        write_hex(folder / f"expect_{number}.hex", beats, 16)
    (folder / "case.txt").write_text(describe(name, case))


def compare(fresh, committed):
    differences = []
    for name in CASES:
        new_folder = fresh / name
        old_folder = committed / name
        if not old_folder.is_dir():
            differences.append(f"{name}: folder missing")
            continue
        new_files = sorted(path.name for path in new_folder.iterdir())
        old_files = sorted(path.name for path in old_folder.iterdir())
        for file_name in sorted(set(new_files) ^ set(old_files)):
            differences.append(f"{name}/{file_name}: present on one side only")
        for file_name in sorted(set(new_files) & set(old_files)):
            if not filecmp.cmp(new_folder / file_name, old_folder / file_name, shallow=False):
                differences.append(f"{name}/{file_name}: differs")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of tests/cases from the model.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and fail if tests/cases differs")
    parser.add_argument("cases", nargs="*", help="cases to write (default all)")
    arguments = parser.parse_args()
    unknown = [name for name in arguments.cases if name not in CASES]
    if unknown:
        parser.error("unknown case " + ", ".join(unknown) + "; choose from " + ", ".join(CASES))

    if not arguments.check:
        for name in arguments.cases or CASES:
            generate(name, CASES_DIR / name)
        print(f"wrote {len(arguments.cases or CASES)} cases to {CASES_DIR}")
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        for name in CASES:
            generate(name, Path(scratch) / name)
        differences = compare(Path(scratch), CASES_DIR)
    for line in differences:
        print(f"FAIL {line}")
    if differences:
        print(f"FAIL {len(differences)} differences between the model and tests/cases")
        return 1
    print(f"PASS tests/cases matches the model ({len(CASES)} cases)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
