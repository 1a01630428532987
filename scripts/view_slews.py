#!/usr/bin/env python3
# Merge partition views by input slew

import argparse
import gzip
import os
import re
import sys

CHECK = re.compile(r'(rise|fall)_constraint\(scalar\)\s*\{\s*values\("([^"]+)"\);\s*\}')
NUMBER = re.compile(r"-?[0-9]+\.[0-9]+")
UNITS = {"1ps": 1.0, "1ns": 1000.0}


# Name each check of a view by its pin, role and input edge, in the order of the file
PIN = re.compile(r'\bpin\("([^"]+)"\)')
TIMING_TYPE = re.compile(r"timing_type\s*:\s*(\w+);")


def check_names(text):
    names = []
    for match in CHECK.finditer(text):
        pins = PIN.findall(text, 0, match.start())
        kinds = TIMING_TYPE.findall(text, 0, match.start())
        if not pins or not kinds:
            fail("a check value stands before any pin or timing type")
        kind = kinds[-1]
        if kind.startswith("hold_"):
            role = "hold"
        elif kind.startswith("setup_"):
            role = "setup"
        else:
            fail(f"check of timing type {kind} at pin {pins[-1]}")
        names.append((pins[-1], match.group(1), role))
    return names


# Read the margins that views.tcl timed: {(label, slew, pin, edge, role): ps}
def read_checks(path):
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[0] not in ("derated", "nominal") \
                    or fields[3] not in ("rise", "fall") or fields[4] not in ("setup", "hold"):
                fail(f"{path}:{number}: unreadable line {line.strip()!r}")
            label, slew, pin, edge, role, margin = fields
            found[(label, float(slew), pin, edge, role)] = float(margin)
    if not found:
        fail(f"{path} holds no margin")
    return found


# Read the clocked arrivals at the outputs: {(pin, clock edge, output edge, side): ps}
def read_outputs(path):
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[1] not in ("rise", "fall") or fields[2] not in ("rise", "fall") \
                    or fields[3] not in ("min", "max"):
                fail(f"{path}:{number}: unreadable line {line.strip()!r}")
            found[tuple(fields[:4])] = float(fields[4])
    if not found:
        fail(f"{path} holds no arrival")
    return found


def values_of(block, name):
    match = re.search(name + r'\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);', block)
    if not match:
        fail(f"no {name} table in an output arc")
    return [float(v) for v in match.group(1).split(",")], [float(v) for v in match.group(2).split(",")], match


# Value of a table at a load, straight between its points and beyond its ends
def at_load(index, values, load):
    i = 1
    while i < len(index) - 1 and index[i] < load:
        i += 1
    x0, x1, y0, y1 = index[i - 1], index[i], values[i - 1], values[i]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


# Check each clock-to-output arc against the timed arrivals, and move it to the earliest on request
# The model's arc is the latest arrival. A second arc between the same pins does not help, since the
# timer then reads both at the first arc's values.
OUTPUT_PIN = re.compile(r'(\n(\s*)pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*output;\s*capacitance\s*:\s*([0-9.]+);)')
ARC = re.compile(r'\n(\s*)timing\(\)\s*\{\s*related_pin\s*:\s*"[^"]+";\s*timing_type\s*:\s*(rising|falling)_edge;'
                 r'.*?\n\1\}', re.S)


