# ============================================================================
# macros.tcl : SRAM row along the north edge of the slice
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Snaps a coordinate onto a grid of the given pitch and offset.
proc snap_down {value pitch offset} {
    return [expr {floor(($value - $offset) / $pitch + 1e-9) * $pitch + $offset}]
}
proc snap_up {value pitch offset} {
    return [expr {ceil(($value - $offset) / $pitch - 1e-9) * $pitch + $offset}]
}

# ----------------------------------------------------------------------------
# SRAMs by master
# ----------------------------------------------------------------------------
set buckets {}
set filters {}
set pools   {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} {
        lappend buckets $inst
    } elseif {$master eq "fakeram_256x64"} {
        if {[string match -nocase *pool* [$inst getName]]} {
            lappend pools $inst
        } else {
            lappend filters $inst
        }
    }
}

proc by_name {a b} {
    return [string compare [$a getName] [$b getName]]
}
set buckets [lsort -command by_name $buckets]
set filters [lsort -command by_name $filters]
set pools   [lsort -command by_name $pools]

if {[llength $buckets] != 8 || [llength $filters] != 4 || [llength $pools] != 2} {
    error "expected 8 bucket, 4 filter and 2 pool SRAMs, found\
        [llength $buckets], [llength $filters] and [llength $pools]"
}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------
# Each entry is one column, bottom macro first. Columns west of a channel are
# turned R180 and those east of it MX, so both face the channel with their
# pins, and address, enable and clock pins come out at the south end. The two
# bucket SRAMs of a sub-bank share a channel, the filters of sub-banks 0 and 1
# face the pool, and the filters of sub-banks 2 and 3 end the row alone.
set columns [list \
    [list [lindex $buckets 0]]                    R180 \
    [list [lindex $buckets 1]]                    MX   \
    [list [lindex $buckets 2]]                    R180 \
    [list [lindex $buckets 3]]                    MX   \
    [list [lindex $filters 0] [lindex $filters 1]] R180 \
    [list [lindex $pools 0] [lindex $pools 1]]     MX   \
    [list [lindex $buckets 4]]                    R180 \
    [list [lindex $buckets 5]]                    MX   \
    [list [lindex $buckets 6]]                    R180 \
    [list [lindex $buckets 7]]                    MX   \
    [list [lindex $filters 2] [lindex $filters 3]] MX]

set channel      6.5
set column_width [microns [[[lindex $buckets 0] getMaster] getWidth]]
set row_width    [expr {11 * $column_width + 6 * $channel}]

set core_left   [microns [$core xMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]
if {$row_width > $core_right - $core_left} {
    error "the SRAM row needs $row_width um, the core is\
        [expr {$core_right - $core_left}] um wide"
}

# A stacked pair stands 0.96 um apart. Abutted, the upper macro's lowest
# pins lay 0.3 um from the lower one's M4 obstruction, and the router left a
# spacing fault at each of them.
set stack_gap 0.96

# M4 tracks lie on a 48 nm pitch at 12 nm. Flipped, a macro has its pin
# centres 36 nm above a multiple of 48 nm from its origin, so the origin sits
# 24 nm above one to put the pins on tracks.
set track_pitch  0.048
set flip_offset  0.024

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set x [snap_down [expr {$core_left + ($core_right - $core_left - $row_width) / 2}] $site_width $core_left]

set channel_after {1 0 1 0 1 0 1 0 1 1 0}
foreach {stack orientation} $columns gap $channel_after {
    set top $core_top
    foreach inst [lreverse $stack] {
        set height [microns [[$inst getMaster] getHeight]]
        set y [snap_down [expr {$top - $height}] $track_pitch $flip_offset]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set top [expr {$y - $stack_gap}]
    }
    set x [expr {$x + $column_width}]
    if {$gap} {
        set x [snap_up [expr {$x + $channel}] $site_width $core_left]
    }
}
