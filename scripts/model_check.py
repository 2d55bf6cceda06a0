#!/usr/bin/env python3
"""Holds the block's timing models to the flat timing of the same layout, arc by arc."""

import argparse
import bisect
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

INTERFACES = ["chan", "band", "ring", "slot", "scan"]
QUANTITIES = {
    ("input", "max"): "setup",
    ("input", "min"): "hold",
    ("output", "max"): "clock-to-output max",
    ("output", "min"): "clock-to-output min",
}
FLAT_COLUMNS = ["kind", "port", "clock", "side", "transition", "check", "bound", "group", "edge", "value",
                "data_slew", "clock_slew", "load", "start", "source", "end"]


class Unreadable(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


# liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(path, text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        word = match.group()
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            yield word, line
        line += word.count("\n")
        position = match.end()


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    stream = list(tokens(path, read(path)))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise Unreadable(f"{path}: ends inside a group")
        word, line = stream[position]
        if expected is not None and word != expected:
            raise Unreadable(f"{path}:{line}: {expected!r} expected, {word!r} found")
        position += 1
        return word, line

    def back():
        nonlocal position
        position -= 1

    def value(word):
        return word[1:-1] if word.startswith('"') else word

    def arguments():
        take("(")
        found = []
        while True:
            word, line = take()
            if word == ")":
                return found
            if word == ",":
                continue
            if word in "{}:;(":
                raise Unreadable(f"{path}:{line}: {word!r} inside an argument list")
            found.append(value(word))

    def body(group):
        while True:
            word, line = take()
            if word == "}":
                return
            if word in "(){}:;,":
                raise Unreadable(f"{path}:{line}: statement expected, {word!r} found")
            following, _ = take()
            if following == ":":
                attribute, _ = take()
                take(";")
                group.attributes[word] = value(attribute)
            elif following == "(":
                back()
                names = arguments()
                after, after_line = take()
                if after == ";":
                    group.complex[word].append(names)
                elif after == "{":
                    child = Group(word, names, line)
                    body(child)
                    group.groups.append(child)
                else:
                    raise Unreadable(f"{path}:{after_line}: ';' or '{{' expected after {word}(...)")
            else:
                raise Unreadable(f"{path}:{line}: ':' or '(' expected after {word}")

    word, line = take()
    if word != "library":
        raise Unreadable(f"{path}:{line}: no library group")
    library = Group("library", arguments(), line)
    take("{")
    body(library)
    if position != len(stream):
        raise Unreadable(f"{path}:{stream[position][1]}: text after the library group")
    return library


def numbers(text, where):
    try:
        return [float(item) for item in text.replace(" ", "").split(",") if item != ""]
    except ValueError:
        raise Unreadable(f"{where}: {text!r} is not a list of numbers")


class Table:
    def __init__(self, group, templates, where):
        name = group.names[0] if group.names else ""
        template = templates.get(name)
        if template is None and name != "scalar":
            raise Unreadable(f"{where}: table template {name!r} is not defined")
        self.variables = []
        self.indexes = []
        for axis in (1, 2, 3):
            variable = template.attributes.get(f"variable_{axis}") if template else None
            if variable is None:
                break
            index = group.complex.get(f"index_{axis}") or template.complex.get(f"index_{axis}")
            if not index:
                raise Unreadable(f"{where}: no index_{axis} for {variable}")
            self.variables.append(variable)
            self.indexes.append(numbers(index[0][0], where))
        rows = group.complex.get("values")
        if not rows:
            raise Unreadable(f"{where}: table without values")
        self.values = [numbers(row, where) for row in rows[0]]
        if len(self.variables) > 2:
            raise Unreadable(f"{where}: a table of {len(self.variables)} variables")
        shape = [len(index) for index in self.indexes]
        if len(shape) == 2 and (len(self.values) != shape[0] or any(len(row) != shape[1] for row in self.values)):
            raise Unreadable(f"{where}: values do not fill the {shape[0]} x {shape[1]} table")
        if len(shape) == 1 and (len(self.values) != 1 or len(self.values[0]) != shape[0]):
            raise Unreadable(f"{where}: values do not fill the table of {shape[0]}")
        if not shape and (len(self.values) != 1 or len(self.values[0]) != 1):
            raise Unreadable(f"{where}: scalar table with several values")

    def lookup(self, point):
        """Linear in each variable, and extrapolated from the end segment beyond the index, as the timer reads it."""
        for variable in self.variables:
            if variable not in point:
                raise Unreadable(f"no value for table variable {variable}")
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indexes[0], self.values[0], point[self.variables[0]])
        column = [interpolate(self.indexes[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indexes[0], column, point[self.variables[0]])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[at], index[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (x - x0) / (x1 - x0)


class Model:
    def __init__(self, path, cell_name):
        library = parse_liberty(path)
        self.path = path
        where = f"{path}"
        if library.attributes.get("time_unit") != "1ns":
            raise Unreadable(f"{where}: time unit {library.attributes.get('time_unit')}, not 1ns")
        load_unit = library.complex.get("capacitive_load_unit")
        if not load_unit or [item.lower() for item in load_unit[0]] not in (["1", "pf"], ["1.0", "pf"]):
            raise Unreadable(f"{where}: capacitance unit {load_unit}, not 1 pF")
        templates = {group.names[0]: group for group in library.find("lu_table_template")}
        cells = [group for group in library.find("cell") if group.names == [cell_name]]
        if len(cells) != 1:
            raise Unreadable(f"{where}: {len(cells)} cells named {cell_name}")
        self.pins = {}
        self.arcs = {}
        pins = list(cells[0].find("pin"))
        for bus in cells[0].find("bus") + cells[0].find("bundle"):
            pins += bus.find("pin")
        for pin in pins:
            name = pin.names[0]
            self.pins[name] = pin
            for timing in pin.find("timing"):
                place = f"{path}:{timing.line}"
                related = timing.attributes.get("related_pin")
                kind = timing.attributes.get("timing_type", "combinational")
                if related is None:
                    if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                        continue
                    raise Unreadable(f"{place}: timing of {name} without related_pin")
                early = "sdf_cond" in timing.attributes
                tables = {group.kind: Table(group, templates, place) for group in timing.groups}
                for table in tables:
                    key = (name, related, kind, early, table)
                    if key in self.arcs:
                        raise Unreadable(f"{place}: a second {kind} {table} of {name} from {related}")
                    self.arcs[key] = tables[table]

    def capacitance(self, port):
        pin = self.pins.get(port)
        if pin is None or "capacitance" not in pin.attributes:
            raise Unreadable(f"{self.path}: no capacitance for {port}")
        return float(pin.attributes["capacitance"])

    def has_arcs(self, port, clock, kind):
        return any(key[:3] == (port, clock, kind) for key in self.arcs)


def global_derates(path):
    """The early and late derates that apply to every cell, from the SDC written with the model."""
    derates = {"early": 1.0, "late": 1.0}
    for number, line in enumerate(read(path).splitlines(), 1):
        if not re.match(r"\s*set_timing_derate\b", line):
            continue
        if "[" in line:
            continue
        match = re.fullmatch(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.eE+-]+)\s*", line)
        if not match:
            raise Unreadable(f"{path}:{number}: derate not understood: {line.strip()}")
        derates[match[1]] = float(match[2])
    return derates


def read_flat(path):
    text = read(path)
    rows = list(csv.DictReader(text.splitlines(), delimiter="\t"))
    if not rows:
        raise Unreadable(f"{path} holds no port arc")
    if list(rows[0].keys()) != FLAT_COLUMNS:
        raise Unreadable(f"{path}: columns {list(rows[0].keys())}, not {FLAT_COLUMNS}")
    return rows


def interface(port):
    return port.split("_", 1)[0]


def compare(mode, corner, model, rows, derates):
    """Each flat arc against the model: compared, bounded, or missing on one side."""
    bounded = {(row["port"], row["clock"]): row for row in rows if row["bound"] != "-"}
    results = []
    seen = set()
    for row in rows:
        port, clock, side, transition = row["port"], row["clock"], row["side"], row["transition"]
        quantity = QUANTITIES[(row["kind"], side)]
        edge = {"rise": "rising", "fall": "falling"}.get(row["edge"], "rising")
        if row["kind"] == "input":
            check = {"max": "setup", "min": "hold"}[side]
            if row["check"] in ("recovery", "removal"):
                check = row["check"]
            kind, early, table = f"{check}_{edge}", False, f"{transition}_constraint"
        else:
            kind, early, table = f"{edge}_edge", side == "min", f"cell_{transition}"
        arc = model.arcs.get((port, clock, kind, early, table))
        if arc is not None:
            seen.add((port, clock, kind, early, table))
        result = {"mode": mode, "corner": corner, "interface": interface(port), "quantity": quantity, "port": port,
                  "clock": clock, "transition": transition, "model": None, "flat": None, "difference": None,
                  "status": "", "bound": row["bound"]}
        if (port, clock) in bounded:
            result["status"] = "bounded"
            result["model_arc"] = model.has_arcs(port, clock, kind)
            result["source"] = bounded[(port, clock)]["source"]
            results.append(result)
            continue
        if row["value"] == "-":
            continue
        flat = float(row["value"])
        if arc is None:
            result.update(status="flat only", flat=flat)
            results.append(result)
            continue
        spread = None
        if row["kind"] == "input":
            point = {"related_pin_transition": float(row["clock_slew"]),
                     "constrained_pin_transition": float(row["data_slew"])}
            value = arc.lookup(point)
        else:
            load = float(row["load"]) + model.capacitance(port)
            point = {"input_net_transition": float(row["clock_slew"]), "total_output_net_capacitance": load}
            value = arc.lookup(point) * derates["early" if side == "min" else "late"]
            other = model.arcs.get((port, clock, kind, not early, table))
            if other is not None:
                spread = abs(arc.lookup(point) - other.lookup(point))
        result.update(status="compared", model=value, flat=flat, difference=value - flat, spread=spread)
        results.append(result)
    for key in model.arcs:
        port, clock, kind, early, table = key
        if key in seen or table not in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint") or (port, clock) in bounded:
            continue
        if kind.endswith("_edge") or kind.split("_")[0] in ("setup", "hold", "recovery", "removal"):
            side = "min" if (early or kind.startswith(("hold", "removal"))) else "max"
            direction = "output" if kind.endswith("_edge") else "input"
            results.append({"mode": mode, "corner": corner, "interface": interface(port),
                            "quantity": QUANTITIES[(direction, side)], "port": port, "clock": clock,
                            "transition": table.split("_")[-1] if direction == "input" else table.split("_")[1],
                            "model": None, "flat": None, "difference": None, "status": "model only",
                            "bound": "-"})
    return results


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def bound_text(bound):
    kind, _, value = bound.partition(":")
    try:
        return f"{kind} {float(value):g}"
    except ValueError:
        return kind


def tolerance_of(result, tolerances):
    return tolerances["delay" if result["quantity"].startswith("clock-to-output") else "constraint"]


def report(name, runs, results, tolerances):
    title = f"Timing model check of {name}"
    lines = [title, "=" * len(title), ""]
    lines += [
        "Each arc of the timing model is compared with the flat timing of the same layout, read with the same",
        "extraction and the same constraints in a session of its own. An input's setup or hold is the",
        "requirement at the port that the flat timing gives (capture edge, uncertainty, port arrival and",
        "slack), and an output's clock-to-output is the arrival of its worst path. The model is read at the",
        "port slews and loads of the flat session, and its delay arcs are scaled by the constraints' global",
        "derate, as the top's timer scales any cell delay. Times are in ns and differences in ps, model less",
        "flat. For each interface, corner and quantity the tables give the number of arcs compared and the",
        "port whose arc differs most.",
        "",
        f"A setup or hold difference beyond {tolerances['constraint'] * 1000:.1f} ps fails. These arcs are read at the",
        "port slews of the flat session, on the tables' own points when the ports have no transition, so only",
        "the rounding of the written values stands between them and the flat timing. A clock-to-output",
        f"difference beyond {tolerances['delay'] * 1000:.1f} ps fails. The writer gives its early and late groups a spread",
        "of a few ps around the path, and the reader interpolates linearly between load points.",
        "",
    ]
    failures = [result for result in results
                if result["status"] in ("flat only", "model only")
                or (result["status"] == "compared" and abs(result["difference"]) > tolerance_of(result, tolerances))]
    for mode in dict.fromkeys(run[0] for run in runs):
        lines += [f"Mode {mode}", "-" * len(f"Mode {mode}"), ""]
        rows = []
        for interface_name in INTERFACES:
            for corner in dict.fromkeys(run[1] for run in runs if run[0] == mode):
                for quantity in QUANTITIES.values():
                    chosen = [result for result in results
                              if (result["mode"], result["corner"], result["interface"], result["quantity"])
                              == (mode, corner, interface_name, quantity)]
                    compared = [result for result in chosen if result["status"] == "compared"]
                    bounded = [result for result in chosen if result["status"] == "bounded"]
                    missing = [result for result in chosen if result["status"] in ("flat only", "model only")]
                    if not chosen:
                        continue
                    if compared:
                        worst = max(compared, key=lambda result: abs(result["difference"]))
                        rows.append([interface_name, corner, quantity, len(compared), worst["port"],
                                     f"{worst['model']:.4f}", f"{worst['flat']:.4f}",
                                     f"{worst['difference'] * 1000:+.1f}"])
                    if bounded:
                        ports = sorted({result["port"] for result in bounded})
                        bounds = sorted({bound_text(result["bound"]) for result in bounded if result["bound"] != "-"})
                        rows.append([interface_name, corner, quantity, 0, ", ".join(ports),
                                     "arc" if any(result["model_arc"] for result in bounded) else "none",
                                     " ".join(bounds) or "no check", "not compared"])
                    if missing:
                        rows.append([interface_name, corner, quantity, 0,
                                     ", ".join(sorted({result["port"] for result in missing})),
                                     "missing" if missing[0]["status"] == "flat only" else "arc",
                                     "missing" if missing[0]["status"] == "model only" else "path", "mismatch"])
        lines += table(["Interface", "Corner", "Quantity", "Arcs", "Port", "Model", "Flat", "Diff ps"], rows)
        lines.append("")
    bounded = [result for result in results if result["status"] == "bounded"]
    lines += ["Bounds the model does not carry", "-------------------------------", ""]
    if bounded:
        groups = defaultdict(lambda: {"ports": set(), "bounds": set(), "arc": False})
        for result in bounded:
            source = "port" if result["source"] == "-" else result["source"]
            group = groups[(result["mode"], result["interface"], source, result["clock"])]
            group["ports"].add(result["port"])
            if result["bound"] != "-":
                group["bounds"].add(bound_text(result["bound"]))
            elif result["quantity"] == "hold":
                group["bounds"].add("no hold check")
            group["arc"] |= result["model_arc"]
        lines += [
            "The model writer leaves out path exceptions with -to or -through, so the 12 ns set_max_delay",
            "bounds between the clocks and from the resets, and the hold false paths beside them, become",
            "ordinary setup and hold arcs or none. These ports reach the named clock through such a bound in",
            "the flat timing, and their arcs to it are not compared. The top has to time them with the",
            "bounds of the block's constraints.",
            "",
        ]
        lines += table(["Mode", "Interface", "Ports", "From", "To", "Flat", "Model"],
                       [[mode, interface_name, ", ".join(sorted(group["ports"])), source, clock,
                         ", ".join(sorted(group["bounds"])), "arcs" if group["arc"] else "none"]
                        for (mode, interface_name, source, clock), group in sorted(groups.items())])
        lines.append("")
        for text, keys in (("Bounds between the clocks touch", [key for key in groups if key[2] not in ("port", key[3])]),
                           ("Bounds from unclocked ports touch", [key for key in groups if key[2] == "port"])):
            modes = defaultdict(set)
            for mode, interface_name, _, _ in keys:
                modes[interface_name].add(mode)
            if modes:
                parts = [f"the {name} ports ({', '.join(sorted(modes[name]))})" for name in sorted(modes)]
                lines.append(f"{text} {' and '.join(parts)}.")
    else:
        lines.append("No port reaches a clock through a bound.")
    lines.append("")
    lines += ["Result", "------", ""]
    if failures:
        lines.append(f"FAIL: {len(failures)} arcs differ by more than their tolerance or exist on one side only.")
        lines.append("")
        lines += table(["Mode", "Corner", "Port", "Clock", "Quantity", "Edge", "Model", "Flat", "Diff ps"],
                       [[result["mode"], result["corner"], result["port"], result["clock"], result["quantity"],
                         result["transition"],
                         "-" if result["model"] is None else f"{result['model']:.4f}",
                         "-" if result["flat"] is None else f"{result['flat']:.4f}",
                         "-" if result["difference"] is None else f"{result['difference'] * 1000:+.1f}"]
                        for result in failures[:40]])
        if len(failures) > 40:
            lines.append(f"and {len(failures) - 40} more, listed in the arc file")
    else:
        compared = sum(result["status"] == "compared" for result in results)
        lines.append(f"PASS: {compared} arcs within their tolerance.")
    spreads = [result["spread"] for result in results if result.get("spread") is not None]
    if spreads:
        lines += ["", f"The largest spread between the model's early and late clock-to-output, at the points read, is "
                      f"{max(spreads) * 1000:.1f} ps."]
    return "\n".join(lines) + "\n", failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="name of the views, for the title")
    parser.add_argument("--cell", required=True, help="name of the model's cell")
    parser.add_argument("--run", nargs=5, action="append", required=True,
                        metavar=("MODE", "CORNER", "LIBERTY", "FLAT", "SDC"),
                        help="a model, the flat arcs of its session and the SDC written with it")
    parser.add_argument("--constraint-tolerance", type=float, required=True,
                        help="largest setup or hold difference in ns")
    parser.add_argument("--delay-tolerance", type=float, required=True,
                        help="largest clock-to-output difference in ns")
    parser.add_argument("--report", required=True, help="table to write")
    parser.add_argument("--arcs", required=True, help="CSV of every arc to write")
    args = parser.parse_args()

    results = []
    try:
        for mode, corner, liberty, flat, sdc in args.run:
            model = Model(liberty, args.cell)
            if not model.arcs:
                raise Unreadable(f"{liberty} has no timing arc")
            results += compare(mode, corner, model, read_flat(flat), global_derates(sdc))
    except Unreadable as error:
        sys.exit(f"MODEL CHECK FAIL {error}")
    if not any(result["status"] == "compared" for result in results):
        sys.exit("MODEL CHECK FAIL no arc compared")
    for interface_name in INTERFACES:
        if not any(result["interface"] == interface_name and result["status"] == "compared" for result in results):
            sys.exit(f"MODEL CHECK FAIL no arc of the {interface_name} ports compared")

    tolerances = {"constraint": args.constraint_tolerance, "delay": args.delay_tolerance}
    text, failures = report(args.name, args.run, results, tolerances)
    Path(args.report).write_text(text)
    with open(args.arcs, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["mode", "corner", "interface", "port", "clock", "quantity", "transition", "status",
                         "model", "flat", "difference"])
        for result in results:
            writer.writerow([result[key] if result[key] is not None else "" for key in
                             ("mode", "corner", "interface", "port", "clock", "quantity", "transition", "status",
                              "model", "flat", "difference")])
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
