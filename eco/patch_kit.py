#!/usr/bin/env python3
import os
import re
import shutil
import sys
from decimal import Decimal
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT") or "/opt/pdk")
FLOW_HOME = Path(os.environ.get("FLOW_HOME") or "/opt/orfs/flow")
PLATFORM = FLOW_HOME / "platforms" / "sky130hd"
TECH_LEF = PLATFORM / "lef" / "sky130_fd_sc_hd.tlef"
CELL_LIBS = PDK_ROOT / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "lib"
RULES = PDK_ROOT / "sky130A" / "libs.tech" / "openlane"
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
KIT = Path(__file__).resolve().parent.parent / "build" / "eco" / "kit"

# banned cells
# Drive 1 is the _1 suffix. a2111oi_1, o2111ai_1 and a41oi_1 have the library's unit
# widths (1.0 um p, 0.65 um n), while a2111oi_0 is narrower and o2111ai_2 is twice as wide.
PREFIX = "sky130_fd_sc_hd__"
BANNED_FAMILIES = ("dlygate4sd", "dlymetal6s", "clkdlybuf4s")
BANNED_DRIVE_ONE = ("a2111oi_1", "o2111ai_1", "a41oi_1")

# wire capacitance factors
SCALE = {"met1": Decimal("1.15"), "met2": Decimal("1.15"), "met3": Decimal("1.10"), "met4": Decimal("1.10")}

CELL = re.compile(r'(\s*)cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*$')
DONT_USE = re.compile(r"^\s*dont_use\s*:", re.M)


class UpdateError(Exception):
    pass


def scaled(token, factor):
    value = Decimal(token)
    if not value:
        return token
    mantissa, exponent = f"{(value * factor).normalize():e}".split("e")
    text = f"{mantissa}e{int(exponent):+03d}"
    return text.upper() if "E" in token else text


def is_banned(cell):
    name = cell.removeprefix(PREFIX)
    return cell.startswith(PREFIX) and (name.startswith(BANNED_FAMILIES) or name in BANNED_DRIVE_ONE)


def banned_cells(liberty):
    cells = [match[2] for match in map(CELL.match, liberty.read_text().splitlines()) if match]
    banned = sorted(cell for cell in cells if is_banned(cell))
    for stem in BANNED_FAMILIES + BANNED_DRIVE_ONE:
        if not any(cell.removeprefix(PREFIX).startswith(stem) for cell in banned):
            raise UpdateError(f"{liberty}: no cell {PREFIX}{stem}")
    return banned


def patch_liberty(source, target, banned):
    text = source.read_text()
    if DONT_USE.search(text):
        raise UpdateError(f"{source}: already carries dont_use attributes")
    lines, marked = [], []
    for line in text.splitlines(keepends=True):
        lines.append(line)
        match = CELL.match(line)
        if match and match[2] in banned:
            lines.append(f"{match[1]}    dont_use : true ;\n")
            marked.append(match[2])
    if sorted(marked) != banned:
        raise UpdateError(f"{source}: marked {len(marked)} of {len(banned)} banned cells")
    target.write_text("".join(lines))


def routing_layers(lef):
    """[(name, min width)] of the routing layers, bottom up."""
    layers = []
    for name, body in re.findall(r"^LAYER (\w+)\s*$(.*?)^END \1\b", lef.read_text(), re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            layers.append((name, Decimal(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)[1])))
    return layers


def patch_rules(source, target, layers):
    """Scale the coupling and fringe columns of every table of the scaled layers.

    Metal N of the rules is the Nth routing layer (li1 is Metal 1). RESOVER tables hold
    resistance alone and are copied as they are.
    """
    text = source.read_text()
    count = re.search(r"^LayerCount (\d+)$", text, re.M)
    if not count or int(count[1]) != len(layers):
        raise UpdateError(f"{source}: LayerCount differs from the {len(layers)} routing layers of {TECH_LEF}")
    for level, widths in re.findall(r"^Metal (\d+) \w+\nWIDTH Table \d+ entries:((?: +[\d.]+)+)", text, re.M):
        if Decimal(widths.split()[0]) != layers[int(level) - 1][1]:
            raise UpdateError(f"{source}: Metal {level} is {widths.split()[0]} um wide, {layers[int(level) - 1][0]} is not")

    lines, table, samples, counts = [], None, {}, {}
    for number, line in enumerate(text.splitlines(keepends=True), 1):
        header = re.match(r"Metal (\d+) (\w+)", line)
        if header:
            table = (layers[int(header[1]) - 1][0], header[2])
        elif re.match(r"[\d.]+ ", line) and table and table[1] != "RESOVER" and table[0] in SCALE:
            tokens = list(re.finditer(r"\S+", line))
            if len(tokens) != 4:
                raise UpdateError(f"{source}:{number}: a table row needs four numbers")
            values = [scaled(token[0], SCALE[table[0]]) for token in tokens[1:3]]
            before = line
            line = line[:tokens[1].start()] + values[0] + line[tokens[1].end():tokens[2].start()] + values[1] + line[tokens[2].end():]
            counts[table[0]] = counts.get(table[0], 0) + 2
            if table[1] == "OVER" and table[0] not in samples:
                samples[table[0]] = (before.split()[1:3], values)
        lines.append(line)
    if set(counts) != set(SCALE):
        raise UpdateError(f"{source}: no tables for {', '.join(sorted(set(SCALE) - set(counts)))}")
    target.write_text("".join(lines))
    return [f"{layer} {counts[layer]} values x{SCALE[layer]}, first OVER row cc {old[0]} -> {new[0]}, fringe {old[1]} -> {new[1]}"
            for layer, (old, new) in sorted(samples.items())]


