#!/usr/bin/env python3
"""Transistor-level read timing, setup and hold of the SRAM macros at three corners."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import threading
import time

import kit_models

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = os.path.join(PDK_ROOT, "sky130A")
LIBRARY = os.path.join(KIT, "libs.tech/combined/sky130.lib.spice")
NETLISTS = os.path.join(KIT, "libs.ref/sky130_sram_macros/spice")
LIBERTY = os.path.join(KIT, "libs.ref/sky130_sram_macros/lib")

# "data": the capture runs also test port 0's data and mask registers.
# "seeded": the capture's first brackets lie around CAPTURE_SEEDS, not at -1 to 1 ns.
# A macro without "data" has its data and mask registers tested by the check "data":
# capture runs of their own, seeded, that test them beside the address and select
# registers, so that the macro's earlier capture runs stand unchanged.
MACROS = {
    "sky130_sram_2kbyte_1rw1r_32x512_8": {"address_bits": 9, "column_bits": 2, "data": True, "seeded": True},
    "sky130_sram_1kbyte_1rw1r_32x256_8": {"address_bits": 8, "column_bits": 1},
}
CORNERS = {"tt": (1.80, 25), "ss": (1.60, 100), "ff": (1.95, -40)}

# Centres of the first capture brackets of a seeded macro, in ns, from the 32x256
# macro's capture in rounds 1 to 3 (sram_corners.rst): its address, data and mask
# registers are the cell that the 32x512 macro uses. A bracket reaches SEED_HALF_WIDTH
# to each side, and one that holds no failing or no passing offset moves outward in
# the next round, as an unseeded one does.
CAPTURE_SEEDS = {"tt": {"setup": -0.17, "hold": 0.22},
                 "ss": {"setup": -0.25, "hold": 0.31},
                 "ff": {"setup": -0.12, "hold": 0.19}}
SEED_HALF_WIDTH = 0.2

# Read runs on the layout's extraction: "wires" with the kit's wire capacitance,
# "wires_eco" with that of the kit update (extract_macros.py writes both).
WIRED = {"wires": "", "wires_eco": "_eco", "clock_wires": ""}
CHECKS = ["read", "capture", "data", "clock", "wires", "wires_eco", "clock_wires"]

PERIOD = 13.0208
FIRST_EDGE = 4.0
# 0.1 ns from 10% to 90%, so the straight ramp runs 0.125 ns end to end
RAMP = 0.125
LOAD = 6.89e-15
WORD_A = 0xA5A55A5A
WORD_B = WORD_A ^ 0xFFFFFFFF
LEVEL_LOW, LEVEL_HIGH = 0.1, 0.9
CAPTURE_CYCLES = (0, 1, 2, 3)

RESULT = re.compile(r"^\s*([a-z]\w*)\s*=\s*([-+]?[0-9.]+(?:e[-+]?\d+)?)", re.IGNORECASE | re.MULTILINE)


class RunFailed(Exception):
    pass


class NotFinished(RunFailed):
    pass


# with --finished-only no run is started, and a deck without a finished run fails
FINISHED_ONLY = False


def edge(cycle):
    return FIRST_EDGE + cycle * PERIOD


def ns(value):
    return f"{value:.4f}n"


class Deck:
    """A testbench around one macro instance, with its pins driven cycle by cycle."""

    def __init__(self, macro, corner, models, title, netlist=None):
        self.macro = macro
        self.netlist = netlist
        self.bits = MACROS[macro]["address_bits"]
        self.vdd, self.temperature = CORNERS[corner]
        self.models = models
        self.title = title
        self.waves = {}
        self.measures = []
        self.saves = []
        self.stop = None

    def pins(self):
        pins = [f"din0_{i}" for i in range(31, -1, -1)]
        pins += [f"addr0_{i}" for i in range(self.bits - 1, -1, -1)]
        pins += [f"addr1_{i}" for i in range(self.bits - 1, -1, -1)]
        pins += ["csb0", "csb1", "web0", "clk0", "clk1"]
        pins += [f"wmask0_{i}" for i in range(3, -1, -1)]
        pins += [f"dout0_{i}" for i in range(31, -1, -1)]
        pins += [f"dout1_{i}" for i in range(31, -1, -1)]
        return pins + ["vccd1", "vssd1"]

    def drive(self, pin, initial, changes):
        """Pin starts at a logic level and ramps to each (time, level) in turn."""
        self.waves[pin] = (initial, sorted(changes))

    def clock(self, cycles):
        changes = []
        for cycle in range(cycles):
            changes += [(edge(cycle) - RAMP / 2, 1), (edge(cycle) + PERIOD / 2 - RAMP / 2, 0)]
        self.drive("clk0", 0, changes)
        self.drive("clk1", 0, changes)

    def source(self, pin):
        initial, changes = self.waves[pin]
        points = [(0.0, initial)]
        level = initial
        for start, value in changes:
            if value == level:
                continue
            if start < points[-1][0] + 1e-4:
                raise ValueError(f"{pin}: changes at {start:.4f} ns overlap")
            points += [(start, level), (start + RAMP, value)]
            level = value
        text = " ".join(f"{ns(point)} {value * self.vdd:.4f}" for point, value in points)
        return f"V{pin} {pin} 0 PWL({text})"

    def text(self):
        nodes = self.pins() if self.netlist is None else port_nodes(self.netlist, self.macro, self.pins())
        # an extraction holds metal that only capacitance ties to the rest, so every node gets a
        # 1 Tohm path to ground, which the operating point needs
        options = ".options klu method=gear" + ("" if self.netlist is None else " rshunt=1e12")
        lines = [f"* {self.title}",
                 f'.include "{self.models}"',
                 f'.include "{self.netlist or os.path.join(NETLISTS, self.macro + ".spice")}"',
                 f".temp {self.temperature}",
                 options,
                 f"Vvccd1 vccd1 0 {self.vdd}",
                 "Vvssd1 vssd1 0 0",
                 "Xmacro " + " ".join(nodes) + " " + self.macro]
        for pin in sorted(self.waves):
            lines.append(self.source(pin))
        for port in (0, 1):
            for bit in range(32):
                lines.append(f"Cload{port}_{bit} dout{port}_{bit} 0 {LOAD}")
        lines += self.measures
        lines.append(".save " + " ".join(sorted(set(self.saves))))
        lines.append(f".tran 50p {ns(self.stop)}")
        lines.append(".end")
        return "\n".join(lines) + "\n"

    def find(self, name, node, at):
        self.measures.append(f".meas tran {name} FIND v({node}) AT={ns(at)}")
        self.saves.append(f"v({node})")
        return name

    def delay(self, name, trigger, trigger_edge, target, target_edge, after):
        half = self.vdd / 2
        self.measures.append(
            f".meas tran {name} TRIG v({trigger}) VAL={half} TD={ns(after)} {trigger_edge}=1 "
            f"TARG v({target}) VAL={half} TD={ns(after)} {target_edge}=1")
        self.saves += [f"v({trigger})", f"v({target})"]
        return name


def port_nodes(netlist, macro, pins):
    """The testbench nodes in the order of the extracted subcircuit's ports."""
    ports = None
    for line in kit_models.logical_lines(netlist):
        words = line.split()
        if words[0].lower() == ".subckt" and words[1] == macro:
            ports = [word for word in words[2:] if "=" not in word]
            break
    if ports is None:
        raise RunFailed(f"{netlist}: no subcircuit {macro}")
    nodes = [re.sub(r"\[(\d+)\]", r"_\1", port) for port in ports]
    if sorted(nodes) != sorted(pins):
        raise RunFailed(f"{netlist}: the ports of {macro} differ from the macro's pins")
    return nodes


