=====================================================================
Runs r95 and r96: margins for the spare plan, and the top's overflow
=====================================================================

1 Source
========

Run r95 rebuilt release 1.4 (commit ``313de5e``, whose design, constraint
and flow files are those of ``eb067f5``) on this machine, to GDS at both
levels at 8 threads, in a build of its own. Its global route, congestion
report and final timing are those of run r94: 797 overflowed edges at the
top, 576 of them on M6. ``scripts/region_slack.tcl`` read the setup slack
of every register data pin by spare region from the final databases and
their SPEF at the slow corner. Run r96 tried the spare clusters and four
placements of the record FIFOs at the top, each to global route, on the
slice views of r95.

2 Region margins
================

The specification, section 13.1, takes each region's reach from the median
of these figures. They are in ps.

=======  ========  =========  ======  =====  =====  =====  ======
Level    Region    Registers  Worst   p01    p05    p10    Median
=======  ========  =========  ======  =====  =====  =====  ======
top      intake    1,707      8.9     12.9   21.1   69.8   137.4
top      config    923        20.4    28.5   50.8   69.8   142.6
top      dispatch  946        64.6    72.8   95.6   108.3  206.3
top      xbar      1,592      26.0    51.5   70.5   77.7   156.8
top      records   1,841      33.1    59.2   77.6   83.5   119.6
slice    lane      3,954      9.6     19.5   28.1   36.9   121.5
slice    subbank   7,076      12.5    22.7   35.7   62.0   138.5
slice    pool      231        36.0    43.4   47.1   54.7   140.1
slice    records   973        33.4    45.0   57.4   129.4  180.5
slice    ports     359        12.2     16.4  18.9   21.5   51.7
=======  ========  =========  ======  =====  =====  =====  ======

With clusters on a 20 um grid of each region's registers (85 in the
slice), every register lay within 21.7 um of a cluster, inside every reach.

3 Cause of the top's overflow
=============================

Of r95's overflowed edges, 680 lay between x = 380 and 420 um, in the logic
column west of the first record SRAM and over that SRAM. The nets there were
the read data of SRAMs 1 to 3 (``rd_out`` to gates at x = 381 to 387 um),
their write data registers (``op_wdata`` at x = 382 to 385 um) and the
FIFOs' stage and output registers: the placer had drawn the logic of FIFOs
1 to 3 west of the row, so that each SRAM's data crossed the SRAMs before
it on M6, the only horizontal layer over an SRAM. Each FIFO's logic belongs
in the column west of its own SRAM, where its pins are.

4 Attempts
==========

The following table gives the attempts, each to global route.

====  =========================================================  ===========
Try   Placement of the record FIFOs                              Overflow
====  =========================================================  ===========
r95   free (release 1.4)                                         797
r96a  a region per column for the SRAM-side registers            259,340
r96b  a region per column for every FIFO register                314,340
r96c  as r96b, the registers firm in their columns through       287,872
      global placement
r96d  as r96c with 21.6 um columns                               296,509
r96e  the registers firm in their columns through global         17
      placement, released after it, no region
====  =========================================================  ===========

A region held its registers only at detailed placement, and the global
placer kept every other cell out of it: the FIFOs' multiplexers stayed at
x = 350 to 370 um, up to 125 um from the registers they feed, and their
wires crossed the row in both directions. The firm start without a region
(r96e) drew the gates to the registers, and global routing then left 17
edges, 10 of them on M6. Setup at global route was +3.7 ps and hold +7.5
ps. A placement blockage at half density over the first column stopped
detailed placement on the fixed edge cells under it, and was dropped.

The spare clusters alone, without the firm start, left 158 edges in a
trial run, all but 20 of them in the same column.

5 Not checked
=============

Run r96 reached global route only. The layouts of release 1.5 and their
sign-off runs are runs r97 and r98.
