# ==============================================================================
# fifo_columns.tcl : record FIFO registers started in their SRAMs' columns
# ==============================================================================
# Left free, the placer drew the logic of record FIFOs 1 to 3 west of the
# first SRAM, so their SRAMs' read and write data crossed the row on M6, and
# global routing overflowed there (release 1.4). Each FIFO's registers start
# in the logic column west of their own SRAM, firm through global placement,
# so that they draw their gates to it; scan_stitch.tcl releases them. A
# region for each column instead kept the gates out of the columns, and the
# overflow grew to about 300,000 edges.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set orient([lindex [$row getOrigin] 1]) [$row getOrient]
}
set logic_column 12.96

foreach sram [$block getInsts] {
  if {![regexp {^u_records\.g_fifo\\?\[(\d+)\\?\]\.u_sram\.u_macro$} [$sram getName] -> fifo]} {
    continue
  }
  set box [$sram getBBox]
  set members {}
  foreach cell [$block getInsts] {
    set name [string map {\\ {}} [$cell getName]]
    if {[string match "u_records.g_fifo\\\[$fifo\\\].*" $name] && [regexp {^(DFF|SDF)} [[$cell getMaster] getName]]} {
      lappend members [list $name $cell]
    }
  }
  set members [lsort -dictionary -index 0 $members]
  if {[llength $members] < 400} {
    error "record FIFO $fifo: expected at least 400 registers, found [llength $members]"
  }

  set rows [expr {([llength $members] + 2) / 3}]
  set rows_free [expr {([$box yMax] - [$box yMin]) / $row_height - 4}]
  set step [expr {max(1, $rows_free / $rows)}]
  set index 0
  foreach member $members {
    set cell [lindex $member 1]
    set y [expr {[$box yMin] + (2 + $step * ($index / 3)) * $row_height}]
    if {[info exists orient($y)]} {
      $cell setOrient $orient($y)
    }
    $cell setLocation [expr {[$box xMin] - round((10.26 - 3.0 * ($index % 3)) * $dbu)}] $y
    $cell setPlacementStatus FIRM
    incr index
  }
  puts "record FIFO $fifo: $index registers firm in the column west of its SRAM"
}
