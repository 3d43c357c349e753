source [file join [file dirname [info script]] path_setup.tcl]
set eps {u_comb_prev.extreme[0][0]$_DFF_P_/D u_comb_prev.step_above[0][6]$_DFF_P_/D u_comb_next.step_above[0][2]$_DFF_P_/D u_comb_next.step_above[0][1]$_DFF_P_/D u_comb_next.step_below[0][14]$_DFF_P_/D}
proc show {tag} {
  global eps
  set l {}
  foreach e $eps { lappend l [format %.3f [get_property [get_pins $e] slack_max]] }
  puts "$tag: $l"
}
show nominal
set_wire_rc -signal -h_resistance 1.235000e-03 -v_resistance 1.235000e-03 -h_capacitance [expr 0.75*1.889000e-04] -v_capacitance [expr 0.75*1.304000e-04]
estimate_parasitics -placement
show c075
source $r/build/platform/sky130hd/setRC.tcl
estimate_parasitics -placement
if {[info exists ::env(MARGIN)]} {
  set_dont_use [get_lib_cells {*/*dlygate* */*dlymetal* */*clkdlybuf* */*probe* */*lpflow*}]
  repair_design -slew_margin $::env(MARGIN) -cap_margin 20
  show "repaired$::env(MARGIN) nominal"
  set_wire_rc -signal -h_resistance 1.235000e-03 -v_resistance 1.235000e-03 -h_capacitance [expr 0.75*1.889000e-04] -v_capacitance [expr 0.75*1.304000e-04]
  estimate_parasitics -placement
  show "repaired$::env(MARGIN) c075"
}
