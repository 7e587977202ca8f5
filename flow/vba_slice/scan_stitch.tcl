# ============================================================================
# scan_stitch.tcl : four scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set chain_count 4
set band_height 10.0

proc centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Orders cells through bands of the given height, bottom to top or top to
# bottom, turning at the end of each band.
proc serpentine {cells band_height upward} {
    set bands [dict create]
    foreach cell $cells {
        lassign $cell name x y
        dict lappend bands [expr {int(floor($y / $band_height))}] $cell
    }
    set order {}
    set eastward 1
    set keys [lsort -integer [dict keys $bands]]
    if {!$upward} {
        set keys [lreverse $keys]
    }
    foreach key $keys {
        set band [lsort -real -index 1 [dict get $bands $key]]
        if {!$eastward} {
            set band [lreverse $band]
        }
        lappend order {*}$band
        set eastward [expr {!$eastward}]
    }
    return $order
}

# A buffer beside a port, between the port and its net. The ports were open
# or constant when the flow buffered its ports, so the chains get their own.
proc port_buffer {port index} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx3_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $master "scan_port_buffer_$index"]
    set net    [odb::dbNet_create $block "scan_port_net_$index"]
    set old    [$port getNet]
    if {[$port getIoType] eq "INPUT"} {
        foreach pin [$old getITerms] {
            $pin connect $net
        }
        [$buffer findITerm A] connect $old
        [$buffer findITerm Y] connect $net
    } else {
        $port disconnect
        $port connect $net
        [$buffer findITerm A] connect $old
        [$buffer findITerm Y] connect $net
    }
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    lassign [$port getFirstPinLocation] found x y
    set x [expr {max([$core xMin], min([$core xMax] - 2 * $row_height, $x))}]
    $buffer setLocation $x [expr {[$core yMin] + $row_height}]
    $buffer setPlacementStatus PLACED
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $pin connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Scan flip-flops by location
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[centre $inst]]
    }
}
set flops [lsort -real -index 1 $flops]
set total [llength $flops]

# Each chain takes one vertical strip of the die, runs north through its west
# half and back south through its east half, so both ends lie near the south
# edge where scan_in and scan_out are.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last  [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip [lrange $flops $first $last]
    set half  [expr {[llength $strip] / 2}]
    set order [concat \
        [serpentine [lrange $strip 0 [expr {$half - 1}]] $band_height 1] \
        [serpentine [lrange $strip $half end] $band_height 0]]

    # A chain must not end on the first stage of a synchronizer.
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match *sync*stage1* [[lindex $order $end 0] getName]]} {
        incr end -1
    }
    if {$end < [llength $order] - 1} {
        set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
    }

    # Stitch
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach cell $order {
        set inst [lindex $cell 0]
        [$inst findITerm SI] connect $source
        set source [output_net $inst]
    }

    # The synthesized scan output is a constant. Its driver goes.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old  [$port getNet]
    $port disconnect
    $port connect $source
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
        foreach pin [$old getITerms] {
            set driver [$pin getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        odb::dbNet_destroy $old
    }
    port_buffer [$block findBTerm "scan_in\[$chain\]"] in_$chain
    port_buffer $port out_$chain
    puts "Scan: chain $chain has [llength $order] flip-flops"
}
