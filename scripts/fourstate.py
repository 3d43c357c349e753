#!/usr/bin/env python3
# Four-state reset check of galago_ivtc

import argparse
import atexit
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "fourstate_tb.sv"
BENCH_TOP = "fourstate_tb"
DEFAULT_NETLIST = "build/flow/results/sky130hd/galago_ivtc/base/1_2_yosys.v"
SRAM_MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

HELP = """\
Four-state (0, 1, X, Z) reset check of galago_ivtc with Icarus Verilog.

Registers start unknown. The bench tests/fourstate_tb.sv holds core_rst_n and
ring_rst_n low from time 0 for 4 cycles of their clocks, with both clocks
running, every other input at 0 and map_ready at 1. It then idles, writes
WIDTH = 1, HEIGHT = 2 and COMMIT through the ring, offers one field of 8 lines
of 128 beats and takes its map. From 20 cycles after each reset release it
checks the control outputs of that domain just before every rising and falling
edge of its clock: s_axis_tready, map_valid, map_last and scan_out[6:0] on
core_clk; ring_in_ready, ring_out_valid, ring_out_start and scan_out[7] on
ring_clk. Any unknown bit, a stimulus that does not complete, or a run that
cannot be built fails.

The RTL comes from design.json. Icarus reads it directly when it can;
otherwise it is first converted with Yosys (read_slang; proc; write_verilog).
A gate-level netlist is simulated with the kit's functional cell models
(primitives.v, sky130_fd_sc_hd.v, -DFUNCTIONAL -DUNIT_DELAY=#0). Both use the
kit's SRAM models, copied with VERBOSE set to 0.

examples:
  scripts/fourstate.py                          RTL
  scripts/fourstate.py --rtl --netlist          RTL and the synthesized netlist
  scripts/fourstate.py --netlist path/to/netlist.v
  scripts/fourstate.py --patch tests/cases/fourstate_lost_reset.patch
                                                patched RTL copy, must FAIL

The last line is FOURSTATE PASS or FOURSTATE FAIL; the exit status is 0 only
on PASS.
"""


def say(message):
    print(f"fourstate: {message}", flush=True)


class CheckError(Exception):
    pass


def run_tool(command, log_path, cwd=None):
    """Run a tool with its output in a log, and return its exit status"""
    if shutil.which(command[0]) is None:
        raise CheckError(f"{command[0]} is not installed")
    with open(log_path, "w") as log:
        log.write(" ".join(str(part) for part in command) + "\n")
        log.flush()
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd).returncode


def log_errors(log_path, limit=12):
    lines = [line.rstrip() for line in open(log_path, errors="replace")]
    errors = [line for line in lines[1:] if re.search(r"error|sorry|syntax|ERROR", line)]
    return (errors or lines[-limit:])[:limit]


def kit_paths(pdk_root):
    if not pdk_root:
        raise CheckError("PDK_ROOT is not set and --pdk-root was not given")
    kit = Path(pdk_root) / "sky130A" / "libs.ref"
    paths = {
        "primitives": kit / "sky130_fd_sc_hd" / "verilog" / "primitives.v",
        "cells": kit / "sky130_fd_sc_hd" / "verilog" / "sky130_fd_sc_hd.v",
    }
    for macro in SRAM_MACROS:
        paths[macro] = kit / "sky130_sram_macros" / "verilog" / f"{macro}.v"
    for name, path in paths.items():
        if not path.is_file():
            raise CheckError(f"kit file {path} is missing")
    return paths


def sram_models(kit, build):
    """Copy the kit's SRAM models, quiet and with the array declared before use"""
    models = []
    for macro in SRAM_MACROS:
        text = kit[macro].read_text()
        quiet = re.sub(r"parameter VERBOSE = 1", "parameter VERBOSE = 0", text)
        # Icarus cannot bind mem[...] in the $display lines above the declaration
        declaration = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", quiet, re.M)
        first_reg = re.search(r"^  reg  csb0_reg;\n", quiet, re.M)
        if quiet == text or not declaration or not first_reg:
            raise CheckError(f"the kit model {kit[macro]} no longer has the expected text")
        quiet = quiet.replace(declaration.group(0), "")
        quiet = quiet.replace(first_reg.group(0), declaration.group(0) + first_reg.group(0), 1)
        path = build / f"{macro}.v"
        path.write_text(quiet)
        models.append(path)
    return models


