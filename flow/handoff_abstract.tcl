# Hand-off abstract and supply netlist

source [file join [file dirname [info script]] handoff_common.tcl]

set libraries [handoff_input LIB_FILES]
set odb [handoff_input HANDOFF_ODB]
set lef [handoff_output HANDOFF_LEF]
set netlist [handoff_output HANDOFF_SUPPLY_NETLIST]

foreach library $libraries { read_liberty $library }
puts "handoff: reading $odb"
read_db $odb

# Write the abstract
# -bloat_occupied_layers covers each layer that the block uses with one
# obstruction over its extent. No wire of the integration may cross the
# block: it would couple to nets that the block's timing views do not see.
# The default abstract leaves gaps between the wires of met1 to met4, and
# blocks met5 over the straps' whole extent all the same.
puts "handoff: writing the abstract"
write_abstract_lef -bloat_occupied_layers $lef
handoff_written $lef

# Write the netlist with supply pins
# Leave out the same physical-only cells as the flow's final netlist
source $::env(SCRIPTS_DIR)/util.tcl
puts "handoff: writing the netlist with supply pins"
write_verilog -include_pwr_gnd -remove_cells [find_physical_only_masters] $netlist
handoff_written $netlist
