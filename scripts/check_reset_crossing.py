#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

# Exit 1 on a violation and 2 when the check cannot run.
TAG = "reset_crossing"
HOME_RESET = {"clk_core": "core_rst_n", "pclk": "presetn"}
TIED = ("test_mode", "scan_en")

# CELL MODELS
# The kit cells that the RTL instantiates, as black boxes. The clock gate
# passes CLK to GCLK and its GATE and SCE are part of the next state of
# every register below it. The SRAM macro is a register clocked by A_CLK
# whose next state is every other input.
STUBS = """\
(* blackbox *)
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
endmodule

(* blackbox *)
module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [5:0] A_ADDR,
  input [63:0] A_DIN, input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM,
  input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN,
  input A_BIST_REN, input [5:0] A_BIST_ADDR, input [63:0] A_BIST_DIN,
  input [63:0] A_BIST_BM
);
endmodule
"""
CLOCK_GATES = {"sg13g2_slgcp_1": ("CLK", "GCLK", ("GATE", "SCE"))}
MACROS = {"RM_IHPSG13_1P_64x64_c2_bm_bist": "A_CLK"}

# Next-state pins and asynchronous pins of the flop cells that proc makes.
FLOPS = {
    "$dff": (("D",), ()),
    "$dffe": (("D", "EN"), ()),
    "$sdff": (("D", "SRST"), ()),
    "$sdffe": (("D", "EN", "SRST"), ()),
    "$sdffce": (("D", "EN", "SRST"), ()),
    "$adff": (("D",), ("ARST",)),
    "$adffe": (("D", "EN"), ("ARST",)),
    "$aldff": (("D",), ("ALOAD",)),
    "$aldffe": (("D", "EN"), ("ALOAD",)),
}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos"}
WHOLE = {
    "$neg", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$logic_and", "$logic_or", "$logic_not",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$bmux", "$demux",
}


class CannotRun(Exception):
    pass


def say(text):
    print(f"{TAG}: {text}")


