# ============================================================================
# floorplan.tcl : core outline from the synthesized area
# ============================================================================

# The core width sets the die's outline near the specification's 1.3:1, and
# the height follows from the starting utilization. The slices' height lies
# just under a step of the top's strap pitch: a narrower core makes them
# taller, which adds one pitch to the channel between the slice rows.
set core_width  233.4
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set design_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_height [expr {$design_area / $utilization / $core_width}]
set ::env(CORE_ASPECT_RATIO) [expr {$core_height / $core_width}]

puts [format "Floorplan: cells and macros %.0f um2, core %.1f x %.1f um at %.0f%%" \
    $design_area $core_width $core_height [expr {100.0 * $utilization}]]
