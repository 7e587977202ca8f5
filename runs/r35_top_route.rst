===================================================
Runs r35 to r38: the top routed, repaired and final
===================================================

The tree of run r34 was taken through global routing, detailed routing, the
post-route repair and the final stage. Every stage ran on 8 threads with the
final slice views. Signals route on M2 to M7, with every third M7 track left
to the SoC, and M8 and M9 carry only the supply.

1 Global routing (r35)
======================

The global router left no gcell edge short of tracks. Against the capacity
that its layer adjustment of 0.25 leaves, 2,667 edges were over by 2,786
tracks in all, nearly all of them horizontal, in the band at x = 400 to
450 um, where the record FIFOs meet the record SRAMs and the east pins.

::

    [INFO GRT-9010] 2667 gcell edges exceed the adjusted capacity by 2786 tracks; all have free tracks.

The register paths met with 5.6 ps to spare, so detailed routing went on.

2 Detailed routing (r36)
========================

The detailed router finished with no violation, and the routed, extracted
stage met by 13 ps on register paths with 9.0 ps of hold. The scan outputs
were then checked for the buffer at each port that sign-off asks for. Four
of them (``scan_out[4]``, ``[5]``, ``[6]`` and ``[11]``) hung on the net of
their chain's last flip-flop with its functional loads. The flow buffers its
ports before global placement, when the scan ports were still open or
constant, and repair had buffered only the longer scan nets. The stitch now
puts a buffer beside every scan port.

3 Rebuild, repair and final stage (r37, r38)
============================================

The top was built again from placement with the port buffers. The first
post-route repair chased the reset input's bound, which no cell closes (run
r32), inserted 245 buffers, gained 0.4 ps and sent 1,717 nets back to the
router. The repair script now repairs set-up only when a register path
misses. The second repair added 145 hold buffers and rerouted 805 nets, and
the router again finished clean after three passes.

The stage reports of r37 and r38 are as follows. Set-up is given for the
register paths (``clk``) and for the reset bound apart.

==========  ===========  ==========  ===========  =========  ========  ===========  =========
Run         Stage        clk (ps)    Reset (ps)   Hold (ps)  Cells     Cell area    Row use
==========  ===========  ==========  ===========  =========  ========  ===========  =========
r37         placement    +45.0       met          -4.8       29,343    4,852 um2    25.4 %
r37         tree         +42.4       -83.5        +8.2       30,185    4,942 um2    25.8 %
r37         global       +7.3        -105.0       +9.7       33,213    5,178 um2    27.1 %
r37         routed       +14.0       -61.1        +6.9       33,213    5,178 um2    27.1 %
r38         final        +14.0       -61.1        +7.5       33,358    5,185 um2    27.1 %
==========  ===========  ==========  ===========  =========  ========  ===========  =========

Hold is at the fast corner; at the slow corner it is +24.9 ps after the
repair. A rebuild from synthesis (r39), after an assertion was added to the
intake, gave the same figures at every stage. The router reported no violation and no antenna fault. The final GDS
holds the slices' GDS, merged in from the slice's final build.

4 Sign-off timing
=================

Sign-off's slack, electrical and clock checks were run on the final DEF.
Every register path met in both modes at every corner, with hold at least
+8.6 ps (func, FF), and the clock check passed all its items.

::

    figures: clock_latency_ns=0.516 clock_skew_ns=0.0258 port_skew_ns=0.0098 clock_slew_ps=26.5
    fail setup/func/SS: -0.070769 ns (at least 0), rst_n to u_reset.u_sync.stage1$_DFF_P_/D
    fail setup/shift/SS: -2.8485 ns (at least 0), rst_n to u_reset.u_sync.stage1$_DFF_P_/D
    fail slew/func/SS: 3 pins over; worst load_slew9694/A 0.3653 ns (at most 0.32), rebuffer1624/A 0.346 ns

In shift the reset's bound of one functional period sat behind a port delay
of 3 ns, so it could never hold. The shift constraints now hold ``rst_n``
high, since shifting needs the reset released, and a second run left only
the func miss. The slew misses are the nets from ``u_slice_3/scan_out[1]``
and ``u_slice_2/kin_credit[0]``, both driven by the slice's own outputs.

5 Other checks
==============

The project's own checks on the final layout gave the following results.

=============================  ==============================================
Check                          Result
=============================  ==============================================
Floorplan check, final DEF     19 of 19 items, no signal above M7 and none
                               on a reserved M7 track
Scan shift, routed netlists    16 chains through top and slices, 55,449
                               flip-flops, no mismatch
Four-state reset, RTL          top and slice pass, both mutants caught
SLVT share                     6.2% against 35%
=============================  ==============================================

Sign-off's design rule, LVS, antenna, drop, flat timing and equivalence
checks were not run on this layout.

6 Open
======

* The reset input's bound misses by 71 ps at sign-off, a constraint matter
  (run r32): the tree's mean arrival is 516 ps, and 222 ps of port delay
  from there already pass the bound's 714 ps by 24 ps before any wire.
* The nets from ``u_slice_3/scan_out[1]`` and ``u_slice_2/kin_credit[0]``
  reach 346 to 365 ps of slew against the 320 ps limit. The slice drives
  them from its own outputs across the lower slice, where the top places no
  buffer, so only a stronger driver inside the slice cures them.
* The flow's drop analysis, with the grid fed at every top strap and no
  slice current, read 14.1 mV on VDD (2.2% of 0.63 V). It was not compared
  with sign-off's analysis from the bumps.
* The tree's skew across both levels was not measured flat.
