#!/usr/bin/env python3
# ============================================================================
# power_split.py  Tables of cell power by class, unit and stitch
# ============================================================================

"""Sums the per-instance power that power_split.tcl writes, for two runs,
into three tables: cell classes along the clock tree, with hold cells and
port buffers in rows of their own; the switching that the scan stitch nets
cause in functional mode, an estimate that is part of the first table's
figures; and the registers and logic of each unit of the RTL."""

import argparse
import collections
import re
import sys

CLASSES = [
    "Clock tree from the ports to the root gates",
    "Clock buffers between root and synthesized gates",
    "Synthesized clock gates",
    "Registers on a root gate without a gate",
    "Clock buffers behind the synthesized gates",
    "Registers behind the synthesized gates",
    "Free-running registers, gates and buffers",
    "Hold cells on functional paths",
    "Hold cells on scan stitches",
    "Output port buffers",
    "Input port buffers",
    "Timing repair buffers",
    "Logic",
]

PORTS = ("core_clk", "reg_clk")


def fail(message):
    sys.exit(f"power_split: {message}")


def class_of(name, kind, domain, stitch_buffers):
    """Row of the class table for one instance"""
    gated = domain.endswith("/gated")
    root = domain.split("/")[0]
    if kind == "logic":
        if name.startswith("hold"):
            return CLASSES[8] if name in stitch_buffers else CLASSES[7]
        if name.startswith("output"):
            return CLASSES[9]
        if name.startswith("input"):
            return CLASSES[10]
        if re.match(r"^(rebuffer|remap|split|load_slew|max_cap|wire)\d", name):
            return CLASSES[11]
        return CLASSES[12]
    if root in PORTS:
        if kind in ("clock_buffer", "root_gate") and not gated:
            return CLASSES[0]
        return CLASSES[6]
    if kind == "clock_buffer":
        return CLASSES[4] if gated else CLASSES[1]
    if kind == "gate":
        return CLASSES[2]
    if kind == "register":
        return CLASSES[5] if gated else CLASSES[3]
    fail(f"instance {name} of class {kind} in domain {domain} has no row")


def mst_length(points):
    """Rectilinear minimum spanning tree length over a few points"""
    if len(points) < 2:
        return 0.0
    inside = {0}
    best = {k: abs(points[k][0] - points[0][0]) + abs(points[k][1] - points[0][1])
            for k in range(1, len(points))}
    total = 0.0
    while best:
        k = min(best, key=best.get)
        total += best.pop(k)
        inside.add(k)
        for j in best:
            distance = abs(points[j][0] - points[k][0]) + abs(points[j][1] - points[k][1])
            if distance < best[j]:
                best[j] = distance
    return total


