# Galago-IVTC build

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
# Thread counts. The router's result depends on its thread count, so each
# back-end stage has its own, pinned to the count of the run on record (r6:
# placement at 8, the tree step at 6, routing at 7); NUM_CORES also sets the
# sign-off run's parallel jobs.
NUM_CORES ?= 8
CTS_CORES ?= 6
ROUTE_CORES ?= 7
FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base

DESIGN_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

PLATFORM_OUT := build/platform/sky130hd
PLATFORM_STAMP := $(PLATFORM_OUT)/inputs.sha256
RESULTS := $(FLOW_WORK)/results/sky130hd/galago_ivtc/$(FLOW_VARIANT)
REPORTS := $(FLOW_WORK)/reports/sky130hd/galago_ivtc/$(FLOW_VARIANT)
STAMPS := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) \
  DESIGN_FILES="$(DESIGN_FILES)"

.PHONY: all platform synth floorplan place check-floorplan check-floorplan-bad FORCE

all: place

# Technology set-up, rebuilt by the script when its inputs' content changes
platform: $(PLATFORM_STAMP)

$(PLATFORM_STAMP): FORCE
	$(PYTHON) flow/platform.py --out $(PLATFORM_OUT)

# Each stage reruns when the content of its inputs changes
SYNTH_INPUTS := design.json $(DESIGN_FILES) flow/config.mk flow/synth.tcl $(PLATFORM_STAMP)
NETLIST_INPUTS := $(RESULTS)/1_2_yosys.v constraints/func.sdc flow/config.mk $(PLATFORM_STAMP)
FLOORPLAN_INPUTS := $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc flow/config.mk \
  flow/geometry.tcl flow/floorplan.tcl flow/scan.tcl flow/macros.tcl flow/tapcell.tcl \
  flow/pdn.tcl $(PLATFORM_STAMP)
PLACE_INPUTS := $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/config.mk \
  flow/geometry.tcl flow/pins.tcl flow/padding.tcl flow/scan_stitch.tcl $(PLATFORM_STAMP)

$(STAMPS)/synth.sha256: $(PLATFORM_STAMP) FORCE
	@$(PYTHON) flow/stamp.py $@ $(SYNTH_INPUTS)

$(STAMPS)/netlist.sha256: $(RESULTS)/1_2_yosys.v FORCE
	@$(PYTHON) flow/stamp.py $@ $(NETLIST_INPUTS)

$(STAMPS)/floorplan.sha256: $(RESULTS)/1_synth.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(FLOORPLAN_INPUTS)

$(STAMPS)/place.sha256: $(RESULTS)/2_floorplan.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(PLACE_INPUTS)

synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth.sha256
	$(ORFS) do-yosys-canonicalize do-yosys

# A new SDC needs only a new database, not a new netlist
$(RESULTS)/1_synth.odb: $(STAMPS)/netlist.sha256
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(ORFS) do-floorplan

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha256
	$(ORFS) do-place
	PICTURE_ODB=$@ PICTURE_OUT=$(REPORTS)/3_place.png openroad -python -exit -no_init flow/picture.py

# Floorplan and scan targets on the placed database, with the flow's settings
CHECK_FLOORPLAN := $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
  ODB=$(abspath $(RESULTS)/3_place.odb)

check-floorplan: $(RESULTS)/3_place.odb
	$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan

