#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIGNOFF_TIMING = ROOT / "flow" / "signoff_timing.tcl"
NOMINAL = "typ"
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
STANDARD_C_UNIT = re.compile(r"^\*C_UNIT\s+(1|10|100)\s+(PF|FF)\s*$", re.I)
# sections of a net, and the keywords that this script does not handle
NET_SECTIONS = ("*CONN", "*CAP", "*RES", "*INDUC")
UNHANDLED = ("*R_NET", "*D_PNET", "*R_PNET", "*DEFINE", "*PDEFINE")


class SpefError(Exception):
    pass


def corner_scales(source=SIGNOFF_TIMING):
    """Capacitance scale of each corner: sign-off's RC corners, and 1 for the
    nominal extraction."""
    try:
        text = Path(source).read_text()
    except OSError as error:
        raise SpefError(f"cannot read the RC corners from {source}: {error.strerror}")
    found = re.findall(r"^set\s+::signoff_cap_scale\s+\{([^{}]*)\}\s*$", text, re.M)
    if len(found) != 1:
        raise SpefError(f"{source} sets ::signoff_cap_scale {len(found)} times, once expected")
    words = found[0].split()
    if len(words) % 2 or not words:
        raise SpefError(f"::signoff_cap_scale in {source} is not corner and scale pairs: {found[0]}")
    scales = {}
    for corner, value in zip(words[0::2], words[1::2]):
        if not NUMBER.match(value) or Decimal(value) <= 0:
            raise SpefError(f"::signoff_cap_scale in {source} gives {corner} the scale {value}")
        scales[corner] = Decimal(value)
    if NOMINAL in scales or {"slow", "fast"} - set(scales):
        raise SpefError(f"::signoff_cap_scale in {source} names {' '.join(scales)}, slow and fast expected")
    scales[NOMINAL] = Decimal(1)
    return scales


def parse_number(text, where):
    if not NUMBER.match(text):
        raise SpefError(f"{where}: {text!r} is not a single number")
    try:
        return Decimal(text)
    except InvalidOperation:
        raise SpefError(f"{where}: {text!r} is not a number")


def walk(path):
    """Each line of a SPEF with what it holds: ('total', net, value) for a
    *D_NET line, ('ground', net, value) and ('coupling', net, value) for the
    lines of a *CAP section, ('res', net, value) for a *RES line, ('c_unit',
    line) for the header's unit and ('other',) for the rest."""
    state, net, c_unit = "header", None, None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            where = f"{path} line {line_number}"
            words = line.split()
            if not words or words[0].startswith("//"):
                yield line, ("other",)
                continue
            key = words[0].upper()
            if key in UNHANDLED:
                raise SpefError(f"{where}: {words[0]} is not handled")
            if key == "*C_UNIT":
                if state != "header" or c_unit is not None:
                    raise SpefError(f"{where}: a second *C_UNIT or one outside the header")
                c_unit = line.strip()
                yield line, ("c_unit", c_unit)
            elif key == "*D_NET":
                if state != "header" and state != "outside":
                    raise SpefError(f"{where}: *D_NET inside net {net}")
                if c_unit is None:
                    raise SpefError(f"{where}: *D_NET before *C_UNIT")
                if len(words) != 3:
                    raise SpefError(f"{where}: *D_NET is not net and total: {line.strip()}")
                net, state = words[1], "conn"
                yield line, ("total", net, parse_number(words[2], where))
            elif key == "*END":
                if state in ("header", "outside"):
                    raise SpefError(f"{where}: *END outside a net")
                net, state = None, "outside"
                yield line, ("other",)
            elif key in NET_SECTIONS:
                if state in ("header", "outside") or len(words) != 1:
                    raise SpefError(f"{where}: {line.strip()} outside a net")
                state = key[1:].lower()
                yield line, ("other",)
            elif state == "cap":
                if len(words) not in (3, 4) or not words[0].isdigit():
                    raise SpefError(f"{where}: not a capacitance entry in {net}: {line.strip()}")
                kind = "ground" if len(words) == 3 else "coupling"
                yield line, (kind, net, parse_number(words[-1], where))
            elif state == "res":
                if len(words) != 4 or not words[0].isdigit():
                    raise SpefError(f"{where}: not a resistance entry in {net}: {line.strip()}")
                yield line, ("res", net, parse_number(words[-1], where))
            else:
                yield line, ("other",)
    if state not in ("header", "outside"):
        raise SpefError(f"{path}: ends inside net {net}")
    if c_unit is None:
        raise SpefError(f"{path}: no *C_UNIT")
    if not STANDARD_C_UNIT.match(c_unit):
        raise SpefError(f"{path}: {c_unit} is not a standard capacitance unit (1, 10 or 100 PF or FF)")


def replace_last(line, value):
    """The line with its last word replaced, spacing kept."""
    body = line.rstrip("\r\n")
    start = len(body.rstrip())
    start -= len(body.rstrip().split()[-1])
    return body[:start] + value + body[len(body.rstrip()):] + line[len(body):]


