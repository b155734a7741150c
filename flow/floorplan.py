#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from pathlib import Path

# TARGETS
# The outline was frozen with the RTL (specification, Outline). A new netlist
# only changes the utilization, which is reported against the target.
WIDTH = 1604.16
HEIGHT = 1069.74
NOTCH = (802.08, 536.76)     # south-west, width and height
UTILIZATION = 0.52
MARGIN_X = 10.08              # die edge to core edge, 21 sites
MARGIN_Y = 11.34              # three rows, since rows start on a multiple of the row height
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MIN_CHANNEL = 60.0
SRAM_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SRAM_COUNT = 4


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def snap_nearest(value, step):
    return round(round(value / step) * step, 3)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def liberty_areas(path):
    text = Path(path).read_text()
    return {name: float(area) for name, area in
            re.findall(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)', text)}


def lef_size(path, macro):
    text = Path(path).read_text()
    body = text[text.index(f"MACRO {macro}"):]
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups()
    return float(width), float(height)


def read_netlist(path):
    """Instances as (master, connections) from a flat Yosys netlist."""
    text = Path(path).read_text()
    instances = []
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for master, _, body in pattern.findall(text):
        pins = dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S))
        instances.append((master, pins))
    return instances


def cell_area(instances, areas):
    """Standard-cell area as the floorplan will hold it: ABC's buffers removed,
    one tie cell for each tied pin, every flop swapped for its scan twin."""
    tie_nets = {}
    total = 0.0
    flops = 0
    scan_extra = 0.0
    buffers = 0
    for master, pins in instances:
        if master.startswith("RM_"):
            continue
        if master not in areas:
            sys.exit(f"floorplan.py: {master} has no area in the Liberty file")
        if re.fullmatch(r"sg13g2_buf_\d+", master):
            buffers += 1
            continue
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            for net in pins.values():
                tie_nets[net] = master
            continue
        total += areas[master]
        if re.fullmatch(r"sg13g2_df\w+", master):
            flops += 1
            scan_extra += areas.get("sg13g2_s" + master[len("sg13g2_"):], areas[master]) - areas[master]
    tied_pins = 0
    for master, pins in instances:
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            continue
        for value in pins.values():
            tied_pins += sum(1 for net in re.findall(r"\\\S+|[^\s{},]+", value) if net in tie_nets)
    tie_area = tied_pins * areas["sg13g2_tiehi"]
    return {
        "logic_um2": total,
        "tie_um2": tie_area,
        "scan_um2": scan_extra,
        "cells_um2": total + tie_area + scan_extra,
        "flops": flops,
        "tied_pins": tied_pins,
        "buffers_removed": buffers,
    }


def outline():
    """The frozen outline: box, notch and the L core inside the margins."""
    notch_width, notch_height = NOTCH
    core_area = (WIDTH - 2 * MARGIN_X) * (HEIGHT - 2 * MARGIN_Y) - notch_width * notch_height
    return WIDTH, HEIGHT, notch_width, notch_height, core_area


def sram_column(width, height, notch_width, notch_height, sram_width, sram_height):
    """Places M3 to M0 upwards in the north arm. Edges that face a channel sit on
    a row boundary, so no channel row is cut."""
    core_left = MARGIN_X
    arm_bottom = notch_height + MARGIN_Y
    arm_top = height - MARGIN_Y
    rows_per_sram = math.ceil(sram_height / ROW_HEIGHT - 1e-9)
    slot = rows_per_sram * ROW_HEIGHT
    pair = math.ceil(2 * sram_height / ROW_HEIGHT - 1e-9) * ROW_HEIGHT
    column = slot + pair + slot
    channels = arm_top - arm_bottom - column
    channel = snap_down(channels / 2, ROW_HEIGHT)
    if channel < MIN_CHANNEL:
        sys.exit(f"floorplan.py: the SRAM column does not fit the north arm: "
                 f"{arm_top - arm_bottom:.2f} um of arm leave channels of {channels / 2:.2f} um, "
                 f"under {MIN_CHANNEL:.0f} um")
    if core_left + sram_width > width - MARGIN_X:
        sys.exit("floorplan.py: the SRAM is wider than the north arm")
    m3_top = arm_bottom + slot
    channel_b = (m3_top, m3_top + channel)
    m2_bottom = channel_b[1]
    m1_top = m2_bottom + pair
    m0_bottom = arm_top - sram_height
    channel_a = (m1_top, m0_bottom)
    srams = {
        "M0": (core_left, m0_bottom, "R0"),
        "M1": (core_left, m1_top - sram_height, "MX"),
        "M2": (core_left, m2_bottom, "R0"),
        "M3": (core_left, m3_top - sram_height, "MX"),
    }
    return srams, channel_a, channel_b