# The check must fail on a flipped and shifted macro, on a broken chain, and
# on an SRAM supply pin left off VPWR (on both supply items)
check-floorplan-bad: $(RESULTS)/3_place.odb
	! $(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan_bad \
	  FLOORPLAN_EDIT=$(CURDIR)/tests/cases/floorplan_flipped_macro.tcl
	! $(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan_bad_scan \
	  FLOORPLAN_EDIT=$(CURDIR)/tests/cases/scan_broken_chain.tcl
	! $(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan_bad_supply \
	  FLOORPLAN_EDIT=$(CURDIR)/tests/cases/floorplan_unconnected_supply.tcl
	grep -q '^FAIL  u_line_store/u_cur vccd1 grid ' $(FLOW_WORK)/logs/sky130hd/galago_ivtc/$(FLOW_VARIANT)/check_floorplan_bad_supply.log
	grep -q '^FAIL  instance supply pins ' $(FLOW_WORK)/logs/sky130hd/galago_ivtc/$(FLOW_VARIANT)/check_floorplan_bad_supply.log

FORCE:

# Project checks that sign-off does not cover
CHECKS_WORK ?= build/checks

.PHONY: fourstate scan-shift

# No control output unknown after reset, on the RTL and the synthesized netlist
fourstate: $(RESULTS)/1_synth.odb
	$(PYTHON) scripts/fourstate.py --rtl --netlist $(RESULTS)/1_2_yosys.v --build $(CHECKS_WORK)/fourstate

# Status transfer latency against the interface's bounds, on the RTL
STATUS_LATENCY_WORK ?= $(CHECKS_WORK)/status_latency
STATUS_LATENCY_RTL ?= rtl/status_sync.sv

.PHONY: status-latency status-latency-bad

status-latency:
	mkdir -p $(STATUS_LATENCY_WORK)
	iverilog -g2012 -o $(STATUS_LATENCY_WORK)/sim rtl/sync_bit.sv rtl/reset_sync.sv $(STATUS_LATENCY_RTL) tests/status_sync_tb.sv
	vvp -n $(STATUS_LATENCY_WORK)/sim | tee $(STATUS_LATENCY_WORK)/status_latency.log
	grep -q "^STATUS LATENCY PASS" $(STATUS_LATENCY_WORK)/status_latency.log

# The check must fail on a status crossing that drops a send meeting a transfer
status-latency-bad:
	rm -rf $(CHECKS_WORK)/status_latency_bad
	mkdir -p $(CHECKS_WORK)/status_latency_bad/rtl
	cp rtl/status_sync.sv $(CHECKS_WORK)/status_latency_bad/rtl/
	patch -p1 --batch -d $(CHECKS_WORK)/status_latency_bad -i $(CURDIR)/tests/cases/status_sync_dropped_send.patch
	! $(MAKE) --no-print-directory status-latency STATUS_LATENCY_WORK=$(CHECKS_WORK)/status_latency_bad \
	  STATUS_LATENCY_RTL=$(CHECKS_WORK)/status_latency_bad/rtl/status_sync.sv

# Shift a pattern through every scan chain of the final netlist
SCAN_NETLIST ?= $(RESULTS)/6_final.v

scan-shift:
	$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) --build $(CHECKS_WORK)/scan_shift

# Clock tree, routing and finishing
# These stages run the ORFS steps directly on the placed database, with the project's hooks
include flow/backend.mk
BACK_END := $(BACK_END_SETTINGS) SKIP_CTS_REPAIR_TIMING=1 POST_CTS_TCL=$(CURDIR)/flow/cts.tcl \
  PROJECT_SDC=$(CURDIR)/constraints/func.sdc PRE_CTS_TCL=$(CURDIR)/flow/pre_cts.tcl \
  PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/global_route.tcl POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/antenna.tcl \
  PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/detail_route_pre.tcl POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/detail_route_post.tcl \
  HOLD_SLACK_MARGIN=0.15 SETUP_SLACK_MARGIN=0.1 SKIP_REPORT_METRICS=1

.PHONY: cts route finish signoff

CTS_INPUTS := $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc constraints/func.sdc flow/config.mk \
  flow/cts.tcl flow/pre_cts.tcl flow/padding.tcl flow/clock_roots.tcl flow/macro_buffers.tcl \
  flow/port_buffers.tcl flow/clock_nets.tcl flow/port_skew.tcl flow/hold_repair.tcl flow/backend.mk $(PLATFORM_STAMP)
ROUTE_INPUTS := $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/config.mk flow/global_route.tcl \
  flow/hold_repair.tcl flow/antenna.tcl flow/detail_route_pre.tcl flow/detail_route_post.tcl \
  flow/backend.mk $(PLATFORM_STAMP)
FINISH_INPUTS := $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/config.mk flow/backend.mk $(PLATFORM_STAMP)

$(STAMPS)/cts.sha256: $(RESULTS)/3_place.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(CTS_INPUTS)

$(STAMPS)/route.sha256: $(RESULTS)/4_cts.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(ROUTE_INPUTS)

$(STAMPS)/finish.sha256: $(RESULTS)/5_route.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(FINISH_INPUTS)

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha256
	$(ORFS) $(BACK_END) NUM_CORES=$(CTS_CORES) do-cts

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha256
	$(ORFS) $(BACK_END) NUM_CORES=$(ROUTE_CORES) do-route

finish: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(STAMPS)/finish.sha256
	$(ORFS) $(BACK_END) do-finish do-gds

# ECO round on the routed database with sign-off's own extraction, then
# finishing again (flow/eco.tcl). It runs once for each routed database: the
# stamp holds the hashes of the database it wrote and of its scripts.
# Not in the sign-off chain, since runs r6 to r11 left no violation for it.
# ECO_PORT_STAGES=1 adds the port-register stages of flow/port_stages.tcl on
# sign-off's parasitics; on a copy of r23's databases that round's route
# left 476 violations (runs/r24/eco_port_trial.txt).
ECO_SIGNOFF ?= build/signoff/eco_extraction
ECO_HASH = sha256sum $(RESULTS)/5_route.odb flow/eco.tcl flow/port_stages.tcl flow/hold_repair.tcl flow/backend.mk | sha256sum

.PHONY: eco

eco: finish
	@if [ -f $(STAMPS)/eco.done ] && [ "$$($(ECO_HASH))" = "$$(cat $(STAMPS)/eco.done)" ]; then \
	  echo "eco: the routed database has had its round"; exit 0; fi; \
	rm -rf $(ECO_SIGNOFF); \
	signoff run signoff/galago_ivtc.toml --only parasitics -j $(NUM_CORES) --out $(ECO_SIGNOFF) || true; \
	$(ORFS) $(BACK_END) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_PARASITICS=$(abspath $(ECO_SIGNOFF))/parasitics ECO_HOLD_MARGIN=0.05 && \
	$(ORFS) $(BACK_END) do-finish do-gds && \
	$(PYTHON) flow/stamp.py $(STAMPS)/finish.sha256 $(FINISH_INPUTS) && \
	touch $(RESULTS)/6_final.gds && \
	$(ECO_HASH) > $(STAMPS)/eco.done

# Hand-off views from the final routed database
HANDOFF ?= build/handoff
HANDOFF_WORK ?= $(CHECKS_WORK)/handoff
HANDOFF_CORES ?= 2
HANDOFF_ODB ?= $(RESULTS)/6_final.odb
HANDOFF_SLOW := ss_100C_1v60
HANDOFF_FAST := ff_n40C_1v95
PDK_ROOT ?= /opt/pdk

# The platform's OpenRCX rules hold one model, close to nominal, so each
# corner takes the kit's rules as sign-off does: maximum RC at slow, minimum
# at fast.
HANDOFF_RCX_SLOW ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
HANDOFF_RCX_FAST ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
HANDOFF_VIA_LEF ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

# The views read these; another SPEF can stand in for the extracted one
HANDOFF_SPEF_SLOW ?= $(HANDOFF)/spef/galago_ivtc_$(HANDOFF_SLOW).spef
HANDOFF_SPEF_FAST ?= $(HANDOFF)/spef/galago_ivtc_$(HANDOFF_FAST).spef

# Technology set-up, every file that flow/platform.py writes, with the macro
# names of its SRAMS list
HANDOFF_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
HANDOFF_SETUP := $(addprefix $(PLATFORM_OUT)/,config.mk setRC.tcl make_tracks.tcl inputs.sha256 \
  $(foreach sram,$(HANDOFF_SRAMS),lib/$(sram).lib lef/$(sram).lef))
HANDOFF_SRAM_KIT ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib

# Own-check records of the final layout, as make target:file under CHECKS_WORK
HANDOFF_RECORDS := cap-correlation:cap_correlation/compare.tsv cap-correlation:cap_correlation/unmatched.tsv \
  slack-correlation:slack_correlation/slack_correlation.tsv rc-fit:rc_fit/rc_fit.tsv \
  rc-fit-global:rc_fit_global/rc_fit.tsv rc-fit-placement:rc_fit_placement/placement_rc.tsv \
  sram-capture:sram_capture/sram_capture.txt sram-capture:sram_capture/sram_capture.tsv

# Repair and slack margins of the back end, as the stages got them
HANDOFF_MARGINS := SLEW_MARGIN CAP_MARGIN HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
HANDOFF_FLOW_MARGINS := $(filter $(addsuffix =%,$(HANDOFF_MARGINS)),$(BACK_END))

HANDOFF_INPUTS := $(HANDOFF_ODB) $(RESULTS)/6_final.v $(RESULTS)/6_final.gds $(RESULTS)/6_final.sdc \
  constraints/func.sdc constraints/shift.sdc flow/config.mk $(HANDOFF_SETUP) \
  $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_KIT)/$(sram)_TT_1p8V_25C.lib) \
  $(HANDOFF_RCX_SLOW) $(HANDOFF_RCX_FAST) $(HANDOFF_VIA_LEF)
