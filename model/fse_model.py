# Lathebed-FSE reference model

import math
import os
from fractions import Fraction

# Keep numpy's thread pools at one thread because every array here is small.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

ALIGNMENT = 0
SMOOTHING = 1
BLENDING = 2

WIDTH = 512
BEATS = 256
UNIT = 65536


# Coefficient tables

def keys_table():
    """Return the 32 x 4 Keys taps for offsets -1, 0, +1 and +2."""
    def rounded(value):
        return math.floor(value + Fraction(1, 2))

    table = []
    for phase in range(32):
        t = Fraction(phase, 32)
        minus = rounded(128 * (-Fraction(1, 2) * t**3 + t**2 - Fraction(1, 2) * t))
        plus = rounded(128 * (-Fraction(3, 2) * t**3 + 2 * t**2 + Fraction(1, 2) * t))
        plus2 = rounded(128 * (Fraction(1, 2) * t**3 - Fraction(1, 2) * t**2))
        table.append([minus, 128 - minus - plus - plus2, plus, plus2])
    return table


KEYS = np.array(keys_table(), dtype=np.int64)


def range_entries(range_table):
    """Accept the 64-bit RANGE register or a list of 16 entries."""
    if isinstance(range_table, int):
        return [(range_table >> (4 * entry)) & 15 for entry in range(16)]
    entries = [int(value) for value in range_table]
    if len(entries) != 16:
        raise ValueError("RANGE needs 16 entries")
    return entries


def range_word(entries):
    word = 0
    for entry, value in enumerate(entries):
        word |= (value & 15) << (4 * entry)
    return word


# Coordinates

def coordinate(index, start, step):
    return start + index * (UNIT + step)


def py(r, y_start, y_step):
    return coordinate(r, y_start, y_step) >> 16


def phy(r, y_start, y_step):
    return (coordinate(r, y_start, y_step) >> 11) & 31


def px(i, x_start, x_step):
    return coordinate(i, x_start, x_step) >> 16


def phx(i, x_start, x_step):
    return (coordinate(i, x_start, x_step) >> 11) & 31


def needed_source_rows(R, y_start, y_step):
    return py(R - 1, y_start, y_step) + 3


def lead_rows(kind, j, R, S, y_start, y_step):
    """Return L(j), the frame rows that map row j may wait for."""
    if kind == ALIGNMENT:
        return min(S, py(min(j + 5, R - 1), y_start, y_step) + 4)
    if kind == BLENDING:
        return min(S, py(j, y_start, y_step) + 4)
    raise ValueError("only alignment and blending passes read a frame")


# Beat packing

def unpack_frame(frame_beats, S):
    beats = np.asarray(frame_beats, dtype=np.int64)
    if beats.size != S * BEATS:
        raise ValueError(f"frame has {beats.size} beats, {S * BEATS} expected")
    beats = beats.reshape(S, BEATS)
    luma = np.empty((S, WIDTH), dtype=np.int64)
    luma[:, 0::2] = beats & 255
    luma[:, 1::2] = (beats >> 16) & 255
    return luma, (beats >> 8) & 255, (beats >> 24) & 255


def pack_frame(luma, cb, cr):
    luma = np.asarray(luma, dtype=np.int64)
    beats = luma[:, 0::2] | (np.asarray(cb, dtype=np.int64) << 8)
    beats |= (luma[:, 1::2] << 16) | (np.asarray(cr, dtype=np.int64) << 24)
    return [int(beat) for beat in beats.ravel()]


def words_from_beats(beats, R):
    beats = [int(beat) for beat in beats]
    if len(beats) != R * BEATS:
        raise ValueError(f"map has {len(beats)} beats, {R * BEATS} expected")
    words = np.empty((R, WIDTH), dtype=np.int64)
    flat = words.reshape(-1)
    flat[0::2] = [beat & 0xFFFFFFFF for beat in beats]
    flat[1::2] = [beat >> 32 for beat in beats]
    return words


