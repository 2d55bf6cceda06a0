#!/usr/bin/env python3
import argparse
import os
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT") or "/opt/pdk")
FLOW_HOME = Path(os.environ.get("FLOW_HOME") or "/opt/orfs/flow")
PLATFORM = FLOW_HOME / "platforms" / "sky130hd"
CELL_LIBS = PDK_ROOT / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "lib"
RULES = PDK_ROOT / "sky130A" / "libs.tech" / "openlane"

# the update as stated
PREFIX = "sky130_fd_sc_hd__"
FAMILIES = ("dlygate4sd", "dlymetal6s", "clkdlybuf4s")
DRIVE_ONE = ("a2111oi_1", "o2111ai_1", "a41oi_1")
FACTORS = {"met1": Decimal("1.15"), "met2": Decimal("1.15"), "met3": Decimal("1.10"), "met4": Decimal("1.10")}

# patched files and their installed originals
LIBERTY = {f"platform/sky130hd/lib/{PREFIX}tt_025C_1v80.lib": PLATFORM / "lib" / f"{PREFIX}tt_025C_1v80.lib"}
LIBERTY |= {f"pdk/{CELL_LIBS.relative_to(PDK_ROOT)}/{PREFIX}{corner}.lib": CELL_LIBS / f"{PREFIX}{corner}.lib"
            for corner in ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")}
EXTRACTION = {"platform/sky130hd/rcx_patterns.rules": PLATFORM / "rcx_patterns.rules"}
EXTRACTION |= {f"pdk/{RULES.relative_to(PDK_ROOT)}/rules.openrcx.sky130A.{corner}.calibre": RULES / f"rules.openrcx.sky130A.{corner}.calibre"
               for corner in ("min", "nom", "max")}
TECH_LEF = "platform/sky130hd/lef/sky130_fd_sc_hd.tlef"

failures = []


class Unreadable(Exception):
    pass


def report(passed, text):
    print(f"{'pass' if passed else 'FAIL'}  {text}")
    if not passed:
        failures.append(text)


def lines_of(path):
    try:
        return Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise Unreadable(f"{where}: {text!r} is no number")


# liberty, read line by line
LIBERTY_LINES = [
    ("open", re.compile(r'\s*(\w+)\s*\(((?:[^()"]|"[^"]*")*)\)\s*\{\s*')),
    ("close", re.compile(r"\s*\}\s*")),
    ("simple", re.compile(r'\s*(\w+)\s*:\s*("[^"]*"|[^\s";]+)\s*;\s*')),
    ("complex", re.compile(r'\s*\w+\s*\((?:[^()"]|"[^"]*")*\)\s*;\s*')),
    ("start", re.compile(r'\s*\w+\s*\(\s*(?:"[^"]*"\s*,\s*)*\\\s*')),
    ("more", re.compile(r'\s*"[^"]*"\s*,\s*\\\s*')),
    ("end", re.compile(r'\s*"[^"]*"\s*\)\s*;\s*')),
    ("blank", re.compile(r"\s*(?:/\*.*\*/)?\s*")),
]
MARK = re.compile(r"\s*dont_use\s*:\s*true\s*;\s*")


def read_liberty(path):
    """(cell names, {cell: [dont_use values]}, lines). A dont_use outside a cell's own level counts under None."""
    lines = lines_of(path)
    cells, marks, groups, continued = [], {}, [], False
    for at, line in enumerate(lines, 1):
        kind, match = next(((kind, match) for kind, pattern in LIBERTY_LINES if (match := pattern.fullmatch(line))), (None, None))
        if kind is None or (kind in ("more", "end")) != continued:
            raise Unreadable(f"{path}:{at}: unparsed line {line.strip()[:70]!r}")
        if kind in ("start", "end"):
            continued = kind == "start"
        elif kind == "open":
            groups.append((match[1], match[2].strip().strip('"')))
            if match[1] == "cell":
                cells.append(groups[-1][1])
        elif kind == "close":
            if not groups:
                raise Unreadable(f"{path}:{at}: a brace closes no group")
            groups.pop()
        elif kind == "simple" and match[1] == "dont_use":
            owner = groups[-1][1] if groups and groups[-1][0] == "cell" else None
            marks.setdefault(owner, []).append(match[2])
    if groups or continued:
        raise Unreadable(f"{path}: ends inside a group")
    return cells, marks, lines


def expected_bans(cells, where):
    banned = sorted(cell for cell in cells if cell.startswith(PREFIX) and (
        cell.removeprefix(PREFIX).startswith(FAMILIES) or cell.removeprefix(PREFIX) in DRIVE_ONE))
    absent = [stem for stem in FAMILIES + DRIVE_ONE if not any(cell.removeprefix(PREFIX).startswith(stem) for cell in banned)]
    if absent:
        raise Unreadable(f"{where}: the installed library has no {', '.join(absent)}")
    return banned


def check_liberty(name, kit_file, installed):
    cells, marks, lines = read_liberty(kit_file)
    original_cells, original_marks, original = read_liberty(installed)
    banned = expected_bans(original_cells, installed)
    report(cells == original_cells, f"{name}: the same {len(original_cells)} cells as the installed library")
    report(not original_marks, f"{name}: the installed library marks no cell dont_use")
    unmarked = [cell for cell in banned if marks.get(cell) != ["true"]]
    report(not unmarked, f"{name}: {len(banned) - len(unmarked)} of {len(banned)} banned cells marked dont_use"
           + (f", not {', '.join(unmarked)}" if unmarked else ""))
    others = sorted(cell or "a group below cell level" for cell in set(marks) - set(banned))
    report(not others, f"{name}: no other cell marked" + (f", but {', '.join(others)}" if others else ""))

    # unchanged apart from the marks
    added, rest, differs = 0, iter(original), None
    for at, line in enumerate(lines, 1):
        if MARK.fullmatch(line):
            added += 1
        elif line != next(rest, None) and differs is None:
            differs = at
    if differs is None and next(rest, None) is not None:
        differs = len(lines) + 1
    report(differs is None and added == len(banned),
           f"{name}: {added} dont_use lines added for {len(banned)} banned cells, every other line as installed"
           + (f" (first difference at line {differs})" if differs else ""))
    return banned


def known(banned):
    if not banned:
        raise Unreadable("no library was read, so the banned cells are unknown")
    return banned


def check_list(kit, banned):
    listed = []
    for at, line in enumerate(lines_of(kit / "platform/sky130hd/dont_use.txt"), 1):
        if not re.fullmatch(rf"{PREFIX}\w+", line):
            raise Unreadable(f"dont_use.txt:{at}: unparsed line {line!r}")
        listed.append(line)
    report(sorted(listed) == banned, f"dont_use.txt: lists exactly the {len(banned)} banned cells"
           + ("" if sorted(listed) == banned else f", not {', '.join(sorted(set(banned) - set(listed))) or 'only them'}"))


def check_config(kit, banned):
    text, original = (Path(path).read_text() for path in (kit / "platform/sky130hd/config.mk", PLATFORM / "config.mk"))
    report(text.startswith(original), "config.mk: the installed text, unchanged, ahead of the bans")
    added = []
    for at, statement in enumerate(re.sub(r"\\\n", " ", text[len(original):] if text.startswith(original) else "").splitlines(), 1):
        if re.fullmatch(r"\s*(#.*)?", statement):
            continue
        match = re.fullmatch(r"export DONT_USE_CELLS \+=((?:\s+\S+)+)\s*", statement)
        if not match:
            raise Unreadable(f"config.mk, appended statement {at}: unparsed {statement.strip()[:70]!r}")
        added += match[1].split()
    report(sorted(added) == banned, f"config.mk: DONT_USE_CELLS gains exactly the {len(banned)} banned cells")


# layer rc
def layer_rc_commands(path):
    commands = []
    for at, line in enumerate(lines_of(path), 1):
        if re.fullmatch(r"\s*(#.*)?", line):
            continue
        words = line.split()
        flags = {"set_layer_rc": (), "set_wire_rc": ("-signal", "-clock")}.get(words[0])
        options = {"set_layer_rc": ("-layer", "-via", "-capacitance", "-resistance", "-corner"), "set_wire_rc": ("-layer",)}.get(words[0])
        found, rest = {}, words[1:]
        while flags is not None and rest:
            if rest[0] in flags:
                found[rest.pop(0)] = None
            elif rest[0] in options and len(rest) > 1:
                found[rest[0]] = rest[1]
                rest = rest[2:]
            else:
                break
        if flags is None or rest:
            raise Unreadable(f"{path}:{at}: unparsed line {line.strip()[:70]!r}")
        for key in ("-capacitance", "-resistance"):
            if key in found:
                number(found[key], f"{path}:{at}")
        commands.append((at, words[0], found))
    return commands


def check_layer_rc(kit):
    name = "platform/sky130hd/setRC.tcl"
    commands, original = layer_rc_commands(kit / name), layer_rc_commands(PLATFORM / "setRC.tcl")
    report(len(commands) == len(original), f"{name}: {len(original)} commands, as installed")
    scaled = set()
    for (at, command, options), (_, was_command, was) in zip(commands, original):
        layer = options.get("-layer") if command == "set_layer_rc" else None
        if layer in FACTORS and "-capacitance" in was:
            expected = Decimal(was["-capacitance"]) * FACTORS[layer]
            good = Decimal(options.get("-capacitance", "nan")) == expected
            rest = {**options, "-capacitance": None} == {**was, "-capacitance": None}
            report(good and rest, f"{name}:{at}: {layer} capacitance {options.get('-capacitance')}, installed {was['-capacitance']}"
                   + (f", {FACTORS[layer]} times" if good else f", expected {expected.normalize()}")
                   + ("" if rest else ", and other options differ from the installed line"))
            scaled.add(layer)
        elif (command, options) != (was_command, was):
            report(False, f"{name}:{at}: {command} differs from the installed line")
    report(scaled == set(FACTORS), f"{name}: {', '.join(sorted(FACTORS))} found, every other command as installed"
           if scaled == set(FACTORS) else f"{name}: no capacitance for {', '.join(sorted(set(FACTORS) - scaled))}")


# extraction rules
RULE_LINES = [
    ("setting", re.compile(r"Extraction Rules for OpenRCX|DIAGMODEL (?:ON|OFF)|LayerCount \d+|DensityRate(?: +\S+)+|(?:END )?DensityModel \d+")),
    ("section", re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)")),
    ("widths", re.compile(r"WIDTH Table (\d+) entries:((?:\s+[\d.]+)*)\s*")),
    ("table", re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) \d+|Metal (\d+) (OVER) \d+ UNDER \d+")),
    ("dist", re.compile(r"DIST count (\d+) width ([\d.]+)")),
    ("row", re.compile(r"(\S+) (\S+) (\S+) (\S+)")),
    ("end", re.compile(r"END DIST")),
    ("blank", re.compile(r"\s*")),
]


def routing_layers(path):
    text = "\n".join(lines_of(path))
    layers = [(name, re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M))
              for name, body in re.findall(r"^LAYER (\w+)\s*$(.*?)^END \1\b", text, re.M | re.S)
              if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M)]
    if not layers or not all(width for _, width in layers):
        raise Unreadable(f"{path}: no routing layers with a width")
    return [(name, Decimal(width[1])) for name, width in layers]


