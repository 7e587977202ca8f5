# ==============================================================================
# macros.tcl : slice and SRAM placement of vba_top
# ==============================================================================

source $::env(DESIGN_DIR)/outline.tcl

set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command outline::by_name $found]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------
# R0 in the west and MY in the east put every slice's key ports next to the
# die's vertical centre line.

set slices [outline::slices $block]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
lassign [outline::supply_rows [lindex $slices 0] VDD] first_row strap_pitch
set plan [outline::plan $slice_width $slice_height $strap_pitch]

foreach inst $slices {
  set name [$inst getName]
  if {![dict exists $plan $name]} {
    error "no place planned for slice $name"
  }
  lassign [dict get $plan $name] x y orientation
  place_fixed $inst $x $y $orientation
}

# No top cell goes over a slice.
foreach inst $slices {
  set bbox [$inst getBBox]
  odb::dbBlockage_create $block [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]
}

# The channels between the slices hold no cells: their rows go and placement
# blockages cover them. Wires cross them and run over the slices on M7. Cells
# there would need horizontal wires along channels that the slices close on
# both sides, and repeaters in them overflowed the global router.
proc cut_rows_in {block x1 y1 x2 y2} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set orient [$row getOrient]
    set name [$row getName]
    set start [$box xMin]
    set end [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($x1 - $start) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $start $y $orient HORIZONTAL $west_sites $step
    }
    set east_start [expr {$start + (($x2 - $start + $step - 1) / $step) * $step}]
    set east_sites [expr {($end - $east_start) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $step
    }
  }
}

lassign [lmap inst $slices {$inst getBBox}] south_west south_east north_west north_east
set channels [list \
  [list [$south_west xMax] [$south_west yMin] [$south_east xMin] [$north_west yMax]] \
  [list [$south_west xMin] [$south_west yMax] [$south_east xMax] [$north_west yMin]]]
foreach channel $channels {
  odb::dbBlockage_create $block {*}$channel
  cut_rows_in $block {*}$channel
}

# ------------------------------------------------------------------------------
# Intake SRAM
# ------------------------------------------------------------------------------
# It stands upright at the east side of the strip, just above the band, with its
# pins on the west edge facing the intake logic and the west pins.

set sram_halo 2.16

lassign [dict get $plan strip] strip_x1 strip_y1 strip_x2 strip_y2
set intake [macros_of $block fakeram_256x128]
if {[llength $intake] != 1} {
  error "expected one fakeram_256x128 at the top, found [llength $intake]"
}
set intake [lindex $intake 0]
set intake_width [microns [[$intake getMaster] getWidth]]
place_fixed $intake \
  [expr {$strip_x2 - $sram_halo - $intake_width}] [expr {$strip_y1 + $sram_halo}] R0

# The strip above the SRAM holds no cells. Cells there sat closer to the
# upper west slice's pins than the band, so the placer put that slice's
# boundary logic there, and its wires then ran unbuffered along the channel
# between the slices instead of over the lower slice on M7.
set intake_box [$intake getBBox]
set strip_cut_y [expr {[$intake_box yMax] + round($sram_halo * [$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set strip_right [lindex [lsort -integer [lmap inst $slices {[$inst getBBox] xMin}]] 0]
odb::dbBlockage_create $block [$die xMin] $strip_cut_y $strip_right [$die yMax]
cut_rows_in $block [$die xMin] $strip_cut_y $strip_right [$die yMax]

# ------------------------------------------------------------------------------
# Record SRAMs
# ------------------------------------------------------------------------------
# A row at the east end of the band, each SRAM in R0 with its pins on its west
# edge and a column of logic west of it, and a column of logic left between
# the last one and the east pins. Facing pairs put three SRAMs' pins behind
# the first one, whose logic the placer keeps west of the row: their wires then
# crossed it on M6, the only free horizontal layer over an SRAM, and global
# routing overflowed there.

set logic_column 12.96
set east_column  10.8

set records [macros_of $block fakeram_256x64]
if {[llength $records] != 4} {
  error "expected four fakeram_256x64 at the top, found [llength $records]"
}
set record_width [microns [[[lindex $records 0] getMaster] getWidth]]
set record_height [microns [[[lindex $records 0] getMaster] getHeight]]

lassign [dict get $plan band] band_x1 band_y1 band_x2 band_y2
set record_y [expr {$band_y1 + ($band_y2 - $band_y1 - $record_height) / 2.0}]
set x [expr {$band_x2 - $east_column - 4 * $record_width - 3 * $logic_column}]
foreach inst $records {
  place_fixed $inst $x $record_y R0
  set x [expr {$x + $record_width + $logic_column}]
}

# ------------------------------------------------------------------------------
# Record output stage
# ------------------------------------------------------------------------------
# The output buffer's registers drive the record pins through one multiplexer
# within the 330 ps output budget. Left to the placer they spread up to
# 125 um west of the pins and needed repeaters (run r92), so they are held
# to the east column between the last record SRAM and the pins.

set dbu [$block getDbUnitsPerMicron]
set output_region [odb::dbRegion_create $block record_output]
odb::dbBox_create $output_region \
  [expr {round(($band_x2 - $east_column) * $dbu)}] [expr {round($band_y1 * $dbu)}] \
  [expr {round($band_x2 * $dbu)}] [expr {round($band_y2 * $dbu)}]
set output_group [odb::dbGroup_create $output_region record_output]

set output_count 0
foreach inst [$block getInsts] {
  if {[regexp {^u_records\.(buffer_data|buffer_last|buffer_head|buffer_count|ready_q|shown_q)} [$inst getName]]} {
    $output_group addInst $inst
    incr output_count
  }
}
if {$output_count < 130} {
  error "record output stage: expected at least 130 registers, found $output_count"
}
puts "record output stage: $output_count registers in the east column"
