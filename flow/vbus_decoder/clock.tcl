set block [ord::get_db_block]

# SCAN CHAINS
# Stitched on the built tree, so that links follow its leaves. The tiles carry
# chains 0 to 3, the top's core flops chains 4 to 7 and the mgmt_clk flops
# chain 8.
source $::env(FLOW_LIB)/chain.tcl
set core_lengths [stitch_domain core_clk 4 4 2.0 BUFx2_ASAP7_75t_L]
set mgmt_lengths [stitch_domain mgmt_clk 1 8 2.0 BUFx2_ASAP7_75t_L]
utl::info FLW 944 "Top scan chains of [join [concat $core_lengths $mgmt_lengths] {, }] flops."
global_connect
detailed_placement

# REGISTER TREE
# Parent and leaves of every net of the core_clk register tree, found through
# its buffers and inverters. A leaf drives flops.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc tree_nets {root} {
  set parents [dict create $root "NULL"]
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master]} {
        incr flops
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            dict set parents [$output getNet] $net
            lappend nets [$output getNet]
          }
        }
      }
    }
    if {$flops > 0} {
      lappend leaves $net
    }
  }
  return [list $parents $leaves]
}

proc nearest_net {nets x y} {
  set best "NULL"
  set best_distance 0
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set box [$driver getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set register_root [$block findNet core_clk]
lassign [tree_nets $register_root] register_parents register_leaves

# MEMORY CLOCK PINS
# Each memory pin joins the leaf nearest to it under its own clock net, the
# gated clock of its update unit or core_clk itself.
foreach entry $::macro_clock_pins {
  lassign $entry name pin_name root_name
  if {$pin_name eq "core_clk"} continue
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    utl::error FLW 946 "The clock net $root_name of $name/$pin_name is gone after the tree."
  }
  set pin [[$block findInst $name] findITerm $pin_name]
  lassign [pin_center $pin] x y
  lassign [nearest_net [lindex [tree_nets $root] 1] $x $y] net distance
  if {$net eq "NULL"} {
    utl::error FLW 947 "No register leaf under $root_name for $name/$pin_name."
  }
  $pin connect $net
  utl::info FLW 945 "$name $pin_name on [$net getName] under $root_name, [format %.1f [expr {$distance / 1000.0}]] um from its driver."
}

# TILE CLOCK PINS
# A tile's registers must arrive with the top's, so its clock pin must see the
# registers' mean less the tile's own insertion delay, as its slow view gives
# it. The pin joins the latest tree net within 100 um that is not later than
# that, and buffers beside the pin make up the rest to within 10 ps.
set view [open $::env(TILE_VIEWS)/rs_tile_ss.lib]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tile_insertion]} {
  utl::error FLW 949 "No max_clock_tree_path in the tile's slow view."
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sum 0.0
set count 0
foreach leaf $register_leaves {
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    incr count
  }
}
set register_mean [expr {$sum / $count}]
set target [expr {$register_mean - $tile_insertion}]
utl::info FLW 950 [format "Register mean %.1f ps, tile insertion %.1f ps, tile pin target %.1f ps at SS." $register_mean $tile_insertion $target]

set dbu [$block getDbUnitsPerMicron]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach entry $::macro_clock_pins {
  lassign $entry name pin_name root_name
  if {$pin_name ne "core_clk"} continue
  set tile [$block findInst $name]
  set pin [$tile findITerm $pin_name]
  lassign [pin_center $pin] x y
  set best "NULL"
  dict for {net parent} $register_parents {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [$driver findITerm Y] eq "NULL"} continue
    set box [$driver getBBox]
    set distance [expr {double(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / $dbu}]
    if {$distance > 100.0} continue
    set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    set early [expr {$arrival <= $target}]
    if {$best eq "NULL" || ($early && (!$best_early || $arrival > $best_arrival)) ||
        (!$early && !$best_early && $arrival < $best_arrival)} {
      set best $net
      set best_arrival $arrival
      set best_early $early
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 951 "No clock net within 100 um of $name/$pin_name."
  }
  $pin connect $best

  set buffers 0
  estimate_parasitics -placement
  set arrival [get_property [get_pins $name/$pin_name] arrival_max_rise]
  while {$arrival < $target - 10.0 && $buffers < 16} {
    set source [$pin getNet]
    set buffer [odb::dbInst_create $block $delay_master "${name}_clock_delay_$buffers"]
    $buffer setLocation [expr {$x - 2 * [$delay_master getWidth] * ($buffers % 8)}] [expr {$y - 2 * [$delay_master getHeight] - 2 * [$delay_master getHeight] * ($buffers / 8)}]
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block "${name}_clock_delayed_$buffers"]
    $delayed setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $delayed
    $pin connect $delayed
    incr buffers
    estimate_parasitics -placement
    set arrival [get_property [get_pins $name/$pin_name] arrival_max_rise]
  }
  utl::info FLW 952 [format "%s on %s at %.1f ps, with %d delay buffers %.1f ps." $name [$best getName] $best_arrival $buffers $arrival]
}
global_connect
detailed_placement

# The tree as built and joined, before repair, for the clock reports.
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# PORT BUDGETS
# The port budgets count from the mean clock arrival, which exists only once
# the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(VBUS_SDC)
estimate_parasitics -placement

# REPAIR ROUND
repair_timing_helper
detailed_placement
estimate_parasitics -placement
