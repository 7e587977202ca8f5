# ============================================================================
# cts_pre.tcl : clock tree settings
# ============================================================================

# The tree is routed on M5 and up, well below the platform's estimate of
# 51 ohm/um, so it is estimated as M5.
set_wire_rc -clock -layer M5

# The SRAM clock pins leave the tree builder's view. Left in, they form a
# tree of their own that is balanced apart from the registers' and clocked
# early, which costs many hold buffers. They rejoin the register tree after.
set block [ord::get_db_block]
set ::sram_clock_nets [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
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