def output_arcs(text, arrivals, earliest):
    pieces = []
    position = 0
    arcs = 0
    worst_check = 0.0
    starts = list(OUTPUT_PIN.finditer(text))
    for number, pin_match in enumerate(starts):
        end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
        pin = pin_match.group(3)
        load = float(pin_match.group(4))
        block = text[pin_match.end():end]
        new_block = []
        last = 0
        for arc in ARC.finditer(block):
            clock_edge = "rise" if arc.group(2) == "rising" else "fall"
            body = arc.group(0)
            for edge, name in (("rise", "cell_rise"), ("fall", "cell_fall")):
                late = arrivals.get((pin, clock_edge, edge, "max"))
                first = arrivals.get((pin, clock_edge, edge, "min"))
                if late is None or first is None:
                    fail(f"no earliest and latest arrival for {pin} ({edge}, clock {clock_edge})")
                index, values, table = values_of(body, name)
                # The model's table at the pin's own load is its latest arrival
                error = abs(at_load(index, values, load) - late)
                worst_check = max(worst_check, error)
                if error > 0.5:
                    fail(f"{pin} {name}: the view reads {at_load(index, values, load):.2f} ps at "
                         f"{load} fF, the latest arrival is {late:.2f} ps")
                if earliest:
                    shifted = ",".join(f"{v - (late - first):.5f}" for v in values)
                    start, stop = table.span(2)
                    body = body[:start] + shifted + body[stop:]
            new_block.append(block[last:arc.start()])
            new_block.append(body)
            last = arc.end()
            arcs += 1
        new_block.append(block[last:])
        pieces.append(text[position:pin_match.end()])
        pieces.append("".join(new_block))
        position = end
    pieces.append(text[position:])
    return "".join(pieces), arcs, worst_check


def fail(text):
    print(f"view_slews: FAIL: {text}", file=sys.stderr)
    sys.exit(1)


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


