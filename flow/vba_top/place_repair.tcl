# ==============================================================================
# place_repair.tcl : setup repair on the top's global placement
# ==============================================================================
# Runs between buffering and detailed placement, so the repaired cells are
# legalized with the rest. Hold waits for the clock tree.

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
