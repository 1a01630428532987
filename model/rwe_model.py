#!/usr/bin/env python3
# Raw wavelet tile encoder reference model

import os
import sys
import zlib

TILE_WIDTH = 128
TILE_HEIGHT = 32
COEFFICIENTS = TILE_WIDTH * TILE_HEIGHT
LEVELS = 3

# Subbands 0 to 9 in coding order
BAND_NAMES = ["HL1", "LH1", "HH1", "HL2", "LH2", "HH2", "HL3", "LH3", "HH3", "LL3"]
BAND_WIDTH = [14, 14, 14, 15, 15, 15, 16, 16, 16, 16]
LL3 = 9

# Horizontal output and row-buffer widths by level
HORIZONTAL_WIDTH = {1: 14, 2: 16, 3: 18}
STORED_WIDTH = {1: 16, 2: 18, 3: 20}

STEPS = 2113
SWITCH_MARGIN = 2816
ROW_BITS = 256
MAX_RECORD_ROWS = 241
FRAME_MAGIC = 0x31455752


def transform_tile(pixels):
    """Return the 4,096 coded coefficients of a tile as (band, value) in coded order.

    pixels: 32 rows of 128 ints, 0 to 4095. Every value is checked against its subband width.
    """
    bands = subbands(pixels)
    coefs = []
    for band, row, column in coded_order():
        value = bands[band][row][column]
        assert fits(value, BAND_WIDTH[band]), (BAND_NAMES[band], row, column, value)
        coefs.append((band, value))
    return coefs