def bit(word, index):
    return (word >> index) & 1


def read_deck(macro, corner, models, netlist=None):
    """Write A and B from port 0, then read them back crosswise on both ports.

    Cycle 0 writes WORD_A at address 5 and cycle 1 writes WORD_B, its complement, at the
    last address but five. Cycle 2 reads A on port 1 and B on port 0, cycle 3 the other
    way round, so that every dout bit of each port rises once after a falling edge, and
    the bits that were high in cycle 2 fall when the next access precharges the bit lines.
    """
    wires = "" if netlist is None else ", extracted layout"
    deck = Deck(macro, corner, models, f"{macro} read at {corner}, {CORNERS[corner][0]:.2f} V, "
                                       f"{CORNERS[corner][1]} C{wires}", netlist)
    bits = deck.bits
    address_a, address_b = 5, (1 << bits) - 6
    deck.clock(4)
    change = lambda cycle: edge(cycle) - PERIOD / 4

    port0 = [("write", address_a, WORD_A), ("write", address_b, WORD_B), ("read", address_b, WORD_B),
             ("read", address_a, WORD_A)]
    port1 = [None, None, ("read", address_a, WORD_A), ("read", address_b, WORD_B)]

    def sequence(values):
        return values[0], [(change(cycle), value) for cycle, value in enumerate(values) if cycle > 0]

    deck.drive("csb0", *sequence([0, 0, 0, 0]))
    deck.drive("web0", *sequence([0 if kind == "write" else 1 for kind, _, _ in port0]))
    for i in range(4):
        deck.drive(f"wmask0_{i}", 1, [])
    for i in range(32):
        deck.drive(f"din0_{i}", *sequence([bit(WORD_A, i), bit(WORD_B, i), bit(WORD_B, i), bit(WORD_B, i)]))
    for i in range(bits):
        deck.drive(f"addr0_{i}", *sequence([bit(address, i) for _, address, _ in port0]))
        deck.drive(f"addr1_{i}", *sequence([bit(entry[1] if entry else address_a, i) for entry in port1]))
    deck.drive("csb1", *sequence([1 if entry is None else 0 for entry in port1]))

    expected = {}
    for port, schedule in ((0, port0), (1, port1)):
        for cycle in (2, 3):
            word = schedule[cycle][2]
            fall = edge(cycle) + PERIOD / 2
            for i in range(32):
                if bit(word, i):
                    name = deck.delay(f"rise{port}_{cycle}_{i}", f"clk{port}", "FALL", f"dout{port}_{i}", "RISE",
                                      fall - 0.5)
                    expected[name] = ("rise", port, i)
                sample = deck.find(f"word{port}_{cycle}_{i}", f"dout{port}_{i}", edge(cycle + 1) - 0.2)
                expected[sample] = ("level", port, bit(word, i))
        word = schedule[2][2]
        for i in range(32):
            if bit(word, i):
                name = deck.delay(f"fall{port}_{i}", f"clk{port}", "RISE", f"dout{port}_{i}", "FALL",
                                  edge(3) - 0.5)
                expected[name] = ("fall", port, i)
    deck.stop = edge(3) + PERIOD - 0.1
    # the extraction's reads at ss end after the next edge, so they get half a period more
    if netlist is not None and corner == "ss":
        deck.stop += PERIOD / 2
    # at ff the extraction's runs would take over three hours, so they stop once the
    # second cycle's bits have precharged and leave the last read out
    if netlist is not None and corner == "ff":
        deck.stop = edge(3) + PERIOD / 3
    return deck, expected


def clock_nodes(netlist):
    """The clock nets of the input registers: clk_buf0 and clk_buf1 in the kit's netlist.

    The extraction names each net after one of its labels, so its register clock
    nets are those labelled clk in a register array.
    """
    if netlist is None:
        return ["xmacro.clk_buf0", "xmacro.clk_buf1"]
    names = set()
    for line in kit_models.logical_lines(netlist):
        if line[0] in "Xx":
            names.update(word for word in line.split()[1:5] if re.search(r"_dff_\d+\.clk$", word))
    if len(names) < 2:
        raise RunFailed(f"{netlist}: {len(names)} register clock nets found")
    return ["xmacro." + name for name in sorted(names)]


def clock_deck(macro, corner, models, netlist=None):
    """Both ports idle, with clk1 a quarter period after clk0, so each clock net shows its port."""
    wires = "" if netlist is None else ", extracted layout"
    deck = Deck(macro, corner, models, f"{macro} register clocks at {corner}, {CORNERS[corner][0]:.2f} V, "
                                       f"{CORNERS[corner][1]} C{wires}", netlist)
    for port, shift in ((0, 0.0), (1, PERIOD / 4)):
        changes = []
        for cycle in range(2):
            changes += [(edge(cycle) + shift - RAMP / 2, 1), (edge(cycle) + shift + PERIOD / 2 - RAMP / 2, 0)]
        deck.drive(f"clk{port}", 0, changes)
        deck.drive(f"csb{port}", 1, [])
        for i in range(deck.bits):
            deck.drive(f"addr{port}_{i}", 0, [])
    deck.drive("web0", 1, [])
    for i in range(32):
        deck.drive(f"din0_{i}", 0, [])
    for i in range(4):
        deck.drive(f"wmask0_{i}", 1, [])
    expected = {}
    for index, node in enumerate(clock_nodes(netlist)):
        for port in (0, 1):
            name = deck.delay(f"clock{port}_{index}", f"clk{port}", "RISE", node, "RISE", edge(1) - 0.5)
            expected[name] = (port, node)
    deck.stop = edge(1) + PERIOD / 2
    return deck, expected


