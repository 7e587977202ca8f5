# ==============================================================================
# stacks.tcl : M6 to M8 via stacks in fixed M7 columns
# ==============================================================================
# M6 and M8 straps run on the same rows, so pdngen would join them along their
# whole length and the M7 landing would close every M7 track there. The stacks
# are instead dropped in narrow columns, each one M7 track wide and never on a
# track reserved for the SoC, over the slices' M6 pins and the top's own M6
# straps.

source $::env(DESIGN_DIR)/outline.tcl

set m7_offset      0.016
set m7_pitch       0.064
set column_tracks  96
set slice_tracks    6
set cut_pitch      0.078
set cut_size       0.032
set cut_enclosure  0.011

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------------------
# Straps and pins
# ------------------------------------------------------------------------------

proc strap_boxes {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Each lower box comes with the columns that may land on it.
proc lower_boxes {block net strap_columns slice_columns} {
  set boxes {}
  foreach box [strap_boxes $net M6] {
    lappend boxes [list $box $strap_columns]
  }
  foreach inst [outline::slices $block] {
    foreach box [outline::pin_boxes $inst [$net getName] M6] {
      lappend boxes [list $box $slice_columns]
    }
  }
  return $boxes
}

# ------------------------------------------------------------------------------
# Columns
# ------------------------------------------------------------------------------
# Track k is reserved when k is a multiple of three; k = 1 mod 3 is used, so
# every column step must be a multiple of three.
#
# The drop analysis draws each slice's current from the middle of each of its
# M6 pins, about 6 mA a pin, and the pin is only 0.288 um wide. With a column
# every 24 tracks the run along the pin and the four cuts of the nearest
# stacks left the top at 2.2% on VDD and 2.4% on VSS. Over the slices a
# column stands every 6 tracks, and the M6 pin shares the current among more
# stacks close to where it enters.

proc column_list {die_x offset pitch step} {
  set columns {}
  set track 1
  while {[to_dbu [expr {$offset + $track * $pitch}]] < $die_x} {
    lappend columns [to_dbu [expr {$offset + $track * $pitch}]]
    incr track $step
  }
  return $columns
}

set die [$block getDieArea]
set strap_columns [column_list [$die xMax] $m7_offset $m7_pitch $column_tracks]
set slice_columns [column_list [$die xMax] $m7_offset $m7_pitch $slice_tracks]

# ------------------------------------------------------------------------------
# Stacks
# ------------------------------------------------------------------------------

set half_cut [to_dbu [expr {$cut_size / 2.0}]]
set edge [to_dbu [expr {$cut_size / 2.0 + $cut_enclosure}]]
set pitch [to_dbu $cut_pitch]
set stack_count 0

# Strap and pin pieces can overlap, so each stack is placed once.
set placed [dict create]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set lower [lower_boxes $block $net $strap_columns $slice_columns]
  foreach upper [strap_boxes $net M8] {
    lassign $upper ux1 uy1 ux2 uy2
    foreach entry $lower {
      lassign $entry box column_x
      lassign $box lx1 ly1 lx2 ly2
      set y1 [expr {max($uy1, $ly1)}]
      set y2 [expr {min($uy2, $ly2)}]
      set x1 [expr {max($ux1, $lx1)}]
      set x2 [expr {min($ux2, $lx2)}]
      if {$y2 - $y1 < 2 * $edge || $x2 <= $x1} {
        continue
      }
      set cuts [expr {int(($y2 - $y1 - 2 * $edge) / $pitch) + 1}]
      set first_y [expr {($y1 + $y2) / 2 - ($cuts - 1) * $pitch / 2}]
      set last_y [expr {$first_y + ($cuts - 1) * $pitch}]
      foreach x $column_x {
        if {$x - $edge < $x1 || $x + $edge > $x2 || [dict exists $placed $x $first_y]} {
          continue
        }
        dict set placed $x $first_y 1
        for {set i 0} {$i < $cuts} {incr i} {
          set y [expr {$first_y + $i * $pitch}]
          odb::dbSBox_create $swire $via67 $x $y STRIPE
          odb::dbSBox_create $swire $via78 $x $y STRIPE
        }
        odb::dbSBox_create $swire $m7 \
          [expr {$x - $half_cut}] [expr {$first_y - $edge}] \
          [expr {$x + $half_cut}] [expr {$last_y + $edge}] STRIPE
        incr stack_count
      }
    }
  }
}

puts "Placed $stack_count M6 to M8 via stacks"
if {$stack_count == 0} {
  error "no M6 to M8 via stacks placed"
}

check_power_grid -net VDD
check_power_grid -net VSS