def read_rules(path, layers):
    """[(line, kind, layer, table kind, fields)]; layer is the LEF name of the rules' Metal N."""
    records, layer, table, left = [], None, None, 0
    for at, line in enumerate(lines_of(path), 1):
        kind, match = next(((kind, match) for kind, pattern in RULE_LINES if (match := pattern.fullmatch(line))), (None, None))
        if kind is None or (kind == "row") != (left > 0):
            raise Unreadable(f"{path}:{at}: unparsed line {line.strip()[:70]!r}")
        fields = ()
        if kind == "setting" and line.startswith("LayerCount") and int(line.split()[1]) != len(layers):
            raise Unreadable(f"{path}:{at}: {line} against {len(layers)} routing layers in the technology LEF")
        if kind in ("section", "table"):
            level = int(match[1] or match[3])
            if not 1 <= level <= len(layers):
                raise Unreadable(f"{path}:{at}: no routing layer {level}")
            layer, table = layers[level - 1][0], match[2] or match[4]
        elif kind == "widths" and match[2].split() and number(match[2].split()[0], f"{path}:{at}") != dict(layers)[layer]:
            raise Unreadable(f"{path}:{at}: the table's width is not that of {layer} in the technology LEF")
        elif kind == "dist":
            left = int(match[1])
        elif kind == "row":
            fields = [number(value, f"{path}:{at}") for value in match.groups()]
            left -= 1
        elif kind == "end" and left:
            raise Unreadable(f"{path}:{at}: the table ends {left} rows short")
        records.append((at, kind, line, layer, table, fields))
    return records


