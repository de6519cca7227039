#!/usr/bin/env python3
# ============================================================================
# pending_rows.py  Pending rows for the checks that missed
# ============================================================================

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="folder of the checks' figure files")
    parser.add_argument("--out", required=True)
    parser.add_argument("checks", nargs="+")
    args = parser.parse_args()

    # A check without its figure file could not run, and is a miss too
    rows = []
    for check in args.checks:
        path = os.path.join(args.figures, f"{check}.txt")
        key = check.replace("-", "_")
        if not os.path.exists(path):
            rows.append((key, f"the check did not run to a verdict (make {check})"))
            continue
        with open(path) as handle:
            lines = [line.split(None, 2) for line in handle if line.strip()]
        if not lines:
            rows.append((key, f"the check wrote no figure (make {check})"))
        for words in lines:
            if len(words) != 3 or words[1] not in ("PASS", "FAIL"):
                rows.append((key, f"unread figure line in {path}"))
            elif words[1] == "FAIL":
                rows.append((words[0], words[2].strip()))

    width = max([len(key) for key, _ in rows] + [24])
    with open(args.out, "w") as handle:
        for key, text in rows:
            handle.write(f"{key:<{width}}  {text}\n")
    print(f"pending rows: {len(rows)} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
