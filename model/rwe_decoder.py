#!/usr/bin/env python3
# Tile record decoder

import argparse
import os
import random
import sys
import time
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rwe_model  # noqa: E402
from rwe_model import BAND_WIDTH, COEFFICIENTS, SWITCH_MARGIN  # noqa: E402


class DecodeError(Exception):
    pass


class BitReader:
    def __init__(self, stream):
        self.text = "".join(format(byte, "08b") for byte in stream)
        self.position = 0

    def bit(self):
        if self.position >= len(self.text):
            raise DecodeError("stream ends inside a codeword at bit %d" % self.position)
        self.position += 1
        return self.text[self.position - 1] == "1"

    def bits(self, count):
        if self.position + count > len(self.text):
            raise DecodeError("stream ends inside a codeword at bit %d" % self.position)
        value = int(self.text[self.position:self.position + count], 2) if count else 0
        self.position += count
        return value


def rice_parameter(context, width):
    total, count = context
    for k in range(width - 5):
        if count << k >= total:
            return k
    return width - 6


def update_context(context, u):
    context[0] += u
    context[1] += 1
    if context[1] == 64:
        context[0] >>= 1
        context[1] = 32


def codeword_length(value, width, context):
    k = rice_parameter(context, width)
    u = 2 * value if value >= 0 else -2 * value - 1
    if u >> k >= 32 - width:
        return 32
    return (u >> k) + 1 + k


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def decode_stream(stream, bits, first_fixed):
    """Decode a coded stream into (band, value) pairs in coded order.

    The switch rule is checked on the way: every adaptive codeword must keep D within the margin,
    and the first fixed coefficient must be the one that would have passed it.
    """
    reader = BitReader(stream)
    contexts = [[4, 1] for _ in BAND_WIDTH]
    excess = 0
    coefs = []
    for index, (band, _, _) in enumerate(rwe_model.coded_order()):
        width = BAND_WIDTH[band]
        start = reader.position
        if index >= first_fixed:
            value = signed(reader.bits(width), width)
            if index == first_fixed and excess + codeword_length(value, width, contexts[band]) - width <= SWITCH_MARGIN:
                raise DecodeError("coefficient %d coded fixed although its codeword fits the margin" % index)
            coefs.append((band, value))
            continue

        # Count the unary prefix up to the escape length
        escape = 32 - width
        k = rice_parameter(contexts[band], width)
        q = 0
        while q < escape and reader.bit():
            q += 1
        if q < escape:
            u = (q << k) | reader.bits(k)
            value = u >> 1 if u % 2 == 0 else -((u + 1) >> 1)
        else:
            value = signed(reader.bits(width), width)
            u = 2 * value if value >= 0 else -2 * value - 1
            if u >> k < escape:
                raise DecodeError("coefficient %d escaped although its prefix is short" % index)
        length = reader.position - start
        excess += length - width
        if excess > SWITCH_MARGIN:
            raise DecodeError("coefficient %d passes the switch margin in adaptive mode" % index)
        update_context(contexts[band], u)
        coefs.append((band, value))
    if reader.position != bits:
        raise DecodeError("decoded %d bits, header says %d" % (reader.position, bits))
    if "1" in reader.text[bits:]:
        raise DecodeError("padding after bit %d is not zero" % bits)
    return coefs


