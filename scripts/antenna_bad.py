#!/usr/bin/env python3
# Antenna test layout

import argparse
import sys

import klayout.db as db

CELL = "sg13g2_inv_1"
METAL1_TEXT = (8, 25)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)


def pin_point(cell, name):
    layout = cell.layout()
    for shape in cell.shapes(layout.layer(*METAL1_TEXT)).each():
        if shape.is_text() and shape.text.string == name:
            return db.Point(shape.text.trans.disp.x, shape.text.trans.disp.y)
    sys.exit(f"antenna_bad: {cell.name} has no pin label {name}")


def main():
    parser = argparse.ArgumentParser(description="Write a layout with one gate that breaks the antenna rule")
    parser.add_argument("--gds", required=True, help="layout that holds the standard cell")
    parser.add_argument("--out", required=True)
    parser.add_argument("--length", type=float, default=600.0, help="Metal2 wire on the gate, um")
    args = parser.parse_args()

    source = db.Layout()
    source.read(args.gds)
    if not source.has_cell(CELL):
        sys.exit(f"antenna_bad: {args.gds} holds no {CELL}")

    # Copy the inverter from the source layout
    layout = db.Layout()
    layout.dbu = source.dbu
    inverter = layout.create_cell(CELL)
    inverter.copy_tree(source.cell(CELL))
    top = layout.create_cell("antenna_bad")

    # Place a load and its driver
    # The driver stands at the far end of the wire, and Metal3 alone joins its output to the wire.
    um = lambda value: int(round(value / layout.dbu))
    length = um(args.length)
    load = db.Trans(0, 0)
    driver = db.Trans(um(3.0), length)
    top.insert(db.CellInstArray(inverter.cell_index(), load))
    top.insert(db.CellInstArray(inverter.cell_index(), driver))
    gate = load * pin_point(inverter, "A")
    output = driver * pin_point(inverter, "Y")

    layer = lambda pair: top.shapes(layout.layer(*pair))
    square = lambda point, half: db.Box(point.x - half, point.y - half, point.x + half, point.y + half)

    # Run a long Metal2 wire from the load's gate
    end = db.Point(gate.x, gate.y + length)
    layer(VIA1).insert(square(gate, um(0.095)))
    layer(METAL2).insert(db.Box(gate.x - um(0.1), gate.y - um(0.15), end.x + um(0.1), end.y + um(0.15)))
    layer(VIA2).insert(square(end, um(0.095)))

    # Join the driver on Metal3
    layer(VIA1).insert(square(output, um(0.095)))
    layer(METAL2).insert(square(output, um(0.15)))
    layer(VIA2).insert(square(output, um(0.095)))
    layer(METAL3).insert(square(end, um(0.15)) + square(output, um(0.15)))

    layout.write(args.out)
    print(f"antenna_bad: wrote {args.out}, a {CELL} gate on {args.length:g} um of Metal2 whose driver joins on Metal3")


if __name__ == "__main__":
    main()
