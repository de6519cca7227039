#!/usr/bin/env python3
# ============================================================================
# pin_table.py  Port positions by group from a placed DEF
# ============================================================================

"""Usage: pin_table.py DEF

Prints one row for each port group on each edge: the edge, the span along
it in um, the layer and the pin count, as the floorplan document lists
them. A port that belongs to no group, or a pin that lies on no edge of the
L, fails the script."""

import re
import sys

GROUPS = [
    ("core_clk, reg_clk", r"(core|reg)_clk$"),
    ("core_rst_n, reg_rst_n", r"(core|reg)_rst_n$"),
    ("tile_*", r"tile_"),
    ("scan_*", r"scan_"),
    ("csr_*", r"csr_"),
    ("axi_*", r"axi_"),
    ("tri_data header [63:0], tri_valid, tri_credit*", r"tri_data\[([0-5]?[0-9]|6[0-3])\]$|tri_valid$|tri_credit"),
    ("tri_data slices", r"tri_data\["),
]


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text).group(1)
    points = [tuple(int(v) for v in p.split()) for p in re.findall(r"\( (-?\d+ -?\d+) \)", die)]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        sys.exit("pin_table: the die is no six-vertex L")
    width, height = xs[2], ys[2]
    notch_x, notch_y = xs[1], ys[1]
    section = text[text.index("\nPINS "):text.index("END PINS")]
    rows = {}
    for name, layer, x, y in re.findall(
            r"- (\S+) \+ NET .*?\+ LAYER (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", section, re.S):
        if name in ("VDD", "VSS"):
            continue
        x, y = int(x), int(y)
        if x <= 0:
            edge, along = "west", y
        elif y <= 0:
            edge, along = "south", x
        elif abs(x - notch_x) <= units and y >= notch_y:
            edge, along = "notch, vertical", y
        elif abs(y - notch_y) <= units and x >= notch_x:
            edge, along = "notch, horizontal", x
        elif x >= width or y >= height:
            edge, along = "east" if x >= width else "north", y if x >= width else x
        else:
            sys.exit(f"pin_table: {name} at {x / units} {y / units} lies on no edge")
        group = next((label for label, pattern in GROUPS if re.match(pattern, name)), None)
        if group is None:
            sys.exit(f"pin_table: {name} belongs to no group")
        row = rows.setdefault((group, edge), {"layers": set(), "along": []})
        row["layers"].add(layer)
        row["along"].append(along / units)
    print(f"{'Ports':48} {'Edge':18} {'Span (um)':>18} {'Layer':6} {'Pins':>5}")
    for (group, edge), row in sorted(rows.items(), key=lambda item: (item[0][1], min(item[1]["along"]))):
        span = f"{min(row['along']):.1f} to {max(row['along']):.1f}"
        print(f"{group:48} {edge:18} {span:>18} {','.join(sorted(row['layers'])):6} {len(row['along']):>5}")


if __name__ == "__main__":
    main()