def read_stitch(path):
    """Stitch nets: {driver: (share, stitch_um)} and the set of stitch buffers"""
    shares = {}
    buffers = set()
    length = 0.0
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["net", "driver", "total_f", "wire_f", "buffers", "pins"]:
            fail(f"{path} has an unknown header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number} has {len(fields)} fields, 6 expected")
            net, driver, total, wire, chain, pins = fields
            try:
                total = float(total)
                wire = float(wire)
                pins = [pin.split(",") for pin in pins.split(" ")]
                pins = [(role, float(x), float(y), float(cap)) for role, x, y, cap in pins]
            except ValueError:
                fail(f"{path} line {number} does not parse")
            if chain:
                buffers.update(chain.split(","))
            functional = [(x, y) for role, x, y, _ in pins if role != "si"]
            every = [(x, y) for _, x, y, _ in pins]
            span = mst_length(every)
            stitch_um = span - mst_length(functional)
            stitch_pins = sum(cap for role, _, _, cap in pins if role == "si")
            stitch_wire = wire * stitch_um / span if span > 0 else 0.0
            share = (stitch_pins + stitch_wire) / total if total > 0 else 0.0
            length += stitch_um
            shares[driver] = (min(share, 1.0), stitch_um, stitch_pins, stitch_wire)
    return shares, buffers, length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("split", help="table written by power_split.tcl")
    parser.add_argument("--stitch", required=True, help="stitch nets written by power_split.tcl")
    parser.add_argument("--runs", nargs=2, required=True, metavar=("RUN", "REFERENCE"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    shares, stitch_buffers, stitch_um = read_stitch(args.stitch)
    if not shares:
        fail(f"{args.stitch} lists no stitch net")

    classes = collections.defaultdict(float)
    units = collections.defaultdict(float)
    stitch = collections.defaultdict(float)
    trees = collections.defaultdict(float)
    count = collections.Counter()
    seen = set()
    with open(args.split) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["run", "instance", "class", "domain", "unit", "source", "internal_w",
                      "switching_w", "leakage_w", "total_w"]:
            fail(f"{args.split} has an unknown header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 10:
                fail(f"line {number} has {len(fields)} fields, 10 expected")
            run, name, kind, domain, unit, source = fields[:6]
            try:
                switching, total = float(fields[7]) * 1e3, float(fields[9]) * 1e3
            except ValueError:
                fail(f"line {number} has no power figure")
            seen.add(run)
            if kind == "macro":
                continue
            name = name.replace("\\", "")
            domain = domain.replace("\\", "")
            source = source.replace("\\", "")
            row = class_of(name, kind, domain, stitch_buffers)
            classes[(run, row)] += total
            classes[(run, "Standard cells")] += total
            if kind in ("register", "logic"):
                part = {"register": "registers", "Timing repair buffers": "repair buffers"}.get(
                    kind if kind == "register" else row, "logic")
                units[(run, unit, part)] += total
                if run == args.runs[1]:
                    count[(unit, part)] += 1
            if row == CLASSES[11]:
                trees[(run, source)] += total
                if run == args.runs[1]:
                    count[("tree", source)] += 1
            if run == args.runs[1]:
                count[row] += 1
                count["Standard cells"] += 1
            if name in shares:
                stitch[(run, "switching")] += switching * shares[name][0]
            if name in stitch_buffers:
                stitch[(run, "buffers")] += total
    for run in args.runs:
        if run not in seen:
            fail(f"no instance of run {run} in {args.split}")

    run, reference = args.runs
    head = f"{'cells':>7s} {run + ' mW':>12s} {reference + ' mW':>12s} {'ratio':>6s}"

    def line(label, cells, first, second):
        ratio = f"{first / second:6.2f}" if second > 0 else f"{'-':>6s}"
        return f"{label:52s} {cells:7d} {first:12.3f} {second:12.3f} {ratio}\n"

    with open(args.out, "w") as out:
        out.write(f"{'class':52s} {head}\n")
        for row in CLASSES + ["Standard cells"]:
            out.write(line(row, count[row], classes[(run, row)], classes[(reference, row)]))

        out.write(f"\n{'scan stitch in functional mode (estimate)':52s} {head}\n")
        out.write(line("Switching of stitch wire and scan inputs", len(shares),
                       stitch[(run, "switching")], stitch[(reference, "switching")]))
        out.write(line("Hold cells on scan stitches", len(stitch_buffers),
                       stitch[(run, "buffers")], stitch[(reference, "buffers")]))
        pins = sum(value[2] for value in shares.values()) * 1e12
        wire = sum(value[3] for value in shares.values()) * 1e12
        out.write(f"stitch wire {stitch_um:.0f} um (spanning tree), {wire:.2f} pF of wire and "
                  f"{pins:.2f} pF of scan inputs\n")

        out.write(f"\n{'unit (logic by the registers it feeds)':52s} {head}\n")
        parts = ("registers", "logic", "repair buffers")
        names = sorted({key[1] for key in units}, key=lambda unit: -sum(
            units[(run, unit, part)] for part in parts))
        for unit in names:
            for part in parts:
                if count[(unit, part)]:
                    out.write(line(f"{unit:28s} {part}", count[(unit, part)],
                                   units[(run, unit, part)], units[(reference, unit, part)]))

        out.write(f"\n{'repair buffer trees by driver, largest 20':52s} {head}\n")
        sources = sorted({key[1] for key in trees}, key=lambda source: -trees[(run, source)])
        for source in sources[:20]:
            out.write(line(source[:52], count[("tree", source)], trees[(run, source)],
                           trees[(reference, source)]))


if __name__ == "__main__":
    main()
