# ============================================================================
# abstract.tcl : top LEF and one corner's timing view
# ============================================================================

set corner   $::env(CORNER)
set view_dir $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set process  [dict get {slow SS fast FF typical TT} $corner]
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
# One corner a session. With several loaded, the fast view takes the slow
# corner's delays.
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
# The model would count the port driver into every arc, the clock's included,
# so the constraints are read without their set_driving_cell lines.
set handle [open $::env(TOP_SDC)]
set lines  [split [read $handle] "\n"]
close $handle
set view_sdc $view_dir/vba_top_$corner.view.sdc
set handle [open $view_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\y}] "\n"]
close $handle
# The functional constraints source the clock file beside them, so the copy
# gets it beside it too.
set clock_sdc [file join [file dirname [file normalize $::env(TOP_SDC)]] vba_clock.sdc]
if {[file exists $clock_sdc]} {
    file copy -force $clock_sdc $view_dir
}

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
read_spef $::env(TOP_SPEF)

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
write_timing_model -library_name vba_top_$corner -cell_name vba_top $view_dir/vba_top_$corner.lib

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
# Every layer the block uses is blocked over the whole die, except M7: there
# the SoC routes on the reserved tracks, so M7 keeps the shapes as drawn. They
# are taken from a second abstract that keeps every shape apart.
if {$corner eq "slow"} {
    set blocked  $view_dir/vba_top.blocked.lef
    set detailed $view_dir/vba_top.detailed.lef
    write_abstract_lef -bloat_occupied_layers $blocked
    write_abstract_lef -bloat_factor 0 $detailed

    set m7_shapes {}
    set in_obstruction 0
    set layer ""
    set handle [open $detailed]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {[regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            continue
        } elseif {$in_obstruction && $layer eq "M7" && [regexp {^\s*RECT\s} $line]} {
            lappend m7_shapes $line
        }
    }
    close $handle
    if {![llength $m7_shapes]} {
        error "no M7 obstruction in $detailed"
    }

    set source [open $blocked]
    set target [open $view_dir/vba_top.lef w]
    set in_obstruction 0
    set skip 0
    set spliced 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set skip [expr {$name eq "M7"}]
            if {$skip} {
                set spliced 1
                puts $target $line
                puts $target [join $m7_shapes "\n"]
                continue
            }
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
            set skip 0
        }
        if {!$skip} {
            puts $target $line
        }
    }
    close $source
    close $target
    if {!$spliced} {
        error "no M7 obstruction in $blocked"
    }
    file delete $blocked $detailed
}