def clock_results(expected, values):
    """Each port's delay to its register clock net: the net that follows that port's clock first."""
    result = {}
    for port in (0, 1):
        mine = [values[name] * 1e9 for name, (each_port, node) in expected.items() if each_port == port
                and 0 < values[name] * 1e9 < PERIOD / 4 - 0.5]
        if not mine:
            raise RunFailed(f"no register clock net follows clk{port}")
        result[f"clock{port}"] = max(mine)
    return result


def with_data(macro, kind):
    """Whether a capture check of this kind tests port 0's data and mask registers."""
    return bool(MACROS[macro].get("data")) or kind == "data"


def register_nodes(macro, port, data=None):
    """The inverted output of each address register bit, and of the select register."""
    if data is None:
        data = MACROS[macro].get("data")
    column = MACROS[macro]["column_bits"]
    bits = MACROS[macro]["address_bits"]
    nodes = {}
    for i in range(bits):
        if i < column:
            instance = f"xcol_address{port}.xdff_r0_c{i}" if column > 1 else f"xcol_address{port}.xdff_r0_c0"
        else:
            instance = f"xrow_address{port}.xdff_r{i - column}_c0"
        nodes[f"addr{port}_{i}"] = f"xmacro.{instance}.on"
    nodes[f"csb{port}"] = f"xmacro.xcontrol{port}.xctrl_dffs.xdff_r0_c0.xdff_buf_dff.on"
    if port == 0 and data:
        for i in range(32):
            nodes[f"din0_{i}"] = f"xmacro.xdata_dff0.xdff_r0_c{i}.on"
        for i in range(4):
            nodes[f"wmask0_{i}"] = f"xmacro.xwmask_dff0.xdff_r0_c{i}.on"
    return nodes


def signal_of(pin):
    """The register check that a pin belongs to: addr, csb, din or wmask."""
    return re.match(r"(addr|csb|din|wmask)", pin).group(1)


def capture_signals(macro, port, data=None):
    if data is None:
        data = MACROS[macro].get("data")
    return ("addr", "csb") + (("din", "wmask") if port == 0 and data else ())


def capture_deck(macro, corner, models, offsets, label, data=None):
    """Move each address and select pin by its own offset around the rising edges.

    Every register in a port shares one clock net, so each address bit can test a
    different offset in the same cycle. Cycles 0 and 2 test setup: the pin changes to
    the new level at the edge minus the offset. Cycles 1 and 3 test hold: the pin is
    set a quarter period ahead and changes back at the edge plus the offset. A test
    passes when the register holds the new level half a clock later.
    """
    title = "register capture with data" if data and not MACROS[macro].get("data") else "register capture"
    deck = Deck(macro, corner, models, f"{macro} {title} at {corner}, round {label}")
    bits = deck.bits
    deck.clock(4)
    for i in range(4):
        deck.drive(f"wmask0_{i}", 1, [])
    for i in range(32):
        deck.drive(f"din0_{i}", 0, [])
    deck.drive("web0", 1, [])

    expected = {}
    for port in (0, 1):
        nodes = register_nodes(macro, port, data)
        for pin, node in nodes.items():
            level = 1
            changes = []
            for cycle in CAPTURE_CYCLES:
                kind = "hold" if cycle % 2 else "setup"
                offset = offsets[(pin, kind, cycle)]
                if kind == "setup":
                    level = 1 - level
                    changes.append((edge(cycle) - offset - RAMP / 2, level))
                    target = level
                else:
                    # csb idles high after a hold test, so its setup test always selects
                    if pin.startswith("csb"):
                        target = level
                        changes.append((edge(cycle) + offset - RAMP / 2, 1 - level))
                        level = 1 - level
                    else:
                        target = 1 - level
                        changes.append((edge(cycle) - PERIOD / 4, target))
                        changes.append((edge(cycle) + offset - RAMP / 2, level))
                name = deck.find(f"q_{pin}_{cycle}", node, edge(cycle) + PERIOD / 2 - 0.3)
                expected[name] = (pin, kind, cycle, offset, target)
            deck.drive(pin, 1, changes)
    deck.stop = edge(3) + PERIOD / 2
    return deck, expected


def ngspice(deck_text, folder, threads, timeout):
    """Run one deck in its own folder, unless an identical run already finished there."""
    os.makedirs(folder, exist_ok=True)
    digest = hashlib.sha256(deck_text.encode()).hexdigest()
    deck_path = os.path.join(folder, "deck.sp")
    log_path = os.path.join(folder, "ngspice.log")
    record_path = os.path.join(folder, "run.json")
    usage = os.path.join(folder, "usage.txt")
    # a run stopped by hand keeps its reason in stopped.txt, until a changed deck runs there
    stopped = os.path.join(folder, "stopped.txt")
    if os.path.exists(stopped) and os.path.exists(deck_path):
        reason = open(stopped).read().strip()
        if open(deck_path).read() == deck_text:
            raise RunFailed("stopped: " + reason)
        if FINISHED_ONLY:
            raise RunFailed("stopped, with the testbench before its last change: " + reason)
        os.remove(stopped)
    if not FINISHED_ONLY:
        wait_for_other(folder, deck_path, deck_text)
    if os.path.exists(record_path):
        with open(record_path) as handle:
            record = json.load(handle)
        if record.get("digest") == digest and record.get("status") == 0:
            return record
    elif finished(deck_path, deck_text, usage, log_path):
        # a run that outlived its driver is taken as it stands, and the parse judges it
        words = open(usage).read().split()
        record = {"digest": digest, "status": 0, "wall_s": float(words[0]), "peak_mb": round(int(words[1]) / 1024)}
        with open(record_path, "w") as handle:
            json.dump(record, handle)
        return record
    if FINISHED_ONLY:
        raise NotFinished(f"no finished run in {os.path.basename(folder)}")
    with open(deck_path, "w") as handle:
        handle.write(deck_text)
    with open(os.path.join(folder, ".spiceinit"), "w") as handle:
        handle.write(f"set ngbehavior=hsa\nset ng_nomodcheck\nset num_threads={threads}\n")
    environment = dict(os.environ, OMP_NUM_THREADS=str(threads))
    command = ["/usr/bin/time", "-f", "%e %M %x", "-o", usage, "timeout", str(timeout), "ngspice", "-b", "deck.sp"]
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT, env=environment)
        with open(os.path.join(folder, "pid"), "w") as handle:
            handle.write(str(process.pid))
        status = process.wait()
    record = {"digest": digest, "status": status, "wall_s": round(time.time() - start, 1)}
    try:
        with open(usage) as handle:
            words = handle.read().split()
        record["peak_mb"] = round(int(words[-2]) / 1024)
    except (OSError, ValueError, IndexError):
        record["peak_mb"] = None
    with open(record_path, "w") as handle:
        json.dump(record, handle)
    return record


