==================================================================
Run r74: both levels rebuilt with the new grid and record SRAM row
==================================================================

1 Result
========

Both levels were rebuilt from commit ``9898f2b`` with the grid of commit
``0811497`` (slice supply pins near half a strap pitch apart, 1.6 um M8
straps over them, stacks every 24 M7 tracks over the slices, M9 every 8 um
per rail) and the record SRAMs in one row. The top was judged by
``signoff run`` with lock, placement, grid, macros, routing and ir, and the
slice with lock, grid, routing and ir. The top's drop is judged at the bump
feed points of the specification, which the sign-off configuration now
reads from the generated power table. Both levels meet their share of the
drop. The lines below are from the two ir reports.

::

    vba_top    drop/VDD: 0.82014 % (at most 2), 5.74 mV at u_slice_3_clock_tap (414.531, 46.17)
               drop/VSS: 0.88871 % (at most 2), 6.22 mV at hold14531 (414.531, 45.9)
               note: static, with ideal supplies: VDD at the 1300 points of power.sources;
                     VSS at the 1175 points of power.sources
    vba_slice  drop/VDD: 0.39729 % (at most 1), 2.78 mV at u_pool_sram_1.u_macro (117.764, 145.128)
               drop/VSS: 0.40114 % (at most 1), 2.81 mV at clkbuf_0_sram_clock_8 (212.76, 78.84)

The worst points of the top now lie in the band beside the record SRAMs,
not under the slices. The two levels add up to 1.29% against the
specification's 3%.

2 Global routing of the top
===========================

Run r60's top ended global routing with 2,896 tracks over the adjusted
capacity, and the grid rebuild at commit ``7422846`` with 2,229 on 2,221
gcell edges (M6 1,731, M2 295, M4 203). Detailed routing ended without
violations both times. The congestion report placed every overflowing
edge at x = 410 to 440 um and y = 0 to 50 um, over the first record SRAM,
its shared pin channel and the rows just south of it.

The record SRAMs stood as two facing pairs. The placer keeps all four
record FIFOs' logic (about 410 cells each) west of the SRAM row, next to
the crossbar that writes them, so the pins of the second, third and
fourth SRAMs were reached by wires across the first one. An SRAM blocks
M1 to M4, which leaves M6 as the only horizontal layer over it, and the
M6 edges over that SRAM were the overflowing ones.

The SRAMs now stand in one row, each with its pins on its west edge and a
12.96 um column of logic in front of it. Each SRAM's pins face its own
column, and fewer wires cross the first SRAM. A fence around each FIFO's
logic was also tried in a separate build. The placer did not keep the
cells inside the fences, and global routing then overflowed 184,700
tracks, so the fences were dropped.

==============================  ==========  ========  ========================
Layout                          Overflow    Short     Where
==============================  ==========  ========  ========================
r60 (former grid)               2,896       --        over the record SRAMs
``7422846`` (new grid)          2,229       0         x 410-440, M6 1,731
r74 (one row of record SRAMs)   808         0         x 390-412, M6 593
==============================  ==========  ========  ========================

The remaining 808 tracks lie on 803 edges (M6 593, M4 116, M2 99). No edge
is short of raw tracks ("0 edges short of tracks"), and no edge is more
than four tracks over its adjusted capacity. Of the 749 gcells in the
congestion report, 695 are one track over, 50 two and 4 three or four. The router reports
0.2% of the die above what detailed routing can fill. The overflow
therefore counts use of the 25% margin that the layer adjustment holds
back, over the first record SRAM and the strip north of it (y = 35 to 48
um), where the band's wires to the upper slices also turn onto M7.
Detailed routing of r74 ended with no violations. The figure is left
standing for that reason.

3 Timing
========

The following table gives the figures of the rebuilt layout. Flat timing
reads both netlists with their extracted parasitics. The skew is that of
the project's skew script across both levels.

===============================  ==================  ==========
Figure                           ``7422846`` build   r74
===============================  ==================  ==========
Slice setup / hold               +16.0 / +13.8 ps    +16.0 / +13.8 ps
Top setup / hold                 +45.6 / +6.5 ps     +30.1 / +11.6 ps
Flat setup (slow), func          +16.0 ps            +16.0 ps
Flat hold (fast), func / shift   +6.5 / +6.5 ps      +9.3 / +9.3 ps
Skew across both levels          54.2 ps             51.6 ps
Top drop VDD / VSS at bumps      1.09% / 0.98%       0.82% / 0.89%
===============================  ==================  ==========

The figures of the ``7422846`` build come from ``signoff run --only ir``
and the flow's reports on that layout, whose reports were not kept. The
placement check of the floorplan passed all 19 items on r74, with 0 stack
or wire on a reserved M7 track.

4 Not run here
==============

DRC, LVS, antennas and the full timing groups of sign-off were not run in
this record. They are judged by the whole sign-off runs that follow.
