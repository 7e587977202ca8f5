# ==============================================================================
# floorplan.tcl : tracks and pins of vba_top
# ==============================================================================
# The flow sources this after the die and the platform's tracks exist.

source $::env(DESIGN_DIR)/tracks.tcl
source $::env(DESIGN_DIR)/pins.tcl
