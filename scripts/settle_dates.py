#!/usr/bin/env python3
# Content-based dates for the flow's inputs

import hashlib
import json
import os
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RECORD = os.path.join(ROOT, "build", "input_dates.json")
FOLDERS = ["rtl", "flow", "constraints", "scripts", "tb/macros"]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


# Make and ORFS decide by dates, and a fresh checkout dates every file now. An input whose content
# matches the record under build/ gets its recorded date back, so only changed content rebuilds.
def main():
    record = {}
    if os.path.exists(RECORD):
        with open(RECORD) as handle:
            record = json.load(handle)
    now = time.time()
    changed = 0
    kept = 0
    for folder in FOLDERS:
        for base, _, names in os.walk(os.path.join(ROOT, folder)):
            for name in sorted(names):
                path = os.path.join(base, name)
                key = os.path.relpath(path, ROOT)
                content = digest(path)
                entry = record.get(key)
                if entry and entry["sha256"] == content:
                    os.utime(path, (entry["mtime"], entry["mtime"]))
                    kept += 1
                else:
                    mtime = os.stat(path).st_mtime if entry is None else now
                    record[key] = {"sha256": content, "mtime": mtime}
                    changed += 1
    os.makedirs(os.path.dirname(RECORD), exist_ok=True)
    with open(RECORD, "w") as handle:
        json.dump(record, handle, indent=1, sort_keys=True)
    print(f"settle_dates: {kept} inputs unchanged, {changed} new or changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
