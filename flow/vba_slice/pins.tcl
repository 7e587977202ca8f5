# ============================================================================
# pins.tcl : slice ports on the south edge, grouped by interface
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

set die_left   [expr {double([$die xMin]) / $dbu}]
set die_right  [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]

# Ports of a group in bus order: the patterns come in the order given, and the
# bits of one bus rise from west to east.
proc group_ports {patterns} {
    set ports {}
    foreach pattern $patterns {
        set names {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [lsearch -exact $ports $name] < 0} {
                lappend names $name
            }
        }
        set names [lsort -dictionary $names]
        lappend ports {*}$names
    }
    return $ports
}

# ----------------------------------------------------------------------------
# Groups, west to east
# ----------------------------------------------------------------------------
# The key ports end the row at the east corner, which faces the die's centre
# line when the slice is placed R0 in the west half (MY in the east half).
set groups [list \
    [group_ports {cfg_valid cfg_addr* cfg_data*}] \
    [group_ports {idle band_drop*}] \
    [group_ports {scan_in* scan_en rst_n clk scan_out*}] \
    [group_ports {job_valid* job_credit* job_data*}] \
    [group_ports {rec_valid rec_credit rec_data*}] \
    [group_ports {kout_valid* kout_credit* kout_data*}] \
    [group_ports {kin_valid* kin_credit* kin_data*}]]

set placed 0
foreach group $groups {
    incr placed [llength $group]
}
if {$placed != [llength [$block getBTerms]]} {
    error "pins.tcl places $placed of [llength [$block getBTerms]] ports"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Six M5 tracks between pins, 4 um between groups, 4 um from the east corner.
set pin_pitch   0.288
set group_gap   4.0
set corner_gap  4.0

set span [expr {($placed - [llength $groups]) * $pin_pitch + ([llength $groups] - 1) * $group_gap}]
# M5 tracks lie on a 48 nm pitch at 12 nm.
set x [expr {$die_right - $corner_gap - $span}]
set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
if {$x < $die_left + $corner_gap} {
    error "the ports need $span um of the south edge"
}

foreach group $groups {
    foreach name $group {
        place_pin -pin_name $name -layer M5 -location [list $x $die_bottom] -force_to_die_boundary
        set x [expr {$x + $pin_pitch}]
    }
    set x [expr {$x - $pin_pitch + $group_gap}]
}
