=====================================================================
Runs r99 to r101: releases 1.5 and 1.6
=====================================================================

1 Source
========

Run r99 was ``make signoff`` from a fresh clone of commit ``692d2c0`` at
10 jobs, and the release runs of both levels on its build. Run r100 was
``make signoff`` from a fresh clone of commit ``5a435b7`` (release 1.6) at 8
jobs, and the release runs on its build. Run r100's first call was stopped
during the slice's sign-off run when release 1.5's floorplan check was
mended. The second call, in the same clone, found the layouts and hand-off
views built and passed on. Run r101 took a copy of run r100's build through
a second form of the ECO stage in a work tree, to flat timing and three
sign-off checks.

2 Release 1.5 (run r99)
=======================

Both whole runs gave SIGNOFF PASS with release 1.4's goals in force:

::

    SIGNOFF PASS vba_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vba_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Of the 14 steps, the floorplan check failed:

::

    FAIL  scan chains            16 chains, 438 to 439 flip-flops each; 156 flip-flops
                                 without scan (spare_config_00_dff_0)

It took the top's spare flip-flops for flip-flops without scan. Commit
``2ca92bb`` counts spare flip-flops apart and fails one on a chain, with
tests, and changes no other file. From a checkout of ``2ca92bb`` on run
r99's build, the check passed at both levels ("16 chains, 438 to 439
flip-flops each, 156 spare flip-flops off the chains"; the slice's 4 chains
with 178 spares off them), so ``2ca92bb`` is release 1.5. The release runs
on that build:

::

    SIGNOFF PASS vba_slice: 29 passed; ... record 16 of 16 items passed
    SIGNOFF PASS vba_top: 30 passed; ... record 25 of 25, goals 7 of 7

Flat timing of both levels gave setup +5.6 ps and hold -7.9 ps at the fast
corner, 13.6 ps in all over ``scan_out[4]`` and three ``m_axis_tdata``
bits. Flat timing times the top's outputs from the mean clock arrival of
both levels, and the slices' registers now arrive about 15 ps later than
the top's, after the slice's clock fix. An attempt to repair the outputs'
hold in the top's post-route repair, with their minimum delay lowered by
20 ps, inserted 91 buffers, left ``scan_out[4]`` at -7.9 ps and broke
flat setup on ``m_axis_tready`` by 8.7 ps. It was dropped, and its build
was restored: the top's final DEF then equalled run r100's base, byte for
byte.

3 Release 1.6 (run r100)
========================

Both whole runs gave SIGNOFF PASS, the top's with the frozen table and the
change-size goals:

::

    PASS  frozen       6 of 6 items passed
    goals cells_added 0 (at most 0)       goals cells_removed 0 (at most 0)
    goals cells_moved 0 (at most 0)       goals cells_resized 0 (at most 0)
    SIGNOFF PASS vba_top: 30 passed; not applicable: antenna, rebuilt, faults, record

The release runs on that build gave SIGNOFF PASS at both levels: the
slice's 29 checks with record 16 of 16, and the top's 31 with record 25 of
25 and goals 11 of 11.

The ECO joined 19 spare cells and rerouted 56 nets in sign-off's count.
All 17 steps of ``make signoff`` passed: the ECO 2 bench on ``rtl/`` and on
the routed netlists (27 of 27 cases each), the spare check (19 spares
used at the top, 1,385 free) and the mask comparison:

::

    layers that differ: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7 (drawing)
    compare_masks: PASS: 16 base layers same, 12 of 30 other layers differ

The base layout equals release 1.5's (run r99) byte for byte, so every
figure of the slice and all but the ECO's of the top are release 1.5's.
Flat timing gave setup -2.4 ps on ``s_axis_tready``, from
``u_reset.unit_stage2_n[0]``: the patch took the intake's reset from that
register's own net, which also drives ``s_axis_tready`` against the port's
300 ps budget, and the spare inverter's load and wire cost 8 ps there. Its
hold is release 1.5's, -7.9 ps.

4 A second form of the ECO (run r101)
=====================================

A second form of the ECO stage takes the intake's reset from the leaf of its
buffer tree nearest the count registers (``net2321``, 3.5 um away, rst_n
itself, so the inverter is no longer needed: 18 spare cells). On a copy of
run r100's build it gave flat setup +5.6 ps, release 1.5's figure, with
flat hold unchanged at -7.9 ps. Sign-off's ``equiv`` (6 of 6), ``rtl`` (6
of 6), ``frozen`` (6 of 6) and ``structure`` checks passed on it, and so did
the project's proof against ``rtl/``. This form is commit ``62744bf``, after
release 1.6. It is not in release 1.6, because a whole sign-off of it did
not fit before this landing.

5 Not checked
=============

Run r101 ran flat timing and part of sign-off only, on a copy of a build,
not from a clone.