def check_rules(name, kit_file, installed, layers):
    records, original = read_rules(kit_file, layers), read_rules(installed, layers)
    report(len(records) == len(original), f"{name}: {len(original)} lines, as installed")
    scaled, other, firsts = {}, [0, 0], {}
    for (at, kind, line, layer, table, fields), (_, was_kind, was_line, _, _, was) in zip(records, original):
        if kind != "row" or was_kind != "row":
            other[0] += 1
            if line != was_line:
                other[1] += 1
                firsts.setdefault("other", at)
            continue
        unscaled = [0, 3] if layer in FACTORS and table != "RESOVER" else [0, 1, 2, 3]
        other[0] += len(unscaled)
        if any(line.split()[column] != was_line.split()[column] for column in unscaled):
            other[1] += 1
            firsts.setdefault("other", at)
        for column in (1, 2) if len(unscaled) == 2 else ():
            if not was[column]:
                other[0] += 1
                other[1] += bool(fields[column])
                continue
            good = fields[column] == was[column] * FACTORS[layer]
            total, wrong = scaled.get(layer, (0, 0))
            scaled[layer] = (total + 1, wrong + (not good))
            if not good:
                firsts.setdefault(layer, f"line {at}: {line.split()[column]}, installed {was_line.split()[column]}")
    for layer in sorted(FACTORS):
        total, wrong = scaled.get(layer, (0, 0))
        report(total and not wrong, f"{name}: {layer} {total - wrong} of {total} nonzero capacitance values at {FACTORS[layer]} times the installed ones"
               + (f" (first miss {firsts[layer]})" if layer in firsts else ""))
    report(not other[1], f"{name}: every other value and line as installed"
           + (f" ({other[1]} differ, first at line {firsts['other']})" if other[1] else ""))