HANDOFF_RUN := $(ORFS) NUM_CORES=$(HANDOFF_CORES) LOG_DIR=$(abspath $(HANDOFF_WORK)) \
  HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) run

.PHONY: handoff handoff-views

handoff: finish
	$(MAKE) --no-print-directory handoff-views

# Only reads the final files and the own checks' records, and stops if one is
# missing. A record older than the final database was made on an earlier
# layout, so it stops the target too.
handoff-views:
	@missing=""; for file in $(HANDOFF_INPUTS); do [ -s $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff: missing input:$$missing"; exit 1; fi; \
	echo "handoff: inputs present"
	@failed=0; for record in $(HANDOFF_RECORDS); do \
	  check=$${record%%:*}; file=$(CHECKS_WORK)/$${record#*:}; \
	  if [ ! -s $$file ]; then echo "handoff: missing record $$file, written by make $$check"; failed=1; \
	  elif [ $(HANDOFF_ODB) -nt $$file ]; then \
	    echo "handoff: record $$file is older than $(HANDOFF_ODB), run make $$check again"; failed=1; fi; \
	done; \
	if [ $$failed = 1 ]; then exit 1; fi; \
	echo "handoff: records present"
	@if [ "$(words $(HANDOFF_FLOW_MARGINS))" != "$(words $(HANDOFF_MARGINS))" ]; then \
	  echo "handoff: the back-end settings give only $(HANDOFF_FLOW_MARGINS) of $(HANDOFF_MARGINS)"; exit 1; fi; \
	echo "handoff: writing $(HANDOFF)"
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/netlist $(HANDOFF)/sdc $(HANDOFF)/records $(HANDOFF_WORK)

# Copy the layout, the constraints and the set-up
	cp $(RESULTS)/6_final.gds $(HANDOFF)/gds/galago_ivtc.gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/netlist/galago_ivtc.v
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF)/sdc/
	cp $(RESULTS)/6_final.sdc $(HANDOFF)/sdc/galago_ivtc_flow.sdc
	cp -r $(PLATFORM_OUT) $(HANDOFF)/setup

# Copy the own checks' records
	@for record in $(HANDOFF_RECORDS); do file=$${record#*:}; \
	  echo "handoff: record $$file"; \
	  mkdir -p $(HANDOFF)/records/$$(dirname $$file) && cp $(CHECKS_WORK)/$$file $(HANDOFF)/records/$$file || exit 1; \
	done

# Write the margins of the flow and the constraints
	@echo "handoff: record margins.txt"
	@{ echo "Galago-IVTC margins" && echo && \
	  echo "Repair margins up to placement, in percent (flow/config.mk)" && \
	  sed -nE 's/^export (SLEW_MARGIN|CAP_MARGIN) *= *([^ ]+).*/\1=\2/p' flow/config.mk | grep . && echo && \
	  echo "Repair margins in percent and slack margins in ns, clock tree to finishing (Makefile, flow/backend.mk)" && \
	  printf '%s\n' $(HANDOFF_FLOW_MARGINS) && echo && \
	  echo "Slew margin in percent and setup margin in ns of the clock tree step's own repair (flow/cts.tcl)" && \
	  sed -nE 's/^set (tree_slew_margin|tree_setup_margin) ([0-9.]+).*/\1=\2/p' flow/cts.tcl | grep . && echo && \
	  echo "Derates, clock uncertainty and slew limit of both modes" && \
	  ( cd $(HANDOFF)/sdc && grep -E '^(set_clock_uncertainty|set_timing_derate|set_max_transition)' func.sdc shift.sdc ); \
	} > $(HANDOFF)/records/margins.txt

# Extract each corner
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_parasitics.tcl RUN_LOG_NAME_STEM=parasitics_slow \
	  HANDOFF_CORNER=slow HANDOFF_RCX_RULES=$(HANDOFF_RCX_SLOW) HANDOFF_VIA_LEF=$(HANDOFF_VIA_LEF) \
	  HANDOFF_SPEF=$(abspath $(HANDOFF)/spef/galago_ivtc_$(HANDOFF_SLOW).spef)
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_parasitics.tcl RUN_LOG_NAME_STEM=parasitics_fast \
	  HANDOFF_CORNER=fast HANDOFF_RCX_RULES=$(HANDOFF_RCX_FAST) HANDOFF_VIA_LEF=$(HANDOFF_VIA_LEF) \
	  HANDOFF_SPEF=$(abspath $(HANDOFF)/spef/galago_ivtc_$(HANDOFF_FAST).spef)

# Write the timing views and the abstract
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_timing.tcl RUN_LOG_NAME_STEM=timing_slow \
	  HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF_SLOW)) HANDOFF_SDC=$(CURDIR)/constraints/func.sdc \
	  HANDOFF_LIBERTY=$(abspath $(HANDOFF)/lib/galago_ivtc_func_$(HANDOFF_SLOW).lib)
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_timing.tcl RUN_LOG_NAME_STEM=timing_fast \
	  HANDOFF_MODE=func HANDOFF_CORNER=fast HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF_FAST)) HANDOFF_SDC=$(CURDIR)/constraints/func.sdc \
	  HANDOFF_LIBERTY=$(abspath $(HANDOFF)/lib/galago_ivtc_func_$(HANDOFF_FAST).lib)
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_timing.tcl RUN_LOG_NAME_STEM=timing_shift_slow \
	  HANDOFF_MODE=shift HANDOFF_CORNER=slow HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF_SLOW)) \
	  HANDOFF_SDC=$(CURDIR)/constraints/shift.sdc \
	  HANDOFF_LIBERTY=$(abspath $(HANDOFF)/lib/galago_ivtc_shift_$(HANDOFF_SLOW).lib)
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_timing.tcl RUN_LOG_NAME_STEM=timing_shift_fast \
	  HANDOFF_MODE=shift HANDOFF_CORNER=fast HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF_FAST)) \
	  HANDOFF_SDC=$(CURDIR)/constraints/shift.sdc \
	  HANDOFF_LIBERTY=$(abspath $(HANDOFF)/lib/galago_ivtc_shift_$(HANDOFF_FAST).lib)
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_abstract.tcl RUN_LOG_NAME_STEM=abstract \
	  HANDOFF_LEF=$(abspath $(HANDOFF)/lef/galago_ivtc.lef) \
	  HANDOFF_SUPPLY_NETLIST=$(abspath $(HANDOFF)/netlist/galago_ivtc_supply.v)