# YOSYS
def elaborate(root, rtl, work):
    yosys = shutil.which("yosys")
    if not yosys:
        raise CannotRun("yosys is not on PATH")
    design = json.loads((root / "design.json").read_text())
    files = []
    for name in design["files"]:
        if not name.startswith("rtl/"):
            raise CannotRun(f"design.json lists {name} outside rtl/")
        path = rtl / name[len("rtl/"):]
        if not path.is_file():
            raise CannotRun(f"{path} is missing")
        files.append(str(path.resolve()))
    top = design["top"]

    work.mkdir(parents=True, exist_ok=True)
    (work / "cells.v").write_text(STUBS)
    netlist = work / "design.json"
    netlist.unlink(missing_ok=True)
    tie = " ".join(f"{top}/w:{name}" for name in TIED)
    script = "\n".join([
        "read_verilog -lib cells.v",
        f"read_slang {' '.join(files)} --top {top}",
        f"hierarchy -top {top}",
        "proc",
        "memory",
        "flatten",
        f"delete -port {tie}",
        *[f"connect -set {name} 1'b0" for name in TIED],
        "opt_expr", "opt_clean", "opt_expr", "opt_clean",
        "write_json design.json",
    ])
    (work / "reset_crossing.ys").write_text(script + "\n")
    try:
        run = subprocess.run([yosys, "-q", "-l", "yosys.log", "reset_crossing.ys"], cwd=work,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        raise CannotRun("yosys took over 300 s")
    if run.returncode != 0 or not netlist.is_file():
        log = (work / "yosys.log").read_text(errors="replace") if (work / "yosys.log").is_file() else run.stdout
        errors = [line.strip() for line in log.splitlines() if "ERROR" in line or "error:" in line]
        raise CannotRun(f"yosys exit {run.returncode}: {'; '.join(errors[:3]) or 'see ' + str(work / 'yosys.log')}")
    version = subprocess.run([yosys, "-V"], stdout=subprocess.PIPE, text=True).stdout.split("(")[0].strip()
    return top, json.loads(netlist.read_text()), version


# NETLIST
class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.port_bit = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.port_bit[bit] = name
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise CannotRun(f"cell {name} ({cell['type']}) has no port directions")
            for pin, bits in cell["connections"].items():
                if directions[pin] == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin, index)
        self.bit_name = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
            width = len(net["bits"])
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.bit_name:
                    self.bit_name[bit] = name if width == 1 else f"{name}[{index + offset}]"
        self.memo = {}

    def name(self, bit):
        if isinstance(bit, str):
            return f"1'b{bit}"
        return self.bit_name.get(bit, f"net {bit}")

    def param(self, cell, key):
        value = cell["parameters"].get(key, 0)
        return int(value, 2) if isinstance(value, str) else int(value)

    def fanin(self, name, pin, index):
        """Input bits of a combinational cell that its output bit depends on."""
        cell = self.cells[name]
        kind = cell["type"]
        pins = cell["connections"]
        if kind in ("$mux", "$bwmux"):
            select = pins["S"][index:index + 1] if kind == "$bwmux" else pins["S"]
            return [pins["A"][index], pins["B"][index], *select]
        if kind == "$pmux":
            width = len(pins["A"])
            return [pins["A"][index], *pins["B"][index::width], *pins["S"]]
        if kind in BITWISE:
            bits = []
            for side in ("A", "B"):
                if side not in pins:
                    continue
                source = pins[side]
                if index < len(source):
                    bits.append(source[index])
                elif self.param(cell, f"{side}_SIGNED") and source:
                    bits.append(source[-1])
            return bits
        if kind in WHOLE:
            return [bit for pin_name, bits in pins.items()
                    if cell["port_directions"][pin_name] == "input" for bit in bits]
        raise CannotRun(f"no rule for cell {name} of type {kind}")

    def sources(self, start):
        """Registers and input ports that a bit depends on through logic."""
        stack = [start]
        open_bits = set()
        while stack:
            bit = stack[-1]
            if isinstance(bit, str) or bit in self.memo:
                stack.pop()
                continue
            terminal = self.terminal(bit)
            if terminal is not None:
                self.memo[bit] = frozenset([terminal])
                stack.pop()
                continue
            name, pin, index = self.driver[bit]
            inputs = self.fanin(name, pin, index)
            waiting = [source for source in inputs if not isinstance(source, str) and source not in self.memo]
            if waiting and bit not in open_bits:
                open_bits.add(bit)
                stack.extend(waiting)
                continue
            if waiting:
                raise CannotRun(f"combinational loop through {self.name(bit)}")
            result = set()
            for source in inputs:
                if not isinstance(source, str):
                    result |= self.memo[source]
            self.memo[bit] = frozenset(result)
            open_bits.discard(bit)
            stack.pop()
        return frozenset() if isinstance(start, str) else self.memo[start]

    def terminal(self, bit):
        if bit in self.port_bit:
            return ("port", self.port_bit[bit])
        if bit not in self.driver:
            return ("undriven", self.name(bit))
        name, pin, _ = self.driver[bit]
        kind = self.cells[name]["type"]
        if kind in FLOPS or kind in MACROS:
            return ("register", name)
        if kind in CLOCK_GATES:
            return ("clock", name)
        return None


def register_name(name):
    return name[len("$driver$"):] if name.startswith("$driver$") else name


def describe(terminal):
    kind, name = terminal
    if kind == "register":
        return register_name(name)
    return f"{name} ({kind})"


