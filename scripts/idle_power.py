#!/usr/bin/env python3
# Idle power check of galago_ivtc

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CellInfo, Expression, log_errors, read_liberty_cells  # noqa: E402
from fourstate import sram_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
WRAPPER = ROOT / "tests" / "idle_power_tb.sv"
WRAPPER_TOP = "idle_power_tb"
SAIF_SCOPE = "idle_power_tb/bench/dut/gates"
RESULTS = "build/flow/results/sky130hd/galago_ivtc/base"
DEFAULT_NETLIST = f"{RESULTS}/6_final.v"
LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SRAM_DIR = "sky130A/libs.ref/sky130_sram_macros"
SRAM_MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
SDC = ROOT / "constraints" / "func.sdc"
WINDOWS = ["load", "idle"]
MARKS = ["load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns"]
STANDARD_GROUPS = ["Sequential", "Combinational", "Clock"]
RATIO_LIMIT = 0.15
COVERAGE_LIMIT = 0.95
THREADS = 3

HELP = """\
Idle power of galago_ivtc against its full-load power, from the workload run.

usage: scripts/idle_power.py [NETLIST] [options]

NETLIST defaults to the final netlist,
  %s
and its parasitics to the SPEF beside it with the same name.

The workload run (+test=workload) marks a load window, while fields stream,
and an idle window, with no field, by its lines FIGURE load_start_ns,
load_end_ns, idle_start_ns and idle_end_ns. The RTL bench is run first to read
those times, unless --windows gives them in a file of 'NAME NS' lines. The
netlist is then simulated with the same bench in Verilator, inside
tests/idle_power_tb.sv, with two-state cell models generated from the typical
Liberty and the kit's SRAM models. Each window is cut into three parts, which
three simulations trace at once as SAIF, and the parts are added up into one
SAIF for each window. OpenSTA reads each SAIF with the netlist, the typical
Liberty, the SRAM Liberty, constraints/func.sdc with propagated clocks and the
SPEF, and reports internal, switching and leakage power.

The check passes when the standard-cell power of the idle window is at most
15%% of that of the load window (SRAM macros are reported apart and not
counted), the netlist run ends with BENCH PASS, and at least 95%% of the
netlist's pins get their activity from each SAIF. A missing tool or file, a
failed build or run, or a report that cannot be read fails. --no-spef runs
without parasitics for development and can never pass.

The last line is IDLE POWER PASS or IDLE POWER FAIL; the exit status is 0 only
on PASS.

examples:
  scripts/idle_power.py
  scripts/idle_power.py %s/1_2_yosys.v --no-spef
  scripts/idle_power.py --windows tests/cases/idle_power_idle_on_load.txt     must FAIL
""" % (DEFAULT_NETLIST, RESULTS)

DRIVER = r"""// Simulation driver with one SAIF file for each power window

#include <cstdio>
#include <cstring>
#include <memory>
#include <string>
#include <utility>
#include <vector>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vidle_power_tb.h"
#include "Vidle_power_tb__Dpi.h"

namespace {
const char* const window_names[] = {"load", "idle"};
std::vector<std::pair<int, int>> requests;
}  // namespace

void power_window(int window, int active) { requests.emplace_back(window, active); }

svBit idle_power_pass(svBit value) { return value; }

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->traceEverOn(true);
    context->threads(1);
    context->commandArgs(argc, argv);
    const char* const prefix_arg = context->commandArgsPlusMatch("saif_prefix=");
    if (!prefix_arg[0]) {
        std::printf("POWER WINDOW ERROR no +saif_prefix\n");
        return 2;
    }
    const std::string prefix = prefix_arg + std::strlen("+saif_prefix=");
    const std::unique_ptr<Vidle_power_tb> top{new Vidle_power_tb{context.get(), ""}};

    // Verilator counts a toggle for every bit that is high when a file opens. A second
    // file that holds only the opening dump gives those toggles, to be taken off later.
    VerilatedSaifC activity[2];
    VerilatedSaifC opening[2];
    for (int window = 0; window < 2; ++window) {
        top->trace(&activity[window], 99);
        top->trace(&opening[window], 99);
    }
    bool open[2] = {false, false};
    bool done[2] = {false, false};

    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        for (const auto& request : requests) {
            const int window = request.first;
            const std::string name = prefix + window_names[window];
            if (request.second && !open[window] && !done[window]) {
                activity[window].open((name + ".saif").c_str());
                opening[window].open((name + "_opening.saif").c_str());
                opening[window].dump(now);
                opening[window].close();
                open[window] = true;
                std::printf("POWER WINDOW %s open %llu\n", window_names[window], (unsigned long long)now);
            } else if (!request.second && open[window]) {
                activity[window].dump(now);
                activity[window].close();
                open[window] = false;
                done[window] = true;
                std::printf("POWER WINDOW %s closed %llu\n", window_names[window], (unsigned long long)now);
            }
            std::fflush(stdout);
        }
        requests.clear();
        for (int window = 0; window < 2; ++window) {
            if (open[window]) activity[window].dump(now);
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    top->final();
    for (int window = 0; window < 2; ++window) {
        if (open[window]) {
            std::printf("POWER WINDOW %s still open at %llu\n", window_names[window],
                        (unsigned long long)context->time());
            activity[window].close();
        }
    }
    std::fflush(stdout);
    return context->gotFinish() ? 0 : 3;
}
"""

