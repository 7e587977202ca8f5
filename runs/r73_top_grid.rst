==========================================================
Run r73: static IR drop of the top level (not accepted)
==========================================================

1 Result
========

A whole sign-off run of the top on the layout of run r60 failed the static
IR drop against the top's share of 2.0% on both rails. The lines below are
from that run's ir report.

::

    FAIL  ir  drop/VDD: 3.9289 % (at most 2), 27.5 mV at u_slice_0 (145.854, 132.176)
              drop/VSS: 3.3249 % (at most 2), 23.3 mV at u_slice_1 (392.97, 131.792)

A change to the top's grid was written and estimated at 1.72% (VDD) and
1.69% (VSS). The top was not rebuilt with it, so sign-off has not judged
it. The grid scripts of the project are unchanged, and the change stands
open until the rebuild and checks of section 4 have run.

2 Cause
=======

The analysis takes each slice's power (0.569 W for the whole top) as
drawn from its M6 supply pins at the middle of the slice, about 4.5 to
6 mA on each pin row. From there the current has three resistive stretches
to reach the feed points, which are the M9 straps. It first runs along the
0.288 um M6 pin to the next M6 to M8 via stack. That is up to 4.5 um away,
since a column stands only every 96 M7 tracks (6.144 um). The stack then
carries nearly all of that row's current through four V6 and four V7 cuts.
Finally the current runs along a single 0.48 um M8 strap to the nearest M9
strap of its rail, which can be 10 um away with one strap every 20 um per
rail. The pair of M6 pins is only 0.096 um apart, so the M8 strap cannot be
made wider (above 0.5 um, parallel M8 needs 0.5 um of space).

The per-segment currents on the worst VDD row of ``u_slice_0``
(y = 132.1 um) give the split below. The drops are estimates made with the
analysis's sheet and cut resistances (M6 0.38, M8 0.401 ohm a square, V6
and V7 8.2 ohm a cut).

=====================================  =============  ===========
Stretch                                Current        Drop
=====================================  =============  ===========
M6 pin, 145.854 to 147.536 um          3.54 mA        about 8 mV
Stack at 147.536 um                    2.05 mA        about 9 mV
M8 strap, 147.536 to 155.339 um        1.4 to 2.3 mA  about 11 mV
V8 into the M9 strap at 155.3 um       2.3 mA         under 1 mV
=====================================  =============  ===========

The slices' centres lie at different places against the M9 pitch. That is
why VDD is worst at ``u_slice_0`` (9.0 and 9.4 um from the VDD straps on
either side) and VSS at
``u_slice_1``.

3 Change
========

The change has two parts, and both are needed.

* ``stacks.tcl``: over the slices' M6 pins, a stack column stands every
  24 M7 tracks (1.536 um). Over the top's own M6 straps the spacing stays
  at 96 tracks. Both steps are multiples of three and start on track 1, so
  no column lands on a reserved track. The stack count at the floorplan
  rises from 11,272 to 39,316. Each column is one track wide and crosses a
  strap row over 0.34 um, so over a slice one usable M7 track in 16 is
  interrupted at every strap row.
* ``pdn.tcl``: the M9 straps go from 20 um to 10 um pitch per rail (width
  1.6 um, spacing 3.4 um). VDD straps then start at x = 10.28 um and VSS
  straps at x = 5.28 um, with 50 VDD and 51 VSS straps. A bump on a 40 um
  pitch still lands on straps of its rail.

The grid step was run on the tapcell database with both scripts. pdngen
and the stacks finished, and check_power_grid found every shape of VDD and
VSS connected.

4 Estimates and checks
======================

The drops were estimated with the sign-off analysis's own script,
resistances and instance powers, on the routed layout of run r60 with the
new stacks and M9 straps added as shapes. The routing was not redone. The
estimate adds stacks every 24 tracks over the top's own straps too, and it
leaves out the VDD straps at 10.28 and 500.28 um, which the M8 straps of
the old layout do not reach. The following table compares the variants.

==========================================  ========  ========
Variant                                     VDD       VSS
==========================================  ========  ========
Layout of run r60 (sign-off)                3.93%     3.32%
Columns every 24 tracks                     2.75%
Columns every 12 tracks                     2.58%
M9 every 10 um per rail                     3.11%
Columns every 48 tracks, M9 every 10 um     2.21%
Columns every 24 tracks, M9 every 10 um     1.72%     1.69%
==========================================  ========  ========

With the chosen change, the estimated drop at the slices is 12.0 mV at
``u_slice_0`` and 11.0 mV at ``u_slice_1`` for VDD. For VSS it is 9.3 and
11.8 mV. The single-rail rows for the narrower variants were estimated
for VDD only. The M9-only row used straps 5 um from the final positions.

The following steps were not run, because another sign-off run of the top
was still using the work area's build when the time for this run ran out:

* the rebuild of the top's layout and GDS
* ``signoff run`` with ir, grid, routing, placement, macros and slack
* the placement check of the floorplan (``make check-place-top``)

The denser columns take M7 tracks over the slices, and M7 is the only
routing layer the top has there. Routing, setup and hold therefore remain
unverified.