def design_files():
    design = json.loads((ROOT / "design.json").read_text())
    return design["top"], [ROOT / name for name in design["files"]]


def patched_copy(files, patches, build):
    """Copy the RTL to a scratch folder and apply each patch there"""
    scratch = Path(tempfile.mkdtemp(prefix="fourstate-rtl-", dir=os.environ.get("TMPDIR", "/tmp")))
    atexit.register(shutil.rmtree, scratch, True)
    say(f"copying the RTL to {scratch}")
    copies = []
    for path in files:
        copy = scratch / path.relative_to(ROOT)
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, copy)
        copies.append(copy)
    for patch in patches:
        patch = Path(patch).resolve()
        if not patch.is_file():
            raise CheckError(f"patch {patch} is missing")
        say(f"applying {patch.relative_to(ROOT) if patch.is_relative_to(ROOT) else patch}")
        status = run_tool(["patch", "-p1", "--batch", "--forward", "-d", str(scratch), "-i", str(patch)],
                          build / "patch.log")
        if status != 0:
            raise CheckError(f"patch {patch} does not apply: {' / '.join(log_errors(build / 'patch.log'))}")
    return copies


def convert_rtl(top, files, build):
    """Yosys reads the SystemVerilog and writes plain Verilog for Icarus"""
    stubs = build / "cell_stubs.v"
    # Only the gate's ports matter here: the kit model replaces it in simulation
    stubs.write_text("(* blackbox *)\n"
                     "module sky130_fd_sc_hd__sdlclkp_4(output GCLK, input SCE, input GATE, input CLK);\n"
                     "endmodule\n")
    kit_srams = [str(path) for path in build.glob("sky130_sram_*.v")]
    converted = build / "rtl_converted.v"
    script = (f"read_verilog -lib {stubs} {' '.join(kit_srams)}; "
              f"read_slang --top {top} {' '.join(str(path) for path in files)}; "
              f"proc; write_verilog -noattr {converted}")
    say("converting the RTL with Yosys (read_slang; proc; write_verilog)")
    status = run_tool(["yosys", "-q", "-p", script], build / "convert.log")
    if status != 0 or not converted.is_file():
        raise CheckError(f"Yosys could not convert the RTL: {' / '.join(log_errors(build / 'convert.log'))}")
    return [converted]


def compile_sim(label, sources, kit, models, unit_delay, build):
    output = build / "sim.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", f"-DUNIT_DELAY=#{unit_delay}",
               "-o", str(output), "-s", BENCH_TOP, str(BENCH)]
    command += [str(path) for path in sources]
    command += [str(kit["primitives"]), str(kit["cells"])] + [str(path) for path in models]
    say(f"{label}: compiling with Icarus ({len(sources)} design files)")
    status = run_tool(command, build / "compile.log")
    return status == 0 and output.is_file(), output


