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

    def table(match):
        number = next(tables)
        values = ", ".join(found[number][1] for found in checks)
        return f'{match.group(1)}_constraint(check_slew) {{\n          index_1("{index}");\n          values("{values}");\n        }}'

    text = CHECK.sub(table, base)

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
    comment = "Written by write_timing_model at each input slew and merged by scripts/view_slews.py"
    text, count = re.subn(r'comment\s*:\s*"[^"]*";', f'comment : "{comment}";', text, count=1)
    if count != 1:
        fail("no comment attribute in the base view")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"view_slews: {len(checks[0])} checks over {len(slews)} slews ({index} ps), limit {limit:g} ps on {inputs} inputs, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
