# Galago-IVTC flow settings

export DESIGN_NAME = galago_ivtc
export DESIGN_NICKNAME = galago_ivtc
export PLATFORM = sky130hd

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_DIR
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export PLATFORM_DIR = $(PROJECT_DIR)/build/platform/sky130hd

# ---------------------------------------------------------------------------
# Sources

# Take the file list from design.json unless DESIGN_FILES names the files
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
export VERILOG_FILES = $(foreach file,$(DESIGN_FILES),$(if $(filter /%,$(file)),$(file),$(PROJECT_DIR)/$(file)))
export SYNTH_HDL_FRONTEND = slang

# The flow times both modes in one SDC, with the test inputs left free
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SCAN_FREE = 1

# ---------------------------------------------------------------------------
# Synthesis

export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 12350
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export SYNTH_CLOCK_GATE = sky130_fd_sc_hd__sdlclkp_2
export SYNTH_CLOCK_GATE_MIN = 4

# ---------------------------------------------------------------------------
# Floorplan

export UTILIZATION_TARGET = 46
export CORE_ASPECT = 1.5
export DIE_MARGIN = 10
export TAP_DISTANCE = 14
export MACRO_HALO = 10
export MACRO_CHANNEL = 60

export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl

# ---------------------------------------------------------------------------
# Placement

export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl

# Stitch the scan chains by location once global placement has spread the flops,
# ahead of repair_design, which then buffers the long chain links
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Repair slew and load with some margin. At 10% the statistics SRAM's dout0[2]
# came out at 28.9 fF after extraction against its 27.6 fF limit (run r2).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# ---------------------------------------------------------------------------
# Clock tree

# Balance the levels of gated and free branches, and keep leaf clusters small:
# in run r2 a leaf net of a gate that synthesis inferred spanned 950 um and
# gave 318 ps of clock slew at the typical corner
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size 20 -sink_clustering_max_diameter 100 \
  -buf_list {$(CTS_BUF_LIST)}
