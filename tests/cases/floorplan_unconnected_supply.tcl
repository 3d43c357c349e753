# Unconnected SRAM supply

# Leave vccd1 of the u_cur line buffer off VPWR, both in the database and in
# the stored global connections, as a narrowed add_global_connection pattern would
set block [ord::get_db_block]
set edited 0
foreach inst [$block getInsts] {
  if {[string map {. /} [$inst getName]] ne "u_line_store/u_cur/u_macro"} continue
  set escaped [regsub -all {[^A-Za-z0-9_]} [$inst getName] {\\&}]
  foreach rule [$block getGlobalConnects] {
    if {[$rule getPinPattern] ne {^vccd1$}} continue
    set net [$rule getNet]
    odb::dbGlobalConnect_destroy $rule
    set rule [odb::dbGlobalConnect_create $net NULL "^(?!$escaped\$).*" {^vccd1$}]
    puts "Edit: vccd1 rule now [$rule getInstPattern] to [$net getName]"
  }
  [$inst findITerm vccd1] disconnect
  set edited 1
  puts "Edit: [$inst getName] vccd1 taken off VPWR"
}

# Stop when no macro matched, rather than check an unedited database
if {!$edited} {
  puts "Edit: no instance u_line_store/u_cur/u_macro to disconnect"
  exit 1
}