POWER_SCRIPT = """\
read_liberty {liberty}
{macro_liberty}
read_verilog {netlist}
link_design {top}
read_sdc {sdc}
set_propagated_clock [all_clocks]
{parasitics}
read_saif -scope {scope} {saif}
puts "ACTIVITY ANNOTATION BEGIN"
report_activity_annotation
puts "ACTIVITY ANNOTATION END"
report_power -format json -digits 6 > {report}
puts "POWER REPORT WRITTEN"
"""

# Names that OpenSTA's SAIF reader takes as a plain identifier
SAIF_IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\]\\.]*")
SAIF_NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
SAIF_INSTANCE = re.compile(r"^(\s*)\(INSTANCE (\S+)$")
SAIF_DURATION = re.compile(r"^\(DURATION \d+\)$")

INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "endmodule"}


def say(message):
    print(f"idle_power: {message}", flush=True)


class CheckError(Exception):
    pass


def run_tool(command, log_path, cwd=None, timeout=None):
    if shutil.which(command[0]) is None:
        raise CheckError(f"{command[0]} is not installed")
    with open(log_path, "w") as log:
        log.write(" ".join(str(part) for part in command) + "\n")
        log.flush()
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran longer than {timeout} s (log {log_path})")


def resolve(path):
    path = Path(path)
    if path.is_absolute() or path.exists():
        return path.resolve()
    return ROOT / path


def bench_settings():
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    workload = [entry for entry in bench["plusargs"] if "+test=workload" in entry.split()]
    if len(workload) != 1:
        raise CheckError("design.json has no single +test=workload run")
    return {
        "top": design["top"],
        "rtl": [ROOT / name for name in design["files"]],
        "bench_top": bench["top"],
        "bench": [ROOT / name for name in bench["files"]],
        "plusargs": workload[0].split() + [f"+period_ns={design['clocks'][0]['period_ns']}"],
    }


# Cell models

def cell_types(text):
    return {match.group(1) for match in INSTANCE_LINE.finditer(text)} - KEYWORDS