def code_tile(coefs):
    """Code a tile's coefficients and return (stream, info).

    coefs: (band, value) pairs in coded order, as transform_tile gives them.
    stream: the coded rows as bytes (first coded bit in bit 7 of byte 0), zero padded to 256 bits.
    info: dict with bits (coded length before padding), fixed (switch fired), first_fixed
    (index of the first fixed coefficient, 4096 if none), crc (CRC-32 of the stream) and rows
    (coded rows plus the header row).
    """
    assert len(coefs) == COEFFICIENTS
    contexts = [[4, 1] for _ in BAND_NAMES]
    pieces = []
    length = 0
    excess = 0
    first_fixed = COEFFICIENTS
    for index, (band, value) in enumerate(coefs):
        width = BAND_WIDTH[band]
        assert fits(value, width), (index, BAND_NAMES[band], value)
        if first_fixed == COEFFICIENTS:
            bits, count = rice_codeword(value, width, contexts[band])
            if excess + count - width > SWITCH_MARGIN:
                first_fixed = index
        if first_fixed <= index:
            bits = value & ((1 << width) - 1)
            count = width
        else:
            update_context(contexts[band], zigzag(value))
            excess += count - width
        pieces.append(format(bits, "0%db" % count) if count else "")
        length += count

    # Pad to whole rows
    rows = (length + ROW_BITS - 1) // ROW_BITS
    text = "".join(pieces) + "0" * (rows * ROW_BITS - length)
    stream = int(text, 2).to_bytes(rows * ROW_BITS // 8, "big")
    info = {
        "bits": length,
        "fixed": int(first_fixed < COEFFICIENTS),
        "first_fixed": first_fixed,
        "crc": zlib.crc32(stream),
        "rows": rows + 1,
    }
    return stream, info


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def zigzag(value):
    return 2 * value if value >= 0 else -2 * value - 1


def rice_parameter(context, width):
    total, count = context
    for k in range(width):
        if count << k >= total:
            return k
    return width - 1


def rice_codeword(value, width, context):
    """Return (bits, length) of the adaptive codeword, escape included."""
    escape = 32 - width
    k = rice_parameter(context, width)
    u = zigzag(value)
    q = u >> k
    if q < escape:
        bits = (((1 << q) - 1) << (k + 1)) | (u & ((1 << k) - 1))
        return bits, q + 1 + k
    bits = (((1 << escape) - 1) << width) | (value & ((1 << width) - 1))
    return bits, 32


def update_context(context, u):
    context[0] += u
    context[1] += 1
    if context[1] == 64:
        context[0] >>= 1
        context[1] = 32


# Lifting


def lift(samples):
    """One 5/3 lifting pass over an even-length sequence, returning (s, d)."""
    half = len(samples) // 2
    extended = list(samples) + [samples[-2]]
    d = [extended[2 * n + 1] - ((extended[2 * n] + extended[2 * n + 2]) >> 1) for n in range(half)]
    s = []
    for n in range(half):
        previous = d[n - 1] if n else d[0]
        s.append(extended[2 * n] + ((previous + d[n] + 2) >> 2))
    return s, d


def unlift(s, d):
    """Invert lift()."""
    half = len(s)
    even = []
    for n in range(half):
        previous = d[n - 1] if n else d[0]
        even.append(s[n] - ((previous + d[n] + 2) >> 2))
    even.append(even[-1])
    samples = []
    for n in range(half):
        samples.append(even[n])
        samples.append(d[n] + ((even[n] + even[n + 1]) >> 1))
    return samples


def transpose(plane):
    return [list(column) for column in zip(*plane)]


def analyse_level(plane):
    """One level on a plane of rows; return LL, HL, LH, HH indexed [row][column]."""
    low_rows = []
    high_rows = []
    for row in plane:
        s, d = lift(row)
        low_rows.append(s)
        high_rows.append(d)
    quads = {}
    for name, rows in (("L", low_rows), ("H", high_rows)):
        low_columns = []
        high_columns = []
        for column in transpose(rows):
            s, d = lift(column)
            low_columns.append(s)
            high_columns.append(d)
        quads[name + "L"] = transpose(low_columns)
        quads[name + "H"] = transpose(high_columns)
    return quads["LL"], quads["HL"], quads["LH"], quads["HH"]


def synthesise_level(ll, hl, lh, hh):
    """Invert analyse_level()."""
    rows_by_name = {}
    for name, low, high in (("L", ll, lh), ("H", hl, hh)):
        columns = [unlift(s, d) for s, d in zip(transpose(low), transpose(high))]
        rows_by_name[name] = transpose(columns)
    return [unlift(s, d) for s, d in zip(rows_by_name["L"], rows_by_name["H"])]


def subbands(pixels):
    """Return the ten subbands of a tile, each indexed [row][column]."""
    assert len(pixels) == TILE_HEIGHT
    plane = []
    for row in pixels:
        assert len(row) == TILE_WIDTH
        assert all(0 <= p <= 4095 for p in row)
        plane.append([p - 2048 for p in row])
    bands = [None] * 10
    for level in range(1, LEVELS + 1):
        ll, hl, lh, hh = analyse_level(plane)
        base = 3 * (level - 1)
        bands[base] = hl
        bands[base + 1] = lh
        bands[base + 2] = hh
        plane = ll
    bands[LL3] = plane
    return bands


def pixels_from_subbands(bands):
    """Invert subbands()."""
    plane = bands[LL3]
    for level in range(LEVELS, 0, -1):
        base = 3 * (level - 1)
        plane = synthesise_level(plane, bands[base], bands[base + 1], bands[base + 2])
    return [[x + 2048 for x in row] for row in plane]


# Transform schedule

# Rows and column pairs of each level
LEVEL_ROWS = {1: 32, 2: 16, 3: 8}
LEVEL_PAIRS = {1: 64, 2: 32, 3: 16}


def level_events():
    """Return the level events of a tile as (step, level, row, pair) in processing order.

    Row LEVEL_ROWS[level] is the tail row.
    """
    events = []
    for step in range(STEPS):
        if step == 0:
            continue
        row, pair = divmod(step - 1, 64)
        cascade = [(1, row, pair)]
        while cascade:
            level, row, pair = cascade.pop(0)
            events.append((step, level, row, pair))
            if level == LEVELS:
                continue
            rows = LEVEL_ROWS[level]
            pairs = LEVEL_PAIRS[level]

            # Find the next level's row fed by this event
            if row == rows:
                next_row = LEVEL_ROWS[level + 1]
            elif row == rows - 1:
                next_row = rows // 2 - 1
            elif row >= 2 and row % 2 == 0:
                next_row = row // 2 - 1
            else:
                continue

            # Complete the next level's pair on sample 2k+2 or the last sample
            if pair == pairs - 1:
                cascade.append((level + 1, next_row, pairs // 2 - 1))
            elif pair >= 2 and pair % 2 == 0:
                cascade.append((level + 1, next_row, (pair - 2) // 2))
    return events


def event_emissions(level, row, pair):
    """Return what one level event emits as (band, kind, index), kind 's' or 'd'.

    index is the vertical index of the s or d value, and the emitted coefficient sits at
    [index][pair] of its subband.
    """
    rows = LEVEL_ROWS[level]
    hl = 3 * (level - 1)
    lh = hl + 1
    hh = hl + 2
    new_s = [(hl, "s", None)]
    if level == LEVELS:
        new_s.append((LL3, "s", None))
    if row == rows:
        return [(lh, "d", rows // 2 - 1), (hh, "d", rows // 2 - 1)]
    if row == rows - 1:
        stored = [(lh, "d", rows // 2 - 2), (hh, "d", rows // 2 - 2)]
        return stored + [(band, kind, rows // 2 - 1) for band, kind, _ in new_s]
    if row < 2:
        return []
    if row % 2 == 0:
        return [(band, kind, row // 2 - 1) for band, kind, _ in new_s]
    return [(lh, "d", (row - 3) // 2), (hh, "d", (row - 3) // 2)]


_ORDER = None


def coded_order():
    """Return the coded order as 4,096 tuples (band, row, column) of subband positions."""
    global _ORDER
    if _ORDER is None:
        order = []
        for _, level, row, pair in level_events():
            for band, _, index in event_emissions(level, row, pair):
                order.append((band, index, pair))
        assert len(order) == COEFFICIENTS
        assert len(set(order)) == COEFFICIENTS
        _ORDER = order
    return _ORDER


def coefficient_steps():
    """Return the transform step of each coded coefficient."""
    steps = []
    for step, level, row, pair in level_events():
        steps.extend([step] * len(event_emissions(level, row, pair)))
    return steps