def beats_from_words(words):
    flat = np.asarray(words, dtype=np.int64).reshape(-1)
    return [int(even) | (int(odd) << 32) for even, odd in zip(flat[0::2], flat[1::2])]


# Resampler

def resample(frame_beats, S, R, x_start, y_start, x_step, y_step):
    """Return aligned luma A[R][512] and chroma (Cb, Cr), each [R][256]."""
    luma, cb_source, cr_source = unpack_frame(frame_beats, S)

    # vertical taps
    rows = np.arange(R, dtype=np.int64)
    y = coordinate(rows, y_start, y_step)
    row_pointer = y >> 16
    row_phase = (y >> 11) & 31
    vertical = np.zeros((R, WIDTH), dtype=np.int64)
    for tap, offset in enumerate((-1, 0, 1, 2)):
        source = np.clip(row_pointer + offset, 0, S - 1)
        vertical += KEYS[row_phase, tap][:, None] * luma[source]
    vertical = (vertical + 64) >> 7

    # horizontal taps
    columns = np.arange(WIDTH, dtype=np.int64)
    x = coordinate(columns, x_start, x_step)
    column_pointer = x >> 16
    column_phase = (x >> 11) & 31
    horizontal = np.zeros((R, WIDTH), dtype=np.int64)
    for tap, offset in enumerate((-1, 0, 1, 2)):
        source = np.clip(column_pointer + offset, 0, WIDTH - 1)
        horizontal += KEYS[column_phase, tap][None, :] * vertical[:, source]
    aligned = np.clip((horizontal + 64) >> 7, 0, 255)

    # bilinear chroma at the even pixel
    pairs = np.arange(BEATS, dtype=np.int64)
    xc = coordinate(2 * pairs, x_start, x_step) >> 1
    pair_pointer = xc >> 16
    pair_phase = (xc >> 11) & 31
    near = np.clip(pair_pointer, 0, BEATS - 1)
    far = np.clip(pair_pointer + 1, 0, BEATS - 1)
    top = np.clip(row_pointer, 0, S - 1)
    bottom = np.clip(row_pointer + 1, 0, S - 1)
    vertical_weight = row_phase[:, None]
    horizontal_weight = pair_phase[None, :]
    chroma = []
    for plane in (cb_source, cr_source):
        total = (32 - vertical_weight) * (32 - horizontal_weight) * plane[top][:, near]
        total += (32 - vertical_weight) * horizontal_weight * plane[top][:, far]
        total += vertical_weight * (32 - horizontal_weight) * plane[bottom][:, near]
        total += vertical_weight * horizontal_weight * plane[bottom][:, far]
        chroma.append((total + 512) >> 10)
    return aligned, (chroma[0], chroma[1])


# Focus measure

def energy(A, R):
    A = np.asarray(A, dtype=np.int64)
    rows = np.arange(R)
    columns = np.arange(WIDTH)
    total = np.zeros((R, WIDTH), dtype=np.int64)
    for spacing in (1, 2, 3):
        left = A[:, np.clip(columns - spacing, 0, WIDTH - 1)]
        right = A[:, np.clip(columns + spacing, 0, WIDTH - 1)]
        up = A[np.clip(rows - spacing, 0, R - 1), :]
        down = A[np.clip(rows + spacing, 0, R - 1), :]
        total += np.abs(2 * A - left - right) + np.abs(2 * A - up - down)
    return total


def focus(A, R):
    """Return the 5 x 5 score sums T[R][512] and the guide luma."""
    E = energy(A, R)
    rows = np.arange(R)
    columns = np.arange(WIDTH)
    T = np.zeros((R, WIDTH), dtype=np.int64)
    for dr in range(-2, 3):
        window_rows = E[np.clip(rows + dr, 0, R - 1), :]
        for dc in range(-2, 3):
            T += window_rows[:, np.clip(columns + dc, 0, WIDTH - 1)]
    return T, np.array(A, dtype=np.int64)