# Check the views and the set-up, then list the package
	$(PYTHON) scripts/check_handoff.py --odb $(HANDOFF_ODB) --work $(HANDOFF_WORK) \
	  --netlist $(HANDOFF)/netlist/galago_ivtc.v --supply-netlist $(HANDOFF)/netlist/galago_ivtc_supply.v \
	  --lef $(HANDOFF)/lef/galago_ivtc.lef --slow $(HANDOFF)/lib/galago_ivtc_func_$(HANDOFF_SLOW).lib \
	  --fast $(HANDOFF)/lib/galago_ivtc_func_$(HANDOFF_FAST).lib \
	  --shift-slow $(HANDOFF)/lib/galago_ivtc_shift_$(HANDOFF_SLOW).lib \
	  --shift-fast $(HANDOFF)/lib/galago_ivtc_shift_$(HANDOFF_FAST).lib \
	  --setup $(HANDOFF)/setup --sram-kit $(HANDOFF_SRAM_KIT) --sdc $(HANDOFF)/sdc/func.sdc
	$(PYTHON) flow/handoff_manifest.py $(HANDOFF) --source $(HANDOFF_ODB) \
	  --made-by "gds/galago_ivtc.gds=copy of the flow's 6_final.gds" \
	  --made-by "netlist/galago_ivtc.v=copy of the flow's 6_final.v" \
	  --made-by "netlist/galago_ivtc_supply.v=write_verilog -include_pwr_gnd, flow/handoff_abstract.tcl" \
	  --made-by "lef/galago_ivtc.lef=write_abstract_lef -bloat_occupied_layers, flow/handoff_abstract.tcl" \
	  --made-by "spef/*$(HANDOFF_SLOW).spef=OpenRCX with $(notdir $(HANDOFF_RCX_SLOW)), flow/handoff_parasitics.tcl" \
	  --made-by "spef/*$(HANDOFF_FAST).spef=OpenRCX with $(notdir $(HANDOFF_RCX_FAST)), flow/handoff_parasitics.tcl" \
	  --made-by "lib/*func_$(HANDOFF_SLOW).lib=write_timing_model, mode func, $(notdir $(HANDOFF_SPEF_SLOW)), flow/handoff_timing.tcl" \
	  --made-by "lib/*func_$(HANDOFF_FAST).lib=write_timing_model, mode func, $(notdir $(HANDOFF_SPEF_FAST)), flow/handoff_timing.tcl" \
	  --made-by "lib/*shift_$(HANDOFF_SLOW).lib=write_timing_model, mode shift, $(notdir $(HANDOFF_SPEF_SLOW)), flow/handoff_timing.tcl" \
	  --made-by "lib/*shift_$(HANDOFF_FAST).lib=write_timing_model, mode shift, $(notdir $(HANDOFF_SPEF_FAST)), flow/handoff_timing.tcl" \
	  --made-by "sdc/func.sdc=copy of constraints/func.sdc (mode func)" \
	  --made-by "sdc/shift.sdc=copy of constraints/shift.sdc (mode shift)" \
	  --made-by "sdc/galago_ivtc_flow.sdc=copy of the flow's 6_final.sdc (both modes, test inputs free)" \
	  --made-by "setup/config.mk=stock sky130hd config.mk with the SRAM views, corners, don't-use, clock-tree and hold-buffer lists and routing layers added, paths as on the build machine, flow/platform.py" \
	  --made-by "setup/setRC.tcl=layer, via and wire RC before routing, fitted to OpenRCX extraction of this block, flow/platform.py" \
	  --made-by "setup/make_tracks.tcl=copy of the stock sky130hd make_tracks.tcl, flow/platform.py" \
	  --made-by "setup/inputs.sha256=sha256 over the set-up's inputs (the script, the stock platform, the cell and SRAM views), flow/platform.py" \
	  --made-by "setup/lib/*.lib=the kit's typical SRAM Liberty without its 0.04 ns max_transition on addr0, addr1 and wmask0, flow/platform.py" \
	  --made-by "setup/lef/*.lef=the kit's SRAM LEF as LEF 5.7, with an antenna gate area on every input pin, flow/platform.py" \
	  --made-by "records/cap_correlation/compare.tsv=make cap-correlation, wire C of the global-route estimate against extraction per net, scripts/cap_correlation.tcl" \
	  --made-by "records/cap_correlation/unmatched.tsv=make cap-correlation, nets found on one side only, scripts/cap_correlation.tcl" \
	  --made-by "records/slack_correlation/slack_correlation.tsv=make slack-correlation, post-CTS against routed slack per endpoint, scripts/slack_correlation.tcl" \
	  --made-by "records/rc_fit/rc_fit.tsv=make rc-fit, the set-up's layer and via RC against a fit to extraction over routed lengths, scripts/rc_fit.py" \
	  --made-by "records/rc_fit_global/rc_fit.tsv=make rc-fit-global, the set-up's layer RC against a fit over global-route lengths, scripts/rc_fit.py" \
	  --made-by "records/rc_fit_placement/placement_rc.tsv=make rc-fit-placement, the set-up's wire RC against a fit over Steiner lengths, scripts/rc_fit.py" \
	  --made-by "records/sram_capture/sram_capture.txt=make sram-capture, worst SRAM capture margin per macro and corner, scripts/sram_capture.tcl" \
	  --made-by "records/sram_capture/sram_capture.tsv=make sram-capture, SRAM capture margin per flop, scripts/sram_capture.tcl" \
	  --made-by "records/margins.txt=make handoff-views, repair and slack margins of the flow, derates, uncertainty and slew limit of the SDCs" \
	  --note "Corners: slow sky130_fd_sc_hd__$(HANDOFF_SLOW) with maximum RC, fast sky130_fd_sc_hd__$(HANDOFF_FAST) with minimum RC" \
	  --note "SRAM timing is an estimate: typical-only models, derated 10% in sign-off" \
	  --note "SRAM pin slew: setup/lib drops the kit's 0.04 ns limit on addr0, addr1 and wmask0, and the SDC's 0.75 ns limit stands in"

