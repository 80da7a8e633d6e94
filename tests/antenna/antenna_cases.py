#!/usr/bin/env python3
# ============================================================================
# antenna_cases.py : small layouts for the antenna check
# ============================================================================
"""Writes six GDS cases, each an inverter of the PDK's standard cells with a
wire on its input, into the folder given:

  clean         5 um of Metal1                        passes
  near          153 um of Metal1 (ratio 209)          passes, listed
  over          170 um of Metal1 (ratio 232)          fails on Metal1
  long          400 um of Metal1                      fails on Metal1
  diode_metal1  400 um of Metal1 and a diode on it    passes
  diode_metal2  400 um of Metal1, and a diode that
                only a Metal2 strap joins             fails on Metal1

The cells are read from the PDK at run time.
"""

import os
import sys

import klayout.db as db

CELLS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

# Inverter at the origin, its input pin (0.31, 1.52) to (0.625, 1.85)
INPUT_WIRE_Y = (1.52, 1.85)


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def write_case(name, wire_um, diode, folder):
    layout = db.Layout()
    layout.read(os.path.join(os.environ["PDK_ROOT"], CELLS))
    top = layout.create_cell(f"antenna_{name}")
    inverter = layout.cell("sg13g2_inv_1")
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, 0)))
    box(top, layout, METAL1, -wire_um, *INPUT_WIRE_Y[:1], 0.45, INPUT_WIRE_Y[1])

    # A diode at the wire's far end, on the wire itself
    if diode == "metal1":
        cell = layout.cell("sg13g2_antennanp")
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(-wire_um - 1.44, 0))))
        box(top, layout, METAL1, -wire_um - 1.06, 1.52, -wire_um, 1.85)

    # A diode beside the inverter, joined to its input by Metal2 alone
    if diode == "metal2":
        cell = layout.cell("sg13g2_antennanp")
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(3.0, 0))))
        box(top, layout, VIA1, 0.37, 1.59, 0.56, 1.78)
        box(top, layout, VIA1, 3.41, 2.20, 3.60, 2.39)
        box(top, layout, METAL2, 0.32, 1.55, 3.65, 1.82)
        box(top, layout, METAL2, 3.36, 1.55, 3.65, 2.45)

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(os.path.join(folder, f"{name}.gds"), options)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write_case("clean", 5.0, None, folder)
    write_case("near", 153.0, None, folder)
    write_case("over", 170.0, None, folder)
    write_case("long", 400.0, None, folder)
    write_case("diode_metal1", 400.0, "metal1", folder)
    write_case("diode_metal2", 400.0, "metal2", folder)


if __name__ == "__main__":
    main()
