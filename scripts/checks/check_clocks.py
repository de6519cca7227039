#!/usr/bin/env python3
# ============================================================================
# check_clocks.py  Insertion delay and skew of the routed clock trees
# ============================================================================

import argparse
import os
import re
import sys

import netlist

CLOCKS = ("core_clk", "reg_clk")
ROW = re.compile(r"^(\w+)\s+(.+?)\s+(\d+)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)$")
# The report's sections on the tree's cells and on the buffer levels behind
# each root gate, which the check reads and prints but does not judge
TREE_TITLE = "tree  buffers and inverters on the clock nets, by master"
TREE_ROW = re.compile(r"^tree  (\w+)\s+(\d+)\s+(\d+\.\d\d) um2$")
TREE_ALL = re.compile(r"^tree  all\s+(\d+)\s+(\d+\.\d\d) um2, in (\d+) masters, with (\d+) clock gates$")
LEVELS_TITLE = re.compile(r"^levels  root gate\s+sinks\s+min\s+mean\s+max$")
LEVELS_ROW = re.compile(r"^levels  (\S+)\s+(\d+)\s+(\d+)\s+(\d+\.\d)\s+(\d+)$")
MACRO_CLOCK_PINS = {"fakeram": ("clk",), "fakeregfile": ("rclk", "wclk")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="clock report of the routed design")
    parser.add_argument("--database", required=True, help="routed database that the report must not predate")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--figures")
    args = parser.parse_args()

    if os.path.getmtime(args.report) < os.path.getmtime(args.database):
        raise ValueError(f"{args.report} is older than {args.database}")

    # Macro clock pins that the report must hold
    design = netlist.Netlist(args.netlist)
    macro_pins = 0
    for instance in design.instances.values():
        for prefix, pins in MACRO_CLOCK_PINS.items():
            if instance.cell.startswith(prefix):
                macro_pins += len([pin for pin in pins if pin in instance.pins])

    rows = []
    title = None
    tree = None
    levels = []
    with open(args.report) as handle:
        for line in handle:
            line = line.rstrip()
            if not line:
                continue
            if line == TREE_TITLE or TREE_ROW.match(line) or LEVELS_TITLE.match(line):
                continue
            match = TREE_ALL.match(line)
            if match:
                tree = line[len("tree  all"):].strip()
                continue
            match = LEVELS_ROW.match(line)
            if match:
                levels.append(f"{match.group(1)} {match.group(3)} to {match.group(5)}")
                continue
            if line.startswith("clock "):
                title = title or line
                continue
            if line.startswith("balance "):
                rows.append(("balance", line, None))
                continue
            match = ROW.match(line)
            if not match:
                raise ValueError(f"{args.report}: unread line: {line}")
            clock, group, pins = match.group(1), match.group(2), int(match.group(3))
            low, mean, high, spread = (float(match.group(i)) for i in range(4, 8))
            rows.append((clock, group, (pins, low, mean, high, spread)))
    if title is None or "extracted wires" not in title:
        raise ValueError(f"{args.report}: not a report on extracted wires")

    totals = {row[0]: row[2] for row in rows if row[1] == "all"}
    problems = [f"no row for all sinks of {clock}" for clock in CLOCKS if clock not in totals]
    macros = {}
    for clock, group, values in rows:
        if values and group.endswith(" macros"):
            pins, low, mean, high, spread = values
            entry = macros.setdefault(clock, [0, low, high])
            entry[0] += pins
            entry[1] = min(entry[1], low)
            entry[2] = max(entry[2], high)
    reported = sum(entry[0] for entry in macros.values())
    if reported != macro_pins:
        problems.append(f"{reported} macro clock pins in the report, {macro_pins} in the netlist")

    print(f"check-clocks  {args.report}")
    print(f"{'clock':<9} {'sinks':>6} {'min ps':>8} {'mean ps':>8} {'max ps':>8} {'skew ps':>8} "
          f"{'macro pins':>11} {'macro min':>10} {'macro max':>10}")
    for clock in CLOCKS:
        if clock not in totals:
            continue
        pins, low, mean, high, spread = totals[clock]
        count, macro_low, macro_high = macros.get(clock, [0, float("nan"), float("nan")])
        print(f"{clock:<9} {pins:>6} {low:>8.1f} {mean:>8.1f} {high:>8.1f} {spread:>8.1f} "
              f"{count:>11} {macro_low:>10.1f} {macro_high:>10.1f}")
    for clock, line, values in rows:
        if clock == "balance":
            print(line)
    print(f"tree     {tree if tree else 'no tree section in the report'}")
    for entry in levels:
        print(f"levels   {entry} buffers")

    verdict = "PASS" if not problems else "FAIL"
    for problem in problems:
        print(f"  {problem}")
    summary = ", ".join(f"{clock} insertion {totals[clock][2]:.0f} ps mean, skew {totals[clock][4]:.0f} ps"
                        for clock in CLOCKS if clock in totals)
    print(f"check-clocks  {verdict}  {summary}, {reported} macro clock pins")
    if args.figures:
        with open(args.figures, "w") as handle:
            handle.write(f"check_clocks {verdict} {summary}, {reported} of {macro_pins} macro clock pins, "
                         f"{args.report}\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"check-clocks  FAIL  {error}")
        sys.exit(1)