def main():
    parser = argparse.ArgumentParser(description="Checks a patched copy of the sky130hd kit against the installed one.")
    parser.add_argument("--kit", default="build/eco/kit", help="the patched copy (default build/eco/kit)")
    kit = Path(parser.parse_args().kit)
    print(f"kit {kit}, against {PLATFORM} and {PDK_ROOT}/sky130A")
    checks = [("technology LEF", lambda: report(
        (kit / TECH_LEF).read_bytes() == (PLATFORM / "lef/sky130_fd_sc_hd.tlef").read_bytes(), f"{TECH_LEF}: as installed"))]
    bans = []
    for name, installed in LIBERTY.items():
        checks.append((name, lambda name=name, installed=installed: bans.append(check_liberty(name, kit / name, installed))))
    checks.append(("dont_use.txt", lambda: check_list(kit, known(bans[0] if bans else []))))
    checks.append(("config.mk", lambda: check_config(kit, known(bans[0] if bans else []))))
    checks.append(("layer rc", lambda: check_layer_rc(kit)))
    layers = []
    checks.append(("routing layers", lambda: layers.extend(routing_layers(PLATFORM / "lef/sky130_fd_sc_hd.tlef"))))
    for name, installed in EXTRACTION.items():
        checks.append((name, lambda name=name, installed=installed: check_rules(name, kit / name, installed, layers)))

    for name, check in checks:
        try:
            check()
        except (Unreadable, OSError, UnicodeDecodeError, IndexError, KeyError) as error:
            report(False, f"{name}: cannot read or parse: {error}")
    for name, installed in {**LIBERTY, **EXTRACTION, "platform/sky130hd/setRC.tcl": PLATFORM / "setRC.tcl"}.items():
        if (kit / name).exists() and (kit / name).resolve() == installed.resolve():
            report(False, f"{name}: is the installed file itself, not a copy")
    if len({tuple(ban) for ban in bans}) > 1:
        report(False, "the libraries ban different cells")

    print(f"{len(failures)} failed" if failures else "kit update complete")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
