#!/usr/bin/env python3
# ============================================================================
# check_slvt.py  SLVT share of the standard cells
# ============================================================================

import argparse
import collections
import hashlib
import os
import re
import sys

import netlist

LIMIT_PCT = 32.0

# Cells without logic, which the share leaves out
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")


def masters_of_def(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return masters
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters.append(match.group(2))
    raise ValueError(f"{path}: no complete COMPONENTS section")


def masters_of_netlist(path):
    return [instance.cell for instance in netlist.Netlist(path).instances.values()]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="routed netlist (.v) or placed DEF (.def)")
    parser.add_argument("--figures", help="file for the measured figure")
    args = parser.parse_args()

    if args.design.endswith(".def"):
        masters = masters_of_def(args.design)
    else:
        masters = masters_of_netlist(args.design)

    # Share of the logic cells
    by_threshold = collections.Counter()
    physical = 0
    other = collections.Counter()
    for master in masters:
        threshold = netlist.cell_threshold(master)
        if threshold is None:
            other[master] += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            by_threshold[threshold] += 1
    unknown = [name for name in other if not name.startswith(("fakeram", "fakeregfile"))]
    if unknown:
        print(f"check-slvt  FAIL  cells of no known kit threshold: {', '.join(sorted(unknown)[:5])}")
        return 1
    total = sum(by_threshold.values())
    if total == 0:
        print(f"check-slvt  FAIL  no standard cells read from {args.design}")
        return 1
    share = 100.0 * by_threshold["SL"] / total

    print(f"check-slvt  {args.design} (SHA-256 {digest(args.design)})")
    print(f"{'threshold':<10} {'cells':>8} {'share':>8}")
    for threshold in ("SL", "L", "R", "SRAM"):
        count = by_threshold[threshold]
        print(f"{threshold:<10} {count:>8} {100.0 * count / total:>7.2f}%")
    print(f"{'all':<10} {total:>8}")
    print(f"left out: {physical} physical cells, {sum(other.values())} macros")

    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"check-slvt  {verdict}  SLVT {share:.2f}% of {total} standard cells, limit {LIMIT_PCT:.0f}%")
    if args.figures:
        with open(args.figures, "w") as handle:
            handle.write(f"check_slvt {verdict} {share:.2f}% SLVT of {total} standard cells, "
                         f"limit {LIMIT_PCT:.0f}%, {os.path.basename(args.design)} {digest(args.design)}\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"check-slvt  FAIL  {error}")
        sys.exit(1)
