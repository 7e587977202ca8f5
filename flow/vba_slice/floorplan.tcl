# ============================================================================
# floorplan.tcl : core outline from the synthesized area
# ============================================================================

# The outline was fixed at RTL freeze from a 63% starting utilization, near
# the specification's 1.3:1. The core keeps that size whatever the netlist,
# so the utilization is set from the synthesized area. A height of 165.335 um
# gives the frozen die of 235.56 x 167.49 um, whose rows take 165.24 um. The
# slices' height lies just under a step of the top's strap pitch: a taller
# core adds one pitch to the channel between the slice rows.
set core_width  233.4
set core_height 165.335

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set design_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {$design_area / $core_width / $core_height}]
set ::env(CORE_UTILIZATION) [expr {100.0 * $utilization}]
set ::env(CORE_ASPECT_RATIO) [expr {$core_height / $core_width}]

puts [format "Floorplan: cells and macros %.0f um2, core %.1f x %.1f um at %.1f%%" \
    $design_area $core_width $core_height [expr {100.0 * $utilization}]]
