#!/usr/bin/env python3
# ============================================================================
# check_scan.py  Scan shift simulation through every chain
# ============================================================================

import argparse
import glob
import json
import os
import random
import re
import sys

import netlist

CHAINS = 16
PERIOD_NS = 10
EXTRA_BITS = 256
REPORT_LINE = re.compile(r"^scan\s+chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops\s*$")
PASS_THROUGH = re.compile(r"^(BUF|HB|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")


# ----------------------------------------------------------------------------
# Chains from the layout's scan report
# ----------------------------------------------------------------------------

def read_report(log_dir):
    """Chain lengths from the newest layout log that holds the scan report."""
    candidates = []
    for path in glob.glob(os.path.join(log_dir, "*.log")):
        with open(path, errors="replace") as handle:
            rows = [REPORT_LINE.match(line) for line in handle]
        rows = [row for row in rows if row]
        if rows:
            candidates.append((os.path.getmtime(path), path, rows))
    if not candidates:
        raise ValueError(f"no scan chain report in {log_dir}/*.log")
    _, path, rows = max(candidates)
    chains = {}
    for row in rows:
        index, clock, length = int(row.group(1)), row.group(2), int(row.group(3))
        if index in chains:
            raise ValueError(f"{path}: chain {index} reported twice")
        chains[index] = {"clock": clock, "length": length}
    if sorted(chains) != list(range(CHAINS)):
        raise ValueError(f"{path}: chains {sorted(chains)} reported, {CHAINS} expected")
    return path, chains


# ----------------------------------------------------------------------------
# Chains traced through the netlist
# ----------------------------------------------------------------------------

