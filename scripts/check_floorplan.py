#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

UTILIZATION = 48.0
TOLERANCE = 1.0
ASPECT = 4 / 3
CHAINS = 8
BALANCE = 0.10
SIDES = {"chan_": "W", "band_": "E", "ring_": "S", "slot_strobe": "S", "core_": "S", "scan_": "N"}
PIN_LAYERS = {"met2", "met3"}
CHANNEL = 60.0
GRID_LINE = 6.9
TOP_EDGE = (0.65, 1.55)


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def unescape(name):
    return name.replace("\\", "")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END\s+\1", read(path), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size[1]), float(size[2]))
    return sizes


def parse_def(text):
    design = {"components": {}, "pins": {}, "nets": defaultdict(list), "blockages": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable("the DEF has no units or die area")
    scale = float(units[1])
    design["die"] = [int(value) / scale for value in die.groups()]
    rows = [(int(x) / scale, int(y) / scale, int(nx), int(ny), int(sx) / scale, int(sy) / scale)
            for x, y, nx, ny, sx, sy in re.findall(
                r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
    if not rows:
        raise Unreadable("the DEF has no rows")
    design["rows"] = rows

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable("the DEF has no components")
    for entry in section[1].split(";"):
        found = re.match(r"\s*- (\S+) (\S+)", entry)
        if not found:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", entry)
        design["components"][unescape(found[1])] = {
            "master": found[2],
            "status": place[1] if place else None,
            "at": (int(place[2]) / scale, int(place[3]) / scale) if place else None,
            "orient": place[4] if place else None,
            "halo": [int(value) / scale for value in halo.groups()] if halo else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise Unreadable("the DEF has no pins")
    for entry in section[1].split(";"):
        found = re.match(r"\s*- (\S+) \+ NET", entry)
        if not found or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][unescape(found[1])] = {
            "layer": layer[1] if layer else None,
            "at": (int(place[1]) / scale, int(place[2]) / scale) if place else None,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Unreadable("the DEF has no nets")
    for entry in section[1].split(";\n"):
        found = re.match(r"\s*- (\S+)", entry)
        if not found:
            continue
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]):
            design["nets"][unescape(found[1])].append((unescape(inst), pin))

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        design["blockages"] = re.findall(r"- PLACEMENT(.*?)RECT", section[1], re.S)
    return design


def edge(point, die):
    x, y = point
    distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    return min(distances, key=distances.get)


def trace_chains(design):
    components, nets = design["components"], design["nets"]
    net_of = {}
    for net, terminals in nets.items():
        for terminal in terminals:
            net_of[terminal] = net

    def onward(net):
        """Scan inputs, lockup latches and scan outputs reached from a net, through buffers."""
        found, todo, seen = [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets[current]:
                master = components.get(inst, {}).get("master", "")
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("out", pin))
                elif pin == "SCD":
                    found.append(("flop", inst))
                elif pin == "D" and "dlxtn" in master:
                    found.append(("latch", inst))
                elif pin == "A" and re.search(r"__(clk)?(buf|bufbuf|bufinv|inv|invlp)_\d+$", master):
                    todo.extend(net_of[inst, out] for out in ("X", "Y") if (inst, out) in net_of)
        return found

    chains = {}
    for index in range(CHAINS):
        start = net_of.get(("PIN", f"scan_in[{index}]"))
        if start is None:
            raise Unreadable(f"scan_in[{index}] is on no net")
        length, net, latches = 0, start, 0
        while True:
            steps = onward(net)
            if len(steps) != 1:
                raise Unreadable(f"chain {index} forks or stops after {length} flip-flops: {steps[:4]}")
            kind, name = steps[0]
            if kind == "out":
                chains[index] = (length, latches, name)
                break
            if kind == "latch":
                latches += 1
            else:
                length += 1
            net = net_of.get((name, "Q"))
            if net is None:
                raise Unreadable(f"chain {index} stops at {name}, whose output is on no net")
            if length > 10 ** 6:
                raise Unreadable(f"chain {index} loops")
    return chains


def netlist_macros(path):
    """SRAM instances of the synthesized netlist, by name."""
    found = {}
    for master, name in re.findall(r"^\s*(sky130_sram_\S+)\s+\\?(\S+)\s*\(", read(path), re.M):
        found[unescape(name)] = master
    if not found:
        raise Unreadable(f"{path} has no SRAM instance")
    return found


def lanes_of(path):
    found = re.search(r"parameter\s+(?:int\s+)?LANES\s*=\s*(\d+)", read(path))
    if not found:
        raise Unreadable(f"{path} sets no LANES")
    return int(found[1])


def box_of(macro, sizes):
    w, h = sizes[macro["master"]]
    if macro["orient"] in ("E", "W", "FE", "FW"):
        w, h = h, w
    x, y = macro["at"]
    return (x, y, x + w, y + h)


def gap(a, b):
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])


