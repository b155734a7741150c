#!/usr/bin/env python3
import sys

import klayout.db as db

# A copy of a layout with one Metal4 box (50/0) added near its south-west
# core corner, for the mask_diff check to refuse.
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
top.shapes(layout.layer(50, 0)).insert(db.Box(900000, 700000, 902000, 700200))
layout.write(target)
