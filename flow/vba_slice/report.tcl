# ============================================================================
# report.tcl : timing, area and DEF of one layout stage
# ============================================================================

set stage    $::env(STAGE)
set results  $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set database [dict get {place 3_place.odb cts 4_cts.odb route 5_route.odb final 6_final.odb} $stage]
file mkdir $stage

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {R L SL} {
        foreach file [list \
            asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz \
            asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
            asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz \
            asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
            asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib] {
            read_liberty -corner $corner $platform/lib/NLDM/$file
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
read_db $results/$database

# The DEF is written ahead of extraction, which can drop the router's patches.
write_def $stage/vba_slice.def

if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Extracted wires reach the timer only through a SPEF, read for each corner.
if {$stage in {route final}} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $stage/vba_slice.spef
    read_spef -corner slow $stage/vba_slice.spef
    read_spef -corner fast $stage/vba_slice.spef
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
set summary [open $stage/summary.txt w]
puts $summary [format "%-28s %10.1f ps" "setup WNS (slow)" [worst_slack -corner slow -max]]
puts $summary [format "%-28s %10.1f ps" "setup TNS (slow)" [total_negative_slack -corner slow -max]]
puts $summary [format "%-28s %10.1f ps" "hold WNS (fast)" [worst_slack -corner fast -min]]

report_checks -corner slow -path_delay max -group_path_count 20 -format end > $stage/setup_ends.txt
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $stage/setup_paths.txt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $stage/hold_paths.txt

# Worst set-up path to each endpoint within 40 ps of failing, for the path
# classes of scripts/path_classes.py
source [file join [file dirname [info script]] .. .. scripts path_dump.tcl]
path_dump $stage/paths.json 40
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage/electrical.txt

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set counts [dict create cells 0 scan 0 clock_gates 0 macros 0 taps 0 SL 0]
set cell_area  0.0
set macro_area 0.0
set tap_area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* $name]} {
        dict incr counts taps
        set tap_area [expr {$tap_area + $area}]
    } elseif {![string match FILLER* $name] && ![string match DECAP* $name]} {
        dict incr counts cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match SDFH* $name]} { dict incr counts scan }
        if {[string match ICG* $name]} { dict incr counts clock_gates }
        if {[string match *_SL $name]} { dict incr counts SL }
    }
}
puts $summary [format "%-28s %10.1f x %.1f um" "core" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $summary [format "%-28s %10d" "cells (no taps or fill)" [dict get $counts cells]]
puts $summary [format "%-28s %10d" "scan flip-flops" [dict get $counts scan]]
puts $summary [format "%-28s %10d" "clock gates" [dict get $counts clock_gates]]
puts $summary [format "%-28s %10d" "SRAM macros" [dict get $counts macros]]
puts $summary [format "%-28s %10d" "tap cells" [dict get $counts taps]]
puts $summary [format "%-28s %10.1f %%" "SLVT share of cells" [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts cells])}]]
puts $summary [format "%-28s %10.0f um2" "cell area" $cell_area]
puts $summary [format "%-28s %10.0f um2" "macro area" $macro_area]
puts $summary [format "%-28s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
close $summary
puts [read [open $stage/summary.txt]]
