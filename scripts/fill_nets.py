#!/usr/bin/env python3
import argparse
import sys

import odb

# SPACING BY SLACK
# Fill on a wire's own layer stays WIDE um from the wires of clock nets and of
# nets whose setup slack is below LIMIT ns, and for the latter the fill on the
# layers directly above and below stays ACROSS um clear of the wire's
# footprint. Other nets keep the rule's minimum, which fill.py applies to
# every drawn shape. Grounded, fill at the minimum spacing took 0.21 ns of
# setup in release 1.4; Metal2 is the densest layer, so it gets the least.
LIMIT = 0.8
WIDE = {"Metal1": 1.0, "Metal2": 0.6, "Metal3": 1.0, "Metal4": 1.5, "Metal5": 1.5, "TopMetal1": 3.0}
ACROSS = 0.5
ROUTING = list(WIDE)
# fill.py grows every keep-out by half its layer's fill spacing before it
# places fill, so the boxes written here are that much smaller
HALF_SPACE = {"Metal1": 0.21, "Metal2": 0.21, "Metal3": 0.21, "Metal4": 0.21, "Metal5": 0.21, "TopMetal1": 1.5}


def fail(message):
    print(f"fill_nets: error: {message}")
    sys.exit(2)


def read_slacks(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 2:
            fail(f"{path}:{number}: expected 'net slack'")
        name, value = fields
        if value in ("clock", "none"):
            slacks[name] = value
            continue
        try:
            slacks[name] = float(value)
        except ValueError:
            fail(f"{path}:{number}: '{value}' is not a slack")
    if not slacks:
        fail(f"{path} lists no net")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Fill keep-outs around clock nets and nets with little setup slack.")
    parser.add_argument("odb")
    parser.add_argument("slacks", help="'net slack' lines from flow/fill_slack.tcl")
    parser.add_argument("output", help="'keep layer x0 y0 x1 y1' lines in um, for fill.py")
    parser.add_argument("--limit", type=float, default=LIMIT)
    parser.add_argument("--wide", default="", help="LAYER=UM,... in place of the table's spacing")
    parser.add_argument("--across", type=float, default=ACROSS)
    parser.add_argument("--clock-across", action="store_true", help="keep the layers above and below clock nets clear too")
    args = parser.parse_args()

    slacks = read_slacks(args.slacks)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    if block.getDbUnitsPerMicron() != 1000:
        fail(f"{block.getDbUnitsPerMicron()} dbu per um, expected 1000")
    wide = {layer: round(value * 1000) for layer, value in WIDE.items()}
    for item in filter(None, args.wide.split(",")):
        layer, _, value = item.partition("=")
        if layer not in wide:
            fail(f"--wide: unknown layer {layer}")
        try:
            wide[layer] = round(float(value) * 1000)
        except ValueError:
            fail(f"--wide: '{value}' is not a distance")
    across = round(args.across * 1000)

    chosen = {"clock": 0, "slack": 0}
    routed = 0
    records = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        routed += 1
        name = net.getName()
        if name not in slacks:
            fail(f"routed net {name} has no slack line")
        slack = slacks[name]
        clock = slack == "clock"
        if clock:
            chosen["clock"] += 1
        elif slack != "none" and slack < args.limit:
            chosen["slack"] += 1
        else:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    continue
                layer = piece.layer.getName()
                if layer not in ROUTING:
                    fail(f"net {name} has a wire on {layer}")
                box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                records.append((layer, box, wide[layer]))
                if clock and not args.clock_across:
                    continue
                at = ROUTING.index(layer)
                for other in (at - 1, at + 1):
                    if 0 <= other < len(ROUTING):
                        records.append((ROUTING[other], box, across))
    if routed != len([name for name, slack in slacks.items()]):
        fail(f"{routed} routed nets in the database, {len(slacks)} in {args.slacks}")

    with open(args.output, "w") as stream:
        for layer, (x0, y0, x1, y1), distance in records:
            margin = max(distance - round(HALF_SPACE[layer] * 1000), 0)
            stream.write(f"keep {layer} {(x0 - margin) / 1000:.3f} {(y0 - margin) / 1000:.3f} "
                         f"{(x1 + margin) / 1000:.3f} {(y1 + margin) / 1000:.3f}\n")
    print(f"fill_nets: {chosen['clock']} clock nets and {chosen['slack']} nets under {args.limit} ns of "
          f"{routed} routed, {len(records)} keep-outs in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
