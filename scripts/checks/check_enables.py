#!/usr/bin/env python3
# ============================================================================
# check_enables.py  Macro clock edges without access, and while idle
# ============================================================================

import argparse
import os
import re
import sys

import netlist
import runlog

RUNS = ("workload", "quarter", "idle")


def command_judge(args):
    design = netlist.Netlist(args.netlist)
    macros = runlog.macro_ports(design)
    if not macros:
        raise ValueError(f"{args.netlist}: no macros")
    problems = []

    # Whole runs, from the reset release on
    counts = {}
    for run in RUNS:
        log = os.path.join(args.runs, f"{run}.log")
        status = runlog.verdict(log)
        if status != "BENCH PASS":
            raise ValueError(f"{log}: the run ends with {status or 'no verdict'}")
        release = runlog.reset_release_ps(log)
        if not release:
            raise ValueError(f"{log}: no reset release seen at the ports")
        monitored = runlog.monitors(log)
        for instance, (cell, ports) in macros.items():
            for port in ports:
                if port not in monitored.get(instance, {}):
                    raise ValueError(f"{log}: no monitor line for {instance} {port}")
                counters = monitored[instance][port]
                late_unknown = counters["unknown"] if counters["last_unknown_ps"] >= release else 0
                counts[(run, instance, port)] = counters
                if counters["unrequested"]:
                    problems.append(f"{run}: {instance} {port} clocked {counters['unrequested']} times "
                                    f"without a request, first at {counters['first_unrequested_ps']} ps")
                if late_unknown:
                    problems.append(f"{run}: {instance} {port} has clock edges or requests at X after "
                                    f"the reset release, last at {counters['last_unknown_ps']} ps")

    # Idle window of the idle run, which the window run stops at its end
    window_log = args.idle_window
    start_ps, end_ps = idle_window(os.path.join(args.runs, "idle.log"))
    if runlog.stop_ps(window_log) != end_ps:
        raise ValueError(f"{window_log}: the run did not stop at the idle window's end {end_ps} ps")
    idle_monitored = runlog.monitors(window_log)
    idle_edges = {}
    for instance, (cell, ports) in macros.items():
        for port in ports:
            if port not in idle_monitored.get(instance, {}):
                raise ValueError(f"{window_log}: no monitor line for {instance} {port}")
            counters = idle_monitored[instance][port]
            if counters["window_from_ps"] != start_ps:
                raise ValueError(f"{window_log}: counted from {counters['window_from_ps']} ps, "
                                 f"the idle window starts at {start_ps} ps")
            idle_edges[(instance, port)] = counters["window_edges"] + counters["window_unknown"]
            if idle_edges[(instance, port)]:
                problems.append(f"idle: {instance} {port} clocked {idle_edges[(instance, port)]} times "
                                f"in the idle window")

    # Table
    print(f"check-enables  {args.netlist} (SHA-256 {design.digest}), runs {', '.join(RUNS)}, "
          f"idle window {start_ps / 1000:.0f} to {end_ps / 1000:.0f} ns")
    header = f"{'macro':<40} {'port':<6}"
    for run in RUNS:
        header += f" {run + ' edges':>15} {'unreq':>6}"
    header += f" {'idle window':>12}"
    print(header)
    total_unrequested = 0
    for instance in sorted(macros):
        cell, ports = macros[instance]
        for port in ports:
            row = f"{instance:<40} {port:<6}"
            for run in RUNS:
                counters = counts[(run, instance, port)]
                row += f" {counters['edges']:>15} {counters['unrequested']:>6}"
                total_unrequested += counters["unrequested"]
            row += f" {idle_edges[(instance, port)]:>12}"
            print(row)
    total_idle = sum(idle_edges.values())

    verdict = "PASS" if not problems else "FAIL"
    for problem in problems[:40]:
        print(f"  {problem}")
    print(f"check-enables  {verdict}  {total_unrequested} macro clock edges without a request, "
          f"{total_idle} in the idle window, {len(macros)} macros")
    if args.figures:
        with open(args.figures, "w") as handle:
            handle.write(f"check_enables {verdict} {total_unrequested} macro clock edges without a request and "
                         f"{total_idle} while idle, runs {', '.join(RUNS)}, netlist {design.digest}\n")
    return 0 if verdict == "PASS" else 1


def idle_window(log):
    table = runlog.figures(log)
    for name in ("idle_start_ns", "idle_end_ns"):
        if name not in table:
            raise ValueError(f"{log}: no FIGURE {name}")
    return table["idle_start_ns"] * 1000, table["idle_end_ns"] * 1000


# ----------------------------------------------------------------------------
# Bad copy with one macro clock gate always open
# ----------------------------------------------------------------------------

def command_open_gate(args):
    design = netlist.Netlist(args.netlist)
    drivers = {}
    for instance in design.instances.values():
        for pin in ("Y", "GCLK"):
            if pin in instance.pins:
                drivers[netlist.net_name(instance.pins[pin])] = instance
    net = netlist.net_name(design.instances[args.macro].pins[args.pin])
    gates = []
    while net in drivers:
        driver = drivers[net]
        if driver.cell.startswith("ICG"):
            gates.append(driver)
            if not args.every:
                break
            net = netlist.net_name(driver.pins["CLK"])
        else:
            net = netlist.net_name(driver.pins["A"])
    if not gates:
        raise ValueError(f"no clock gate found in front of {args.macro} {args.pin}")
    with open(args.netlist) as handle:
        text = handle.read()
    for gate in gates:
        name = gate.name if re.match(r"^\w+$", gate.name) else "\\" + gate.name + " "
        start = text.find(f" {name} (")
        if start < 0:
            raise ValueError(f"clock gate {gate.name} not found in the text")
        end = text.index(";", start)
        changed = re.sub(r"\.ENA\(([^()]*)\)", ".ENA(1'b1)", text[start:end], count=1)
        text = text[:start] + changed + text[end:]
        print(f"check-enables  clock gate {gate.name} in front of {args.macro} {args.pin} tied open")
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    judge = commands.add_parser("judge")
    judge.add_argument("--netlist", required=True)
    judge.add_argument("--runs", required=True, help="folder of the whole runs")
    judge.add_argument("--idle-window", required=True, help="log of the idle run stopped at its window's end")
    judge.add_argument("--figures")
    open_gate = commands.add_parser("open-gate")
    open_gate.add_argument("--netlist", required=True)
    open_gate.add_argument("--macro", required=True)
    open_gate.add_argument("--pin", default="clk")
    open_gate.add_argument("--every", action="store_true", help="open every gate up to the clock port")
    open_gate.add_argument("--out", required=True)
    args = parser.parse_args()
    return {"judge": command_judge, "open-gate": command_open_gate}[args.command](args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"check-enables  FAIL  {error}")
        sys.exit(1)
