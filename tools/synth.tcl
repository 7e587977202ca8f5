# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================
# Usage, from the repository root: gatesyn tools/synth.tcl TOP OUTPUT_DIR [RTL_DIR]

lassign $argv top output_dir rtl_dir
if {$top ni {vba_slice vba_top} || $output_dir eq ""} {
    puts stderr "usage: gatesyn tools/synth.tcl vba_slice|vba_top OUTPUT_DIR \[RTL_DIR\]"
    exit 2
}
if {$rtl_dir eq ""} {
    set rtl_dir rtl
}
file mkdir $output_dir

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set thread_count 8
if {[info exists ::env(SYNTH_THREADS)]} {
    set thread_count $::env(SYNTH_THREADS)
}
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# RVT comes first, so it gives the units and the register and tie cells.
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty [list \
    $platform_dir/lib/NLDM/fakeram_256x128.lib \
    $platform_dir/lib/NLDM/fakeram_256x64.lib]

read_lef [list \
    $platform_dir/lef/asap7_tech_1x_201209.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/fakeram_256x128.lef \
    $platform_dir/lef/fakeram_256x64.lef]
flow_source $platform_dir/setRC.tcl

# Cells the layout must not see. Every register must have a scan twin with the
# same pins (DFFHQN to SDFH), so DFFHQx4, falling-edge, asynchronous and latch
# cells are barred. Scan and clock gate cells come from the RTL or the layout.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*
    SDF*_ASAP7* ICG*_ASAP7*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Every register of the RTL keeps its own flip-flop, with the stored polarity,
# so that the rtl and equivalence checks can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set package $rtl_dir/vba_pkg.sv
set sources [linsert [lsearch -all -inline -not [lsort [glob $rtl_dir/*.sv]] $package] 0 $package]
if {$top eq "vba_top"} {
    read_rtl -top $top -blackbox vba_slice $sources
} else {
    read_rtl -top $top $sources
}
link_design $top

# Clock gates that the RTL places stay, even where their enable is constant.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*} *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff constraints/$top.func.sdc

# Port budgets count from the mean clock arrival at the registers, not from
# the clock pin. A given latency stops gatesyn from adding its estimate of the
# tree to input delays and taking it off output budgets.
set_clock_latency 0 [get_clocks clk]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize

write_netlist $output_dir/$top.v
report_results                 > $output_dir/results.txt
report_cell_usage              > $output_dir/cell_usage.txt
report_estimate -path_count 4  > $output_dir/estimate.txt
report_checks -path_count 20   > $output_dir/checks.txt

# ----------------------------------------------------------------------------
# Threshold voltage share
# ----------------------------------------------------------------------------
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
        dict incr counts $flavor
    } else {
        dict incr counts other
    }
}
set standard [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set report [open $output_dir/vt_share.txt w]
puts $report [format "%-8s %8s %7s" flavor cells share]
foreach flavor {R L SL} {
    puts $report [format "%-8s %8d %6.1f%%" $flavor [dict get $counts $flavor] \
        [expr {100.0 * [dict get $counts $flavor] / max(1, $standard)}]]
}
puts $report [format "%-8s %8d" macros [dict get $counts other]]
puts $report [format "%-8s %8d" total [expr {$standard + [dict get $counts other]}]]
close $report
