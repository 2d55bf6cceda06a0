#!/usr/bin/env python3
"""Simulates reset and idle cycles in four states and fails on an unknown control output."""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time

BENCH = "tests/xcheck/xcheck_tb.sv"


class Broken(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="top, RTL files and macros")
    parser.add_argument("--netlist", help="simulate this netlist with the kit's cell models instead of the RTL")
    parser.add_argument("--out", required=True, help="folder for the run's files")
    parser.add_argument("--cycles", type=int, default=2000, help="core cycles after the release")
    args = parser.parse_args()

    failures = []
    try:
        try:
            with open(args.design) as file:
                design = json.load(file)
        except (OSError, ValueError) as error:
            raise Broken(f"{args.design}: {error}")
        kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")

        # kit cells for the netlist and for the clock gates that the RTL instantiates
        defines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY=#1"]
        sources = [f"{kit}/sky130_fd_sc_hd/verilog/primitives.v", f"{kit}/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"]
        sources += [f"{kit}/sky130_sram_macros/verilog/{name}.v" for name in design.get("macros") or []]
        sources += [args.netlist] if args.netlist else design["files"]
        sources.append(BENCH)
        for source in sources:
            if not os.path.isfile(source):
                raise Broken(f"{source} is missing")

        os.makedirs(args.out, exist_ok=True)
        files = os.path.join(args.out, "files.f")
        with open(files, "w") as file:
            file.writelines(f"{line}\n" for line in defines + [os.path.abspath(source) for source in sources])

        template = os.environ.get("SIMULATE")
        if not template:
            raise Broken("SIMULATE names no simulator command")
        command = shlex.split(template.format(top="xcheck_tb", files=files)) + [f"+cycles={args.cycles}"]
        log = os.path.join(args.out, "simulation.log")
        started = time.time()
        with open(log, "w") as file:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=3600)
        lines = [line.rstrip() for line in open(log) if line.startswith("XCHECK")]
        for line in lines:
            print(line)
        print(f"simulated {'the netlist' if args.netlist else 'the RTL'} in {time.time() - started:.1f} s, log {log}")
        if result.returncode != 0:
            failures.append(f"the simulator exited with {result.returncode}")
        if not lines or lines[-1] != "XCHECK PASS":
            failures.append("the bench did not pass")
    except (Broken, KeyError, OSError, subprocess.TimeoutExpired) as error:
        failures.append(f"cannot run: {error}")

    for failure in failures:
        print(f"FAIL  {failure}")
    print("X check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
