# Hand-off parasitics of one corner

source [file join [file dirname [info script]] handoff_common.tcl]

set corner $::env(HANDOFF_CORNER)
set odb [handoff_input HANDOFF_ODB]
set rules [handoff_input HANDOFF_RCX_RULES]
set via_lef [handoff_input HANDOFF_VIA_LEF]
set spef [handoff_output HANDOFF_SPEF]

puts "handoff: $corner: reading $odb"
read_db $odb

# Set the kit's via resistances
# The flow's technology LEF gives the cut layers no resistance, so OpenRCX
# would treat every via as a short. Take the values of the kit's nominal
# technology LEF at every corner, as sign-off does.
set tech [ord::get_db_tech]
set layer ""
set vias 0
set stream [open $via_lef]
foreach line [split [read $stream] \n] {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^END\s} $line]} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set cut [$tech findLayer $layer]
    if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
      $cut setResistance $ohms
      puts "handoff: $corner: $layer $ohms ohm per cut"
      incr vias
    }
  }
}
close $stream
if {$vias == 0} {
  error "handoff: $via_lef gives no cut layer of the database a resistance"
}

puts "handoff: $corner: extracting with $rules"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

write_spef $spef
handoff_written $spef

if {[catch {exec grep -c {^\*D_NET} $spef} nets] || $nets == 0} {
  error "handoff: $spef holds no net"
}
puts "handoff: $corner: $nets nets in [file tail $spef]"
