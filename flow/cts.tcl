# Post-CTS timing repair

# Buffer the wires from the clock ports to the tree roots. The tree builder
# left the 1,690 um from the west-edge core_clk port to its root unbuffered in
# run r2 (1.12 ns of slew at the root's input at the slow corner), and the
# plan buffers the clock from the west edge to the middle of the band.
repair_clock_nets -max_wire_length 300

# Read the constraints again now that the tree is built, so that port budgets count from the real clock arrival
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement

# Repair setup and hold against propagated clocks
repair_timing_helper

# Legalize the clock and repair buffers
detailed_placement
check_placement -verbose
