#!/usr/bin/env python3
"""Short excerpt of a whole run's timing reports, for the run records.

Usage: timing_excerpt.py RUN OUT LABEL=REPORT@UNIT [LABEL=REPORT@UNIT ...]

UNIT is the time unit in which REPORT gives its times (ns or ps).

Each REPORT is a timer report of paths, each path starting at a
"Startpoint:" line and giving its slack on a line that ends in
"slack (MET)" or "slack (VIOLATED)". The excerpt takes the path of least
slack from each report and writes them, in the order given, to OUT as
reStructuredText. A report without a path, or a path without a slack,
stops the script with an error.
"""

import os
import re
import sys

SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")


def paths(text):
    """Paths of a report as lists of lines, with the lines that head them"""
    blocks = []
    current = None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            current = []
            blocks.append(current)
        if current is not None:
            current.append(line.rstrip())
    return blocks


def worst(report):
    with open(report, encoding="utf-8") as handle:
        blocks = paths(handle.read())
    if not blocks:
        sys.exit(f"timing_excerpt: no path in {report}")
    best = None
    for block in blocks:
        slack = None
        end = None
        for index, line in enumerate(block):
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
                end = index
                break
        if slack is None:
            sys.exit(f"timing_excerpt: a path in {report} gives no slack: {block[0]}")
        if best is None or slack < best[0]:
            best = (slack, block[: end + 1])
    return best, len(blocks)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    run, out = sys.argv[1], sys.argv[2]
    lines = [
        f"Timing excerpt of run {run}",
        "=" * len(f"Timing excerpt of run {run}"),
        "",
        "Written by scripts/timing_excerpt.py. Each section is the path of least",
        "slack among those that the named report lists, with its clock paths as",
        "the report gives them.",
        "",
    ]
    for item in sys.argv[3:]:
        label, _, rest = item.partition("=")
        report, _, unit = rest.rpartition("@")
        if not report or unit not in ("ns", "ps"):
            sys.exit(f"timing_excerpt: {item} is not LABEL=REPORT@UNIT with UNIT ns or ps")
        (slack, block), count = worst(report)
        slack_ps = slack * 1000.0 if unit == "ns" else slack
        title = f"{label}: slack {slack_ps:+.1f} ps"
        name = "timing/" + report.split("/timing/")[-1] if "/timing/" in report else os.path.basename(report)
        lines += [title, "-" * len(title), "",
                  f"Least slack of the {count} paths in ``{name}``, whose times are in {unit}.", "",
                  "::", ""]
        lines += ["    " + line if line else "" for line in block]
        lines.append("")
    with open(out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
