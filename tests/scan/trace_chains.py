#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from used_spares import check_netlist, output_ports, read_list

PASS_THROUGH = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
LOCKUP = re.compile(r"^sg13g2_dl(lrq|lr|hrq|hr|hq)_1$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)", re.S)
SPARE = re.compile(r"^spare_\d{2}_flop$")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    text = open(path).read()
    cells = {}
    sinks = defaultdict(list)
    for cell, name, body in INSTANCE.findall(text):
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        cells[net_name(name)] = (cell, pins)
        for pin, net in pins.items():
            if pin not in ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"):
                sinks[net].append((net_name(name), pin))
    aliases = defaultdict(list)
    for left, right in ASSIGN.findall(text):
        aliases[net_name(right)].append(net_name(left))
    return cells, sinks, aliases


def next_stage(net, cells, sinks, aliases):
    """Scan elements and output ports that net reaches through buffers, with their inversion."""
    found = []
    frontier = [(net, False)]
    seen = set()
    while frontier:
        current, inverted = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out["):
            found.append(("port", current, inverted))
            continue
        for alias in aliases.get(current, []):
            frontier.append((alias, inverted))
        for name, pin in sinks.get(current, []):
            cell, pins = cells[name]
            if pin == "SCD":
                found.append(("flop", name, inverted))
            elif LOCKUP.match(cell) and pin == "D":
                found.append(("latch", name, inverted))
            elif (PASS_THROUGH.match(cell) or name.startswith("scan_out_gate_")) and pin == "A":
                frontier.append((pins.get("X", ""), inverted))
            elif INVERTER.match(cell) and pin == "A":
                frontier.append((pins.get("Y", ""), not inverted))
    return found


def trace(path, chain_count, used=()):
    cells, sinks, aliases = read_netlist(path)
    scan_flops = {name for name, (cell, pins) in cells.items()
                  if "SCD" in pins and (not SPARE.match(name) or name in used)}
    spares = {name for name, (cell, pins) in cells.items() if "SCD" in pins and SPARE.match(name) and name not in used}
    chains = []
    errors = []
    placed = set()
    for chain in range(chain_count):
        net = f"scan_in[{chain}]"
        flops = []
        latches = 0
        inverted = False
        while True:
            found = next_stage(net, cells, sinks, aliases)
            if len(found) != 1:
                kinds = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
                where = flops[-1] if flops else net
                errors.append(f"chain {chain}: after {where} the scan path reaches {kinds}")
                break
            kind, name, flip = found[0]
            inverted ^= flip
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    errors.append(f"chain {chain}: ends at {name}")
                break
            if name in placed:
                errors.append(f"chain {chain}: {name} is reached twice")
                break
            placed.add(name)
            if kind == "flop":
                flops.append(name)
                if name in spares:
                    errors.append(f"chain {chain}: spare flop {name} is on the chain")
            else:
                latches += 1
            net = cells[name][1].get("Q", "")
        chains.append((chain, flops, latches, inverted))
    return chains, errors, scan_flops - placed, scan_flops, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--used-spares", help="list of used spares (instance, pin, net)")
    args = parser.parse_args()

    # USED SPARES
    # A listed spare flop is a logic flop, which must be on a chain.
    faults, used = [], set()
    if args.used_spares:
        rows, faults = read_list(args.used_spares)
        if not faults:
            cells, sinks, aliases = read_netlist(args.netlist)
            faults = check_netlist(rows, cells, sinks, aliases, output_ports(open(args.netlist).read()))
            used = {instance for instance, _, _ in rows if SPARE.match(instance)
                    and "SCD" in cells.get(instance, ("", {}))[1]}
        for fault in faults:
            print(f"LIST ERROR {fault}")

    chains, errors, left_out, logic, spares = trace(args.netlist, args.chains, used)
    for chain, flops, latches, inverted in chains:
        print(f"CHAIN {chain} length {len(flops)} lockups {latches} inverted {int(inverted)}")
    print(f"FLOPS logic {len(logic)} spare {len(spares)}")
    for name in sorted(used):
        places = [f"chain {chain} at {flops.index(name) + 1} of {len(flops)}"
                  for chain, flops, _, _ in chains if name in flops]
        print(f"USED {name} {places[0] if places else 'on no chain'}")
        if not places:
            errors.append(f"listed spare flop {name} is on no chain")
    left_out -= used
    for error in errors:
        print(f"TRACE ERROR {error}")
    if left_out:
        print(f"TRACE ERROR {len(left_out)} scan flops are in no chain, e.g. {sorted(left_out)[0]}")
    return 1 if errors or left_out or faults else 0


if __name__ == "__main__":
    sys.exit(main())