def scale(source, target, corner, factor):
    counts = {"total": 0, "ground": 0, "coupling": 0, "res": 0}
    partial = target.with_name(target.name + ".part")
    try:
        with open(partial, "w") as out:
            first = True
            for line, item in walk(source):
                kind = item[0]
                if kind in ("total", "ground", "coupling"):
                    line = replace_last(line, format((item[2] * factor).normalize(), "f"))
                if kind in counts:
                    counts[kind] += 1
                out.write(line)
                if first:
                    if not line.startswith("*SPEF"):
                        raise SpefError(f"{source} line 1 is not a *SPEF line")
                    out.write(f"// Capacitance scaled by {factor} for the {corner} RC corner from {source.name} "
                              "by scripts/scale_spef.py, resistance as extracted\n")
                    first = False
        if not counts["total"]:
            raise SpefError(f"{source}: no *D_NET")
        os.replace(partial, target)
    finally:
        partial.unlink(missing_ok=True)
    return counts


def summary(path):
    """Capacitance unit, net totals and sums of a SPEF."""
    totals, sums, counts, c_unit, factor = {}, {}, {}, None, None
    for line, item in walk(path):
        kind = item[0]
        if kind == "c_unit":
            c_unit = " ".join(item[1].split()).upper()
        elif kind == "total":
            totals[item[1]] = float(item[2])
        elif kind in ("ground", "coupling", "res"):
            sums.setdefault(kind, []).append(float(item[2]))
            counts[kind] = counts.get(kind, 0) + 1
        elif factor is None and line.startswith("// Capacitance scaled by "):
            factor = line.split()[4]
    return {"c_unit": c_unit, "totals": totals, "counts": counts, "factor": factor,
            "sums": {kind: math.fsum(values) for kind, values in sums.items()}}


def compare(nominal, scaled, factor, tolerance=1e-6):
    """What keeps scaled from being nominal with every capacitance times
    factor and every resistance as it was, and a line of figures."""
    problems = []
    factor = float(factor)
    if scaled["c_unit"] != nominal["c_unit"]:
        problems.append(f"{scaled['c_unit']} where the nominal SPEF has {nominal['c_unit']}")
    if scaled["counts"] != nominal["counts"]:
        problems.append(f"entries {scaled['counts']} against {nominal['counts']} in the nominal SPEF")
    if set(scaled["totals"]) != set(nominal["totals"]):
        problems.append(f"{len(set(scaled['totals']) ^ set(nominal['totals']))} nets not in both SPEF files")

    def near(value, expected):
        return abs(value - expected) <= tolerance * abs(expected) + 1e-12

    ratios = {}
    for kind in ("ground", "coupling"):
        base = nominal["sums"].get(kind, 0.0)
        value = scaled["sums"].get(kind, 0.0)
        ratios[kind] = value / base if base else None
        if not near(value, factor * base):
            problems.append(f"{kind} capacitance sums to {value:.6g}, {ratios[kind] or 0:.6f} times the nominal "
                            f"{base:.6g}, {factor:g} expected")
    off = [net for net, total in nominal["totals"].items()
           if net in scaled["totals"] and not near(scaled["totals"][net], factor * total)]
    if off:
        net = off[0]
        problems.append(f"{len(off)} net totals are not {factor:g} times the nominal, first {net} "
                        f"{scaled['totals'][net]:.6g} against {nominal['totals'][net]:.6g}")
    base, value = nominal["sums"].get("res", 0.0), scaled["sums"].get("res", 0.0)
    if not near(value, base):
        problems.append(f"resistance sums to {value:.6g}, the nominal to {base:.6g}")
    if scaled["factor"] is None or float(scaled["factor"]) != factor:
        problems.append(f"its comment gives the scale {scaled['factor']}, {factor:g} expected")
    parts = [f"{len(scaled['totals'])} nets", f"{scaled['c_unit']} as in the nominal SPEF"]
    parts += [f"{kind} capacitance {ratios[kind]:.6f} times the nominal" if ratios[kind] else f"no {kind} capacitance"
              for kind in ("ground", "coupling")]
    parts += [f"every net total {factor:g} times the nominal within {tolerance:g}", "resistance unchanged"]
    detail = ", ".join(parts)
    return problems, detail


def main():
    parser = argparse.ArgumentParser(
        description="Scales every capacitance of a nominal SPEF to an RC corner of sign-off, or compares a "
                    "scaled SPEF with its nominal one.")
    commands = parser.add_subparsers(dest="command", required=True)
    scale_command = commands.add_parser("scale", help="write the corner's SPEF from the nominal one")
    compare_command = commands.add_parser("compare", help="fail unless SCALED is NOMINAL at the corner")
    for command in (scale_command, compare_command):
        command.add_argument("corner")
        command.add_argument("nominal", type=Path)
    scale_command.add_argument("output", type=Path)
    compare_command.add_argument("scaled", type=Path)
    args = parser.parse_args()

    try:
        scales = corner_scales()
        if args.corner not in scales or args.corner == NOMINAL:
            raise SpefError(f"{args.corner} is not an RC corner of sign-off ({', '.join(sorted(scales))})")
        factor = scales[args.corner]
        if args.command == "scale":
            counts = scale(args.nominal, args.output, args.corner, factor)
            print(f"scale_spef: {args.output} written, {counts['total']} nets, {counts['ground']} ground and "
                  f"{counts['coupling']} coupling capacitances and every net total times {factor}, "
                  f"{counts['res']} resistances as extracted")
            return 0
        problems, detail = compare(summary(args.nominal), summary(args.scaled), factor)
    except (SpefError, OSError) as error:
        print(f"scale_spef: FAIL {error}", file=sys.stderr)
        return 1
    if problems:
        print(f"scale_spef: FAIL {args.scaled} at {args.corner}: " + "; ".join(problems))
        return 1
    print(f"scale_spef: PASS {args.scaled} at {args.corner}: {detail}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
