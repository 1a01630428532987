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

# Every coefficient costs at least one bit and the first three of each subband cost 3, 2 and 2,
# so a tile codes to at least 4,136 bits, which is 17 coded rows.
MIN_RECORD_ROWS = 18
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
        assert 1 <= count <= 32
        pieces.append(format(bits, "0%db" % count))
        length += count

    # Pad to whole rows
    rows = (length + ROW_BITS - 1) // ROW_BITS
    assert rows + 1 <= MAX_RECORD_ROWS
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
    k = max(0, total.bit_length() - count.bit_length())
    if count << k < total:
        k += 1
    return min(k, width - 6)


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


# Step model with the two-phase vertical form


def ceil_half(value):
    return -((-value) >> 1)


class LevelState:
    """Horizontal and vertical state of one level inside the step model."""

    def __init__(self, level, peaks):
        self.level = level
        self.rows = LEVEL_ROWS[level]
        self.pairs = LEVEL_PAIRS[level]
        self.peaks = peaks
        self.samples = {}
        self.previous_d = None
        # Row buffer slots of the L and H column of each pair
        self.first = {"L": [None] * self.pairs, "H": [None] * self.pairs}
        self.second = {"L": [None] * self.pairs, "H": [None] * self.pairs}

    def note(self, name, value, width):
        track(self.peaks, (self.level, name), value)
        assert fits(value, width), ("level %d %s %d does not fit %d bits" % (self.level, name, value, width))

    def store(self, side, pair, first, second):
        width = STORED_WIDTH[self.level]
        if first is not None:
            self.note("stored", first, width)
            self.first[side][pair] = first
        if second is not None:
            self.note("stored", second, width)
            self.second[side][pair] = second

    def horizontal(self, row, pair):
        """Lift horizontal pair of the current row from the samples received so far."""
        last = 2 * self.pairs - 1
        needed = min(2 * pair + 2, last)
        for index in range(2 * pair, needed + 1):
            assert (row, index) in self.samples, ("level %d row %d sample %d not yet produced"
                                                  % (self.level, row, index))
        x0 = self.samples[(row, 2 * pair)]
        x1 = self.samples[(row, 2 * pair + 1)]
        x2 = self.samples[(row, 2 * pair + 2)] if pair < self.pairs - 1 else x0
        d = x1 - ((x0 + x2) >> 1)
        previous = self.previous_d if pair else d
        s = x0 + ((previous + d + 2) >> 2)
        self.previous_d = d
        width = HORIZONTAL_WIDTH[self.level]
        self.note("horizontal", s, width)
        self.note("horizontal", d, width)
        return {"L": s, "H": d}

    def vertical(self, side, row, pair, value):
        """Run one column of the vertical pass and return (stored d emitted, new s)."""
        first = self.first[side][pair]
        second = self.second[side][pair]
        if row == 0:
            self.store(side, pair, value, None)
            return None, None
        if row == self.rows - 1:
            d = value - first
            s = first + ((second + d + 2) >> 2)
            self.store(side, pair, None, d)
            return second, s
        if row % 2 == 1:
            # Row 1 has no d(-1) yet, so B leaves it out and row 2 adds d(0) twice.
            a = 2 * value - first
            b = 4 * first + (second if row > 1 else 0) + 2
            self.note("A", a, STORED_WIDTH[self.level])
            self.note("B", b, STORED_WIDTH[self.level])
            self.store(side, pair, a, b)
            return (second if row > 1 else None), None
        d = ceil_half(first - value)
        b = second + d if row == 2 else second
        s = (b + d) >> 2
        self.store(side, pair, value, d)
        return None, s


