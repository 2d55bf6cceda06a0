#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

PERIOD_NS = 13.0208
FREE_RATE = 2e9 / PERIOD_NS
SEQUENTIAL = re.compile(r"__(s?dfx|s?dfr|s?dfs|e?dfb|sedf|edf|dlx|dlr)")
CLOCK_GATE = re.compile(r"__(s?dlclkp)")


def fail(message):
    print(f"POWER FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_run(folder):
    folder = Path(folder)
    paths = {name: folder / name for name in ("report.json", "power/instances.tsv", "activity/activity.tcl")}
    for path in paths.values():
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")

    figures = json.loads(paths["report.json"].read_text()).get("figures", {})
    needed = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw")
    for name in needed:
        if name not in figures:
            fail(f"{paths['report.json']} has no figure {name}")

    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in paths["activity/activity.tcl"].read_text().splitlines():
        if not line.startswith("set "):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"unparsed activity line: {line[:80]}")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))

    instances = []
    with paths["power/instances.tsv"].open() as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected columns in {paths['power/instances.tsv']}")
        for row in reader:
            instances.append((row["instance"].replace("/", "."), row["cell"], float(row["total_w"]) * 1e3))
    if not instances or not activity:
        fail(f"{folder} holds no instances or no activity")
    return {"figures": figures, "activity": activity, "instances": instances}


def figure(run, name):
    value = run["figures"][name]
    return value["value"] if isinstance(value, dict) else value


def groups(run):
    sram = sum(power for _, cell, power in run["instances"] if "sram" in cell)
    return [
        ("macro constant", figure(run, "macro_power_mw") - sram),
        ("SRAM clock pins", sram),
        ("flip-flops", figure(run, "sequential_power_mw")),
        ("clock network", figure(run, "clock_power_mw")),
        ("logic", figure(run, "combinational_power_mw")),
        ("total", figure(run, "power_mw")),
    ]


def pin(run, name):
    if name not in run["activity"]:
        fail(f"no activity for {name}")
    return run["activity"][name]


def macro_ports(run):
    rows = []
    for name, cell, power in run["instances"]:
        if "sram" not in cell:
            continue
        edges = [pin(run, f"{name}.clk{port}")[0] for port in (0, 1)]
        if sum(edges) == 0:
            fail(f"{name} has no clock edges")
        for port in (0, 1):
            # both ports' clock pins carry the same energy an edge in the views
            port_power = power * edges[port] / sum(edges)
            access = 1.0 - pin(run, f"{name}.csb{port}")[1]
            clocked = edges[port] / FREE_RATE
            gated = port_power * min(access / clocked, 1.0) if clocked else 0.0
            rows.append((name.replace(".u_macro", ""), port, access, clocked, port_power, gated))
    return rows


def registers(run):
    table = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    ring_rate = pin(run, "ring_clk")[0]
    for name, cell, power in run["instances"]:
        if not SEQUENTIAL.search(cell):
            continue
        clock = next((run["activity"][f"{name}.{pin}"] for pin in ("CLK", "GATE", "GATE_N")
                      if f"{name}.{pin}" in run["activity"]), None)
        if clock is None:
            fail(f"no clock activity for {name}")
        unit = re.sub(r"\[\d+\]", "[*]", re.split(r"[.$]", name)[0])
        # a register on the free ring clock counts as clocked in every cycle of its own clock
        rate = 1.0 if abs(clock[0] - ring_rate) < 0.01 * ring_rate else clock[0] / FREE_RATE
        entry = table[unit]
        entry[0] += 1
        entry[1] += rate < 0.99
        entry[2] += power
        entry[3] += rate
    return table


def register_group(run, pattern):
    count, power, rate = 0, 0.0, 0.0
    for name, cell, cell_power in run["instances"]:
        if not SEQUENTIAL.search(cell) or not re.search(pattern, name):
            continue
        clock = run["activity"].get(f"{name}.CLK")
        if clock is None:
            fail(f"no clock activity for {name}")
        count += 1
        power += cell_power
        rate += clock[0] / FREE_RATE
    if not count:
        fail(f"no flip-flop matches {pattern}")
    return count, power, rate / count


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder")
    parser.add_argument("--before", help="an earlier sign-off output folder to compare with")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=REGEX",
                        help="a register group to report, by a pattern on instance names")
    args = parser.parse_args()

    run = read_run(args.run)
    before = read_run(args.before) if args.before else None

    if before:
        rows = [(name, f"{old:.2f}", f"{new:.2f}", f"{round(new - old, 2) + 0.0:+.2f}")
                for (name, old), (_, new) in zip(groups(before), groups(run))]
        print(table(["group", "before mW", "after mW", "change"], rows))
    else:
        print(table(["group", "mW"], [(name, f"{value:.2f}") for name, value in groups(run)]))
    print()

    rows = []
    for name, port, access, clocked, power, gated in macro_ports(run):
        rows.append((name, port, f"{access:.1%}", f"{clocked:.1%}", f"{power:.2f}", f"{gated:.2f}",
                     f"{power - gated:.2f}"))
    print(table(["macro", "port", "accessed", "clocked", "mW", "mW if gated", "saving"], rows))
    print()

    rows = []
    total = [0, 0, 0.0]
    for unit, (count, gated, power, rate) in sorted(registers(run).items()):
        rows.append((unit, count, gated, f"{rate / count:.1%}", f"{power:.2f}"))
        total[0] += count
        total[1] += gated
        total[2] += power
    rows.append(("all", total[0], total[1], "", f"{total[2]:.2f}"))
    print(table(["unit", "flip-flops", "clocked below 99%", "mean clocked", "mW"], rows))

    if args.group:
        rows = []
        for entry in args.group:
            name, _, pattern = entry.partition("=")
            if not pattern:
                fail(f"--group {entry} has no pattern")
            count, power, rate = register_group(run, pattern)
            rows.append((name, count, f"{rate:.1%}", f"{power:.3f}"))
        print()
        print(table(["group", "flip-flops", "mean clocked", "mW"], rows))


if __name__ == "__main__":
    main()
