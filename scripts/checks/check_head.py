#!/usr/bin/env python3
# ============================================================================
# check_head.py  Window head to tri_valid, from the bench's peak run
# ============================================================================

import argparse
import glob
import hashlib
import json
import os
import sys

import runlog

LIMIT_CYCLES = 8
FIGURE = "head_to_valid_cycles"
PEAK_LOG = os.path.join("bench", "run.test=peak.log")


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def newest_current_run(build, sources):
    """Newest sign-off run whose bench ran on exactly these sources."""
    hashes = {path: digest(path) for path in sources}
    runs = []
    stale = 0
    for report in glob.glob(os.path.join(build, "**", "report.json"), recursive=True):
        log = os.path.join(os.path.dirname(report), PEAK_LOG)
        if not os.path.exists(log):
            continue
        with open(report) as handle:
            inputs = json.load(handle).get("inputs", {})
        if all(inputs.get(path) == value for path, value in hashes.items()):
            runs.append((os.path.getmtime(log), log))
        else:
            stale += 1
    if not runs:
        raise ValueError(f"no sign-off bench run under {build} ran on the current sources "
                         f"({stale} ran on others)")
    return max(runs)[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="build folder that holds the sign-off runs")
    parser.add_argument("--sources", nargs="+", required=True, help="RTL and bench files of the run")
    parser.add_argument("--log", help="peak run log to read instead of the newest current one")
    parser.add_argument("--figures")
    args = parser.parse_args()

    log = args.log or newest_current_run(args.build, args.sources)
    figures = runlog.figures(log)
    if FIGURE not in figures:
        raise ValueError(f"{log}: no FIGURE {FIGURE}")
    cycles = figures[FIGURE]
    status = runlog.verdict(log) or "no verdict"
    verdict = "PASS" if cycles <= LIMIT_CYCLES else "FAIL"
    print(f"check-head  {log} ({status})")
    print(f"check-head  {verdict}  window head to tri_valid {cycles} cycles at most, limit {LIMIT_CYCLES}")
    if args.figures:
        with open(args.figures, "w") as handle:
            handle.write(f"check_head {verdict} {cycles} cycles from the window head to tri_valid, "
                         f"limit {LIMIT_CYCLES}, {log}\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"check-head  FAIL  {error}")
        sys.exit(1)
