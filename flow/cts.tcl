source $::env(FLOW_DIR)/hold_repair.tcl

# Buffer the wires from the clock ports to the tree roots. The tree builder
# left the 1,690 um from the west-edge core_clk port to its root unbuffered in
# run r2 (1.12 ns of slew at the root's input at the slow corner). A limit of
# 300 um also buffered 44 wires inside the tree, on some branches only, and
# the register skew at the slow corner rose from 0.86 to 2.53 ns. At 800 um
# only the two port wires are buffered (trials of 500, 600 and 800 um on the
# r3 placement gave 1.23, 0.89 and 0.86 ns of skew and 0.46, 0.44 and 0.59 ns
# of worst clock slew at the slow corner).
repair_clock_nets -max_wire_length 800

# Bring every clock net under the typical-corner slew limit (flow/clock_nets.tcl)
source $::env(FLOW_DIR)/clock_nets.tcl

# Bring the port registers of core_clk near their mean arrival (flow/port_skew.tcl)
source $::env(FLOW_DIR)/port_skew.tcl

# Repair slew, load and wire length after the tree step. The tree stage
# moves clock gates that synthesis inferred, away from their enables'
# drivers: in runs r7 and r9 one such enable (_71434_/GATE) read 1.6 ns
# worse after the tree than routed, until global routing repaired it.
# The slew margin is 35%, above the 20% of the other stages, because the
# Steiner estimate misses extraction by 28% on one net in ten and sign-off's
# slow corner reads 6% more C than the flow's extraction (run r13). At 20%
# the repair at global route then resized 56 drivers that the tree database
# had left, and a 660 um net (net6622) still ended at 0.764 ns, over the
# 0.75 ns limit.
set tree_slew_margin 35
estimate_parasitics -placement
repair_design -verbose -cap_margin $::env(CAP_MARGIN) -slew_margin $tree_slew_margin

# Read the constraints again now that the tree is built, so that port budgets count from the real clock arrival
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement

# Repair setup and hold against propagated clocks
# The setup margin is 0.4 ns here, against 0.1 ns at global route. In run
# r23 the tree step left _72586_/GATE at +0.21 ns, the global-route estimate
# put it inside the 0.1 ns margin, and that repair took out a placement
# buffer (place6649) behind u_stream_in.pixel_x[0]. The 100 worst post-tree
# endpoints were then timed on another netlist than the routed one, 0.256 ns
# apart on the mean. Repairing to the wider margin here leaves the later
# repair little to change.
set tree_setup_margin 0.4
set flow_setup_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $tree_setup_margin
repair_setup_helper
set ::env(SETUP_SLACK_MARGIN) $flow_setup_margin
repair_hold_cells -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Repair the nets that the hold buffers loaded
# On the r13 placement they left 462 nets within the margin.
estimate_parasitics -placement
repair_design -verbose -cap_margin $::env(CAP_MARGIN) -slew_margin $tree_slew_margin

# Legalize the clock and repair buffers
detailed_placement
check_placement -verbose