def cell_model(cell):
    """Two-state Verilog model of one Liberty cell for Verilator"""
    ports = cell.inputs + cell.outputs
    lines = [f"module {cell.name} ({', '.join(ports)});" if ports else f"module {cell.name};"]
    lines += [f"  input {name};" for name in cell.inputs]
    lines += [f"  output {name};" for name in cell.outputs]
    # Trace the pins alone, since every traced internal node costs simulation time
    lines.append("  /*verilator tracing_off*/")

    for ff in cell.ffs:
        state = ff.args[0]
        inverse = ff.args[1] if len(ff.args) > 1 else f"{state}_inverse"
        clear = Expression(ff.attrs["clear"]).verilog if "clear" in ff.attrs else None
        preset = Expression(ff.attrs["preset"]).verilog if "preset" in ff.attrs else None
        both = {"L": "1'b0", "H": "1'b1"}
        both_state = both.get(ff.attrs.get("clear_preset_var1"), "1'b0")
        both_inverse = both.get(ff.attrs.get("clear_preset_var2"), "1'b1")
        edges = ["posedge ff_clock"]
        lines += [
            f"  reg {state}, {inverse};",
            f"  wire ff_clock = {Expression(ff.attrs['clocked_on']).verilog};",
            f"  wire ff_data = {Expression(ff.attrs['next_state']).verilog};",
        ]
        if clear:
            lines.append(f"  wire ff_clear = {clear};")
            edges.append("posedge ff_clear")
        if preset:
            lines.append(f"  wire ff_preset = {preset};")
            edges.append("posedge ff_preset")
        lines.append(f"  always @({' or '.join(edges)}) begin")
        branch = "if"
        if clear and preset:
            lines.append(f"    if (ff_clear && ff_preset) begin {state} <= {both_state}; {inverse} <= {both_inverse}; end")
            branch = "else if"
        if clear:
            lines.append(f"    {branch} (ff_clear) begin {state} <= 1'b0; {inverse} <= 1'b1; end")
            branch = "else if"
        if preset:
            lines.append(f"    {branch} (ff_preset) begin {state} <= 1'b1; {inverse} <= 1'b0; end")
        lines.append(f"    {'else ' if clear or preset else ''}begin {state} <= ff_data; {inverse} <= ~ff_data; end")
        lines.append("  end")
        if clear and preset:
            # Releasing one of clear and preset leaves the other in force
            lines += [
                "  always @(negedge ff_clear or negedge ff_preset) begin",
                f"    if (ff_clear) begin {state} <= 1'b0; {inverse} <= 1'b1; end",
                f"    else if (ff_preset) begin {state} <= 1'b1; {inverse} <= 1'b0; end",
                "  end",
            ]

    for latch in cell.latches:
        state = latch.args[0]
        inverse = latch.args[1] if len(latch.args) > 1 else f"{state}_inverse"
        lines += [
            f"  reg {state};",
            f"  wire {inverse} = ~{state};",
            "  always_latch begin",
        ]
        branch = "if"
        if "clear" in latch.attrs:
            lines.append(f"    if ({Expression(latch.attrs['clear']).verilog}) {state} = 1'b0;")
            branch = "else if"
        if "preset" in latch.attrs:
            lines.append(f"    {branch} ({Expression(latch.attrs['preset']).verilog}) {state} = 1'b1;")
            branch = "else if"
        lines.append(f"    {branch} ({Expression(latch.attrs['enable']).verilog}) "
                     f"{state} = {Expression(latch.attrs['data_in']).verilog};")
        lines.append("  end")

    if cell.statetables:
        # Clock gate latch, open while the clock is low
        if not cell.clock_gate or not cell.clock_gate.startswith("latch_posedge") or not cell.clock_pin:
            raise CheckError(f"{cell.name}: a statetable other than a rising-edge clock gate is not modelled")
        node = cell.statetables[0].args[1].split()[0]
        enables = [name for name, pin in cell.pins.items()
                   if pin.attrs.get("clock_gate_enable_pin") == "true" or pin.attrs.get("clock_gate_test_pin") == "true"]
        lines += [
            f"  reg {node};",
            "  always_latch begin",
            f"    if (!{cell.clock_pin}) {node} = {' | '.join(enables)};",
            "  end",
        ]

    for output in cell.outputs:
        pin = cell.pins[output]
        if "three_state" in pin.attrs:
            raise CheckError(f"{cell.name}: three-state outputs are not modelled")
        function = pin.attrs.get("function") or pin.attrs.get("state_function")
        if function is None:
            raise CheckError(f"{cell.name}.{output} has no function in the Liberty")
        lines.append(f"  assign {output} = {Expression(function).verilog};")
    lines += ["  /*verilator tracing_on*/", "endmodule"]
    return "\n".join(lines) + "\n"


def physical_only(name, text):
    """True when no instance of the cell connects a pin, as for taps and fills"""
    instances = len(re.findall(rf"^\s*{name}\s+\S+\s*\(", text, re.M))
    empty = len(re.findall(rf"^\s*{name}\s+\S+\s*\(\s*\)\s*;", text, re.M))
    return instances == empty


def write_cell_models(liberty, names, netlist_text, path):
    cells = read_liberty_cells(liberty, names)
    missing = sorted(set(names) - set(cells))
    physical = [name for name in missing if physical_only(name, netlist_text)]
    unknown = [name for name in missing if name not in physical]
    if unknown:
        raise CheckError(f"no Liberty cell for {', '.join(unknown[:5])}")
    with open(path, "w") as out:
        out.write("// Two-state cell models generated from the typical Liberty\n\n")
        for name in sorted(cells):
            out.write(cell_model(CellInfo(cells[name])) + "\n")
        for name in physical:
            out.write(f"module {name};\nendmodule\n\n")
    return path, physical


def quiet_sram_models(kit, build):
    """The kit's SRAM models without messages, and with the array left out of the trace"""
    models = sram_models(kit, build)
    for path in models:
        text = path.read_text()
        # Drop the unknown that each output takes 1 ns after every clock. Two-state simulation
        # makes it a 0, which would toggle the read data and its logic on every cycle.
        text, count = re.subn(r"^\s*#\(T_HOLD\) dout[01] = \d+'bx;\n", "", text, flags=re.M)
        if count != 2:
            raise CheckError(f"the kit model {path.name} no longer sets its outputs unknown as expected")
        declaration = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
        if not declaration:
            raise CheckError(f"the kit model {path.name} no longer declares its array as expected")
        text = text.replace(declaration.group(0),
                            "/*verilator tracing_off*/\n" + declaration.group(0) + "/*verilator tracing_on*/\n")
        path.write_text(text)
    return models


