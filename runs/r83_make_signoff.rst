===========================================================
Run r83: make signoff with ECO 1 (release 1.2), and r84
===========================================================

1 Result
========

``make signoff`` ran from a fresh clone of commit ``b950b66`` with an empty
build folder, at 10 jobs, in 112 minutes. It rebuilt release 1.1, signed off
both of its levels, and then built ECO 1 and ran its sign-off and the
project's own checks on its layout. All 22 steps passed. The release 1.1
configurations gave SIGNOFF PASS at both levels, as in run r79, and the
ECO's gave SIGNOFF OPEN, open only on the items of ``signoff/pending``
(run r82). The driver's summary follows.

::

    layout             passed in  261 s
    handoff            passed in  269 s   (33 and 34 view checks, release and ECO)
    signoff_slice      passed in  940 s   SIGNOFF PASS vba_slice: 28 passed
    signoff_top        passed in 2271 s   SIGNOFF PASS vba_top: 29 passed
    flat_timing, skew, vt_share, scan_shift, fourstate, floorplan, feed_points  passed
    eco                passed
    signoff_slice_eco  passed in  856 s   SIGNOFF OPEN vba_slice_eco: 27 passed; open: frozen, goals
    signoff_top_eco    passed in 1847 s   SIGNOFF OPEN vba_top_eco: 27 passed; open: frozen, levels, goals
    eco_same_layout, fourstate_traffic, fourstate_gates, flat_timing_eco,
    vt_share_eco, scan_shift_eco, floorplan_eco, feed_points_eco  passed
    22 passed, 0 failed

The release runs of ECO 1 (run r84) ran on the build of the working folder
at commit ``59f7832``, whose DEFs, netlists and synthesized netlists equal
r83's byte for byte, and whose GDS files equal r83's as layouts (KLayout's
comparison) and differ only in their time stamps. They ran beside r83 on
4 jobs. Both gave SIGNOFF FAIL: the release bars take no pending row, so the
frozen check and the goals fail, and at the top the levels check fails
while the slice's ECO run is open. Every other check passed, with the
record matching at both levels (16 of 16 and 25 of 25).

2 Figures
=========

Every figure of both levels equals run r79's, in release 1.1's
configurations and in the ECO's. The following table gives what the ECO's
runs add.

=======================================  ==================  ==================
Item                                     vba_slice           vba_top
=======================================  ==================  ==================
Sign-off of ECO 1                        OPEN, 27 passed     OPEN, 27 passed
``equiv``, routed against the patched    6 of 6              6 of 6
synthesis
``rtl``, routed against the patched RTL  7 of 7              6 of 6
Bench, gatesim on the patched RTL        15 of 15, 24 of 24  15 of 15, 24 of 24
Mutants on the patched RTL               27 of 30, 19 of 20  27 of 30, 18 of 20
Final files equal to release 1.1's       5 of 5              5 of 5
Hand-off views equal to release 1.1's    15 of 15            15 of 15
Four-state benches, patched RTL          12 of 12            12 of 12
Four-state benches, routed netlist       12 of 12            12 of 12
Four-state benches, release 1.1's RTL    reset run fails     12 of 12 stall
                                         ``a_key_read``
Flat timing, skew on the ECO's layout                        +16.0 / +9.7 ps,
                                                             48.6 ps
=======================================  ==================  ==================

The mutants that survive are those of r79 (slice 9, 12, 23 and 99; top 5,
8, 13, 98 and 101). Sign-off counts 23,930 cells in the synthesized
patched top against 23,367 in release 1.1's, and that netlist serves only as
``equiv``'s reference.

3 Not checked
=============

The ECO's frozen check and its change-size goals gave no result (run r82),
and ``make eco-same-layout`` stood in. The release runs did not run on the
build of ``make signoff`` itself, but on an equal one. Excerpts are kept in
``excerpts/make_signoff_r83.txt``, ``signoff_slice_eco_r83.txt``,
``signoff_top_eco_r83.txt``, ``checks_eco_r83.txt`` and
``release_eco_r84.txt``.
