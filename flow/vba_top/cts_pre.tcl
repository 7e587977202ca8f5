# ==============================================================================
# cts_pre.tcl : clock tree settings of vba_top
# ==============================================================================

# The tree is routed on M5 and up, well below the platform's estimate of
# 51 ohm/um, so it is estimated as M5.
set_wire_rc -clock -layer M5

# The SRAM clock pins leave the tree builder's view, and rejoin the register
# tree after it is built. Left in, they would share a macro tree with the
# slices' clock pins, balanced to the slices' insertion delay rather than to
# the top's registers. The slices stay on the tree, which balances them by
# the insertion delay that their timing views give.
set block [ord::get_db_block]
set ::sram_clock_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net ne "NULL"} {
    dict set ::sram_clock_nets [$inst getName] [$net getName]
    $pin disconnect
  }
}
puts "Clock: [dict size $::sram_clock_nets] SRAM clock pins held out of the tree"
