# ============================================================================
# path_dump.tcl : the worst set-up path to each endpoint, as JSON
# ============================================================================
# Sourced by a level's report script once timing is set up. Writes
# $stage/paths.json: for every endpoint whose worst set-up path at the slow
# corner has less than PATH_DUMP_SLACK ps of slack (default 40), that path
# with each pin's cell master and arrival, the clock arrivals at both ends
# and the reconvergence pessimism given back. scripts/path_classes.py groups them by class.

proc path_dump_quote {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc path_dump {file {slack_ps 40} {count 20000}} {
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count $count \
                  -endpoint_path_count 1 -slack_max $slack_ps]
    set handle [open $file w]
    puts $handle "\["
    set first 1
    set masters [dict create]
    foreach end $ends {
        set points {}
        foreach point [$end points] {
            set pin  [get_full_name [$point pin]]
            set slash [string last / $pin]
            set master ""
            if {$slash > 0} {
                set inst [string range $pin 0 [expr {$slash - 1}]]
                if {![dict exists $masters $inst]} {
                    set cell [get_cells -quiet $inst]
                    dict set masters $inst [expr {[llength $cell] ? [get_property $cell ref_name] : ""}]
                }
                set master [dict get $masters $inst]
            }
            lappend points "\[[path_dump_quote $pin],[path_dump_quote $master],[format %.2f [expr {[$point arrival] * 1e12}]]\]"
        }
        # The clock's arrival at the capturing register, at the launching
        # register (its clock pin, 0 for a port) and the pessimism given back
        set end_latency   [expr {[$end target_clk_delay] * 1e12}]
        set start_pin     [get_full_name [[$end startpoint] pin]]
        set start_latency 0.0
        set slash [string last / $start_pin]
        if {$slash > 0} {
            set start_inst [string range $start_pin 0 [expr {$slash - 1}]]
            foreach clock_pin {CLK clk} {
                set found [get_pins -quiet $start_inst/$clock_pin]
                if {[llength $found]} {
                    set start_latency [get_property $found arrival_max_rise]
                    break
                }
            }
        }
        set crpr [expr {[$end check_crpr] * 1e12}]
        set record [format {{"start":%s,"end":%s,"slack":%.2f,"arrival":%.2f,"required":%.2f,"start_clock":%.2f,"end_clock":%.2f,"crpr":%.2f,"points":[%s]}} \
            [path_dump_quote [get_full_name [[$end startpoint] pin]]] \
            [path_dump_quote [get_full_name [$end pin]]] \
            [expr {[$end slack] * 1e12}] [expr {[$end data_arrival_time] * 1e12}] \
            [expr {[$end data_required_time] * 1e12}] $start_latency $end_latency $crpr \
            [join $points ,]]
        puts $handle "[expr {$first ? {} : {,}}]$record"
        set first 0
    }
    puts $handle "\]"
    close $handle
    return [llength $ends]
}
