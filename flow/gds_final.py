#!/usr/bin/env python3
"""Finishes the streamed GDS: pins on the drawing purpose too, and metal fill in the top cell."""

import sys

import klayout.db as db

PIN, DRAWING = 16, 20
METALS = (67, 68, 69, 70, 71, 72)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_final.py IN.gds OUT.gds")
    source, target = sys.argv[1:]
    layout = db.Layout()
    try:
        layout.read(source)
    except RuntimeError as error:
        sys.exit(f"{source}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{source} has {len(tops)} top cells")
    top = tops[0]

    # The DEF reader puts the fill into a cell of its own, which the
    # database does not hold.
    fill = layout.cell(f"{top.name}_DEF_FILL")
    if fill is None:
        sys.exit(f"{source} has no fill cell")
    for instance in list(top.each_inst()):
        if instance.cell_index == fill.cell_index():
            instance.flatten()
    fill.delete()

    # Pins are written on the pin purpose only, which the kit's DRC does not
    # count as metal.
    copied = 0
    for number in METALS:
        pins = layout.find_layer(number, PIN)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING)
        for shape in top.shapes(pins).each():
            if not shape.is_text():
                top.shapes(drawing).insert(shape)
                copied += 1
    if not copied:
        sys.exit(f"{source}: the top cell has no pin shape")
    layout.write(target)
    print(f"{copied} pin shapes of {top.name} copied to the drawing purpose, fill moved into the top cell")


if __name__ == "__main__":
    main()
