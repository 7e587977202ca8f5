# ============================================================================
# eco.tcl : post-route timing repair on the routed slice
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. constraints vba_slice.func.sdc]
set_propagated_clock [all_clocks]

# The flow bars these cells stage by stage, and so does the repair here.
# Without it, hold repair chose HB1xp67, whose weak output broke the slew
# limit on its own wire.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set hold_margin  $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

# The timer sees extracted wires only through a SPEF, read for each corner.
proc time_extracted {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_4_eco_$name.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    puts [format "ECO %s: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps, TNS %.1f ps (fast)" $name \
        [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
        [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
}

# Every signal net with its pins, and every cell with its master and place
proc layout_snapshot {block} {
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            lappend pins [list [$inst getName] [[$pin getMTerm] getName] \
                [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        foreach port [$net getBTerms] {
            lappend pins [$port getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Timing as routed
# ----------------------------------------------------------------------------
time_extracted before
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 \
    > $::env(REPORTS_DIR)/5_4_eco_hold_before.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -digits 1 \
    > $::env(REPORTS_DIR)/5_4_eco_setup_before.rpt
set before [layout_snapshot $block]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_cell_moves -verbose
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -verbose
detailed_placement
check_placement -verbose

# Nets whose pins were added, removed, resized or moved lose their wires, so
# the router lays them anew. Their neighbours keep theirs.
set after [layout_snapshot $block]
set touched 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "ECO: $touched nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing after repair
# ----------------------------------------------------------------------------
time_extracted after
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 \
    > $::env(REPORTS_DIR)/5_4_eco_hold_after.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -digits 1 \
    > $::env(REPORTS_DIR)/5_4_eco_setup_after.rpt

# The result stands in for the flow's density fill, which ASAP7 leaves out,
# so the flow's final report and GDS steps take it from here.
write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