def points(polygon):
    return " ".join(f"{x:.3f} {y:.3f}" for x, y in polygon)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    libs = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    kit = libs / "sg13g2_sram"
    areas = liberty_areas(libs / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    sram_width, sram_height = lef_size(kit / f"lef/{SRAM_MASTER}.lef", SRAM_MASTER)

    # AREA
    instances = read_netlist(args.netlist)
    srams = sum(1 for master, _ in instances if master == SRAM_MASTER)
    if srams != SRAM_COUNT:
        sys.exit(f"floorplan.py: {srams} instances of {SRAM_MASTER} in the netlist, expected {SRAM_COUNT}")
    cells = cell_area(instances, areas)
    sram_area = srams * sram_width * sram_height
    core_target = (cells["cells_um2"] + sram_area) / UTILIZATION

    # OUTLINE
    width, height, notch_width, notch_height, core_area = outline()
    die = [(0, notch_height), (notch_width, notch_height), (notch_width, 0),
           (width, 0), (width, height), (0, height)]
    core = [(MARGIN_X, notch_height + MARGIN_Y), (notch_width + MARGIN_X, notch_height + MARGIN_Y),
            (notch_width + MARGIN_X, MARGIN_Y), (width - MARGIN_X, MARGIN_Y),
            (width - MARGIN_X, height - MARGIN_Y), (MARGIN_X, height - MARGIN_Y)]
    utilization = (cells["cells_um2"] + sram_area) / core_area

    # SRAM COLUMN
    placement, channel_a, channel_b = sram_column(
        width, height, notch_width, notch_height, sram_width, sram_height)

    # Soft blockages at the channels' far (west) ends keep the deep end for the
    # capture and write registers of the low bits.
    far_end = (MARGIN_X, MARGIN_X + sram_width / 4)

    # PINS
    pins = {
        "west": (channel_b[0], channel_b[1]),
        "east": (notch_height - 150.0, notch_height + 150.0),
        "north": (width - notch_width / 2, width - MARGIN_X),
        "south": (notch_width + 100.0, width - 100.0),
    }
    clock_x = notch_width
    clock_y = {"clk_core": snap_down(notch_height - 20.0, 0.42),
               "core_rst_n": snap_down(notch_height - 40.0, 0.42)}

    # OUTPUT
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    tcl = ["# written by flow/floorplan.py",
           f"set ::floorplan(die) {{{points(die)}}}",
           f"set ::floorplan(core) {{{points(core)}}}",
           f"set ::floorplan(notch) {{0 0 {notch_width:.3f} {notch_height:.3f}}}",
           f"set ::floorplan(sram_master) {SRAM_MASTER}"]
    for name, (x, y, orient) in placement.items():
        tcl.append(f"set ::floorplan(sram,{name}) {{{x:.3f} {y:.3f} {orient}}}")
    for name, band in (("A", channel_a), ("B", channel_b)):
        tcl.append(f"set ::floorplan(channel,{name}) {{{MARGIN_X:.3f} {band[0]:.3f} "
                   f"{MARGIN_X + sram_width:.3f} {band[1]:.3f}}}")
        tcl.append(f"set ::floorplan(far_end,{name}) {{{far_end[0]:.3f} {band[0]:.3f} "
                   f"{far_end[1]:.3f} {band[1]:.3f}}}")
    for side, (low, high) in pins.items():
        tcl.append(f"set ::floorplan(pins,{side}) {{{low:.3f} {high:.3f}}}")
    for name, y in clock_y.items():
        tcl.append(f"set ::floorplan(pin,{name}) {{{clock_x:.3f} {y:.3f}}}")
    (out / "geometry.tcl").write_text("\n".join(tcl) + "\n")

    report = f"""Floorplan of the frozen outline for {args.netlist}

Standard cells                 {cells['cells_um2']:12,.0f} um2
  logic without ABC buffers    {cells['logic_um2']:12,.0f} um2 ({cells['buffers_removed']} buffers left out)
  tie cells, one a tied pin    {cells['tie_um2']:12,.0f} um2 ({cells['tied_pins']} pins)
  scan flops over plain flops  {cells['scan_um2']:12,.0f} um2 ({cells['flops']} flops)
SRAMs                          {sram_area:12,.0f} um2 ({srams} x {sram_width} x {sram_height} um)
L core (frozen outline)        {core_area:12,.0f} um2
Utilization                    {utilization:12.2%} (target {UTILIZATION:.0%}, {core_target:,.0f} um2 of core at the target)

Die box                        {width:.2f} x {height:.2f} um
Notch (south-west)             {notch_width:.2f} x {notch_height:.2f} um
Core margins                   {MARGIN_X:.2f} um east and west, {MARGIN_Y:.2f} um north and south
North arm (core)               {width - 2 * MARGIN_X:.2f} x {height - notch_height - 2 * MARGIN_Y:.2f} um
Channel A                      {channel_a[0]:.2f} to {channel_a[1]:.2f} um, {channel_a[1] - channel_a[0]:.2f} um high
Channel B                      {channel_b[0]:.2f} to {channel_b[1]:.2f} um, {channel_b[1] - channel_b[0]:.2f} um high
SRAM origins                   {', '.join(f'{n} ({x:.2f}, {y:.2f}) {o}' for n, (x, y, o) in placement.items())}
"""
    (out / "floorplan.txt").write_text(report)
    print(report)


if __name__ == "__main__":
    main()
