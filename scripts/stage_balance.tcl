set window_ps 150.0   ;# stage balance target at SS

# STAGES
# A stage is found by the registers at its end, and its worst path is the one
# with the least setup slack into them. The data delay line is left out.
set stages {
  T2 {u_syndrome/*}
  T3 {u_key_equation/*}
  T4 {u_root_search/*}
  T5 {u_correct/out_* u_event_queue/stage_* u_event_queue/low_* u_event_queue/high_*
      u_event_queue/magnitude_* u_event_queue/syndrome_q*}
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(RC_TCL)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

proc registers {patterns} {
  set found {}
  foreach cell [get_cells -quiet $patterns] {
    if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
      lappend found $cell
    }
  }
  return $found
}

proc worst_path {endpoints} {
  set path [lindex [find_timing_paths -from [all_registers] -to $endpoints -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    error "no register-to-register path into the endpoints"
  }
  return $path
}

proc describe {path} {
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  return [format "slack %7.1f ps, arrival %6.1f ps, %s -> %s" [get_property $path slack] $arrival \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set tile [worst_path [all_registers]]
set tile_slack [get_property $tile slack]
puts "tile  [describe $tile]"

set failures 0
foreach {stage patterns} $stages {
  set cells [registers $patterns]
  if {![llength $cells]} {
    error "no registers end stage $stage"
  }
  set path [worst_path $cells]
  set behind [expr {[get_property $path slack] - $tile_slack}]
  set verdict [expr {$behind <= $window_ps ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s  %s, %.1f ps short of the worst, %s" $stage [describe $path] $behind $verdict]
}

if {$failures} {
  puts "stage_balance: FAIL, $failures stages more than $window_ps ps short of the tile's worst path"
  exit 1
}
puts "stage_balance: PASS"
