# Post-CTS timing repair

# Read the constraints again now that the tree is built, so that port budgets count from the real clock arrival
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement

# Repair setup and hold against propagated clocks
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose
