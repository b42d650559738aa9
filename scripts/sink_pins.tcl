set limit 24   ;# sink pins allowed for each register, buffers counted through

# REGISTERS
# Syndrome and locator registers of every stage, by name.
set patterns {*syndrome*_q* *lambda*_q*}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

proc is_repeater {master} {
  global repeaters
  set name [$master getName]
  if {![info exists repeaters($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set repeaters($name) [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
  }
  return $repeaters($name)
}

# Input pins and ports on a net, through any buffers and inverters on it.
# ASAP7 flops have only QN, so synthesis puts an inverter behind many of them.
proc sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater [$inst getMaster]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [sinks [$output getNet]]
        }
      }
    } else {
      incr count
    }
  }
  return $count
}

set registers 0
set over {}
set worst_count 0
set worst_name ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  set matched 0
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched} continue
  incr registers
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set count [sinks [$output getNet]]
    if {$count > $worst_count} {
      set worst_count $count
      set worst_name $name
    }
    if {$count > $limit} {
      lappend over "$name $count"
    }
  }
}
if {$registers == 0} {
  error "no syndrome or locator register matches $patterns"
}

puts "sink_pins: $registers registers, most sink pins $worst_count at $worst_name, limit $limit"
foreach line $over {
  puts "  over: $line"
}
if {[llength $over]} {
  puts "sink_pins: FAIL, [llength $over] over the limit"
  exit 1
}
puts "sink_pins: PASS"
