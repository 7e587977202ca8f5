# ==============================================================================
# cts_post.tcl : SRAM clocks on the register tree, then repair
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_location {pin} {
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    set box [[$pin getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Buffers below a root that drive register clock pins, with their places.
# Only buffers and an even count of inverters lie between, so each carries
# the root's phase.
proc tree_leaves {root} {
  set leaves {}
  set queue [list [list $root 0 NULL]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted driver
    set registers 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst   [$pin getInst]
      set master [$inst getMaster]
      set name   [$master getName]
      if {[regexp {^(BUF|HB)} $name]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inverted $inst]
      } elseif {[regexp {^(INV|CKINV)} $name]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}] $inst]
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]} {
        incr registers
      }
    }
    if {$registers && !$inverted && $driver ne "NULL"} {
      lappend leaves [list $driver {*}[pin_location [$driver findITerm Y]]]
    }
  }
  return $leaves
}

# ------------------------------------------------------------------------------
# SRAM clocks
# ------------------------------------------------------------------------------
# Each SRAM gets a buffer of its own, a twin of the nearest leaf buffer of
# the tree grown from its own clock net (a gated one for the record FIFOs),
# fed from that buffer's input. Hung straight on a leaf net, the SRAM's clock
# pin and its wire would make that leaf late.
set leaves [dict create]
foreach root_name [lsort -unique [dict values $::sram_clock_nets]] {
  dict set leaves $root_name [tree_leaves [$block findNet $root_name]]
}
set index 0
dict for {name root_name} $::sram_clock_nets {
  set inst [$block findInst $name]
  set pin  [$inst findITerm clk]
  lassign [pin_location $pin] x y
  set best {}
  set best_distance Inf
  foreach leaf [dict get $leaves $root_name] {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $pin connect [$block findNet $root_name]
    puts "Clock: $name has no tree below $root_name and stays on it"
    continue
  }
  set buffer [odb::dbInst_create $block [$best getMaster] "sram_clock_buffer_$index"]
  set net    [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "Clock: %s on a twin of %s, %.1f um away" $name [$best getName] [expr {$best_distance / $dbu}]]
  incr index
}

# ------------------------------------------------------------------------------
# Port budgets and repair
# ------------------------------------------------------------------------------
# Port budgets count from the tree's mean arrival, so the constraints are read
# again now that it stands.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
