#!/usr/bin/env python3
# Field witness for the search miter

import json
import os
import re
import shutil
import subprocess
import sys
import time

COVER_TASK = "cover_field"
DRIVER_TOP = "line_zero_field_drive"
DRIVER_CYCLES = 1250

# Miter inputs and the stimulus nets that drive them
DRIVEN = {
    "rst_n": "drive_rst_n",
    "s_axis_tdata": "drive_tdata",
    "s_axis_tuser": "drive_tuser",
    "s_axis_tlast": "drive_tlast",
    "s_axis_tvalid": "drive_tvalid",
    "cfg_next": "drive_cfg_next",
    "cfg_hold": "drive_cfg_hold",
    "map_done": "drive_map_done",
    "stats_busy": "drive_stats_busy",
    "stored_cur": "drive_stored_cur",
    "stored_old_a": "drive_stored_old_a",
    "stored_old_b": "drive_stored_old_b",
    "tracked_region": "drive_tracked_region",
    "core_clk": "core_clk",
}


def say(message):
    print("witness: " + message, flush=True)


def fail(message):
    say(message)
    say("FIELD WITNESS FAIL")
    sys.exit(1)


def run(command, folder, log):
    start = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=folder, stdout=stream, stderr=subprocess.STDOUT)
        except OSError as error:
            fail("cannot run %s: %s" % (command[0], error))
    say("%s took %.0f s, log %s" % (command[0], time.time() - start, log))
    return result.returncode


def link_sources(root, mutant, folder):
    os.makedirs(folder, exist_ok=True)
    for name in ("rtl", "formal"):
        path = os.path.join(folder, name)
        if os.path.lexists(path):
            os.remove(path)
        os.symlink(os.path.join(root, name), path)
    shutil.copy(mutant, os.path.join(folder, "mcd_search_mutant.sv"))


