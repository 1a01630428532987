#!/usr/bin/env python3
"""Static IR hand-off report of the encoder's levels."""

import argparse
import csv
import glob
import gzip
import json
import os
import re
import sys

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TOP_SEGMENTS = 10


class ReportError(Exception):
    pass


def progress(text):
    print(f"ir_report: {text}", flush=True)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: {text!r} is not a number") from None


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


def read_level(level, folder):
    """Figures and solver files of one sign-off run."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise ReportError(f"missing file {path}")
    with open(path) as stream:
        report = json.load(stream)
    figures = report.get("figures", {})
    for name in ("ir_drop_pct", "ir_drop_mv", "power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise ReportError(f"{path} has no figure {name}")

    # Name the workload
    power = check_of(report, "power", path)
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
    if not items:
        raise ReportError(f"{path}: the ir check has no drop item")
    sources = [note for note in ir.get("notes", []) if note.startswith("static")]
    level_data = {"level": level, "folder": folder, "figures": figures, "run": run, "mode": mode,
                  "corner": corner, "workload_ns": workload_ns, "volts": volts, "liberty": liberty,
                  "ir_status": ir.get("status", "?"), "power_notes": power.get("notes", []),
                  "sources": sources, "nets": []}

    # Read each net's solver files
    for net, item in sorted(items.items()):
        stem = re.sub(r"[^\w.!-]", "_", net)
        voltage_path = os.path.join(folder, "ir", f"{stem}.voltage.csv")
        current_path = os.path.join(folder, "ir", f"{stem}.current.csv")
        progress(f"{level}: reading {voltage_path}")
        voltages = read_rows(voltage_path, VOLTAGE_COLUMNS)
        values = [(number(row[5], f"{voltage_path}, line {line}"), row) for line, row in voltages]
        for line, row in voltages:
            number(row[3], f"{voltage_path}, line {line}")
            number(row[4], f"{voltage_path}, line {line}")
        mean = sum(value for value, _ in values) / len(values)
        reference = volts if mean > volts / 2 else 0.0
        drop, worst = max(((abs(value - reference), row) for value, row in values), key=lambda entry: entry[0])

        progress(f"{level}: reading {current_path}")
        segments = []
        for line, row in read_rows(current_path, CURRENT_COLUMNS):
            where = f"{current_path}, line {line}"
            ends = [number(value, where) for value in (row[1], row[2], row[4], row[5])]
            segments.append((abs(number(row[6], where)), row[0], row[3], ends))
        segments.sort(key=lambda entry: entry[0], reverse=True)

        level_data["nets"].append({"net": net, "kind": "power" if reference else "ground", "reference": reference,
                                   "drop": drop, "worst": worst, "pins": len(values), "item": item,
                                   "segments": segments[:TOP_SEGMENTS], "segment_count": len(segments)})
    return level_data


def write_report(levels, out):
    lines = ["Static IR drop of the encoder", ""]
    lines.append("Drops and currents come from sign-off's static analysis of each level (its ir and power checks).")
    lines.append("This report restates them for integration and judges nothing: the limits are sign-off's.")
    lines.append("A drop is measured from the net's own rail: the supply for a power net, 0 V for a ground net.")
    lines.append("The worst pin is taken over every pin in the solver's voltage file, so it can differ from sign-off's item.")
    lines.append("The total current is the level's power over its supply.")
    for data in levels:
        figures = data["figures"]
        lines += ["", f"Level {data['level']} ({data['folder']})", ""]
        lines.append(f"  Power: {figures['power_mw']:.4g} mW on the workload {data['run']}, mode {data['mode']}, "
                     f"corner {data['corner']}" + (f", {data['workload_ns']:.6g} ns simulated" if data["workload_ns"] else ""))
        lines.append(f"  Supply: {data['volts']:g} V (nom_voltage of {os.path.basename(data['liberty'])})")
        lines.append(f"  Total current: {figures['power_mw'] / data['volts']:.4g} mA")
        lines.append(f"  Sign-off figures: ir_drop_pct {figures['ir_drop_pct']:.4g}, ir_drop_mv {figures['ir_drop_mv']:.4g}, "
                     f"status of the ir check: {data['ir_status']}")
        for note in data["sources"]:
            lines.append(f"  Sources: {note}")
        for note in data["power_notes"]:
            lines.append(f"  Power note: {note}")
        lines.append("")
        lines.append(f"  {'net':<6} {'kind':<7} {'drop mV':>8} {'% supply':>9}  {'layer':<6} {'x um':>9} {'y um':>9}  worst pin")
        for net in data["nets"]:
            worst = net["worst"]
            pin = f"{worst[0]}/{worst[1]}".replace("\\", "")
            lines.append(f"  {net['net']:<6} {net['kind']:<7} {1e3 * net['drop']:>8.3f} {100 * net['drop'] / data['volts']:>9.3f}  "
                         f"{worst[2]:<6} {float(worst[3]):>9.3f} {float(worst[4]):>9.3f}  {pin}")
        for net in data["nets"]:
            lines.append(f"  Sign-off's item drop/{net['net']}: {net['item'].get('status')}, {net['item'].get('text')}")
        for net in data["nets"]:
            lines += ["", f"  The {TOP_SEGMENTS} segments of {net['net']} that carry the most current, of {net['segment_count']}"
                      " (ASAP7 gives no current limit, so none is judged)"]
            lines.append(f"  {'mA':>8}  {'kind':<4} {'layers':<8} {'from x, y um':>20} {'to x, y um':>20}")
            for current, first, second, ends in net["segments"]:
                kind = "wire" if first == second else "via"
                layers = first if first == second else f"{first}-{second}"
                lines.append(f"  {1e3 * current:>8.4f}  {kind:<4} {layers:<8} {ends[0]:>9.3f}, {ends[1]:>8.3f} "
                             f"{ends[2]:>9.3f}, {ends[3]:>8.3f}")
    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", metavar="NAME=FOLDER",
                        help="a level and its sign-off output (default: engine and encoder under build/signoff)")
    parser.add_argument("--out", default="build/ir/ir_report.txt")
    args = parser.parse_args()
    pairs = args.level or ["engine=build/signoff/engine", "encoder=build/signoff/encoder"]
    try:
        levels = []
        for pair in pairs:
            if "=" not in pair:
                raise ReportError(f"--level {pair}: give NAME=FOLDER")
            level, folder = pair.split("=", 1)
            progress(f"{level}: reading {folder}")
            levels.append(read_level(level, folder))
        write_report(levels, args.out)
    except (ReportError, OSError, json.JSONDecodeError) as error:
        print(f"ir_report: FAIL: {error}", file=sys.stderr)
        return 1
    progress(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
