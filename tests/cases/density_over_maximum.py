#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

DESIGN = "cck_demod"
SRAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"
BOX = (1604.16, 1069.74)
NOTCH = (802.08, 536.76)
PITCH = 10.0
OUTLINE = (189, 4)
# layer: stripe width in um at the pitch above, so the coverage in percent
# is ten times the width
STRIPES = {
    (1, 0): 3.0,      # Activ, between its window limits, below AFil.g as accepted
    (5, 0): 2.0,      # GatPoly
    (8, 0): 8.0,      # Metal1, above M1.k (60%) and MFil.k (75%)
    (10, 0): 4.0,     # Metal2 to TopMetal1, between their minima and maxima
    (30, 0): 4.0,
    (50, 0): 4.0,
    (67, 0): 4.0,
    (126, 0): 4.0,
}


def main():
    parser = argparse.ArgumentParser(
        description="Writes a GDS with the block's L outline and stripes on every measured layer, Metal1 "
                    "at 80% and every other layer between its minima and maxima. The density check must fail "
                    "on Metal1's global maximum (M1.k) and on every window's maximum (MFil.k), and on nothing else.",
        epilog="Example: python3 tests/cases/density_over_maximum.py build/density_over_maximum.gds && "
               "make check-density DENSITY_GDS=build/density_over_maximum.gds, which must fail.")
    parser.add_argument("gds", help="GDS to write")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(DESIGN)
    width, height = BOX
    notch_x, notch_y = NOTCH
    outline = db.DPolygon([db.DPoint(notch_x, 0), db.DPoint(width, 0), db.DPoint(width, height),
                           db.DPoint(0, height), db.DPoint(0, notch_y), db.DPoint(notch_x, notch_y)])
    top.shapes(layout.layer(*OUTLINE)).insert(outline)
    inside = db.Region(outline.to_itype(layout.dbu))

    # stripes over the L
    for (layer, datatype), stripe in STRIPES.items():
        stripes = db.Region()
        x = 0.0
        while x < width:
            stripes.insert(db.DBox(x, 0, min(x + stripe, width), height).to_itype(layout.dbu))
            x += PITCH
        top.shapes(layout.layer(layer, datatype)).insert(stripes & inside)

    # an SRAM with a layout of its own, placed on a Metal1 stripe
    sram = layout.create_cell(SRAM)
    sram.shapes(layout.layer(8, 0)).insert(db.DBox(0, 0, 8, 8).to_itype(layout.dbu))
    top.insert(db.DCellInstArray(sram.cell_index(), db.DTrans(db.DVector(1000, 600))))

    layout.write(args.gds)
    print(f"density_over_maximum: {args.gds} written, Metal1 at {10 * STRIPES[(8, 0)]:g}% of the L")
    return 0


if __name__ == "__main__":
    sys.exit(main())
