# ==============================================================================
# pdn.tcl : power grid of vba_top
# ==============================================================================

source $::env(DESIGN_DIR)/outline.tcl

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Strap rows taken from the slices
# ------------------------------------------------------------------------------
# The slices' M6 supply pins come in pairs, one strap of each net, near half a
# pitch apart. The top's M6 straps continue those rows, and its M8 straps
# cover them from above. At 1.6 um an M8 strap needs 1.0 um of space to the
# next, which the pin rows leave.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]

set slice [lindex [outline::slices $block] 0]
lassign [outline::supply_rows $slice VDD] power_y strap_pitch strap_width
lassign [outline::supply_rows $slice VSS] ground_y ground_pitch
if {abs($ground_pitch - $strap_pitch) > 0.001} {
  error "slice supply pitches differ: VDD $strap_pitch, VSS $ground_pitch"
}

set pair_gap [expr {fmod($ground_y - $power_y + $strap_pitch, $strap_pitch)}]
if {$pair_gap < $strap_pitch / 2.0} {
  set first_net POWER
  set first_y $power_y
} else {
  set first_net GROUND
  set first_y $ground_y
  set pair_gap [expr {$strap_pitch - $pair_gap}]
}
set strap_spacing [expr {$pair_gap - $strap_width}]
set m8_width 1.6
set m8_spacing [expr {$pair_gap - $m8_width}]
if {$m8_spacing < 1.0} {
  error "slice supply pins $pair_gap um apart leave no room for $m8_width um M8 straps"
}

set m6_offset [expr {fmod($first_y - $core_y, $strap_pitch)}]
set m8_offset [expr {fmod($first_y - $core_y + $strap_pitch, $strap_pitch)}]

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -starts_with $first_net -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width -pitch $strap_pitch \
  -offset $m6_offset -spacing $strap_spacing
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $strap_pitch \
  -offset $m8_offset -spacing $m8_spacing

# Each rail has an M9 strap every 4 um, VSS at 0.52 um and VDD at 2.4 um past
# a multiple of 4 um from the die's edge. Every bump pad of the SoC's 40 um
# lattices then covers four straps of its rail, and a fed strap of either
# rail lies within 6.7 um of each slice's middle, where the drop analysis
# draws the slice's current. Below 1 um wide, the straps need only 0.5 um of
# space.
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m9_offset [expr {fmod(0.52 - $core_x + 40.0, 4.0)}]
add_pdn_stripe -grid core -layer M9 -width 0.96 -pitch 4.0 -offset $m9_offset -spacing 0.92 \
  -starts_with GROUND

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
