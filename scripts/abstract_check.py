#!/usr/bin/env python3
"""Holds the block's LEF abstract to its GDS: pin names, layers and boxes, and the outline."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db

SUPPLY = ("POWER", "GROUND")


class Unreadable(Exception):
    pass


def read(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not text.strip():
        raise Unreadable(f"{path} is empty")
    return text


def read_layer_map(path):
    """Layer names to GDS layer and datatype, from the layer map of the technology that streamed the GDS."""
    text = read(path)
    layers = {}
    for body in re.findall(r"<layer-map>\s*layer_map\((.*?)\)\s*</layer-map>", text, re.S):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", body):
            layers[name] = (int(layer), int(datatype))
    if not layers:
        raise Unreadable(f"{path} has no layer map")
    return layers


class Lef:
    def __init__(self, path):
        text = re.sub(r"#[^\n]*", "", read(path))
        self.words = text.split()
        self.at = 0
        self.path = path
        self.units = None
        self.macros = {}
        while self.at < len(self.words):
            word = self.next()
            if word == "MACRO":
                self.macro(self.next())
            elif word == "UNITS":
                for statement in self.block("UNITS"):
                    if statement[:2] == ["DATABASE", "MICRONS"]:
                        self.units = float(statement[2])
            elif word == "PROPERTYDEFINITIONS":
                self.block("PROPERTYDEFINITIONS")
            elif word == "END":
                if self.next() != "LIBRARY":
                    raise Unreadable(f"{path}: END outside a block")
            else:
                self.statement(word)

    def next(self):
        if self.at >= len(self.words):
            raise Unreadable(f"{self.path} ends inside a statement")
        self.at += 1
        return self.words[self.at - 1]

    def statement(self, first):
        words = [first]
        while words[-1] != ";":
            words.append(self.next())
        return words[:-1]

    def block(self, name):
        statements = []
        while True:
            word = self.next()
            if word == "END":
                if self.next() != name:
                    raise Unreadable(f"{self.path}: END of {name} expected")
                return statements
            statements.append(self.statement(word))

    def macro(self, name):
        macro = {"name": name, "pins": {}, "size": None, "origin": (0.0, 0.0), "foreign": None}
        while True:
            word = self.next()
            if word == "END":
                if self.next() != name:
                    raise Unreadable(f"{self.path}: END {name} expected")
                break
            if word == "PIN":
                pin = self.pin(self.next())
                macro["pins"][pin["name"]] = pin
            elif word == "OBS":
                while self.next() != "END":
                    pass
            else:
                statement = self.statement(word)
                if word == "SIZE":
                    if len(statement) != 4 or statement[2] != "BY":
                        raise Unreadable(f"{self.path}: SIZE not understood: {' '.join(statement)}")
                    macro["size"] = (float(statement[1]), float(statement[3]))
                elif word == "ORIGIN":
                    macro["origin"] = (float(statement[1]), float(statement[2]))
                elif word == "FOREIGN":
                    offset = [float(value) for value in statement[2:4]] if len(statement) >= 4 else [0.0, 0.0]
                    macro["foreign"] = (statement[1], tuple(offset))
        self.macros[name] = macro

    def pin(self, name):
        pin = {"name": name, "use": "SIGNAL", "direction": None, "rects": []}
        while True:
            word = self.next()
            if word == "END":
                if self.next() != name:
                    raise Unreadable(f"{self.path}: END {name} expected")
                return pin
            if word == "PORT":
                self.port(pin)
                continue
            statement = self.statement(word)
            if word == "USE":
                pin["use"] = statement[1]
            elif word == "DIRECTION":
                pin["direction"] = statement[1]

    def port(self, pin):
        layer = None
        while True:
            word = self.next()
            if word == "END":
                return
            statement = self.statement(word)
            if word == "LAYER":
                layer = statement[1]
            elif word == "RECT":
                values = statement[1:]
                if values and values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    raise Unreadable(f"{self.path}: pin {pin['name']}: RECT not understood: {' '.join(statement)}")
                pin["rects"].append((layer, tuple(float(value) for value in values)))
            elif word != "CLASS":
                raise Unreadable(f"{self.path}: pin {pin['name']}: {word} in a port is not compared")


def to_units(value, dbu, where):
    units = value / dbu
    if abs(units - round(units)) > 1e-6:
        raise Unreadable(f"{where}: {value} is off the GDS grid of {dbu} um")
    return round(units)


def check(lef_path, gds_path, map_path):
    layers = read_layer_map(map_path)
    lef = Lef(lef_path)
    if len(lef.macros) != 1:
        raise Unreadable(f"{lef_path} has {len(lef.macros)} macros")
    macro = next(iter(lef.macros.values()))
    if not macro["pins"]:
        raise Unreadable(f"{lef_path}: {macro['name']} has no pins")
    if macro["size"] is None:
        raise Unreadable(f"{lef_path}: {macro['name']} has no SIZE")
    if macro["origin"] != (0.0, 0.0):
        raise Unreadable(f"{lef_path}: ORIGIN {macro['origin']} is not compared")
    if macro["foreign"] and macro["foreign"][1] != (0.0, 0.0):
        raise Unreadable(f"{lef_path}: FOREIGN offset {macro['foreign'][1]} is not compared")

    if not Path(gds_path).is_file() or Path(gds_path).stat().st_size == 0:
        raise Unreadable(f"{gds_path} is missing or empty")
    layout = db.Layout()
    try:
        layout.read(str(gds_path))
    except RuntimeError as error:
        raise Unreadable(f"{gds_path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{gds_path} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu

    findings = []
    summary = []

    foreign = macro["foreign"][0] if macro["foreign"] else macro["name"]
    summary.append(["top cell", foreign, top.name, "same" if foreign == top.name else "differs"])
    if foreign != top.name:
        findings.append(f"the abstract names cell {foreign}, the GDS has {top.name}")

    # outline
    width, height = macro["size"]
    outline = db.Box(0, 0, to_units(width, dbu, "SIZE"), to_units(height, dbu, "SIZE"))
    if "prBoundary.boundary" not in layers:
        raise Unreadable(f"{map_path} maps no prBoundary.boundary")
    boundary_layer = layout.find_layer(*layers["prBoundary.boundary"])
    boundaries = [] if boundary_layer is None else [shape.bbox() for shape in top.shapes(boundary_layer).each()]
    text = lambda box: f"({box.left * dbu:g} {box.bottom * dbu:g}) ({box.right * dbu:g} {box.top * dbu:g})"
    if len(boundaries) != 1:
        findings.append(f"the GDS top cell has {len(boundaries)} prBoundary shapes")
        summary.append(["prBoundary", text(outline), f"{len(boundaries)} shapes", "differs"])
    else:
        same = boundaries[0] == outline
        summary.append(["prBoundary", text(outline), text(boundaries[0]), "same" if same else "differs"])
        if not same:
            findings.append(f"outline {text(outline)} in the abstract, prBoundary {text(boundaries[0])} in the GDS")
    bbox = top.bbox()
    summary.append(["bounding box", text(outline), text(bbox), "same" if bbox == outline else "differs"])
    if bbox != outline:
        findings.append(f"the GDS top cell spans {text(bbox)}, the outline is {text(outline)}")

    # pin shapes and labels on each pin layer
    pin_layers = sorted({layer for pin in macro["pins"].values() for layer, _ in pin["rects"]})
    gds_boxes = {}
    labels = defaultdict(list)
    for name in pin_layers:
        for purpose in ("pin", "label", "drawing"):
            if f"{name}.{purpose}" not in layers:
                raise Unreadable(f"{map_path} maps no {name}.{purpose}")
        pin_layer = layout.find_layer(*layers[f"{name}.pin"])
        label_layer = layout.find_layer(*layers[f"{name}.label"])
        boxes = []
        if pin_layer is not None:
            for shape in top.shapes(pin_layer).each():
                if shape.is_text():
                    labels[shape.text_string].append((name, shape.text_pos))
                elif shape.is_box() or (shape.is_polygon() and shape.polygon.is_box()):
                    boxes.append(shape.bbox())
                else:
                    findings.append(f"a {name} pin shape at {text(shape.bbox())} is not a rectangle")
        if label_layer is not None:
            for shape in top.shapes(label_layer).each():
                if shape.is_text():
                    labels[shape.text_string].append((name, shape.text_pos))
        gds_boxes[name] = boxes
    if not labels:
        raise Unreadable(f"{gds_path} has no pin label on {', '.join(pin_layers)}")

    named = defaultdict(set)
    unnamed = set()
    for name, boxes in gds_boxes.items():
        for box in boxes:
            owners = {label for label, places in labels.items()
                      for layer, point in places if layer == name and box.contains(point)}
            if len(owners) > 1:
                findings.append(f"the {name} pin box {text(box)} carries the labels {', '.join(sorted(owners))}")
            elif owners:
                named[owners.pop()].add((name, box))
            else:
                unnamed.add((name, box))

    def lef_boxes(pin):
        return {(layer, db.Box(*(to_units(value, dbu, f"pin {pin['name']}") for value in rect)))
                for layer, rect in pin["rects"]}

    lef_names = set(macro["pins"])
    gds_names = set(labels)
    for name in sorted(lef_names - gds_names):
        findings.append(f"pin {name} of the abstract has no label in the GDS")
    for name in sorted(gds_names - lef_names):
        findings.append(f"label {name} of the GDS names no pin of the abstract")

    signal_pins = [pin for pin in macro["pins"].values() if pin["use"] not in SUPPLY]
    supply_pins = [pin for pin in macro["pins"].values() if pin["use"] in SUPPLY]
    shapes_compared = 0
    for pin in signal_pins:
        expected = lef_boxes(pin)
        found = named.get(pin["name"], set())
        shapes_compared += len(expected)
        for layer, box in sorted(expected - found, key=str):
            findings.append(f"pin {pin['name']}: {layer} {text(box)} is in the abstract, not in the GDS")
        for layer, box in sorted(found - expected, key=str):
            findings.append(f"pin {pin['name']}: {layer} {text(box)} is in the GDS, not in the abstract")

    # Supply straps carry one label each in the GDS, so the other boxes of a
    # supply are compared as one set with the unnamed boxes.
    remaining = set()
    for pin in supply_pins:
        expected = lef_boxes(pin)
        found = named.get(pin["name"], set())
        shapes_compared += len(expected)
        for layer, box in sorted(found - expected, key=str):
            findings.append(f"supply {pin['name']}: labelled {layer} {text(box)} is not one of its boxes in the abstract")
        remaining |= expected - found
    for layer, box in sorted(remaining - unnamed, key=str):
        findings.append(f"supply box {layer} {text(box)} of the abstract is not a pin shape in the GDS")
    for layer, box in sorted(unnamed - remaining, key=str):
        findings.append(f"unlabelled pin shape {layer} {text(box)} in the GDS is no supply box of the abstract")

    # pin boxes under drawing metal
    uncovered = 0
    for name, boxes in gds_boxes.items():
        drawing = layout.find_layer(*layers[f"{name}.drawing"])
        for box in boxes:
            if drawing is None:
                uncovered += 1
                continue
            metal = db.Region(top.begin_shapes_rec_touching(drawing, box))
            if not (db.Region(box) - metal).is_empty():
                uncovered += 1
                if uncovered <= 10:
                    findings.append(f"the {name} pin box {text(box)} is not covered by {name} drawing")
    if uncovered > 10:
        findings.append(f"and {uncovered - 10} more pin boxes without drawing")

    count = lambda pins: sum(len(pin["rects"]) for pin in pins)
    gds_signal = sum(len(named.get(pin["name"], ())) for pin in signal_pins)
    gds_supply = sum(len(named.get(pin["name"], ())) for pin in supply_pins) + len(unnamed)
    summary.append(["signal pins", len(signal_pins), len(gds_names - {pin["name"] for pin in supply_pins}),
                    "same" if lef_names == gds_names else "differs"])
    summary.append(["supply pins", len(supply_pins), len(gds_names & {pin["name"] for pin in supply_pins}),
                    "same" if lef_names == gds_names else "differs"])
    summary.append(["signal pin boxes", count(signal_pins), gds_signal,
                    "same" if not any(finding.startswith("pin ") for finding in findings) else "differs"])
    summary.append(["supply pin boxes", count(supply_pins), gds_supply,
                    "same" if not any(finding.startswith(("supply", "unlabelled")) for finding in findings)
                    else "differs"])
    for name in pin_layers:
        in_lef = sum(1 for pin in macro["pins"].values() for layer, _ in pin["rects"] if layer == name)
        summary.append([f"{name} pin boxes", in_lef, len(gds_boxes[name]),
                        "same" if in_lef == len(gds_boxes[name]) else "differs"])
    summary.append(["pin boxes without drawing", 0, uncovered, "same" if not uncovered else "differs"])
    return macro["name"], summary, findings, shapes_compared


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True, help="technology file whose layer map streamed the GDS")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        name, summary, findings, compared = check(args.lef, args.gds, args.layer_map)
    except (Unreadable, ValueError) as error:
        text = f"ABSTRACT CHECK FAIL {error}\n"
        Path(args.report).write_text(text)
        sys.exit(text.strip())

    title = f"Abstract check of {name}"
    lines = [title, "=" * len(title), ""]
    lines += [
        f"The abstract {Path(args.lef).name} is compared with the GDS {Path(args.gds).name}. Pin boxes are read",
        "from the pin purpose of each metal in the GDS top cell and named by the labels inside them. Each",
        "signal pin must have the same boxes on the same layers in both, and the labelled box of a supply",
        "must be one of its boxes, with the unlabelled boxes matching the rest of the supplies' boxes. The",
        "outline is the abstract's SIZE from the origin against the prBoundary and the bounding box of the",
        "top cell. Every pin box must also lie under metal of the drawing purpose.",
        "",
    ]
    lines += table(["Quantity", "Abstract", "GDS", "Result"], summary)
    lines += ["", "Result", "------", ""]
    if findings:
        lines.append(f"FAIL: {len(findings)} differences.")
        lines.append("")
        lines += [f"- {finding}" for finding in findings]
    else:
        lines.append(f"PASS: {compared} pin boxes and the outline agree.")
    text = "\n".join(lines) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
