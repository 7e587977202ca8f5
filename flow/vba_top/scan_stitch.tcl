# ==============================================================================
# scan_stitch.tcl : sixteen top chains stitched by location
# ==============================================================================
# Top chain k runs from scan_in[k] through the top's own segment k into chain
# k mod 4 of slice k div 4, and leaves that slice for scan_out[k]. The top's
# flip-flops are cut into sixteen vertical strips, west to east, and the west
# strips feed the west slices.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height 10.0
set chain_count 16
set slice_chains 4

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Cells in bands of the given height, south to north, turning at each band end.
proc serpentine {cells band_height} {
  set bands [dict create]
  foreach cell $cells {
    lassign $cell inst x y
    dict lappend bands [expr {int(floor($y / $band_height))}] $cell
  }
  set order {}
  set eastward 1
  foreach key [lsort -integer [dict keys $bands]] {
    set band [lsort -real -index 1 [dict get $bands $key]]
    if {!$eastward} {
      set band [lreverse $band]
    }
    lappend order {*}$band
    set eastward [expr {!$eastward}]
  }
  return $order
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

# A net left with nothing but tie cells goes, with its ties.
proc drop_if_tied {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set others 0
  foreach pin [$net getITerms] {
    if {![string match TIE* [[[$pin getInst] getMaster] getName]]} {
      incr others
    }
  }
  if {$others > 0} {
    return
  }
  foreach pin [$net getITerms] {
    odb::dbInst_destroy [$pin getInst]
  }
  odb::dbNet_destroy $net
}

proc reconnect {pin net} {
  set old [$pin getNet]
  if {$old eq $net} {
    return
  }
  $pin disconnect
  $pin connect $net
  drop_if_tied $old
}

# ------------------------------------------------------------------------------
# Top scan flip-flops, west to east
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set flops [lsort -real -index 1 $flops]
set total [llength $flops]
if {$total < $chain_count} {
  error "only $total scan flip-flops for $chain_count chains"
}

set slices {}
foreach name {u_slice_0 u_slice_1 u_slice_2 u_slice_3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no slice $name"
  }
  lappend slices $inst
}

# Strips 0 to 7 lie west of the centre line and feed the west slices (chains
# 0 to 3 and 8 to 11), strips 8 to 15 the east ones.
set strip_chains {0 1 2 3 8 9 10 11 4 5 6 7 12 13 14 15}

for {set strip 0} {$strip < $chain_count} {incr strip} {
  set chain [lindex $strip_chains $strip]
  set first [expr {$strip * $total / $chain_count}]
  set last [expr {($strip + 1) * $total / $chain_count - 1}]
  set order [serpentine [lrange $flops $first $last] $band_height]

  # No top segment ends on the first stage of a synchronizer.
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [string match *stage1* [[lindex $order $end 0] getName]]} {
    incr end -1
  }
  if {$end < [llength $order] - 1} {
    set order [concat [lrange $order 0 [expr {$end - 1}]] \
      [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
  }

  # Top segment
  set port [$block findBTerm "scan_in\[$chain\]"]
  set source [$port getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $source
  }
  foreach cell $order {
    set inst [lindex $cell 0]
    reconnect [$inst findITerm SI] $source
    set source [output_net $inst]
  }

  # Slice segment
  set slice [lindex $slices [expr {$chain / $slice_chains}]]
  set bit [expr {$chain % $slice_chains}]
  reconnect [$slice findITerm "scan_in\[$bit\]"] $source
  set slice_out [$slice findITerm "scan_out\[$bit\]"]
  set source [$slice_out getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "[$slice getName]_scan_out_$bit"]
    $slice_out connect $source
  }

  # The synthesized scan output is a constant; the chain takes its place.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  if {[llength [$source getBTerms]] > 0} {
    error "[$source getName] already drives a port"
  }
  $port connect $source
  drop_if_tied $old

  puts "Scan: chain $chain has [llength $order] top flip-flops and slice [$slice getName] chain $bit"
}
