# Before the clock tree: padding, the root gates, the SRAM input buffers

source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/clock_roots.tcl
source $::env(FLOW_DIR)/macro_buffers.tcl

# Legalize the moved and the new cells
detailed_placement
check_placement -verbose
