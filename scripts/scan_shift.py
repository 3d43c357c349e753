#!/usr/bin/env python3
# Scan shift simulation of a stitched netlist

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan_shift_tb.sv"
BENCH_TOP = "scan_shift_tb"
DEFAULT_NETLIST = "build/flow/results/sky130hd/galago_ivtc/base/6_final.v"
LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SRAM_MODELS = "sky130A/libs.ref/sky130_sram_macros/verilog"
SRAM_MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

# Ports that the bench drives; every other input is held at 0
BENCH_PORTS = ["core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "scan_en", "scan_mode", "scan_in", "scan_out"]

HELP = """\
Scan shift simulation of a stitched galago_ivtc netlist.

usage: scripts/scan_shift.py [NETLIST] [options]

NETLIST defaults to the final netlist, %s.

Steps:
  1. Yosys reads the netlist against the cell Liberty (and the macros'
     Verilog as black boxes) and writes it as JSON.
  2. Each chain is traced from scan_in[i], through buffers and inverters, to
     the SCD pin of the next sky130 scan flop (sdf*, sedf*), from its Q or Q_N
     to the next SCD, and so on to scan_out[i]. This gives each chain's
     length and polarity. The clock of every chain flop is traced back to a
     port, through buffers and clock gates; chains 0 to N-2 must be on
     core_clk and chain N-1 on ring_clk (--chain-clocks to change). The SCE
     pin of every scan flop and every clock gate must come from scan_en,
     every scan flop must be on a chain, and no chain may branch or loop.
  3. Icarus Verilog simulates the netlist with four-state models generated
     from the Liberty (functions, ff, latch, clock gates), in which every
     flop and latch starts from a random value; macros are stubs whose
     outputs are unknown. The bench tests/scan_shift_tb.sv holds
     scan_mode = 1, scan_en = 1, both resets high and every other input at
     0, and shifts a pseudo-random pattern into every scan_in for
     L + P cycles (L the longest chain, P the pattern bits, default 64), on
     core_clk and ring_clk at 25 MHz. The first L bits out unload the random
     start; every pattern bit that comes out has passed every flop of its
     chain.
  4. Each scan_out must give exactly its pattern (inverted for an inverting
     chain) after as many cycles as the chain has flops. A lost, repeated
     or unknown bit fails; so does a chain that the trace cannot follow,
     a length that differs from --lengths, and a missing tool or file.

The last line is SCAN SHIFT PASS or SCAN SHIFT FAIL; the exit status is 0 only
on PASS.

examples:
  scripts/scan_shift.py
  scripts/scan_shift.py path/to/6_final.v --lengths 757,757,757,758,757,757,758,276
  scripts/scan_shift.py tests/cases/scan_shift_good.v --top scan_demo
  scripts/scan_shift.py tests/cases/scan_shift_bad_link.v --top scan_demo     must FAIL
  scripts/scan_shift.py tests/cases/scan_shift_bad_gate.v --top scan_demo     must FAIL
""" % DEFAULT_NETLIST


def say(message):
    print(f"scan_shift: {message}", flush=True)


class CheckError(Exception):
    pass


def run_tool(command, log_path):
    if shutil.which(command[0]) is None:
        raise CheckError(f"{command[0]} is not installed")
    with open(log_path, "w") as log:
        log.write(" ".join(str(part) for part in command) + "\n")
        log.flush()
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode


def log_errors(log_path, limit=8):
    lines = [line.rstrip() for line in open(log_path, errors="replace")][1:]
    errors = [line for line in lines if re.search(r"error|ERROR|sorry|syntax", line)]
    return (errors or lines[-limit:])[:limit]


# Liberty reading

BRACE = re.compile(r"[{}]")
LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\s*\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_body(tokens, index, group):
    """Fill a group from its statements up to the closing brace"""
    while index < len(tokens):
        name = tokens[index]
        if name == "}":
            return index + 1
        following = tokens[index + 1]
        if following == ":":
            end = index + 2
            while tokens[end] != ";":
                end += 1
            group.attrs[name] = " ".join(unquote(token) for token in tokens[index + 2:end])
            index = end + 1
        elif following == "(":
            end = index + 2
            while tokens[end] != ")":
                end += 1
            args = [unquote(token) for token in tokens[index + 2:end] if token != ","]
            if tokens[end + 1] == "{":
                child = Group(name, args)
                index = parse_body(tokens, end + 2, child)
                group.groups.append(child)
            else:
                group.attrs.setdefault(name, args)
                index = end + 2 if tokens[end + 1] == ";" else end + 1
        else:
            index += 1
    return index


def read_liberty_cells(path, names):
    """Parse only the named cells of a Liberty file"""
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_$]+)"?\s*\)\s*\{', text, re.M):
        name = match.group(1)
        if name not in names:
            continue
        depth = 1
        position = match.end()
        while depth:
            next_brace = BRACE.search(text, position)
            depth += 1 if next_brace.group(0) == "{" else -1
            position = next_brace.end()
        tokens = [token for token in LIB_TOKEN.findall(text[match.end():position])
                  if not token.startswith("/*") and not token.startswith("\\")]
        cell = Group("cell", [name])
        parse_body(tokens, 0, cell)
        cells[name] = cell
    return cells


