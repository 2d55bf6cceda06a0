#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import signal
import subprocess
import sys
import time
from collections import Counter
from concurrent.futures import ThreadPoolExecutor

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A")
MACRO_VIEWS = os.path.join(KIT, "libs.ref/sky130_sram_macros")
MAGICRC = os.path.join(KIT, "libs.tech/magic/sky130A.magicrc")
MAGIC_TECH = os.path.join(KIT, "libs.tech/magic/sky130A.tech")
NETGEN_SETUP = os.path.join(KIT, "libs.tech/netgen/sky130A_setup.tcl")
HERE = os.path.dirname(os.path.abspath(__file__))
EXTRACT_SCRIPT = os.path.join(HERE, "extract_macro.tcl")
LVS_SCRIPT = os.path.join(HERE, "lvs_macro.tcl")
MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
GROUND = {"0", "vssd1", "VSUBS"}

# capacitance factors of the kit update by the extraction's metal type groups, met1 to met4
UPDATE_FACTORS = {"allm1": 1.15, "allm2": 1.15, "allm3": 1.10, "allm4": 1.10}
CAPACITANCE_RULES = ("defaultsidewall", "defaultareacap", "defaultperimeter", "defaultoverlap",
                     "defaultsideoverlap")


class StepFailed(Exception):
    pass