# Take the smallest slew limit of the kit's standard-cell libraries, in ps
def kit_limit(paths):
    limits = []
    for path in paths:
        if not os.path.basename(path).startswith("asap7sc7p5t_"):
            continue
        text = read(path)
        unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
        limit = re.search(r"default_max_transition\s*:\s*([0-9.]+)", text)
        if not unit or not limit or unit.group(1) not in UNITS:
            fail(f"no time unit or default_max_transition in {path}")
        limits.append(float(limit.group(1)) * UNITS[unit.group(1)])
    if not limits:
        fail("no standard-cell library of the kit among --kit")
    return min(limits)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit", nargs="+", required=True)
    parser.add_argument("--checks", help="margins timed with the partition's derates (views.tcl)")
    parser.add_argument("--outputs", help="earliest and latest clocked arrivals at the outputs (views.tcl)")
    parser.add_argument("--output-arrival", choices=("latest", "earliest"), default="latest",
                        help="which arrival the clock-to-output arcs give")
    parser.add_argument("parts", nargs="+", help="SLEW=VIEW, one for each input slew in ps")
    args = parser.parse_args()

    # Read the views, in order of slew
    views = []
    for part in args.parts:
        slew, _, path = part.partition("=")
        if not path or not os.path.isfile(path):
            fail(f"missing view {part}")
        views.append((float(slew), read(path)))
    views.sort()
    slews = [slew for slew, _ in views]
    if len(set(slews)) != len(slews) or len(slews) < 2:
        fail(f"need two or more distinct slews, got {slews}")

    # The views must differ only in their check values
    base = views[0][1]
    if "ps" not in re.search(r'time_unit\s*:\s*"([^"]+)"', base).group(1):
        fail("the views are not in ps")
    skeleton = CHECK.sub("CHECK", base)
    numbers = [float(value) for value in NUMBER.findall(skeleton)]
    checks = [CHECK.findall(text) for _, text in views]
    for (slew, text), found in zip(views, checks):
        # Other arcs may differ in the last digits, from the timer's rounding
        other = CHECK.sub("CHECK", text)
        others = [float(value) for value in NUMBER.findall(other)]
        if NUMBER.sub("N", other) != NUMBER.sub("N", skeleton) or len(others) != len(numbers) \
                or max(abs(a - b) for a, b in zip(others, numbers)) > 0.01:
            fail(f"the view at {slew} ps differs from the view at {slews[0]} ps beyond its check values")
        if [kind for kind, _ in found] != [kind for kind, _ in checks[0]]:
            fail(f"the view at {slew} ps has other checks than the view at {slews[0]} ps")
    if not checks[0]:
        fail("the views hold no scalar setup or hold value")

    # Give each check a table over the slew at its pin
    index = ", ".join(f"{slew:g}" for slew in slews)
    tables = iter(range(len(checks[0])))

    # Put in the margins timed with the partition's derates
    # The margins timed without derates must equal the model's own, at each slew timed.
    names = check_names(base)
    columns = [[value for _, value in found] for found in checks]
    corrected = 0
    if args.checks:
        margins = read_checks(args.checks)
        timed = {key[:2] for key in margins if key[0] == "nominal"}
        if not timed:
            fail(f"{args.checks} holds no margin without derates")
        worst = 0.0
        for column, slew in enumerate(slews):
            for number, (pin, edge, role) in enumerate(names):
                if ("nominal", slew) in timed:
                    nominal = margins.get(("nominal", slew, pin, edge, role))
                    if nominal is None:
                        fail(f"no margin without derates for {pin} {edge} {role} at {slew:g} ps")
                    worst = max(worst, abs(nominal - float(columns[column][number])))
                derated = margins.get(("derated", slew, pin, edge, role))
                if derated is None:
                    fail(f"no derated margin for {pin} {edge} {role} at {slew:g} ps")
                columns[column][number] = f"{derated:.5f}"
                corrected += 1
        if worst > 0.01:
            fail(f"margins timed without derates differ from the model's by up to {worst:.3f} ps")
        extra = {key[2:] for key in margins if key[0] == "derated"} - set(names)
        if extra:
            fail(f"{len(extra)} derated margins have no check in the view, e.g. {sorted(extra)[0]}")
        print(f"view_slews: {corrected} check values with the partition's derates; without them the "
              f"margins equal the model's within {worst:.4f} ps")

    def table(match):
        number = next(tables)
        values = ", ".join(column[number] for column in columns)
        return f'{match.group(1)}_constraint(check_slew) {{\n          index_1("{index}");\n          values("{values}");\n        }}'

    text = CHECK.sub(table, base)

    # Give the clock-to-output arcs the arrival asked for
    if args.outputs:
        earliest = args.output_arrival == "earliest"
        text, arcs, worst_check = output_arcs(text, read_outputs(args.outputs), earliest)
        if arcs == 0:
            fail("no clock-to-output arc in the base view")
        print(f"view_slews: {arcs} clock-to-output arcs at the {args.output_arrival} arrival; the model's "
              f"arcs equal the timed latest arrivals within {worst_check:.3f} ps")
    elif args.output_arrival == "earliest":
        fail("--output-arrival earliest needs --outputs")

    # Add the template and the kit's slew limit, and say where the view comes from
    limit = kit_limit(args.kit)
    template = (f"  default_max_transition : {limit:g};\n"
                f"  lu_table_template(check_slew) {{\n"
                f"    variable_1 : constrained_pin_transition;\n"
                f'    index_1("{index}");\n'
                f"  }}\n")
    text, count = re.subn(r"(\n)(\s*lu_table_template\()", r"\1" + template.replace("\\", "\\\\") + r"\2", text, count=1)
    if count != 1:
        fail("no lu_table_template in the base view")

    # The timer applies the library default to output pins only, so each input gets its own limit
    text, inputs = re.subn(r"(\n(\s*)direction\s*:\s*input;)", rf"\1\n\2max_transition : {limit:g};", text)
    if inputs == 0:
        fail("no input pin in the base view")
    comment = ("Written by write_timing_model at each input slew and merged by scripts/view_slews.py"
               + (", checks with the partition's derates" if args.checks else "")
               + (f", clock-to-output arcs at the {args.output_arrival} arrival" if args.outputs else ""))
    text, count = re.subn(r'comment\s*:\s*"[^"]*";', f'comment : "{comment}";', text, count=1)
    if count != 1:
        fail("no comment attribute in the base view")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"view_slews: {len(checks[0])} checks over {len(slews)} slews ({index} ps), limit {limit:g} ps on {inputs} inputs, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
