# ============================================================================
# handoff_check.tcl : slice timing to hold the hand-off views against
# ============================================================================

set corner   $::env(CORNER)
set check    $::env(CHECK)
set out      $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set process  [dict get {slow SS fast FF typical TT} $corner]
if {$check ni {sdc arcs}} {
    error "CHECK must be sdc or arcs, not $check"
}

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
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

read_verilog $::env(SLICE_NETLIST)
link_design vba_slice
read_spef $::env(SLICE_SPEF)

# ----------------------------------------------------------------------------
# Constraints read back
# ----------------------------------------------------------------------------
# Run once with the project's SDC and once with the hand-off SDC of the same
# mode. Both must give the same slack.
if {$check eq "sdc"} {
    unset -nocomplain ::env(SCAN_ENABLE_FREE)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)

    set handle [open $out w]
    puts $handle "clocks [llength [all_clocks]]"
    puts $handle [format "setup_wns %.2f" [worst_slack -max]]
    puts $handle [format "setup_tns %.2f" [total_negative_slack -max]]
    puts $handle [format "hold_wns %.2f" [worst_slack -min]]
    puts $handle [format "hold_tns %.2f" [total_negative_slack -min]]

    # Mean clock arrival at the level's own registers, from which the port
    # budgets count
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        if {![string match "fakeram*" [get_property [get_property $pin instance] ref_name]]} {
            lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        }
    }
    puts $handle [format "register_mean %.2f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    close $handle
}

# ----------------------------------------------------------------------------
# Port arcs and clock insertion
# ----------------------------------------------------------------------------
# The session is set up as the timing views were written: scan enable free,
# ports without driver or budget, the clock without source latency or
# uncertainty. The derates and port loads of the hand-off SDC stand.
if {$check eq "arcs"} {
    set handle [open $::env(SDC)]
    set text   [string map [list "\\\n" " "] [read $handle]]
    close $handle
    set kept [lsearch -all -inline -not -regexp [split $text "\n"] \
        {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_case_analysis\s.*scan_en)\y}]
    set view_sdc [file rootname $out].sdc
    set handle [open $view_sdc w]
    puts $handle [join $kept "\n"]
    close $handle
    # The functional constraints source the clock file beside them, so the copy
    # gets it beside it too.
    set clock_sdc [file join [file dirname [file normalize $::env(SDC)]] vba_clock.sdc]
    if {[file exists $clock_sdc]} {
        file copy -force $clock_sdc [file dirname $view_sdc]
    }

    read_sdc $view_sdc
    set clock [get_clocks clk]
    set period [get_property $clock period]
    set_propagated_clock $clock
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
    set_clock_latency -source 0 $clock

    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name ni {clk scan_en}} {
            lappend inputs $name
        }
    }
    set outputs [lmap port [all_outputs] {get_full_name $port}]
    set_input_delay 0 -clock $clock [get_ports $inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]

    set handle [open $out w]

    # Output: arrival at the port, latest and earliest
    foreach port $outputs {
        foreach edge {rise fall} {
            foreach {kind delay} {max max min min} {
                set path [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay] 0]
                if {$path eq ""} {
                    puts $handle "output $port $edge $kind none"
                    continue
                }
                set arrival [get_property [lindex [get_property $path points] end] arrival]
                puts $handle [format "output %s %s %s %.2f" $port $edge $kind $arrival]
            }
        }
    }

    # Input: set-up and hold against the clock pin
    foreach port $inputs {
        foreach edge {rise fall} {
            set path [lindex [find_timing_paths -${edge}_from [get_ports $port] -path_delay max] 0]
            if {$path eq ""} {
                puts $handle "input $port $edge setup none"
            } else {
                set arrival [get_property [lindex [get_property $path points] end] arrival]
                set setup [expr {$arrival - ([get_property $path required] - $period)}]
                puts $handle [format "input %s %s setup %.2f" $port $edge $setup]
            }

            set path [lindex [find_timing_paths -${edge}_from [get_ports $port] -path_delay min] 0]
            if {$path eq ""} {
                puts $handle "input $port $edge hold none"
            } else {
                set arrival [get_property [lindex [get_property $path points] end] arrival]
                set hold [expr {[get_property $path required] - $arrival}]
                puts $handle [format "input %s %s hold %.2f" $port $edge $hold]
            }
        }
    }

    # Clock insertion at the register and SRAM clock pins
    set pins [all_registers -clock_pins]
    set late  [lmap pin $pins {get_property $pin arrival_max_rise}]
    set early [lmap pin $pins {get_property $pin arrival_min_rise}]
    set mean  [expr {([tcl::mathop::+ {*}$late] + [tcl::mathop::+ {*}$early]) / (2.0 * [llength $pins])}]
    puts $handle [format "clock pins %d" [llength $pins]]
    puts $handle [format "clock earliest %.2f" [tcl::mathfunc::min {*}$early]]
    puts $handle [format "clock mean %.2f" $mean]
    puts $handle [format "clock latest %.2f" [tcl::mathfunc::max {*}$late]]
    close $handle
}