def score_code(T):
    """Return the 10-bit score code of T (an integer or an array)."""
    if np.ndim(T) == 0:
        T = int(T)
        if T < 64:
            return T
        m = T.bit_length() - 1
        return ((m - 5) << 6) | ((T >> (m - 6)) & 63)

    T = np.asarray(T, dtype=np.int64)
    m = np.zeros_like(T)
    for bit in range(1, 40):
        m += T >= (1 << bit)
    shift = np.maximum(m - 6, 0)
    code = (np.maximum(m - 5, 0) << 6) | ((T >> shift) & 63)
    return np.where(T < 64, T, code)


# Map update

def alignment_fields(words):
    words = np.asarray(words, dtype=np.int64)
    return words >> 24, (words >> 19) & 31, (words >> 9) & 1023, words & 511


def alignment_word(guide, best_slice, best, runner_up):
    return (guide << 24) | (best_slice << 19) | (best << 9) | runner_up


def map_update(k, T, guide, map_in):
    """Return the alignment map words [R][512] of alignment pass k."""
    score = score_code(T)
    guide = np.asarray(guide, dtype=np.int64)
    if k == 0:
        zero = np.zeros_like(score)
        return alignment_word(guide, zero, score, zero)

    old_guide, old_slice, best, runner_up = alignment_fields(map_in)
    better = score > best
    return alignment_word(
        np.where(better, guide, old_guide),
        np.where(better, k, old_slice),
        np.where(better, score, best),
        np.where(better, np.maximum(runner_up, best >> 1), np.maximum(runner_up, score >> 1)),
    )


# Smoothing

def confidence(words):
    _, _, best, runner_up = alignment_fields(words)
    return np.minimum(7, np.maximum(0, (best >> 1) - runner_up) >> 3)


def smooth_sums(map_in, R, range_table):
    """Return W, P and the centre index of every pixel."""
    luma, index, _, _ = alignment_fields(map_in)
    weight_of = np.array(range_entries(range_table), dtype=np.int64)
    conf = confidence(map_in)
    rows = np.arange(R)
    columns = np.arange(WIDTH)
    W = np.zeros((R, WIDTH), dtype=np.int64)
    P = np.zeros((R, WIDTH), dtype=np.int64)
    for dr in range(-2, 3):
        tap_rows = np.clip(rows + dr, 0, R - 1)
        for dc in range(-2, 3):
            tap_columns = np.clip(columns + dc, 0, WIDTH - 1)
            tap_luma = luma[tap_rows][:, tap_columns]
            weight = conf[tap_rows][:, tap_columns] * weight_of[np.abs(tap_luma - luma) >> 4]
            W += weight
            P += weight * index[tap_rows][:, tap_columns]
    return W, P, index


