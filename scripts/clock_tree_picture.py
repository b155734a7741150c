#!/usr/bin/env python3
"""Draws the clock tree of a placed or routed database as a small PNG, each
cell joined to its driver in the colour of its branch."""
import argparse
import colorsys
import os
import re
import subprocess
import sys
import tempfile

import numpy as np

from layout_picture import png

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
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

proc clock_cell {inst} {
  return [regexp {^sg13g2_(slgcp|lgcp|buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc out_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# CLOCK PINS
set queue {}
foreach port {clk_core pclk} {
  set net [$block findNet $port]
  set bterm [$block findBTerm $port]
  if {$net eq "NULL" || $bterm eq "NULL"} {
    puts stderr "no clock pin or net $port"
    exit 1
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin $port [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
      break
    }
    break
  }
  lappend queue [list $net [expr {$port eq "pclk" ? "pclk" : "trunk"}]]
}

# TRAVERSAL
array set branch_of {}
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net branch
  set queue [lrange $queue 1 end]
  set driver [$net getFirstOutput]
  set parent [expr {$driver eq "NULL" ? [$net getName] : [[$driver getInst] getName]}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![clock_cell $inst]} {
      continue
    }
    set name [$inst getName]
    if {[info exists branch_of($name)]} {
      continue
    }
    set here $branch
    if {[string match sram_clock_* $name]} {
      set here sram
    } elseif {$name eq "clock_free_root"} {
      set here free
    } elseif {$branch eq "trunk" && [regexp {^(u_\w+)\.u_unit_gate\.u_cell$} $name -> unit]} {
      set here "gate $unit"
    }
    set branch_of($name) $here
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $out "cell $name $parent [[$inst getMaster] getName] $x $y $here"
    set next [out_net $inst]
    if {$next ne "NULL"} {
      lappend queue [list $next $here]
    }
  }
}
puts $out end
close $out
"""

# COLOURS
ROW = (236, 236, 236)
CORE_EDGE = (170, 170, 170)
MACRO = (185, 185, 185)
PIN = (230, 0, 0)
FIXED = {
    "trunk": (0, 0, 0),
    "free": (0, 120, 110),
    "sram": (0, 0, 130),
    "pclk": (230, 0, 200),
}
# red stays free for the pins
GATES = [
    (31, 90, 200),
    (255, 130, 0),
    (40, 160, 40),
    (150, 90, 210),
    (190, 180, 0),
    (0, 190, 230),
    (255, 120, 170),
    (110, 60, 20),
    (130, 220, 0),
]

DRAW_ORDER = ["pclk", "sram", "free", "trunk"]


def fail(message):
    sys.exit(f"clock_tree_picture.py: {message}")


def colours_for(branches):
    gates = sorted(branch for branch in branches if branch not in FIXED)
    colours = {branch: FIXED[branch] for branch in branches if branch in FIXED}
    for index, branch in enumerate(gates):
        if index < len(GATES):
            colours[branch] = GATES[index]
        else:
            hue = (index - len(GATES)) / max(len(gates) - len(GATES), 1)
            colours[branch] = tuple(int(255 * part) for part in colorsys.hsv_to_rgb(hue, 0.8, 0.7))
    return colours


def dump(odb):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        records = os.path.join(folder, "tree.txt")
        with open(script, "w") as handle:
            handle.write(DUMP)
        env = dict(os.environ, ODB=odb, OUT=records)
        command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script]
        try:
            result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=120)
        except FileNotFoundError:
            fail("openroad is not on the PATH")
        except subprocess.TimeoutExpired:
            fail("openroad ran past 120 s")
        lines = open(records).read().splitlines() if os.path.exists(records) else []
        # a dump cut short still leaves a file behind, so it must end in its marker
        if result.returncode != 0 or not lines or lines[-1] != "end":
            fail(f"openroad failed on {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return [line.split() for line in lines[:-1]]


def parse(records):
    die, rows, macros, pins, cells = None, [], [], {}, {}
    for fields in records:
        kind = fields[0] if fields else ""
        if kind == "die" and len(fields) == 5:
            die = [int(value) for value in fields[1:]]
        elif kind == "row" and len(fields) == 5:
            rows.append([int(value) for value in fields[1:]])
        elif kind == "macro" and len(fields) == 5:
            macros.append([int(value) for value in fields[1:]])
        elif kind == "pin" and len(fields) == 4:
            pins[fields[1]] = (int(fields[2]), int(fields[3]))
        elif kind == "cell" and len(fields) >= 7:
            name, parent, master = fields[1:4]
            cells[name] = {
                "parent": parent,
                "master": master,
                "at": (int(fields[4]), int(fields[5])),
                "branch": " ".join(fields[6:]),
            }
        else:
            fail(f"unparsed dump line: {' '.join(fields)}")
    if die is None:
        fail("the dump has no die area")
    return die, rows, macros, pins, cells


def drive(master):
    match = re.search(r"_(\d+)$", master)
    return int(match.group(1)) if match else 1


# DRAWING
class Canvas:
    def __init__(self, die, width):
        self.die = die
        self.scale = width / (die[2] - die[0])
        self.width = width + 1
        self.height = int((die[3] - die[1]) * self.scale) + 1
        self.image = np.full((self.height, self.width, 3), 255, np.uint8)

    def point(self, at):
        column = int((at[0] - self.die[0]) * self.scale)
        row = self.height - 1 - int((at[1] - self.die[1]) * self.scale)
        return column, row

    def box(self, box, colour):
        left, top = self.point((box[0], box[3]))
        right, bottom = self.point((box[2], box[1]))
        self.image[max(top, 0):bottom + 1, max(left, 0):right + 1] = colour

    def square(self, at, side, colour):
        column, row = self.point(at)
        low = side // 2
        self.image[max(row - low, 0):row - low + side, max(column - low, 0):column - low + side] = colour

    def lines(self, segments, colour):
        if not segments:
            return
        columns, rows = [], []
        for start, end in segments:
            (c0, r0), (c1, r1) = self.point(start), self.point(end)
            steps = max(abs(c1 - c0), abs(r1 - r0)) + 1
            columns.append(np.rint(np.linspace(c0, c1, steps)).astype(int))
            rows.append(np.rint(np.linspace(r0, r1, steps)).astype(int))
        columns = np.clip(np.concatenate(columns), 0, self.width - 1)
        rows = np.clip(np.concatenate(rows), 0, self.height - 1)
        self.image[rows, columns] = colour

    def outline(self, mask, colour):
        inside = np.pad(mask, 1)
        edge = mask & ~(inside[:-2, 1:-1] & inside[2:, 1:-1] & inside[1:-1, :-2] & inside[1:-1, 2:])
        self.image[edge] = colour


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        fail(f"{args.odb} is missing")

    die, rows, macros, pins, cells = parse(dump(args.odb))
    if not cells:
        fail(f"no clock cells below clk_core or pclk in {args.odb}")
    for name, cell in cells.items():
        if cell["parent"] not in cells and cell["parent"] not in pins:
            fail(f"driver {cell['parent']} of {name} has no position")

    # BACKGROUND
    canvas = Canvas(die, args.width)
    core = np.zeros((canvas.height, canvas.width), bool)
    for row in rows:
        canvas.box(row, ROW)
        left, top = canvas.point((row[0], row[3]))
        right, bottom = canvas.point((row[2], row[1]))
        core[max(top, 0):bottom + 1, max(left, 0):right + 1] = True
    canvas.outline(core, CORE_EDGE)
    for macro in macros:
        canvas.box(macro, MACRO)

    # TREE
    branches = sorted({cell["branch"] for cell in cells.values()})
    colours = colours_for(branches)
    order = [branch for branch in branches if branch not in DRAW_ORDER]
    order += [branch for branch in DRAW_ORDER if branch in colours]
    for branch in order:
        segments = []
        for cell in cells.values():
            if cell["branch"] == branch:
                parent = cell["parent"]
                segments.append((cell["at"], cells[parent]["at"] if parent in cells else pins[parent]))
        canvas.lines(segments, colours[branch])
    for branch in order:
        members = sorted((cell for cell in cells.values() if cell["branch"] == branch),
                         key=lambda cell: drive(cell["master"]))
        for cell in members:
            side = 2 + int(np.log2(drive(cell["master"])))
            canvas.square(cell["at"], side, colours[branch])

    # CLOCK PINS
    for at in pins.values():
        canvas.square(at, 6, PIN)

    with open(args.png, "wb") as handle:
        handle.write(png(canvas.image))
    field = max(len(branch) for branch in branches)
    for branch in branches:
        count = sum(cell["branch"] == branch for cell in cells.values())
        red, green, blue = colours[branch]
        print(f"clock_tree_picture.py: {branch:<{field}} #{red:02x}{green:02x}{blue:02x} {count:5d} cells")
    print(f"clock_tree_picture.py: pins {' '.join(sorted(pins))} #{PIN[0]:02x}{PIN[1]:02x}{PIN[2]:02x}")
    print(f"clock_tree_picture.py: wrote {args.png} ({canvas.width} x {canvas.height})")


if __name__ == "__main__":
    main()
