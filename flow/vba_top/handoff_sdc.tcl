# ============================================================================
# handoff_sdc.tcl : top constraints of one mode and corner, resolved
# ============================================================================

set mode     $::env(MODE)
set corner   $::env(CORNER)
set view_dir $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set process  [dict get {slow SS fast FF typical TT} $corner]
file mkdir $view_dir

# The hand-off constraints are sign-off's, with scan_en held in each mode.
unset -nocomplain ::env(SCAN_ENABLE_FREE)

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
# One corner a session, as sign-off reads the constraints. The reference
# register of the port budgets is the one nearest the mean clock arrival at
# this corner, so each corner gets a file of its own.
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

# The reference register is picked as the SDC is read, so the wires come
# first.
read_spef $::env(TOP_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
write_sdc -no_timestamp $view_dir/vba_top.$mode.$corner.sdc
