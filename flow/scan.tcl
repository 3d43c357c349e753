# Scan flops and test enables

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "No scan_en net in the netlist"
}

# Lift the hold cuts between the clocks before the swap. They name the
# registers of each clock, and a cut whose registers were all replaced is
# written out with an empty -from, which the next stage cannot read.
unset_path_exceptions -hold -from [all_registers -clock core_clk] -to [get_clocks ring_clk]
unset_path_exceptions -hold -from [all_registers -clock ring_clk] -to [get_clocks core_clk]

# Swap every flop for its scan twin of the same drive
# scan_replace picks sdfrbp for dfrtp whatever the dont-use list says, so the
# swap is made here by name.
set db [ord::get_db]
set flops_before 0
set missing {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *__df* $name]} continue
  incr flops_before
  set twin [$db findMaster [regsub {__df} $name {__sdf}]]
  if {$twin eq "NULL"} {
    lappend missing $name
    continue
  }
  set inst_name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${inst_name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $inst_name
}
if {[llength $missing]} {
  utl::error FLW 903 "No scan twin for [lsort -unique $missing]"
}

# Cut hold between the clocks again on the scan twins, as constraints/func.sdc does
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [all_registers -clock ring_clk] -to [get_clocks core_clk]

# Hold each scan input on the flop's own output until the chains are stitched,
# so that no input floats and Q carries its chain load.
set scan_flops 0
set unloaded 0
foreach inst [$block getInsts] {
  if {![string match *__sdf* [[$inst getMaster] getName]]} continue
  incr scan_flops
  set output [$inst findITerm Q]
  [$inst findITerm SCE] connect $scan_enable
  if {[$output getNet] eq "NULL"} {
    incr unloaded
    [$inst findITerm SCD] connect $scan_enable
    continue
  }
  [$inst findITerm SCD] connect [$output getNet]
}

# Wire the test enable of every inferred clock gate to scan_en
set gates 0
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp* [[$inst getMaster] getName]]} continue
  set test [$inst findITerm SCE]
  set tie_net [$test getNet]
  if {$tie_net eq $scan_enable} continue
  $test disconnect
  $test connect $scan_enable
  incr gates
  if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] != 1} continue
  set tie [[lindex [$tie_net getITerms] 0] getInst]
  if {[string match *__conb* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

puts "Scan: $flops_before flops, $scan_flops scan flops, $unloaded with an unloaded output"
puts "Scan: $gates inferred clock gates wired to scan_en"
if {$scan_flops < $flops_before || $scan_flops == 0} {
  utl::error FLW 902 "Only $scan_flops of $flops_before flops were replaced"
}