# CHECK
def check(netlist):
    kinds = {}
    for name, cell in netlist.cells.items():
        kinds.setdefault(cell["type"], []).append(name)
    known = set(FLOPS) | set(MACROS) | set(CLOCK_GATES) | BITWISE | WHOLE | {"$mux", "$bwmux", "$pmux"}
    unknown = sorted(kind for kind in kinds if kind not in known)
    if unknown:
        example = netlist.cells[kinds[unknown[0]][0]]
        outputs = [bit for pin, bits in example["connections"].items()
                   if example["port_directions"][pin] == "output" for bit in bits]
        raise CannotRun(f"no rule for cell types {', '.join(unknown)}"
                        f" (first: {unknown[0]} driving {netlist.name(outputs[0]) if outputs else 'nothing'})")
    for name in TIED:
        if name in netlist.ports:
            raise CannotRun(f"{name} is still a port")
    for name in list(HOME_RESET) + list(HOME_RESET.values()):
        if name not in netlist.ports:
            raise CannotRun(f"port {name} is missing")

    registers = {name: cell for name, cell in netlist.cells.items() if cell["type"] in FLOPS or cell["type"] in MACROS}

    # Clock domains
    domain, gates = {}, {}
    for name, cell in registers.items():
        kind = cell["type"]
        if kind in FLOPS:
            for pin in FLOPS[kind][1]:
                if pin == "ALOAD" and any(not isinstance(bit, str) for bit in cell["connections"]["AD"]):
                    raise CannotRun(f"{register_name(name)} loads data asynchronously")
        bit = cell["connections"]["CLK" if kind in FLOPS else MACROS[kind]][0]
        path = []
        while True:
            if isinstance(bit, str):
                raise CannotRun(f"{register_name(name)} has a constant clock")
            if bit in netlist.port_bit:
                port = netlist.port_bit[bit]
                if port not in HOME_RESET:
                    raise CannotRun(f"{register_name(name)} is clocked from port {port}")
                domain[name] = port
                gates[name] = path
                break
            if bit not in netlist.driver:
                raise CannotRun(f"the clock of {register_name(name)} is undriven at {netlist.name(bit)}")
            source, pin, index = netlist.driver[bit]
            source_kind = netlist.cells[source]["type"]
            if source_kind in CLOCK_GATES and pin == CLOCK_GATES[source_kind][1]:
                path.append(source)
                bit = netlist.cells[source]["connections"][CLOCK_GATES[source_kind][0]][0]
            elif source_kind == "$pos":
                bit = netlist.cells[source]["connections"]["A"][index]
            else:
                raise CannotRun(f"the clock of {register_name(name)} passes {source} ({source_kind})")

    # Reset sources
    resets, via = {}, {port: set() for port in HOME_RESET.values()}

    def reset_of(name, trail=()):
        if name in resets:
            return resets[name]
        if name in trail:
            raise CannotRun(f"asynchronous reset loop through {register_name(name)}")
        cell = registers[name]
        found = set()
        pins = FLOPS[cell["type"]][1] if cell["type"] in FLOPS else ()
        for pin in pins:
            for bit in cell["connections"][pin]:
                for kind, source in netlist.sources(bit):
                    if kind == "port" and source in via:
                        found.add(source)
                        via[source].add(f"{source} (port)")
                    elif kind == "register":
                        upstream = reset_of(source, trail + (name,))
                        if not upstream:
                            raise CannotRun(f"{register_name(name)} is reset by {register_name(source)}, which no reset clears")
                        found |= upstream
                        for port in upstream:
                            via[port].add(register_name(source))
                    else:
                        raise CannotRun(f"the asynchronous {pin} of {register_name(name)} comes from {source} ({kind})")
        resets[name] = frozenset(found)
        return resets[name]

    for name in registers:
        reset_of(name)
    cleared = {port: {("port", port)} | {("register", name) for name in registers if port in resets[name]}
               for port in via}

    # Domains and resets found
    for clock in HOME_RESET:
        members = [name for name in registers if domain[name] == clock]
        bits = sum(len(registers[name]["connections"]["Q"]) for name in members if registers[name]["type"] in FLOPS)
        macros = sum(1 for name in members if registers[name]["type"] in MACROS)
        gated = sum(1 for name in members if gates[name])
        say(f"{clock}: {len(members)} registers ({bits} flop bits, {macros} SRAM macros), {gated} behind clock gates")
        if not members:
            raise CannotRun(f"no register is clocked from {clock}")
    for port, sources in via.items():
        reached = sum(1 for name in registers if port in resets[name])
        say(f"reset {port}: clears {reached} registers, from {', '.join(sorted(sources))}")
        if not reached:
            raise CannotRun(f"no register is cleared by {port}")

    # Next state of every register
    violations, first_stages, unreset, undriven = [], [], {}, set()
    for name, cell in sorted(registers.items(), key=lambda item: register_name(item[0])):
        clock = domain[name]
        foreign_clock = next(other for other in HOME_RESET if other != clock)
        foreign = HOME_RESET[foreign_clock]
        label = register_name(name)
        if foreign in resets[name]:
            violations.append(f"{label} ({clock}) is cleared asynchronously by {foreign}")

        pins = cell["connections"]
        cone, direct = [], set()
        if cell["type"] in FLOPS:
            for bit in pins["D"]:
                terminal = netlist.terminal(bit) if not isinstance(bit, str) else None
                if terminal == ("port", foreign) or (terminal and terminal[0] == "register"
                                                      and domain[terminal[1]] == foreign_clock):
                    direct.add(terminal)
                else:
                    cone.append(bit)
            for pin in FLOPS[cell["type"]][0][1:]:
                cone += pins[pin]
        else:
            clock_pin = MACROS[cell["type"]]
            for pin, bits in pins.items():
                if cell["port_directions"][pin] == "input" and pin != clock_pin:
                    cone += bits
        for gate in gates[name]:
            for pin in CLOCK_GATES[netlist.cells[gate]["type"]][2]:
                cone += netlist.cells[gate]["connections"][pin]

        terminals = set()
        for bit in cone:
            terminals |= netlist.sources(bit)
        hits = terminals & cleared[foreign]
        for terminal in sorted(hits):
            violations.append(f"{label} ({clock}) depends on {describe(terminal)} (cleared by {foreign})")
        if direct and not hits:
            sources = ", ".join(describe(terminal) + (f" (cleared by {foreign})" if terminal in cleared[foreign] else "")
                                for terminal in sorted(direct))
            first_stages.append(f"{label} ({clock}) <- {sources}")
        for terminal in terminals - hits:
            if terminal[0] == "register" and domain[terminal[1]] == foreign_clock:
                unreset.setdefault(label, set()).add(register_name(terminal[1]))
            elif terminal[0] == "undriven":
                undriven.add(terminal[1])

    for line in first_stages:
        say(f"first stage {line}")
    for label, sources in sorted(unreset.items()):
        say(f"data from unreset registers {label} <- {', '.join(sorted(sources))}")
    if undriven:
        say(f"undriven nets read: {', '.join(sorted(undriven)[:8])}")
    for line in violations:
        print(f"VIOLATION {line}")
    return violations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--work", default="build/reset_crossing/rtl")
    args = parser.parse_args()
    root = Path.cwd()
    try:
        if not (root / "design.json").is_file():
            raise CannotRun("design.json not found; run from the project's root")
        rtl = Path(args.rtl)
        if not rtl.is_dir():
            raise CannotRun(f"RTL folder {rtl} is missing")
        top, design, version = elaborate(root, rtl, Path(args.work))
        say(f"{rtl} by {version} (read_slang), top {top}, {' and '.join(TIED)} tied to 0")
        if top not in design["modules"]:
            raise CannotRun(f"{top} is not in the netlist")
        violations = check(Netlist(design["modules"][top]))
    except CannotRun as error:
        say(f"FAIL: cannot run: {error}")
        return 2
    except Exception as error:
        say(f"FAIL: cannot run: {type(error).__name__}: {error}")
        return 2
    if violations:
        say(f"FAIL: {len(violations)} violations")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
