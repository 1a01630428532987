#!/usr/bin/env python3
# Stage restarts by input content

import glob
import hashlib
import json
import os
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The first flow stage that reads each input; a change reruns the flow from there
STAGES = [
    (1, ["rtl/common/*", "rtl/{level}/*", "rtl/{rtl_top}", "constraints/{level}*", "flow/common/settings.mk", "flow/common/synth.tcl",
         "flow/{level}/config.mk"]),
    (2, ["flow/common/scan_swap.tcl", "flow/{level}/macros.tcl", "flow/{level}/pins.tcl",
         "flow/{level}/pdn.tcl"]),
    (3, ["flow/common/scan_stitch.tcl", "flow/{level}/scan_stitch.tcl", "flow/common/port_buffers.tcl",
         "flow/common/global_connect.tcl"]),
    (4, ["flow/common/cts_pre.tcl", "flow/common/cts_post.tcl", "flow/common/clock_gates.tcl",
         "flow/common/clock_balance.tcl", "flow/common/test_nets.tcl", "{trunk}"]),
    (5, ["flow/{level}/grt_pre.tcl"]),
    (6, ["flow/{level}/final_rc.tcl"]),
]


def digest(paths):
    sha = hashlib.sha256()
    for path in sorted(paths):
        sha.update(os.path.relpath(path, ROOT).encode())
        with open(path, "rb") as handle:
            sha.update(handle.read())
    return sha.hexdigest()


# The top is placed against the engine's outline and pins, and its placement repair (the slew limit
# at the engine pins), tree, balancing and later repairs follow the engine's timing views
VIEWS = {"encoder": {1: ["build/flow/engine/results/asap7/engine/base/engine.lef"],
                     3: ["build/flow/engine/results/asap7/engine/base/engine_*.lib"]}}


def stage_digests(level):
    digests = {}
    for stage, patterns in STAGES:
        patterns = patterns + VIEWS.get(level, {}).get(stage, [])
        paths = []
        for pattern in patterns:
            top = level == "encoder"
            names = {"level": level, "trunk": "flow/common/clock_trunk.tcl" if top else "",
                     "rtl_top": "top/*" if top else ""}
            if not pattern.format(**names) or pattern.format(**names) == "rtl/":
                continue
            full = os.path.join(ROOT, pattern.format(**names))
            paths += [path for path in glob.glob(full, recursive=True) if os.path.isfile(path)]
        digests[str(stage)] = digest(paths)
    return digests


# Remove a level's results from the first stage whose inputs changed, so that make reruns it and
# every later stage. Results without a record are rebuilt whole.
def main():
    level = sys.argv[1]
    work = os.path.join(ROOT, "build", "flow", level)
    record_path = os.path.join(work, "stage_inputs.json")
    results = os.path.join(work, "results", "asap7", level, "base")
    current = stage_digests(level)
    record = {}
    if os.path.exists(record_path):
        with open(record_path) as handle:
            record = json.load(handle)
    changed = [int(stage) for stage, value in current.items() if record.get(stage) != value]
    if not os.path.isdir(results):
        print(f"stage_inputs: {level} has no results yet")
    elif changed:
        first = min(changed)
        removed = 0
        for name in sorted(os.listdir(results)):
            if name[:1].isdigit() and int(name[0]) >= first:
                os.remove(os.path.join(results, name))
                removed += 1
        print(f"stage_inputs: {level} inputs of stage {first} changed, {removed} results removed")
    else:
        print(f"stage_inputs: {level} inputs unchanged")
    # Make decides by dates: the results kept are dated now, in their order, so that an input
    # written again with the same content (such as the engine's views, which every make signoff
    # writes) does not rerun them. Without this, a run whose inputs were all unchanged rebuilt the
    # top from synthesis, because the engine's views were newer than its results.
    # The flow's logs, reports and objects are targets and prerequisites too (the final report's log
    # stands between the filled layout and 6_final.*), so all of them keep their order.
    if os.path.isdir(results):
        kept = []
        for kind in ("results", "logs", "reports", "objects"):
            for base, _, names in os.walk(os.path.join(work, kind, "asap7", level, "base")):
                for name in names:
                    path = os.path.join(base, name)
                    if not os.path.islink(path):
                        kept.append((os.stat(path).st_mtime, path))
        kept.sort()
        now = time.time()
        for index, (_, path) in enumerate(kept):
            stamp = now + index * 0.001
            os.utime(path, (stamp, stamp))
        print(f"stage_inputs: {level} {len(kept)} kept files dated now, in their order")
    os.makedirs(work, exist_ok=True)
    with open(record_path, "w") as handle:
        json.dump(current, handle, indent=1, sort_keys=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