def wait_for_other(folder, deck_path, deck_text):
    """Let a run of the same deck that another driver started end first."""
    try:
        with open(os.path.join(folder, "pid")) as handle:
            pid = int(handle.read())
        with open(deck_path) as handle:
            same = handle.read() == deck_text
    except (OSError, ValueError):
        return
    while same and alive(pid):
        time.sleep(30)


def alive(pid):
    """Whether a simulator run with this process number is still going; numbers are reused."""
    try:
        with open(f"/proc/{pid}/cmdline", "rb") as handle:
            return b"ngspice" in handle.read()
    except OSError:
        return False


def extracted_netlist(folder, macro, kind):
    return os.path.join(os.path.realpath(folder), macro + WIRED[kind], macro + "_cap.spice")


def wired_corners(kind, corners):
    """The kit update's wires matter for the ECO's read at ss and its precharge at ff."""
    return [corner for corner in corners if kind != "wires_eco" or corner in ("ss", "ff")]


def run_folders(out, key, rounds):
    macro, corner, kind = key
    if kind in ("read", "clock") or kind in WIRED:
        return [os.path.join(out, "runs", f"{macro}_{corner}_{kind}")]
    return [os.path.join(out, "runs", f"{macro}_{corner}_{kind}{label}") for label in range(1, rounds + 1)]


def running(out, key, rounds):
    for folder in run_folders(out, key, rounds):
        try:
            with open(os.path.join(folder, "pid")) as handle:
                if alive(int(handle.read())) and not os.path.exists(
                        os.path.join(folder, "run.json")):
                    return True
        except (OSError, ValueError):
            pass
    return False


def finished(deck_path, deck_text, usage, log_path):
    try:
        with open(deck_path) as handle:
            same = handle.read() == deck_text
        with open(usage) as handle:
            words = handle.read().split()
        with open(log_path, errors="replace") as handle:
            complete = "Total elapsed time" in handle.read()
    except OSError:
        return False
    return same and complete and len(words) >= 2 and (len(words) == 2 or words[2] == "0")


def parse(log_path, names, partial=False):
    """Every named measurement as a float, or an exception naming what is missing.

    With partial, the measurements that were found, those missing left out.
    """
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    found = {}
    for name, value in RESULT.findall(text):
        found[name.lower()] = float(value)
    failed = re.findall(r"measure\s+(\w+)\b[^\n]*?(?:failed|out of interval)", text, re.IGNORECASE)
    missing = [name for name in names if name.lower() not in found]
    if partial:
        return {name: found[name.lower()] for name in names if name.lower() in found}
    if failed or missing:
        listed = sorted(set(failed) | set(missing))
        raise RunFailed(f"{len(listed)} measurements missing or failed in {log_path}: {', '.join(listed[:8])}")
    return {name: found[name.lower()] for name in names}


def read_results(deck, expected, values, partial=False):
    """Rise and fall delays over the bits of each port, after checking the words read.

    With partial, a read that is still under way at the next rising edge, or after the
    testbench's end, is counted as late for its port in place of failing the run.
    """
    wrong = []
    result = {}
    for port in (0, 1):
        for arc in ("rise", "fall"):
            names = [name for name, entry in expected.items() if entry[0] == arc and entry[1] == port]
            delays = [values[name] * 1e9 for name in names if name in values]
            if not delays:
                raise RunFailed(f"no {arc} delays for port {port}")
            result[f"{arc}{port}_max"] = max(delays)
            result[f"{arc}{port}_min"] = min(delays)
            result[f"{arc}{port}_missing"] = len(names) - len(delays)
    for name, entry in expected.items():
        if entry[0] != "level":
            continue
        if name not in values:
            wrong.append(f"{name} past the end")
            continue
        level = values[name] / deck.vdd
        if (entry[2] == 1 and level < LEVEL_HIGH) or (entry[2] == 0 and level > LEVEL_LOW):
            wrong.append(f"{name}={values[name]:.3f}")
    if wrong and not partial:
        raise RunFailed("words read back wrong: " + ", ".join(wrong[:8]))
    for port in (0, 1):
        mine = [text for text in wrong if text.startswith(f"word{port}_")]
        result[f"unsampled{port}"] = sum(1 for text in mine if text.endswith("past the end"))
        result[f"late{port}"] = len(mine) - result[f"unsampled{port}"]
    return result


def liberty_values(macro):
    with open(os.path.join(LIBERTY, f"{macro}_TT_1p8V_25C.lib")) as handle:
        text = handle.read()
    block = text[text.index("bus(dout1)"):]
    rise = re.search(r"cell_rise\(CELL_TABLE\)\s*\{\s*values\(\"([^\"]+)\"", block).group(1)
    fall = re.search(r"cell_fall\(CELL_TABLE\)\s*\{\s*values\(\"([^\"]+)\"", block).group(1)
    address = text[text.index("bus(addr1)"):]
    setup = re.search(r"setup_rising;.*?values\(\"([^\"]+)\"", address, re.DOTALL).group(1)
    hold = re.search(r"hold_rising;.*?values\(\"([^\"]+)\"", address, re.DOTALL).group(1)
    csb = text[text.index("pin(csb1)"):]
    csb_setup = re.search(r"setup_rising;.*?values\(\"([^\"]+)\"", csb, re.DOTALL).group(1)
    csb_hold = re.search(r"hold_rising;.*?values\(\"([^\"]+)\"", csb, re.DOTALL).group(1)
    numbers = lambda row: [float(value) for value in row.split(",")]
    return {"rise": numbers(rise), "fall": numbers(fall), "setup": numbers(setup), "hold": numbers(hold),
            "csb_setup": numbers(csb_setup), "csb_hold": numbers(csb_hold)}


class Bracket:
    """Largest failing and smallest passing offset of one register check, in ns."""

    def __init__(self, low, high):
        self.low, self.high = low, high
        self.fail = None
        self.passed = None
        self.notes = []

    def points(self, count, guide=None):
        if guide is not None and self.low < guide.low < guide.high < self.high:
            return [guide.low, guide.high][:count] if count <= 2 else \
                [guide.low + (guide.high - guide.low) * k / (count - 1) for k in range(count)]
        return [self.low + (self.high - self.low) * (k + 1) / (count + 1) for k in range(count)]

    def update(self, outcomes):
        for offset, passed in outcomes:
            if passed:
                self.passed = offset if self.passed is None else min(self.passed, offset)
            else:
                self.fail = offset if self.fail is None else max(self.fail, offset)
        if self.fail is not None and self.passed is not None and self.passed < self.fail:
            self.notes.append(f"passed at {self.passed:.3f} below a failure at {self.fail:.3f}")
            self.passed = min((offset for offset, passed in outcomes if passed and offset > self.fail),
                              default=None)
        width = self.high - self.low
        if self.passed is None:
            self.low, self.high = self.high, self.high + 2 * width
        elif self.fail is None:
            self.low, self.high = self.low - 2 * width, self.low
        else:
            self.low, self.high = self.fail, self.passed

    def value(self):
        if self.passed is None or self.fail is None:
            return None
        return self.passed


