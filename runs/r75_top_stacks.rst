==============================================================
Run r75: via stacks every 6 M7 tracks over the slices
==============================================================

1 Result
========

The top was rebuilt from commit ``db3fff0``, whose only layout change is
the pitch of the M6 to M8 stack columns over the slices, from 24 to 6 M7
tracks. ``signoff run`` with lock, power and ir, with the slice's whole run
of r74 beside it, passed both rails against the top's 2.0% share. The lines
below are from its report.

::

    PASS  power   3 of 3 items passed
          note: each vba_slice counts with the 129.2 mW of its own run
    PASS  ir      drop/VDD: 1.6094 % (at most 2), 11.3 mV at u_slice_3 (392.97, 305.84)
                  drop/VSS: 1.8914 % (at most 2), 13.2 mV at u_slice_2 (145.854, 305.872)

With the slice's 0.40% on each rail the two levels add to 2.01% on VDD
and 2.29% on VSS, against the specification's 3%. The lock check was not
applicable in the clone that this ran in, and the whole sign-off runs of
run r76 judge the same layout again.

2 Cause and change
==================

Run r74 found that the analysis draws each slice's current from the middle
of each of its M6 pins, and that most of the drop built along the 0.288 um
pin and in the four V6 and four V7 cuts of the stacks nearest that point
(section 1 of that record). Stacks more often along the pin share the
current among more cuts and shorten the run along the pin. Two pitches were
built and analysed, each with the instance powers of r74's whole run, and
the denser one was taken.

=========================  ========  ========  =========  ==========
Stack pitch over slices    VDD       VSS       Stacks     Overflow
=========================  ========  ========  =========  ==========
24 tracks (r74)            2.21%     2.44%     39,104     808
12 tracks                  1.90%     2.17%                807
6 tracks (r75)             1.61%     1.89%     149,946    799
=========================  ========  ========  =========  ==========

The VSS rail is worst at the west slices, whose middle lies 14 um from the
nearest VSS pads in both directions. VSS keeps 0.11% of margin at the top.

3 Routing and timing
====================

A column on track k interrupts that track at every pin row, so over each
slice about 610 of the 2,450 M7 tracks that the reservation leaves are
lost, and about 1,840 remain for at most 462 wires of the upper slice.
Global routing ended with 799 tracks over the adjusted capacity and no
edge short of tracks, and detailed routing with no violation. The following
table compares the timing with that of run r74.

===============================  ================  ================
Figure                           r74               r75
===============================  ================  ================
Top setup / hold after the ECO   +30.1 / +11.6 ps  +31.2 / +9.7 ps
Flat setup (slow), func          +16.0 ps          +16.0 ps
Flat hold (fast), func / shift   +9.3 / +9.3 ps    +9.7 / +9.7 ps
Skew across both levels          51.6 ps           48.6 ps
===============================  ================  ================

The placement check of the floorplan passed all 19 items, with 0 stack or
wire on a reserved M7 track among 1,349,512 M7 shapes.
