# ==============================================================================
# tracks.tcl : M7 tracks with the SoC's tracks left out
# ==============================================================================

# ------------------------------------------------------------------------------
# M7 reservation
# ------------------------------------------------------------------------------
# Every third M7 track, counted from the die's west edge, belongs to the SoC.
# The top's M7 grid holds only the other two, so neither router can use a
# reserved track and the global router's M7 capacity is the two thirds left.

set m7_offset 0.016
set m7_pitch  0.064

set block [ord::get_db_block]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
if {$m7_grid ne "NULL"} {
  odb::dbTrackGrid_destroy $m7_grid
}
set m7_grid [odb::dbTrackGrid_create $block $m7]

set step [ord::microns_to_dbu $m7_pitch]
set first [expr {[$die xMin] + [ord::microns_to_dbu $m7_offset]}]
set count [expr {([$die xMax] - $first) / $step + 1}]
foreach used {1 2} {
  set origin [expr {$first + $used * $step}]
  $m7_grid addGridPatternX $origin [expr {($count - $used + 2) / 3}] [expr {3 * $step}]
}

set first [expr {[$die yMin] + [ord::microns_to_dbu $m7_offset]}]
$m7_grid addGridPatternY $first [expr {([$die yMax] - $first) / $step + 1}] $step