# Simulation

VERILATOR_FLAGS = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--build-jobs", str(THREADS), "--verilate-jobs", str(THREADS)]


def verilate(label, command, sources, binary, build):
    """Build with Verilator, unless the same command already built the same sources"""
    digest = hashlib.sha256()
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout \
        if shutil.which("verilator") else ""
    digest.update((version + "\0".join(str(part) for part in command)).encode())
    for path in sources:
        digest.update(Path(path).read_bytes())
    stamp = build / "build.stamp"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        say(f"{label}: the Verilator build is up to date ({binary})")
        return
    stamp.unlink(missing_ok=True)
    say(f"{label}: building with Verilator (log {build / 'build.log'})")
    start = time.monotonic()
    if run_tool(command, build / "build.log") != 0 or not binary.is_file():
        raise CheckError(f"{label}: Verilator could not build the bench: {' / '.join(log_errors(build / 'build.log'))}")
    stamp.write_text(digest.hexdigest())
    say(f"{label}: build took {time.monotonic() - start:.0f} s")


def run_simulation(label, command, log_path, timeout, echo):
    """Run a simulation from the project root and return its printed lines"""
    say(f"{label}: simulating (log {log_path})")
    start = time.monotonic()
    lines = []
    with open(log_path, "w") as log:
        log.write(" ".join(str(part) for part in command) + "\n")
        process = subprocess.Popen([str(part) for part in command], cwd=ROOT, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        # Kill a silent hang too, not only one that still prints
        limit = threading.Timer(timeout, process.kill)
        limit.start()
        try:
            for line in process.stdout:
                log.write(line)
                line = line.rstrip()
                lines.append(line)
                if line.startswith(echo):
                    print(f"[{label}] {line}", flush=True)
        finally:
            status = process.wait()
            limit.cancel()
    elapsed = time.monotonic() - start
    say(f"{label}: simulation took {elapsed:.0f} s")
    if elapsed >= timeout:
        raise CheckError(f"{label}: the simulation ran longer than {timeout} s")
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise CheckError(f"{label}: the bench did not pass (status {status}): "
                         f"{' / '.join([line for line in lines if 'ERROR' in line or 'FAIL' in line][:3])}")
    if status != 0:
        raise CheckError(f"{label}: the simulation exited with status {status}")
    return lines


def figure_marks(lines):
    marks = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "FIGURE" and fields[1] in MARKS:
            marks[fields[1]] = float(fields[2])
    return marks


def rtl_windows(settings, cells_path, srams, build, timeout):
    """Run the RTL bench once to read the times of its marks"""
    build.mkdir(parents=True, exist_ok=True)
    binary = build / "rtl_sim"
    sources = settings["bench"] + settings["rtl"] + [cells_path] + srams
    command = (["verilator", "--binary", *VERILATOR_FLAGS, "--top-module", settings["bench_top"],
                "--Mdir", str(build / "obj"), "-o", str(binary)] + [str(path) for path in sources])
    verilate("rtl", command, sources, binary, build)
    lines = run_simulation("rtl", [binary] + settings["plusargs"], build / "sim.log", timeout, ("FIGURE", "BENCH"))
    marks = figure_marks(lines)
    missing = [name for name in MARKS if name not in marks]
    if missing:
        raise CheckError(f"rtl: the workload run printed no FIGURE {', '.join(missing)}")
    return marks


def read_windows(path):
    marks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2 or fields[0] not in MARKS:
            raise CheckError(f"{path}:{number}: expected one of {', '.join(MARKS)} and a time in ns")
        marks[fields[0]] = float(fields[1])
    missing = [name for name in MARKS if name not in marks]
    if missing:
        raise CheckError(f"{path} gives no {', '.join(missing)}")
    return marks


def check_windows(marks):
    for window in WINDOWS:
        start, end = marks[f"{window}_start_ns"], marks[f"{window}_end_ns"]
        if not 0 < start < end:
            raise CheckError(f"the {window} window {start} to {end} ns is empty or starts at time 0")


def split_windows(marks, parts):
    """Cut each window into consecutive parts, one for each simulation"""
    pieces = [{} for _ in range(parts)]
    for window in WINDOWS:
        start, end = marks[f"{window}_start_ns"], marks[f"{window}_end_ns"]
        bounds = [round(start + (end - start) * index / parts, 3) for index in range(parts)] + [end]
        for index in range(parts):
            pieces[index][f"{window}_start_ns"] = bounds[index]
            pieces[index][f"{window}_end_ns"] = bounds[index + 1]
    return pieces


def shim_netlist(netlist_text, top, path):
    """Copy the netlist with its top renamed, under a top of the old name that passes every input on"""
    header = re.search(rf"^module\s+{top}\s*\(", netlist_text, re.M)
    if not header:
        raise CheckError(f"the netlist has no module {top} with a port list")
    body = netlist_text[header.end():netlist_text.index("endmodule", header.end())]
    ports = re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_$]*)\s*;", body, re.M)
    if not ports:
        raise CheckError(f"cannot read the port declarations of {top}")

    # Pass the inputs through a DPI call, which Verilator cannot fold away. A bench
    # process that writes a traced net directly, as the clock loops do through the
    # clock tree, makes Verilator 5.046 stop with an internal error in V3Localize.
    lines = [f"module {top} ({', '.join(port[3] for port in ports)});",
             "  import \"DPI-C\" function bit idle_power_pass(input bit value);"]
    connections = []
    for direction, left, right, name in ports:
        vector = f"[{left}:{right}] " if left else ""
        lines.append(f"  {direction} {vector}{name};")
        if direction == "output":
            connections.append(f".{name}({name})")
            continue
        lines.append(f"  wire {vector}{name}_gates;")
        if left:
            for bit in range(min(int(left), int(right)), max(int(left), int(right)) + 1):
                lines.append(f"  assign {name}_gates[{bit}] = idle_power_pass({name}[{bit}]);")
        else:
            lines.append(f"  assign {name}_gates = idle_power_pass({name});")
        connections.append(f".{name}({name}_gates)")
    lines += [f"  {top}_gates gates ({', '.join(connections)});", "endmodule"]
    renamed = netlist_text[:header.start()] + f"module {top}_gates (" + netlist_text[header.end():]
    path.write_text(renamed + "\n" + "\n".join(lines) + "\n")
    return path


