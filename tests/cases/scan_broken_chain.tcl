# Broken scan chain

# Tie the scan input of one flop of chain 2 to scan_en, which drops the rest of the chain
set block [ord::get_db_block]
set net [$block findNet "scan_in\[2\]"]
set flop ""
for {set step 0} {$step < 100} {incr step} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { set next [$iterm getInst] }
    if {[$iterm isInputSignal] && [string match *__buf* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm X] getNet]
      set next "buffer"
    }
  }
  if {$next eq "buffer"} continue
  if {$next eq ""} break
  set flop $next
  set net [[$flop findITerm Q] getNet]
}
set scd [$flop findITerm SCD]
$scd disconnect
$scd connect [$block findNet scan_en]
puts "Edit: SCD of [$flop getName] tied to scan_en"
