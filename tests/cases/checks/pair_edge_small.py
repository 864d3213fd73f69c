#!/usr/bin/env python3
# ==============================================================================
# pair_edge_small.py : two small abutted blocks for the edge connectivity check
# ==============================================================================
"""Writes a GDS and a LEF of two 20 x 10 um blocks stacked at y = 10 um.

Each block has two Metal4 pins on its south edge (casc_out_*) and their
partners on its north edge (casc_in_*), VSS rails on both edges and VDD
rails one row inward, all on Metal1 with labels. A fault may be drawn:
open    casc_out_valid stops 0.1 um short of the south edge
short   a Metal4 bar joins both cascade nets at the shared edge
rail    the south edge rail stops 0.1 um short of the edge
"""

import argparse

import klayout.db as db

WIDTH = 20.0
HEIGHT = 10.0
ROW = 3.78
RAIL = 0.22
STRIP = 2.0
PINS = (("data[0]", 5.0), ("valid", 7.0))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--fault", choices=("none", "open", "short", "rail"), default="none")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    metal1 = layout.layer(8, 0)
    metal1_text = layout.layer(8, 25)
    metal4 = layout.layer(50, 0)
    metal4_text = layout.layer(50, 25)

    # Block
    block = layout.create_cell("small_cluster")
    south_rail = 0.1 if args.fault == "rail" else 0.0
    block.shapes(metal1).insert(db.DBox(0, south_rail, WIDTH, RAIL))
    block.shapes(metal1).insert(db.DBox(0, HEIGHT - RAIL, WIDTH, HEIGHT))
    block.shapes(metal1_text).insert(db.DText("VSS", db.DTrans(db.DVector(1.0, RAIL / 2))))
    for y in (ROW, HEIGHT - ROW):
        block.shapes(metal1).insert(db.DBox(0, y - RAIL, WIDTH, y + RAIL))
        block.shapes(metal1_text).insert(db.DText("VDD", db.DTrans(db.DVector(1.0, y))))
    lef_pins = []
    for name, x in PINS:
        bottom = 0.1 if args.fault == "open" and name == "valid" else 0.0
        for direction, y0, y1 in (("out", bottom, 1.0), ("in", HEIGHT - 1.0, HEIGHT)):
            pin = f"casc_{direction}_{name}"
            block.shapes(metal4).insert(db.DBox(x - 0.1, y0, x + 0.1, y1))
            block.shapes(metal4_text).insert(db.DText(pin, db.DTrans(db.DVector(x, (y0 + y1) / 2))))
            lef_pins.append((pin, x - 0.1, 0.0 if direction == "out" else y0, x + 0.1, y1))

    # Two blocks abutted, north over south
    top = layout.create_cell("small_pair")
    for y in (0.0, HEIGHT):
        top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(db.DVector(STRIP, y))))
    if args.fault == "short":
        top.shapes(metal4).insert(db.DBox(STRIP + PINS[0][1], HEIGHT - 0.5, STRIP + PINS[1][1], HEIGHT + 0.5))
    layout.write(args.gds)

    with open(args.lef, "w") as handle:
        handle.write(f"MACRO small_cluster\n  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;\n")
        for pin, x0, y0, x1, y1 in lef_pins:
            handle.write(f"  PIN {pin}\n    PORT\n      LAYER Metal4 ;\n"
                         f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n    END\n  END {pin}\n")
        handle.write("END small_cluster\n")


if __name__ == "__main__":
    main()
