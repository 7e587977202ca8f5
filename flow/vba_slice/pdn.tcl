# ============================================================================
# pdn.tcl : slice power grid, M1 rails to M6 supply straps
# ============================================================================

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The M6 straps are the slice's supply pins. Their pitch, 5.44 um, is 17 times
# 0.32 um, the common pitch of the M6 and M8 tracks, so the top's M8 straps
# can lie over them once the slice origin sits on that pitch. The pins of the
# two rails stand 43 and 42 tracks of 0.064 um apart, near half a pitch, so
# that the top can cover each pin with a 1.6 um M8 strap. With the pins 0.096 um apart its straps had to stay
# under 0.5 um, and the slices' current then dropped too much along them.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.44 -offset 0.30
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.4   -pitch 5.44 -offset 0.512

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The core's M5 straps run over the SRAMs and land on their M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
    -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
