#!/usr/bin/env python3
import argparse
import re
import sys

SPARE = re.compile(r"^spare_(\d{2})_(\w+)$")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
OUTPUT_PINS = ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO")
# signal pins of the spare gates and flop, inputs then outputs
SIGNAL_PINS = {
    "sg13g2_inv_1": ({"A"}, {"Y"}),
    "sg13g2_nand2_1": ({"A", "B"}, {"Y"}),
    "sg13g2_nor2_1": ({"A", "B"}, {"Y"}),
    "sg13g2_a21oi_1": ({"A1", "A2", "B1"}, {"Y"}),
    "sg13g2_mux2_1": ({"A0", "A1", "S"}, {"X"}),
    "sg13g2_xor2_1": ({"A", "B"}, {"X"}),
    "sg13g2_buf_2": ({"A"}, {"X"}),
    "sg13g2_sdfrbpq_1": ({"CLK", "D", "RESET_B", "SCD", "SCE"}, {"Q"}),
}
OUTPUT_PORT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+\s|\w+)\s*;", re.M)


def read_list(path):
    """The rows (instance, pin, net) of a list of used spares, and what in it
    could not be read."""
    rows, errors, seen = [], [], set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return [], [f"cannot read {path}: {error.strerror}"]
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 3 or any(not field or field != field.strip() for field in fields):
            errors.append(f"{path} line {number} is not 'instance, pin, net' separated by tabs: {line!r}")
            continue
        match = SPARE.match(fields[0])
        if not match or match.group(2).startswith("tie_"):
            errors.append(f"{path} line {number}: {fields[0]} is not a spare gate or flop")
            continue
        if (fields[0], fields[1]) in seen:
            errors.append(f"{path} line {number}: {fields[0]}/{fields[1]} is listed twice")
            continue
        seen.add((fields[0], fields[1]))
        rows.append(tuple(fields))
    if not rows and not errors:
        errors.append(f"{path} lists no connection")
    return rows, errors


def by_instance(rows):
    listed = {}
    for instance, pin, net in rows:
        listed.setdefault(instance, {})[pin] = net
    return listed


def check_netlist(rows, cells, sinks, aliases, output_ports):
    """Faults of the listed connections in a netlist: a pin on another net or
    open, an input driven by a tie cell, an output without a load, a signal
    pin left out of the list."""
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers.setdefault(net, []).append((name, cell))
    faults = []
    for instance, wanted in sorted(by_instance(rows).items()):
        if instance not in cells:
            faults.append(f"{instance} is not in the netlist")
            continue
        cell, pins = cells[instance]
        if cell not in SIGNAL_PINS:
            faults.append(f"{instance} is {cell}, not a spare gate or flop")
            continue
        inputs, outputs = SIGNAL_PINS[cell]
        for pin in sorted((inputs | outputs) - set(wanted)):
            faults.append(f"{instance}/{pin} is not listed")
        for pin, net in sorted(wanted.items()):
            actual = pins.get(pin, "")
            ties = [name for name, master in drivers.get(actual, []) if TIE.match(master)]
            if pin not in inputs | outputs:
                faults.append(f"{instance} ({cell}) has no signal pin {pin}")
            elif pin in inputs and ties:
                faults.append(f"{instance}/{pin} is tied by {ties[0]}, listed on {net}")
            elif actual != net:
                faults.append(f"{instance}/{pin} is on {actual or 'no net'}, listed on {net}")
            elif pin in outputs and not (sinks.get(net) or aliases.get(net) or net in output_ports):
                faults.append(f"{instance}/{pin} drives {net}, which has no load")
    return faults


def output_ports(text):
    ports = set()
    for high, low, name in OUTPUT_PORT.findall(text):
        name = name.strip().lstrip("\\")
        if high:
            ports.update(f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
        else:
            ports.add(name)
    return ports


def main():
    parser = argparse.ArgumentParser(description="Checks a netlist against a list of used spares.")
    parser.add_argument("netlist")
    parser.add_argument("--list", required=True, help="list of used spares (instance, pin, net)")
    args = parser.parse_args()

    # imported here, because trace_chains imports this module
    from trace_chains import read_netlist
    rows, errors = read_list(args.list)
    cells, sinks, aliases = read_netlist(args.netlist)
    faults = errors or check_netlist(rows, cells, sinks, aliases, output_ports(open(args.netlist).read()))
    for instance in sorted(by_instance(rows)):
        print(f"USED {instance} {cells.get(instance, ('-',))[0]}")
    for fault in faults:
        print(f"LIST ERROR {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
