# Hand-off timing view of one corner

source [file join [file dirname [info script]] handoff_common.tcl]

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
if {$mode ni {func shift}} {
  error "handoff: HANDOFF_MODE must be func or shift, not $mode"
}
set libraries [handoff_input [string toupper $corner]_LIB_FILES]
set odb [handoff_input HANDOFF_ODB]
set spef [handoff_input HANDOFF_SPEF]
set sdc [handoff_input HANDOFF_SDC]
set view [handoff_output HANDOFF_LIBERTY]

# Load this corner alone
# With several corners in one session, write_timing_model takes the
# clock-to-output of the slow one into every view, and the fast view then
# hides hold misses at the next level up.
foreach library $libraries {
  puts "handoff: $mode $corner: reading $library"
  read_liberty $library
}
puts "handoff: $mode $corner: reading $odb"
read_db $odb
puts "handoff: $mode $corner: reading $spef"
read_spef $spef

# Derive the constraints of the view
# write_timing_model adds the delay of the clock port's driving cell to
# every arc, so the view is timed from a copy of the mode's SDC without
# set_driving_cell.
set stream [open $sdc]
set text [read $stream]
close $stream
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    if {[string index [string trimright $line] end] eq "\\"} {
      error "handoff: $sdc continues a set_driving_cell line, which the filter cannot drop"
    }
    incr dropped
    continue
  }
  lappend kept $line
}
set views_sdc [file join $::env(HANDOFF_WORK) ${mode}_views_$corner.sdc]
file mkdir [file dirname $views_sdc]
set stream [open $views_sdc w]
puts -nonewline $stream [join $kept \n]
close $stream
puts "handoff: $mode $corner: $views_sdc, $dropped set_driving_cell lines dropped"

# Time the mode
# The flow's settings export FLOW_SCAN_FREE, which leaves the test inputs
# free for repair. Unset it, so that scan_en and scan_mode are held by case
# analysis as sign-off times each mode.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]

# Read the SPEF again
# Once the SDC's port budgets have timed the design, the timer keeps each
# net's reduced model, which misses the SDC's later changes. Without this
# read the clock-to-output arcs came out 0.08 ns longer at the slow corner.
read_spef $spef

puts "handoff: $mode $corner: worst slack of the session"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

puts "handoff: $mode $corner: writing the timing model"
write_timing_model -library_name [file rootname [file tail $view]] -cell_name galago_ivtc $view
handoff_written $view

# Add the header
set stream [open $view]
set text [read $stream]
close $stream
set header [list \
  "/*" \
  " * galago_ivtc, mode $mode, corner [file rootname [file tail [lindex $libraries 0]]]" \
  " * Parasitics: [file tail $spef]; constraints: [file tail $sdc] without set_driving_cell" \
  " * SRAM timing is an estimate: the macros have typical-only models, which" \
  " * sign-off derates by 10%." \
  " * The arcs carry no derate, since write_timing_model sets the SDC's derates" \
  " * aside: apply the integration's derates to the instance." \
  " */"]
set stream [open $view w]
puts $stream [join $header \n]
puts -nonewline $stream $text
close $stream
puts "handoff: $mode $corner: view done"
