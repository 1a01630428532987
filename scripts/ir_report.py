#!/usr/bin/env python3
"""Static IR hand-off report of the encoder's levels under both workloads."""

import argparse
import csv
import glob
import gzip
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import tomllib

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
WORKLOADS = ["coding", "bist"]
NETS = ["VDD", "VSS"]
SCALE = 1.25
LIMIT_PCT = 3.0
TOP_SEGMENTS = 10
DEFAULT_RUNS = ["engine:coding=build/signoff/engine", "engine:bist=build/signoff/engine-bist",
                "encoder:coding=build/signoff/encoder", "encoder:bist=build/signoff/encoder-bist"]


class ReportError(Exception):
    pass


def progress(text):
    print(f"ir_report: {text}", flush=True)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{where}: {text!r} is not a number") from None
    if not math.isfinite(value):
        raise ReportError(f"{where}: {text!r} is not a finite number")
    return value


def read_rows(path, columns):
    """Every row of a solver file, checked against its header."""
    if not os.path.isfile(path):
        raise ReportError(f"missing file {path}")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != columns:
            raise ReportError(f"{path}: header {header} is not {columns}")
        rows = []
        for line, row in enumerate(reader, 2):
            if len(row) != len(columns):
                raise ReportError(f"{path}, line {line}: {len(row)} fields where {len(columns)} were expected")
            rows.append((line, row))
    if not rows:
        raise ReportError(f"{path} holds no rows")
    return rows


def supply_volts(corner):
    """The nominal supply of the power corner, from the kit's Liberty."""
    pattern = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM",
                           f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_*.lib.gz")
    found = sorted(glob.glob(pattern))
    if not found:
        raise ReportError(f"no Liberty of the corner {corner} at {pattern} (is FLOW_HOME set?)")
    with gzip.open(found[0], "rt", errors="replace") as stream:
        match = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", stream.read(200000))
    if not match:
        raise ReportError(f"{found[0]} states no nom_voltage")
    return float(match[1]), found[0]


def level_share(level):
    """The level's share of the limit at the workload's own power, from its limits file."""
    path = os.path.join("signoff", f"{level}.limits.toml")
    if not os.path.isfile(path):
        raise ReportError(f"missing file {path}")
    with open(path, "rb") as stream:
        share = tomllib.load(stream).get("limits", {}).get("ir_drop_pct")
    if not isinstance(share, (int, float)):
        raise ReportError(f"{path} sets no limits.ir_drop_pct")
    return float(share)


def git(*args):
    try:
        return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise ReportError(f"git {' '.join(args)} failed: {error}") from None


def check_of(report, name, path):
    checks = report.get("checks", {})
    if name not in checks:
        raise ReportError(f"{path} has no check {name}; was the sign-off run complete?")
    return checks[name]


def item_text(check, name, path):
    for item in check.get("items", []):
        if item.get("name") == name:
            return item.get("status", "?"), item.get("text", "")
    raise ReportError(f"{path}: the check has no item {name}")


def compare_inputs(report, path):
    """Split the run's hashed inputs into built files and checkout files, and compare the latter."""
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        raise ReportError(f"{path} lists no inputs")
    built, checked = {}, 0
    for name, digest in sorted(inputs.items()):
        if name.startswith("build/"):
            built[name] = digest
            continue
        if not os.path.isfile(name):
            raise ReportError(f"{path}: its input {name} is not in the checkout")
        with open(name, "rb") as stream:
            if hashlib.sha256(stream.read()).hexdigest() != digest:
                raise ReportError(f"{path}: its input {name} differs from the checkout's, so the run was made from "
                                  "other sources")
        checked += 1
    return built, checked