class Tracer:
    def __init__(self, design):
        self.design = design
        self.loads = design.loads()
        self.port_of = {}
        for port, net in design.aliases.items():
            self.port_of.setdefault(net, []).append(port)

    def next_elements(self, net):
        """Scan inputs and scan outputs reached from net through buffers and
        inverters, each with the number of inversions on the way."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            ports = list(self.port_of.get(current, []))
            if current.startswith("scan_out["):
                ports.append(current)
            for port in ports:
                if port.startswith("scan_out["):
                    found.append(("port", port, inversions))
            for instance, pin in self.loads.get(current, []):
                if instance.cell.startswith("SDF") and pin == "SI":
                    found.append(("flop", instance.name, inversions))
                elif pin == "A" and (PASS_THROUGH.match(instance.cell) or INVERTING.match(instance.cell)):
                    output = instance.pins.get("Y")
                    if output:
                        step = 1 if INVERTING.match(instance.cell) else 0
                        pending.append((netlist.net_name(output), inversions + step))
        return found

    def trace(self, index):
        net = f"scan_in[{index}]"
        flops = []
        inversions = 0
        while True:
            found = self.next_elements(net)
            if len(found) != 1:
                names = ", ".join(name for _, name, _ in found[:4]) or "nothing"
                where = flops[-1] if flops else f"scan_in[{index}]"
                raise ValueError(f"chain {index}: after {where} ({len(flops)} flops) the scan path "
                                 f"reaches {len(found)} scan inputs or outputs: {names}")
            kind, name, steps = found[0]
            inversions += steps
            if kind == "port":
                if name != f"scan_out[{index}]":
                    raise ValueError(f"chain {index} ends on {name}")
                return flops, inversions
            flops.append(name)
            inversions += 1
            if len(flops) > len(self.design.instances):
                raise ValueError(f"chain {index} loops")
            output = self.design.instances[name].pins.get("QN")
            if not output:
                raise ValueError(f"chain {index}: {name} has no QN net")
            net = netlist.net_name(output)


# ----------------------------------------------------------------------------
# Shift bench
# ----------------------------------------------------------------------------

def write_bench(path, design, chains, length):
    inputs = sorted({re.sub(r"\[\d+\]$", "", port) for port, way in design.ports.items() if way == "input"})
    outputs = sorted({re.sub(r"\[\d+\]$", "", port) for port, way in design.ports.items() if way == "output"})
    widths = {}
    for port in design.ports:
        match = re.match(r"(\w+)\[(\d+)\]$", port)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)

    def declare(kind, name):
        width = widths.get(name)
        return f"  {kind} {'[' + str(width - 1) + ':0] ' if width else ''}{name};"

    lines = ["// Generated by scripts/checks/check_scan.py, not edited by hand",
             "`timescale 1ns/1ps", "", "module check_scan_tb;", ""]
    lines += [declare("logic", name) for name in inputs]
    lines += [declare("wire ", name) for name in outputs]
    lines += ["", f"  logic [{length - 1}:0] pattern [{CHAINS}];", ""]
    lines.append(f"  {design.module} dut (")
    ports = inputs + outputs
    for number, name in enumerate(ports):
        lines.append(f"    .{name}({name}){',' if number + 1 < len(ports) else ''}")
    lines += ["  );",
              "",
              "  task automatic apply(input int position);",
              f"    for (int chain = 0; chain < {CHAINS}; chain++) scan_in[chain] = pattern[chain][position];",
              "  endtask",
              "",
              "  initial begin"]
    for index in range(CHAINS):
        lines.append(f"    pattern[{index}] = {length}'h{chains[index]['pattern']};")
    for name in inputs:
        if name not in ("core_clk", "reg_clk", "scan_mode", "scan_en", "scan_in", "core_rst_n", "reg_rst_n"):
            lines.append(f"    {name} = '0;")
    lines += ["    core_clk   = 1'b0;",
              "    reg_clk    = 1'b0;",
              "    core_rst_n = 1'b1;",
              "    reg_rst_n  = 1'b1;",
              "    scan_mode  = 1'b1;",
              "    scan_en    = 1'b1;",
              "    apply(0);",
              f"    for (int edge_count = 1; edge_count <= {length}; edge_count++) begin",
              f"      #({PERIOD_NS / 2});",
              "      core_clk = 1'b1;",
              "      reg_clk  = 1'b1;",
              f"      #({PERIOD_NS / 2 - 1});",
              "      $display(\"SAMPLE %0d %b\", edge_count, scan_out);",
              "      #1;",
              "      core_clk = 1'b0;",
              "      reg_clk  = 1'b0;",
              f"      if (edge_count < {length}) begin",
              "        apply(edge_count);",
              "      end",
              "    end",
              "    $display(\"SHIFT DONE\");",
              "    $finish;",
              "  end",
              "",
              "endmodule",
              ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def command_bench(args):
    report_path, chains = read_report(args.logs)
    design = netlist.Netlist(args.netlist)
    tracer = Tracer(design)
    longest = max(chain["length"] for chain in chains.values())
    length = longest + EXTRA_BITS
    generator = random.Random(args.seed)
    problems = []
    for index in range(CHAINS):
        chain = chains[index]
        try:
            flops, inversions = tracer.trace(index)
            chain["traced"] = len(flops)
            chain["inverted"] = inversions % 2
            chain["first"] = flops[0] if flops else ""
            chain["last"] = flops[-1] if flops else ""
        except ValueError as error:
            problems.append(str(error))
            chain["traced"] = None
            chain["inverted"] = chain["length"] % 2
        bits = [generator.randint(0, 1) for _ in range(length)]
        chain["bits"] = "".join(str(bit) for bit in bits)
        chain["pattern"] = format(int("".join(str(bit) for bit in reversed(bits)), 2), "x")
    # Every scan flop of the netlist sits in a chain
    scan_flops = sum(1 for instance in design.instances.values() if instance.cell.startswith("SDF"))
    traced = sum(chain["traced"] or 0 for chain in chains.values())
    if not problems and traced != scan_flops:
        problems.append(f"{scan_flops} scan flops in the netlist, {traced} in the chains")

    os.makedirs(args.out, exist_ok=True)
    write_bench(os.path.join(args.out, "check_scan_tb.sv"), design, chains, length)
    with open(os.path.join(args.out, "expect.json"), "w") as handle:
        json.dump({"report": report_path, "netlist": args.netlist, "digest": design.digest, "edges": length,
                   "chains": chains, "scan_flops": scan_flops, "trace_problems": problems}, handle, indent=1)
    print(f"check-scan  {CHAINS} chains from {report_path}, longest {longest}, {length} shift cycles")
    return 0


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def arrival(bits, samples, chain_index, inverted):
    """Smallest delay at which the chain output repeats the pattern to the
    end of the run, or None."""
    edges = len(samples)
    for delay in range(1, edges - 64):
        if all(samples[edge - 1][chain_index] == str(int(bits[edge - delay]) ^ inverted)
               for edge in range(delay, edges + 1)):
            return delay
    return None


def command_judge(args):
    with open(args.expect) as handle:
        expect = json.load(handle)
    samples = []
    done = False
    with open(args.log, errors="replace") as handle:
        for line in handle:
            match = re.match(r"^SAMPLE (\d+) ([01xXzZ]{%d})\s*$" % CHAINS, line)
            if match:
                if int(match.group(1)) != len(samples) + 1:
                    raise ValueError(f"{args.log}: sample {match.group(1)} out of order")
                samples.append(match.group(2).lower()[::-1])
            elif line.startswith("SHIFT DONE"):
                done = True
    if not done or len(samples) != expect["edges"]:
        raise ValueError(f"{args.log}: {len(samples)} of {expect['edges']} shift cycles sampled, run incomplete")

    print(f"check-scan  {expect['netlist']} (SHA-256 {expect['digest']}), chains from {expect['report']}, "
          f"{expect['scan_flops']} scan flops in the netlist")
    print(f"{'chain':>5} {'clock':<9} {'report':>7} {'netlist':>8} {'arrives':>8} {'inverted':>9}  verdict")
    failures = list(expect["trace_problems"])
    missed = 0
    edges = expect["edges"]
    for index in range(CHAINS):
        chain = expect["chains"][str(index)]
        length = chain["length"]
        inverted = chain["inverted"]
        bits = chain["bits"]
        good = all(samples[edge - 1][index] == str(int(bits[edge - length]) ^ inverted)
                   for edge in range(length, edges + 1))
        measured = arrival(bits, samples, index, inverted)
        if measured is None:
            measured_inverted = arrival(bits, samples, index, 1 - inverted)
            shown = f"~{measured_inverted}" if measured_inverted is not None else "never"
        else:
            shown = str(measured)
        traced = chain["traced"] if chain["traced"] is not None else "-"
        verdict = "ok" if good and measured == length and chain["traced"] == length else "MISS"
        print(f"{index:>5} {chain['clock']:<9} {length:>7} {traced:>8} {shown:>8} {inverted:>9}  {verdict}")
        if verdict != "ok":
            missed += 1
            failures.append(f"chain {index}: {length} flops reported, {traced} traced, "
                            f"pattern arrives after {shown}")
    for failure in failures:
        print(f"  {failure}")
    verdict = "PASS" if not failures else "FAIL"
    flops = sum(expect["chains"][str(index)]["length"] for index in range(CHAINS))
    print(f"check-scan  {verdict}  {CHAINS - missed} of {CHAINS} chains shift through, {flops} flops, "
          f"{edges} cycles at {PERIOD_NS} ns")
    if args.figures:
        with open(args.figures, "w") as handle:
            handle.write(f"check_scan {verdict} {missed} of {CHAINS} chains missed ({flops} flops), "
                         f"netlist {expect['digest']}\n")
    return 0 if verdict == "PASS" else 1


# ----------------------------------------------------------------------------
# Bad copy with one chain cut
# ----------------------------------------------------------------------------

def command_cut(args):
    design = netlist.Netlist(args.netlist)
    flops, _ = Tracer(design).trace(args.chain)
    target = flops[args.position]
    with open(args.netlist) as handle:
        text = handle.read()
    name = "\\" + target + " " if not re.match(r"^\w+$", target) else target
    start = text.find(f" {name} (") if name.startswith("\\") else -1
    if start < 0:
        match = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
        start = match.start() if match else -1
    if start < 0:
        raise ValueError(f"instance {target} not found in the text")
    end = text.index(";", start)
    statement = text[start:end]
    source = "1'b0" if args.to == "low" else f"scan_in[{args.chain}]"
    changed = re.sub(r"\.SI\(([^()]*)\)", f".SI({source})", statement, count=1)
    if changed == statement:
        raise ValueError(f"{target} has no SI pin in the text")
    with open(args.out, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print(f"check-scan  chain {args.chain} cut at flop {args.position} ({target}), SI on {source}, in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--logs", required=True, help="folder of the layout logs")
    bench.add_argument("--out", required=True)
    bench.add_argument("--seed", type=int, default=1)
    judge = commands.add_parser("judge")
    judge.add_argument("--expect", required=True)
    judge.add_argument("--log", required=True)
    judge.add_argument("--figures")
    cut = commands.add_parser("cut")
    cut.add_argument("--netlist", required=True)
    cut.add_argument("--chain", type=int, required=True)
    cut.add_argument("--position", type=int, required=True)
    cut.add_argument("--to", choices=("low", "scan_in"), default="low",
                     help="tie the cut scan input low, or to the chain's scan_in for a short chain")
    cut.add_argument("--out", required=True)
    args = parser.parse_args()
    return {"bench": command_bench, "judge": command_judge, "cut": command_cut}[args.command](args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"check-scan  FAIL  {error}")
        sys.exit(1)
