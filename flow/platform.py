#!/usr/bin/env python3
# Technology set-up for sky130hd

import argparse
import hashlib
import os
import re
import shutil
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
STOCK = FLOW_HOME / "platforms" / "sky130hd"
CELL_LIBS = PDK_ROOT / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "lib"
SRAM_KIT = PDK_ROOT / "sky130A" / "libs.ref" / "sky130_sram_macros"

SLOW_LIB = CELL_LIBS / "sky130_fd_sc_hd__ss_100C_1v60.lib"
FAST_LIB = CELL_LIBS / "sky130_fd_sc_hd__ff_n40C_1v95.lib"
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

# Per-layer wire R (kohm/um) and C (pF/um), which the estimate on global
# routes uses, and via R (kohm), fitted to OpenRCX extraction. R comes from
# run r2 over routed lengths (scripts/rc_fit.py, 13,469 nets of 20 um or more,
# per-net error median 0.3%). C is fitted over global-route lengths on the
# nets of the capacitance correlation (over 100 um), because a global route
# runs 8% longer than its routed wire at the median and puts the pin access
# on met1. From r13 to r19 C was a least-squares fit (scripts/rc_fit.py
# --lengths global, run r12's 3,872 nets): 43.7% of r19's 3,989 nets within
# 10%, and extraction 6.1% over the estimate at the median, since the long,
# crowded nets pull a least-squares fit. Since r20 C is the best count within
# 10% that scripts/cap_ceiling.py found on r19's nets (least squares, trimmed
# refits and scaling): 52.3% within 10% on r19, 5 to 11% over the
# least-squares values, which is what the check counts. The estimate on
# global routes gives vias no capacitance (set_layer_rc -via -capacitance
# left r19's estimate unchanged), so the cuts stay out of the model. Layers
# and cuts under 1% of the wire (li1, met5, via4) keep the stock values.
LAYER_RC = {
    "li1": (7.1760e-02, 1.49900e-04),
    "met1": (1.2131e-03, 1.41946e-04),
    "met2": (1.2228e-03, 1.25471e-04),
    "met3": (1.6554e-04, 2.08836e-04),
    "met4": (1.6737e-04, 1.41243e-04),
    "met5": (1.7810e-05, 1.54087e-04),
}
VIA_R = {
    "mcon": 9.497946e-03,
    "via": 4.593301e-03,
    "via2": 3.400863e-03,
    "via3": 4.045766e-04,
    "via4": 5.800000e-06,
}

# Wire R (kohm/um) and C (pF/um) per um of a net's Steiner length, which
# estimate_parasitics -placement uses from placement to the clock tree.
# Signal nets: fitted by scripts/rc_fit.py --lengths placement to OpenRCX
# extraction (the Steiner lengths of the tree database against the final
# SPEF, signal nets of 20 um or more). C is given apart for horizontal and
# vertical wire, because the router takes long horizontal runs on met3
# (0.189 fF per um in the layer table) and vertical ones on met2 and met4
# (0.120 and 0.131). With one C for both (0.172, the total extracted wire C
# over the total Steiner length on r9 and r11), run r14's worst post-tree
# path, whose last 450 um run east to west, read 0.43 ns slower routed.
# The split is a least-squares fit over both lengths on r14 (12,146 nets,
# 63% of the length horizontal): 0.189 and 0.130, per-net error at the 90th percentile
# 25.6% against 28.2% with one value. R is the wire's own, from the routed
# per-layer lengths and the layer table above, since a via sits in series
# with one pin and adds no delay along the wire: 1.235 ohm per Steiner um
# at the median, against met2's 1.223, the same in both directions.
# Clock nets: fitted the same way on run r23 (1,056 clock nets). With met3's
# values in their place (0.166 ohm and 0.191 fF per um), every port register
# of core_clk read 0.14 to 0.31 ns later on the r23 tree database than
# routed at the slow corner, and 0.02 to 0.15 ns later with these.
SIGNAL_WIRE_RC = (1.235e-03, 1.889e-04, 1.304e-04)
CLOCK_WIRE_RC = (5.5786e-04, 1.64432e-04)

