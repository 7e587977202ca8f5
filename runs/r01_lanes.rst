===============================================
Run r01: walker lanes set from first synthesis
===============================================

The slice was synthesized at full size for each allowed lane count, with the
project's synthesis script at the slow corner, before any floorplan. The counts
include the fourteen SRAMs and exclude nothing else.

The following table gives the counts.

=======  ========  ==========  =============  ==================
LANES    Cells     Registers   Area (um2)     Worst slack (ps)
=======  ========  ==========  =============  ==================
1        59,206    12,160      23,726         -228
2        88,066    15,727      27,457         -311
3        111,720   20,518      31,205         not read
=======  ========  ==========  =============  ==================

The specification's planned slice is 58,000 cells, so ``LANES`` is set to 1,
which is 2% over. Two lanes would be 52% over and three 93% over. The slack is
the synthesis tool's estimate with ideal clocks and fan-out wire loads before
any repair, and is not a placement result.

One walker lane is about 24,000 cells (of a planned 19,000), so the lane count,
not the sub-banks, moves the size. The throughput goal is 1.5L pixels per cycle
for the whole block, which is 0.375 pixels per cycle for each of its 4L walker
lanes whatever L is.