def netlist_simulation(settings, netlist, cells_path, srams, marks, build, timeout):
    build.mkdir(parents=True, exist_ok=True)
    netlist = shim_netlist(netlist.read_text(), settings["top"], build / "netlist_shim.v")
    driver = build / "driver.cpp"
    driver.write_text(DRIVER)
    # Trace the design alone. The bench holds a 1M-word scenario, and tracing off by file
    # would also drop every instance declared in that file.
    config = build / "trace.vlt"
    config.write_text("`verilator_config\n"
                      f'tracing_off -scope "{WRAPPER_TOP}.*"\n'
                      f'tracing_on -scope "{SAIF_SCOPE.replace("/", ".")}.*"\n')
    binary = build / "netlist_sim"
    sources = [config, WRAPPER] + settings["bench"] + [netlist, cells_path] + srams + [driver]
    # Large functions split and cold code unoptimised, or GCC takes over 15 minutes on the trace setup
    command = (["verilator", "--cc", "--exe", "--build", *VERILATOR_FLAGS, "--trace-saif", "--trace-underscore",
                "--top-module", WRAPPER_TOP, "--Mdir", str(build / "obj"), "-o", str(binary),
                "--output-split-cfuncs", "2000", "--output-split-ctrace", "2000",
                "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O3"] + [str(path) for path in sources])
    verilate("netlist", command, sources, binary, build)

    # Tracing costs far more than the simulation, so each of THREADS runs traces its own
    # part of both windows and the parts are added up afterwards.
    pieces = split_windows(marks, THREADS)
    runs = []
    for index, piece in enumerate(pieces):
        folder = build / f"part{index}"
        folder.mkdir(exist_ok=True)
        for window in WINDOWS:
            for suffix in ("", "_opening"):
                (folder / f"{window}{suffix}.saif").unlink(missing_ok=True)
        plusargs = [f"+{name}={piece[name]:.3f}" for name in MARKS] + [f"+saif_prefix={folder}/"]
        # The bench must get +period_ns last
        runs.append((f"netlist part {index}", [binary] + plusargs + settings["plusargs"], folder / "sim.log"))
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        jobs = [pool.submit(run_simulation, label, run, log, timeout, ("FIGURE", "BENCH", "POWER", "power"))
                for label, run, log in runs]
        outputs = [job.result() for job in jobs]

    parts = {window: [] for window in WINDOWS}
    for index, (piece, lines) in enumerate(zip(pieces, outputs)):
        spans = {}
        for line in lines:
            fields = line.split()
            if line.startswith("POWER WINDOW") and len(fields) == 5 and fields[2] in WINDOWS:
                spans.setdefault(fields[2], {})[fields[3]] = int(fields[4])
        for window in WINDOWS:
            span = spans.get(window, {})
            if "open" not in span or "closed" not in span:
                raise CheckError(f"netlist part {index}: the {window} window was not both opened and closed")
            for edge, name in (("open", f"{window}_start_ns"), ("closed", f"{window}_end_ns")):
                if abs(span[edge] - round(piece[name] * 1000)) > 1:
                    raise CheckError(f"netlist part {index}: the {window} window {edge} at {span[edge]} ps, "
                                     f"not {piece[name]} ns")
            folder = build / f"part{index}"
            parts[window].append((folder / f"{window}.saif", folder / f"{window}_opening.saif", span))
    return parts, figure_marks(outputs[0])