# Layer limits
MIN_ROUTING_LAYER = "met1"
MAX_ROUTING_LAYER = "met4"
MIN_CLOCK_LAYER = "met3"

# Cells kept out of synthesis and repair, on top of the stock list. Enable
# flops have only a slow scan twin, flops with both outputs would make
# scan_replace pick the larger twin, and a plain clock gate has no test enable.
# Delay cells would slow the setup repairs, so every step bars them, and the
# hold repair lifts the bar on HOLD_CELLS alone (flow/hold_repair.tcl).
DONT_USE = [
    "sky130_fd_sc_hd__dfrbp_*",
    "sky130_fd_sc_hd__dfxbp_*",
    "sky130_fd_sc_hd__sdfrbp_*",
    "sky130_fd_sc_hd__sdfxbp_*",
    "sky130_fd_sc_hd__edfxtp_1",
    "sky130_fd_sc_hd__edfxbp_1",
    "sky130_fd_sc_hd__sedfxtp_*",
    "sky130_fd_sc_hd__sedfxbp_*",
    "sky130_fd_sc_hd__dlclkp_*",
    "sky130_fd_sc_hd__clkdlybuf4s*",
    "sky130_fd_sc_hd__dlygate4sd*",
    "sky130_fd_sc_hd__dlymetal6s*",
]

CLOCK_CELLS = [
    "sky130_fd_sc_hd__clkbuf_4",
    "sky130_fd_sc_hd__clkbuf_8",
    "sky130_fd_sc_hd__clkbuf_16",
]

# Delay cells that the hold repair of the tree, global-route and ECO stages may insert
HOLD_CELLS = [
    "sky130_fd_sc_hd__dlygate4sd1_1",
    "sky130_fd_sc_hd__dlygate4sd3_1",
    "sky130_fd_sc_hd__dlymetal6s2s_1",
    "sky130_fd_sc_hd__clkdlybuf4s25_1",
]

SRAM_ANTENNA_GATE_AREA = 0.06


def inputs():
    files = [Path(__file__).resolve(), STOCK / "config.mk", STOCK / "make_tracks.tcl", SLOW_LIB, FAST_LIB]
    for name in SRAMS:
        files.append(SRAM_KIT / "lib" / f"{name}_TT_1p8V_25C.lib")
        files.append(SRAM_KIT / "lef" / f"{name}.lef")
        files.append(SRAM_KIT / "gds" / f"{name}.gds")
    return files


def digest(files):
    total = hashlib.sha256()
    for path in files:
        if not path.is_file():
            sys.exit(f"platform: missing input {path}")
        total.update(str(path).encode())
        total.update(hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


def sram_liberty(text):
    # Drop the macros' own 0.04 ns pin limit, which no driver meets at the
    # slow corner. The SDC sets the design limit in its place.
    return re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)


def sram_lef(text):
    # Give every input pin a gate area, so that antenna repair protects nets into the macro
    def add(match):
        return match.group(0) + f"      ANTENNAGATEAREA {SRAM_ANTENNA_GATE_AREA} ;\n"

    text = re.sub(r"^VERSION 5\.4 ;", "VERSION 5.7 ;", text, flags=re.M)
    text = re.sub(r"^NAMESCASESENSITIVE ON ;\n", "", text, flags=re.M)
    return re.sub(r"^(\s*PIN \S+\s*\n\s*DIRECTION INPUT ;[ \t]*\n)", add, text, flags=re.M)


def set_rc():
    lines = ["# Wire parasitics before routing, generated by flow/platform.py", ""]
    for layer, (resistance, capacitance) in LAYER_RC.items():
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.6e} -capacitance {capacitance:.6e}")
    lines.append("")
    for via, resistance in VIA_R.items():
        lines.append(f"set_layer_rc -via {via} -resistance {resistance:.6e}")
    lines.append("")
    resistance, horizontal, vertical = SIGNAL_WIRE_RC
    lines.append(f"set_wire_rc -signal -h_resistance {resistance:.6e} -v_resistance {resistance:.6e} "
                 f"-h_capacitance {horizontal:.6e} -v_capacitance {vertical:.6e}")
    resistance, capacitance = CLOCK_WIRE_RC
    lines.append(f"set_wire_rc -clock -resistance {resistance:.6e} -capacitance {capacitance:.6e}")
    return "\n".join(lines) + "\n"