def read_run(level, workload, folder):
    """Figures and solver files of one sign-off run."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise ReportError(f"missing file {path}")
    with open(path) as stream:
        report = json.load(stream)
    if report.get("top") != level:
        raise ReportError(f"{path} is a run of {report.get('top')!r}, not of {level}")
    figures = report.get("figures", {})
    for name in ("ir_drop_pct", "ir_drop_mv", "power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise ReportError(f"{path} has no figure {name}")
    built, checked = compare_inputs(report, path)

    # Name the workload
    power = check_of(report, "power", path)
    if power.get("status") != "pass":
        raise ReportError(f"{path}: the power check says {power.get('status')}")
    _, total = item_text(power, "total", path)
    match = re.fullmatch(r"(\S+) mW on the run (.+), mode (\S+), corner (\S+)", total)
    if not match:
        raise ReportError(f"{path}: cannot read the power item {total!r}")
    run, mode, corner = match[2], match[3], match[4]
    workload_ns = power.get("figures", {}).get("workload_ns", {}).get("value")
    volts, liberty = supply_volts(corner)

    # Take sign-off's own words on each net
    ir = check_of(report, "ir", path)
    items = {item["name"][len("drop/"):]: item for item in ir.get("items", []) if item.get("name", "").startswith("drop/")}
    if sorted(items) != NETS:
        raise ReportError(f"{path}: the ir check has drop items for {sorted(items)}, not for {NETS}")
    data = {"level": level, "workload": workload, "folder": folder, "figures": figures, "run": run, "mode": mode,
            "corner": corner, "workload_ns": workload_ns, "volts": volts, "liberty": liberty, "built": built,
            "checked": checked, "ir_status": ir.get("status", "?"), "power_notes": power.get("notes", []),
            "sources": [note for note in ir.get("notes", []) if note.startswith("static")], "nets": {}}

    # Read each net's solver files
    for net in NETS:
        voltage_path = os.path.join(folder, "ir", f"{net}.voltage.csv")
        progress(f"{level} {workload}: reading {voltage_path}")
        values = []
        for line, row in read_rows(voltage_path, VOLTAGE_COLUMNS):
            where = f"{voltage_path}, line {line}"
            number(row[3], where)
            number(row[4], where)
            values.append((number(row[5], where), row))
        mean = sum(value for value, _ in values) / len(values)
        reference = volts if mean > volts / 2 else 0.0
        if (reference == volts) != (net == "VDD"):
            raise ReportError(f"{voltage_path}: a mean of {mean:.4f} V does not fit the net {net}")
        drop, worst = max(((abs(value - reference), row) for value, row in values), key=lambda entry: entry[0])

        data["nets"][net] = {"drop": drop, "pct": 100 * drop / volts, "worst": worst, "item": items[net],
                             "segments": [], "segment_count": 0}
    return data


def read_segments(run):
    """The segments of each net that carry the most current."""
    for net in NETS:
        current_path = os.path.join(run["folder"], "ir", f"{net}.current.csv")
        progress(f"{run['level']} {run['workload']}: reading {current_path}")
        segments = []
        for line, row in read_rows(current_path, CURRENT_COLUMNS):
            where = f"{current_path}, line {line}"
            ends = [number(value, where) for value in (row[1], row[2], row[4], row[5])]
            segments.append((abs(number(row[6], where)), row[0], row[3], ends))
        segments.sort(key=lambda entry: entry[0], reverse=True)
        run["nets"][net]["segments"] = segments[:TOP_SEGMENTS]
        run["nets"][net]["segment_count"] = len(segments)


def heavier(data, level):
    return max((data[(level, workload)] for workload in WORKLOADS), key=lambda run: run["figures"]["power_mw"])


def check_blocks(levels, data):
    """Hold the top's runs to each block's power in the block's own run of the same workload."""
    top = levels[-1]
    for block in levels[:-1]:
        for workload in WORKLOADS:
            run, own = data[(top, workload)], data[(block, workload)]["figures"]["power_mw"]
            counted = [re.fullmatch(rf"each {block} counts with the (\S+) mW of its own run", note)
                       for note in run["power_notes"]]
            counted = [match for match in counted if match]
            if not counted:
                raise ReportError(f"{run['folder']}: the {workload} run of {top} does not count {block} with the "
                                  "power of a run of its own")
            if abs(float(counted[0][1]) - own) > 0.0005 * own:
                raise ReportError(f"{run['folder']}: the {workload} run of {top} counts each {block} with "
                                  f"{counted[0][1]} mW, but {block}'s {workload} run gave {own:.4g} mW")


def parse_runs(pairs):
    runs = {}
    for pair in pairs:
        match = re.fullmatch(r"(\w+):(\w+)=(.+)", pair)
        if not match:
            raise ReportError(f"--run {pair}: give LEVEL:WORKLOAD=FOLDER")
        level, workload, folder = match[1], match[2], match[3]
        if workload not in WORKLOADS:
            raise ReportError(f"--run {pair}: the workload must be one of {', '.join(WORKLOADS)}")
        if (level, workload) in runs:
            raise ReportError(f"--run {pair}: {level} {workload} is given twice")
        runs[(level, workload)] = folder
    levels = list(dict.fromkeys(level for level, _ in runs))
    for level in levels:
        for workload in WORKLOADS:
            if (level, workload) not in runs:
                raise ReportError(f"no {workload} run of {level}: every level needs both workloads")
    return levels, runs