class Expression:
    """Liberty boolean expression, translated to a Verilog expression"""

    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*|+^()])")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise CheckError(f"cannot read the Liberty function {self.text!r}")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.index = 0
        self.names = set()
        self.verilog = self.parse_or()
        if self.index != len(self.tokens):
            raise CheckError(f"cannot read the Liberty function {self.text!r}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.index]
        self.index += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("|", "+"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in ("&", "*"):
                self.take()
            elif token is None or token in ("|", "+", ")", "^", "'"):
                break
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary(self):
        token = self.take()
        if token == "!":
            value = f"(~{self.parse_unary()})"
        elif token == "(":
            value = self.parse_or()
            if self.take() != ")":
                raise CheckError(f"unbalanced Liberty function {self.text!r}")
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            self.names.add(token)
            value = token
        else:
            raise CheckError(f"cannot read the Liberty function {self.text!r}")
        while self.peek() == "'":
            self.take()
            value = f"(~{value})"
        return value


class CellInfo:
    """What the trace and the model generator need from one Liberty cell"""

    def __init__(self, group):
        self.name = group.args[0]
        self.group = group
        self.pins = {}
        for pin in group.find("pin"):
            for pin_name in pin.args:
                self.pins[pin_name] = pin
        self.inputs = [name for name, pin in self.pins.items() if pin.attrs.get("direction") == "input"]
        self.outputs = [name for name, pin in self.pins.items() if pin.attrs.get("direction") == "output"]
        self.ffs = group.find("ff")
        self.latches = group.find("latch")
        self.statetables = group.find("statetable")
        self.clock_gate = group.attrs.get("clock_gating_integrated_cell")
        self.sequential = bool(self.ffs or self.latches or self.statetables)
        self.scan_flop = bool(self.ffs) and "SCD" in self.pins and "SCE" in self.pins
        # Single-input cells whose output is the input or its inverse
        self.follower = None
        if not self.sequential and len(self.inputs) == 1 and len(self.outputs) == 1:
            function = self.pins[self.outputs[0]].attrs.get("function", "").replace(" ", "")
            source = self.inputs[0]
            if function in (source, f"({source})"):
                self.follower = (source, self.outputs[0], False)
            elif function in (f"!{source}", f"({source})'", f"{source}'", f"(!{source})"):
                self.follower = (source, self.outputs[0], True)
        # Which stored value each flop output shows
        self.state_outputs = {}
        for output in self.outputs:
            function = self.pins[output].attrs.get("function", "").replace(" ", "").strip("()")
            for ff in self.ffs:
                if function == ff.args[0]:
                    self.state_outputs[output] = False
                elif len(ff.args) > 1 and function == ff.args[1]:
                    self.state_outputs[output] = True
        self.clock_pin = None
        self.test_pin = None
        for name, pin in self.pins.items():
            if pin.attrs.get("clock_gate_clock_pin") == "true":
                self.clock_pin = name
            if pin.attrs.get("clock_gate_test_pin") == "true":
                self.test_pin = name
        if self.ffs:
            clocked = Expression(self.ffs[0].attrs.get("clocked_on", ""))
            self.flop_clock = next(iter(clocked.names)) if len(clocked.names) == 1 else None


# Models

PRESET_VALUES = {"L": "1'b0", "H": "1'b1"}


def verilog_model(cell):
    """Four-state Verilog model of one Liberty cell, with a random start"""
    lines = [f"module {cell.name} ({', '.join(cell.inputs + cell.outputs)});"]
    lines += [f"  input {name};" for name in cell.inputs]
    lines += [f"  output {name};" for name in cell.outputs]
    random_start = "scan_shift_tb.random_bit(1'b0)"

    for ff in cell.ffs:
        state, inverse = ff.args[0], (ff.args[1] if len(ff.args) > 1 else f"{ff.args[0]}_inverse")
        clock = Expression(ff.attrs["clocked_on"]).verilog
        data = Expression(ff.attrs["next_state"]).verilog
        clear = Expression(ff.attrs["clear"]).verilog if "clear" in ff.attrs else "1'b0"
        preset = Expression(ff.attrs["preset"]).verilog if "preset" in ff.attrs else "1'b0"
        both_state = PRESET_VALUES.get(ff.attrs.get("clear_preset_var1", "X"), "1'bx")
        both_inverse = PRESET_VALUES.get(ff.attrs.get("clear_preset_var2", "X"), "1'bx")
        lines += [
            f"  reg {state}, {inverse};",
            f"  wire ff_clock = {clock};",
            f"  wire ff_data = {data};",
            f"  wire ff_clear = {clear};",
            f"  wire ff_preset = {preset};",
            f"  initial begin {state} = {random_start}; {inverse} = ~{state}; end",
            "  always @(posedge ff_clock or posedge ff_clear or posedge ff_preset) begin",
            f"    if (ff_clear === 1'b1 && ff_preset === 1'b1) begin {state} <= {both_state}; {inverse} <= {both_inverse}; end",
            f"    else if (ff_clear === 1'b1) begin {state} <= 1'b0; {inverse} <= 1'b1; end",
            f"    else if (ff_preset === 1'b1) begin {state} <= 1'b1; {inverse} <= 1'b0; end",
            f"    else if (ff_clear !== 1'b0 || ff_preset !== 1'b0) begin {state} <= 1'bx; {inverse} <= 1'bx; end",
            # A clock edge from or to an unknown value loads an unknown unless the value stays
            f"    else if (ff_clock !== 1'b1) begin {state} <= ({state} === ff_data) ? {state} : 1'bx; "
            f"{inverse} <= ({state} === ff_data) ? {inverse} : 1'bx; end",
            f"    else begin {state} <= ff_data; {inverse} <= ~ff_data; end",
            "  end",
        ]
        if "clear" in ff.attrs and "preset" in ff.attrs:
            # Releasing one of clear and preset leaves the other in force
            lines += [
                "  always @(negedge ff_clear or negedge ff_preset) begin",
                f"    if (ff_clear === 1'b1) begin {state} <= 1'b0; {inverse} <= 1'b1; end",
                f"    else if (ff_preset === 1'b1) begin {state} <= 1'b1; {inverse} <= 1'b0; end",
                "  end",
            ]

    for latch in cell.latches:
        state, inverse = latch.args[0], (latch.args[1] if len(latch.args) > 1 else f"{latch.args[0]}_inverse")
        enable = Expression(latch.attrs["enable"]).verilog
        data = Expression(latch.attrs["data_in"]).verilog
        clear = Expression(latch.attrs["clear"]).verilog if "clear" in latch.attrs else "1'b0"
        preset = Expression(latch.attrs["preset"]).verilog if "preset" in latch.attrs else "1'b0"
        lines += [
            f"  reg {state};",
            f"  wire {inverse} = ~{state};",
            f"  wire latch_enable = {enable};",
            f"  wire latch_data = {data};",
            f"  wire latch_clear = {clear};",
            f"  wire latch_preset = {preset};",
            f"  initial {state} = {random_start};",
            "  always @* begin",
            f"    if (latch_clear === 1'b1) {state} = 1'b0;",
            f"    else if (latch_preset === 1'b1) {state} = 1'b1;",
            f"    else if (latch_clear !== 1'b0 || latch_preset !== 1'b0) {state} = 1'bx;",
            f"    else if (latch_enable === 1'b1) {state} = latch_data;",
            f"    else if (latch_enable !== 1'b0) {state} = ({state} === latch_data) ? {state} : 1'bx;",
            "  end",
        ]

    if cell.statetables:
        # Integrated clock gates: a latch open while the clock is low, loading enable or test
        if not cell.clock_gate or not cell.clock_gate.startswith("latch_posedge") or not cell.clock_pin:
            raise CheckError(f"{cell.name}: a statetable other than a rising-edge clock gate is not modelled")
        node = cell.statetables[0].args[1].split()[0]
        enables = [name for name, pin in cell.pins.items()
                   if pin.attrs.get("clock_gate_enable_pin") == "true" or pin.attrs.get("clock_gate_test_pin") == "true"]
        lines += [
            f"  reg {node};",
            f"  initial {node} = {random_start};",
            "  always @* begin",
            f"    if ({cell.clock_pin} === 1'b0) {node} = {' | '.join(enables)};",
            f"    else if ({cell.clock_pin} !== 1'b1) {node} = ({node} === ({' | '.join(enables)})) ? {node} : 1'bx;",
            "  end",
        ]

    for output in cell.outputs:
        pin = cell.pins[output]
        function = pin.attrs.get("function") or pin.attrs.get("state_function")
        if function is None:
            lines.append(f"  assign {output} = 1'bx;")
            continue
        value = Expression(function).verilog
        if "three_state" in pin.attrs:
            value = f"({Expression(pin.attrs['three_state']).verilog}) ? 1'bz : {value}"
        lines.append(f"  assign {output} = {value};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def stub_model(name, module):
    """A macro whose outputs are unknown, so that no value leaks into a chain unseen"""
    ports = module["ports"]
    lines = [f"module {name} ({', '.join(escape(port) for port in ports)});"]
    for port, info in ports.items():
        width = len(info["bits"])
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {info['direction']} {vector}{escape(port)};")
        if info["direction"] == "output":
            lines.append(f"  assign {escape(port)} = {{{width}{{1'bx}}}};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


# Netlist graph

class Netlist:
    def __init__(self, data, top, cells):
        if top not in data["modules"]:
            raise CheckError(f"the netlist has no module {top}")
        module = data["modules"][top]
        self.module = module
        self.ports = module["ports"]
        self.instances = module["cells"]
        self.info = cells
        self.driver = {}
        self.loads = {}
        self.drivers = {}
        for port, info in self.ports.items():
            for index, bit in enumerate(info["bits"]):
                if info["direction"] == "input":
                    self.driver[bit] = ("port", port, index)
                    self.drivers[bit] = self.drivers.get(bit, 0) + 1
                else:
                    self.loads.setdefault(bit, []).append(("port", port, index))
        for name, instance in self.instances.items():
            directions = instance.get("port_directions", {})
            for pin, bits in instance["connections"].items():
                direction = directions.get(pin, "input")
                for bit in bits:
                    if direction == "output":
                        self.driver[bit] = ("cell", name, pin)
                        self.drivers[bit] = self.drivers.get(bit, 0) + 1
                    else:
                        self.loads.setdefault(bit, []).append(("cell", name, pin))

    def cell(self, name):
        return self.info.get(self.instances[name]["type"])

    def pin_bit(self, name, pin):
        bits = self.instances[name]["connections"].get(pin, [])
        return bits[0] if bits else None

    def port_bit(self, port, index):
        return self.ports[port]["bits"][index]

    def source(self, bit, through_gates=False):
        """Follow a net back through buffers, inverters and (optionally) clock gates"""
        inverted = False
        gates = []
        for _ in range(10000):
            if bit in ("0", "1", "x", "z") or bit is None:
                return ("constant", str(bit)), inverted, gates
            driver = self.driver.get(bit)
            if driver is None:
                return ("undriven", None), inverted, gates
            if driver[0] == "port":
                return ("port", f"{driver[1]}" + (f"[{driver[2]}]" if len(self.ports[driver[1]]["bits"]) > 1 else "")), inverted, gates
            cell = self.cell(driver[1])
            if cell and cell.follower and driver[2] == cell.follower[1]:
                inverted ^= cell.follower[2]
                bit = self.pin_bit(driver[1], cell.follower[0])
            elif through_gates and cell and cell.clock_gate and cell.clock_pin:
                gates.append(driver[1])
                bit = self.pin_bit(driver[1], cell.clock_pin)
            else:
                return ("cell", f"{driver[1]} ({self.instances[driver[1]]['type']}.{driver[2]})"), inverted, gates
        raise CheckError("a net loops through buffers")

    def scan_loads(self, bit, contended=None):
        """Scan inputs and ports that a net reaches through buffers and inverters"""
        found = []
        pending = [(bit, False)]
        seen = set()
        while pending:
            bit, inverted = pending.pop()
            if bit in seen or bit in ("0", "1", "x", "z"):
                continue
            seen.add(bit)
            if contended is not None and self.drivers.get(bit, 0) > 1:
                contended.add(bit)
            for load in self.loads.get(bit, []):
                if load[0] == "port":
                    found.append(("port", load[1], load[2], inverted))
                    continue
                cell = self.cell(load[1])
                if cell is None:
                    continue
                if cell.scan_flop and load[2] == "SCD":
                    found.append(("flop", load[1], None, inverted))
                elif cell.follower and load[2] == cell.follower[0]:
                    output = self.pin_bit(load[1], cell.follower[1])
                    if output is not None:
                        pending.append((output, inverted ^ cell.follower[2]))
        return found


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverted = False
        self.complete = False
        self.problems = []
        self.clocks = set()


def trace_chain(netlist, index, chains):
    chain = Chain(index)
    bit = netlist.port_bit("scan_in", index)
    inverted = False
    visited = set()
    for _ in range(1000000):
        contended = set()
        loads = netlist.scan_loads(bit, contended)
        if contended:
            where = f"after {chain.flops[-1]}" if chain.flops else "from scan_in"
            chain.problems.append(f"{where}: a net of the chain has {netlist.drivers[contended.pop()]} drivers")
        flops = [load for load in loads if load[0] == "flop"]
        outs = [load for load in loads if load[0] == "port" and load[1] == "scan_out"]
        where = f"after {chain.flops[-1]}" if chain.flops else "from scan_in"
        if len(flops) + len(outs) > 1:
            names = [load[1] for load in flops] + [f"scan_out[{load[2]}]" for load in outs]
            chain.problems.append(f"{where}: the chain branches to {', '.join(names[:4])}")
            return chain
        if outs:
            if outs[0][2] != index:
                chain.problems.append(f"{where}: the chain reaches scan_out[{outs[0][2]}]")
                return chain
            chain.inverted = inverted ^ outs[0][3]
            chain.complete = True
            return chain
        if not flops:
            chain.problems.append(f"{where}: the path reaches no scan input and no scan_out (broken link)")
            return chain
        name, flop_inverted = flops[0][1], flops[0][3]
        if name in visited:
            chain.problems.append(f"the chain loops back to {name}")
            return chain
        visited.add(name)
        if name in chains:
            chain.problems.append(f"{name} is also on chain {chains[name]}")
            return chain
        chains[name] = index
        chain.flops.append(name)
        inverted ^= flop_inverted
        cell = netlist.cell(name)
        outputs = [(pin, flag) for pin, flag in cell.state_outputs.items()
                   if netlist.pin_bit(name, pin) is not None and netlist.scan_loads(netlist.pin_bit(name, pin))]
        if len(outputs) != 1:
            if not outputs:
                chain.problems.append(f"after {name}: its outputs reach no scan input and no scan_out (broken link)")
            else:
                chain.problems.append(f"after {name}: both Q and Q_N feed the chain")
            return chain
        pin, pin_inverted = outputs[0]
        inverted ^= pin_inverted
        bit = netlist.pin_bit(name, pin)
    raise CheckError("chain trace did not end")


def check_structure(netlist, chain_clocks):
    """Trace the chains and check test enables and clocks"""
    failures = []
    scan_flops = [name for name, instance in netlist.instances.items()
                  if netlist.cell(name) and netlist.cell(name).scan_flop]
    gates = [name for name, instance in netlist.instances.items()
             if netlist.cell(name) and netlist.cell(name).clock_gate]
    plain_flops = [name for name, instance in netlist.instances.items()
                   if netlist.cell(name) and netlist.cell(name).ffs and not netlist.cell(name).scan_flop]
    say(f"{len(netlist.instances)} instances, {len(scan_flops)} scan flops, {len(gates)} clock gates, "
        f"{len(plain_flops)} flops without scan")
    if plain_flops:
        say(f"note: flops without scan, not checked: {', '.join(plain_flops[:5])}"
            + (" ..." if len(plain_flops) > 5 else ""))
    if not scan_flops:
        failures.append("the netlist has no scan flops")

    # Test enables
    for kind, names, pin_of in (("scan flop", scan_flops, lambda name: "SCE"),
                                ("clock gate", gates, lambda name: netlist.cell(name).test_pin)):
        wrong = []
        for name in names:
            pin = pin_of(name)
            if pin is None:
                wrong.append(f"{name} (no test pin)")
                continue
            source, inverted, _ = netlist.source(netlist.pin_bit(name, pin))
            if source != ("port", "scan_en") or inverted:
                wrong.append(f"{name}.{pin} from {'inverted ' if inverted else ''}{source[0]} {source[1]}")
        if wrong:
            failures.append(f"{len(wrong)} {kind}s whose test enable is not scan_en: {'; '.join(wrong[:5])}")
            for line in wrong[:20]:
                say(f"  {kind} test enable: {line}")
            if len(wrong) > 20:
                say(f"  and {len(wrong) - 20} more {kind}s")
        else:
            say(f"every {kind} test enable comes from scan_en ({len(names)})")

    # Chains
    chains = {}
    traced = []
    for index in range(len(netlist.ports["scan_in"]["bits"])):
        chain = trace_chain(netlist, index, chains)
        for flop in chain.flops:
            cell = netlist.cell(flop)
            source, inverted, through = netlist.source(netlist.pin_bit(flop, cell.flop_clock), through_gates=True)
            chain.clocks.add(source[1] if source[0] == "port" else f"{source[0]} {source[1]}")
        expected = chain_clocks[index] if index < len(chain_clocks) else None
        if expected and chain.clocks and chain.clocks != {expected}:
            chain.problems.append(f"clocked by {', '.join(sorted(chain.clocks))}, expected {expected}")
        state = "complete" if chain.complete else "INCOMPLETE"
        say(f"chain {index}: {len(chain.flops)} flops, {state}, clock {', '.join(sorted(chain.clocks)) or 'none'}"
            + (", inverting" if chain.inverted else "")
            + (f", {chain.flops[0]} ... {chain.flops[-1]}" if chain.flops else ""))
        for problem in chain.problems:
            say(f"chain {index}: {problem}")
            failures.append(f"chain {index}: {problem}")
        traced.append(chain)

    unchained = [name for name in scan_flops if name not in chains]
    if unchained:
        failures.append(f"{len(unchained)} scan flops are on no chain: {', '.join(unchained[:5])}")
        say(f"{len(unchained)} scan flops are on no chain: {', '.join(unchained[:5])}"
            + (" ..." if len(unchained) > 5 else ""))
    return traced, failures


# Simulation

def dut_instance(netlist, top):
    """Instance of the top with the bench's ports and every other input at 0"""
    lines = [f"  {escape(top)} dut ("]
    connections = []
    for port, info in netlist.ports.items():
        width = len(info["bits"])
        if port in BENCH_PORTS:
            connections.append(f"    .{escape(port)}({port})")
        elif info["direction"] == "input":
            connections.append(f"    .{escape(port)}({width}'d0)")
        else:
            connections.append(f"    .{escape(port)}()")
    lines.append(",\n".join(connections))
    lines.append("  );")
    return "\n".join(lines) + "\n"


def simulate(netlist_path, netlist, top, cells, macro_modules, chains_count, cycles, patterns, seed, build, timeout):
    models = build / "cell_models.v"
    used = sorted({instance["type"] for instance in netlist.instances.values()})
    with open(models, "w") as out:
        out.write("// Cell models generated from Liberty for the scan shift bench\n\n")
        for name in used:
            if name in cells:
                out.write(verilog_model(cells[name]) + "\n")
            elif name in macro_modules:
                out.write(stub_model(name, macro_modules[name]) + "\n")
            else:
                raise CheckError(f"no model for cell {name}")
    say(f"wrote models of {len(used)} cell types to {models}")
    (build / "scan_shift_dut.svh").write_text(dut_instance(netlist, top))
    with open(build / "pattern.hex", "w") as out:
        for cycle in range(cycles):
            word = 0
            for chain in range(chains_count):
                word |= patterns[chain][cycle] << chain
            out.write(f"{word:x}\n")

    vvp = build / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-o", str(vvp), "-s", BENCH_TOP, "-I", str(build),
               f"-P{BENCH_TOP}.CHAINS={chains_count}", f"-P{BENCH_TOP}.CYCLES={cycles}", f"-P{BENCH_TOP}.SEED={seed}",
               str(BENCH), str(models), str(netlist_path)]
    say("compiling with Icarus")
    if run_tool(command, build / "compile.log") != 0 or not vvp.is_file():
        raise CheckError(f"Icarus could not compile: {' / '.join(log_errors(build / 'compile.log'))}")
    if shutil.which("vvp") is None:
        raise CheckError("vvp is not installed")
    say(f"simulating {cycles} shift cycles (log {build / 'sim.log'})")
    samples = {}
    done = False
    start = time.monotonic()
    with open(build / "sim.log", "w") as log:
        process = subprocess.Popen(["vvp", "-n", str(vvp), f"+pattern={build / 'pattern.hex'}"], cwd=build,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith("S "):
                    _, cycle, bits = line.split()
                    samples[int(cycle)] = bits
                elif line.startswith("SCAN"):
                    print(f"[sim] {line.rstrip()}", flush=True)
                    done |= line.startswith("SCAN DONE")
                if time.monotonic() - start > timeout:
                    process.kill()
                    raise CheckError(f"the simulation ran longer than {timeout} s")
        finally:
            status = process.wait()
    say(f"simulation took {time.monotonic() - start:.0f} s")
    if status != 0 or not done or len(samples) != cycles:
        raise CheckError(f"the simulation did not finish (status {status}, {len(samples)} of {cycles} cycles)")
    # Chain i is bit i of each sample, printed most significant first
    return [[samples[cycle][chains_count - 1 - chain] for cycle in range(cycles)] for chain in range(chains_count)]


def judge_chain(chain, length, pattern, output, pattern_bits):
    """Compare one scan_out with its pattern, and say what went wrong"""
    problems = []
    unknown = [cycle for cycle, bit in enumerate(output) if bit not in "01"]
    if unknown:
        problems.append(f"{len(unknown)} unknown bits, first at shift cycle {unknown[0]} "
                        f"({output[unknown[0]]})")
    expected = [str(bit ^ chain.inverted) for bit in pattern]
    if length is None:
        window = 0
        wrong = [0]
    else:
        window = min(pattern_bits, len(output) - length)
        wrong = [bit for bit in range(window) if output[length + bit] != expected[bit]]
    if wrong:
        # Where the pattern does come out, if it comes out whole
        found = [delay for delay in range(len(output) - 32 + 1)
                 if all(output[delay + bit] == expected[bit] for bit in range(min(pattern_bits, len(output) - delay)))]
        if found and length is not None:
            kind = "lost" if found[0] < length else "added"
            problems.append(f"the pattern comes out after {found[0]} cycles instead of {length}: "
                            f"{abs(length - found[0])} bits {kind}")
        elif found:
            problems.append(f"the pattern comes out after {found[0]} cycles, but the chain could not be traced")
        elif length is not None:
            known = [bit for bit in wrong if output[length + bit] in "01"]
            if known:
                problems.append(f"{len(known)} of {window} pattern bits wrong after {length} cycles, "
                                f"first at pattern bit {known[0]} (lost, repeated or corrupted bits)")
        else:
            problems.append("the pattern does not come out at any latency")
    return problems, window


def main():
    parser = argparse.ArgumentParser(usage=argparse.SUPPRESS, description=HELP,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", nargs="?", default=DEFAULT_NETLIST, help="netlist (default: the final netlist)")
    parser.add_argument("--top", default="galago_ivtc", help="top module (default galago_ivtc)")
    parser.add_argument("--liberty", help=f"cell Liberty (default $PDK_ROOT/{LIBERTY})")
    parser.add_argument("--macro-models", nargs="*", metavar="FILE",
                        help=f"Verilog files that declare the macros' ports (default the kit's SRAM models)")
    parser.add_argument("--lengths", help="expected chain lengths from the flow's report, comma separated")
    parser.add_argument("--chain-clocks", help="clock port of each chain, comma separated "
                                               "(default core_clk for all but the last, ring_clk for the last)")
    parser.add_argument("--pattern-bits", type=int, default=64, metavar="P",
                        help="pattern bits that must come out of each chain (default 64)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the pattern and of the random start (default 1)")
    parser.add_argument("--timeout", type=int, default=3600, metavar="S", help="simulation time limit in seconds")
    parser.add_argument("--build", default=str(ROOT / "build" / "checks" / "scan_shift"), metavar="DIR",
                        help="build folder (default build/checks/scan_shift)")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"), help="kit root (default $PDK_ROOT)")
    args = parser.parse_args()

    failures = []
    try:
        if not args.pdk_root and not (args.liberty and args.macro_models is not None):
            raise CheckError("PDK_ROOT is not set and --pdk-root was not given")
        liberty = Path(args.liberty or Path(args.pdk_root) / LIBERTY)
        macro_models = [Path(path) for path in args.macro_models] if args.macro_models is not None else \
            [Path(args.pdk_root) / SRAM_MODELS / f"{macro}.v" for macro in SRAM_MACROS]
        netlist_path = Path(args.netlist)
        if not netlist_path.is_absolute() and not netlist_path.exists():
            netlist_path = ROOT / netlist_path
        for path in [netlist_path, liberty, BENCH] + macro_models:
            if not path.is_file():
                raise CheckError(f"{path} is missing")
        build = Path(args.build).resolve()
        build.mkdir(parents=True, exist_ok=True)
        say(f"netlist {netlist_path}, top {args.top}")

        # Netlist as JSON
        netlist_json = build / "netlist.json"
        script = (f"read_liberty -lib {liberty}; "
                  + "".join(f"read_verilog -lib {path}; " for path in macro_models)
                  + f"read_verilog {netlist_path}; hierarchy -check -top {args.top}; "
                  f"setattr -set keep 1 {args.top}/c:*; opt_clean; write_json {netlist_json}")
        say("reading the netlist with Yosys")
        if run_tool(["yosys", "-q", "-p", script], build / "yosys.log") != 0:
            raise CheckError(f"Yosys could not read the netlist: {' / '.join(log_errors(build / 'yosys.log'))}")
        data = json.loads(netlist_json.read_text())
        top_module = data["modules"].get(args.top)
        if top_module is None:
            raise CheckError(f"the netlist has no module {args.top}")
        used = {instance["type"] for instance in top_module["cells"].values()}
        say(f"reading {len(used)} cell types from {liberty.name}")
        cells = {name: CellInfo(group) for name, group in read_liberty_cells(liberty, used).items()}
        macro_modules = {name: module for name, module in data["modules"].items()
                         if name in used and name not in cells}
        netlist = Netlist(data, args.top, cells)
        for port in ("scan_in", "scan_out", "scan_en", "scan_mode"):
            if port not in netlist.ports:
                raise CheckError(f"the netlist has no port {port}")
        chains_count = len(netlist.ports["scan_in"]["bits"])
        if len(netlist.ports["scan_out"]["bits"]) != chains_count:
            raise CheckError("scan_in and scan_out differ in width")
        chain_clocks = (args.chain_clocks.split(",") if args.chain_clocks
                        else ["core_clk"] * (chains_count - 1) + ["ring_clk"])

        # Structure
        chains, structure_failures = check_structure(netlist, chain_clocks)
        failures += structure_failures
        lengths = [len(chain.flops) if chain.complete else None for chain in chains]
        if args.lengths:
            expected = [int(value) for value in args.lengths.split(",")]
            if len(expected) != chains_count:
                failures.append(f"--lengths gives {len(expected)} chains, the netlist has {chains_count}")
            for index, (traced, wanted) in enumerate(zip(lengths, expected)):
                if traced != wanted:
                    failures.append(f"chain {index}: traced length {traced}, the flow's report gives {wanted}")
                    say(f"chain {index}: traced length {traced}, the flow's report gives {wanted}")
                lengths[index] = wanted

        # Shift
        longest = max([length or len(chain.flops) for length, chain in zip(lengths, chains)] + [1])
        pattern_bits = args.pattern_bits
        cycles = longest + pattern_bits
        generator = random.Random(args.seed)
        patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chains_count)]
        outputs = simulate(netlist_path, netlist, args.top, cells, macro_modules, chains_count, cycles,
                           patterns, args.seed, build, args.timeout)
        for chain, length, pattern, output in zip(chains, lengths, patterns, outputs):
            problems, window = judge_chain(chain, length, pattern, output, pattern_bits)
            if problems:
                for problem in problems:
                    say(f"chain {chain.index}: FAIL: {problem}")
                    failures.append(f"chain {chain.index}: {problem}")
            else:
                say(f"chain {chain.index}: length {length}, {window} pattern bits out after {length} cycles"
                    + (", inverted" if chain.inverted else "") + ": PASS")
        say("chain lengths: " + ", ".join(f"{index}: {length if length is not None else '?'}"
                                          for index, length in enumerate(lengths)))
    except (CheckError, OSError, ValueError, KeyError) as error:
        failures.append(str(error))
        say(f"FAIL: {error}")

    if failures:
        say(f"{len(failures)} failures")
    print(f"SCAN SHIFT {'FAIL' if failures else 'PASS'}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
