# ============================================================================
# abstract.tcl : slice LEF and one corner's timing view
# ============================================================================

set corner   $::env(CORNER)
set view_dir $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set process  [dict get {slow SS fast FF typical TT} $corner]
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
# One corner a session. With several loaded, every view took the slow
# corner's clock-to-output, which hides hold misses at the top.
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
read_db $::env(SLICE_DB)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The model would count the port driver into every arc (about 25 ps), so the
# constraints are read without their set_driving_cell lines.
set handle [open $::env(SLICE_SDC)]
set lines  [split [read $handle] "\n"]
close $handle
set view_sdc $view_dir/vba_slice_$corner.sdc
set handle [open $view_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\y}] "\n"]
close $handle
# The functional constraints source the clock file beside them, so the copy
# gets it beside it too.
set clock_sdc [file join [file dirname [file normalize $::env(SLICE_SDC)]] vba_clock.sdc]
if {[file exists $clock_sdc]} {
    file copy -force $clock_sdc $view_dir
}

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# The top's tree supplies the source latency.
set_clock_latency -source 0 [all_clocks]

# Parasitics of the final extraction
read_spef $::env(SLICE_SPEF)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name vba_slice_$corner -cell_name vba_slice $view_dir/vba_slice_$corner.lib
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/vba_slice.lef
}
