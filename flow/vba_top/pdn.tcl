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
# The slices' M6 supply pins come in pairs, one strap of each net. The top's M6
# straps continue those rows, and its M8 straps cover them from above, each
# widened away from its partner. Above 0.5 um, parallel M8 needs 0.5 um of
# space, so the M8 straps stay just under that width.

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
set m8_width 0.48

set m6_offset [expr {fmod($first_y - $core_y, $strap_pitch)}]
set m8_offset [expr {fmod($first_y + $strap_width / 2.0 - $m8_width / 2.0 - $core_y + $strap_pitch, $strap_pitch)}]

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
  -offset $m8_offset -spacing $strap_spacing
# Each rail has an M9 strap every 20 um, so bumps on a 40 um pitch per rail
# land on straps wherever the SoC puts them.
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 20.0 -offset 5.0 -spacing 8.4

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