def step_model(pixels, peaks=None):
    """Run the tile through the step schedule with the two-phase vertical form.

    Returns (band, value) in coded order. peaks collects the lowest and highest value of every
    subband, and by level of the horizontal outputs, stored values, A and B.
    """
    if peaks is None:
        peaks = {}
    states = {level: LevelState(level, peaks) for level in range(1, LEVELS + 1)}
    coefs = []
    entered = 0
    for step, level, row, pair in level_events():
        # Enter pixel pairs up to this step
        while entered <= min(step, 64 * TILE_HEIGHT - 1):
            tile_row, tile_pair = divmod(entered, 64)
            for offset in range(2):
                states[1].samples[(tile_row, 2 * tile_pair + offset)] = pixels[tile_row][2 * tile_pair + offset] - 2048
            entered += 1

        state = states[level]
        base = 3 * (level - 1)
        if row == state.rows:
            coefs.append((base + 1, state.second["L"][pair]))
            coefs.append((base + 2, state.second["H"][pair]))
            continue
        outputs = state.horizontal(row, pair)
        stored_l, s_l = state.vertical("L", row, pair, outputs["L"])
        stored_h, s_h = state.vertical("H", row, pair, outputs["H"])
        if stored_l is not None:
            coefs.append((base + 1, stored_l))
            coefs.append((base + 2, stored_h))
        if s_h is not None:
            coefs.append((base, s_h))
            if level == LEVELS:
                coefs.append((LL3, s_l))
            else:
                below = states[level + 1]
                next_row = row // 2 - 1 if row % 2 == 0 else state.rows // 2 - 1
                below.samples[(next_row, pair)] = s_l
    assert len(coefs) == COEFFICIENTS
    for band, value in coefs:
        track(peaks, ("band", band), value)
    return coefs


def track(peaks, key, value):
    low, high = peaks.get(key, (0, 0))
    peaks[key] = (min(low, value), max(high, value))


# Bounds from the equivalent filters


def lift_linear(forms):
    """Lift a sequence of linear forms (lists of taps) without rounding."""
    half = len(forms) // 2
    extended = list(forms) + [forms[-2]]
    d = []
    for n in range(half):
        x0, x1, x2 = extended[2 * n], extended[2 * n + 1], extended[2 * n + 2]
        d.append([b - (a + c) / 2 for a, b, c in zip(x0, x1, x2)])
    s = []
    for n in range(half):
        previous = d[n - 1] if n else d[0]
        s.append([x + (p + q) / 4 for x, p, q in zip(extended[2 * n], previous, d[n])])
    return s, d


def lift_errors(errors):
    """Carry rounding error intervals (lo, hi) through one lifting pass, soundly but loosely."""
    half = len(errors) // 2
    extended = list(errors) + [errors[-2]]
    d = []
    for n in range(half):
        (lo0, hi0), (lo1, hi1), (lo2, hi2) = extended[2 * n], extended[2 * n + 1], extended[2 * n + 2]
        d.append((lo1 - (hi0 + hi2) / 2, hi1 - (lo0 + lo2) / 2 + 0.5))
    s = []
    for n in range(half):
        previous = d[n - 1] if n else d[0]
        lo0, hi0 = extended[2 * n]
        s.append((lo0 + (previous[0] + d[n][0]) / 4 - 0.25,
                  hi0 + (previous[1] + d[n][1]) / 4 + 0.5))
    return s, d


def one_dimensional_forms(length):
    """Return, by level, the vertical or horizontal input forms and the L and H output forms."""
    # Every tap and error limit is a short dyadic fraction, so floats hold them exactly.
    current = [[float(i == j) for j in range(length)] for i in range(length)]
    levels = {}
    for level in range(1, LEVELS + 1):
        s, d = lift_linear(current)
        levels[level] = {"in": current, "L": s, "H": d}
        current = s
    return levels


def tap_sums(form):
    positive = sum(t for t in form if t > 0)
    negative = -sum(t for t in form if t < 0)
    return positive, negative


def outer_range(horizontal, vertical):
    """Return (lowest, highest, sum of |taps|) of the outer product filter over pixels -2048..2047."""
    ph, nh = horizontal
    pv, nv = vertical
    positive = ph * pv + nh * nv
    negative = ph * nv + nh * pv
    return -(2048 * positive + 2047 * negative), 2047 * positive + 2048 * negative, positive + negative


def combine(forms, weights):
    return [sum(w * f[i] for w, f in zip(weights, forms)) for i in range(len(forms[0]))]


_BOUNDS = None


