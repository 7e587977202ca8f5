# ============================================================================
# abstract.tcl : top LEF, one corner's timing view and resolved SDC
# ============================================================================

set corner   $::env(CORNER)
set view_dir $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set process  [dict get {slow SS fast FF typical TT} $corner]
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
# One corner a session, as for the slice's views.
foreach vt {R L SL} {
    foreach file [list \
        asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/$file
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(SLICE_VIEWS)/vba_slice_$corner.lib
read_db $::env(TOP_DB)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port driver would be counted into every arc, so the view is written
# from the constraints without their set_driving_cell lines.
set handle [open $::env(TOP_SDC)]
set lines  [split [read $handle] "\n"]
close $handle
set view_sdc $view_dir/vba_top_$corner.source.sdc
set handle [open $view_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\y}] "\n"]
close $handle

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
read_spef $::env(TOP_SPEF)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name vba_top_$corner -cell_name vba_top $view_dir/vba_top_$corner.lib

# The hand-off SDC has the port budgets resolved to numbers, so the SoC's
# tools need no helper of the sign-off command to read it.
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/vba_top.lef
    write_sdc -no_timestamp $view_dir/vba_top.sdc
}
