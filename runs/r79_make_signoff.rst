====================================================
Run r79: make signoff with the slice's own bench
====================================================

1 Result
========

``make signoff`` ran from a fresh clone of commit ``66e8835`` with an
empty build folder, in 49 minutes. The commit differs from that of run r76
by the slice's own testbench, which replaces the top's bench in the slice's
design file, by a sub-bank assertion that synthesis does not read, and by
documents. Every one of the 11 steps passed, and both levels gave SIGNOFF
PASS. The driver's last lines follow.

::

    --- layout passed in 237 s
    --- handoff passed in 147 s         (33 of 33 and 34 of 34 view checks)
    --- signoff_slice passed in 785 s
        SIGNOFF PASS vba_slice: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    --- signoff_top passed in 1657 s
        SIGNOFF PASS vba_top: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record
    --- flat_timing, skew, vt_share, scan_shift, fourstate, floorplan,
        feed_points passed
    11 passed, 0 failed

The slice's mutant bar, the one item that run r76 left open, passes with 27
of 30 caught and 19 of 20 in control logic, and with it the top's levels
check. The pending list is empty.

2 Figures
=========

The layout is the same as that of run r76: synthesis gave the same
netlists, and every layout figure below equals r76's. The following table
gives the main figures. The excerpts of both reports and of the own checks
are kept beside this record.

================================  =====================  =====================
Figure                            vba_slice              vba_top
================================  =====================  =====================
Setup slack, func SS              +22.3 ps               +57.0 ps
Hold slack, func FF               +13.2 ps               +9.6 ps
Setup slack, shift SS             +6,697 ps              +6,615 ps
Port skew                         6.6 ps                 9.7 ps
Static drop VDD / VSS             0.40% / 0.40%          1.61% / 1.89%
Power, workload                   129.05 mW              567.9 mW (all levels)
DRC markers beyond stock, LVS     0, clean               0, clean
Router violations                 0                      0
Gatesim                           24 of 24               24 of 24
Coverage, lines / branches        99.32% / 99.23%        99.49% / 99.40%
Mutants, all / control            27 of 30 / 19 of 20    27 of 30 / 18 of 20
Logic cells (placed)              62,305 (72,704)        23,350 (33,621)
SLVT share                        10.02%                 5.13%
================================  =====================  =====================

The slice's power now comes from the workload run of its own bench, which
presents slice 0's share of the top's workload case at the top's pace
(15,647 cycles against the top bench's 16,001). It reads 129.05 mW against
129.2 mW from the top's bench in r76, and the top's drop, computed with it,
is 1.6073% on VDD and 1.8889% on VSS against 1.6094% and 1.8914% in r76.
VSS keeps 0.11% of margin at the top.

Flat timing across both levels gives +16.0 ps of setup and +9.7 ps of hold
in both modes, and the skew script 48.6 ps at the slow corner against
120 ps. Scan shift passed through the 4 chains of the slice and the 16 of
the top, the four-state reset check passed at both levels with both of its
mutants caught, the floorplan check passed its 19 items, and the committed
feed points matched the final DEF.

3 Not checked
=============

The SRAMs have typical-only timing views, no power and no layout, so
timing through them, power and drop are estimates, and DRC and LVS take
them as their LEF pins. The DRC deck ran on the windows that the sign-off
command draws, 82 of the slice's 408 and 416 of the top's 2,080. The rtl
check of the slice rests 1,461 of its 38,443 compare points on 20,000
random cycles rather than a proof, as the report notes.

4 Release runs (r80)
====================

``signoff run --release`` then ran on the same build for the slice and the
top, side by side with the end of r79's top run for the slice (three
threads) and then alone for the top (ten threads). The release bars let
nothing stay open, and both levels passed. Both records matched the figures
that run r79 wrote (16 of 16 for the slice, 25 of 25 for the top).

::

    SIGNOFF PASS vba_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS vba_top: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults
