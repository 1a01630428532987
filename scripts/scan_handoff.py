#!/usr/bin/env python3
# Scan chain hand-off file

# The engine and the top each record their own stitching in scan_chains.txt. This joins them into the
# encoder's 36 chains and writes the chain definitions for pattern generation. Each chain is checked
# for a complete route, lockup latches at every change of clock or clock tree, and balance.
import argparse
import re
import sys

BALANCE_LIMIT = 0.02
SHIFT_CLOCKS = ("clk", "apb_clk")
ENGINE_CLOCK = "clk"

FORMAT = """\
# Lines are a keyword and its values. The header gives:
#   chains, shortest, longest  the chain count and the extreme lengths in flip-flops
#   spread                     (longest - shortest) / shortest
#   shift_clock CLOCK          the clock that times a shift cycle (10 ns)
#   shift_clocks CLOCK...      every clock pulsed in each shift cycle, from the one tester source
#   shift, capture             the values held on scan_mode and scan_en in each mode
#   capture_rule               the rule that pattern generation must follow in capture cycles
# A chain block lists its stages in shift order, from scan_in:
#   flop NAME CLOCK     SDFH scan flip-flop, a shift cycle each; it has only QN, so it inverts
#   lockup NAME CLOCK   DLL lockup latch, transparent while CLOCK is low; no cycle, no inversion
#   segment PART CHAIN FLOPS   opens each part: the top's own segment, then chain CHAIN of the
#                              north and of the south engine instance PART
# Names inside an engine are INSTANCE/NAME. After 'length' shift cycles, scan_out shows scan_in,
# inverted when 'inverted' is yes.
"""


