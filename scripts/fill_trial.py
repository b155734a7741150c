#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import re
import sys
import tempfile
import time
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
import density  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_WORK = ROOT / "build/fill_trial"
KIT = "ihp-sg13g2"
FILLER = f"{KIT}/libs.tech/klayout/tech/scripts/filler.py"
MACROS = f"{KIT}/libs.tech/klayout/tech/macros"
METAL_MACRO = "sg13g2_filler_Metal.lym"
MINIMUM_DISTANCE = 0.42
SEAL_RING = (39, 0)
SEAL_WIDTH = 5.0
FILL_DATATYPE = 22

# layers the kit's filler draws on
FILLED = [
    ("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30),
    ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134),
]


def read(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise density.Fail(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise density.Fail(f"{path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


def fill_counts(path):
    layout, top = read(path)
    counts = {}
    for name, layer in FILLED:
        index = layout.find_layer(layer, FILL_DATATYPE)
        counts[name] = 0 if index is None else db.Region(top.begin_shapes_rec(index)).count()
    return layout, top, counts


# SEAL RING
def add_seal_ring(path):
    # The kit's filler fills only the holes of the seal ring (EdgeSeal, 39/0),
    # and the block has none. A ring is drawn around the die outline in the
    # copy, so the filler works inside the L and leaves the notch to the chip.
    layout, top = read(path)
    seal = layout.find_layer(*SEAL_RING)
    if seal is not None and not top.begin_shapes_rec(seal).at_end():
        raise density.Fail(f"{path} already carries shapes on {SEAL_RING[0]}/{SEAL_RING[1]}")
    outline_index = layout.find_layer(*density.OUTLINE)
    outline = db.Region(top.shapes(outline_index)).merged() if outline_index is not None else db.Region()
    if outline.is_empty():
        raise density.Fail(f"{path}: no die outline on {density.OUTLINE[0]}/{density.OUTLINE[1]} in {top.name}")
    ring = outline.sized(round(SEAL_WIDTH / layout.dbu)) - outline
    top.shapes(layout.layer(*SEAL_RING)).insert(ring)
    layout.write(str(path))
    return top.name


# DENSER METAL FILL
def macros_with_distance(pdk, distance, folder):
    # In batch mode the kit's metal filler keeps its default distances between
    # squares (1.5 um on Metal1 and Metal2, 2.0 um above). A run-time copy of
    # its macros outside the repository, with every metal distance set, is
    # handed to the kit's filler through PDK_ROOT.
    if distance < MINIMUM_DISTANCE:
        raise density.Fail(f"a distance of {distance} um is below the kit's {MINIMUM_DISTANCE} um (Mnfil.b)")
    source = pdk / MACROS
    target = folder / MACROS
    target.mkdir(parents=True)
    for macro in source.glob("sg13g2_filler_*.lym"):
        shutil.copyfile(macro, target / macro.name)
    text = (target / METAL_MACRO).read_text()
    text, count = re.subn(r"('distance_m[1-5]' => )[0-9.]+", rf"\g<1>{distance}", text)
    if count != 5:
        raise density.Fail(f"{METAL_MACRO}: {count} metal distances found, 5 expected")
    (target / METAL_MACRO).write_text(text)
    return folder


# FILLER
def run_filler(pdk, source, target, log, timeout, macro_root=None):
    klayout = shutil.which("klayout")
    if klayout is None:
        raise density.Fail("klayout is not on PATH")
    script = pdk / FILLER
    if not script.is_file():
        raise density.Fail(f"the kit's filler {script} is missing")
    target.unlink(missing_ok=True)
    command = [klayout, "-b", "-n", "sg13g2", "-r", str(script), "-rd", f"output_file={target}", str(source)]
    print("fill-trial: " + " ".join(command))
    environment = dict(os.environ, PDK=KIT)
    if macro_root is not None:
        environment["PDK_ROOT"] = str(macro_root)
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    env=environment, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise density.Fail(f"the filler did not finish within {timeout} s, see {log}")
    if result.returncode != 0:
        raise density.Fail(f"the filler exited with {result.returncode}, see {log}")
    if not target.is_file():
        raise density.Fail(f"the filler wrote no {target}, see {log}")


# TOPMETAL2
def topmetal2(pdk, layout, top):
    deck = pdk / density.DECK
    derivations, _ = density.read_deck(deck)
    if "topmetal2" not in derivations:
        raise density.Fail("density deck: no layer derivation for topmetal2")
    rules = density.read_rules(deck, pdk, ("TM2_c", "TM2_d"))
    outline = db.Region(top.shapes(layout.find_layer(*density.OUTLINE))).merged()
    shapes = density.material(layout, top, derivations["topmetal2"], None) & outline
    coverage = shapes.area() / outline.area()
    print(f"TopMetal2 over the outline: {100 * coverage:.2f}% (TM2.c min {100 * rules['TM2_c']:.2f}%, "
          f"TM2.d max {100 * rules['TM2_d']:.2f}%), for information, the layer belongs to the chip")


def main():
    parser = argparse.ArgumentParser(description="The kit's filler on a copy of the block's GDS, then its coverage.")
    parser.add_argument("gds", nargs="?", default=str(density.DEFAULT_GDS))
    parser.add_argument("--work", default=str(DEFAULT_WORK), help="directory for the copy and the filled GDS")
    parser.add_argument("--timeout", type=int, default=3600, help="limit for the filler in s")
    parser.add_argument("--distance", type=float, help="distance between metal fill squares in um, "
                        "in place of the filler's batch defaults")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            raise density.Fail("PDK_ROOT is not set")
        pdk = Path(pdk)
        source = Path(args.gds)
        if not source.is_file():
            raise density.Fail(f"{source} is missing")

        # COPY
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        copy = work / "cck_demod_copy.gds"
        filled = work / "cck_demod_filled.gds"
        shutil.copyfile(source, copy)
        top_name = add_seal_ring(copy)
        _, _, before = fill_counts(copy)

        # FILL
        if args.distance is None:
            run_filler(pdk, copy, filled, work / "filler.log", args.timeout)
        else:
            with tempfile.TemporaryDirectory() as folder:
                macro_root = macros_with_distance(pdk, args.distance, Path(folder))
                run_filler(pdk, copy, filled, work / "filler.log", args.timeout, macro_root)
        layout, top, after = fill_counts(filled)
        if top.name != top_name:
            raise density.Fail(f"{filled}: top cell {top.name}, expected {top_name}")
        print(f"fill-trial: {filled} after {time.monotonic() - start:.0f} s")
        # A layer that the block's own fill leaves no room on gets no shape,
        # so only a run that adds nothing at all is taken for a failed filler.
        total = 0
        for name, layer in FILLED:
            added = after[name] - before[name]
            print(f"{name:<10} {layer}/{FILL_DATATYPE}: {added} fill shapes added")
            total += max(added, 0)
        if total == 0:
            raise density.Fail("the filler added no shape on any layer")
        topmetal2(pdk, layout, top)
    except density.Fail as error:
        print(f"fill-trial: error: {error}")
        return 2

    # MEASURE
    print()
    status = subprocess.run([sys.executable, str(Path(__file__).resolve().parent / "density.py"),
                             str(filled)]).returncode
    print(f"fill-trial: {time.monotonic() - start:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
