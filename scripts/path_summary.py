#!/usr/bin/env python3
"""Sums where the delay of the worst timing paths goes, from a full path report.

The report gives output pins only, so each delay holds the wire ahead of its cell."""
import argparse
import re
import sys

ADDER = re.compile(r"__(fa|ha|maj3|xor2|xnor2|xor3|xnor3)_")
LINE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")


class Unreadable(Exception):
    pass


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        yield block


def summary(block):
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    group = re.search(r"^Path Group: (\S+)", block, re.M)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    arrival = re.search(r"^\s*(-?[\d.]+)\s+data arrival time", block, re.M)
    if not (group and slack and arrival):
        raise Unreadable(f"path {start} -> {end} lacks its group, slack or arrival")
    launch = block[:arrival.end()]
    parts = {"clock": 0.0, "register": 0.0, "sram": 0.0, "adder": 0.0, "buffer": 0.0, "logic": 0.0}
    state = "clock"
    for line in launch.splitlines():
        match = LINE.match(line)
        if not match:
            continue
        delay, pin, cell = float(match.group(1)), match.group(3), match.group(4)
        if state == "clock":
            parts["clock"] += delay
            if pin == start:
                state = "data"
            elif pin.startswith(start + "/"):
                state = "launch"
        elif state == "launch":
            parts["sram" if cell.startswith("sky130_sram") else "register"] += delay
            state = "data"
        elif cell.startswith("sky130_sram"):
            parts["sram"] += delay
        elif ADDER.search(cell):
            parts["adder"] += delay
        elif re.search(r"__(buf|clkbuf)_", cell):
            parts["buffer"] += delay
        else:
            parts["logic"] += delay
    if state == "clock":
        raise Unreadable(f"path {start} -> {end}: the startpoint is not found on the path")
    return {"start": start, "end": end, "group": group.group(1), "slack": float(slack.group(1)), **parts}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="setup.rpt or hold.rpt of a timing run")
    parser.add_argument("--group", action="append",
                        help="path groups to keep (default: the clocks' groups, not recovery or path delay)")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()
    try:
        text = open(args.report).read()
        found = [summary(block) for block in paths(text)]
    except (OSError, Unreadable, AttributeError) as error:
        print(f"path summary: {args.report}: {error}", file=sys.stderr)
        return 2
    kept = [path for path in found
            if (path["group"] in args.group if args.group else path["group"] not in ("asynchronous", "path"))]
    if not kept:
        print(f"path summary: {args.report} holds no path of the groups asked for", file=sys.stderr)
        return 2
    kept.sort(key=lambda path: path["slack"])
    print("slack   clock   clk-Q  sram    adder   buffer  logic   group     start -> end")
    for path in kept[:args.count]:
        print(f"{path['slack']:6.3f} {path['clock']:7.3f} {path['register']:6.3f} {path['sram']:7.3f} "
              f"{path['adder']:7.3f} {path['buffer']:7.3f} {path['logic']:7.3f} {path['group']:9s} "
              f"{path['start']} -> {path['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