# Own checks on the routed, extracted database
.PHONY: own-checks cap-correlation rc-fit rc-fit-global cap-ceiling rc-fit-placement slack-correlation clock-report sram-capture idle-power

cap-correlation:
	openroad -exit -no_init scripts/cap_correlation.tcl

rc-fit:
	$(PYTHON) scripts/rc_fit.py

# Layer C over global-route lengths, which the table's C follows
rc-fit-global:
	$(PYTHON) scripts/rc_fit.py --lengths global --out $(CHECKS_WORK)/rc_fit_global

# The best that a layer estimate could give on the correlation's nets, from the tables above, also
# with each layer's route count per gcell from the global route's guides
cap-ceiling:
	$(PYTHON) scripts/cap_ceiling.py --compare $(CHECKS_WORK)/cap_correlation/compare.tsv \
	  --routed $(CHECKS_WORK)/rc_fit/wires.tsv --global-wires $(CHECKS_WORK)/rc_fit_global/wires.tsv \
	  --guide $(RESULTS)/route.guide

# Signal and clock wire RC per Steiner um, the placement estimate's, against extraction
rc-fit-placement:
	$(PYTHON) scripts/rc_fit.py --lengths placement --out $(CHECKS_WORK)/rc_fit_placement

slack-correlation:
	openroad -exit -no_init scripts/slack_correlation.tcl