# Activity

def saif_name(name):
    """Quote a name that OpenSTA's SAIF reader would split, with its own escape for '/'"""
    if SAIF_IDENTIFIER.fullmatch(name):
        return name
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"').replace("/", "\\\\/") + '"'


def window_saif(parts, output):
    """Add up the parts of a window into one SAIF, each without the toggles of its opening"""
    durations = [span["closed"] - span["open"] for _, _, span in parts]
    duration = sum(durations)
    files = [open(path) for raw, opening, _ in parts for path in (raw, opening)]
    first = parts[0][0].name
    nets = 0
    dropped = 0
    try:
        with open(output, "w") as out:
            for number, lines in enumerate(zip(*files), 1):
                lines = [line.rstrip("\n") for line in lines]
                matches = [SAIF_NET.match(line) for line in lines]
                if any(matches):
                    if not all(matches) or len({match.group(2) for match in matches}) != 1:
                        raise CheckError(f"{first}:{number}: the parts name different nets here")
                    indent, name = matches[0].group(1), matches[0].group(2)
                    if not SAIF_IDENTIFIER.fullmatch(name):
                        dropped += 1
                        continue
                    toggles = sum(int(activity.group(5)) - int(opening.group(5))
                                  for activity, opening in zip(matches[0::2], matches[1::2]))
                    high = sum(int(activity.group(4)) for activity in matches[0::2])
                    if toggles < 0 or high > duration:
                        raise CheckError(f"{first}:{number}: {name} has {toggles} toggles and {high} ps high "
                                         f"in {duration} ps")
                    out.write(f"{indent}({name} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) "
                              f"(TC {toggles}))\n")
                    nets += 1
                    continue
                if all(SAIF_DURATION.match(line) for line in lines):
                    out.write(f"(DURATION {duration})\n")
                    continue
                if len(set(lines)) != 1:
                    raise CheckError(f"{first}:{number}: the parts differ outside their nets")
                line = lines[0]
                instance = SAIF_INSTANCE.match(line)
                if instance and not SAIF_IDENTIFIER.fullmatch(instance.group(2)):
                    out.write(f"{instance.group(1)}(INSTANCE {saif_name(instance.group(2))} instance\n")
                    continue
                out.write(line + "\n")
            if any(handle.readline() for handle in files):
                raise CheckError(f"the SAIF files of {first} differ in length")
    finally:
        for handle in files:
            handle.close()
    if nets == 0:
        raise CheckError(f"{first} has no nets")
    return nets, dropped


# Power

def run_power(window, netlist, top, liberty, macro_liberty, spef, saif, build, timeout):
    report = build / f"power_{window}.json"
    report.unlink(missing_ok=True)
    script = build / f"power_{window}.tcl"
    script.write_text(POWER_SCRIPT.format(
        liberty=liberty, macro_liberty="\n".join(f"read_liberty {path}" for path in macro_liberty),
        netlist=netlist, top=top, sdc=SDC, parasitics=f"read_spef {spef}" if spef else "",
        scope=SAIF_SCOPE, saif=saif, report=report))
    log = build / f"power_{window}.log"
    # OpenSTA does not stop on a Tcl error in a script, so every step is confirmed from the log
    status = run_tool(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)], log, cwd=ROOT,
                      timeout=timeout)
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines()[1:] if re.match(r"\s*(Error|\[ERROR)", line)]
    if status != 0 or errors or "POWER REPORT WRITTEN" not in text or not report.is_file():
        raise CheckError(f"power {window}: OpenSTA failed (status {status}): "
                         f"{' / '.join((errors or text.splitlines()[-3:])[:3])}")
    warnings = {}
    for line in text.splitlines():
        match = re.match(r"Warning (\d+): (.*)", line)
        if match:
            warnings.setdefault(match.group(1), [0, match.group(2)])[0] += 1
    for number, (count, example) in sorted(warnings.items()):
        say(f"power {window}: {count} OpenSTA warnings {number}, as: {example[:150]}")
    return parse_annotation(window, text), parse_power(window, report)


