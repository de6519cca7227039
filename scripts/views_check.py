#!/usr/bin/env python3
# ============================================================================
# views_check.py  Timing models against flat timing, port by port
# ============================================================================

import argparse
import csv
import os
import re
import sys

# Port groups by interface, first match wins
GROUPS = [
    ("tile", "Tile descriptors", r"^tile_"),
    ("axi_ar", "AXI4 AR channel", r"^axi_ar"),
    ("axi_r", "AXI4 R channel", r"^axi_r"),
    ("tri", "Triangle port and credits", r"^tri_"),
    ("csr", "AXI4-Lite registers", r"^csr_"),
]

# Ports outside the budgets, with the reason they are not judged and
# whether their slacks are listed
UNJUDGED = [
    ("clock", r"^(core_clk|reg_clk)$", "clock pins, no port budget", False),
    ("reset", r"^(core_rst_n|reg_rst_n)$",
     "bounded by a maximum delay without clock latency, which a model cannot carry", True),
    ("scan", r"^scan_", "held or cut in functional mode", False),
]

CHECKS = [("setup", "setup_ps"), ("hold", "hold_ps")]

# Slacks beyond this are the timer's mark for no path
NO_PATH_PS = 1e6


def group_of(port):
    for key, _, pattern in GROUPS:
        if re.match(pattern, port):
            return key
    for key, pattern, _, _ in UNJUDGED:
        if re.match(pattern, port):
            return key
    return None


# ----------------------------------------------------------------------------
# One-instance top
# ----------------------------------------------------------------------------