def smooth(map_in, R, range_table):
    """Return the depth map words [R][512] of the smoothing pass."""
    W, P, index = smooth_sums(np.asarray(map_in, dtype=np.int64), R, range_table)
    depth = np.where(W == 0, index << 5, (32 * P + (W >> 1)) // np.maximum(W, 1))
    return depth << 22


# Blending

def blend(k, N, A, chroma, depth_map):
    """Return depth map words [R][512], or composite beats [R][256] for k = N - 1."""
    A = np.asarray(A, dtype=np.int64)
    cb, cr = (np.asarray(plane, dtype=np.int64) for plane in chroma)
    depth_map = np.asarray(depth_map, dtype=np.int64)
    depth = depth_map >> 22
    luma_sum = (depth_map >> 11) & 2047
    chroma_sum = depth_map & 2047

    # luma per pixel
    luma_weight = np.maximum(0, 32 - np.abs(depth - 32 * k))
    luma_sum = np.minimum(2047, luma_sum + ((luma_weight * A + 2) >> 2))

    # chroma per pair at the mean depth
    mean_depth = (depth[:, 0::2] + depth[:, 1::2]) >> 1
    chroma_weight = np.maximum(0, 32 - np.abs(mean_depth - 32 * k))
    chroma_sum = chroma_sum.copy()
    chroma_sum[:, 0::2] = np.minimum(2047, chroma_sum[:, 0::2] + ((chroma_weight * cb + 2) >> 2))
    chroma_sum[:, 1::2] = np.minimum(2047, chroma_sum[:, 1::2] + ((chroma_weight * cr + 2) >> 2))

    if k < N - 1:
        return (depth << 22) | (luma_sum << 11) | chroma_sum

    # composite on the last pass
    luma_out = np.minimum(255, (luma_sum + 4) >> 3)
    chroma_out = np.minimum(255, (chroma_sum + 4) >> 3)
    return luma_out[:, 0::2] | (chroma_out[:, 0::2] << 8) | (luma_out[:, 1::2] << 16) | (chroma_out[:, 1::2] << 24)


# Pass records

PASS_FIELDS = ("kind", "k", "N", "R", "S", "x_start", "y_start", "x_step", "y_step", "range")


def pass_words(record):
    """Return the 11 words of one pass as the case file holds them."""
    return [
        record["kind"],
        record["k"],
        record["N"] - 1,
        record["R"] - 1,
        record["S"],
        record["x_start"],
        record["y_start"],
        record["x_step"],
        record["y_step"],
        record["range"] & 0xFFFFFFFF,
        record["range"] >> 32,
    ]


def passes_from_words(words):
    count = words[0]
    records = []
    for p in range(count):
        field = words[1 + 11 * p:12 + 11 * p]
        records.append({
            "kind": field[0],
            "k": field[1],
            "N": field[2] + 1,
            "R": field[3] + 1,
            "S": field[4],
            "x_start": field[5],
            "y_start": field[6],
            "x_step": field[7],
            "y_step": field[8],
            "range": field[9] | (field[10] << 32),
        })
    return records


def reads_map(record):
    return record["kind"] in (SMOOTHING, BLENDING) or record["k"] > 0


def parameters_ok(record):
    """Apply the parameter check that a pass meets when it starts."""
    if record["kind"] not in (ALIGNMENT, SMOOTHING, BLENDING):
        return False
    if record["k"] > record["N"] - 1 or record["S"] == 0:
        return False
    if record["kind"] == SMOOTHING:
        return True
    return record["S"] >= needed_source_rows(record["R"], record["y_start"], record["y_step"])


def run_passes(passes, frames, map_init=None, progress=None):
    """Return the output beats of every pass, in pass order.

    frames maps a slice index to its frame beats, and map_init holds the map
    beats of the first pass when it reads the map.
    """
    outputs = []
    map_words = None
    if map_init is not None:
        map_words = words_from_beats(map_init, passes[0]["R"])

    for number, record in enumerate(passes):
        if not parameters_ok(record):
            raise ValueError(f"pass {number} fails the parameter check")
        if reads_map(record) and (map_words is None or map_words.shape[0] != record["R"]):
            raise ValueError(f"pass {number} has no map input of {record['R']} rows")
        if progress:
            progress(number, record)

        kind = record["kind"]
        k = record["k"]
        R = record["R"]
        if kind == SMOOTHING:
            map_words = smooth(map_words, R, record["range"])
            outputs.append(beats_from_words(map_words))
            continue

        geometry = (record["x_start"], record["y_start"], record["x_step"], record["y_step"])
        A, chroma = resample(frames[k], record["S"], R, *geometry)
        if kind == ALIGNMENT:
            T, guide = focus(A, R)
            map_words = map_update(k, T, guide, map_words if k > 0 else None)
            outputs.append(beats_from_words(map_words))
        elif k < record["N"] - 1:
            map_words = blend(k, record["N"], A, chroma, map_words)
            outputs.append(beats_from_words(map_words))
        else:
            composite = blend(k, record["N"], A, chroma, map_words)
            outputs.append([int(beat) for beat in composite.ravel()])
            map_words = None
    return outputs
