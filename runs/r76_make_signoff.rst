====================================================
Run r76: make signoff from a fresh clone
====================================================

1 Result
========

``make signoff`` ran from a fresh clone of commit ``e56d68d`` with an
empty build folder, in 64 minutes. It rebuilt both levels to GDS with the
post-route ECO stages, built the hand-off views and checked them, ran a
whole ``signoff run`` with ``--record`` of the slice and then of the top,
and ran the project's own checks. Every one of its 11 steps passed. The
driver's last lines follow.

::

    --- layout passed in 276 s
    --- handoff passed in 169 s         (33 of 33 and 34 of 34 view checks)
    --- signoff_slice passed in 889 s
        SIGNOFF OPEN vba_slice (not signed off): 27 passed; open: mutants
    --- signoff_top passed in 2400 s
        SIGNOFF OPEN vba_top (not signed off): 28 passed; open: levels
    --- flat_timing, skew, vt_share, scan_shift, fourstate, floorplan,
        feed_points passed
    11 passed, 0 failed

Neither level is signed off. The slice is open only on its mutant bar (24
of 30 caught against 26), which stands on the pending list with each
survivor's reason. The top passes every check but levels, which stays open
while the slice is open. The top's equivalence and RTL comparisons passed
inside the whole run (6 of 6 items each), its drop passed at the bump feed
points, and its mutants caught 27 of 30.

2 Figures
=========

The following table gives the main figures of the run. The excerpts of
both reports and of the own checks are kept beside this record.

================================  =====================  =====================
Figure                            vba_slice              vba_top
================================  =====================  =====================
Setup slack, func SS              +22.3 ps               +57.0 ps
Hold slack, func FF               +13.2 ps               +9.6 ps
Setup slack, shift SS             +6,697 ps              +6,615 ps
Clock skew / port skew            16.0 / 6.6 ps          15.8 / 9.7 ps
Static drop VDD / VSS             0.40% / 0.40%          1.61% / 1.89%
Power, workload                   129.2 mW               568.6 mW (all levels)
DRC markers beyond stock, LVS     0, clean               0, clean
Router violations                 0                      0
Gatesim                           24 of 24               24 of 24
Coverage, lines / branches        99.32% / 99.23%        99.49% / 99.40%
Mutants, all / control            24 of 30 / 18 of 20    27 of 30 / 18 of 20
Logic cells (placed)              62,305 (72,704)        23,350 (33,621)
SLVT share                        10.02%                 5.13%
================================  =====================  =====================

Flat timing across both levels gives +16.0 ps of setup and +9.7 ps of hold
in both modes, and the project's skew script 48.6 ps at the slow corner and
37.9 ps at the fast corner against 120 ps. Scan shift passed through the
four chains of the slice (12,256 flip-flops) and the 16 chains of the top
(56,033), the four-state reset check passed at both levels with both of
its mutants caught, the floorplan check passed its 19 items, and the
committed feed points matched the final DEF.

3 Not checked
=============

The SRAMs have typical-only timing views, no power and no layout, so
timing through them, power and drop are estimates, and DRC and LVS take
them as their LEF pins. The DRC deck ran on the windows that the sign-off
command draws, 82 of the slice's 408 and 416 of the top's 2,080.

4 Release runs (r77)
====================

``signoff run --release`` then ran on the same build for the slice and the
top. The release bars let nothing stay open, so both fail on the item that
each level left open in run r76, and on nothing else. Both records matched
the figures that run r76 wrote.

::

    SIGNOFF FAIL vba_slice (not signed off): 28 passed; failed: mutants
    SIGNOFF FAIL vba_top (not signed off): 29 passed; failed: levels
