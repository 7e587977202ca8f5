==================================================================
Run r74: both levels rebuilt with the new grid and record SRAM row
==================================================================

1 Result
========

Both levels were rebuilt from commit ``9898f2b`` with the grid of commit
``0811497`` (slice supply pins near half a strap pitch apart, 1.6 um M8
straps over them, stacks every 24 M7 tracks over the slices, M9 every 8 um
per rail) and the record SRAMs in one row. The top's drop is judged at the
bump feed points of the specification, which the sign-off configuration now
reads from the generated power table.

A first ``signoff run --only ir`` of the top read 0.82% on VDD and 0.89% on
VSS. That run had no sign-off run of the slice beside it, and its analysis
took each slice at 0 W (the instance powers in its ir script), so the
figure left out the slices' current and is not a result. The pending row of
the top's drop was removed on the strength of it at commit ``5f3f23e``.

Whole sign-off runs of both levels on this layout then judged the drop with
each slice's power from the slice's own run (129 mW each). The slice meets
its share and the top does not. The lines below are from the two reports.

::

    vba_top    FAIL  ir  drop/VDD: 2.2114 % (at most 2), 15.5 mV at u_slice_3 (392.97, 305.84)
                         drop/VSS: 2.4387 % (at most 2), 17.1 mV at u_slice_2 (145.854, 305.872)
    vba_slice  PASS  ir  drop/VDD: 0.39729 % (at most 1), 2.78 mV at u_pool_sram_1.u_macro
                         drop/VSS: 0.40114 % (at most 1), 2.81 mV at clkbuf_0_sram_clock_8

The analysis draws each slice's current from the middle of each of its M6
pins, about 6 mA a pin, and the worst points lie there. The currents that
it wrote show each pin carrying 3 mA either way from the middle and the
nearest stacks 1.2 to 1.8 mA each, fading within about 7 um. The run was
repeated with the resistance of one layer at a time set near zero. The
following table gives the worst VDD drop of each.

=================================  ========
Layer set near zero                VDD drop
=================================  ========
none (the run)                     15.5 mV
M6 (the slices' pins)              5.4 mV
V6 and V7 (the stacks' cuts)       9.9 mV
M8                                 9.6 mV
M9                                 13.4 mV
V8                                 14.8 mV
=================================  ========

Most of the drop builds along the 0.288 um pins and in the four cuts of
each stack near the middle of the pins. Stacks every 12 and every 6 tracks
over the slices were then built and analysed with the same instance
powers: 1.90% and 2.17% for every 12, and 1.61% and 1.89% for every 6.
Every 6 tracks was taken into the layout (run r75).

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
Top drop VDD / VSS at bumps      not judged          2.21% / 2.44%
===============================  ==================  ==========

The figures of the ``7422846`` build come from the flow's reports on that
layout, whose reports were not kept. An ``--only ir`` run on that layout
also took the slices at 0 W, so its drop is left out here. The placement
check of the floorplan passed all 19 items on r74, with 0 stack
or wire on a reserved M7 track.

4 Whole sign-off runs
=====================

The slice's whole run (24 minutes on 8 cores) passed every check but the
mutant bar (24 of 30, on the pending list) and the record of its figures,
whose wire length changed with the grid (550,320 um against the recorded
565,110 um). DRC, LVS, ir, gatesim (24 of 24), equiv and rtl passed.

The top's whole run (42 minutes on 8 cores, 10.7 GB at most) passed DRC
(416 windows), LVS, equiv and rtl (with the slices' scan inputs held),
gatesim, timing and both goals, and failed the drop. Its mutants caught 27
of 30 after the lane lead check of the collide run, so sign-off asked for
the pending row to go, and it went. Its levels check failed because the
slice's run had failed on its record, and its record failed on cell area
and wire length, which the rebuild changed.

::

    FAIL  ir       drop/VDD: 2.2114 % (at most 2), 15.5 mV at u_slice_3 (392.97, 305.84)
    FAIL  mutants  pending/*: nothing fails under the pending row vba_top:mutants: remove the row
    PASS  drc      3 of 3 items passed
    FAIL  levels   vba_slice: build/signoff/vba_slice/report.json says FAIL
    FAIL  record   cell_area_um2: 5161.5, recorded as 5279.6 (within 106)
    SIGNOFF FAIL vba_top (not signed off): 26 passed; failed: mutants, ir, levels, record
