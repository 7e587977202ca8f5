=====================================================
Run r31: the strip above the intake SRAM kept empty
=====================================================

After the RTL changes of run r30 the placed top still missed by 241 ps. Every
failing path belonged to the upper west slice (``u_slice_2``): its job and
key ports and the crossbar queue of its lane.

::

    u_slice_2/job_data[126] (vba_slice)   522.04  763.44 -241.40 (VIOLATED)
    u_xbar.queue_data[2][1]$_DFFE_PP_/D   688.08  859.97 -171.88 (VIOLATED)

1 Cause
=======

The placer had put that slice's boundary cells in the west strip, at the
height of the channel between the lower and the upper slices, for example
the landing register ``u_xbar.land_data[2][1]`` at (23.8, 216.5) um and the
last inverter before ``u_slice_2/job_data[94]`` at (27.8, 223.6) um. By wire
length the strip lies closer to most of that slice's pins (about 125 um
along the channel) than the band does (185 um over the lower slice). The
channel holds no cells, and its horizontal layers are thin, so the inverter
drove 22.5 fF through 507 ps, and the queue entries of that lane were spread
between the strip and the band, with 860 ps on the write path.

2 Fix
=====

The floorplan now places a blockage over the strip above the intake SRAM
and its halo, and removes the rows there. The upper slices' boundary logic
then stands in the band, and their wires run south over the lower slices on
M7, as the floorplan intends. The intake logic keeps the column beside the
SRAM and the band.

3 Results
=========

Both placements are timed at the slow corner with ideal clocks, scan
flip-flops, clock gates, derates and 22 ps of uncertainty.

============  ==========  ==========  ==========  ========  ==========  ==========  ===========
Placement     WNS (ps)    TNS (ps)    Hold (ps)   Cells     Band um2    Strip um2   Row use
============  ==========  ==========  ==========  ========  ==========  ==========  ===========
r30           -241.4      -971.7      -6.1        29,570    4,156       607         not taken
r31           +16.3       0.0         -5.9        27,923    4,563       125         24.5 %
============  ==========  ==========  ==========  ========  ==========  ==========  ===========

The hold figure is at the fast corner before the clock tree, and hold is
repaired after it. The goal for placement, no worse than -37 ps, is met.
