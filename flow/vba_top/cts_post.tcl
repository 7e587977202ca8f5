# ==============================================================================
# cts_post.tcl : port budgets and repair after the tree
# ==============================================================================

# ------------------------------------------------------------------------------
# Port budgets and repair
# ------------------------------------------------------------------------------
# Port budgets count from the tree's mean arrival, so the constraints are read
# again now that it stands.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
