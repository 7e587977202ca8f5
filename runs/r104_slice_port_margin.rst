=====================================================================
Run r104: the fall of the slice's port register margin
=====================================================================

1 Source
========

Run r104 built release 1.4's slice from commit ``eb067f5`` in a fresh
clone, and release 1.5's slice from commit ``2ca92bb`` with the call that
places the spare clusters left out, in a scratch copy that was not
committed. It ran ``scripts/region_slack.tcl`` on these two layouts and on
release 1.5's own slice (the layout of runs r99 and r103), and a scratch
script that splits each port register's worst input path into its parts.
On release 1.4 the region figures equal run r95's table in every region of
the slice.

2 Cause
=======

The set-up slack of the slice's 359 port registers fell from a median of
51.7 ps to 19.6 ps between releases 1.4 and 1.5 (Hendaye-VBA
Specification, section 13.1). Of them, 336 have their worst path from an
input port. The other 23 start at registers, with 142 ps or more.

Hold repair put a buffer on the input path of 313 of the 336 in release
1.5, against 153 in release 1.4, and each costs about 31 ps at the slow
corner. The repair at the clock tree stage inserted 251 of them (63 in
release 1.4). An input's minimum delay is 40 ps from the reference pin's
early arrival, and the hold check compares it with the capture register's
late arrival, with nothing of the clock path taken back. The slice's tree
in release 1.5 is deeper, so that spread is larger: at the fast corner
the capture register's late arrival lies about 32 ps after the reference
pin's early one, against 23 ps in release 1.4. The following table gives
the trees.

=====================================  =============  =============  ================
Figure                                 1.4            1.5            1.5, no spares
=====================================  =============  =============  ================
Clock buffers                          358            644            322
Buffers from root to register          5 to 7         7 to 10        5 to 7
Mean latency, slow / fast corner       243 / 143 ps   294 / 182 ps   231 ps (slow)
Port input paths with a hold buffer    153            313            269
Port register slack, median            51.7 ps        19.6 ps        27.9 ps
Port register slack, p10 / worst       21.5 / 12.2    8.8 / 5.5      20.9 / 8.8
=====================================  =============  =============  ================

The deep tree comes with the spare clusters under the 40 um sink clusters:
the build without spares keeps the 40 um limit and has release 1.4's tree.
That build still gave 269 of the port inputs a hold buffer, most of them
in the later repairs, so these inputs sit at the edge of the hold margin in
every build, and the spares alone do not explain the whole fall.

Over the 336 input paths, the mean change from release 1.4 to 1.5 splits
as follows: the reference pin 50.0 ps later (-50.0), the capture clock
44.5 ps later (+44.5), cell delay +14.0 ps, nearly all hold buffers
(-14.0), wire -0.2 ps and set-up time +0.2 ps, -19.5 ps in all. For
``kin_data_q[42]``, near the median, the slack went from 60.6 to 18.2 ps,
where a BUFx2 of 31.3 ps became a BUFx4 and a hold buffer of 70.9 ps in
all.

3 Ruled out
===========

- Registers moved from their pins: the median distance is 2.8 um in
  release 1.4 and 3.2 um in release 1.5, with 1.9 and 2.0 ps of wire.
- Spare clusters between pins and registers: the 153 paths with a cell
  of the ports region's clusters between pin and register have a median
  of 18.4 ps, against 19.3 ps for the rest.
- Cell size or threshold voltage: 318 of the 336 registers keep their
  master, and their set-up times are unchanged.
- The budgets: the constraints are the same in both commits, with an input
  delay of 484.7 ps, and the reference pin stands 25.7 and 24.8 ps after
  the slice's mean.
- The port registers' clocks: on release 1.5 they average 294.1 ps
  against a mean of 294.5 ps at the slow corner.

4 Not checked
=============

- Whether the spares deepen the tree without the 40 um sink clusters;
  that needs another build.
- The spread from build to build: there is one build of each, and the
  build without spares suggests that the count of port hold buffers varies
  widely.
- The state after each repair: the timing after the tree was taken at the
  fast corner only, with a reference pin of that session, and the repair at
  global route was not timed again.