def parse_annotation(window, text):
    section = re.search(r"ACTIVITY ANNOTATION BEGIN\n(.*?)ACTIVITY ANNOTATION END", text, re.S)
    if not section:
        raise CheckError(f"power {window}: no activity annotation report")
    counts = {}
    for line in section.group(1).splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
        elif line.strip() and not line.startswith("Annotated"):
            raise CheckError(f"power {window}: cannot read the annotation line {line!r}")
    if "saif" not in counts:
        raise CheckError(f"power {window}: the SAIF gave no pin its activity")
    return counts


def parse_power(window, report):
    try:
        data = json.loads(report.read_text())
        groups = {group: {kind: float(data[group][kind]) for kind in ("internal", "switching", "leakage", "total")}
                  for group in STANDARD_GROUPS + ["Macro", "Pad", "Total"]}
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"power {window}: cannot read {report.name}: {error}")
    standard = {kind: sum(groups[group][kind] for group in STANDARD_GROUPS) for kind in groups["Total"]}
    summed = standard["total"] + groups["Macro"]["total"] + groups["Pad"]["total"]
    if abs(summed - groups["Total"]["total"]) > 1e-4 * groups["Total"]["total"] + 1e-12:
        raise CheckError(f"power {window}: the groups add up to {summed} W, the total is {groups['Total']['total']} W")
    groups["Standard"] = standard
    return groups


def milliwatts(value):
    return f"{value * 1e3:10.4f}"