def simulate(label, vvp, plusargs, timeout, build):
    """Run the simulation, echo its progress and return the bench's verdict"""
    if shutil.which("vvp") is None:
        raise CheckError("vvp is not installed")
    say(f"{label}: simulating (log {build / 'sim.log'})")
    start = time.monotonic()
    verdict = None
    with open(build / "sim.log", "w") as log:
        process = subprocess.Popen(["vvp", "-n", str(vvp)] + plusargs, cwd=build,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                log.write(line)
                line = line.rstrip()
                if line.startswith(("FOURSTATE", "UNKNOWN")):
                    print(f"[{label}] {line}", flush=True)
                if line in ("FOURSTATE PASS", "FOURSTATE FAIL"):
                    verdict = line.split()[1]
                if time.monotonic() - start > timeout:
                    process.kill()
                    raise CheckError(f"the simulation ran longer than {timeout} s")
        finally:
            status = process.wait()
    say(f"{label}: simulation took {time.monotonic() - start:.0f} s")
    if status != 0:
        raise CheckError(f"vvp exited with status {status}")
    if verdict is None:
        raise CheckError("the simulation ended without a verdict")
    return verdict == "PASS"


def check_one(label, sources_for, args, kit, build):
    """Build and run one design view; False on any failure"""
    build.mkdir(parents=True, exist_ok=True)
    try:
        models = sram_models(kit, build)
        sources, convertible = sources_for(build)
        if args.convert == "always" and convertible:
            sources = convert_rtl(*convertible, build)
        compiled, vvp = compile_sim(label, sources, kit, models, args.unit_delay, build)
        if not compiled:
            errors = log_errors(build / "compile.log", 6)
            if not convertible or args.convert != "auto":
                raise CheckError(f"Icarus could not compile: {' / '.join(errors)}")
            say(f"{label}: Icarus does not read the RTL as written ({errors[0].strip()})")
            sources = convert_rtl(*convertible, build)
            compiled, vvp = compile_sim(label, sources, kit, models, args.unit_delay, build)
            if not compiled:
                raise CheckError(f"Icarus could not compile the converted RTL: "
                                 f"{' / '.join(log_errors(build / 'compile.log', 6))}")
        plusargs = [f"+reset_cycles={args.reset_cycles}", f"+settle_cycles={args.settle}",
                    f"+idle_cycles={args.idle}", f"+report_limit={args.report_limit}"]
        passed = simulate(label, vvp, plusargs, args.timeout, build)
    except CheckError as error:
        say(f"{label}: FAIL: {error}")
        return False
    say(f"{label}: {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--rtl", action="store_true", help="check the RTL (the default when no netlist is given)")
    parser.add_argument("--netlist", nargs="?", const=DEFAULT_NETLIST, metavar="PATH",
                        help=f"check a gate-level netlist (default {DEFAULT_NETLIST})")
    parser.add_argument("--patch", action="append", default=[], metavar="FILE",
                        help="apply a patch (patch -p1, from the project root) to a copy of the RTL; repeatable")
    parser.add_argument("--convert", choices=["auto", "always", "never"], default="auto",
                        help="convert the RTL with Yosys first: when Icarus cannot read it (auto), always or never")
    parser.add_argument("--reset-cycles", type=int, default=4, metavar="N",
                        help="cycles of each clock that its reset is held (default 4, the minimum)")
    parser.add_argument("--settle", type=int, default=20, metavar="N",
                        help="cycles after each reset release before its outputs are checked (default 20)")
    parser.add_argument("--idle", type=int, default=300, metavar="N",
                        help="core_clk cycles with no stimulus before the ring writes (default 300)")
    parser.add_argument("--unit-delay", default="0", metavar="D",
                        help="UNIT_DELAY of the kit's flop models, in ns (default 0)")
    parser.add_argument("--report-limit", type=int, default=10, metavar="N",
                        help="unknowns printed for each output before they are only counted (default 10)")
    parser.add_argument("--timeout", type=int, default=3600, metavar="S", help="simulation time limit in seconds")
    parser.add_argument("--build", default=str(ROOT / "build" / "checks" / "fourstate"), metavar="DIR",
                        help="build folder (default build/checks/fourstate)")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"), help="kit root (default $PDK_ROOT)")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    views = []
    if args.rtl or args.patch or not args.netlist:
        views.append("rtl-patched" if args.patch else "rtl")
    if args.netlist:
        views.append("netlist")

    results = {}
    try:
        kit = kit_paths(args.pdk_root)
        if not BENCH.is_file():
            raise CheckError(f"the bench {BENCH} is missing")
        top, files = design_files()
        for path in files:
            if not path.is_file():
                raise CheckError(f"design file {path} is missing")
    except (CheckError, OSError, KeyError, ValueError) as error:
        say(f"FAIL: {error}")
        print("FOURSTATE FAIL", flush=True)
        return 1

    for view in views:
        if view == "netlist":
            netlist = Path(args.netlist)
            if not netlist.is_absolute():
                netlist = (Path.cwd() / netlist) if netlist.exists() else (ROOT / netlist)

            def netlist_sources(build_dir, netlist=netlist):
                if not netlist.is_file():
                    raise CheckError(f"netlist {netlist} is missing")
                say(f"netlist: {netlist}")
                return [netlist], None
            results[view] = check_one(view, netlist_sources, args, kit, build / view)
        else:
            def rtl_sources(build_dir):
                sources = patched_copy(files, args.patch, build_dir) if args.patch else files
                say(f"{view}: {len(sources)} files from design.json, top {top}")
                return sources, (top, sources)
            results[view] = check_one(view, rtl_sources, args, kit, build / view)

    if len(results) > 1:
        say("; ".join(f"{view} {'PASS' if passed else 'FAIL'}" for view, passed in results.items()))
    passed = all(results.values())
    print(f"FOURSTATE {'PASS' if passed else 'FAIL'}", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
