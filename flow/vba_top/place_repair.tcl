# ==============================================================================
# place_repair.tcl : setup repair on the top's global placement
# ==============================================================================
# Runs between buffering and detailed placement, so the repaired cells are
# legalized with the rest. Hold waits for the clock tree.

estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Spare cells, after repair so that they take no part in it
source [file join [file dirname [file normalize [info script]]] ../vba_slice/spares.tcl]
spare_place [file join [file dirname [file normalize [info script]]] spare_regions.txt] 20 8 clk
