# Search array region guide trial

set results build/flow/results/sky130hd/galago_ivtc/base
set odb [expr {[info exists ::env(REGION_ODB)] ? $::env(REGION_ODB) : "$results/3_2_place_iop.odb"}]
set type [expr {[info exists ::env(REGION_TYPE)] ? $::env(REGION_TYPE) : "SUGGESTED"}]
set threads [expr {[info exists ::env(REGION_THREADS)] ? $::env(REGION_THREADS) : 4}]
if {![file isfile $odb]} {
  puts "region: missing file $odb"
  exit 1
}

# Load the database after pin placement
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach library [glob build/platform/sky130hd/lib/*.lib] { read_liberty $library }
read_db $odb
set block [ord::get_db_block]

# Guide the search array's registers into the band between u_cur, u_old_a and u_old_b
# Only the registers keep their module's name in the flat netlist.
set box {753000 436000 2179000 1404000}
set region [odb::dbRegion_create $block search_guide]
$region setRegionType $type
odb::dbBox_create $region {*}$box
set group [odb::dbGroup_create $region search_group]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_mcd.* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}

# Measure the fixed area that lies in the box
lassign $box x0 y0 x1 y1
set inside 0.0
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set bbox [$inst getBBox]
  set width [expr {max(0, min($x1, [$bbox xMax]) - max($x0, [$bbox xMin]))}]
  set height [expr {max(0, min($y1, [$bbox yMax]) - max($y0, [$bbox yMin]))}]
  set inside [expr {$inside + double($width) * $height / 1e6}]
}
puts [format "region: %s region of %.0f um2 with %d registers, %.0f um2 of fixed cells inside it" \
  $type [expr {double($x1 - $x0) * ($y1 - $y0) / 1e6}] $members $inside]

# Place as the flow's global placement does, without timing
set_thread_count $threads
if {[catch {global_placement -density 0.50 -skip_initial_place -pad_left 0 -pad_right 0} message]} {
  puts "region: global placement stopped: $message"
  puts "REGION TRIAL FAIL"
  exit 1
}
puts "REGION TRIAL PASS"
