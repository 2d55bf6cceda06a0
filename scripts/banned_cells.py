#!/usr/bin/env python3
"""Counts the cells of the families that the late kit update bans, in a netlist or a DEF."""

import argparse
import re
import sys
from collections import Counter

CEILING = 250
PREFIX = "sky130_fd_sc_hd__"
FAMILIES = ["dlygate4sd", "dlymetal6s", "clkdlybuf4s"]
DRIVE_ONE = ["a2111oi", "o2111ai", "a41oi"]


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def banned_names(liberty):
    """Every cell of the delay families, and the drive-1 cells of the others, as the Liberty names them."""
    cells = set(re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', read(liberty), re.M))
    if not cells:
        raise Unreadable(f"{liberty} has no cells")
    names = set()
    for family in FAMILIES:
        found = {name for name in cells if re.fullmatch(rf"{PREFIX}{family}\d*s?\d*_\d+", name)}
        if not found:
            raise Unreadable(f"{liberty} has no {family} cell")
        names |= found
    for family in DRIVE_ONE:
        name = f"{PREFIX}{family}_1"
        if name not in cells:
            raise Unreadable(f"{liberty} has no {family}_1")
        names.add(name)
    return names


def masters(path):
    text = read(path)
    if re.search(r"^\s*COMPONENTS \d+ ;", text, re.M):
        section = re.search(r"^\s*COMPONENTS \d+ ;(.*?)^\s*END COMPONENTS", text, re.M | re.S)
        if not section:
            raise Unreadable(f"{path} has no end of its components")
        found = re.findall(r"^\s*-\s+\S+\s+(\S+)", section[1], re.M)
    else:
        if not re.search(r"^\s*module\s+\w+", text, re.M):
            raise Unreadable(f"{path} is neither a DEF nor a Verilog netlist")
        found = re.findall(r"^\s*(sky130_\w+)\s+(?:\\\S+|\S+)\s*\(", text, re.M)
    if not found:
        raise Unreadable(f"{path} has no cell instance")
    return Counter(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="a Verilog netlist or a DEF")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty, for the names of the banned cells")
    parser.add_argument("--ceiling", type=int, default=CEILING)
    args = parser.parse_args()

    try:
        banned = banned_names(args.liberty)
        counts = masters(args.design)
    except Unreadable as error:
        print(f"FAIL  cannot read: {error}")
        return 2

    total = 0
    for name in sorted(banned):
        if counts[name]:
            print(f"{counts[name]:6d}  {name}")
            total += counts[name]
    print(f"{total} banned cells of {sum(counts.values())} instances, ceiling {args.ceiling}")
    if total > args.ceiling:
        print(f"FAIL  {total} banned cells, more than {args.ceiling}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