clock-report:
	openroad -exit -no_init scripts/clock_report.tcl

sram-capture:
	openroad -exit -no_init scripts/sram_capture.tcl

idle-power:
	$(PYTHON) scripts/idle_power.py $(RESULTS)/6_final.v --spef $(RESULTS)/6_final.spef --build $(CHECKS_WORK)/idle_power

# Global placement with the search array's registers in a region, on the database after pin placement
.PHONY: region-trial
region-trial:
	openroad -exit -no_init scripts/region_guide_trial.tcl

# Trial, not in the sign-off chain: how much of the capacitance
# correlation's spread comes from neighbours on the same layer. Two arms in
# flow variants of their own, both detailed-routed through the router's first
# pass only (DETAILED_ROUTE_END_ITERATION=0), since with the rule the router
# ran over four times slower than without it: `spacing_rule` routes the tree
# database again with the long signal nets under a spacing rule
# (flow/spacing_trial.tcl), and `spacing_base` takes the base global route as
# it is. Timing is not judged there, so the rule's arm leaves out the repairs
# at global route and the antenna repairs, and lets global routing end with
# overflow. Each arm then gets the capacitance correlation, both RC fits and
# the ceiling of layer models.
SPACING_CHECKS := $(CHECKS_WORK)/spacing_trial
SPACING_BASE := $(FLOW_WORK)/results/sky130hd/galago_ivtc/spacing_base
SPACING_RULE := $(FLOW_WORK)/results/sky130hd/galago_ivtc/spacing_rule
SPACING_DRT := NUM_CORES=$(ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=0 SKIP_ANTENNA_REPAIR_POST_DRT=1 \
  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
SPACING_RULE_ORFS := $(ORFS) $(BACK_END) FLOW_VARIANT=spacing_rule \
  PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/spacing_trial.tcl POST_GLOBAL_ROUTE_TCL= \
  SKIP_INCREMENTAL_REPAIR=1 SKIP_ANTENNA_REPAIR=1 \
  GLOBAL_ROUTE_ARGS="-congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion"

define spacing_checks
	CAP_RESULTS=$(1) CAP_OUT=$(SPACING_CHECKS)/$(2)/cap_correlation \
	  openroad -exit -no_init scripts/cap_correlation.tcl || true
	$(PYTHON) scripts/rc_fit.py --results $(1) --out $(SPACING_CHECKS)/$(2)/rc_fit
	$(PYTHON) scripts/rc_fit.py --results $(1) --lengths global --out $(SPACING_CHECKS)/$(2)/rc_fit_global
	$(PYTHON) scripts/cap_ceiling.py --compare $(SPACING_CHECKS)/$(2)/cap_correlation/compare.tsv \
	  --routed $(SPACING_CHECKS)/$(2)/rc_fit/wires.tsv --global-wires $(SPACING_CHECKS)/$(2)/rc_fit_global/wires.tsv \
	  --guide $(1)/route.guide
	$(PYTHON) scripts/coupling_share.py --spef $(1)/6_final.spef \
	  --compare $(SPACING_CHECKS)/$(2)/cap_correlation/compare.tsv
endef

.PHONY: spacing-trial
spacing-trial: route
	rm -rf $(SPACING_BASE) $(SPACING_RULE) $(SPACING_CHECKS)
	mkdir -p $(SPACING_BASE) $(SPACING_RULE) $(SPACING_CHECKS)
	cp $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/clock_period.txt $(SPACING_RULE)/
	cp $(SPACING_RULE)/* $(RESULTS)/5_1_grt.* $(RESULTS)/route.guide $(SPACING_BASE)/
	$(ORFS) $(BACK_END) FLOW_VARIANT=spacing_base $(SPACING_DRT)
	$(ORFS) $(BACK_END) FLOW_VARIANT=spacing_base do-finish
	$(call spacing_checks,$(SPACING_BASE),base)
	$(SPACING_RULE_ORFS) NUM_CORES=$(ROUTE_CORES) do-5_1_grt
	$(SPACING_RULE_ORFS) $(SPACING_DRT)
	$(SPACING_RULE_ORFS) do-finish
	$(call spacing_checks,$(SPACING_RULE),rule)

# The coupling report must stop on a SPEF whose capacitance unit it cannot read
.PHONY: coupling-share-bad
coupling-share-bad:
	! $(PYTHON) scripts/coupling_share.py --spef tests/cases/coupling_bad_unit.spef \
	  --compare tests/cases/coupling_compare.tsv

# Layout picture of the final GDS (flow/layout_picture.py); only reads the GDS
LAYOUT_PICTURE ?= $(REPORTS)/6_final_layout.png
.PHONY: layout-picture
layout-picture:
	PICTURE_GDS=$(RESULTS)/6_final.gds PICTURE_OUT=$(LAYOUT_PICTURE) $${PYTHON_EXE:-$(PYTHON)} flow/layout_picture.py

# Port equivalence of mutant 109 by a split proof; a proof of one survivor, so not among the own checks
.PHONY: formal
formal:
	bash formal/run.sh $(CHECKS_WORK)/formal

# Run every own check, and fail at the end if any failed
OWN_CHECKS := fourstate scan-shift cap-correlation rc-fit rc-fit-global cap-ceiling rc-fit-placement slack-correlation clock-report sram-capture idle-power

own-checks: finish
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Own checks failed:$$failed"; exit 1; fi; \
	echo "Own checks passed"

# The whole sign-off run and the project's own checks, from a clean checkout
signoff: finish
	@status=0; \
	signoff run signoff/galago_ivtc.toml -j $(NUM_CORES) --out build/signoff/galago_ivtc || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