# Build the cover task's own model with SBY, checking one step only, since
# only the prepared model is needed
def build_model(root, folder):
    with open(os.path.join(root, "formal", "line_zero_search.sby")) as stream:
        config = stream.read()
    lines = []
    edited = 0
    for line in config.splitlines():
        if line.startswith(COVER_TASK + ": depth "):
            line = COVER_TASK + ": depth 1"
            edited += 1
        elif line.startswith(COVER_TASK + ": skip "):
            edited += 1
            continue
        lines.append(line)
    if edited != 2:
        fail("depth and skip of %s not found in line_zero_search.sby" % COVER_TASK)
    with open(os.path.join(folder, "model.sby"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    say("building the %s model" % COVER_TASK)
    run(["sby", "-f", "model.sby", COVER_TASK], folder, os.path.join(folder, "model.log"))
    model = os.path.join(folder, "model_" + COVER_TASK, "model", "design_prep.il")
    if not os.path.isfile(model):
        fail("SBY wrote no prepared model %s" % model)
    read_line = None
    for line in lines:
        if line.startswith(COVER_TASK + ": read_slang "):
            read_line = line[len(COVER_TASK) + 2:]
    if read_line is None:
        fail("no read_slang line for %s" % COVER_TASK)
    return model, read_line


# Simulate the stimulus around the miter, prepared as SBY prepares the model
def simulate_driver(folder, read_line):
    source = os.path.join(folder, "src")
    os.makedirs(source, exist_ok=True)
    read_line = read_line.replace("--top line_zero_search", "--top " + DRIVER_TOP)
    if "--top " + DRIVER_TOP not in read_line:
        fail("cannot set the stimulus top in: " + read_line)
    script = "\n".join([
        "read_verilog -formal formal/clock_toggle.v formal/clock_source.v",
        re.sub(r"(\S+\.sv)", lambda match: resolve(match.group(1)), read_line) +
        " formal/" + DRIVER_TOP + ".sv",
        "proc",
        "setundef -undriven -anyseq",
        "prep -top " + DRIVER_TOP,
        "memory_map",
        "opt_clean",
        "zinit -all",
        "memory_nordff",
        "clk2fflogic",
        "opt_clean",
        "sim -q -n %d -vcd drive.vcd -summary drive.json" % DRIVER_CYCLES,
    ])
    with open(os.path.join(folder, "drive.ys"), "w") as stream:
        stream.write(script + "\n")
    say("simulating the stimulus for %d cycles" % DRIVER_CYCLES)
    if run(["yosys", "-q", "-s", "drive.ys"], folder, os.path.join(folder, "drive.log")) != 0:
        fail("stimulus simulation failed, see drive.log")
    return os.path.join(folder, "drive.vcd")


def resolve(name):
    if name == "mcd_search_mutant.sv":
        return name
    if name.startswith("line_zero_") or name == "clock_gate_model.sv":
        return "formal/" + name
    return "rtl/" + name


# Read the stimulus nets at every step of the simulation
def read_vcd(path):
    codes = {}
    widths = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("$var"):
                fields = line.split()
                width, code, name = int(fields[2]), fields[3], fields[4]
                if name in DRIVEN.values() and name not in widths:
                    codes[code] = name
                    widths[name] = width
            elif line.startswith("$enddefinitions"):
                break
        missing = sorted(set(DRIVEN.values()) - set(widths))
        if missing:
            fail("stimulus nets missing from %s: %s" % (path, " ".join(missing)))
        value = {name: None for name in widths}
        steps = []
        started = False
        changed = False
        for line in stream:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                if started:
                    steps.append(dict(value))
                started = True
                changed = False
                continue
            changed = True
            if line[0] == "b":
                bits, code = line[1:].split()
            else:
                bits, code = line[0], line[1:]
            if code in codes:
                name = codes[code]
                bits = bits.rjust(widths[name], "0")
                if set(bits) - {"0", "1"}:
                    fail("%s holds %s at step %d" % (name, bits, len(steps)))
                value[name] = bits
        # Skip the closing time stamp, which changes nothing
        if started and changed:
            steps.append(dict(value))
    for index, step in enumerate(steps):
        for name, bits in step.items():
            if bits is None:
                fail("%s has no value at step %d" % (name, index))
    return steps, widths


# List the model's free inputs: ports and the witness nets of free values
def model_inputs(model):
    inputs = []
    with open(model) as stream:
        text = stream.read()
    top = re.search(r"\nmodule \\line_zero_search\n(.*?)\nend\n", text, re.S)
    if not top:
        fail("no module line_zero_search in " + model)
    for match in re.finditer(r"^\s*wire (?:width (\d+) )?(input \d+ )?(\\\S+)$", top.group(1), re.M):
        width = int(match.group(1) or 1)
        name = match.group(3)[1:]
        if match.group(2):
            inputs.append({"path": ["\\" + name], "width": width, "init_only": False})
        elif name.startswith("_witness_.anyseq"):
            inputs.append({"path": ["\\_witness_", "\\" + name.split(".", 1)[1]], "width": width,
                           "init_only": False})
        elif name.startswith("_witness_.anyinit"):
            inputs.append({"path": ["\\_witness_", "\\" + name.split(".", 1)[1]], "width": width,
                           "init_only": True})
    ports = {signal["path"][0][1:] for signal in inputs if len(signal["path"]) == 1}
    if ports != set(DRIVEN):
        fail("model inputs %s differ from the stimulus %s" % (sorted(ports), sorted(DRIVEN)))
    return inputs


# Write the miter's inputs as a Yosys witness trace
def write_witness(path, inputs, steps, fault):
    for signal in inputs:
        signal["offset"] = 0
    if fault == "short":
        steps = steps[:2000]
    trace = {"format": "Yosys Witness Trace", "generator": "formal/field_witness.py",
             "clocks": [], "signals": inputs, "steps": []}
    for index, step in enumerate(steps):
        bits = ""
        for signal in inputs:
            if signal["init_only"] and index > 0:
                continue
            name = signal["path"][-1][1:]
            if name in DRIVEN:
                value = step[DRIVEN[name]]
                if fault == "noreset" and name == "rst_n":
                    value = "1"
            else:
                value = "0" * signal["width"]
            bits = value + bits
        trace["steps"].append({"bits": bits})
    with open(path, "w") as stream:
        json.dump(trace, stream)
    return len(steps)


def main():
    if len(sys.argv) != 4:
        fail("usage: field_witness.py ROOT MUTANT FOLDER")
    root, mutant, folder = (os.path.abspath(argument) for argument in sys.argv[1:])
    fault = os.environ.get("FIELD_WITNESS_FAULT", "")
    if fault not in ("", "noreset", "short"):
        fail("FIELD_WITNESS_FAULT must be noreset or short, not " + fault)
    if fault:
        say("fault %s put into the witness" % fault)
    link_sources(root, mutant, folder)
    model, read_line = build_model(root, folder)
    vcd = simulate_driver(folder, read_line)
    steps, widths = read_vcd(vcd)
    say("%d steps of stimulus read" % len(steps))
    inputs = model_inputs(model)
    count = write_witness(os.path.join(folder, "field.yw"), inputs, steps, fault)
    say("witness of %d steps written to field.yw" % count)

    # Replay the witness on the cover task's model
    replay = "read_rtlil %s\nsim -q -r field.yw -summary replay.json\n" % model
    with open(os.path.join(folder, "replay.ys"), "w") as stream:
        stream.write(replay)
    if run(["yosys", "-s", "replay.ys"], folder, os.path.join(folder, "replay.log")) != 0:
        fail("replay failed, see replay.log")
    with open(os.path.join(folder, "replay.log")) as stream:
        warnings = [line.strip() for line in stream if "Warning" in line or "ERROR" in line]
    summary_path = os.path.join(folder, "replay.json")
    if not os.path.isfile(summary_path):
        fail("replay wrote no summary, see replay.log")
    with open(summary_path) as stream:
        summary = json.load(stream)

    # Judge the replay
    ok = True
    for line in warnings:
        say("replay: " + line)
        ok = False
    if summary.get("steps") != count - 1:
        say("replay ran %s steps of %d" % (summary.get("steps"), count))
        ok = False
    broken = [entry for entry in summary.get("assertions", []) if entry["type"] in ("$assume", "$assert")]
    reached = [entry for entry in summary.get("assertions", []) if entry["type"] == "$cover"]
    for entry in broken[:10]:
        say("%s at %s broken at step %d" % (entry["type"][1:], entry["src"], entry["step"]))
    if broken:
        assumptions = sum(entry["type"] == "$assume" for entry in broken)
        say("%d assumption and %d assertion failures along the witness" %
            (assumptions, len(broken) - assumptions))
        ok = False
    if reached:
        say("cover %s reached at step %d" % (reached[0]["src"], reached[0]["step"]))
    else:
        say("cover not reached in %d steps" % count)
        ok = False
    if not ok:
        say("FIELD WITNESS FAIL")
        sys.exit(1)
    say("every assumption and assertion of %s holds at each of %d steps" % (COVER_TASK, count))
    say("FIELD WITNESS PASS")


if __name__ == "__main__":
    main()
