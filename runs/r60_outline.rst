===================================
Run r60: die outline at 1.31:1
===================================

The die of ``r56`` was 495.07 x 408.51 um, 1.21:1, against the
specification's outline of about 1.3:1, wider than tall. The slice's core was
225.0 um wide, set by its SRAM row, and 171.5 um tall from
the starting utilization of 63%. This run widened the slice's core at the
same area and rebuilt the slice from its floorplan, the top from its
floorplan, the GDS of both and flat timing. The synthesized slice netlist was
the same file as that of ``r55``.

1 Choice of width
=================

The top's outline makes the die two slice widths plus 40.7 um wide. Its
height is two slice heights, the band, the edge margin and the channel
between the slice rows, which is the widest gap up to 12 um that keeps both
rows on the 5.44 um pitch of the M8 straps. That channel therefore lies
between about 6.6 and 12 um, and it drops by one pitch wherever the slice
height falls through a step of that pitch. A core 234.2 um wide gives a
slice 166.93 um tall and a channel of 7.15 um, so the die comes to
513.49 x 390.69 um (1.314:1), not 395.1 um as the channel of ``r56`` would
give. No width lands on 1.30 exactly.

The table gives the outline that the top's script computes for the
synthesized area of 24,311 um2 (cells and SRAMs) at 63%.

==========  =================  ===========  =================  ======
Core (um)   Slice (um)         Rows (um)    Die (um)           Ratio
==========  =================  ===========  =================  ======
225.0       227.16 x 173.67    11.29        495.07 x 408.51    1.212
233.2       235.36 x 167.64    11.88        511.43 x 396.90    1.289
233.3       235.46 x 167.57    11.96        511.65 x 396.90    1.289
233.4       235.56 x 167.50    6.59         511.87 x 391.50    1.307
233.6       235.76 x 167.35    6.73         512.24 x 391.23    1.309
234.2       236.36 x 166.93    7.15         513.49 x 390.69    1.314
==========  =================  ===========  =================  ======

The core is now 233.4 um wide, the nearest width to 1.30:1. The channel
between the slice columns stays at 11.55 um.

Note that this slice is 0.025 um short of the next step. Its height follows
the synthesized area, so a growth of about 4 um2 in cells or SRAMs makes the
slice taller than the step. The channel between the rows then becomes
about 12.0 um and the die about 1.29:1, which is still within the floorplan check's
range of 1.2 to 1.4.

2 Results
=========

The slice's floorplan log reads as follows.

::

    Floorplan: cells and macros 24311 um2, core 233.4 x 165.3 um at 63%

The floorplan check of the placed top gave the following lines.

::

    PASS  aspect ratio  511.87 x 391.50 um, 1.31:1 (1.2 to 1.4)
    PASS  channels      vertical south 11.55 um, vertical north 11.55 um,
                        horizontal west 6.58 um, horizontal east 6.58 um (at most 12)
    PASS  strap rows    slice rows 32.000 32.000 0.000 M6 pitches apart (pitch 5.440 um)

The outline figures before and after are compared below.

========================  ==================  ==================
Figure                    r56                 r60
========================  ==================  ==================
die (um)                  495.07 x 408.51     511.87 x 391.50
die area (um2)            202,242             200,396
ratio                     1.21:1              1.31:1
slice (um)                227.16 x 173.67     235.56 x 167.50
slice core (um)           225.0 x 171.4       233.4 x 165.2
slice area (um2)          39,451              39,455
channel, columns (um)     11.55               11.55
channel, rows (um)        11.29               6.59
slice placed util.        66.7%               66.8%
slice final util.         68.1%               68.1%
slice tap cells           2,061               3,197
top row util., final      27.1%               26.5%
========================  ==================  ==================

The timing of each level and of both levels flat is given in the next
table. Setup is at the slow corner and hold at the fast one. No TNS was
negative at any level.

===================================  ================  ================
Figure                               r55 and r56       r60
===================================  ================  ================
slice final, setup / hold (ps)       +21.6 / +13.8     +10.0 / +13.4
slice sign-off, setup / hold (ps)    +24.7 / +13.4     +15.8 / +13.2
slice sign-off, skew (ps)            14.9              20.8
slice sign-off, latency (ps)         232               226
top final, setup / hold (ps)         +9.1 / +10.1      +5.4 / +7.6
top sign-off, setup / hold (ps)      +12.0 / +9.6      +30.6 / +7.6
top sign-off, skew / port skew (ps)  43.7 / 24.9       28.6 / 11.6
flat func, setup / hold (ps)         +4.7 / +10.1      +5.4 / +7.6
flat shift, setup / hold (ps)        +6567.0 / +10.1   +6503.2 / +7.6
flat skew, SS / FF (ps)              49.0 / 41.5       33.4 / 35.7
===================================  ================  ================

The worst flat setup path runs inside the top's dispatch
(``u_dispatch.stage_job[71]`` to ``u_dispatch.job_data[221]``), and the worst
hold path inside its record buffer. The repair delayed the upper slices by
25.2 and 25.3 ps, as in ``r55``.

::

    ECO: u_slice_2 clocked at 469.9 ps, the top's registers at 491.1 ps
    ECO: u_slice_2 delayed by 25.2 ps to 495.1 ps
    ECO: u_slice_3 clocked at 468.7 ps, the top's registers at 491.1 ps
    ECO: u_slice_3 delayed by 25.3 ps to 494.0 ps

The router left no violation at either level. The global router's final
overflow was 13 tracks in the slice (6 before) and 2,896 in the top (2,926).
The skew report's latency lines, which take the earliest pin with early and
the latest with late derates, gave 100.0 ps rise and 121.5 ps fall at SS.
The per-pin arrivals decide the verdict, as in ``r55``.

3 Sign-off
==========

Sign-off's timing and layout groups (lock, size, structure, placement,
macros, grid, routing, antenna, corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions) were run on the final DEF of each
level, one at a time. Every check passed at both levels, and antenna is not
applicable because the kit has no antenna rules. The top's slack check timed
the slices by their Liberty views.

4 Not checked
=============

* Sign-off's design, bench, logic, power, IR drop, DRC and LVS groups were
  not run at either level.
* The slice's setup margin fell from +21.6 to +10.0 ps at the stage and from
  +24.7 to +15.8 ps at sign-off. Its worst path now runs from the input
  ``kin_valid[3]`` into its port register. The cause was not traced.
* Sign-off's setup figure of the top, +30.6 ps on the same dispatch path as
  the worst in flat timing, lies 25.2 ps above the stage's +5.4 ps (2.9 ps in
  ``r56``). The difference was not traced.
* The slice has 3,197 tap cells against 2,061 before. Why the count rose by
  more than the width was not traced.
* The floorplan section of the specification still gives a die of
  495.07 x 401.49 um and a channel of 7.24 um between the slice rows.
