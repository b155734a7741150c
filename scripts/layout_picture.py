#!/usr/bin/env python3
"""Draws a placed or routed database as a small PNG: rows, cells (scan flops
in orange), SRAMs, the supply stripes and the pins, by unit if asked, and on
request the spare clusters and the metal fill."""
import argparse
import os
import struct
import subprocess
import sys
import tempfile
import zlib

import numpy as np

DUMP = r"""
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out "row [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[regexp {^spare_(\d\d)_} [$inst getName]]} {
    set kind [expr {[string match *sdf* [$master getName]] ? "flop" : "cell"}]
    puts $out "spare [string range [$inst getName] 6 7] $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    continue
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match *sdf* [$master getName]]} {
    set kind flop
  } elseif {[string match *fill* [$master getName]]} {
    continue
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out "supply_[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
if {$::env(FILL)} {
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    puts $out "fill_[[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
"""

# COLOURS
# Fill is drawn under the cells in pale tints, the upper layers over the lower.
COLOURS = {
    "row": (232, 232, 232),
    "fill_Metal1": (214, 226, 240),
    "fill_Metal2": (236, 222, 206),
    "fill_Metal3": (214, 236, 214),
    "fill_Metal4": (236, 214, 230),
    "fill_Metal5": (226, 214, 240),
    "fill_TopMetal1": (206, 232, 232),
    "cell": (120, 160, 220),
    "flop": (220, 120, 40),
    "macro": (90, 90, 90),
    "supply_Metal5": (170, 0, 170),
    "supply_TopMetal1": (0, 150, 0),
    "pin": (230, 0, 0),
}


def png(image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")


# one colour a cluster, hues spread by the golden angle so neighbours differ
def cluster_colour(index):
    hue = (index * 0.618034) % 1.0
    sector, offset = int(hue * 6), hue * 6 - int(hue * 6)
    high, low, rising, falling = 230, 30, int(30 + 200 * offset), int(230 - 200 * offset)
    return [(high, rising, low), (falling, high, low), (low, high, rising),
            (low, falling, high), (rising, low, high), (high, low, falling)][sector]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--spares", action="store_true",
                        help="draw each spare cluster in a colour of its own, with a frame around it")
    parser.add_argument("--fill", choices=("hide", "show"), default="hide", help="the database's metal fill")
    args = parser.parse_args()
    if not os.path.exists(args.odb):
        sys.exit(f"layout_picture.py: {args.odb} is missing")

    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        boxes = os.path.join(folder, "boxes.txt")
        with open(script, "w") as handle:
            handle.write(DUMP)
        env = dict(os.environ, ODB=args.odb, OUT=boxes, FILL="1" if args.fill == "show" else "0")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                env=env, capture_output=True, text=True, timeout=900)
        if result.returncode != 0 or not os.path.exists(boxes):
            sys.exit(f"layout_picture.py: openroad failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        items = [line.split() for line in open(boxes)]

    die = [int(value) for value in items[0][1:5]]
    scale = args.width / (die[2] - die[0])
    width = args.width + 1
    height = int((die[3] - die[1]) * scale) + 1
    image = np.full((height, width, 3), 255, np.uint8)

    def paint(box, colour, grow=0):
        x0, y0, x1, y1 = box
        left = int((x0 - die[0]) * scale)
        right = max(int((x1 - die[0]) * scale), left + 1)
        bottom = int((y0 - die[1]) * scale)
        top = max(int((y1 - die[1]) * scale), bottom + 1)
        left, right, bottom, top = left - grow, right + grow, bottom - grow, top + grow
        left, bottom = max(left, 0), max(bottom, 0)
        image[height - min(top, height):height - bottom, left:right] = colour

    # Without --spares the spare cells are drawn as any other cell or flop.
    spares = {}
    for item in items[1:]:
        if item[0] == "spare":
            box = [int(value) for value in item[3:7]]
            spares.setdefault(item[1], []).append(box)
            if not args.spares:
                items.append([item[2]] + item[3:7])
    fills = {}
    for kind in COLOURS:
        for item in items[1:]:
            if item[0] == kind:
                paint([int(value) for value in item[1:5]], COLOURS[kind], 2 if kind == "pin" else 0)
                if kind.startswith("fill_"):
                    fills[kind[5:]] = fills.get(kind[5:], 0) + 1

    # SPARE CLUSTERS
    # A cluster is about 10 um across, a few pixels, so a frame is drawn
    # 4 pixels out from its cells in the cluster's colour.
    if args.spares:
        for number, boxes in sorted(spares.items()):
            colour = cluster_colour(int(number))
            frame = [min(b[0] for b in boxes), min(b[1] for b in boxes),
                     max(b[2] for b in boxes), max(b[3] for b in boxes)]
            paint(frame, colour, 4)
            paint(frame, (255, 255, 255), 2)
            for box in boxes:
                paint(box, colour)
    with open(args.png, "wb") as handle:
        handle.write(png(image))
    notes = []
    if args.spares:
        notes.append(f"{len(spares)} spare clusters")
    if args.fill == "show":
        notes.append("fill " + (", ".join(f"{layer} {count}" for layer, count in fills.items()) or "none found"))
    print(f"layout_picture.py: wrote {args.png} ({width} x {height}){'; ' + '; '.join(notes) if notes else ''}")


if __name__ == "__main__":
    main()
