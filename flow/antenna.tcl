# Antenna repair after global route

# A repair_design here, after the diodes, stops with EST-0104 (inconsistent
# parasitics state) in this OpenROAD, so the diodes' load is not repaired
# again before detailed routing. The SRAM input buffers of flow/pre_cts.tcl
# take away the long nets that needed most of the diodes in run r2.
repair_antennas -iterations 5 -ratio_margin 30
