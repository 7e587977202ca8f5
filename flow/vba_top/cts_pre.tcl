# ==============================================================================
# cts_pre.tcl : clock tree settings of vba_top
# ==============================================================================

# The tree is routed on M5 and up, well below the platform's estimate of
# 51 ohm/um, so it is estimated as M5.
set_wire_rc -clock -layer M5

# Each SRAM's clock gate stands beside its clock pin, so that the tree
# builder balances the gate's clock input with the registers. A bare SRAM
# clock pin would share a macro tree with the slices' clock pins, balanced to
# the slices' insertion delay rather than to the top's registers. The slices
# stay on the tree, which balances them by the insertion delay that their
# timing views give.
set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set gate ""
  foreach term [[$pin getNet] getITerms] {
    if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
      set gate [$term getInst]
    }
  }
  if {$gate eq ""} {
    error "[$inst getName] has no clock gate of its own"
  }
  lassign [$pin getAvgXY] found x y
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
  $gate setPlacementStatus PLACED
  incr gates
}
puts "Clock: $gates SRAM clock gates beside their pins"

# Each slice clock pin gets a driver of its own in the band, right below the
# pin, behind a tap buffer beside it, before the tree is built. The tree
# builder balances the slice through both, with the wire and the slice's own
# insertion delay behind them. The post-route repair adds delay between the
# two where the routed slice still comes early; the short net between them
# keeps that edit off the tree's own nets. No net may share its name with a
# cell: sign-off's parasitics check took such nets for unextracted ones.
set tap_master    [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set driver_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vba_slice"} {
    lappend slices $inst
  }
}
set band_y [expr {[tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] yMin}]] - $dbu}]
foreach inst $slices {
  set name [$inst getName]
  set pin  [$inst findITerm clk]
  set net  [$pin getNet]
  lassign [$pin getAvgXY] found x y
  set tap       [odb::dbInst_create $block $tap_master "${name}_clock_tap"]
  set driver    [odb::dbInst_create $block $driver_master "${name}_clock_driver"]
  set tap_net   [odb::dbNet_create $block "${name}_tapped_clock"]
  set slice_net [odb::dbNet_create $block "${name}_clock"]
  $tap_net setSigType CLOCK
  $slice_net setSigType CLOCK
  $pin disconnect
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  [$driver findITerm A] connect $tap_net
  [$driver findITerm Y] connect $slice_net
  $pin connect $slice_net
  foreach cell [list $tap $driver] {
    $cell setLocation [expr {int($x)}] $band_y
    $cell setPlacementStatus PLACED
  }
  puts [format "Clock: %s driven from (%.1f, %.1f) um" $name [expr {$x / $dbu}] [expr {$band_y / double($dbu)}]]
}
detailed_placement