def pixels_from_coefficients(coefs):
    """Place coded coefficients in their subbands and run the inverse transform."""
    bands = [[[None] * rwe_model.LEVEL_PAIRS[1 + band // 3 if band < 9 else 3]
              for _ in range(rwe_model.LEVEL_ROWS[1 + band // 3 if band < 9 else 3] // 2)]
             for band in range(10)]
    for (band, value), (order_band, row, column) in zip(coefs, rwe_model.coded_order()):
        assert band == order_band
        bands[band][row][column] = value
    pixels = rwe_model.pixels_from_subbands(bands)
    for row in pixels:
        for value in row:
            if not 0 <= value <= 4095:
                raise DecodeError("pixel %d out of range" % value)
    return pixels


def decode_record(rows):
    """Check a tile record and return (header fields, pixels)."""
    header, coefs = decode_record_coefficients(rows)
    return header, pixels_from_coefficients(coefs)


def decode_record_coefficients(rows):
    """Check a tile record and return (header fields, coefficients in coded order)."""
    if not rows:
        raise DecodeError("empty record")
    header = rwe_model.split_header(rows[0])
    if header["rows"] != len(rows):
        raise DecodeError("header gives %d rows, record has %d" % (header["rows"], len(rows)))
    if header["reserved"]:
        raise DecodeError("reserved header bits are set")
    stream = b"".join(row.to_bytes(32, "little") for row in rows[1:])
    if zlib.crc32(stream) != header["crc"]:
        raise DecodeError("CRC 0x%08x, header says 0x%08x" % (zlib.crc32(stream), header["crc"]))
    if (header["bits"] + 255) // 256 != len(rows) - 1:
        raise DecodeError("%d bits do not fill %d coded rows" % (header["bits"], len(rows) - 1))
    if header["first_fixed"] > COEFFICIENTS or header["fixed"] != int(header["first_fixed"] < COEFFICIENTS):
        raise DecodeError("fixed flag %d with first fixed index %d" % (header["fixed"], header["first_fixed"]))
    return header, decode_stream(stream, header["bits"], header["first_fixed"])


# Self-test


def selftest_tiles():
    """Yield (name, pixels) of every tile the round trip covers."""
    import gen_cases
    rng = random.Random(20240611)
    for index in range(40):
        yield "uniform_%d" % index, gen_cases.uniform_noise(rng)
    for index in range(12):
        yield "smooth_%d" % index, gen_cases.gradient(rng)
    for index in range(12):
        yield "natural_%d" % index, gen_cases.natural(rng)
    for index, count in enumerate((1, 2, 5, 12, 40, 200)):
        yield "dark_hot_%d" % index, gen_cases.dark_hot(rng, count)
    for value in (0, 2047, 2048, 4095):
        yield "flat_%d" % value, gen_cases.flat(value)
    for block in (1, 2, 3, 4, 8, 16):
        for phase in (0, 1):
            yield "checkerboard_%d_%d" % (block, phase), gen_cases.checkerboard(block, phase)
    for amplitude in (1, 3, 17, 300, 2047):
        yield "binary_%d" % amplitude, gen_cases.binary_noise(rng, amplitude)
    for index, (low, high) in enumerate(((0, 0), (4095, 4095), (0, 1), (4094, 4095), (0, 4095))):
        yield "range_%d" % index, gen_cases.uniform_noise(rng, low, high)
    yield "adversarial", gen_cases.adversarial()
    for name, pixels in gen_cases.filter_extremes().items():
        yield "extreme_" + name, pixels


def switch_stream_selftest():
    """Round-trip synthetic coefficient runs that force fixed mode, which no pixel tile reaches."""
    for name, coefs in rwe_model.switch_sequences().items():
        stream, info = rwe_model.code_tile(coefs)
        header = rwe_model.header_row(5, info["rows"], info["fixed"], 6, info["bits"], info["first_fixed"],
                                      info["crc"], 7)
        _, decoded = decode_record_coefficients([header] + rwe_model.stream_rows(stream))
        if decoded != coefs:
            raise SystemExit("FAIL %s: fixed-mode coefficients differ after decoding" % name)
        if not info["fixed"] or info["rows"] != rwe_model.MAX_RECORD_ROWS:
            raise SystemExit("FAIL %s: expected a fixed tile of %d rows, got %s"
                             % (name, rwe_model.MAX_RECORD_ROWS, info))
        print("  %-28s fixed from %4d, %5d bits, %3d rows" % (name, info["first_fixed"], info["bits"], info["rows"]))


def corruption_selftest(rows):
    """Check that the decoder rejects damaged copies of a record."""
    rng = random.Random(7)
    cases = 0
    header_bits = [16, 23, 24, 32, 40, 48, 60, 64, 95]
    for trial in range(20 + len(header_bits)):
        damaged = list(rows)
        if trial < 20:
            row = rng.randrange(1, len(rows))
            bit = rng.randrange(256)
        else:
            row = 0
            bit = header_bits[trial - 20]
        damaged[row] ^= 1 << bit
        if trial % 2 and row:
            # Repair the CRC so that the coder checks must find the damage.
            stream = b"".join(r.to_bytes(32, "little") for r in damaged[1:])
            damaged[0] = (damaged[0] & ~(0xFFFFFFFF << 64)) | zlib.crc32(stream) << 64
        try:
            _, pixels = decode_record(damaged)
        except DecodeError:
            cases += 1
            continue
        if pixels == decode_record(rows)[1]:
            raise SystemExit("FAIL corruption of row %d bit %d went unseen" % (row, bit))
        cases += 1
    return cases


def selftest():
    started = time.time()
    checked = 0
    worst = (0, "")
    for name, pixels in selftest_tiles():
        record = rwe_model.tile_record(pixels, checked & 0xFFF, checked % 8, checked)
        header, decoded = decode_record(record)
        if decoded != pixels:
            raise SystemExit("FAIL %s: decoded pixels differ" % name)
        if (header["tile"], header["engine"], header["frame"]) != (checked & 0xFFF, checked % 8, checked):
            raise SystemExit("FAIL %s: header fields %s" % (name, header))
        coefs = rwe_model.transform_tile(pixels)
        if rwe_model.step_model(pixels) != coefs:
            raise SystemExit("FAIL %s: step model differs from the transform" % name)
        worst = max(worst, (len(record), name))
        checked += 1
        if checked % 20 == 0:
            print("  %d tiles round-tripped" % checked)
    print("round trip: %d tiles match, largest record %d rows (%s)" % (checked, worst[0], worst[1]))

    print("fixed mode round trip:")
    switch_stream_selftest()

    record = rwe_model.tile_record(next(selftest_tiles())[1], 1, 2, 3)
    print("corruption: %d damaged records rejected" % corruption_selftest(record))
    print("PASS in %.1f s" % (time.time() - started))


def main():
    parser = argparse.ArgumentParser(description="Decode tile records or run the round-trip self-test")
    parser.add_argument("--selftest", action="store_true", help="round-trip the self-test tiles")
    parser.add_argument("--records", help="records.hex to decode against images.hex")
    parser.add_argument("--images", help="images.hex for --records")
    arguments = parser.parse_args()
    if arguments.selftest:
        selftest()
        return
    if arguments.records:
        images = rwe_model.read_images(arguments.images)
        records = rwe_model.read_records(arguments.records)
        if len(images) != len(records):
            raise SystemExit("FAIL %d images and %d records" % (len(images), len(records)))
        for index, (pixels, rows) in enumerate(zip(images, records)):
            try:
                _, decoded = decode_record(rows)
            except DecodeError as error:
                raise SystemExit("FAIL record %d: %s" % (index, error))
            if decoded != pixels:
                raise SystemExit("FAIL record %d does not decode to its image" % index)
        print("PASS %d records decode to their images" % len(records))
        return
    parser.print_help()
    sys.exit(2)


if __name__ == "__main__":
    main()