def captured_level(signal, cycle):
    """Level that a passing test leaves in the register (see capture_deck)."""
    if signal == "csb":
        return 0
    return {0: 0, 1: 1, 2: 1, 3: 0}[cycle]


def capture_chain(macro, corner, models, out, rounds, hours, threads, timeout, log, run_kind="capture"):
    # a register's setup and hold differ with the level it captures, so each is closed in alone
    data = with_data(macro, run_kind)
    what = "register capture with data" if run_kind == "data" else "register capture"

    def first(kind):
        if not (MACROS[macro].get("seeded") or run_kind == "data"):
            return Bracket(-1.0, 1.0)
        centre = CAPTURE_SEEDS[corner][kind]
        return Bracket(round(centre - SEED_HALF_WIDTH, 4), round(centre + SEED_HALF_WIDTH, 4))

    brackets = {(port, signal, kind, level): first(kind)
                for port in (0, 1) for signal in capture_signals(macro, port, data) for kind in ("setup", "hold")
                for level in ((0,) if signal == "csb" else (0, 1))}
    pins_of = {}
    for port in (0, 1):
        for pin in register_nodes(macro, port, data):
            pins_of.setdefault((port, signal_of(pin)), []).append(pin)
    records = []
    for label in range(1, rounds + 1):
        spent = sum(record["wall_s"] for record in records)
        if records and spent + records[-1]["wall_s"] > hours * 3600:
            log(f"{macro} {corner}: round {label} left out, {spent / 3600:.1f} of {hours} hours spent")
            break
        offsets = {}
        tested = {}
        for (port, signal, kind, level), bracket in brackets.items():
            cycles = [cycle for cycle in CAPTURE_CYCLES if (cycle % 2 == 1) == (kind == "hold")
                      and captured_level(signal, cycle) == level]
            pins = pins_of[(port, signal)]
            guide = brackets[(port, "addr", kind, 0)] if signal == "csb" and label > 1 else None
            points = bracket.points(len(cycles) * len(pins), guide)
            slots = [(pin, kind, cycle) for cycle in cycles for pin in pins]
            for slot, point in zip(slots, points):
                offsets[slot] = round(point, 4)
                tested[slot] = (port, signal, kind, level)
        deck, expected = capture_deck(macro, corner, models, offsets, label, data)
        folder = os.path.join(out, "runs", f"{macro}_{corner}_{run_kind}{label}")
        log(f"{macro} {corner}: {what} round {label}")
        try:
            record = ngspice(deck.text(), folder, threads, timeout)
        except NotFinished:
            if not records:
                raise
            log(f"{macro} {corner}: round {label} not run, the table takes {len(records)} rounds")
            break
        records.append(record)
        if record["status"] != 0:
            raise RunFailed(f"{os.path.basename(folder)}: ngspice ended with status {record['status']}")
        values = parse(os.path.join(folder, "ngspice.log"), list(expected))
        outcomes = {}
        for name, (pin, kind, cycle, offset, target) in expected.items():
            check = tested[(pin, kind, cycle)]
            if captured_level(check[1], cycle) != target:
                raise RunFailed(f"{name}: the testbench and the bisection disagree on the level")
            # the register's inverted output is sampled
            level = values[name] / deck.vdd
            settled = level < LEVEL_LOW or level > LEVEL_HIGH
            passed = settled and (level < LEVEL_LOW) == bool(target)
            outcomes.setdefault(check, []).append((offset, passed))
        for key, bracket in brackets.items():
            bracket.update(outcomes[key])
    result = {}
    for port in (0, 1):
        for signal in capture_signals(macro, port, data):
            for kind in ("setup", "hold"):
                key = f"{signal}_{kind}{port}"
                parts = [bracket for (each_port, each_signal, each_kind, _), bracket in brackets.items()
                         if (each_port, each_signal, each_kind) == (port, signal, kind)]
                values = [bracket.value() for bracket in parts]
                notes = [note for bracket in parts for note in bracket.notes]
                if None in values:
                    missing = parts[values.index(None)]
                    result[key] = None
                    result[key + "_why"] = "no {} offset found".format("failing" if missing.fail is None
                                                                      else "passing")
                else:
                    result[key] = max(values)
                    result[key + "_step"] = max(bracket.high - bracket.low for bracket in parts)
                    result[key + "_levels"] = values
                result[key + "_rounds"] = len(records)
                if notes:
                    result[key + "_notes"] = notes
    return result, records


def read_run(macro, corner, models, out, threads, timeout, log, kind="read", netlist=None):
    deck, expected = read_deck(macro, corner, models, netlist)
    folder = os.path.join(out, "runs", f"{macro}_{corner}_{kind}")
    log(f"{macro} {corner}: {kind}")
    record = ngspice(deck.text(), folder, threads, timeout)
    if record["status"] != 0:
        raise RunFailed(f"{os.path.basename(folder)}: ngspice ended with status {record['status']}")
    # on the extraction a slow read may end after the next edge, which the table shows
    values = parse(os.path.join(folder, "ngspice.log"), list(expected), partial=kind in WIRED)
    return read_results(deck, expected, values, partial=kind in WIRED), [record]


def clock_run(macro, corner, models, out, threads, timeout, log, kind, netlist=None):
    deck, expected = clock_deck(macro, corner, models, netlist)
    folder = os.path.join(out, "runs", f"{macro}_{corner}_{kind}")
    log(f"{macro} {corner}: {kind}")
    record = ngspice(deck.text(), folder, threads, timeout)
    if record["status"] != 0:
        raise RunFailed(f"{os.path.basename(folder)}: ngspice ended with status {record['status']}")
    values = parse(os.path.join(folder, "ngspice.log"), list(expected))
    return clock_results(expected, values), [record]


def corner_models(corners, out, extracted=(), name="models"):
    """Model file of each corner, checked against the kit's own library."""
    netlists = [os.path.join(NETLISTS, macro + ".spice") for macro in MACROS] + list(extracted)
    files = {}
    for corner in corners:
        folder = os.path.join(out, "models", corner)
        os.makedirs(folder, exist_ok=True)
        path = os.path.join(folder, name + ".spice")
        sizes = kit_models.write_corner(LIBRARY, corner, netlists, path)
        check_folder = folder if name == "models" else os.path.join(folder, name)
        files[corner] = (path, check_models(corner, path, sizes, check_folder))
    return files


