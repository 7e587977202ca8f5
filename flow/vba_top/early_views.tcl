# ==============================================================================
# early_views.tcl : slice LEF and timing view from a placed slice
# ==============================================================================
# Lets the top be laid out before the slice is routed: parasitics are
# estimated from the placement, and clocks stay ideal until the slice has its
# tree. One corner a session: with both loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top. Environment: SLICE_DB,
# SLICE_SDC, CORNER (slow or fast), VIEW_DIR, FLOW_HOME, and CLOCK_TREE_BUILT
# once the slice has its tree.

set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS fast FF} $corner]
file mkdir $view_dir

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------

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

# The model must not count the port driver into its arcs, so the constraints
# are read without their set_driving_cell lines.
set handle [open $::env(SLICE_SDC)]
set lines [split [read $handle] "\n"]
close $handle
set view_sdc $view_dir/vba_slice.views.sdc
set handle [open $view_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\y}] "\n"]
close $handle
# The functional constraints source the clock file beside them, so the copy
# gets it beside it too.
set clock_sdc [file join [file dirname [file normalize $::env(SLICE_SDC)]] vba_clock.sdc]
if {[file exists $clock_sdc]} {
    file copy -force $clock_sdc $view_dir
}

if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# The top's tree supplies the source latency.
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -cell_name vba_slice $view_dir/vba_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/vba_slice.lef
}