def write_top(netlist, module, path):
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{re.escape(module)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", line)
            if match:
                ports.append((match.group(1), match.group(2) or "", match.group(3)))
            elif re.match(r"\s*(wire|endmodule)\b|\s*\w+\s+\\?\S+\s*\(", line):
                break
    if not ports:
        sys.exit(f"views_check: no ports of module {module} in {netlist}")

    names = [name for _, _, name in ports]
    lines = [f"module {module}_top ({', '.join(names)});"]
    lines += ["  " + " ".join(filter(None, declaration)) + ";" for declaration in ports]
    lines.append(f"  {module} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{path}: {len(ports)} ports")


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def read_slacks(path):
    if not os.path.exists(path):
        sys.exit(f"views_check: no slack list {path}")
    insertion = {}
    rows = {}
    with open(path) as handle:
        lines = [line for line in handle if line.strip()]
    for line in lines:
        if line.startswith("#"):
            fields = line.split()
            if len(fields) != 5 or fields[1] != "insertion":
                sys.exit(f"views_check: {path}: unread line: {line.strip()}")
            insertion[fields[2]] = (float(fields[3]), float(fields[4]))
    body = [line for line in lines if not line.startswith("#")]
    reader = csv.DictReader(body, delimiter="\t")
    if reader.fieldnames != ["port", "direction", "setup_ps", "hold_ps"]:
        sys.exit(f"views_check: {path}: unexpected header {reader.fieldnames}")
    for row in reader:
        values = {}
        for _, column in CHECKS:
            try:
                value = float(row[column])
            except (TypeError, ValueError):
                sys.exit(f"views_check: {path}: unread slack {row[column]!r} of {row['port']}")
            values[column] = None if abs(value) >= NO_PATH_PS else value
        rows[row["port"]] = (row["direction"], values)
    if not rows:
        sys.exit(f"views_check: {path}: no ports")
    return insertion, rows


def compare(folder, corners, tolerance, pessimism):
    failures = []
    table = {}
    notes = []
    for corner in corners:
        _, flat = read_slacks(os.path.join(folder, f"flat_{corner}.tsv"))
        insertion, model = read_slacks(os.path.join(folder, f"model_{corner}.tsv"))
        for clock, (early, late) in sorted(insertion.items()):
            print(f"{corner:8} model insertion of {clock}: early {early:.1f} ps, late {late:.1f} ps")

        if set(flat) != set(model):
            missing = sorted(set(flat) ^ set(model))
            failures.append(f"{corner}: ports differ between the block and the model, first {missing[0]}")
            continue

        for port in sorted(flat):
            group = group_of(port)
            if group is None:
                failures.append(f"{corner}: port {port} is in no group")
                continue
            for check, column in CHECKS:
                flat_slack = flat[port][1][column]
                model_slack = model[port][1][column]
                entry = table.setdefault((group, corner, check), {"paths": 0, "worst": None, "flat": None, "failed": []})
                if flat_slack is None and model_slack is None:
                    continue
                if flat_slack is None or model_slack is None:
                    side = "model" if flat_slack is None else "block"
                    failures.append(f"{corner} {check}: {port} has a path in the {side} only")
                    continue
                entry["paths"] += 1
                difference = model_slack - flat_slack
                if difference > tolerance or difference < -pessimism:
                    entry["failed"].append(difference)
                if entry["worst"] is None or abs(difference) > abs(entry["worst"][0]):
                    entry["worst"] = (difference, port, flat_slack, model_slack)
                if entry["flat"] is None or flat_slack < entry["flat"]:
                    entry["flat"] = flat_slack

    # Largest difference by interface
    print()
    print(f"Largest difference, model minus block, in ps (at most {tolerance:g} ps more slack, "
          f"{pessimism:g} ps less)")
    header = f"{'interface':28}" + "".join(f"{corner + ' ' + check:>15}" for corner in corners for check, _ in CHECKS)
    print(header)
    for key, title, _ in GROUPS:
        cells = []
        for corner in corners:
            for check, _ in CHECKS:
                entry = table.get((key, corner, check))
                if entry is None or entry["paths"] == 0:
                    cells.append(f"{'no path':>15}")
                    failures.append(f"{corner} {check}: no path at the {title.lower()} ports")
                    continue
                difference, port, flat_slack, model_slack = entry["worst"]
                cells.append(f"{difference:>15.1f}")
                if entry["failed"]:
                    failures.append(f"{corner} {check}: {len(entry['failed'])} {title.lower()} ports outside "
                                    f"the tolerance, the largest {port} by {difference:+.1f} ps "
                                    f"(block {flat_slack:.1f}, model {model_slack:.1f})")
        print(f"{title:28}" + "".join(cells))

    # Worst port of each group
    print()
    print("Port of the largest difference")
    for key, title, _ in GROUPS:
        for corner in corners:
            for check, _ in CHECKS:
                entry = table.get((key, corner, check))
                if entry and entry["worst"]:
                    difference, port, flat_slack, model_slack = entry["worst"]
                    print(f"{title:28}{corner:>8} {check:6}{port:>20}  block {flat_slack:8.1f}  "
                          f"model {model_slack:8.1f}  ports {entry['paths']:4}  worst block slack {entry['flat']:7.1f}")

    # Ports left out
    print()
    for key, _, reason, listed in UNJUDGED:
        for corner in corners:
            for check, _ in CHECKS:
                entry = table.get((key, corner, check))
                if listed and entry and entry["worst"]:
                    difference, port, flat_slack, model_slack = entry["worst"]
                    notes.append(f"{key} {corner} {check}: {port} block {flat_slack:.1f}, model {model_slack:.1f}")
        print(f"not judged: {key} ports, {reason}")
    for note in notes:
        print(f"  {note}")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"VIEWS CHECK {verdict} ({len(failures)} failures, tolerance +{tolerance:g} and -{pessimism:g} ps)")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    top = commands.add_parser("top")
    top.add_argument("--netlist", required=True)
    top.add_argument("--module", required=True)
    top.add_argument("--out", required=True)
    judge = commands.add_parser("compare")
    judge.add_argument("--dir", required=True)
    judge.add_argument("--corners", nargs="+", required=True)
    judge.add_argument("--tolerance", type=float, required=True, help="most slack the model may add")
    judge.add_argument("--pessimism", type=float, required=True, help="most slack the model may take away")
    arguments = parser.parse_args()

    if arguments.command == "top":
        write_top(arguments.netlist, arguments.module, arguments.out)
        return 0
    return 0 if compare(arguments.dir, arguments.corners, arguments.tolerance, arguments.pessimism) else 1


if __name__ == "__main__":
    sys.exit(main())
