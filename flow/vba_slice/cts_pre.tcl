# ============================================================================
# cts_pre.tcl : clock tree settings
# ============================================================================

# The tree is routed on M5 and up, well below the platform's estimate of
# 51 ohm/um, so it is estimated as M5.
set_wire_rc -clock -layer M5

# Each SRAM's clock gate stands beside its clock pin before the tree is
# built. The tree builder then takes the gate's clock input as an ordinary
# sink, so the SRAMs are balanced with the registers. A bare SRAM clock pin
# would land on a macro tree of its own, balanced apart from the registers.
set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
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
detailed_placement
puts "Clock: $gates SRAM clock gates beside their pins"