def main():
    parser = argparse.ArgumentParser(usage=argparse.SUPPRESS, description=HELP,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", nargs="?", default=DEFAULT_NETLIST, help="netlist (default: the final netlist)")
    parser.add_argument("--spef", help="parasitics (default: the netlist's name with .spef)")
    parser.add_argument("--no-spef", action="store_true",
                        help="development only: no parasitics, and the check cannot pass")
    parser.add_argument("--windows", metavar="FILE", help="window times in a file instead of the RTL run's marks")
    parser.add_argument("--timeout", type=int, default=900, metavar="S", help="limit of each simulation in seconds")
    parser.add_argument("--build", default=str(ROOT / "build" / "checks" / "idle_power"), metavar="DIR",
                        help="build folder (default build/checks/idle_power)")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"), help="kit root (default $PDK_ROOT)")
    args = parser.parse_args()

    started = time.monotonic()
    failures = []
    development = args.no_spef
    if development:
        say("*" * 72)
        say("DEVELOPMENT RUN WITHOUT PARASITICS (--no-spef): this run cannot PASS")
        say("*" * 72)
    try:
        # Inputs
        if not args.pdk_root:
            raise CheckError("PDK_ROOT is not set and --pdk-root was not given")
        kit = Path(args.pdk_root)
        liberty = kit / LIBERTY
        macro_liberty = [kit / SRAM_DIR / "lib" / f"{macro}_TT_1p8V_25C.lib" for macro in SRAM_MACROS]
        macro_models = {macro: kit / SRAM_DIR / "verilog" / f"{macro}.v" for macro in SRAM_MACROS}
        netlist = resolve(args.netlist)
        spef = None
        if args.spef and args.no_spef:
            raise CheckError("--spef and --no-spef exclude each other")
        if not args.no_spef:
            spef = resolve(args.spef) if args.spef else netlist.with_suffix(".spef")
        settings = bench_settings()
        windows_file = resolve(args.windows) if args.windows else None
        needed = [netlist, liberty, SDC, WRAPPER] + macro_liberty + list(macro_models.values()) + settings["bench"]
        needed += settings["rtl"] if windows_file is None else [windows_file]
        needed += [spef] if spef else []
        for path in needed:
            if not path.is_file():
                raise CheckError(f"{path} is missing")
        build = Path(args.build).resolve()
        if build == ROOT or (build.is_relative_to(ROOT) and not build.is_relative_to(ROOT / "build")):
            raise CheckError(f"the build folder {build} is inside the repository but outside build/")
        build.mkdir(parents=True, exist_ok=True)
        say(f"netlist {netlist}")
        say(f"parasitics {spef if spef else 'NONE (--no-spef)'}")

        # Cell models
        netlist_text = netlist.read_text()
        tops = re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", netlist_text, re.M)
        if settings["top"] not in tops:
            raise CheckError(f"the netlist has no module {settings['top']}")
        used = cell_types(netlist_text) - set(tops) - set(SRAM_MACROS)
        rtl_cells = set(re.findall(r"\b(sky130_fd_sc_hd__\w+)\s+\w+\s*\(",
                                   "\n".join(path.read_text() for path in settings["rtl"])))
        cells_path, physical = write_cell_models(liberty, used | rtl_cells, netlist_text, build / "cell_models.v")
        say(f"wrote two-state models of {len(used | rtl_cells)} cell types to {cells_path}")
        if physical:
            say(f"cells with no Liberty and no connection, modelled empty: {', '.join(physical)}")
        srams = quiet_sram_models(macro_models, build)

        # Windows
        if windows_file:
            marks = read_windows(windows_file)
            say(f"windows from {windows_file}")
        else:
            marks = rtl_windows(settings, cells_path, srams, build / "rtl", args.timeout)
            (build / "windows.txt").write_text("".join(f"{name} {marks[name]:.3f}\n" for name in MARKS))
            say(f"windows from the RTL run, written to {build / 'windows.txt'}")
        check_windows(marks)
        for window in WINDOWS:
            start, end = marks[f"{window}_start_ns"], marks[f"{window}_end_ns"]
            say(f"{window} window {start:.3f} to {end:.3f} ns ({(end - start) / 1000:.3f} us)")

        # Gate-level run
        parts, netlist_marks = netlist_simulation(settings, netlist, cells_path, srams, marks, build / "netlist",
                                                  args.timeout)
        for name in MARKS:
            if name in netlist_marks and abs(netlist_marks[name] - marks[name]) > 0.001:
                say(f"note: the netlist run marks {name} at {netlist_marks[name]:.3f} ns, "
                    f"the window uses {marks[name]:.3f} ns")

        # Window activity
        saifs = {}
        for window in WINDOWS:
            saifs[window] = build / f"{window}.saif"
            nets, dropped = window_saif(parts[window], saifs[window])
            say(f"{window}: {nets} nets in {saifs[window]}"
                + (f", {dropped} names that OpenSTA cannot read left out" if dropped else ""))

        # Power
        say("running OpenSTA power for both windows")
        with ThreadPoolExecutor(max_workers=2) as pool:
            jobs = {window: pool.submit(run_power, window, netlist, settings["top"], liberty, macro_liberty, spef,
                                        saifs[window], build, args.timeout) for window in WINDOWS}
            results = {window: job.result() for window, job in jobs.items()}

        for window in WINDOWS:
            counts, _ = results[window]
            pins = sum(counts.values())
            coverage = counts["saif"] / pins if pins else 0.0
            say(f"{window}: activity from the SAIF for {counts['saif']} of {pins} pins ({100 * coverage:.2f}%), "
                + ", ".join(f"{origin} {count}" for origin, count in counts.items() if origin != "saif"))
            if coverage < COVERAGE_LIMIT:
                failures.append(f"{window}: activity for {100 * coverage:.2f}% of the pins, "
                                f"below {100 * COVERAGE_LIMIT:.0f}%")

        say(f"power in mW ({'typical corner, NO PARASITICS' if development else 'typical corner, with SPEF'})")
        say(f"{'window':8s} {'group':14s} {'internal':>10s} {'switching':>10s} {'leakage':>10s} {'total':>10s}")
        for window in WINDOWS:
            _, groups = results[window]
            for group in STANDARD_GROUPS + ["Standard", "Macro", "Pad", "Total"]:
                values = groups[group]
                label = "std cells" if group == "Standard" else group
                say(f"{window:8s} {label:14s} " + " ".join(milliwatts(values[kind]) for kind in
                                                          ("internal", "switching", "leakage", "total")))
        load = results["load"][1]["Standard"]["total"]
        idle = results["idle"][1]["Standard"]["total"]
        if load <= 0:
            raise CheckError("the load window has no standard-cell power")
        ratio = idle / load
        say(f"standard cells: idle {idle * 1e3:.4f} mW, load {load * 1e3:.4f} mW, "
            f"ratio {100 * ratio:.2f}% (limit {100 * RATIO_LIMIT:.0f}%)")
        if ratio > RATIO_LIMIT:
            failures.append(f"idle power is {100 * ratio:.2f}% of the load power, above {100 * RATIO_LIMIT:.0f}%")
        if development:
            failures.append("no parasitics (--no-spef), a development run")
    except (CheckError, OSError, ValueError, KeyError) as error:
        failures.append(str(error))
        say(f"FAIL: {error}")

    say(f"run time {time.monotonic() - started:.0f} s")
    for failure in failures:
        say(f"failure: {failure}")
    print(f"IDLE POWER {'FAIL' if failures else 'PASS'}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
