# The scan swap edits the synthesized database before any constraint is read,
# as in the tile's flow.
read_db $::env(ODB)
source $::env(FLOW_LIB)/scan.tcl
set block [ord::get_db_block]

# The reset synchronizers' flops clear asynchronously, and ASAP7 has no scan
# flop with an asynchronous reset. The library's swap refuses them, so they
# are taken out around it and come back unchanged, as plain flops.
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DFFASRHQN* [$master getName]]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  lappend kept [list [$inst getName] $master $pins]
  odb::dbInst_destroy $inst
}

set swapped [swap_scan_flops scan_en]

foreach entry $kept {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
}

utl::info FLW 930 "Swapped $swapped flops for scan flops; [llength $kept] reset synchronizer flops stay plain."
write_db $::env(ODB)
