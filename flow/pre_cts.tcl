# Before the clock tree: padding, the root gates, the SRAM input and output
# buffers and the port buffers. Slew and load are repaired at global route.
# A repair_design here, with placement parasitics and the back end's 50%
# slew margin, crashed (signal 11) eight minutes in, with 19,000 of 44,460
# nets done, in the first try of run r4.

source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/clock_roots.tcl
source $::env(FLOW_DIR)/macro_buffers.tcl
source $::env(FLOW_DIR)/port_buffers.tcl

# Legalize the moved and the new cells
detailed_placement
check_placement -verbose