def digest(paths, settings):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(os.path.basename(path).encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    hasher.update(json.dumps(settings, sort_keys=True).encode())
    return hasher.hexdigest()


def run_step(folder, name, command, env, inputs, outputs, timeout):
    stamp_path = os.path.join(folder, name + ".stamp")
    key = digest(inputs, {"command": command, "env": env})
    outputs = [os.path.join(folder, output) for output in outputs]
    if os.path.exists(stamp_path) and all(os.path.exists(path) for path in outputs):
        with open(stamp_path) as handle:
            stamp = json.load(handle)
        if stamp.get("digest") == key:
            stamp["skipped"] = True
            return stamp
    if os.path.exists(stamp_path):
        os.remove(stamp_path)

    usage = os.path.join(folder, name + ".usage")
    log_path = os.path.join(folder, name + ".log")
    full_env = dict(os.environ, **env)
    started = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(["/usr/bin/time", "-f", "%e %M", "-o", usage] + command, cwd=folder,
                                   env=full_env, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise StepFailed(f"{name}: stopped after {timeout} s")
    if status != 0:
        raise StepFailed(f"{name}: ended with status {status}, see {log_path}")
    missing = [path for path in outputs if not os.path.exists(path) or os.path.getsize(path) == 0]
    if missing:
        raise StepFailed(f"{name}: no output {', '.join(missing)}")

    with open(usage) as handle:
        fields = handle.read().split()
    stamp = {"digest": key, "seconds": float(fields[-2]) if len(fields) >= 2 else time.time() - started,
             "peak_mb": round(int(fields[-1]) / 1024) if len(fields) >= 2 else None}
    with open(stamp_path, "w") as handle:
        json.dump(stamp, handle)
    stamp["skipped"] = False
    return stamp


def logical_lines(path):
    line = None
    with open(path) as handle:
        for raw in handle:
            raw = raw.rstrip("\n")
            if raw.startswith("+") and line is not None:
                line += " " + raw[1:]
                continue
            if line is not None:
                yield line
            line = raw
    if line is not None:
        yield line


def subckt_pins(path, macro):
    for line in logical_lines(path):
        fields = line.split()
        if len(fields) > 1 and fields[0].lower() == ".subckt" and fields[1] == macro:
            return fields[2:]
    raise StepFailed(f"no .subckt {macro} in {path}")


def clean_names(source, target):
    # netgen reads a backslash-escaped name as the plain one, so two nets can merge
    escaped = re.compile(r"\\(\S+)")
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            writer.write(escaped.sub(lambda match: "esc_" + re.sub(r"\W", "_", match.group(1)), line))


def finish_netlist(raw, final, macro, pins):
    # ext2spice writes the flat cell's body without a .subckt line once its defaults are reset, so the body is
    # wrapped here with the kit's pin order. The substrate node VSUBS reaches no port and is tied to vssd1 by
    # the well taps, so it is renamed to vssd1 to avoid a floating node in the simulator.
    with open(raw) as reader:
        text = reader.read()
    wrapped = re.search(rf"^\.subckt\s+{re.escape(macro)}\s", text, re.MULTILINE | re.IGNORECASE) is not None
    text = re.sub(r"(?<=\s)VSUBS(?=\s)", "vssd1", text)
    text = text.replace(" $ **FLOATING", "")
    body_nodes = set(re.findall(r"\S+", text))
    missing = [pin for pin in pins if pin not in body_nodes]
    if missing:
        raise StepFailed(f"{os.path.basename(raw)} lacks the pins {' '.join(missing[:5])}")
    # simulations may be reading the last netlist, so the new one replaces it in one step
    with open(final + ".new", "w") as writer:
        if wrapped:
            writer.write(text)
        else:
            write_wrapped(writer, text, macro, pins)
    os.replace(final + ".new", final)


def write_wrapped(writer, text, macro, pins):
    title, _, body = text.partition("\n")
    writer.write(title + "\n\n")
    line = f".subckt {macro}"
    for pin in pins:
        if len(line) + len(pin) > 100:
            writer.write(line + "\n")
            line = "+"
        line += " " + pin
    writer.write(line + "\n")
    writer.write(body.rstrip("\n") + "\n.ends\n")


def sizes(path):
    found = set()
    for line in logical_lines(path):
        if line[:1] in "Xx" and "sky130_fd_pr__" in line:
            device = [field for field in line.split() if "=" not in field][-1]
            values = dict(field.lower().split("=", 1) for field in line.split() if "=" in field)
            if "w" in values and "l" in values:
                found.add((device, round(float(values["w"]), 4), round(float(values["l"]), 4)))
    return found


def netlist_figures(path, macro):
    devices = Counter()
    parameters = {}
    ground_caps = supply_caps = coupling_caps = resistors = 0
    nodes = set()
    pins = None
    inside = False
    for line in logical_lines(path):
        fields = line.split()
        if not fields:
            continue
        head = fields[0].lower()
        if head == ".subckt" and fields[1] == macro:
            pins, inside = fields[2:], True
            continue
        if head == ".ends":
            inside = False
        if not inside or head.startswith("*"):
            continue
        if head.startswith("x"):
            terminals = [field for field in fields[1:] if "=" not in field]
            device = terminals[-1]
            devices[device] += 1
            keys = tuple(field.split("=")[0] for field in fields if "=" in field)
            parameters.setdefault(device, set()).add(keys)
            nodes.update(terminals[:-1])
        elif head.startswith("c"):
            if fields[1] in GROUND or fields[2] in GROUND:
                ground_caps += 1
            elif "vccd1" in fields[1:3]:
                supply_caps += 1
            else:
                coupling_caps += 1
            nodes.update(fields[1:3])
        elif head.startswith("r"):
            resistors += 1
            nodes.update(fields[1:3])
    if pins is None:
        raise StepFailed(f"no .subckt {macro} in {path}")
    return {
        "pins": pins,
        "devices": dict(devices),
        "parameters": {device: sorted(" ".join(keys) for keys in forms) for device, forms in parameters.items()},
        "transistors": sum(devices.values()),
        "ground_caps": ground_caps,
        "supply_caps": supply_caps,
        "coupling_caps": coupling_caps,
        "resistors": resistors,
        "nodes": len(nodes - {"0"}),
        "megabytes": round(os.path.getsize(path) / 1e6, 1),
    }


NET_CLASSES = (("word line", re.compile(r"\.wl\d*_\d+$")), ("bit line", re.compile(r"\.(bl|br)\d*_\d+$")),
               ("data out", re.compile(r"dout\d")), ("clock", re.compile(r"clk")),
               ("sense enable", re.compile(r"s_en")), ("other", re.compile(r"")))


SCALE_FF = {"a": 1e-3, "f": 1.0, "p": 1e3, "n": 1e6}


def lumped_delays(ext, netlist):
    """The largest lumped resistance times capacitance of each class of net, in ps.

    Magic gives every node of the .ext a lumped resistance from its area and
    perimeter on each layer. R times the net's whole capacitance, coupling taken
    to ground, is twice the Elmore delay of a uniform line, which covers the
    devices' load on the line.
    """
    resistance = {}
    with open(ext) as handle:
        for line in handle:
            if line.startswith("node "):
                fields = line.split()
                resistance[fields[1].strip('"')] = float(fields[2]) / 1000
    capacitance = Counter()
    for line in logical_lines(netlist):
        fields = line.split()
        if line[:1] in "Cc" and len(fields) >= 4:
            value = float(fields[3][:-1]) * SCALE_FF[fields[3][-1]] if fields[3][-1] in SCALE_FF \
                else float(fields[3]) * 1e15
            capacitance[fields[1]] += value
            capacitance[fields[2]] += value
    if not resistance or not capacitance:
        raise StepFailed(f"no node resistance in {ext} or no capacitance in {netlist}")
    worst = {}
    for name, ohms in resistance.items():
        if name in ("vccd1", "vssd1") or name not in capacitance:
            continue
        label = next(label for label, pattern in NET_CLASSES if pattern.search(name))
        delay = ohms * capacitance[name] / 1000
        if label not in worst or delay > worst[label][3]:
            worst[label] = (name, ohms, capacitance[name], delay)
    return {label: worst[label] for label, _ in NET_CLASSES if label in worst}


def tap_width(error):
    # the kit netlist gives each bitcell two tap-under-poly devices on BL1 and BR1 (l=0.08, gate on GND),
    # the layout shares one between mirrored rows, so their merged width is half the kit's
    layout, kit = error
    if not (layout[0].startswith("sky130_fd_pr__special_nfet_latch") and "special_nfet_latch" in kit[0]):
        return False
    values = dict(layout[1]), dict(kit[1])
    if set(values[0]) != {"w"} or set(values[1]) != {"w"}:
        return False
    return abs(2 * float(values[0]["w"]) - float(values[1]["w"])) < 1e-6 * float(values[1]["w"])


def lvs_result(report, macro):
    json_path = os.path.splitext(report)[0] + ".json"
    try:
        with open(report) as handle:
            text = handle.read()
        with open(json_path) as handle:
            cells = json.load(handle)
    except (OSError, ValueError) as error:
        raise StepFailed(f"LVS result unreadable: {error}")

    top = [cell for cell in cells if cell.get("name") == [macro, macro]]
    if not top:
        raise StepFailed(f"LVS result has no comparison of {macro}")
    top = top[-1]
    try:
        devices = [sum(count for _, count in side) for side in top["devices"]]
        nets = [int(count) for count in top["nets"]]
        properties = list(top.get("properties", []))
        pins = top["pins"]
    except (KeyError, TypeError, ValueError):
        raise StepFailed("LVS result lacks device, net, property or pin lists")
    lines = [line.strip() for line in text.splitlines()
             if re.match(r"\s*(Circuit \S+ contains \d+ device instances|Number of (devices|nets):|Circuits match|Netlists (do not )?match|Final result"
                         r"|Cell pin lists|Top level cell failed|Property errors)", line)]
    last_count = max([index for index, line in enumerate(lines) if line.startswith("Number of devices")], default=0)
    lines = lines[last_count:]
    final = [line for line in lines if line.startswith("Final result")]
    if not final or not re.search(r"Number of devices:", text):
        raise StepFailed("LVS report has no final result line")

    explained = [error for error in properties if tap_width(error)]
    other = Counter()
    for layout, kit in properties:
        if not tap_width((layout, kit)):
            other[(layout[0].split(":")[0], json.dumps(layout[1]), json.dumps(kit[1]))] += 1
    matched = (final[-1] == "Final result: Circuits match uniquely." and devices[0] == devices[1]
               and nets[0] == nets[1] and not top.get("badnets") and not top.get("badelements")
               and pins[0] == pins[1] and not other)
    return {"devices": devices, "nets": nets, "lines": lines[-10:], "final": final[-1], "match": matched,
            "badnets": len(top.get("badnets", [])), "baddevices": len(top.get("badelements", [])),
            "tap_width_errors": len(explained),
            "other_property_errors": [f"{count} x {key[0]} layout {key[1]} kit {key[2]}"
                                      for key, count in other.items()]}


def update_tech(source, target):
    """Copy of the extraction rules with the kit update's capacitance on met1 to met4."""
    with open(source) as handle:
        lines = handle.read().split("\n")
    inside = False
    changed = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["extract"]:
            inside = True
        elif inside and words[:1] == ["end"]:
            inside = False
        if not inside or len(words) < 4 or words[0] not in CAPACITANCE_RULES or words[1] not in UPDATE_FACTORS:
            continue
        # a sidewall rule ends in its spacing offset, the others in the capacitance
        position = 3 if words[0] == "defaultsidewall" else len(words) - 1
        words[position] = repr(round(float(words[position]) * UPDATE_FACTORS[words[1]], 6))
        lines[index] = line[:len(line) - len(line.lstrip())] + " ".join(words)
        changed += 1
    if changed == 0:
        raise StepFailed(f"{source}: no metal capacitance rule to scale")
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target + ".new", "w") as handle:
        handle.write("\n".join(lines))
    os.replace(target + ".new", target)
    return changed


def extract_macro(macro, out, threads, tolerance, timeout, resist_timeout, update=False):
    folder = os.path.join(out, macro + ("_eco" if update else ""))
    os.makedirs(folder, exist_ok=True)
    gds = os.path.join(MACRO_VIEWS, "gds", macro + ".gds")
    kit_netlist = os.path.join(MACRO_VIEWS, "spice", macro + ".spice")
    magic = ["magic", "-dnull", "-noconsole", "-rcfile", MAGICRC, EXTRACT_SCRIPT]
    layout_inputs = [EXTRACT_SCRIPT, gds, kit_netlist, MAGICRC, MAGIC_TECH]
    env = {"MACRO": macro, "MACRO_GDS": gds, "KIT_NETLIST": kit_netlist}
    summary = {"macro": macro, "steps": {}, "netlists": {}}
    if update:
        tech = os.path.join(out, "kit_update", "sky130A.tech")
        summary["update_rules"] = update_tech(MAGIC_TECH, tech)
        layout_inputs.append(tech)
        env["MAGIC_TECH_FILE"] = tech
    kit_pins = subckt_pins(kit_netlist, macro)

    # capacitance extraction, with the LVS netlist from the same .ext
    summary["steps"]["extract"] = run_step(
        folder, "extract", magic, dict(env, EXTRACT_STAGE="extract"), layout_inputs,
        [macro + ".ext", macro + "_lvs.spice", macro + "_c.spice"], timeout)

    # resistance and LVS side by side
    clean_names(os.path.join(folder, macro + "_lvs.spice"), os.path.join(folder, "layout_lvs.spice"))
    clean_names(kit_netlist, os.path.join(folder, "kit.spice"))
    lvs_env = {"MACRO": macro, "LAYOUT_NETLIST": "layout_lvs.spice", "KIT_NETLIST": "kit.spice",
               "NETGEN_SETUP": NETGEN_SETUP, "LVS_REPORT": "lvs.out"}
    lvs_inputs = [LVS_SCRIPT, NETGEN_SETUP, os.path.join(folder, "layout_lvs.spice"),
                  os.path.join(folder, "kit.spice")]
    failures = []
    with ThreadPoolExecutor(max_workers=max(1, min(threads, 2))) as pool:
        futures = {}
        # the update changes capacitance alone, so the devices and nets are those that the base extraction's LVS matched
        if not update:
            futures["lvs"] = pool.submit(run_step, folder, "lvs", ["netgen", "-batch", "source", LVS_SCRIPT],
                                         lvs_env, lvs_inputs, ["lvs.out", "lvs.json"], timeout)
        if resist_timeout:
            futures["resist"] = pool.submit(run_step, folder, "resist", magic,
                                            dict(env, EXTRACT_STAGE="resist", RES_TOLERANCE=str(tolerance)),
                                            layout_inputs + [os.path.join(folder, macro + ".ext")],
                                            [macro + "_rc.spice"], resist_timeout)
        for name, future in futures.items():
            try:
                summary["steps"][name] = future.result()
            except StepFailed as error:
                summary["steps"][name] = {"failed": str(error)}
                failures.append(str(error))

    finished = {"lvs": os.path.join(folder, macro + "_lvs.spice"), "cap": os.path.join(folder, macro + "_cap.spice")}
    finish_netlist(os.path.join(folder, macro + "_c.spice"), finished["cap"], macro, kit_pins)
    if "seconds" in summary["steps"].get("resist", {}):
        finished["rcx"] = os.path.join(folder, macro + "_rcx.spice")
        finish_netlist(os.path.join(folder, macro + "_rc.spice"), finished["rcx"], macro, kit_pins)
    for kind, path in finished.items():
        figures = netlist_figures(path, macro)
        if figures["pins"] != kit_pins:
            failures.append(f"{kind} netlist ports differ from the kit's .subckt line")
        summary["netlists"][kind] = dict(figures, path=path, pins=[figures["pins"][0], figures["pins"][-1],
                                                                   len(figures["pins"])])

    summary["lumped_delays"] = lumped_delays(os.path.join(folder, macro + ".ext"), finished["cap"])

    kit_sizes = sizes(kit_netlist)
    layout_sizes = sizes(os.path.join(folder, macro + "_lvs.spice"))
    summary["sizes_not_in_kit"] = sorted(f"{device} w={width} l={length}"
                                         for device, width, length in layout_sizes - kit_sizes)

    if "lvs" in summary["steps"] and "failed" not in summary["steps"]["lvs"]:
        try:
            summary["lvs"] = lvs_result(os.path.join(folder, "lvs.out"), macro)
            if not summary["lvs"]["match"]:
                failures.append("LVS does not match")
        except StepFailed as error:
            failures.append(str(error))
    summary["failures"] = failures
    write_summary(folder, summary)
    return summary


def write_summary(folder, summary):
    with open(os.path.join(folder, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1, default=str)
    lines = [summary["macro"], ""]
    if "update_rules" in summary:
        lines.append(f"kit update: {summary['update_rules']} capacitance rules scaled, LVS not run "
                     "(the devices and nets are the base extraction's)")
    if "resist" not in summary["steps"]:
        lines.append("resist   not run (--no-resistance)")
    for name, step in summary["steps"].items():
        if "failed" in step:
            lines.append(f"{name:8} FAILED {step['failed']}")
        else:
            state = "unchanged, not run" if step.get("skipped") else "run"
            lines.append(f"{name:8} {step['seconds']:8.1f} s {step['peak_mb']:6} MB  {state}")
    lines.append("")
    lines.append(f"{'netlist':8} {'MOSFET':>8} {'C vssd1':>8} {'C vccd1':>8} {'C coup':>8} {'R':>8} {'nodes':>8} "
                 f"{'MB':>6}")
    for kind, figures in summary["netlists"].items():
        lines.append(f"{kind:8} {figures['transistors']:8} {figures['ground_caps']:8} {figures['supply_caps']:8} "
                     f"{figures['coupling_caps']:8} {figures['resistors']:8} {figures['nodes']:8} "
                     f"{figures['megabytes']:6}")
    for kind, figures in summary["netlists"].items():
        lines.append(f"{kind} ports: {figures['pins'][0]} ... {figures['pins'][1]} ({figures['pins'][2]})")
        for device, count in sorted(figures["devices"].items()):
            lines.append(f"  {device} {count}: {'; '.join(figures['parameters'][device])}")
    lines.append("largest lumped R x C by class of net:")
    for label, (name, ohms, farads, delay) in summary["lumped_delays"].items():
        lines.append(f"  {label:13} {delay:7.2f} ps  {ohms:8.1f} ohm {farads:8.1f} fF  {name}")
    lines.append(f"device sizes absent from the kit netlist: {len(summary['sizes_not_in_kit'])}")
    lines += ["  " + size for size in summary["sizes_not_in_kit"]]
    if "lvs" in summary:
        lvs = summary["lvs"]
        lines += ["", f"LVS layout / kit: devices {lvs['devices'][0]} / {lvs['devices'][1]} after merging, "
                      f"nets {lvs['nets'][0]} / {lvs['nets'][1]}, {'match' if lvs['match'] else 'NO MATCH'}"]
        lines += ["  " + line for line in lvs["lines"]]
        lines.append(f"  tap-under-poly width halved: {lvs['tap_width_errors']}")
        lines += [f"  property error {text}" for text in lvs["other_property_errors"]]
    lines += [""] + [f"FAILED {failure}" for failure in summary["failures"]]
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)


def self_test(out, timeout):
    macro = MACROS[0]
    folder = os.path.join(out, macro)
    report = os.path.join(folder, "lvs.out")
    if not os.path.exists(report):
        print(f"self-test needs a finished LVS run in {folder}")
        return 1
    failures = 0

    # truncated result
    with open(report) as handle:
        text = handle.read()
    with open(os.path.join(folder, "lvs.json")) as handle:
        cut = handle.read()
    for label, text_part, json_part in (("report", text[:len(text) // 2], cut), ("json", text, cut[:len(cut) // 2])):
        test = os.path.join(out, "self_test", "truncated_" + label)
        os.makedirs(test, exist_ok=True)
        with open(os.path.join(test, "lvs.out"), "w") as handle:
            handle.write(text_part)
        with open(os.path.join(test, "lvs.json"), "w") as handle:
            handle.write(json_part)
        try:
            lvs_result(os.path.join(test, "lvs.out"), macro)
            print(f"LVS result with truncated {label} was accepted")
            failures += 1
        except StepFailed as error:
            print(f"LVS result with truncated {label} rejected: {error}")

    # one transistor removed
    test = os.path.join(out, "self_test", "removed")
    os.makedirs(test, exist_ok=True)
    with open(os.path.join(folder, "layout_lvs.spice")) as reader, \
            open(os.path.join(test, "layout_lvs.spice"), "w") as writer:
        removed = None
        for line in reader:
            if removed is None and line.startswith("X"):
                removed = line.split()[0]
                continue
            writer.write(line)
    clean_names(os.path.join(MACRO_VIEWS, "spice", macro + ".spice"), os.path.join(test, "kit.spice"))
    env = {"MACRO": macro, "LAYOUT_NETLIST": "layout_lvs.spice", "KIT_NETLIST": "kit.spice",
           "NETGEN_SETUP": NETGEN_SETUP, "LVS_REPORT": "lvs.out"}
    inputs = [LVS_SCRIPT, NETGEN_SETUP, os.path.join(test, "layout_lvs.spice"), os.path.join(test, "kit.spice")]
    run_step(test, "lvs", ["netgen", "-batch", "source", LVS_SCRIPT], env, inputs, ["lvs.out", "lvs.json"], timeout)
    try:
        result = lvs_result(os.path.join(test, "lvs.out"), macro)
        if result["match"]:
            print(f"LVS without {removed} was accepted")
            failures += 1
        else:
            print(f"LVS without {removed} rejected: devices {result['devices']}, nets {result['nets']}, "
                  f"{result['final']}")
    except StepFailed as error:
        print(f"LVS without {removed} rejected: {error}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Extract the SRAM macros' layout and compare it with the kit netlist.")
    parser.add_argument("--out", default="build/spice/extracted")
    parser.add_argument("--macros", nargs="+", default=MACROS, choices=MACROS)
    parser.add_argument("--threads", type=int, default=2, help="tool processes at once, at most 4")
    parser.add_argument("--tolerance", type=float, default=10, help="extresist tolerance")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for one step")
    parser.add_argument("--resist-timeout", type=int, default=3600, help="seconds for the resistance extraction")
    parser.add_argument("--no-resistance", action="store_true")
    parser.add_argument("--kit-update", action="store_true",
                        help="extract with the kit update's wire capacitance, into <macro>_eco")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    threads = max(1, min(args.threads, 4))
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    if args.self_test:
        try:
            return self_test(out, args.timeout)
        except StepFailed as error:
            print(f"self-test failed: {error}")
            return 1

    failed = False
    for macro in [macro for macro in MACROS if macro in args.macros]:
        try:
            summary = extract_macro(macro, out, threads, args.tolerance, args.timeout,
                                    None if args.no_resistance else args.resist_timeout, args.kit_update)
            failed |= bool(summary["failures"])
        except StepFailed as error:
            print(f"{macro}: FAILED {error}", flush=True)
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
