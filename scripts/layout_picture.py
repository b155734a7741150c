#!/usr/bin/env python3
"""Draws a placed or routed database as a small PNG: rows, cells (scan flops
in orange), SRAMs, the supply stripes and the pins, by unit if asked."""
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
COLOURS = {
    "row": (232, 232, 232),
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()
    if not os.path.exists(args.odb):
        sys.exit(f"layout_picture.py: {args.odb} is missing")

    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        boxes = os.path.join(folder, "boxes.txt")
        with open(script, "w") as handle:
            handle.write(DUMP)
        env = dict(os.environ, ODB=args.odb, OUT=boxes)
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
    for kind in COLOURS:
        for item in items[1:]:
            if item[0] != kind:
                continue
            x0, y0, x1, y1 = (int(value) for value in item[1:5])
            left = int((x0 - die[0]) * scale)
            right = max(int((x1 - die[0]) * scale), left + 1)
            bottom = int((y0 - die[1]) * scale)
            top = max(int((y1 - die[1]) * scale), bottom + 1)
            if kind == "pin":
                left, right, bottom, top = left - 2, right + 2, bottom - 2, top + 2
            left, bottom = max(left, 0), max(bottom, 0)
            image[height - min(top, height):height - bottom, left:right] = COLOURS[kind]
    with open(args.png, "wb") as handle:
        handle.write(png(image))
    print(f"layout_picture.py: wrote {args.png} ({width} x {height})")


if __name__ == "__main__":
    main()
