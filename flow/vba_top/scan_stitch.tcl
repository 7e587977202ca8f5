# ==============================================================================
# scan_stitch.tcl : sixteen top chains stitched by location
# ==============================================================================
# Top chain k runs from scan_in[k] through one top flip-flop beside that pin,
# then through chain k mod 4 of slice k div 4, and then through the rest of
# the top's own segment k to scan_out[k]. The top's flip-flops are cut into
# sixteen vertical strips, west to east, and the west strips serve the west
# slices.
#
# Most of the top segment comes last. A chain that ended in a slice drove
# scan_out from the slice's own output, unbuffered across the lower slice,
# since the top places no cells over a slice, and at placement the upper
# slices' scan outputs missed the 30% port budget by 0.2 to 0.26 ns. Each
# chain now leaves from a top flip-flop next to the south edge. One
# flip-flop stays in front of the slice, because a scan input that went
# straight to an upper slice missed by up to 28 ps once the clock tree
# stood. The slices' clock pins are reached about 300 ps before the top's
# registers, against whose mean arrival the port budget counts.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Record FIFO registers, firm in their columns through global placement
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Record FIFO registers released: $released"

set band_height 10.0
set chain_count 16
set slice_chains 4

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Cells in bands of the given height, north to south, turning at each band end.
proc serpentine {cells band_height} {
  set bands [dict create]
  foreach cell $cells {
    lassign $cell inst x y
    dict lappend bands [expr {int(floor($y / $band_height))}] $cell
  }
  set order {}
  set eastward 1
  foreach key [lsort -integer -decreasing [dict keys $bands]] {
    set band [lsort -real -index 1 [dict get $bands $key]]
    if {!$eastward} {
      set band [lreverse $band]
    }
    lappend order {*}$band
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Index of the cell nearest a point, skipping names that match a pattern
proc nearest {cells x y {skip ""}} {
  set best -1
  set best_distance Inf
  set index 0
  foreach cell $cells {
    lassign $cell inst cell_x cell_y
    if {$skip eq "" || ![string match $skip [$inst getName]]} {
      set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  return $best
}

proc box_centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A buffer beside a port, between the port and its net. The flow buffers its
# ports before global placement, when the scan ports were still open or
# constant, so the chains get buffers of their own.
proc port_buffer {port name} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx3_ASAP7_75t_R] $name]
  set net    [odb::dbNet_create $block "${name}_net"]
  set old    [$port getNet]
  if {[$port getIoType] eq "INPUT"} {
    foreach pin [$old getITerms] {
      $pin disconnect
      $pin connect $net
    }
  } else {
    $port disconnect
    $port connect $net
  }
  [$buffer findITerm A] connect $old
  [$buffer findITerm Y] connect $net
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign [$port getFirstPinLocation] found x y
  set x [expr {max([$core xMin], min([$core xMax] - 4 * $row_height, $x))}]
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

# The lower slices' south edge; wires from the upper slices reach the band
# there too, over the lower slices.
set band_top [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] yMin}]]
set band_top [expr {$band_top / double($dbu)}]

# Strips 0 to 7 lie west of the centre line and feed the west slices (chains
# 0 to 3 and 8 to 11), strips 8 to 15 the east ones.
set strip_chains {0 1 2 3 8 9 10 11 4 5 6 7 12 13 14 15}

for {set strip 0} {$strip < $chain_count} {incr strip} {
  set chain [lindex $strip_chains $strip]
  set first [expr {$strip * $total / $chain_count}]
  set last [expr {($strip + 1) * $total / $chain_count - 1}]
  set cells [lrange $flops $first $last]

  set slice [lindex $slices [expr {$chain / $slice_chains}]]
  set bit [expr {$chain % $slice_chains}]
  set slice_out [$slice findITerm "scan_out\[$bit\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]

  # The flip-flop nearest scan_in leads. The rest of the segment starts at
  # the one nearest the slice's scan output, as it enters the band, and ends
  # at the one nearest scan_out, which is never the first stage of a
  # synchronizer. The others run in a serpentine between.
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  lassign [box_centre [$in_port getBBox]] port_x port_y
  set lead [nearest $cells $port_x $port_y]
  set lead_cell [lindex $cells $lead]
  set cells [lreplace $cells $lead $lead]
  lassign [box_centre [$slice_out getBBox]] entry_x entry_y
  set start [nearest $cells $entry_x [expr {min($entry_y, $band_top)}]]
  set head [lindex $cells $start]
  set cells [lreplace $cells $start $start]
  lassign [box_centre [$out_port getBBox]] port_x port_y
  set end [nearest $cells $port_x $port_y *stage1*]
  if {$end < 0} {
    error "chain $chain has no flip-flop to end on"
  }
  set tail [lindex $cells $end]
  set cells [lreplace $cells $end $end]
  set order [list $head {*}[serpentine $cells $band_height] $tail]

  # Leading flip-flop and slice segment
  set source [$in_port getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $source
  }
  set lead_inst [lindex $lead_cell 0]
  reconnect [$lead_inst findITerm SI] $source
  set source [output_net $lead_inst]
  reconnect [$slice findITerm "scan_in\[$bit\]"] $source
  set source [$slice_out getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "[$slice getName]_scan_out_$bit"]
    $slice_out connect $source
  }

  # Top segment
  foreach cell $order {
    set inst [lindex $cell 0]
    reconnect [$inst findITerm SI] $source
    set source [output_net $inst]
  }

  # The synthesized scan output is a constant; the chain takes its place.
  set old [$out_port getNet]
  $out_port disconnect
  if {[llength [$source getBTerms]] > 0} {
    error "[$source getName] already drives a port"
  }
  $out_port connect $source
  drop_if_tied $old
  port_buffer $in_port scan_in_buffer_$chain
  port_buffer $out_port scan_out_buffer_$chain

  puts "Scan: chain $chain runs through slice [$slice getName] chain $bit and [expr {[llength $order] + 1}] top flip-flops"
}