def filter_bounds():
    """Worst-case bounds of every coefficient and stored value from the equivalent filters.

    Returns a dict keyed like the step model's peaks, each entry holding the lowest and highest
    possible value (linear part over the pixel range plus the rounding interval), the plain bound
    sum(|taps|) x 2048 plus rounding, and the horizontal and vertical forms of the worst position.
    """
    global _BOUNDS
    if _BOUNDS is not None:
        return _BOUNDS
    import math
    horizontal = one_dimensional_forms(TILE_WIDTH)
    vertical = one_dimensional_forms(TILE_HEIGHT)
    results = {}

    def record(key, hform, vform, error, constant=0):
        lowest, highest, taps = outer_range(tap_sums(hform), tap_sums(vform))
        lowest = math.ceil(lowest + constant + error[0])
        highest = math.floor(highest + constant + error[1])
        plain = math.floor(2048 * taps + abs(constant) + max(abs(error[0]), abs(error[1])))
        entry = results.setdefault(key, {"low": 0, "high": 0, "plain": 0})
        if highest > entry["high"]:
            entry["high"] = highest
            entry["high_forms"] = (hform, vform)
        if lowest < entry["low"]:
            entry["low"] = lowest
            entry["low_forms"] = (hform, vform)
        entry["plain"] = max(entry["plain"], plain)

    zero = (0.0, 0.0)
    plane_errors = [[zero] * TILE_WIDTH for _ in range(TILE_HEIGHT)]
    for level in range(1, LEVELS + 1):
        hin = horizontal[level]
        vin = vertical[level]
        rows = LEVEL_ROWS[level]
        base = 3 * (level - 1)

        # Horizontal pass errors, then vertical pass errors of each column
        row_errors = [lift_errors(row) for row in plane_errors]
        column_errors = {}
        for side, index in (("L", 0), ("H", 1)):
            columns = transpose([pair[index] for pair in row_errors])
            column_errors[side] = [(column, lift_errors(column)) for column in columns]

        for side in ("L", "H"):
            for pair, (inputs, (s_errors, d_errors)) in enumerate(column_errors[side]):
                hform = hin[side][pair]
                for row in range(rows):
                    record((level, "horizontal"), hform, vin["in"][row], inputs[row])
                    record((level, "stored"), hform, vin["in"][row], inputs[row])
                for n in range(rows // 2):
                    record((level, "stored"), hform, vin["H"][n], d_errors[n])
                    band = base + (2 if side == "H" else 1)
                    record(("band", band), hform, vin["H"][n], d_errors[n])
                    if side == "H":
                        record(("band", base), hform, vin["L"][n], s_errors[n])
                    elif level == LEVELS:
                        record(("band", LL3), hform, vin["L"][n], s_errors[n])

                # A and B after each odd row but the last
                for n in range(rows // 2 - 1):
                    even, odd = inputs[2 * n], inputs[2 * n + 1]
                    a_form = combine([vin["in"][2 * n + 1], vin["in"][2 * n]], [2, -1])
                    a_error = (2 * odd[0] - even[1], 2 * odd[1] - even[0])
                    if n:
                        b_form = combine([vin["in"][2 * n], vin["H"][n - 1]], [4, 1])
                        b_error = (4 * even[0] + d_errors[n - 1][0], 4 * even[1] + d_errors[n - 1][1])
                    else:
                        b_form = [4 * t for t in vin["in"][0]]
                        b_error = (4 * even[0], 4 * even[1])
                    for key, form, error, constant in (("A", a_form, a_error, 0), ("B", b_form, b_error, 2)):
                        record((level, key), hform, form, error, constant)
                        record((level, "stored"), hform, form, error, constant)

        # LL errors feed the next level
        low_columns = [s_errors for _, (s_errors, _) in column_errors["L"]]
        plane_errors = transpose(low_columns)
    _BOUNDS = results
    return results


def width_needed(low, high):
    width = 1
    while not (fits(low, width) and fits(high, width)):
        width += 1
    return width


def extreme_tile(hform, vform, sign):
    """Return the tile that drives the outer-product filter to its highest (sign 1) or lowest value."""
    pixels = []
    for v in vform:
        row = []
        for h in hform:
            tap = h * v * sign
            row.append(4095 if tap > 0 else 0 if tap < 0 else 2048)
        pixels.append(row)
    return pixels


# Tile record


def stream_rows(stream):
    """Split a coded stream into 256-bit row ints, byte k of a row at bits 8k+7:8k."""
    return [int.from_bytes(stream[i:i + 32], "little") for i in range(0, len(stream), 32)]


def stream_words(stream):
    """Split a coded stream into 128-bit packer words in memory byte order."""
    return [int.from_bytes(stream[i:i + 16], "little") for i in range(0, len(stream), 16)]


def header_row(tile_number, rows, fixed, engine, bits, first_fixed, crc, frame):
    assert 0 <= tile_number < 1 << 16 and 0 <= engine < 8
    assert 0 <= rows < 1 << 8 and 0 <= bits < 1 << 16 and 0 <= first_fixed <= COEFFICIENTS
    return (tile_number
            | rows << 16
            | fixed << 24
            | engine << 25
            | bits << 32
            | first_fixed << 48
            | crc << 64
            | (frame & 0xFFFF) << 96)


def split_header(row):
    return {
        "tile": row & 0xFFFF,
        "rows": (row >> 16) & 0xFF,
        "fixed": (row >> 24) & 1,
        "engine": (row >> 25) & 7,
        "reserved": ((row >> 28) & 0xF) | ((row >> 112) << 4),
        "bits": (row >> 32) & 0xFFFF,
        "first_fixed": (row >> 48) & 0xFFFF,
        "crc": (row >> 64) & 0xFFFFFFFF,
        "frame": (row >> 96) & 0xFFFF,
    }


def tile_record(pixels, tile_number, engine, frame):
    """Return the tile record as 256-bit row ints, the tile header first."""
    stream, info = code_tile(transform_tile(pixels))
    header = header_row(tile_number, info["rows"], info["fixed"], engine, info["bits"],
                        info["first_fixed"], info["crc"], frame)
    return [header] + stream_rows(stream)


# Pixel beats


def tile_beats(pixels):
    """Return the 256 pixel beats of a tile as 192-bit ints."""
    beats = []
    for beat in range(256):
        row, part = divmod(beat, 8)
        value = 0
        for j in range(16):
            value |= pixels[row][16 * part + j] << (12 * j)
        beats.append(value)
    return beats


def tile_from_beats(beats):
    pixels = [[0] * TILE_WIDTH for _ in range(TILE_HEIGHT)]
    for beat, value in enumerate(beats):
        row, part = divmod(beat, 8)
        for j in range(16):
            pixels[row][16 * part + j] = (value >> (12 * j)) & 0xFFF
    return pixels


# Frame layout


class FrameError(Exception):
    pass


def table_start(tiles):
    """Return T, the beat of the first tile record."""
    return 1 + (tiles + 3) // 4


def frame_header(frame_number, tiles_across, tiles_down, missing, duplicate, dropped, end_offset, reason):
    return (FRAME_MAGIC
            | (frame_number & 0xFFFF) << 32
            | tiles_across << 48
            | tiles_down << 56
            | (tiles_across * tiles_down) << 64
            | missing << 80
            | duplicate << 96
            | min(dropped, 0xFFFF) << 112
            | end_offset << 128
            | reason << 152)


def table_entry(offset, rows, engine, missing=0, duplicate=0):
    return offset | rows << 24 | engine << 32 | missing << 35 | duplicate << 36


def table_beats(entries):
    """Pack 64-bit table entries four a beat; returns the beats from beat 1 on."""
    beats = []
    for start in range(0, len(entries), 4):
        value = 0
        for position, entry in enumerate(entries[start:start + 4]):
            value |= entry << (64 * position)
        beats.append(value)
    return beats


def assemble_frame(frame_number, tiles_across, tiles_down, placed, dropped=0, reason=1):
    """Build the memory image of a frame as {beat: value}.

    placed: (tile_number, engine, pixels) in completion order. A tile logged by two engines is kept
    from the lower engine and marked duplicate, as the merge does; one logged twice by the same
    engine keeps its first entry and is not marked.
    """
    tiles = tiles_across * tiles_down
    offset = table_start(tiles)
    image = {}
    logged = {}
    for tile_number, engine, pixels in placed:
        rows = tile_record(pixels, tile_number, engine, frame_number)
        for index, row in enumerate(rows):
            image[offset + index] = row
        logged.setdefault(tile_number, []).append((engine, offset, len(rows)))
        offset += len(rows)
    entries = []
    missing = duplicate = 0
    for tile_number in range(tiles):
        if tile_number not in logged:
            entries.append(table_entry(0, 0, 0, missing=1))
            missing += 1
            continue
        engine, start, rows = min(logged[tile_number])
        extra = int(len({entry[0] for entry in logged[tile_number]}) > 1)
        duplicate += extra
        entries.append(table_entry(start, rows, engine, duplicate=extra))
    for index, beat in enumerate(table_beats(entries)):
        image[1 + index] = beat
    image[0] = frame_header(frame_number, tiles_across, tiles_down, missing, duplicate, dropped, offset, reason)
    return image


def memory_beats(memory, base):
    """Turn a memory image (bytes, or {byte address: 256-bit beat}) into {beat: value}."""
    if isinstance(memory, (bytes, bytearray)):
        return {i // 32: int.from_bytes(memory[i:i + 32], "little") for i in range(0, len(memory) - 31, 32)}
    beats = {}
    for address, value in memory.items():
        if (address - base) % 32:
            raise FrameError("address 0x%x is not beat aligned" % address)
        beats[(address - base) // 32] = value
    return beats


def check_record(rows, tile_number=None, engine=None, frame=None):
    """Check a tile record's header against its coded rows; return the header fields."""
    header = split_header(rows[0])
    problems = []
    if header["reserved"]:
        problems.append("reserved header bits set")
    if header["rows"] != len(rows):
        problems.append("header rows %d, record has %d" % (header["rows"], len(rows)))
    if not MIN_RECORD_ROWS <= header["rows"] <= MAX_RECORD_ROWS:
        problems.append("rows %d out of range" % header["rows"])
    if (header["bits"] + ROW_BITS - 1) // ROW_BITS + 1 != header["rows"]:
        problems.append("coded length %d bits does not give %d rows" % (header["bits"], header["rows"]))
    if header["fixed"] != int(header["first_fixed"] < COEFFICIENTS) or header["first_fixed"] > COEFFICIENTS:
        problems.append("fixed flag %d with first fixed %d" % (header["fixed"], header["first_fixed"]))
    stream = b"".join(row.to_bytes(32, "little") for row in rows[1:])
    if zlib.crc32(stream) != header["crc"]:
        problems.append("CRC 0x%08x, header says 0x%08x" % (zlib.crc32(stream), header["crc"]))
    padding = len(stream) * 8 - header["bits"]
    if 0 <= padding and int.from_bytes(stream, "big") & ((1 << padding) - 1):
        problems.append("padding bits are not zero")
    for name, expected in (("tile", tile_number), ("engine", engine), ("frame", frame)):
        if expected is not None and header[name] != expected:
            problems.append("%s %d, expected %d" % (name, header[name], expected))
    if problems:
        raise FrameError("tile record: " + "; ".join(problems))
    return header


def parse_frame(memory, base=0):
    """Check a frame's memory image and return its header fields and tiles.

    memory: bytes from FRAME_BASE on, or {byte address: 256-bit beat} with FRAME_BASE at base.
    Returns the header fields and "tiles", {tile number: table entry fields, "header" and "record"}.
    Raises FrameError on the first inconsistency.
    """
    beats = memory_beats(memory, base)

    def beat(index):
        if index not in beats:
            raise FrameError("beat %d was never written" % index)
        return beats[index]

    # Frame header
    value = beat(0)
    frame = {
        "magic": value & 0xFFFFFFFF,
        "frame": (value >> 32) & 0xFFFF,
        "across": (value >> 48) & 0xFF,
        "down": (value >> 56) & 0xFF,
        "tile_count": (value >> 64) & 0xFFFF,
        "missing": (value >> 80) & 0xFFFF,
        "duplicate": (value >> 96) & 0xFFFF,
        "dropped": (value >> 112) & 0xFFFF,
        "end": (value >> 128) & 0xFFFFFF,
        "reason": (value >> 152) & 0xFF,
    }
    if frame["magic"] != FRAME_MAGIC:
        raise FrameError("magic 0x%08x" % frame["magic"])
    if value >> 160:
        raise FrameError("frame header bits 255:160 not zero")
    if not (1 <= frame["across"] <= 32 and 1 <= frame["down"] <= 68):
        raise FrameError("frame size %d x %d" % (frame["across"], frame["down"]))
    if frame["tile_count"] != frame["across"] * frame["down"]:
        raise FrameError("tile count %d for %d x %d" % (frame["tile_count"], frame["across"], frame["down"]))
    if not 1 <= frame["reason"] <= 5:
        raise FrameError("close reason %d" % frame["reason"])

    # Tile table
    first = table_start(frame["tile_count"])
    if not first <= frame["end"]:
        raise FrameError("end offset %d before the first record at %d" % (frame["end"], first))
    tiles = {}
    used = []
    missing = duplicate = 0
    for tile_number in range(4 * (first - 1)):
        entry = (beat(1 + tile_number // 4) >> (64 * (tile_number % 4))) & ((1 << 64) - 1)
        if tile_number >= frame["tile_count"]:
            if entry:
                raise FrameError("unused table entry %d not zero" % tile_number)
            continue
        fields = {
            "offset": entry & 0xFFFFFF,
            "rows": (entry >> 24) & 0xFF,
            "engine": (entry >> 32) & 7,
            "missing": (entry >> 35) & 1,
            "duplicate": (entry >> 36) & 1,
        }
        if entry >> 37:
            raise FrameError("tile %d entry bits 63:37 not zero" % tile_number)
        if fields["missing"]:
            missing += 1
            if fields["offset"] or fields["rows"] or fields["duplicate"]:
                raise FrameError("missing tile %d has an offset, rows or duplicate flag" % tile_number)
            continue
        duplicate += fields["duplicate"]
        start, rows = fields["offset"], fields["rows"]
        if start < first or start + rows > frame["end"]:
            raise FrameError("tile %d record %d+%d outside %d..%d" % (tile_number, start, rows, first, frame["end"]))
        record = [beat(start + i) for i in range(rows)]
        try:
            fields["header"] = check_record(record, tile_number, fields["engine"], frame["frame"])
        except FrameError as error:
            raise FrameError("tile %d: %s" % (tile_number, error))
        fields["record"] = record
        tiles[tile_number] = fields
        used.append((start, rows, tile_number))

    # Counts and record placement
    if missing != frame["missing"] or duplicate != frame["duplicate"]:
        raise FrameError("header counts %d missing %d duplicate, table has %d and %d"
                         % (frame["missing"], frame["duplicate"], missing, duplicate))
    used.sort()
    for (start, rows, tile_number), (next_start, _, next_tile) in zip(used, used[1:]):
        if start + rows > next_start:
            raise FrameError("records of tiles %d and %d overlap" % (tile_number, next_tile))
    if not duplicate and sum(rows for _, rows, _ in used) != frame["end"] - first:
        raise FrameError("records fill %d beats, end offset leaves %d"
                         % (sum(rows for _, rows, _ in used), frame["end"] - first))
    frame["tiles"] = tiles
    return frame


# Coefficient runs that force fixed mode


def switch_sequences():
    """Coefficient runs in coded band order that fire the switch rule.

    Pixel tiles stay far below the margin, so the coder's fixed mode is reached only with
    coefficients that no tile produces. Each run ends as a 241-row record.
    """
    import random
    rng = random.Random(5)
    bands = [band for band, _, _ in coded_order()]
    lowest = [-(1 << (width - 1)) for width in BAND_WIDTH]
    runs = {
        "most_negative": [(band, lowest[band]) for band in bands],
        "large_mixed_signs": [],
        "escape_at_switch": [],
    }
    for band in bands:
        width = BAND_WIDTH[band]
        magnitude = rng.randint(1 << (width - 2), (1 << (width - 1)) - 1)
        runs["large_mixed_signs"].append((band, magnitude if rng.random() < 0.5 else -magnitude - 1))

    # Hold LL3 at zero so that its k stays low, park D at the margin with values that cost
    # exactly W, and let the next LL3 coefficient fire the switch with an escape.
    contexts = [[4, 1] for _ in BAND_WIDTH]
    excess = 0
    switched = False
    for band in bands:
        width = BAND_WIDTH[band]
        if switched:
            value = lowest[band]
        elif band == LL3:
            value = lowest[band] if excess > SWITCH_MARGIN - (32 - width) else 0
        else:
            value = lowest[band] if excess + 32 - width <= SWITCH_MARGIN else 5 << (width - 7)
        runs["escape_at_switch"].append((band, value))
        if switched:
            continue
        _, length = rice_codeword(value, width, contexts[band])
        if excess + length - width > SWITCH_MARGIN:
            assert length == 32, (band, length, excess, value)
            switched = True
            continue
        update_context(contexts[band], zigzag(value))
        excess += length - width
    return runs


# Case files


def repository():
    return os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def hex_lines(path, digits):
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            if len(text) != digits:
                raise ValueError("%s:%d: expected %d hex digits" % (path, number, digits))
            lines.append(int(text, 16))
    return lines


def read_images(path=None):
    """Read images.hex into a list of tiles."""
    beats = hex_lines(path or os.path.join(repository(), "tests", "cases", "images.hex"), 48)
    if len(beats) % 256:
        raise ValueError("images.hex holds %d beats, not a multiple of 256" % len(beats))
    return [tile_from_beats(beats[i:i + 256]) for i in range(0, len(beats), 256)]


def read_records(path=None):
    """Read records.hex into a list of records, each trimmed to the rows its header gives."""
    rows = hex_lines(path or os.path.join(repository(), "tests", "cases", "records.hex"), 64)
    if len(rows) % MAX_RECORD_ROWS:
        raise ValueError("records.hex holds %d rows, not a multiple of %d" % (len(rows), MAX_RECORD_ROWS))
    records = []
    for start in range(0, len(rows), MAX_RECORD_ROWS):
        block = rows[start:start + MAX_RECORD_ROWS]
        length = split_header(block[0])["rows"]
        if any(block[length:]):
            raise ValueError("record %d has data after its %d rows" % (start // MAX_RECORD_ROWS, length))
        records.append(block[:length])
    return records


# Self-test


def check_widths(bounds):
    """Compare the filter bounds with the widths; return the failures."""
    failures = []
    for key, entry in sorted(bounds.items(), key=str):
        if key[0] == "band":
            width = BAND_WIDTH[key[1]]
        elif key[1] == "horizontal":
            width = HORIZONTAL_WIDTH[key[0]]
        else:
            width = STORED_WIDTH[key[0]]
        if not (fits(entry["low"], width) and fits(entry["high"], width)):
            failures.append("%s bound %d..%d exceeds %d bits" % (key, entry["low"], entry["high"], width))
    return failures


def key_name(key):
    if key[0] == "band":
        return BAND_NAMES[key[1]]
    return "level %d %s" % key


def selftest():
    import random
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import gen_cases

    # Check the schedule against the rules stated with it
    events = level_events()
    if events[0][0] != 1 or events[-1][0] != STEPS - 1:
        raise SystemExit("FAIL events run from step %d to %d" % (events[0][0], events[-1][0]))
    for level, pairs in ((2, 32), (3, 16)):
        tail = [step for step, event_level, row, _ in events if event_level == level and row == LEVEL_ROWS[level]]
        spacing, first = (2, 2) if level == 2 else (4, 6)
        expected = [2049 + spacing * pair + first for pair in range(pairs - 1)] + [2049 + 63]
        if tail != expected:
            raise SystemExit("FAIL level %d tail events at steps %s" % (level, tail))
    by_step = {}
    for step, (band, _, _) in zip(coefficient_steps(), coded_order()):
        by_step.setdefault(step, []).append(band)
    if any(len(set(bands)) != len(bands) for bands in by_step.values()):
        raise SystemExit("FAIL a step emits two coefficients of one subband")
    cycles = sum((len(bands) + 1) // 2 for bands in by_step.values())
    print("schedule: %d level events, %d steps emit, %d coder cycles at two coefficients of one step a cycle"
          % (len(events), len(by_step), cycles))

    # Compare the step model with the plain lifting
    rng = random.Random(99)
    tiles = []
    tiles += [("random", gen_cases.uniform_noise(rng)) for _ in range(24)]
    tiles += [("smooth", gen_cases.gradient(rng)) for _ in range(8)]
    tiles += [("natural", gen_cases.natural(rng)) for _ in range(8)]
    tiles += [("full scale", gen_cases.checkerboard(block, phase)) for block in (1, 2, 4) for phase in (0, 1)]
    tiles += [("full scale", gen_cases.binary_noise(rng, 2047)) for _ in range(8)]
    tiles += [("full scale", gen_cases.flat(value)) for value in (0, 4095)]
    tiles += [("extreme " + name, pixels) for name, pixels in gen_cases.filter_extremes().items()]
    peaks = {}
    for count, (name, pixels) in enumerate(tiles, 1):
        if step_model(pixels, peaks) != transform_tile(pixels):
            raise SystemExit("FAIL %s tile: two-phase form differs from the plain lifting" % name)
        if count % 20 == 0:
            print("  %d tiles through both forms" % count)
    print("two-phase form matches the plain lifting on %d tiles, every value within its width" % len(tiles))

    # Report observed peaks against the filter bounds
    bounds = filter_bounds()
    print("%-22s %6s %16s %16s %16s" % ("value", "width", "observed", "bound", "sum|taps|x2048+"))
    for key in sorted(bounds, key=lambda k: (k[0] != "band", str(k))):
        entry = bounds[key]
        if key[0] == "band":
            width = BAND_WIDTH[key[1]]
        elif key[1] == "horizontal":
            width = HORIZONTAL_WIDTH[key[0]]
        else:
            width = STORED_WIDTH[key[0]]
        low, high = peaks[key]
        print("%-22s %6d %16s %16s %16d" % (key_name(key), width, "%d..%d" % (low, high),
                                            "%d..%d" % (entry["low"], entry["high"]), entry["plain"]))
        if low < entry["low"] or high > entry["high"]:
            raise SystemExit("FAIL %s observed outside its bound" % key_name(key))
    failures = check_widths(bounds)
    if failures:
        raise SystemExit("FAIL " + "; ".join(failures))

    # Check record limits
    for name, coefs in switch_sequences().items():
        _, info = code_tile(coefs)
        if not info["fixed"] or info["rows"] != MAX_RECORD_ROWS:
            raise SystemExit("FAIL %s: %s" % (name, info))
    _, info = code_tile(transform_tile(gen_cases.flat()))
    if info["rows"] != MIN_RECORD_ROWS:
        raise SystemExit("FAIL flat tile gives %d rows" % info["rows"])
    print("switch runs give %d rows, the flat tile %d rows" % (MAX_RECORD_ROWS, MIN_RECORD_ROWS))

    # Build and parse a frame with a missing and a duplicate tile
    placed = [(tile_number, tile_number % 8, pixels) for tile_number, (_, pixels) in enumerate(tiles[:6])]
    placed.append((2, 7, tiles[2][1]))
    del placed[4]
    image = assemble_frame(9, 3, 2, placed, dropped=5, reason=2)
    frame = parse_frame({32 * beat + 0x1000: value for beat, value in image.items()}, base=0x1000)
    if sorted(frame["tiles"]) != [0, 1, 2, 3, 5] or frame["missing"] != 1 or frame["duplicate"] != 1:
        raise SystemExit("FAIL frame parse: %s" % {k: v for k, v in frame.items() if k != "tiles"})
    damaged = dict(image)
    damaged[frame["tiles"][3]["offset"] + 1] ^= 1 << 77
    try:
        parse_frame(b"".join(damaged[beat].to_bytes(32, "little") for beat in range(len(damaged))))
    except FrameError as error:
        print("frame parser accepts a good frame and rejects a damaged one (%s)" % error)
    else:
        raise SystemExit("FAIL frame parser accepted a damaged record")
    print("PASS")


def print_bounds():
    bounds = filter_bounds()
    for key in sorted(bounds, key=lambda k: (k[0] != "band", str(k))):
        entry = bounds[key]
        print("%-22s %16s  needs %2d bits  sum|taps|x2048+rounding %d"
              % (key_name(key), "%d..%d" % (entry["low"], entry["high"]),
                 width_needed(entry["low"], entry["high"]), entry["plain"]))


def main(arguments):
    import signal
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    usage = ("usage: rwe_model.py coefs CASE | words CASE | selftest | bounds  [--images PATH]\n"
             "CASE is an image index in images.hex or a fixed-mode run: " + ", ".join(switch_sequences()))
    images = None
    if "--images" in arguments:
        position = arguments.index("--images")
        images = arguments[position + 1]
        del arguments[position:position + 2]
    if not arguments:
        raise SystemExit(usage)
    command = arguments[0]
    if command in ("coefs", "words") and len(arguments) == 2:
        runs = switch_sequences()
        if arguments[1] in runs:
            coefs = runs[arguments[1]]
        else:
            coefs = transform_tile(read_images(images)[int(arguments[1])])
        if command == "coefs":
            for band, value in coefs:
                print(band, value)
        else:
            stream, _ = code_tile(coefs)
            for word in stream_words(stream):
                print("%032x" % word)
    elif command == "selftest":
        selftest()
    elif command == "bounds":
        print_bounds()
    else:
        raise SystemExit(usage)


if __name__ == "__main__":
    main(sys.argv[1:])
