#!/usr/bin/env python3
# ============================================================================
# saif_pins.py  Net activity of a flat netlist moved onto cell pins
# ============================================================================

import argparse
import re
import sys

import netlist

# The simulator writes one NET entry per net of the netlist's scope and no
# scope for a kit cell, while the timer takes activity by pin. Every pin of
# every cell is therefore given the activity of its net, in a scope of its own.

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def parse(text):
    """SAIF text to nested lists."""
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise ValueError("unbalanced parentheses")
    return stack[0]


def find_scope(tree, path):
    """The INSTANCE list at path (names as in the file, unescaped)."""
    node = tree
    for name in path:
        match = None
        for item in node:
            if isinstance(item, list) and item and item[0] == "INSTANCE" and unescape(item[1]) == name:
                match = item
                break
        if match is None:
            raise ValueError(f"no INSTANCE {'/'.join(path)} in the activity file")
        node = match
    return node


def render(item):
    if isinstance(item, list):
        return "(" + " ".join(render(part) for part in item) + ")"
    return item


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True, help="activity file of the simulator")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design, / between names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.saif) as handle:
        tree = parse(handle.read())
    if not tree or tree[0][0] != "SAIFILE":
        raise ValueError(f"{args.saif}: not a SAIF file")
    root = tree[0]
    header = [item for item in root if isinstance(item, list) and item[0] != "INSTANCE"]
    scope = find_scope(root, args.scope.split("/"))

    nets = {}
    scopes = {}
    for item in scope[2:]:
        if isinstance(item, list) and item[0] == "NET":
            for entry in item[1:]:
                nets[unescape(entry[0])] = entry[1:]
        elif isinstance(item, list) and item[0] == "INSTANCE":
            scopes[unescape(item[1])] = item

    design = netlist.Netlist(args.netlist)
    pins = 0
    missing = 0
    constant = 0
    lines = []
    for instance in design.instances.values():
        if instance.name in scopes:
            lines.append(render(scopes[instance.name]))
            continue
        entries = []
        for pin, net in instance.pins.items():
            if net.startswith("{") or not net:
                continue
            pins += 1
            name = netlist.net_name(net)
            if re.match(r"^\d+'[bh]", name):
                constant += 1
                continue
            values = nets.get(name)
            if values is None:
                missing += 1
                continue
            entries.append("(" + escape(pin) + " " + " ".join(render(value) for value in values) + ")")
        if entries:
            lines.append(f"(INSTANCE {escape(instance.name)}\n(NET\n" + "\n".join(entries) + "\n)\n)")

    with open(args.out, "w") as handle:
        handle.write("(SAIFILE\n")
        for item in header:
            handle.write(render(item) + "\n")
        names = args.scope.split("/")
        for name in names:
            handle.write(f"(INSTANCE {escape(name)}\n")
        handle.write("(NET\n")
        for name, values in nets.items():
            handle.write("(" + escape(name) + " " + " ".join(render(value) for value in values) + ")\n")
        handle.write(")\n")
        handle.write("\n".join(lines) + "\n")
        handle.write(")\n" * len(names))
        handle.write(")\n")

    share = 100.0 * (pins - missing - constant) / pins if pins else 0.0
    print(f"saif-pins  {pins} cell pins, {pins - missing - constant} given their net's activity ({share:.1f}%), "
          f"{constant} on constants, {missing} on nets the activity file lacks, {len(scopes)} scopes kept")
    if missing > 0.01 * pins:
        print("saif-pins  FAIL  more than 1% of the cell pins have no activity")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"saif-pins  FAIL  {error}")
        sys.exit(1)