def write_report(levels, data, source, out):
    lines = [f"Generated by scripts/ir_report.py (make ir-report) from the sign-off runs below; do not edit.", "",
             "Static IR drop of the encoder under both workloads", ""]
    lines += [f"  {text}" for text in source]
    lines += ["",
              "Each level is analysed on its own, with its static drop measured from the net's own rail (the supply",
              "for VDD, 0 V for VSS) at the worst pin of the solver's voltage file. The drop is linear in the",
              f"current, so the figures at {SCALE:g} times the heavier workload are the runs' drops times {SCALE:g}. The",
              "levels' drops add, and their sum is held to the specification's limit of "
              f"{LIMIT_PCT:g}% of each rail.", ""]

    # Every run
    lines.append(f"  {'level':<8} {'workload':<8} {'run':<20} {'power mW':>9}  {'VDD mV':>7} {'VDD %':>6}  "
                 f"{'VSS mV':>7} {'VSS %':>6}  ir check")
    for level in levels:
        for workload in WORKLOADS:
            run = data[(level, workload)]
            nets = run["nets"]
            lines.append(f"  {level:<8} {workload:<8} {run['run']:<20} {run['figures']['power_mw']:>9.2f}  "
                         f"{1e3 * nets['VDD']['drop']:>7.2f} {nets['VDD']['pct']:>6.3f}  "
                         f"{1e3 * nets['VSS']['drop']:>7.2f} {nets['VSS']['pct']:>6.3f}  {run['ir_status']}")

    # Heavier workload of each level, scaled
    lines += ["", f"  At {SCALE:g} times the heavier workload of each level", ""]
    lines.append(f"  {'level':<8} {'heavier':<8} {'power mW':>9}  {'VDD %':>6} {'VDD mV':>7}  {'VSS %':>6} {'VSS mV':>7}  share %")
    sums = {net: [0.0, 0.0] for net in NETS}
    for level in levels:
        heavy = heavier(data, level)
        share = SCALE * level_share(level)
        row = f"  {level:<8} {heavy['workload']:<8} {SCALE * heavy['figures']['power_mw']:>9.2f}"
        for net in NETS:
            pct, mv = SCALE * heavy["nets"][net]["pct"], SCALE * 1e3 * heavy["nets"][net]["drop"]
            sums[net][0] += pct
            sums[net][1] += mv
            row += f"  {pct:>6.3f} {mv:>7.2f}"
        lines.append(row + f"  {share:.3g}")
    lines.append(f"  {'sum':<8} {'':<8} {'':>9}  {sums['VDD'][0]:>6.3f} {sums['VDD'][1]:>7.2f}  "
                 f"{sums['VSS'][0]:>6.3f} {sums['VSS'][1]:>7.2f}  {LIMIT_PCT:g}")
    verdicts = {net: "within" if sums[net][0] <= LIMIT_PCT else "OVER" for net in NETS}
    lines += ["", f"  Sum of the levels: VDD {sums['VDD'][0]:.3f}% {verdicts['VDD']} {LIMIT_PCT:g}%, "
                  f"VSS {sums['VSS'][0]:.3f}% {verdicts['VSS']} {LIMIT_PCT:g}%"]

    # Details of each run
    for level in levels:
        for workload in WORKLOADS:
            run = data[(level, workload)]
            figures = run["figures"]
            lines += ["", f"Level {level}, {workload} workload ({run['folder']})", ""]
            lines.append(f"  Power: {figures['power_mw']:.4g} mW on the run {run['run']}, mode {run['mode']}, "
                         f"corner {run['corner']}" + (f", {run['workload_ns']:.6g} ns in the window" if run["workload_ns"] else ""))
            lines.append(f"  Supply: {run['volts']:g} V (nom_voltage of {os.path.basename(run['liberty'])}), "
                         f"total current {figures['power_mw'] / run['volts']:.4g} mA")
            for note in run["sources"]:
                lines.append(f"  Sources: {note}")
            for note in run["power_notes"]:
                lines.append(f"  Power note: {note}")
            lines.append(f"  {'net':<6} {'drop mV':>8} {'% supply':>9}  {'layer':<6} {'x um':>9} {'y um':>9}  worst pin")
            for net in NETS:
                worst = run["nets"][net]["worst"]
                pin = f"{worst[0]}/{worst[1]}".replace("\\", "")
                lines.append(f"  {net:<6} {1e3 * run['nets'][net]['drop']:>8.3f} {run['nets'][net]['pct']:>9.3f}  "
                             f"{worst[2]:<6} {float(worst[3]):>9.3f} {float(worst[4]):>9.3f}  {pin}")
            for net in NETS:
                item = run["nets"][net]["item"]
                lines.append(f"  Sign-off's item drop/{net}: {item.get('status')}, {item.get('text')}")
            for net in NETS:
                if not run["nets"][net]["segments"]:
                    continue
                lines += ["", f"  The {TOP_SEGMENTS} segments of {net} that carry the most current, of "
                              f"{run['nets'][net]['segment_count']} (ASAP7 gives no current limit, so none is judged)"]
                lines.append(f"  {'mA':>8}  {'kind':<4} {'layers':<8} {'from x, y um':>20} {'to x, y um':>20}")
                for current, first, second, ends in run["nets"][net]["segments"]:
                    kind = "wire" if first == second else "via"
                    layers = first if first == second else f"{first}-{second}"
                    lines.append(f"  {1e3 * current:>8.4f}  {kind:<4} {layers:<8} {ends[0]:>9.3f}, {ends[1]:>8.3f} "
                                 f"{ends[2]:>9.3f}, {ends[3]:>8.3f}")
    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", metavar="LEVEL:WORKLOAD=FOLDER",
                        help="a level's sign-off output for the workload coding or bist, the hardened blocks first "
                             "and the top last (default: " + ", ".join(DEFAULT_RUNS) + ")")
    parser.add_argument("--built-at", metavar="COMMIT",
                        help="the commit whose build made the layouts (default: the checkout's)")
    parser.add_argument("--segments", action="store_true",
                        help="list the segments with the most current in each level's heavier run")
    parser.add_argument("--out", default="build/ir/ir_report.txt")
    args = parser.parse_args()
    try:
        levels, folders = parse_runs(args.run or DEFAULT_RUNS)

        # Name the checkout and the build
        commit = git("rev-parse", "--short=12", "HEAD")
        changed = git("status", "--porcelain", "--untracked-files=no")
        built_at = args.built_at or commit
        if args.built_at:
            built_at = git("rev-parse", "--short=12", f"{args.built_at}^{{commit}}")

        # Read every run
        data = {}
        for (level, workload), folder in folders.items():
            progress(f"{level} {workload}: reading {folder}")
            data[(level, workload)] = read_run(level, workload, folder)

        # Hold each level's two runs to one layout
        for level in levels:
            layouts = [{name: digest for name, digest in data[(level, workload)]["built"].items()
                        if name.endswith(".odb")} for workload in WORKLOADS]
            if not layouts[0] or layouts[0] != layouts[1]:
                raise ReportError(f"the two runs of {level} were not made on the same database: {layouts}")

        check_blocks(levels, data)
        if args.segments:
            for level in levels:
                read_segments(heavier(data, level))

        source = [f"Checkout: commit {commit}" + (", with uncommitted changes" if changed else "")
                  + "; every checkout file that a run hashed equals the checkout's",
                  f"Layouts: built at commit {built_at}" + (" (as given by --built-at)" if args.built_at else "")]
        for level in levels:
            for name, digest in sorted(data[(level, WORKLOADS[0])]["built"].items()):
                if name.endswith(".odb"):
                    source.append(f"  {name} sha256 {digest[:16]}")
        for level in levels:
            for workload in WORKLOADS:
                run = data[(level, workload)]
                source.append(f"Run: {level} {workload}, {run['run']}, in {run['folder']}")
        verdicts = write_report(levels, data, source, args.out)
    except (ReportError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"ir_report: FAIL: {error}", file=sys.stderr)
        return 1
    progress(f"wrote {args.out}")
    if "OVER" in verdicts.values():
        print(f"ir_report: FAIL: the levels' drops add up to more than {LIMIT_PCT:g}% at {SCALE:g} times the "
              "heavier workload", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
