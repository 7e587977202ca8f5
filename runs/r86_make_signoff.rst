=================================================================
Run r86: make signoff again at the landing's commit, and r87
=================================================================

1 Result
========

``make signoff`` ran from a fresh clone of commit ``2a0a7f5`` with an empty
build folder and an empty HOME, at 10 jobs, in 109 minutes. It rebuilt
release 1.1, signed off both of its levels, and then built ECO 1 and ran
its sign-off and the project's own checks on its layout. All 22 steps
passed, as in run r83 at commit ``b950b66``. The commits between the two
change the CI driver, its package list, one make rule of the ECO's hand-off
check and documents; this run covers them.

::

    layout             passed in  237 s
    handoff            passed in  272 s   (33 and 34 view checks, release and ECO)
    signoff_slice      passed in  912 s   SIGNOFF PASS vba_slice: 28 passed
    signoff_top        passed in 2003 s   SIGNOFF PASS vba_top: 29 passed
    flat_timing, skew, vt_share, scan_shift, fourstate, floorplan, feed_points  passed
    eco                passed
    signoff_slice_eco  passed in 1023 s   SIGNOFF OPEN vba_slice_eco: 27 passed; open: frozen, goals
    signoff_top_eco    passed in 1796 s   SIGNOFF OPEN vba_top_eco: 27 passed; open: frozen, levels, goals
    eco_same_layout, fourstate_traffic, fourstate_gates, flat_timing_eco,
    vt_share_eco, scan_shift_eco, floorplan_eco, feed_points_eco  passed
    22 passed, 0 failed

The driver's whole output, but for its times, equals run r83's line for
line. The four whole runs were made with ``--record``, and the clone's
``runs/signoff.csv`` was unchanged afterwards, so every recorded figure
repeats: slice setup +22.3 ps, hold +13.2 ps, 129.05 mW; top setup
+57.0 ps, hold +9.6 ps; flat timing +16.0 / +9.7 ps and skew 48.6 ps on the
layout of release 1.1 and on the ECO's.

2 Release runs (r87)
====================

On the build of r86 itself, ``signoff run --release`` of both ECO
configurations ran beside one another, the slice at 4 jobs and the top at
8, each with its own ``--out``. As in run r84, both gave SIGNOFF FAIL on the
frozen check and the change-size goals alone, and the top on its levels
check too, which fails while the slice's ECO run is open. Every other check
passed, and the record matched. The verdicts are kept in the excerpt
``release_eco_r87``.

3 Not checked
=============

The frozen check and the change-size goals gave no result (runs r82 and
r85), and ``make eco-same-layout`` stood in. Excerpts are kept in
``excerpts/make_signoff_r86.txt`` and ``excerpts/release_eco_r87.txt``.
