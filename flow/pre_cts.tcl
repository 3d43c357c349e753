# Before the clock tree: padding, the root gates, the SRAM input and output
# buffers and the port buffers, then a repair of slew, load and wire length.
# The moves leave long unbuffered wires behind them: in run r7 the last flop
# of scan chain 6 drove 0.280 pF to its port buffer (4.08 ns of slew at the
# slow corner after the tree), and until global route repaired it the tree's
# timing read that endpoint 2.7 ns worse than routed (slack correlation, r7).
# A clock gate that the tree stage itself moves, after this repair, is not
# covered: in r7 and r9 a gate that synthesis inferred stood about 500 um
# from its enable's driver after the tree (1.6 to 2.9 ns of slew). A repair_design here with the back end's 50% slew margin crashed
# (signal 11) eight minutes in, in the first try of run r4; with the 20% of
# flow/backend.mk it took 23 seconds on the r7 placement (179 slew and one
# load violation, 98 buffers, 176 cells resized).

source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/clock_roots.tcl
source $::env(FLOW_DIR)/macro_buffers.tcl
source $::env(FLOW_DIR)/port_buffers.tcl

# Repair what the moves broke, with the signal wire RC of the technology set-up
estimate_parasitics -placement
repair_design_helper

# Legalize the moved and the new cells
detailed_placement
check_placement -verbose
