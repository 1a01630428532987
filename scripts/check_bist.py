#!/usr/bin/env python3
"""BIST cycle count from the benches' logs"""

import argparse
import glob
import os
import re
import sys

# Lines that the benches print at the end of each BIST run
FIGURES = {
    "engine": re.compile(r"BIST busy for (\d+) cycles"),
    "encoder": re.compile(r"BIST idle (\d+) cycles after the start request"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", default="build/signoff/engine/bench",
                        help="folder of the engine bench's logs")
    parser.add_argument("--encoder", default="build/signoff/encoder/bench",
                        help="folder of the encoder bench's logs")
    parser.add_argument("--limit", type=int, default=int(os.environ.get("CHECK_BIST_MAX", "20000")),
                        help="most cycles a BIST run may take")
    arguments = parser.parse_args()

    failures = 0
    for level, folder in (("engine", arguments.engine), ("encoder", arguments.encoder)):
        logs = sorted(glob.glob(os.path.join(folder, "run.test=bist*.log")))
        print(f"{level}: {len(logs)} BIST logs in {folder}")
        counts = []
        for log in logs:
            with open(log, encoding="utf-8", errors="replace") as handle:
                found = [int(match.group(1)) for match in map(FIGURES[level].search, handle) if match]
            print(f"      {os.path.basename(log)}: {found if found else 'no figure'}")
            if not found:
                print(f"FAIL  {level}: no BIST cycle count in {log}")
                failures += 1
            counts.extend(found)
        if not counts:
            print(f"FAIL  {level}: no BIST cycle count found")
            failures += 1
            continue
        longest = max(counts)
        verdict = "PASS" if longest <= arguments.limit else "FAIL"
        print(f"{verdict}  {level}: longest BIST run {longest} cycles of {len(counts)} runs, at most {arguments.limit}")
        if verdict == "FAIL":
            failures += 1

    if failures:
        print(f"check_bist: {failures} checks failed")
        return 1
    print("check_bist: every check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
