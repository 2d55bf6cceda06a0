#!/usr/bin/env python3
"""Bus spans of a DEF's pins, as an RST table: side, layer and span along the edge in um."""

import argparse
import re
import sys


def read_def(path):
    units = 1000
    die = None
    pins = []
    in_pins = False
    current = None
    with open(path) as handle:
        for line in handle:
            if not in_pins:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = tuple(int(value) for value in match.groups())
                if re.match(r"\s*PINS \d+", line):
                    in_pins = True
                continue
            if re.match(r"\s*END PINS", line):
                break
            match = re.match(r"\s*- (\S+) \+ NET \S+(.*)", line)
            if match:
                current = {"name": match.group(1), "layer": None, "at": None,
                           "direction": None, "use": "SIGNAL"}
                pins.append(current)
                line = match.group(2)
            if current is None:
                continue
            match = re.search(r"\+ DIRECTION (\w+)", line)
            if match:
                current["direction"] = match.group(1)
            match = re.search(r"\+ USE (\w+)", line)
            if match:
                current["use"] = match.group(1)
            match = re.search(r"\+ LAYER (\w+)", line)
            if match and current["layer"] is None:
                current["layer"] = match.group(1)
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                current["at"] = (int(match.group(1)), int(match.group(2)))
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    for pin in signals:
        if pin["at"] is None or pin["layer"] is None:
            sys.exit(f"{path}: pin {pin['name']} has no position or layer")
    return units, die, signals


def side_of(at, die):
    x0, y0, x1, y1 = die
    x, y = at
    gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    side = min(gaps, key=gaps.get)
    along = x - x0 if side in ("south", "north") else y - y0
    return side, along


def table(rows, headers):
    widths = [max(len(headers[i]), *(len(row[i]) for row in rows)) for i in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--all", action="store_true", help="give single pins a row too")
    args = parser.parse_args()

    units, die, pins = read_def(args.def_file)
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    buses = {}
    for pin in pins:
        base = re.sub(r"\[\d+\]$", "", pin["name"])
        side, along = side_of(pin["at"], die)
        bus = buses.setdefault(base, {"bits": 0, "sides": set(), "layers": set(),
                                      "directions": set(), "along": []})
        bus["bits"] += 1
        bus["sides"].add(side)
        bus["layers"].add(pin["layer"])
        bus["directions"].add((pin["direction"] or "inout").lower())
        bus["along"].append(along / units)

    rows = []
    for name, bus in buses.items():
        if bus["bits"] < 2 and not args.all:
            continue
        side = "/".join(sorted(bus["sides"], key=order.get))
        first, last = min(bus["along"]), max(bus["along"])
        span = f"{first:,.1f}" if bus["bits"] == 1 else f"{first:,.1f} to {last:,.1f}"
        rows.append((order[min(bus["sides"], key=order.get)], first, [
            name, "/".join(sorted(bus["directions"])), str(bus["bits"]), side,
            "/".join(sorted(bus["layers"])), span]))
    rows.sort(key=lambda row: (row[0], row[1]))
    print(table([row[2] for row in rows], ["Bus", "Dir", "Bits", "Side", "Layer", "Span (um)"]))


if __name__ == "__main__":
    main()
