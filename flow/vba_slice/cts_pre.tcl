# ============================================================================
# cts_pre.tcl : clock tree settings
# ============================================================================

# The tree is routed on M5 and up, well below the platform's estimate of
# 51 ohm/um, so it is estimated as M5.
set_wire_rc -clock -layer M5

# Each SRAM clock pin gets a buffer of its own beside it before the tree is
# built. The tree builder then takes the buffer's input as an ordinary sink
# and counts the buffer and the 25 fF pin behind it, so the SRAMs are
# balanced with the registers. A bare SRAM clock pin lands on a macro tree of
# its own, balanced apart from the registers.
set block [ord::get_db_block]
set sram_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        continue
    }
    lassign [$pin getAvgXY] found x y
    set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clock_buffer_$index"]
    set sram_net [odb::dbNet_create $block "sram_clock_$index"]
    $sram_net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr index
}
detailed_placement
puts "Clock: $index SRAM clock pins behind buffers of their own"
