#!/usr/bin/env python3
"""Holds the ECO's DEF to its targets against the frozen DEF: no banned cell, few changes, macros and pins in place."""

import argparse
import re
import sys

PREFIX = "sky130_fd_sc_hd__"
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|lpflow_decapkapwr)_\d+$")
SHARE = 5.0
KINDS = ("added", "resized", "removed", "moved")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")
PIN_ITEM = re.compile(r"\+ (PORT|LAYER|POLYGON|VIA|PLACED|FIXED|COVER)\b((?:(?!\+ ).)*)")


class Unreadable(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components and pins, each section checked against the count it declares."""
    sections = {"COMPONENTS": [], "PINS": []}
    declared, current, statement, last = {}, None, [], []
    try:
        with open(path) as file:
            for line in file:
                words = line.split()
                last = words or last
                if current is None:
                    if len(words) == 3 and words[0] in sections and words[2] == ";":
                        current = words[0]
                        declared[current] = int(words[1])
                    continue
                if words[:2] == ["END", current]:
                    if statement:
                        raise Unreadable(f"{path}: {current} ends inside a statement")
                    current = None
                    continue
                statement.extend(words)
                if words and words[-1] == ";":
                    sections[current].append(" ".join(statement))
                    statement = []
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    except ValueError:
        raise Unreadable(f"{path}: a section count is not a number")
    if last != ["END", "DESIGN"]:
        raise Unreadable(f"{path} does not end with END DESIGN")
    for name, entries in sections.items():
        if name not in declared:
            raise Unreadable(f"{path} has no {name} section")
        if current is not None or len(entries) != declared[name]:
            raise Unreadable(f"{path}: {name} declares {declared[name]} entries, {len(entries)} read")

    components = {}
    for entry in sections["COMPONENTS"]:
        words = entry.split()
        if len(words) < 4 or words[0] != "-":
            raise Unreadable(f"{path}: cannot read the component {entry[:80]}")
        place = PLACEMENT.search(entry)
        components[unescape(words[1])] = (words[2], place.groups() if place else None)

    pins = {}
    for entry in sections["PINS"]:
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            raise Unreadable(f"{path}: cannot read the pin {entry[:80]}")
        pins[unescape(words[1])] = [(kind, " ".join(rest.strip(" ;").split())) for kind, rest in PIN_ITEM.findall(entry)]
    return components, pins


def dont_use_cells(path):
    cells, marked, cell = set(), set(), None
    try:
        with open(path) as file:
            for line in file:
                found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if found:
                    cell = found[1]
                    cells.add(cell)
                elif cell and re.match(r"\s*dont_use\s*:\s*true\s*;", line):
                    marked.add(cell)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not cells:
        raise Unreadable(f"{path} has no cells")
    if not marked:
        raise Unreadable(f"{path} marks no cell dont_use, so it is not the patched kit's")
    return marked


def read_changes(path):
    """Counts and changed cells that the ECO reports."""
    header = {
        "frozen": r"frozen standard cells \(taps and fillers aside\): (\d+)",
        "kind": r"(added|resized|removed|moved|rewired)\s+(\d+)",
        "legalized": r"resized cells that legalization moved: (\d+)",
        "share": r"changed share \(added, resized, removed, moved\): ([\d.]+)%",
        "destroyed": r"nets with wires destroyed: (\d+)",
        "swapped": r"banned cells swapped: (\d+)",
    }
    counts, cells = {}, {kind: set() for kind in KINDS + ("rewired",)}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        for key, pattern in header.items():
            found = re.fullmatch(pattern, line.strip())
            if found:
                if key == "kind":
                    counts[found[1]] = int(found[2])
                else:
                    counts[key] = float(found[1]) if key == "share" else int(found[1])
                break
        else:
            found = re.fullmatch(r"(added|resized|removed|moved|rewired) (\S+) (\S+)( moved)?", line.strip())
            if not found:
                raise Unreadable(f"{path}:{number}: cannot read '{line}'")
            cells[found[1]].add(unescape(found[2]))
    missing = [key for key in ("frozen", "swapped") + KINDS if key not in counts]
    if missing:
        raise Unreadable(f"{path} gives no {', '.join(missing)} count")
    for kind in KINDS:
        if len(cells[kind]) != counts[kind]:
            raise Unreadable(f"{path} counts {counts[kind]} {kind} cells and lists {len(cells[kind])}")
    return counts, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="the frozen layout's DEF")
    parser.add_argument("--eco", required=True, help="the ECO's DEF")
    parser.add_argument("--changes", required=True, help="the ECO's changes.txt")
    parser.add_argument("--liberty", required=True, help="the patched kit's Liberty, whose dont_use cells are banned")
    parser.add_argument("--share", type=float, default=SHARE, help="ceiling on changed cells, percent of the frozen")
    args = parser.parse_args()

    misses = []

    def expect(condition, text):
        print(("ok    " if condition else "MISS  ") + text)
        if not condition:
            misses.append(text)

    try:
        banned = dont_use_cells(args.liberty)
        frozen, frozen_pins = read_def(args.frozen)
        eco, eco_pins = read_def(args.eco)
        reported, listed = read_changes(args.changes)
    except Unreadable as error:
        print(f"MISS  cannot read: {error}")
        return 2

    # banned cells
    found = sorted(name for name, (master, _) in eco.items() if master in banned)
    expect(not found, f"{len(found)} instances of the {len(banned)} banned cells in the ECO"
           + (f": {', '.join(found[:10])}" if found else ""))

    # changed cells by the DEFs
    def cells(components):
        return {name: entry for name, entry in components.items()
                if entry[0].startswith(PREFIX) and not PHYSICAL.search(entry[0])}

    before, after = cells(frozen), cells(eco)
    changed = {
        "added": set(after) - set(before),
        "removed": set(before) - set(after),
        "resized": {name for name in set(before) & set(after) if before[name][0] != after[name][0]},
        "moved": {name for name in set(before) & set(after)
                  if before[name][0] == after[name][0] and before[name][1] != after[name][1]},
    }
    total = sum(len(names) for names in changed.values())
    share = 100.0 * total / len(before) if before else float("inf")
    expect(share < args.share, f"{total} changed cells, {share:.2f}% of {len(before)} frozen standard cells "
           f"(under {args.share:g}%): " + ", ".join(f"{len(changed[kind])} {kind}" for kind in KINDS))

    # the ECO's own report against the DEFs
    expect(reported["frozen"] == len(before),
           f"changes.txt counts {reported['frozen']} frozen standard cells, the frozen DEF {len(before)}")
    for kind in KINDS:
        differ = listed[kind] ^ changed[kind]
        expect(not differ, f"changes.txt lists {reported[kind]} {kind} cells, the DEFs {len(changed[kind])}"
               + (f", differing on {', '.join(sorted(differ)[:5])}" if differ else ""))

    # macros
    macros = {name: entry for name, entry in frozen.items() if not entry[0].startswith(PREFIX)}
    eco_macros = {name: entry for name, entry in eco.items() if not entry[0].startswith(PREFIX)}
    if not macros:
        print(f"MISS  cannot read: {args.frozen} has no macro")
        return 2
    moved = sorted(name for name in macros if macros[name] != eco_macros.get(name))
    extra = sorted(set(eco_macros) - set(macros))
    expect(not moved and not extra, f"{len(macros)} macros, {len(moved)} moved, changed or missing, {len(extra)} new"
           + "".join(f"; {name} {macros[name]} now {eco_macros.get(name)}" for name in moved[:5])
           + "".join(f"; {name} new" for name in extra[:5]))

    # pins
    unshaped = sorted(name for name, items in frozen_pins.items()
                      if not {kind for kind, _ in items} & {"PLACED", "FIXED", "COVER"}
                      or not {kind for kind, _ in items} & {"LAYER", "POLYGON"})
    if not frozen_pins or unshaped:
        print(f"MISS  cannot read: {args.frozen} has no pins, or pins without a shape or place: {unshaped[:5]}")
        return 2
    moved = sorted(name for name in frozen_pins if frozen_pins[name] != eco_pins.get(name))
    extra = sorted(set(eco_pins) - set(frozen_pins))
    expect(not moved and not extra, f"{len(frozen_pins)} pins, {len(moved)} moved, reshaped or missing, {len(extra)} new"
           + "".join(f"; {name}" for name in (moved + extra)[:10]))

    print(f"{len(misses)} missed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
