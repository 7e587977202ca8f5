=====================================================================
Run r91: make signoff of release 1.3, and its release runs
=====================================================================

1 Result
========

``make signoff`` ran from a fresh clone of commit ``57b833f`` with an empty
build folder and an empty HOME, at 10 jobs, in 54 minutes. It rebuilt both
levels on the frozen outline, and all 13 steps passed. The whole sign-off
runs gave SIGNOFF PASS at both levels with release 1.3's goals in force,
and the lock check bound the locked testbench. The lines below are from the
driver's summary and the two reports.

::

    layout             passed in  202 s
    handoff            passed in  139 s   (33 and 34 view checks)
    signoff_slice      passed in  881 s   SIGNOFF PASS vba_slice: 28 passed
    signoff_top        passed in 1821 s   SIGNOFF PASS vba_top: 29 passed
    flat_timing, skew, vt_share, scan_shift, fourstate, fourstate_traffic,
    fourstate_gates, floorplan, feed_points  passed
    13 passed, 0 failed

    vba_top goals  1535 (at least 1500), 2229 (at least 2000),
                   2.004e+05 (at least 2.002e+05), 2.004e+05 (at most 2.006e+05),
                   354.22 (at most 540), 0.96986 (at most 1.7)
    vba_top ir     0.92986 % (at most 2), 6.51 mV at u_slice_3 (392.97, 305.84)
                   0.96986 % (at most 2), 6.79 mV at u_slice_2 (145.854, 305.872)

``signoff run --release`` of both levels then ran on the same build, each
into a folder of its own. The slice gave SIGNOFF PASS with 29 checks
passed, its record 16 of 16. The top gave SIGNOFF PASS with 30 checks
passed, its record 25 of 25 and its goals 6 of 6.

2 Figures before and after
==========================

The following table gives the power by class, at the command's typical
power corner on each level's own workload (mW).

======================  ===========  ===========  ===========  ===========
Class                   Slice r79    Slice r91    Top r79      Top r91
======================  ===========  ===========  ===========  ===========
power_mw                129.05       79.88        567.94       354.22
internal_power_mw       63.31        14.57        29.87        13.00
switching_power_mw      5.83         5.39         4.20         4.04
leakage_power_mw        1.91         1.92         0.68         0.68
clock_power_mw          4.57         4.21         4.92         4.78
sequential_power_mw     10.05        10.02        9.49         9.44
combinational_power_mw  3.58         3.48         1.46         1.44
macro_power_mw          110.85       62.16        552.07       338.56
======================  ===========  ===========  ===========  ===========

The static drop by rail is as follows.

=========  ============  ============  ============  ============
Level      VDD r79       VSS r79       VDD r91       VSS r91
=========  ============  ============  ============  ============
vba_top    1.61%         1.89%         0.93%         0.97%
vba_slice  0.40%         0.40%         0.43%         0.41%
Sum        2.01%         2.29%         1.36%         1.38%
=========  ============  ============  ============  ============

The other targets are as follows.

===================================  =====================  =====================
Figure                               Release 1.1 (r79)      Release 1.3 (r91)
===================================  =====================  =====================
Slice setup / hold                   +22.3 / +13.2 ps       +17.3 / +12.1 ps
Top setup / hold                     +57.0 / +9.6 ps        +50.5 / +9.2 ps
Flat setup (slow) / hold (fast)      +16.0 / +9.7 ps        +11.9 / +10.0 ps
Skew across both levels, slow/fast   48.6 / 37.9 ps         45.0 / 37.6 ps
SLVT share, slice / top              10.0% / 5.1%           11.1% / 4.4%
Throughput, blocks per band          1,535 / 2,229          1,535 / 2,229
Coverage lines / branches, slice     99.32% / 99.23%        99.32% / 99.23%
Coverage lines / branches, top       99.49% / 99.40%        99.49% / 99.26%
Mutants slice / top                  27 / 27 of 30          28 / 27 of 30
Slice die, top die                   39,455 / 200,396 um²   39,455 / 200,396 um²
===================================  =====================  =====================

The clock trees cost 4.21 mW in the slice (4.57 mW before) and 4.78 mW at
the top (4.92 mW), with 370 and 322 buffers. Cell leakage in the slice is
0.119 mW against 0.109 mW, since SLVT cells rose from 13,775 to 15,428; the
SRAMs' 1.81 mW is unchanged. The bench cycle counts are those of release
1.1 at both levels (15,647 and 16,001), so gating changed no cycle.

3 Own checks
============

Flat timing gave +11.9 ps of set-up at the slow corner and +10.0 ps of hold
at the fast corner, in both modes. All 16 scan chains shifted clean. Both
benches passed twelve runs of twelve in four states from an unknown start
on ``rtl/`` and on the routed netlists, and on release 1.1's crossbar and
sub-bank the top stalled in every run and the slice's run ``reset`` failed
``a_key_read``. The floorplan check passed 19 items and the feed points
matched the final DEF.

4 Not run or not judged
=======================

The two release runs shared the machine with a CI run, so their times are
not the command's usual ones. A run of ``.ci/run`` from a fresh clone of
commit ``e3efe96`` (this run's commit with its recorded figures) with an
empty HOME passed all 25 steps in 30 minutes on 8 cores beside the top's
release run, with at most 24 GiB of memory in use. A second run, from a
fresh clone of commit ``5ed31c2`` with an empty HOME and the machine to
itself, passed all 25 steps in 17 minutes (1,036 s) on 15 cores, with at
most 27 GiB of memory in use. Smaller clock tree
buffers, drive-strength recovery and a return of SLVT cells were not tried
(run r88, fixes P3 to P5).
