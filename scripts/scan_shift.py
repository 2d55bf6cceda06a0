#!/usr/bin/env python3
"""Shifts patterns through every scan chain of a netlist and compares what comes out."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict

CHAINS = 8
PATTERN_BITS = 128
BENCH = "tests/scan/scan_shift_tb.sv"
PASSING = re.compile(r"__(clk)?(buf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTING = re.compile(r"__(clk)?(inv|invlp|bufinv)_\d+$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s(){},]+)\s*\)")


class Broken(Exception):
    pass


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise Broken(f"{path}: {error.strerror}")


def parse_netlist(text):
    cells, nets, loads = {}, {}, defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        name = name.lstrip("\\")
        cells[name] = master
        for pin, net in CONNECTION.findall(body):
            net = net.lstrip("\\")
            nets[name, pin] = net
            loads[net].append((name, pin))
    for target, source in re.findall(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^\s;]+)\s*;", text, re.M):
        loads[source.lstrip("\\")].append(("=", target.lstrip("\\")))
    if not cells:
        raise Broken("the netlist has no cell instance")
    return cells, nets, loads


def onward(cells, nets, loads, start, inverted):
    """Scan inputs, lockup latches and scan outputs reached from a net through buffers and inverters."""
    found, todo, seen = [], [(start, inverted)], set()
    while todo:
        net, inverted = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            found.append(("out", net, inverted))
        for inst, pin in loads.get(net, []):
            master = cells.get(inst, "")
            if inst == "=":
                todo.append((pin, inverted))
            elif pin == "SCD":
                found.append(("flop", inst, inverted))
            elif pin == "D" and "__dlxtn_" in master:
                found.append(("latch", inst, inverted))
            elif pin == "A" and PASSING.search(master) and (inst, "X") in nets:
                todo.append((nets[inst, "X"], inverted))
            elif pin == "A" and INVERTING.search(master) and (inst, "Y") in nets:
                todo.append((nets[inst, "Y"], not inverted))
    return found


def trace(netlist, index):
    cells, nets, loads = netlist
    net, flops, latches, inverted = f"scan_in[{index}]", 0, 0, False
    while True:
        found = onward(cells, nets, loads, net, inverted)
        if len(found) != 1:
            raise Broken(f"chain {index} forks or stops after {flops} flip-flops: {found[:3]}")
        kind, name, inverted = found[0]
        if kind == "out":
            if name != f"scan_out[{index}]":
                raise Broken(f"chain {index} ends at {name}")
            return flops, latches, inverted
        if kind == "flop":
            flops += 1
        else:
            latches += 1
        if (name, "Q") not in nets:
            raise Broken(f"chain {index} stops at {name}, whose Q is open")
        net = nets[name, "Q"]
        if flops + latches > 10 ** 6:
            raise Broken(f"chain {index} loops")


def stitched_lengths(path):
    lengths = {int(chain): int(count) for chain, count in
               re.findall(r"^chain (\d+): (\d+) flip-flops", read(path), re.M)}
    if sorted(lengths) != list(range(CHAINS)):
        raise Broken(f"{path} lists chains {sorted(lengths)}")
    return lengths


def streams(seed, cycles):
    """One word a shift cycle, bit i for chain i: a walking one, a walking zero, then random bits."""
    draw = random.Random(seed)
    words = []
    for cycle in range(cycles):
        word = 0
        for chain in range(CHAINS):
            if cycle < 17:
                bit = cycle == (chain % 17)
            elif cycle < 34:
                bit = cycle - 17 != (chain % 17)
            else:
                bit = draw.getrandbits(1)
            word |= bit << chain
        words.append(word)
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", help="the stitch report, whose lengths the netlist must have")
    parser.add_argument("--out", required=True, help="folder for the run's files")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    failures = []
    try:
        started = time.time()
        text = read(args.netlist)
        netlist = parse_netlist(text)
        stitched = stitched_lengths(args.chains) if args.chains else {}

        # chains by tracing
        lengths, inverted = {}, 0
        for index in range(CHAINS):
            try:
                flops, latches, flipped = trace(netlist, index)
            except Broken as error:
                failures.append(str(error))
                continue
            lengths[index] = flops
            inverted |= flipped << index
            note = ""
            if stitched and stitched[index] != flops:
                failures.append(f"chain {index} has {flops} flip-flops, the stitch report {stitched[index]}")
                note = f", stitched with {stitched[index]}"
            print(f"chain {index}: {flops} flip-flops, lockup latches {latches}{', inverted' if flipped else ''}{note}")
        expected = {index: stitched.get(index, lengths.get(index)) for index in range(CHAINS)}
        if None in expected.values():
            raise Broken("no length to simulate for a chain that cannot be traced")
        print(f"traced in {time.time() - started:.1f} s")

        # run files
        os.makedirs(args.out, exist_ok=True)
        cycles = max(expected.values()) + PATTERN_BITS
        pattern = os.path.join(args.out, "streams.txt")
        with open(pattern, "w") as file:
            file.writelines(f"{word:08b}\n" for word in streams(args.seed, cycles))
        kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
        macros = sorted(set(re.findall(r"^\s*(sky130_sram_\w+)\s", text, re.M)))
        sources = [f"{kit}/sky130_fd_sc_hd/verilog/primitives.v", f"{kit}/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"]
        sources += [f"{kit}/sky130_sram_macros/verilog/{name}.v" for name in macros]
        sources += [args.netlist, BENCH]
        for source in sources:
            if not os.path.isfile(source):
                raise Broken(f"{source} is missing")
        files = os.path.join(args.out, "files.f")
        with open(files, "w") as file:
            # sequential cells get one unit of delay, so that zero-delay clock gates and buffers cannot race the data
            file.write("+define+FUNCTIONAL\n+define+UNIT_DELAY=#1\n")
            file.writelines(f"{os.path.abspath(source)}\n" for source in sources)

        # simulation
        template = os.environ.get("SIMULATE")
        if not template:
            raise Broken("SIMULATE names no simulator command")
        command = shlex.split(template.format(top="scan_shift_tb", files=files))
        command += [f"+streams={pattern}", f"+cycles={cycles}", f"+invert={inverted:02x}"]
        command += [f"+length{index}={expected[index]}" for index in range(CHAINS)]
        log = os.path.join(args.out, "simulation.log")
        started = time.time()
        with open(log, "w") as file:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=3600)
        lines = [line.rstrip() for line in open(log) if line.startswith("SCAN")]
        for line in lines:
            print(line)
        print(f"simulated {cycles} shift cycles in {time.time() - started:.1f} s, log {log}")
        if result.returncode != 0:
            failures.append(f"the simulator exited with {result.returncode}")
        if not lines or lines[-1] != "SCAN PASS":
            failures.append("the bench did not pass")
    except (Broken, OSError, subprocess.TimeoutExpired) as error:
        failures.append(f"cannot run: {error}")

    for failure in failures:
        print(f"FAIL  {failure}")
    print("scan shift " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
