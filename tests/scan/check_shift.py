#!/usr/bin/env python3
# Scan shift trace check

# Each chain must show its own scan_in stream at its scan_out after exactly the hand-off file's length
# in shift cycles, inverted when the length is odd, and never an unknown bit once it is flushed.
import argparse
import re
import sys

# Shortest window compared, long enough to hold two whole runs of any chain's walking stream
MIN_OVERLAP = 256


def read_handoff(path):
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            current = {"index": int(fields[1])}
            chains[current["index"]] = current
        elif current is not None and fields[0] in ("scan_in", "scan_out"):
            match = re.fullmatch(r"(scan_in|scan_out)\[(\d+)\]", fields[1])
            if match is None or match.group(1) != fields[0]:
                sys.exit(f"check_shift: {path}:{number}: unparsed port line: {line.strip()}")
            current[fields[0]] = int(match.group(2))
        elif current is not None and fields[0] == "length":
            current["length"] = int(fields[1])
        elif current is not None and fields[0] == "inverted":
            if fields[1] not in ("yes", "no"):
                sys.exit(f"check_shift: {path}:{number}: unparsed line: {line.strip()}")
            current["inverted"] = fields[1] == "yes"
        elif fields[0] == "end":
            current = None
    for index, chain in chains.items():
        for key in ("scan_in", "scan_out", "length", "inverted"):
            if key not in chain:
                sys.exit(f"check_shift: {path}: chain {index} has no {key}")
    if not chains:
        sys.exit(f"check_shift: {path}: no chains")
    return chains


def read_trace(path, width):
    inputs = [[] for _ in range(width)]
    outputs = [[] for _ in range(width)]
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if (len(fields) != 3 or not fields[0].isdigit() or int(fields[0]) != number - 1
                or len(fields[1]) != width or len(fields[2]) != width):
            sys.exit(f"check_shift: {path}:{number}: unparsed trace line: {line.strip()}")
        for bit in range(width):
            inputs[bit].append(fields[1][width - 1 - bit].lower())
            outputs[bit].append(fields[2][width - 1 - bit].lower())
    return ["".join(stream) for stream in inputs], ["".join(stream) for stream in outputs]


def invert(stream):
    return stream.translate(str.maketrans("01", "10"))


def matches(source, sink, cycles):
    """Every (delay, inverted) at which sink repeats source over the rest of the trace."""
    found = []
    for delay in range(1, cycles - MIN_OVERLAP + 1):
        window = sink[delay:]
        if window == source[:cycles - delay]:
            found.append((delay, False))
        if window == invert(source[:cycles - delay]):
            found.append((delay, True))
    return found


def main():
    parser = argparse.ArgumentParser(description="Check a scan shift trace against the hand-off file.")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--trace", required=True)
    arguments = parser.parse_args()

    chains = read_handoff(arguments.handoff)
    width = 1 + max(max(chain["scan_in"], chain["scan_out"]) for chain in chains.values())
    inputs, outputs = read_trace(arguments.trace, width)
    cycles = len(inputs[0])
    longest = max(chain["length"] for chain in chains.values())
    if cycles < 2 * longest + MIN_OVERLAP:
        print(f"check_shift: FAILED: {cycles} cycles traced, {2 * longest + MIN_OVERLAP} needed for chains of {longest}")
        return 1
    for stream in inputs:
        if set(stream) - {"0", "1"}:
            print("check_shift: FAILED: the testbench drove an unknown scan_in bit")
            return 1

    failures = 0
    print(f"check_shift: {cycles} shift cycles, {len(chains)} chains")
    print(f"{'chain':>5} {'expected':>9} {'measured':>9} {'inverted':>8}  result")
    for index in sorted(chains):
        chain = chains[index]
        expected = chain["length"]
        sink = outputs[chain["scan_out"]]
        found = matches(inputs[chain["scan_in"]], sink, cycles)
        unknown = [cycle for cycle in range(expected, cycles) if sink[cycle] not in "01"]
        measured = " ".join(str(delay) for delay, _ in found) or "-"
        polarity = " ".join("yes" if flag else "no" for _, flag in found) or "-"
        if found == [(expected, chain["inverted"])] and not unknown:
            result = "ok"
        else:
            failures += 1
            result = "MISMATCH"
            if unknown:
                result += f", X or Z from cycle {unknown[0]} ({len(unknown)} cycles)"
            if not found:
                others = [other for other in range(width)
                          if other != chain["scan_in"] and matches(inputs[other], sink, cycles)]
                result += f", carries scan_in{others}" if others else ", matches no scan_in"
        print(f"{index:>5} {expected:>9} {measured:>9} {polarity:>8}  {result}")

    if failures:
        print(f"check_shift: FAILED: {failures} of {len(chains)} chains")
        return 1
    print(f"check_shift: PASSED: all {len(chains)} chains shift their length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
