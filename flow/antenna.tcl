# Antenna repair after global route

repair_antennas -iterations 5 -ratio_margin 30

# The diodes load their nets. In run r2, 371 diode pins on a few long nets
# came out over the 0.75 ns slew limit at the slow corner, since no repair
# ran after them. Repair slew and load again on the global-route estimate,
# legalize, route the changed nets, and repair the antennas of those nets.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
repair_antennas -iterations 3 -ratio_margin 30
check_antennas
estimate_parasitics -global_routing
