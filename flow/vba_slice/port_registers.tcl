# ============================================================================
# port_registers.tcl : boundary registers beside their pins
# ============================================================================

# Every slice port but clk and the scan ports has a register of its own. The
# timing-driven placement pulled these registers towards their readers under
# the SRAM row, up to 100 um from the pins, which left the 90 ps between pin
# and register to buffers and missed setup after the clock tree. Each such
# register moves to its pin, with the few cells between (port buffer,
# inverter, reset gate); detailed placement then finds them legal sites.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set ::port_path_depth 4
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc signal_pins {net direction} {
    set pins {}
    foreach pin [$net getITerms] {
        if {[$pin getIoType] eq $direction} {
            lappend pins $pin
        }
    }
    return $pins
}

proc signal_pins_of {inst direction} {
    set pins {}
    foreach pin [$inst getITerms] {
        if {[$pin getIoType] eq $direction && [$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
            lappend pins $pin
        }
    }
    return $pins
}

# The cells between a port and its register: a list that ends with the
# register, or empty where the port meets logic first.
proc input_cells {net} {
    set cells {}
    while {$net ne "NULL" && [llength $cells] < $::port_path_depth} {
        set loads [signal_pins $net INPUT]
        if {[llength $loads] != 1} {
            return {}
        }
        set pin  [lindex $loads 0]
        set inst [$pin getInst]
        lappend cells $inst
        if {[is_register $inst] && [[$pin getMTerm] getName] eq "D"} {
            return $cells
        }
        set outputs [signal_pins_of $inst OUTPUT]
        if {[llength $outputs] != 1 || [[$inst getMaster] isBlock]} {
            return {}
        }
        set net [[lindex $outputs 0] getNet]
    }
    return {}
}

proc output_cells {net} {
    set cells {}
    while {$net ne "NULL" && [llength $cells] < $::port_path_depth} {
        set drivers [signal_pins $net OUTPUT]
        if {[llength $drivers] != 1} {
            return {}
        }
        set inst [[lindex $drivers 0] getInst]
        lappend cells $inst
        if {[is_register $inst]} {
            return $cells
        }
        set inputs [signal_pins_of $inst INPUT]
        if {[llength $inputs] != 1 || [[$inst getMaster] isBlock]} {
            return {}
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

set moved 0
set skipped {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {$name eq "clk" || [string match scan_* $name]} {
        continue
    }
    if {[$port getIoType] eq "INPUT"} {
        set cells [input_cells [$port getNet]]
    } else {
        set cells [output_cells [$port getNet]]
    }
    if {![llength $cells]} {
        lappend skipped $name
        continue
    }
    lassign [$port getFirstPinLocation] found pin_x pin_y
    set x [expr {max([$core xMin], min([$core xMax] - 2 * $dbu, $pin_x))}]
    set y [expr {[$core yMin] + $row_height}]
    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    incr moved
}
puts "Port registers: $moved moved to their pins"
if {[llength $skipped]} {
    puts "Port registers: no register found behind [llength $skipped] ports, such as [lrange $skipped 0 4]"
}
