# Swaps every plain ASAP7 flop for the scan flop of its size and Vt, with SE on
# the enable port's net. SI stays open for the stitching that follows
# placement. SDFH has only QN, like DFFHQN, so D, CLK and QN keep their nets.
# swapMaster refuses masters with other pins, so each flop is made anew under
# its own name.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet $enable_port]
  if {$enable eq "NULL"} {
    utl::error FLW 901 "No net $enable_port for the scan enable."
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} continue
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> size vt]} {
      if {[regexp {^(DFF|SDF)} $master]} {
        utl::error FLW 902 "[$inst getName] is a $master, which has no scan twin."
      }
      continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      utl::error FLW 903 "SDFHx${size}_ASAP7_75t_$vt is not loaded."
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  return $swapped
}
