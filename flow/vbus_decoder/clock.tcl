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
# its buffers. An inverter ends the walk, so that no macro is joined to a net
# of the opposite phase. A leaf drives flops.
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
      } elseif {[regexp {^(BUF|HB)} $master]} {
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
# A memory's clock pins (25 fF each) on a register leaf made that leaf 180 ps
# slow, and a buffer for each memory on the net above the leaves made six
# memories share one net and delayed its registers by 200 ps. Each memory
# therefore gets a buffer of its own beside its pins, driven from the leaf
# nearest to it under its own clock net (core_clk or the gated clock of its
# update unit), and arrives about one buffer after that leaf's registers.
set memory_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set memory_nets [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry name pin_name root_name
  if {$pin_name eq "core_clk"} continue
  set memory [$block findInst $name]
  set pin [$memory findITerm $pin_name]
  if {![dict exists $memory_nets $name]} {
    set root [$block findNet $root_name]
    if {$root eq "NULL"} {
      utl::error FLW 946 "The clock net $root_name of $name/$pin_name is gone after the tree."
    }
    lassign [pin_center $pin] x y
    lassign [tree_nets $root] parents leaves
    lassign [nearest_net $leaves $x $y] leaf distance
    if {$leaf eq "NULL"} {
      utl::error FLW 947 "No register leaf under $root_name for $name/$pin_name."
    }
    set source $leaf
    set box [$memory getBBox]
    if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
      set buffer_x [expr {[$box xMax] + 1000}]
    } else {
      set buffer_x [expr {[$box xMin] - 1000 - [$memory_master getWidth]}]
    }
    set buffer [odb::dbInst_create $block $memory_master "${name}_clock_buffer"]
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    dict set memory_nets $name $net
    utl::info FLW 945 "$name clock buffer on leaf [$leaf getName] under $root_name."
  }
  $pin connect [dict get $memory_nets $name]
}

# TILE CLOCK PINS
# A tile's registers must arrive with the top's, so its clock pin must see the
# registers' mean less the tile's own insertion delay, as its slow view gives
# it. The pin joins the tree net that reaches it nearest that target from
# below, through repeaters every 80 um, and buffers beside the pin make up
# the rest to within 10 ps. A tile that no net can reach in time is left late
# and reported.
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
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set row_height [$delay_master getHeight]

proc place_clock_buffer {name master x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Puts buffer between the pin and the net that drives it.
proc insert_before {pin buffer net_name} {
  set source [$pin getNet]
  set delayed [odb::dbNet_create [ord::get_db_block] $net_name]
  $delayed setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $delayed
  $pin connect $delayed
}

foreach entry $::macro_clock_pins {
  lassign $entry name pin_name root_name
  if {$pin_name ne "core_clk"} continue
  set tile [$block findInst $name]
  set pin [$tile findITerm $pin_name]
  lassign [pin_center $pin] x y
  set y [expr {$y - 2 * $row_height}]

  # The net whose arrival plus its repeated wire comes nearest the target from
  # below, else the least late. BUFx12f every 80 um took 0.48 ps/um on the
  # top's tree at SS, BUFx4 every 40 um 1.05.
  set best "NULL"
  dict for {net parent} $register_parents {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [$driver findITerm Y] eq "NULL"} continue
    set box [$driver getBBox]
    set distance [expr {double(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / $dbu}]
    if {$distance > 450.0} continue
    set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    set reach [expr {$arrival + 0.5 * $distance}]
    set score [expr {$reach <= $target ? $target - $reach : 1000.0 + $reach - $target}]
    if {$best eq "NULL" || $score < $best_score} {
      set best $net
      set best_score $score
      set best_arrival $arrival
      set best_box $box
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 951 "No clock net within 450 um of $name/$pin_name."
  }
  $pin connect $best

  # Repeaters every 80 um along the way, the pin last.
  set steps [expr {int(ceil($best_distance / 80.0))}]
  set start_x [$best_box xMin]
  set start_y [$best_box yMin]
  set buffers 0
  for {set step 1} {$step < $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set buffer [place_clock_buffer "${name}_clock_repeater_$step" $repeater_master \
      [expr {round($start_x + ($x - $start_x) * $fraction)}] [expr {round($start_y + ($y - $start_y) * $fraction)}]]
    insert_before $pin $buffer "${name}_clock_repeated_$step"
    incr buffers
  }

  # Delay buffers beside the pin up to the target.
  estimate_parasitics -placement
  set arrival [get_property [get_pins $name/$pin_name] arrival_max_rise]
  set delays 0
  while {$arrival < $target - 10.0 && $delays < 16} {
    set buffer [place_clock_buffer "${name}_clock_delay_$delays" $delay_master \
      [expr {$x - 2 * [$delay_master getWidth] * ($delays % 8)}] [expr {$y - 2 * $row_height * ($delays / 8)}]]
    insert_before $pin $buffer "${name}_clock_delayed_$delays"
    incr delays
    estimate_parasitics -placement
    set arrival [get_property [get_pins $name/$pin_name] arrival_max_rise]
  }
  utl::info FLW 952 [format "%s on %s at %.1f ps, %.1f um away, with %d repeaters and %d delay buffers: %.1f ps." \
    $name [$best getName] $best_arrival $best_distance $buffers $delays $arrival]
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
# TOP_HOLD_REPAIR=0 repairs setup only, for a layout that reaches GDS while
# hold repair cannot finish (R7).
if {$::env(TOP_HOLD_REPAIR)} {
  repair_timing_helper
} else {
  repair_timing_helper -setup
}
detailed_placement
estimate_parasitics -placement
