set ::spef_path [file rootname $::env(OUT)].spef
source [file join [file dirname [info script]] session.tcl]

set out $::env(OUT)
file mkdir [file dirname $out]
set channel [open $out w]

# AREA AND VT MIX
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts $channel [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
puts $channel [format "slvt_share_pct %.1f (%d of %d cells)" [expr {100.0 * $slvt / $cells}] $slvt $cells]

# SIGN-OFF CONSTRAINTS
puts $channel [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $channel [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $channel [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $channel
report_checks -path_delay max -group_path_count 5 -digits 1 >> $out

# FLOW CONSTRAINTS
if {[info exists ::env(FLOW_SDC)]} {
  source $::env(FLOW_SDC)
  set channel [open $out a]
  puts $channel [format "flow_setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $channel [format "flow_setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  close $channel
  report_checks -path_delay max -group_path_count 5 -digits 1 >> $out
}
