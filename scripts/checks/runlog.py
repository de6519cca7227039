# ============================================================================
# runlog.py  Figures and macro monitor lines of gate-level runs
# ============================================================================

import re

MONITOR_LINE = re.compile(r"^CHECK macro (\S+)\.check_(rw|read|write) (rw|read|write) (.*)$")


def figures(path):
    """FIGURE lines of a run, name to integer."""
    table = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"^FIGURE (\w+) (-?\d+)\s*$", line)
            if match:
                table[match.group(1)] = int(match.group(2))
    return table


def verdict(path):
    """Last line that the bench prints as its verdict, or None."""
    last = None
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith(("BENCH PASS", "BENCH FAIL")):
                last = line.strip()
    return last


def stop_ps(path):
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"^CHECK stop (\d+)\s*$", line)
            if match:
                return int(match.group(1))
    return None


def reset_release_ps(path):
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"^CHECK reset_release_ps (\d+)\s*$", line)
            if match:
                return int(match.group(1))
    return None


def monitors(path):
    """Macro instance to port to counters, from the monitors' final lines."""
    table = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            match = MONITOR_LINE.match(line.strip())
            if not match:
                if line.startswith("CHECK macro"):
                    raise ValueError(f"{path}: unread monitor line: {line.strip()[:100]}")
                continue
            scope, _, port, rest = match.groups()
            words = rest.split()
            if len(words) % 2:
                raise ValueError(f"{path}: unread monitor line: {line.strip()[:100]}")
            counters = {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
            instance = re.sub(r"^.*?\.dut\.", "", scope)
            table.setdefault(instance, {})[port] = counters
    return table


def macro_ports(design):
    """Macro instances of a netlist with the ports that each must report."""
    ports = {}
    for instance in design.instances.values():
        if instance.cell.startswith("fakeram"):
            ports[instance.name] = (instance.cell, ("rw",))
        elif instance.cell.startswith("fakeregfile"):
            ports[instance.name] = (instance.cell, ("read", "write"))
    return ports