def check_models(corner, path, sizes, folder):
    """Largest node difference between the kit's library and a corner file, device by device."""
    vdd, temperature = CORNERS[corner]
    traces = {}
    for label, include in (("kit", f'.lib "{LIBRARY}" {corner}'), ("moved", f'.include "{path}"')):
        data = os.path.join(folder, f"{label}.txt")
        text, _ = kit_models.check_deck((label, include), sizes, vdd, temperature, data)
        record = ngspice(text, os.path.join(folder, label), 1, 900)
        if record["status"] != 0 or not os.path.exists(data):
            raise RunFailed(f"device check of {corner} ({label}) did not run")
        traces[label] = read_table(data)
    worst = compare_traces(traces["kit"], traces["moved"])
    if worst > 1e-4:
        raise RunFailed(f"{corner}: the corner file differs from the kit's library by {worst:.3g} V")
    return worst


def read_table(path):
    with open(path) as handle:
        header = handle.readline().split()
        rows = [[float(word) for word in line.split()] for line in handle if line.strip()]
    if not rows or len(rows[0]) != len(header):
        raise RunFailed(f"{path}: no data")
    return header, rows


def compare_traces(first, second):
    if first[0] != second[0] or len(first[1]) != len(second[1]):
        raise RunFailed("device check traces do not line up")
    return max(abs(a - b) for row_a, row_b in zip(first[1], second[1]) for a, b in zip(row_a[1:], row_b[1:]))


def ratio(value, base):
    if value is None or base is None or abs(base) < 0.02 or value * base <= 0:
        return "n/a"
    return f"{value / base:.2f}"


def cell(value, reason):
    if value is None:
        return reason or "not run"
    return f"{value:.3f}"


