# ==============================================================================
# pins.tcl : port sides of vba_top
# ==============================================================================
# The pins are placed here, in the floorplan, so that the macros and the grid
# are laid out against fixed pins. North abuts the SoC's L2 and has no pins.

source $::env(DESIGN_DIR)/outline.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set centre [expr {$die_width / 2.0}]
set band_top $outline::band_height

# ------------------------------------------------------------------------------
# Intake, west edge beside the intake SRAM
# ------------------------------------------------------------------------------

set_io_pin_constraint -pin_names [get_ports s_axis_*] \
  -region left:[expr {$band_top + 2.0}]-[expr {$band_top + 86.0}]
set_io_pin_constraint -pin_names [get_ports s_axis_tdata*] -group -order

# ------------------------------------------------------------------------------
# Records, east edge beside the record SRAMs
# ------------------------------------------------------------------------------

set_io_pin_constraint -pin_names [get_ports m_axis_*] \
  -region right:3.0-[expr {$band_top - 3.0}]
set_io_pin_constraint -pin_names [get_ports m_axis_tdata*] -group -order

# ------------------------------------------------------------------------------
# Clock, reset and scan, south edge at the centre
# ------------------------------------------------------------------------------

set_io_pin_constraint -pin_names [get_ports clk] \
  -region bottom:[expr {$centre - 1.0}]-[expr {$centre + 1.0}]
set_io_pin_constraint -pin_names [get_ports {rst_n scan_en scan_in* scan_out*}] \
  -region bottom:[expr {$centre - 30.0}]-[expr {$centre + 30.0}]

place_pins -hor_layers M4 -ver_layers M5 -exclude top:* -min_distance 0.192