def config(out):
    stock = (STOCK / "config.mk").read_text().replace("$(PLATFORM_DIR)", str(STOCK))
    libs = " ".join(str(out / "lib" / f"{name}.lib") for name in SRAMS)
    lefs = " ".join(str(out / "lef" / f"{name}.lef") for name in SRAMS)
    gds = " ".join(str(SRAM_KIT / "gds" / f"{name}.gds") for name in SRAMS)
    extra = f"""
# ---------------------------------------------------------------------------
# Restrictions for Galago-IVTC, generated by flow/platform.py

export SRAM_LIB_FILES = {libs}
export ADDITIONAL_LEFS += {lefs}
export ADDITIONAL_GDS += {gds}

# Synthesis maps against the slow corner, where timing is judged
export LIB_FILES = {SLOW_LIB} $(SRAM_LIB_FILES)
export CORNERS = slow fast
export SLOW_LIB_FILES = {SLOW_LIB} $(SRAM_LIB_FILES)
export FAST_LIB_FILES = {FAST_LIB} $(SRAM_LIB_FILES)

export DONT_USE_CELLS += {" ".join(DONT_USE)}
export CTS_BUF_LIST = {" ".join(CLOCK_CELLS)}
export HOLD_BUF_CELLS = {" ".join(HOLD_CELLS)}

export MIN_ROUTING_LAYER = {MIN_ROUTING_LAYER}
export MAX_ROUTING_LAYER = {MAX_ROUTING_LAYER}
export MIN_CLK_ROUTING_LAYER = {MIN_CLOCK_LAYER}
export SET_RC_TCL = {out / "setRC.tcl"}
"""
    return "# Generated by flow/platform.py from the stock sky130hd platform\n\n" + stock + extra


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    temporary = path.with_suffix(path.suffix + ".tmp")
    temporary.write_text(text)
    temporary.replace(path)


def build(out):
    for name in SRAMS:
        print(f"platform: {name}")
        write(out / "lib" / f"{name}.lib", sram_liberty((SRAM_KIT / "lib" / f"{name}_TT_1p8V_25C.lib").read_text()))
        write(out / "lef" / f"{name}.lef", sram_lef((SRAM_KIT / "lef" / f"{name}.lef").read_text()))
    write(out / "setRC.tcl", set_rc())
    write(out / "make_tracks.tcl", (STOCK / "make_tracks.tcl").read_text())
    write(out / "config.mk", config(out))


def check(out):
    for name in SRAMS:
        liberty = (out / "lib" / f"{name}.lib").read_text()
        if re.search(r"max_transition\s*:\s*0\.04", liberty):
            sys.exit(f"platform: {name}.lib still has the 0.04 ns limit")
        lef = (out / "lef" / f"{name}.lef").read_text()
        inputs_count = len(re.findall(r"DIRECTION INPUT ;", lef))
        areas = len(re.findall(r"ANTENNAGATEAREA", lef))
        if inputs_count == 0 or areas != inputs_count:
            sys.exit(f"platform: {name}.lef has {areas} gate areas for {inputs_count} inputs")
        print(f"platform: {name}: {inputs_count} inputs with gate area, pin slew limit removed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/platform/sky130hd")
    parser.add_argument("--force", action="store_true")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    stamp = out / "inputs.sha256"
    wanted = digest(inputs())
    if not args.force and stamp.is_file() and stamp.read_text().strip() == wanted:
        print(f"platform: {out} is up to date")
        return

    print(f"platform: building {out}")
    if out.exists():
        shutil.rmtree(out)
    build(out)
    check(out)
    write(stamp, wanted + "\n")


if __name__ == "__main__":
    main()
