# Synthesis for timing

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep every register behind a (* keep *) wire or array
# Flat synthesis would merge registers with equal inputs (the search array's
# broadcast registers), so the keep goes on the flops as well. A kept array is
# mapped to flops here, since memory_map drops the attribute.
yosys proc -noopt
set kept_arrays [tee -q -s result.string select -count m:* a:keep %i]
regexp {\d+} $kept_arrays kept_arrays
if {$kept_arrays > 0} {
  # Collect the kept arrays alone. Collecting every array here lets the
  # broadcast registers of the search array merge.
  yosys memory_collect m:* a:keep %i
  set kept_list $::env(OBJECTS_DIR)/kept_memories.txt
  yosys select -write $kept_list t:\$mem_v2 a:keep %i
  foreach entry [split [string trim [exec cat $kept_list]] "\n"] {
    set module [string range $entry 0 [expr {[string first / $entry] - 1}]]
    set cell [string range $entry [expr {[string first / $entry] + 1}] end]
    set memory [rtlil::get_param -string $module $cell MEMID]
    yosys memory_map $module/$cell
    yosys setattr -set keep 1 $module/n:\$memory$memory* $module/t:\$dff %i
  }
}
yosys setattr -set keep 1 w:* a:keep %i %ci1 c:* %i
set kept [tee -q -s result.string select -count t:\$dff t:\$adff t:\$dffe t:\$adffe %u %u %u a:keep %i]
regexp {\d+} $kept kept_count
puts "Kept registers: $kept_arrays arrays, $kept_count register cells"

# Coarse synthesis, flat
set synth_args [env_var_or_empty SYNTH_ARGS]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# Map adders
if {[env_var_exists_and_non_empty ADDER_MAP_FILE]} {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

# Gate clocks ahead of flop mapping
# The test enable is tied low here and wired to scan_en with the scan flops.
set gate_cell [lindex $::env(SYNTH_CLOCK_GATE) 0]
log_cmd clockgate -pos $gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(SYNTH_CLOCK_GATE_MIN)

# Map flops
if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Map logic
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

# Tie cells and port buffers
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
if {$::env(SYNTH_INSBUF)} {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
