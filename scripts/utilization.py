#!/usr/bin/env python3
"""Utilization of a DEF: standard cells, taps and macros over the core area."""

import argparse
import os
import re
import sys

FILL = re.compile(r"__(fill|decap|lpflow_decapkapwr)_\d+$")
TAP = re.compile(r"__tap(vpwrvgnd|vgnd2?)?_\d+$")


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def lef_shapes(paths):
    macros, sites = {}, {}
    for path in paths:
        kind = name = size = group = None
        for line in read(path).splitlines():
            words = line.split()
            if not kind and len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                kind, name, size, group = words[0], words[1], None, ""
            elif kind and words[:1] == ["SIZE"] and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif kind and words[:1] == ["CLASS"] and len(words) >= 2 and not group:
                group = words[1]
            elif kind and words == ["END", name]:
                if size and kind == "MACRO":
                    macros[name] = (size[0] * size[1], group)
                elif size:
                    sites[name] = size
                kind = None
    return macros, sites


def core_of(text, sites):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not units or not rows:
        raise Unreadable("the DEF has no units or no rows")
    scale = float(units[1])
    boxes = []
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            raise Unreadable(f"no LEF gives the site {site}")
        width, height = sites[site]
        x, y = int(x) / scale, int(y) / scale
        boxes.append((x, y, x + (int(across) - 1) * int(step_x) / scale + width,
                      y + (int(up) - 1) * int(step_y) / scale + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[],
                        help="technology, cell and macro LEF files (default: $LEF_FILES)")
    parser.add_argument("--target", type=float, help="planned utilization in percent")
    parser.add_argument("--tolerance", type=float, help="allowed distance from the target in points")
    args = parser.parse_args()

    try:
        lefs = args.lef or os.environ.get("LEF_FILES", "").split()
        if not lefs:
            raise Unreadable("no LEF files given")
        if (args.target is None) != (args.tolerance is None):
            raise Unreadable("--target and --tolerance go together")
        macros, sites = lef_shapes(lefs)
        text = read(args.def_file)
        core = core_of(text, sites)
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise Unreadable("the DEF has no components")

        areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill and decap": 0.0}
        counts = dict.fromkeys(areas, 0)
        for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section[1], re.M):
            if master not in macros:
                raise Unreadable(f"no LEF gives the size of {master}")
            area, kind = macros[master]
            group = ("fill and decap" if FILL.search(master) else "taps" if TAP.search(master)
                     else "macros" if kind == "BLOCK" else "cells")
            areas[group] += area
            counts[group] += 1
    except Unreadable as error:
        print(f"FAIL  cannot read: {error}")
        return 2

    width, height = core[2] - core[0], core[3] - core[1]
    core_area = width * height
    used = areas["cells"] + areas["taps"] + areas["macros"]
    utilization = 100 * used / core_area
    print(f"core {width:.2f} x {height:.2f} um, {core_area:.0f} um2, width:height {width / height:.4f}")
    for group, area in areas.items():
        print(f"{group:15s} {counts[group]:7d} instances {area:12.1f} um2 {100 * area / core_area:6.2f}%")
    print(f"utilization {utilization:.2f}% (cells, taps and macros; fill and decap left out)")

    if args.target is not None and abs(utilization - args.target) > args.tolerance:
        print(f"FAIL  utilization {utilization:.2f}% is outside {args.target} +- {args.tolerance}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
