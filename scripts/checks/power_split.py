#!/usr/bin/env python3
# ============================================================================
# power_split.py  Table of cell power by clock domain and class
# ============================================================================

"""Sums the per-instance power that power_split.tcl writes into one row for
each clock domain and class, for two runs, and gives the ratio of the
first run to the second. A domain is a clock port or a root clock gate of
the RTL, and "behind gates" is the part of it behind synthesized gates."""

import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("split", help="table written by power_split.tcl")
    parser.add_argument("--runs", nargs=2, required=True, metavar=("RUN", "REFERENCE"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    power = collections.defaultdict(float)
    count = collections.Counter()
    seen = set()
    with open(args.split) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["run", "instance", "class", "domain", "total_w"]:
            sys.exit(f"power_split: {args.split} has an unknown header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"power_split: line {number} has {len(fields)} fields, 5 expected")
            run, _, kind, domain, total = fields
            try:
                watts = float(total)
            except ValueError:
                sys.exit(f"power_split: line {number} has no power figure")
            domain = domain.replace("\\", "")
            if kind in ("logic", "macro"):
                domain = "-"
            part = "behind gates" if domain.endswith("/gated") else "root"
            domain = domain.split("/")[0]
            key = (domain, kind, part)
            power[(run, key)] += watts * 1e3
            if run == args.runs[1]:
                count[key] += 1
            seen.add(run)
    for run in args.runs:
        if run not in seen:
            sys.exit(f"power_split: no instance of run {run} in {args.split}")

    keys = sorted({key for (_, key) in power}, key=lambda key: -power[(args.runs[0], key)])
    run, reference = args.runs
    totals = {run: 0.0, reference: 0.0}
    with open(args.out, "w") as out:
        out.write(f"{'domain':24s} {'class':13s} {'part':13s} {'cells':>7s} "
                  f"{run + ' mW':>12s} {reference + ' mW':>12s} {'ratio':>6s}\n")
        for key in keys:
            if key[1] == "macro":
                continue
            first = power[(run, key)]
            second = power[(reference, key)]
            totals[run] += first
            totals[reference] += second
            ratio = f"{first / second:6.2f}" if second > 0 else f"{'-':>6s}"
            out.write(f"{key[0]:24s} {key[1]:13s} {key[2]:13s} {count[key]:7d} "
                      f"{first:12.3f} {second:12.3f} {ratio}\n")
        out.write(f"{'standard cells':52s} {'':7s} {totals[run]:12.3f} {totals[reference]:12.3f} "
                  f"{totals[run] / totals[reference]:6.2f}\n")


if __name__ == "__main__":
    main()
