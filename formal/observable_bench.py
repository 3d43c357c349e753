#!/usr/bin/env python3
# Top-level bench on the observable mutant
#
# usage: formal/observable_bench.py ROOT MUTANT FOLDER
#
# MUTANT is the search unit that formal/run.sh derives (module
# mcd_search_mutant). The script builds the top-level bench of design.json
# twice with Verilator, once on the RTL as it stands and once with the search
# unit replaced by MUTANT, and runs every bench run of design.json on both.
# It passes when every run passes on the RTL and at least one run fails on
# the mutant, which shows that the mutant changes what the bench sees at
# the block's ports. Given the search unit of the RTL itself as MUTANT, no
# run fails and the check fails.

import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

sys.dont_write_bytecode = True

LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SRAM_DIR = "sky130A/libs.ref/sky130_sram_macros"
SRAM_MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
UNIT = "rtl/mcd_search.sv"
RUN_SECONDS = 120
THREADS = int(os.environ.get("OBSERVABLE_THREADS", "4"))
FLAGS = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--x-initial", "unique", "--x-assign", "unique",
         "--build-jobs", str(THREADS), "--verilate-jobs", str(THREADS)]


def say(message):
    print("observable: " + message, flush=True)


def fail(message):
    say(message)
    say("OBSERVABLE BENCH FAIL")
    sys.exit(1)


def run_tool(command, log, cwd):
    if shutil.which(command[0]) is None:
        fail("%s is not installed" % command[0])
    with open(log, "w") as stream:
        stream.write(" ".join(str(part) for part in command) + "\n")
        stream.flush()
        return subprocess.run([str(part) for part in command], cwd=cwd, stdout=stream,
                              stderr=subprocess.STDOUT).returncode


def build(label, root, design, unit, cells, srams, folder):
    """Build the bench with UNIT in place of the search unit"""
    folder.mkdir(parents=True, exist_ok=True)
    rtl = [unit if name == UNIT else root / name for name in design["files"]]
    bench = [root / name for name in design["bench"]["files"]]
    binary = folder / "bench"
    command = (["verilator", "--binary", *FLAGS, "--top-module", design["bench"]["top"],
                "--Mdir", folder / "obj", "-o", binary, cells] + srams + rtl + bench)
    say("%s: building with Verilator (log %s)" % (label, folder / "build.log"))
    start = time.monotonic()
    if run_tool(command, folder / "build.log", root) != 0 or not binary.is_file():
        fail("%s: Verilator could not build the bench, see %s" % (label, folder / "build.log"))
    say("%s: build took %.0f s" % (label, time.monotonic() - start))
    return binary