def settings(path):
    found = {}
    for name, value in re.findall(r"^export (\w+) \??= (.*)$", read(path), re.M):
        found[name] = value.strip()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--synth-area", required=True, help="synthesis results with the line 'area N'")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, for the expected macros")
    parser.add_argument("--top", required=True, help="the top RTL file, for LANES")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--chains", help="the stitch report, for the record")
    args = parser.parse_args()

    misses = []

    def expect(condition, text):
        print(("ok    " if condition else "MISS  ") + text)
        if not condition:
            misses.append(text)

    try:
        design = parse_def(read(args.def_file))
        flow = settings(args.config)
        pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
        platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/sky130hd")
        lefs = args.lef or [f"{platform}/lef/sky130_fd_sc_hd_merged.lef"] + [
            f"{pdk}/sky130A/libs.ref/sky130_sram_macros/lef/{name}.lef"
            for name in ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")]
        sizes = lef_sizes(lefs)
        synth = re.search(r"^area ([\d.]+)", read(args.synth_area), re.M)
        if not synth:
            raise Unreadable(f"{args.synth_area} gives no area")
        components = design["components"]

        # outline and utilization
        die = design["die"]
        width, height = die[2] - die[0], die[3] - die[1]
        expect(abs(width / height / ASPECT - 1) < 0.002, f"outline {width:.2f} x {height:.2f} um, ratio {width / height:.4f} (4:3)")
        rows = design["rows"]
        core = (min(r[0] for r in rows), min(r[1] for r in rows),
                max(r[0] + r[2] * r[4] for r in rows), max(r[1] + r[3] * 2.72 for r in rows))
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        macros = {name: c for name, c in components.items() if c["master"].startswith("sky130_sram_")}
        unknown = {c["master"] for c in components.values() if c["master"] not in sizes}
        if unknown:
            raise Unreadable(f"no LEF size for {sorted(unknown)[:3]}")
        macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros.values())
        taps = [c for c in components.values() if "tapvpwrvgnd" in c["master"]]
        tap_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in taps)
        cell_area = float(synth[1]) - macro_area
        planned = 100 * (cell_area + tap_area + macro_area) / core_area
        placed_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values()
                          if not re.search(r"__(fill|decap)", c["master"]))
        expect(abs(planned - UTILIZATION) <= TOLERANCE,
               f"utilization {planned:.2f}% (synthesized cells {cell_area:.0f}, taps {tap_area:.0f}, macros {macro_area:.0f} um2 "
               f"over a core of {core_area:.0f} um2); placed {100 * placed_area / core_area:.2f}%")

        # macros: the netlist's, with halos, fixed, apart, on the grid
        expected = netlist_macros(args.netlist)
        lanes = lanes_of(args.top)
        banks = sorted(name for name in expected if "colbank" in name)
        expect(len(banks) == lanes, f"{len(banks)} column banks in the netlist for LANES = {lanes}")
        expect(set(macros) == set(expected), f"{len(macros)} SRAM macros placed, {len(expected)} in the netlist"
               + "".join(f", {name} missing" for name in sorted(set(expected) - set(macros)))
               + "".join(f", {name} extra" for name in sorted(set(macros) - set(expected))))
        expect(len(design["blockages"]) > 0, f"{len(design['blockages'])} placement blockages in the channels")
        boxes = {name: box_of(macro, sizes) for name, macro in macros.items()}
        for name, macro in sorted(macros.items()):
            expect(macro["halo"] is not None and min(macro["halo"]) > 0, f"{name} has a halo {macro['halo']}")
            expect(macro["status"] in ("FIXED", "FIRM", "COVER"), f"{name} is fixed ({macro['status']})")
            above = boxes[name][3] % GRID_LINE
            expect(TOP_EDGE[0] <= above <= TOP_EDGE[1], f"{name} top edge {above:.2f} um above the {GRID_LINE} um grid")
        names = sorted(boxes)
        pairs = [(gap(boxes[first], boxes[second]), first, second)
                 for index, first in enumerate(names) for second in names[index + 1:]]
        if pairs:
            distance, first, second = min(pairs)
            expect(distance >= CHANNEL - 0.005, f"closest macros {first} and {second}, {distance:.2f} um apart")

        # orientation by role
        centre = {name: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for name, box in boxes.items()}
        bank_y = [centre[name][1] for name in banks if name in centre]
        middle = (min(bank_y) + max(bank_y)) / 2 if bank_y else (core[1] + core[3]) / 2
        bands = {role: next((name for name in macros if name.startswith(f"u_band_{role}")), None) for role in "iq"}
        for name, macro in sorted(macros.items()):
            orient = macro["orient"]
            if name.startswith("u_chest"):
                westmost = centre[name][0] == min(x for x, y in centre.values())
                expect(orient in ("E", "FW") and westmost, f"{name} west, turned with port 0 to the west ({orient})")
            elif "colbank" in name:
                below = centre[name][1] < middle
                expect(orient in (("N", "FN") if below else ("S", "FS")),
                       f"{name} port 1 faces the lane channel ({orient}, {'below' if below else 'above'} it)")
            elif name.startswith("u_band_i"):
                higher = bands["q"] is None or centre[name][1] > centre[bands["q"]][1]
                expect(orient in ("S", "FS") and higher, f"{name} above the accumulator, port 1 down ({orient})")
            elif name.startswith("u_band_q"):
                lower = bands["i"] is None or centre[name][1] < centre[bands["i"]][1]
                expect(orient in ("N", "FN") and lower, f"{name} below the accumulator, port 1 up ({orient})")
            else:
                expect(False, f"{name} has no planned place")
            if name.startswith("u_band"):
                eastmost = all(centre[name][0] > centre[other][0] for other in banks if other in centre)
                expect(eastmost, f"{name} east of the column banks")

        # pins by edge and layer
        for name, pin in sorted(design["pins"].items()):
            side = next((side for prefix, side in SIDES.items() if name.startswith(prefix)), None)
            if name in ("ring_clk", "ring_rst_n", "core_clk", "core_rst_n"):
                side = "S"
            if pin["at"] is None:
                expect(False, f"pin {name} is not placed")
                continue
            found = edge(pin["at"], die)
            if found != side or pin["layer"] not in PIN_LAYERS:
                expect(False, f"pin {name} on edge {found} and {pin['layer']} (planned {side}, met2 or met3)")
        expect(True, f"{len(design['pins'])} pins checked for edge and layer")

        # scan chains
        chains = trace_chains(design)
        lengths = [chains[index][0] for index in range(CHAINS)]
        expect(len(chains) == CHAINS, f"{len(chains)} scan chains")
        expect(max(lengths) <= (1 + BALANCE) * min(lengths), f"chain lengths {lengths}, within 10%")
        for index, (length, latches, out) in chains.items():
            expect(latches <= 1, f"chain {index} changes clock domain {latches} times, out at {out}")

        # routing layers
        expect(flow.get("MIN_ROUTING_LAYER") == "met1" and flow.get("MAX_ROUTING_LAYER") == "met4",
               f"signal layers {flow.get('MIN_ROUTING_LAYER')} to {flow.get('MAX_ROUTING_LAYER')}")
    except Unreadable as error:
        print(f"MISS  cannot read: {error}")
        return 2

    print(f"{len(misses)} missed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
