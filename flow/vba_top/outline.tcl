# ==============================================================================
# outline.tcl : die outline and slice origins of vba_top
# ==============================================================================
# Sourced by the floorplan hooks, and run by tclsh from config.mk to size the
# die before the floorplan exists:  tclsh outline.tcl die|core SLICE_LEF

namespace eval outline {
  variable strip_width   28.08
  variable band_height   48.60
  variable channel       11.52
  variable channel_max   12.00
  variable edge_margin    1.08
  variable row_height     0.27
  variable site_width     0.054
  variable track_pitch    0.048
  variable slice_grid     0.432
}

# ------------------------------------------------------------------------------
# Slice abstract
# ------------------------------------------------------------------------------

proc outline::read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc outline::lef_size {lef_file macro} {
  set text [read_text $lef_file]
  set start [string first "MACRO $macro" $text]
  if {$start < 0} {
    error "no MACRO $macro in $lef_file"
  }
  if {![regexp -start $start {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "no SIZE for $macro in $lef_file"
  }
  return [list $width $height]
}

# Pitch of one supply net's M6 straps, which the top's M8 straps must match.
proc outline::lef_supply_pitch {lef_file macro net} {
  set text [read_text $lef_file]
  set start [string first "MACRO $macro" $text]
  set pin_start [string first "PIN $net" $text $start]
  set pin_end [string first "END $net" $text $pin_start]
  if {$pin_start < 0 || $pin_end < 0} {
    error "no supply pin $net on $macro in $lef_file"
  }
  set body [string range $text $pin_start $pin_end]
  set centres {}
  set layer ""
  foreach line [split $body "\n"] {
    if {[regexp {LAYER\s+(\S+)\s*;} $line -> layer]} {
      continue
    }
    if {$layer eq "M6" && [regexp {RECT\s+\S+\s+([-0-9.]+)\s+\S+\s+([-0-9.]+)} $line -> low high]} {
      lappend centres [expr {($low + $high) / 2.0}]
    }
  }
  set centres [lsort -real -unique $centres]
  if {[llength $centres] < 2} {
    error "$macro has fewer than two M6 straps on $net"
  }
  set pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
  for {set i 2} {$i < [llength $centres]} {incr i} {
    set step [expr {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]]}]
    if {abs($step - $pitch) > 0.001} {
      error "$macro M6 straps on $net are not on one pitch ($pitch, $step)"
    }
  }
  return [list [lindex $centres 0] $pitch]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

proc outline::snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# The lower slices sit on the band and right of the strip. The vertical channel
# is the widest one within the limit that keeps both rows of slices on the M8
# strap pitch, so one set of straps lands on all four.
proc outline::plan {slice_width slice_height strap_pitch} {
  variable strip_width
  variable band_height
  variable channel
  variable channel_max
  variable edge_margin
  variable row_height
  variable site_width
  variable track_pitch
  variable slice_grid

  set west_x [snap_up $strip_width $slice_grid]
  set east_x [snap_up [expr {$west_x + $slice_width + $channel}] $track_pitch]
  set south_y [snap_up $band_height $row_height]

  set pitches_apart [expr {floor(($slice_height + $channel_max) / $strap_pitch + 1e-6)}]
  set north_y [expr {$south_y + $pitches_apart * $strap_pitch}]
  set vertical_channel [expr {$north_y - $south_y - $slice_height}]
  if {$vertical_channel < $row_height} {
    error "strap pitch $strap_pitch leaves a channel of $vertical_channel um"
  }

  set die_width [snap_up [expr {$east_x + $slice_width + $edge_margin}] $site_width]
  set die_height [snap_up [expr {$north_y + $slice_height + $edge_margin}] $row_height]
  set core [list $edge_margin $edge_margin \
    [expr {$die_width - $edge_margin}] [expr {$die_height - $edge_margin}]]

  return [dict create \
    die [list 0 0 $die_width $die_height] \
    core $core \
    band [list 0 0 $die_width $south_y] \
    strip [list 0 $south_y $west_x $die_height] \
    u_slice_0 [list $west_x $south_y R0] \
    u_slice_1 [list $east_x $south_y MY] \
    u_slice_2 [list $west_x $north_y R0] \
    u_slice_3 [list $east_x $north_y MY]]
}

# ------------------------------------------------------------------------------
# Placed slices
# ------------------------------------------------------------------------------

proc outline::slices {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vba_slice"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 4} {
    error "expected four vba_slice instances, found [llength $found]"
  }
  return [lsort -command outline::by_name $found]
}

proc outline::by_name {first second} {
  return [string compare [$first getName] [$second getName]]
}

# Die coordinates of a box of a placed instance's master.
proc outline::place_box {inst box} {
  set bbox [$inst getBBox]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set x1 [$box xMin]
  set x2 [$box xMax]
  set y1 [$box yMin]
  set y2 [$box yMax]
  switch [$inst getOrient] {
    R0   { }
    MY   { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
    MX   { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
    R180 {
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    default { error "[$inst getName]: orientation [$inst getOrient] not handled" }
  }
  return [list [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}] \
    [expr {[$bbox xMin] + $x2}] [expr {[$bbox yMin] + $y2}]]
}

# Boxes of one pin of a placed instance on one layer, in die coordinates.
proc outline::pin_boxes {inst pin_name layer_name} {
  set mterm [[$inst getMaster] findMTerm $pin_name]
  if {$mterm eq "NULL"} {
    error "[$inst getName] has no pin $pin_name"
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [place_box $inst $box]
      }
    }
  }
  return $boxes
}

# First M6 strap centre (um, die coordinates), pitch and width of a supply pin.
proc outline::supply_rows {inst net} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  set centres {}
  set width 0
  foreach box [pin_boxes $inst $net M6] {
    lassign $box x1 y1 x2 y2
    lappend centres [expr {($y1 + $y2) / 2.0 / $dbu}]
    set width [expr {($y2 - $y1) / double($dbu)}]
  }
  set centres [lsort -real -unique $centres]
  if {[llength $centres] < 2} {
    error "[$inst getName]: fewer than two M6 straps on $net"
  }
  set pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
  return [list [lindex $centres 0] $pitch $width]
}

# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  lassign $argv what lef_file
  lassign [outline::lef_size $lef_file vba_slice] width height
  lassign [outline::lef_supply_pitch $lef_file vba_slice VDD] first pitch
  set plan [outline::plan $width $height $pitch]
  set box {}
  foreach value [dict get $plan $what] {
    lappend box [format %.3f $value]
  }
  puts [join $box " "]
}