class HandoffError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_chains(path, level):
    """Chains of one level's scan_chains.txt: {index: {"length", "stages", "engines"}}."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise HandoffError(f"cannot read the {level} chains: {error}")
    chains = {}
    current = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if not line.startswith(" "):
            match = re.fullmatch(r"(\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)", line.strip())
            if match is None:
                raise HandoffError(f"{where}: unparsed chain line: {line}")
            index, scan_in, scan_out, length = (int(value) for value in match.groups())
            if index != scan_in or index != scan_out:
                raise HandoffError(f"{where}: chain {index} runs from scan_in[{scan_in}] to scan_out[{scan_out}]")
            if index in chains:
                raise HandoffError(f"{where}: chain {index} is listed twice")
            current = {"length": length, "stages": [], "engines": []}
            chains[index] = current
        elif current is None:
            raise HandoffError(f"{where}: stage before the first chain line")
        elif level == "engine" and len(fields) == 1:
            current["stages"].append(("flop", unescape(fields[0]), ENGINE_CLOCK))
        elif level == "top" and len(fields) == 2 and fields[1] in SHIFT_CLOCKS:
            current["stages"].append(("flop", unescape(fields[0]), fields[1]))
        elif level == "top" and len(fields) == 3 and fields[0] == "lockup" and fields[2] in SHIFT_CLOCKS:
            current["stages"].append(("lockup", unescape(fields[1]), fields[2]))
        elif level == "top" and len(fields) == 4 and fields[0] == "engine":
            match = re.fullmatch(r"scan_in\[(\d+)\]", fields[2])
            if match is None or fields[3] != f"scan_out[{match.group(1)}]":
                raise HandoffError(f"{where}: unparsed engine line: {line}")
            current["engines"].append((unescape(fields[1]), int(match.group(1))))
        else:
            raise HandoffError(f"{where}: unparsed {level} line: {line}")
    seen = set()
    for index, chain in chains.items():
        flops = sum(1 for stage in chain["stages"] if stage[0] == "flop")
        if flops != chain["length"]:
            raise HandoffError(f"{path}: chain {index} gives length {chain['length']} but lists {flops} flip-flops")
        for _, name, _ in chain["stages"]:
            if name in seen:
                raise HandoffError(f"{path}: {name} stands twice in the chains")
            seen.add(name)
    if not chains:
        raise HandoffError(f"{path}: no chains")
    return chains


def latch_names(netlist):
    """Names of the lockup latches in a netlist, at any drive that repair gave them."""
    try:
        text = open(netlist).read()
    except OSError as error:
        raise HandoffError(f"cannot read {netlist}: {error}")
    return set(re.findall(r"^\s*DLLx\d_ASAP7_75t_\w+\s+\\?(scan_lockup_\S+)\s", text, re.M))


def build(top, engine, engine_latches, top_latches):
    """Whole chains of the encoder, in chain order."""
    count = len(top)
    if sorted(top) != list(range(count)):
        missing = sorted(set(range(max(top) + 1)) - set(top))
        raise HandoffError(f"top chains missing: {missing}")
    per_engine = len(engine)
    if sorted(engine) != list(range(per_engine)):
        missing = sorted(set(range(max(engine) + 1)) - set(engine))
        raise HandoffError(f"engine chains missing: {missing}")
    if count % per_engine != 0:
        raise HandoffError(f"{count} chains do not divide into engine chains of {per_engine}")
    used = set()
    chains = []
    for index in range(count):
        segment = top[index]
        if len(segment["engines"]) != 2:
            raise HandoffError(f"chain {index} passes {len(segment['engines'])} engines, not two")
        stages = list(segment["stages"])
        parts = [(f"top {index}", segment["length"], 0, len(stages))]
        for instance, engine_chain in segment["engines"]:
            if engine_chain != index % per_engine:
                raise HandoffError(f"chain {index} enters chain {engine_chain} of {instance}, not chain {index % per_engine}")
            if engine_chain not in engine:
                raise HandoffError(f"chain {index} enters chain {engine_chain} of {instance}, which the engine lacks")
            if (instance, engine_chain) in used:
                raise HandoffError(f"chain {engine_chain} of {instance} is used twice")
            used.add((instance, engine_chain))
            latch = f"scan_lockup_{engine_chain}"
            if latch not in engine_latches:
                raise HandoffError(f"the engine netlist has no lockup latch {latch} ending its chain {engine_chain}")
            first = len(stages)
            for kind, name, clock in engine[engine_chain]["stages"]:
                stages.append((kind, f"{instance}/{name}", clock))
            stages.append(("lockup", f"{instance}/{latch}", ENGINE_CLOCK))
            parts.append((f"{instance} {engine_chain}", engine[engine_chain]["length"], first, len(stages)))
        for kind, name, clock in segment["stages"]:
            if kind == "lockup" and name not in top_latches:
                raise HandoffError(f"chain {index}: the top netlist has no lockup latch {name}")

        # A change of clock or of clock tree needs a lockup latch between the two flip-flops
        previous = None
        boundaries = {part[2] for part in parts[1:]}
        for position, (kind, name, clock) in enumerate(stages):
            if kind == "lockup":
                if previous is None or previous[2] != clock:
                    raise HandoffError(f"chain {index}: lockup {name} on {clock} does not follow a {clock} stage")
                previous = None
                continue
            if previous is not None:
                if previous[2] != clock:
                    raise HandoffError(f"chain {index}: {previous[1]} ({previous[2]}) drives {name} ({clock}) without a lockup latch")
                if position in boundaries:
                    raise HandoffError(f"chain {index}: {previous[1]} drives {name} across a level without a lockup latch")
            previous = (kind, name, clock)
        if stages[-1][0] != "lockup":
            raise HandoffError(f"chain {index} does not end in a lockup latch")
        length = sum(1 for stage in stages if stage[0] == "flop")
        chains.append({"index": index, "length": length, "stages": stages, "parts": parts})
    engines = {instance for instance, _ in used}
    if len(used) != len(engines) * per_engine:
        raise HandoffError(f"{len(used)} engine chains used in {len(engines)} engines of {per_engine} chains")

    # Balance within the specification's limit
    lengths = [chain["length"] for chain in chains]
    spread = (max(lengths) - min(lengths)) / min(lengths)
    if spread > BALANCE_LIMIT:
        raise HandoffError(f"chains from {min(lengths)} to {max(lengths)} flip-flops, {spread:.2%} apart, over {BALANCE_LIMIT:.0%}")
    return chains, spread


def write(path, chains, spread, sources):
    lengths = [chain["length"] for chain in chains]
    with open(path, "w") as handle:
        handle.write("# Encoder scan chains\n")
        handle.write(f"# Generated by scripts/scan_handoff.py from {sources}; do not edit\n")
        handle.write(FORMAT)
        handle.write("\ndesign encoder\n")
        handle.write(f"chains {len(chains)}\n")
        handle.write(f"shortest {min(lengths)}\nlongest {max(lengths)}\nspread {spread:.4f}\n")
        handle.write("shift_clock clk\n")
        handle.write(f"shift_clocks {' '.join(SHIFT_CLOCKS)}\n")
        handle.write("shift scan_mode=1 scan_en=1\n")
        handle.write("capture scan_mode=1 scan_en=0\n")
        handle.write("capture_rule only one of clk and apb_clk is pulsed in each capture cycle\n")
        for chain in chains:
            index = chain["index"]
            handle.write(f"\nchain {index}\n")
            handle.write(f"  scan_in scan_in[{index}]\n  scan_out scan_out[{index}]\n")
            handle.write(f"  length {chain['length']}\n")
            handle.write(f"  inverted {'yes' if chain['length'] % 2 else 'no'}\n")
            starts = {part[2]: part for part in chain["parts"]}
            for position, (kind, name, clock) in enumerate(chain["stages"]):
                if position in starts:
                    part = starts[position]
                    handle.write(f"  segment {part[0]} {part[1]}\n")
                handle.write(f"    {kind} {name} {clock}\n")
            handle.write("end\n")


def main():
    parser = argparse.ArgumentParser(description="Write the encoder's scan chain hand-off file.")
    parser.add_argument("--engine", required=True, help="engine scan_chains.txt")
    parser.add_argument("--top", required=True, help="top scan_chains.txt")
    parser.add_argument("--engine-netlist", required=True, help="engine netlist, for its lockup latches")
    parser.add_argument("--top-netlist", required=True, help="top netlist, for its lockup latches")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        print(f"scan_handoff: reading {arguments.engine} and {arguments.top}")
        engine = read_chains(arguments.engine, "engine")
        top = read_chains(arguments.top, "top")
        chains, spread = build(top, engine, latch_names(arguments.engine_netlist), latch_names(arguments.top_netlist))
    except HandoffError as error:
        print(f"scan_handoff: FAILED: {error}")
        return 1
    write(arguments.output, chains, spread, f"{arguments.engine} and {arguments.top}")
    lengths = [chain["length"] for chain in chains]
    print(f"scan_handoff: {len(chains)} chains of {min(lengths)} to {max(lengths)} flip-flops ({spread:.2%} apart)")
    print(f"scan_handoff: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
