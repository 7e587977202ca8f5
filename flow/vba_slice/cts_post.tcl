# ============================================================================
# cts_post.tcl : constraints again, then repair
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------
# Port budgets count from the tree's mean arrival, so the constraints are read
# again now that it stands.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. constraints vba_slice.func.sdc]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