def grid(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def write_table(path, command, corners, results, failures, records, model_checks):
    def value(macro, corner, kind, key):
        entry = results.get((macro, corner, kind))
        return None if entry is None else entry.get(key)

    def reason(macro, corner, kind):
        text = failures.get((macro, corner, kind))
        return f"not run: {text}" if text else "not run"

    def late(macro, corner, kind, port, arc, figure):
        """A wired figure, with the bits that were not read by the next edge and the
        edges that came after the testbench's end."""
        if figure is None:
            return reason(macro, corner, kind)
        bits = value(macro, corner, kind, f"late{port}") or 0
        unsampled = value(macro, corner, kind, f"unsampled{port}") or 0
        missing = value(macro, corner, kind, f"{arc}{port}_missing") or 0
        notes = ([f"{bits} of {64 - unsampled} bits late"] if bits else []) + \
                ([f"{missing} past the end"] if missing else []) + \
                ([f"{unsampled} bits due after the end"] if unsampled else [])
        return f"{figure:.3f}" + (f" ({', '.join(notes)})" if notes else "")

    lines = ["SRAM macro timing at three corners", "==================================", "",
             f"Generated by ``spice/sram_corners.py`` with ``{command}``. Do not edit.", "",
             "The figures come from transient runs of the kit's transistor netlists of both",
             "macros, unchanged, on the kit's device models at each corner. The netlists hold no",
             "wire parasitics, so the delays are those of the devices and their junctions alone.",
             f"The clock has a period of {PERIOD} ns and 50% duty, every input ramps in 0.1 ns from",
             f"10% to 90%, and each dout pin carries {LOAD * 1e15:.2f} fF, the middle load of the",
             "Liberty tables. Delays run from 50% of the clock pin to 50% of the output.", "",
             "Corners", "-------", ""]
    checked = lambda key: "not run" if key not in model_checks else f"{model_checks[key]:.1e}"
    lines += grid(["Corner", "Devices", "Supply (V)", "Temperature (C)", "Model check (V)",
                   "With extractions (V)"],
                  [[corner, corner, f"{CORNERS[corner][0]:.2f}", str(CORNERS[corner][1]),
                    checked(corner), checked((corner, "wired"))] for corner in corners])
    lines += ["The model check compares every device size of the netlists in a small testbench",
              "on the kit's own library and on the corner file that the runs include, and gives the",
              "largest difference of any node voltage. The reads on the extracted layouts include",
              "a corner file of their own, which adds the extractions' device sizes.", "",
              "Read", "----", "",
              "Port 0 writes 0xA5A55A5A at address 5 and its complement at the last address but",
              "five, in the first two cycles. The next two cycles read the two words crosswise",
              "on both ports, and every bit read is checked against the word written. A dout bit",
              "that reads 1 rises after the falling edge of the clock. dout returns to 0 when the",
              "next access precharges the bit lines after the next rising edge, so a bit falls",
              "only then. The Liberty view gives both edges of dout from the falling edge.", ""]
    arcs = [("rise", "max", "clock fall to dout rise, slowest bit"),
            ("rise", "min", "clock fall to dout rise, fastest bit"),
            ("fall", "min", "next clock rise to dout fall, fastest bit")]
    rows = []
    for macro in MACROS:
        for port in (1, 0):
            for arc, which, text in arcs:
                values = {corner: value(macro, corner, "read", f"{arc}{port}_{which}") for corner in corners}
                row = [macro, str(port), text]
                row += [cell(values[corner], reason(macro, corner, "read")) for corner in corners]
                row += [ratio(values.get("ss"), values.get("tt")), ratio(values.get("ff"), values.get("tt"))]
                rows.append(row)
    lines += grid(["Macro", "Port", "Delay (ns)"] + list(corners) + ["ss/tt", "ff/tt"], rows)

    lines += ["Read with the layout's wires", "----------------------------", "",
              "The same read testbench runs on each macro's layout extraction, which adds the",
              "wires' capacitance and the junction areas to the devices of the kit's netlist,",
              "but not the wires' resistance (extract_macros.py and README.rst). The kit update",
              "column uses an extraction with the update's wire capacitance on met1 to met4, at",
              "ss for the read and at ff for the precharge. The ratio divides the figure with",
              "wires by the figure without them. Each port reads 64 bits in two cycles, and a bit",
              "is late when it has not reached its level 0.2 ns before the next rising edge. An",
              "edge past the end came after the testbench stopped, so the figure leaves it out.",
              "At ss the testbench runs half a period longer, and at ff it stops a third of a",
              "period after the last edge but one, so the second read's bits are due after the end.", ""]
    rows = []
    for macro in MACROS:
        for port in (1, 0):
            for arc, which, text in arcs:
                for corner in corners:
                    bare = value(macro, corner, "read", f"{arc}{port}_{which}")
                    wired = value(macro, corner, "wires", f"{arc}{port}_{which}")
                    update = value(macro, corner, "wires_eco", f"{arc}{port}_{which}")
                    row = [macro, str(port), text, corner, cell(bare, reason(macro, corner, "read")),
                           late(macro, corner, "wires", port, arc, wired), ratio(wired, bare)]
                    row.append(late(macro, corner, "wires_eco", port, arc, update)
                               if corner in wired_corners("wires_eco", corners) else "-")
                    rows.append(row)
    lines += grid(["Macro", "Port", "Delay (ns)", "Corner", "Without wires", "With wires", "Ratio",
                   "With wires, kit update"], rows)

    lines += ["Register clocks", "---------------", "",
              "With both ports idle, each clock pin drives the clock net of its port's input",
              "registers (address, chip select, data and mask). The delay runs from 50% of the",
              "pin's rising edge to 50% of that net, without and with the layout's wires. The",
              "difference adds to the registers' hold need at the pins, since their data pins",
              "reach the registers through short wires.", ""]
    rows = []
    for macro in MACROS:
        for port in (1, 0):
            for corner in corners:
                bare = value(macro, corner, "clock", f"clock{port}")
                wired = value(macro, corner, "clock_wires", f"clock{port}")
                difference = "-" if bare is None or wired is None else f"{wired - bare:+.3f}"
                rows.append([macro, str(port), corner, cell(bare, reason(macro, corner, "clock")),
                             cell(wired, reason(macro, corner, "clock_wires")), difference])
    lines += grid(["Macro", "Port", "Corner", "Without wires (ns)", "With wires (ns)", "Difference (ns)"], rows)

    lines += ["Setup and hold", "--------------", "",
              "Setup is the least time from an address or csb pin to the rising clock edge, and",
              "hold the least time from the edge to the pin's next change, for which the macro's",
              "own input register holds the new level half a clock later. All address registers",
              "of a port share one clock net, so each bit tests a different offset in the same",
              "cycle, and the offsets close in over successive runs. The value given is the",
              "least passing offset, and the step is the distance to the largest failing one.",
              "Each level that the register captures is closed in alone, and the larger value",
              "of the two is given. The runs of one macro and corner stop before a round that",
              "would take them past the hours that --max-hours allows.",
              "A ratio is given only where both values are at least 0.02 ns and of one sign.", "",
              "The 32x512 macro's runs also test port 0's data (din) and mask (wmask)",
              "registers, which share the address registers' clock net, and start each check",
              "within {:.1f} ns of the 32x256 macro's figures (CAPTURE_SEEDS in the script),".format(SEED_HALF_WIDTH),
              "since both macros use one register cell. The 32x256 macro's capture runs start",
              "every check at -1 to 1 ns and do not test din or wmask. Its din and wmask rows",
              "come from runs of their own (the check data), which test those registers beside",
              "the address and select registers, from brackets seeded as the 32x512 macro's.", ""]
    rows = []
    checks = [("addr", "setup", "address setup"), ("addr", "hold", "address hold"),
              ("csb", "setup", "csb setup"), ("csb", "hold", "csb hold"),
              ("din", "setup", "din setup"), ("din", "hold", "din hold"),
              ("wmask", "setup", "wmask setup"), ("wmask", "hold", "wmask hold")]
    for macro in MACROS:
        for port in (1, 0):
            for signal, kind, text in checks:
                source = "capture"
                if signal not in capture_signals(macro, port):
                    if signal not in capture_signals(macro, port, True):
                        continue
                    source = "data"
                key = f"{signal}_{kind}{port}"
                values = {corner: value(macro, corner, source, key) for corner in corners}
                steps = [value(macro, corner, source, key + "_step") for corner in corners]
                row = [macro, str(port), text]
                row += [cell(values[corner], value(macro, corner, source, key + "_why")
                             or reason(macro, corner, source)) for corner in corners]
                row += [ratio(values.get("ss"), values.get("tt")), ratio(values.get("ff"), values.get("tt")),
                        "/".join("-" if step is None else f"{step * 1000:.0f}" for step in steps)]
                rows.append(row)
    lines += grid(["Macro", "Port", "Check (ns)"] + list(corners) + ["ss/tt", "ff/tt",
                   "Step (ps), " + "/".join(corners)], rows)

    lines += ["Typical view against the typical corner", "---------------------------------------", "",
              "The Liberty values span its load and slew points. The measured values are those of",
              "the tt corner on port 1, with port 0 in parentheses.", ""]
    rows = []
    for macro in MACROS:
        liberty = liberty_values(macro)
        pairs = [("clock fall to dout rise", liberty["rise"], "read", "rise{}_max", "rise{}_min"),
                 ("clock fall to dout fall", liberty["fall"], "read", "fall{}_max", "fall{}_min"),
                 ("address setup", liberty["setup"], "capture", "addr_setup{}", None),
                 ("address hold", liberty["hold"], "capture", "addr_hold{}", None),
                 ("csb setup", liberty["csb_setup"], "capture", "csb_setup{}", None),
                 ("csb hold", liberty["csb_hold"], "capture", "csb_hold{}", None)]
        for text, table, kind, high, low in pairs:
            measured = []
            for port in (1, 0):
                top = value(macro, "tt", kind, high.format(port))
                bottom = None if low is None else value(macro, "tt", kind, low.format(port))
                if top is None:
                    measured.append(reason(macro, "tt", kind))
                elif bottom is None:
                    measured.append(f"{top:.3f}")
                else:
                    measured.append(f"{bottom:.3f} to {top:.3f}")
            shown = f"{min(table):.3f}" if min(table) == max(table) else f"{min(table):.3f} to {max(table):.3f}"
            if text.endswith("dout fall"):
                rows.append([macro, text, shown, f"from the next rise: {measured[0]} ({measured[1]})"])
            else:
                rows.append([macro, text, shown, f"{measured[0]} ({measured[1]})"])
    lines += grid(["Macro", "Quantity (ns)", "Liberty TT", "Measured tt"], rows)

    lines += ["Typical view against the corners", "--------------------------------", "",
              "Each factor divides a measured delay by the Liberty's typical clock to dout delay",
              f"at {LOAD * 1e15:.2f} fF. The late factor takes the slowest bit of either port at ss,",
              "and the early factor the fastest rising bit of either port at ff.", ""]
    rows = []
    for macro in MACROS:
        liberty = liberty_values(macro)["rise"][1]
        late = [value(macro, "ss", "read", f"rise{port}_max") for port in (0, 1)]
        early = [value(macro, "ff", "read", f"rise{port}_min") for port in (0, 1)]
        late_text = "not run" if None in late else f"{max(late) / liberty:.2f}"
        early_text = "not run" if None in early else f"{min(early) / liberty:.2f}"
        rows.append([macro, f"{liberty:.3f}", late_text, early_text])
    lines += grid(["Macro", "Liberty (ns)", "Late factor", "Early factor"], rows)

    lines += ["Runs", "----", "",
              "Each run is one ngspice process. Register capture takes one run a round, and so",
              "do the data runs.", ""]
    rows = []
    for (macro, corner, kind), runs in sorted(records.items()):
        wall = sum(run.get("wall_s") or 0 for run in runs)
        peak = max(((run.get("peak_mb") or 0) for run in runs), default=0)
        status = "failed: " + failures[(macro, corner, kind)] if (macro, corner, kind) in failures else "passed"
        rows.append([macro, corner, kind, str(len(runs)), f"{wall / 60:.0f}", f"{peak / 1024:.1f}", status])
    lines += grid(["Macro", "Corner", "Runs", "Count", "Wall (min)", "Peak (GB)", "Result"], rows)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def self_test(out):
    """A deck whose second measurement cannot trigger must make the parse fail.

    The parse rejects a log with any failed measurement, so the good deck and the
    bad one run apart.
    """
    good = ".meas tran reached TRIG v(in) VAL=0.5 RISE=1 TARG v(out) VAL=0.5 RISE=1"
    bad = ".meas tran never TRIG v(in) VAL=0.5 RISE=1 TARG v(out) VAL=2 RISE=1"
    logs = {}
    for name, measures in (("good", [good]), ("bad", [good, bad])):
        folder = os.path.join(out, "self_test", name)
        text = "\n".join(["* parse check", "Vin in 0 PWL(0 0 1n 0 1.1n 1)", "R1 in out 1k", "C1 out 0 1p"]
                         + measures + [".tran 10p 10n", ".end", ""])
        record = ngspice(text, folder, 1, 60)
        if record["status"] != 0:
            raise RunFailed(f"self test deck {name} did not run")
        logs[name] = os.path.join(folder, "ngspice.log")
    values = parse(logs["good"], ["reached"])
    print(f"good measurement parsed: reached = {values['reached']:.4g} s")
    try:
        parse(logs["bad"], ["reached", "never"])
    except RunFailed as error:
        print(f"bad measurement rejected: {error}")
        return 0
    print("bad measurement was accepted")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/spice")
    parser.add_argument("--table", default="spice/sram_corners.rst")
    parser.add_argument("--macros", nargs="+", default=list(MACROS), choices=list(MACROS))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--checks", nargs="+", default=CHECKS, choices=CHECKS)
    parser.add_argument("--extracted", default="build/spice/extracted",
                        help="folder of the macros' layout extractions")
    parser.add_argument("--rounds", type=int, default=5)
    parser.add_argument("--max-hours", type=float, default=5.0)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=14400)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--finished-only", action="store_true",
                        help="start no run and write the table from the finished ones")
    options = parser.parse_args()
    out = os.path.realpath(options.out)
    os.makedirs(out, exist_ok=True)
    if options.self_test:
        return self_test(out)
    if options.jobs * options.threads > 12 or options.threads > 2:
        parser.error("at most 12 threads in all, and 2 a run")
    global FINISHED_ONLY
    FINISHED_ONLY = options.finished_only

    lock = threading.Lock()

    def log(text):
        with lock:
            print(time.strftime("%H:%M:%S"), text, flush=True)

    results, failures, records, model_checks = {}, {}, {}, {}
    models = {}
    for corner in options.corners:
        try:
            path, worst = corner_models([corner], out)[corner]
            models[corner] = path
            model_checks[corner] = worst
        except (RunFailed, ValueError) as error:
            for macro in options.macros:
                for kind in options.checks:
                    if not (kind == "data" and MACROS[macro].get("data")):
                        failures[(macro, corner, kind)] = f"models: {error}"
    # the wired reads run on their own model files, which add the extractions' device sizes
    netlists = {}
    for kind in WIRED:
        for macro in options.macros:
            if kind not in options.checks:
                continue
            path = extracted_netlist(options.extracted, macro, kind)
            if os.path.exists(path):
                netlists[(macro, kind)] = path
            else:
                for corner in wired_corners(kind, options.corners):
                    failures[(macro, corner, kind)] = "no extraction"
    wired_models = {}
    if netlists:
        for corner in options.corners:
            try:
                path, worst = corner_models([corner], out, sorted(set(netlists.values())), "wired")[corner]
                wired_models[corner] = path
                model_checks[(corner, "wired")] = worst
            except (RunFailed, ValueError) as error:
                for (macro, kind) in netlists:
                    failures[(macro, corner, kind)] = f"models: {error}"

    # a macro whose capture runs test its data registers needs no data runs
    work = [(macro, corner, kind) for kind in options.checks for corner in options.corners
            for macro in options.macros if corner in models
            and not (kind == "data" and MACROS[macro].get("data"))
            and (kind not in WIRED or ((macro, kind) in netlists and corner in wired_models
                                       and corner in wired_corners(kind, options.corners)))]
    # runs that a stopped driver left going take their slots first, then the longest work
    cost = {"ff": 0, "ss": 1, "tt": 2}
    work.sort(key=lambda key: (not running(out, key, options.rounds), key[2] == "read", cost[key[1]],
                               list(MACROS).index(key[0])))
    tasks = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for macro, corner, kind in work:
            if kind == "read":
                future = pool.submit(read_run, macro, corner, models[corner], out, options.threads,
                                     options.timeout, log)
            elif kind == "clock":
                future = pool.submit(clock_run, macro, corner, models[corner], out, options.threads,
                                     options.timeout, log, kind)
            elif kind == "clock_wires":
                future = pool.submit(clock_run, macro, corner, wired_models[corner], out, options.threads,
                                     options.timeout, log, kind, netlists[(macro, kind)])
            elif kind in WIRED:
                future = pool.submit(read_run, macro, corner, wired_models[corner], out, options.threads,
                                     options.timeout, log, kind, netlists[(macro, kind)])
            else:
                future = pool.submit(capture_chain, macro, corner, models[corner], out, options.rounds,
                                     options.max_hours, options.threads, options.timeout, log, kind)
            tasks[future] = (macro, corner, kind)
        for future in concurrent.futures.as_completed(tasks):
            key = tasks[future]
            try:
                results[key], records[key] = future.result()
                log(f"{key[0]} {key[1]} {key[2]}: done")
            except (RunFailed, ValueError, OSError) as error:
                failures[key] = str(error)
                records.setdefault(key, [])
                log(f"{key[0]} {key[1]} {key[2]}: {error}")
    for key in failures:
        records.setdefault(key, [])
    for key, runs in records.items():
        if not runs:
            for folder in run_folders(out, key, options.rounds):
                record_path = os.path.join(folder, "run.json")
                if os.path.exists(record_path):
                    with open(record_path) as handle:
                        runs.append(json.load(handle))
    with open(os.path.join(out, "results.json"), "w") as handle:
        json.dump({"|".join(key): value for key, value in results.items()}, handle, indent=1)
    command = "python3 spice/sram_corners.py --out " + options.out + " --table " + options.table
    if FINISHED_ONLY:
        command += " --finished-only"
    write_table(options.table, command, options.corners, results, failures, records, model_checks)
    log(f"table written to {options.table}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
