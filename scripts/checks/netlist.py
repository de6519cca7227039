# ============================================================================
# netlist.py  Reader of flat gate-level Verilog netlists
# ============================================================================

import hashlib
import re

PIN_PATTERN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN_PATTERN = re.compile(r"assign\s+(.+?)\s*=\s*(.+)$", re.S)
HEAD_PATTERN = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


def net_name(text):
    """Plain name of one net: escapes and their closing blank removed."""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].rstrip()
    return re.sub(r"\s+", "", text)


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    """One flat module: instances with their pin nets, and assign aliases."""

    def __init__(self, path):
        self.path = path
        self.module = None
        self.instances = {}
        self.ports = {}
        self.aliases = {}
        self.digest = None
        self._read(path)

    def _read(self, path):
        with open(path) as handle:
            text = handle.read()
        self.digest = hashlib.sha256(text.encode()).hexdigest()[:12]
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
        if len(modules) != 1:
            raise ValueError(f"{path}: {len(modules)} modules, a flat netlist has one")
        self.module = modules[0]

        # Statements end at a semicolon outside an escaped name
        for statement in split_statements(text):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("module", "endmodule"):
                continue
            if word in ("input", "output", "inout"):
                self._read_ports(word, statement)
                continue
            if word in KEYWORDS:
                continue
            if word == "assign":
                match = ASSIGN_PATTERN.match(statement)
                if not match:
                    raise ValueError(f"{path}: unread statement: {statement[:80]}")
                self.aliases[net_name(match.group(1))] = net_name(match.group(2))
                continue
            match = HEAD_PATTERN.match(statement)
            if not match:
                raise ValueError(f"{path}: unread statement: {statement[:80]}")
            cell, name, body = match.groups()
            pins = {}
            for pin, net in PIN_PATTERN.findall(body):
                pins[pin] = net.strip()
            self.instances[net_name(name)] = Instance(net_name(name), cell, pins)

    def _read_ports(self, direction, statement):
        body = statement.split(None, 1)[1]
        width = None
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)$", body, re.S)
        if match:
            width = (int(match.group(1)), int(match.group(2)))
            body = match.group(3)
        for name in body.split(","):
            name = net_name(name)
            if width is None:
                self.ports[name] = direction
            else:
                high, low = width
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction

    def loads(self):
        """Net name to the list of (instance, pin) on it, scalar pins only."""
        table = {}
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if net.startswith("{") or not net:
                    continue
                table.setdefault(net_name(net), []).append((instance, pin))
        return table


def split_statements(text):
    start = 0
    for match in re.finditer(r"\\\S*|;", text):
        if match.group(0) == ";":
            yield text[start:match.start()]
            start = match.end()
    if text[start:].strip():
        yield text[start:]


def cell_threshold(cell):
    """Threshold voltage flavour of a kit cell (R, L, SL, SRAM), or None."""
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", cell)
    return match.group(1) if match else None