def simulate(label, binary, plusargs, period, root, log):
    """One bench run; its verdict, its first failure lines and its time"""
    command = [binary, "+verilator+seed+1", *plusargs.split(), "+period_ns=%s" % period]
    start = time.monotonic()
    with open(log, "w") as stream:
        stream.write(" ".join(str(part) for part in command) + "\n")
        stream.flush()
        process = subprocess.Popen([str(part) for part in command], cwd=root, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        limit = threading.Timer(RUN_SECONDS, process.kill)
        limit.start()
        lines = []
        try:
            for line in process.stdout:
                stream.write(line)
                lines.append(line.rstrip())
        finally:
            status = process.wait()
            limit.cancel()
    elapsed = time.monotonic() - start
    errors = [line for line in lines if "FAIL" in line or "ERROR" in line or "%Error" in line]
    if elapsed >= RUN_SECONDS:
        return "hang", ["no end within %d s" % RUN_SECONDS], elapsed
    # Verilator's own closing report starts each line with "- "
    printed = [line for line in lines if not line.startswith("- ")]
    passed = (status == 0 and printed and printed[-1] == "BENCH PASS"
              and not any(line.startswith("BENCH FAIL") for line in lines))
    return ("pass" if passed else "fail"), errors[:3], elapsed


def main():
    if len(sys.argv) != 4:
        print(__doc__ or "usage: formal/observable_bench.py ROOT MUTANT FOLDER")
        fail("expected ROOT MUTANT FOLDER")
    root, mutant, folder = (Path(argument).resolve() for argument in sys.argv[1:])
    if not mutant.is_file():
        fail("mutant %s is missing" % mutant)
    folder.mkdir(parents=True, exist_ok=True)
    pdk = os.environ.get("PDK_ROOT", "")
    if not pdk:
        fail("PDK_ROOT is not set")

    # Cell and SRAM models, as the idle power check writes them
    sys.path.insert(0, str(root / "scripts"))
    try:
        from idle_power import CheckError, quiet_sram_models, write_cell_models
    except ImportError as error:
        fail("cannot import the model writers of scripts/idle_power.py: %s" % error)
    design = json.loads((root / "design.json").read_text())
    sources = "\n".join((root / name).read_text() for name in design["files"])
    cells = set(re.findall(r"\b(sky130_fd_sc_hd__\w+)\s+\w+\s*\(", sources))
    kit = Path(pdk)
    try:
        cells_path, _ = write_cell_models(kit / LIBERTY, cells, "", folder / "cell_models.v")
        srams = quiet_sram_models({macro: kit / SRAM_DIR / "verilog" / ("%s.v" % macro)
                                   for macro in SRAM_MACROS}, folder)
    except (CheckError, OSError) as error:
        fail("models: %s" % error)
    say("models of %s and of %d SRAM macros" % (", ".join(sorted(cells)), len(srams)))

    # The mutant under the search unit's own name
    text = mutant.read_text()
    renamed = re.sub(r"^module mcd_search_mutant\b", "module mcd_search", text, count=1, flags=re.M)
    if renamed == text and not re.search(r"^module mcd_search\b", text, re.M):
        fail("%s holds no module mcd_search_mutant or mcd_search" % mutant)
    unit = folder / "mcd_search.sv"
    unit.write_text(renamed)
    original = (root / UNIT).read_text()
    changed = [number for number, (a, b) in
               enumerate(zip(original.splitlines(), renamed.splitlines()), 1) if a != b]
    if len(original.splitlines()) != len(renamed.splitlines()):
        fail("the mutant has %d lines, the search unit %d" % (len(renamed.splitlines()),
                                                                 len(original.splitlines())))
    say("mutant differs from %s on %s" % (UNIT, ", ".join("line %d" % n for n in changed) or "no line"))

    period = design["clocks"][0]["period_ns"]
    plusargs = design["bench"]["plusargs"]
    binaries = {
        "design": build("design", root, design, root / UNIT, cells_path, srams, folder / "design"),
        "mutant": build("mutant", root, design, unit, cells_path, srams, folder / "mutant"),
    }
    verdicts = {}
    for label, binary in binaries.items():
        for entry in plusargs:
            name = entry.replace("+", "").replace(" ", ",")
            verdict, errors, elapsed = simulate(label, binary, entry, period, root,
                                                folder / label / ("run.%s.log" % name))
            verdicts[label, entry] = verdict
            say("%s: %-40s %-4s %5.1f s%s" % (label, name, verdict, elapsed,
                                             ("  " + " / ".join(errors)) if verdict != "pass" else ""))

    broken = [entry for entry in plusargs if verdicts["design", entry] != "pass"]
    caught = [entry for entry in plusargs if verdicts["mutant", entry] != "pass"]
    say("design: %d of %d runs pass" % (len(plusargs) - len(broken), len(plusargs)))
    say("mutant: %d of %d runs fail or hang" % (len(caught), len(plusargs)))
    if broken:
        fail("the bench does not pass on the RTL, so a failing mutant run shows nothing")
    if not caught:
        fail("no bench run sees the mutant at the block's ports")
    say("OBSERVABLE BENCH PASS")


if __name__ == "__main__":
    main()
