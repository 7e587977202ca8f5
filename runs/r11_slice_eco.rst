=================================================
Run r11: post-route repair of the slice
=================================================

The routed slice of the next flow run (with the scan port buffers of ``r10``)
went through the new post-route repair stage. It reads the routed database,
extracts the wires, times both corners from one SPEF each, removes the
fillers, repairs setup and then hold with a 5 ps hold margin, and routes
again only the nets whose pins were added, resized or moved. Fillers are then
placed again, and the flow's own final report and GDS merge go on from the
result.

1 First repair
==============

The routed stage met both checks at the layout tool's extraction (setup
+15.7 ps, hold +9.9 ps). Hold repair still padded 169 endpoints that met hold
narrowly, with 67 buffers, and routing of the 297 touched nets ended clean.
Sign-off's timing group then failed one slew check.

::

    fail slew/func/SS: 1 pins over; worst hold20312/Y 0.4486 ns (at most 0.32)
    fail slew/shift/SS: 1 pins over; worst hold20312/Y 0.4486 ns (at most 0.32)

The buffer ``hold20312`` was an ``HB1xp67``, which the flow bars. The flow
applies its list of barred cells in each of its own stage scripts, and the
repair session did not, so hold repair took the weakest delay cell for a long
wire.

2 Fix
=====

The repair session bars the flow's cells before any repair, and runs
``repair_design`` ahead of timing repair, so that a slew or load violation
left by the route is mended too. The repair was then run again from the same
routed database.

3 Results
=========

The table gives the figures of the routed stage and of the final slice after
the second repair. Sign-off's figures are the worst over its three corners.

==========================  ============  ============  ==========  ==========
Slice                       Setup (ps)    Hold (ps)     Cells       Slew
==========================  ============  ============  ==========  ==========
routed, layout tool         +15.7         +9.9          72,923      met
final, layout tool          +15.7         +13.9         73,018      met
final, sign-off             +16.2         +13.2         73,018      met
==========================  ============  ============  ==========  ==========

The second repair added 95 hold buffers and resized 29 cells. Routing of the
243 touched nets left 2 violations after its first pass and none at the end.
Setup in shift mode has more than 6.7 ns of slack.
