#!/usr/bin/env python3
# ============================================================================
# ir_map.py  Static IR drop map of both supply rails
# ============================================================================

"""Draws the drop of every cell supply pin from a voltage list of the drop
analysis (columns Instance, Terminal, Layer, X location, Y location,
Voltage) as a picture of the die, one panel a rail, and writes the worst
and mean drop of each rail beside it. The picture is a binary PPM, which
the Makefile converts to PNG."""

import argparse
import csv
import sys

BIN_UM = 1.0
SCALE = 2
GAP = 8

# Drop from none to the worst of both rails, dark blue through green and
# yellow to red
RAMP = [(20, 30, 120), (0, 150, 200), (40, 180, 60), (240, 220, 40), (220, 30, 20)]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    low = int(fraction)
    if low >= len(RAMP) - 1:
        return RAMP[-1]
    part = fraction - low
    return tuple(round(a + (b - a) * part) for a, b in zip(RAMP[low], RAMP[low + 1]))


def read_rail(path, rail, supply):
    drops = {}
    total = 0.0
    count = 0
    width = 0.0
    height = 0.0
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        wanted = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
        if header is None or [name.strip() for name in header] != wanted:
            sys.exit(f"ir_map: {path} does not start with the columns {', '.join(wanted)}")
        for number, row in enumerate(rows, start=2):
            if len(row) != 6:
                sys.exit(f"ir_map: {path} line {number} has {len(row)} fields, 6 expected")
            try:
                x = float(row[3])
                y = float(row[4])
                volts = float(row[5])
            except ValueError:
                sys.exit(f"ir_map: {path} line {number} holds a field that is not a number")
            drop = supply - volts if rail == "VDD" else volts
            key = (int(x / BIN_UM), int(y / BIN_UM))
            drops[key] = max(drops.get(key, 0.0), drop)
            total += drop
            count += 1
            width = max(width, x)
            height = max(height, y)
    if count == 0:
        sys.exit(f"ir_map: {path} holds no pin")
    return drops, max(drops.values()), total / count, count, width, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vdd", required=True, help="voltage list of VDD")
    parser.add_argument("--vss", required=True, help="voltage list of VSS")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--ppm", required=True, help="picture to write")
    parser.add_argument("--summary", required=True, help="figures to write")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop limit per rail, in % of the supply")
    parser.add_argument("--load", type=float, required=True, help="load of the limit, in full-load power")
    args = parser.parse_args()

    rails = {}
    for rail, path in (("VDD", args.vdd), ("VSS", args.vss)):
        rails[rail] = read_rail(path, rail, args.supply)

    worst = max(figures[1] for figures in rails.values())
    columns = int(max(figures[4] for figures in rails.values()) / BIN_UM) + 1
    rows = int(max(figures[5] for figures in rails.values()) / BIN_UM) + 1
    panel = columns * SCALE
    width = 2 * panel + GAP
    height = rows * SCALE
    pixels = bytearray(b"\xff" * (width * height * 3))

    for index, rail in enumerate(("VDD", "VSS")):
        drops = rails[rail][0]
        left = index * (panel + GAP)
        for (column, row), drop in drops.items():
            red, green, blue = colour(drop / worst if worst > 0 else 0.0)
            for dy in range(SCALE):
                line = height - 1 - (row * SCALE + dy)
                for dx in range(SCALE):
                    offset = (line * width + left + column * SCALE + dx) * 3
                    pixels[offset:offset + 3] = bytes((red, green, blue))

    with open(args.ppm, "wb") as handle:
        handle.write(f"P6 {width} {height} 255\n".encode())
        handle.write(pixels)

    with open(args.summary, "w") as handle:
        handle.write(f"{'rail':6s} {'pins':>8s} {'worst_mV':>9s} {'worst_pct':>9s} {'mean_mV':>8s}\n")
        for rail in ("VDD", "VSS"):
            _, rail_worst, mean, count, _, _ = rails[rail]
            handle.write(f"{rail:6s} {count:8d} {rail_worst * 1e3:9.2f} "
                         f"{100 * rail_worst / args.supply:9.2f} {mean * 1e3:8.2f}\n")
        handle.write(f"left panel VDD, right panel VSS, {BIN_UM:g} um a bin at the worst pin of the bin; "
                     f"colour from 0 (blue) to {worst * 1e3:.2f} mV (red)\n")
        # Static drop scales with current, so the limit at its load is met at
        # full load by the limit divided by that load.
        bar = args.limit_pct / args.load
        bar_mv = args.supply * bar * 10
        handle.write(f"limit {args.limit_pct:g}% a rail at {args.load:g} times full-load power, "
                     f"so {bar:.2f}% ({bar_mv:.1f} mV) at full-load power, for the block and the top together\n")
        for rail in ("VDD", "VSS"):
            rail_worst = rails[rail][1]
            handle.write(f"{rail} share left to the top up to the bump pads: {bar_mv - rail_worst * 1e3:.1f} mV\n")


if __name__ == "__main__":
    main()