def patch_layer_rc(source, target):
    lines, changes = [], []
    for line in source.read_text().splitlines(keepends=True):
        layer = re.search(r"^\s*set_layer_rc\b.*\s-layer\s+(\S+)", line)
        value = re.search(r"\s-capacitance\s+(\S+)", line)
        if layer and value and layer[1] in SCALE:
            new = scaled(value[1], SCALE[layer[1]])
            line = line[:value.start(1)] + new + line[value.end(1):]
            changes.append(f"{layer[1]} {value[1]} -> {new} pF/um (x{SCALE[layer[1]]})")
        lines.append(line)
    if len(changes) != len(SCALE):
        raise UpdateError(f"{source}: found {len(changes)} of the {len(SCALE)} scaled layers")
    target.write_text("".join(lines))
    return changes


def main():
    for home in (PDK_ROOT, FLOW_HOME):
        if KIT.resolve().is_relative_to(home.resolve()):
            raise UpdateError(f"{KIT} lies inside the installed {home}")
    if KIT.exists():
        shutil.rmtree(KIT)
    platform = KIT / "platform" / "sky130hd"
    cell_libs = KIT / "pdk" / CELL_LIBS.relative_to(PDK_ROOT)
    rules = KIT / "pdk" / RULES.relative_to(PDK_ROOT)
    for folder in (platform / "lib", cell_libs, rules):
        folder.mkdir(parents=True)
    summary = []

    banned = banned_cells(PLATFORM / "lib" / f"{PREFIX}tt_025C_1v80.lib")
    summary += ["banned cells:", *(f"  {cell}" for cell in banned), ""]

    # platform: changed files copied, the rest linked
    for entry in sorted(PLATFORM.iterdir()):
        if entry.name not in ("config.mk", "setRC.tcl", "rcx_patterns.rules", "lib"):
            (platform / entry.name).symlink_to(entry)
    for entry in sorted((PLATFORM / "lib").iterdir()):
        if not entry.name.startswith(PREFIX):
            (platform / "lib" / entry.name).symlink_to(entry)
    (platform / "dont_use.txt").write_text("".join(f"{cell}\n" for cell in banned))
    block = " \\\n".join(["export DONT_USE_CELLS +=", *(f"    {cell}" for cell in banned)])
    (platform / "config.mk").write_text((PLATFORM / "config.mk").read_text() + f"\n# cells barred by the kit update\n{block}\n")

    # liberty
    libraries = [(PLATFORM / "lib" / f"{PREFIX}tt_025C_1v80.lib", platform / "lib" / f"{PREFIX}tt_025C_1v80.lib")]
    libraries += [(CELL_LIBS / f"{PREFIX}{corner}.lib", cell_libs / f"{PREFIX}{corner}.lib") for corner in CORNERS]
    summary.append("liberty, banned cells marked dont_use:")
    for source, target in libraries:
        if banned_cells(source) != banned:
            raise UpdateError(f"{source}: banned cells differ from the platform's library")
        patch_liberty(source, target, banned)
        summary.append(f"  {target.relative_to(KIT)}")

    # layer rc
    summary += ["", f"layer rc, {(platform / 'setRC.tcl').relative_to(KIT)}:"]
    summary += [f"  {change}" for change in patch_layer_rc(PLATFORM / "setRC.tcl", platform / "setRC.tcl")]

    # extraction rules
    layers = routing_layers(TECH_LEF)
    pairs = [(PLATFORM / "rcx_patterns.rules", platform / "rcx_patterns.rules")]
    pairs += [(RULES / f"rules.openrcx.sky130A.{corner}.calibre", rules / f"rules.openrcx.sky130A.{corner}.calibre")
              for corner in ("min", "nom", "max")]
    for source, target in pairs:
        summary += ["", f"extraction rules, {target.relative_to(KIT)} (from {source.resolve()}):"]
        summary += [f"  {line}" for line in patch_rules(source, target, layers)]

    (KIT / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    print(f"\npatched kit in {KIT}")


if __name__ == "__main__":
    try:
        main()
    except (UpdateError, OSError) as error:
        sys.exit(f"patch_kit: {error}")
