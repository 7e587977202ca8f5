===================================
Hendaye-VBA Integration Notes
===================================

1 Block
=======

``vba_top`` is a hard block of 511.866 x 391.500 um in ASAP7. It has one
clock, ``clk``, at 1.50 GHz (666.7 ps), one active-low reset, ``rst_n``, a
128-bit AXI4-Stream slave for depth images, a 64-bit AXI4-Stream master for
block records and 16 scan chains. It holds four instances of the hardened
``vba_slice`` and 61 SRAM macros. The ports, formats and behaviour are given
in the Hendaye-VBA Interface, and the floorplan, clock and grid in the
Hendaye-VBA Specification, sections 13 and 14.

Unless a figure names another run, it was read from the views, the layout
and the checks of run r94, the build of ``make signoff`` from commit
``eb067f5`` (release 1.4). The layout changes with each rebuild, so the
views and this document must be taken from the same build.

2 Hand-off views
================

``make handoff`` builds the views of both levels from the repository and
the installed tools, each level into a folder of its own under
``$(BUILD)/handoff``. They are build outputs and are not kept in the
repository. The views of each level are as follows.

====================================  =========================================
File                                  Contents
====================================  =========================================
``NAME.gds``                          final layout. The top's holds the slice's
                                      layout. The SRAM cells are empty, since
                                      the SRAM macros have LEF views only.
``NAME.lef``                          abstract with the outline, the pins and
                                      the supply pins as built
``NAME_CORNER.lib``                   timing view of one corner (slow, fast,
                                      typical), each written in a session of
                                      its own
``NAME.v``                            routed netlist with scan chains and clock
                                      tree. The top's netlist and SPEF hold
                                      ``vba_slice`` as a cell, whose own are in
                                      the slice's folder.
``NAME_CORNER.spef``                  parasitics of the final layout. The kit
                                      has one set of extraction rules, so the
                                      three files hold the same extraction.
``NAME.MODE.CORNER.sdc``              constraints of ``func`` and ``shift`` at
                                      each corner, with every budget resolved
                                      to a number
====================================  =========================================

The timing views are written without the driving cell of the constraints,
so an arc does not carry the SoC's driver twice. Scan enable is left free
in them, so they hold the scan paths as well as the functional ones. Their
delays are not derated. The tool that reads them applies its own derates,
and the project applies 5% early and late. Their set-up and hold constraints
carry the 5% derates already.

The port budgets of the constraints count from the clock arrival at the
register nearest the mean arrival of the level's registers (section 4).
That register differs between corners, so each corner has its own file.
Each file names it with ``-reference_pin``, as a clock pin of the level's
netlist. The files source no script and name no installed file.

``make check-handoff`` times the layout afresh and holds each view against
it. The checks are as follows.

=================  ===========================================================
View               Check
=================  ===========================================================
LEF                size, pin names, directions, shapes and supply pins against
                   the final DEF. At the top, no M7 obstruction on a reserved
                   track (section 8).
Liberty            pin names against the LEF. Clock-to-output, set-up and hold
                   of every port and the clock tree's insertion against the
                   layout's timing at the same corner, within 2 ps or 1%.
                   The top is timed flat, with each slice by its netlist and
                   parasitics.
SDC                no installed path, sourced file, variable or procedure.
                   Read back at its corner, it gives the same slack and
                   register arrival as the project's constraints.
Netlist, SPEF      ports against the LEF, scan flip-flops and clock tree
                   buffers present, design name
GDS                one top cell within the outline, the slice's cell not
                   empty, no empty cell but the SRAMs
=================  ===========================================================

In run r94 every item passed at both levels, 34 at the top and 33 in the
slice. The largest gap between a timing view and the layout was 1.2 ps at
the top and 0.4 ps in the slice, over 926 and 1,840 arcs. The check fails
on each kind of bad view in its tests (``tests/test_check_handoff.py``).

The SRAM macros have typical timing views only, which the constraints
derate by 10%, and no layout. Every port of both levels is registered
inside its level, so no port arc of a timing view passes an SRAM. The
following figures rest on the SRAM models and are estimates: the minimum
period of each timing view and every slack of a path that starts or ends at
an SRAM, the SRAM cells of the GDS, which DRC and LVS treat as black boxes,
and every power and drop figure, since the SRAM power is assumed (section
7).

3 Outline and pins
==================

The die is 511.866 x 391.500 um with its origin at the lower-left corner.
The north edge abuts the SoC's L2 and has no pins. The pins are placed as
follows, with positions along the edge counted from the die's lower-left
corner.

=====  =====  ====  ======================  ======================================
Edge   Layer  Pins  Span (um)               Ports
=====  =====  ====  ======================  ======================================
west   M4     132   y 50.604 to 63.180      ``s_axis_tdata[127:0]``,
                                            ``s_axis_tlast``, ``s_axis_tready``,
                                            ``s_axis_tuser``, ``s_axis_tvalid``
east   M4     67    y 3.564 to 10.284       ``m_axis_tready``, ``m_axis_tvalid``,
                                            ``m_axis_tdata[63:0]``,
                                            ``m_axis_tlast``
south  M5     35    x 225.996 to 285.900    ``clk`` (x 254.988), ``rst_n``
                                            (x 259.212), ``scan_en``
                                            (x 226.572), ``scan_in[15:0]``,
                                            ``scan_out[15:0]``
north  none   0
=====  =====  ====  ======================  ======================================

The slice is 235.559 x 167.495 um. Its 462 signal pins lie on its south
edge on M5, and its supply pins are its M6 straps.

4 Clock
=======

``clk`` enters on M5 at x = 254.988 um on the south edge. Its input
capacitance is 7.86 fF at the slow corner and 8.32 fF at the fast corner.
The constraints drive it with BUFx4_ASAP7_75t_R. One tree drives the top's
registers and SRAMs and the four slices' clock pins, and it is balanced
against the slices' insertion, so the block's registers at both levels see
the clock as one group.

The clock arrival at the register and SRAM clock pins of both levels
(57,462 pins) in flat timing, with an ideal edge at the pin, the late derate
at the slow corner and the early derate at the fast corner, is as follows.

========  ========  ========  ========
Corner    Earliest  Mean      Latest
========  ========  ========  ========
slow      527.4 ps  551.0 ps  577.5 ps
fast      275.0 ps  293.8 ps  319.9 ps
========  ========  ========  ========

The skew across both levels is 50.1 ps at the slow corner and 44.9 ps at
the fast corner, against the specification's 120 ps. Within the top's own
7,014 pins it is 30.5 ps and 15.8 ps, and within each slice 26.0 to 26.3 ps
and 18.2 to 18.6 ps. A slice adds about 244 ps from its clock pin (its
sign-off run). No useful skew is built in: the trees are built to the skew
bound of the Hendaye-VBA Specification, section 14.2.

The port budgets count from the mean arrival at the top's own registers,
with the BUFx4 driver at the pin. That arrival is 518.0 ps at the slow
corner, 385.7 ps at the typical corner and 310.9 ps at the fast corner.

The SoC must clock the registers that drive or capture the block's stream
ports at the arrival of ``clk`` at the pin plus that mean. Any offset of
those registers from it is taken from the SoC's own share of the port
budget at set-up and from its hold margin, since the budgets of section 6
assume none.

5 Reset
=======

``rst_n`` enters on M5 at x = 259.212 um on the south edge. It is
asynchronous at the pin and drives only the first stage of a two-stage
synchronizer. A stretcher behind the synchronizer holds the reset for at
least 16 cycles after the synchronized ``rst_n`` rises, and every unit at
both levels leaves reset in the same cycle (Hendaye-VBA Specification,
section 11). The SoC's reset is as follows.

=================================  ==========================================
Item                               Value
=================================  ==========================================
Assertion                          low for at least two ``clk`` periods
Release                            at any time, not timed to ``clk``
Path from the pin                  one ``func`` period by set_max_delay,
                                   clock latency ignored, no input delay,
                                   hold not timed
``s_axis_tready`` after release    high from the cycle that begins at edge
                                   R + 21, R being the first rising edge
                                   that samples ``rst_n`` high (Hendaye-VBA
                                   Interface, section 10)
During scan shift                  held high
=================================  ==========================================

The timing views carry no set_max_delay. They give ``rst_n`` an ordinary
set-up against ``clk`` (at most -411 ps at the slow corner), which the SoC
does not need to meet.

6 Port budgets
==============

The budgets are input and output delays outside the block in ``func``,
counted from the mean register arrival of section 4. The SoC must meet them
at its side of each port. They are as follows.

============================  =========  =========  ==============================
Ports                         Maximum    Minimum    Environment
============================  =========  =========  ==============================
``s_axis_t*`` inputs          300 ps     0 ps       BUFx4_ASAP7_75t_R drive
``s_axis_tready``             300 ps     0 ps       4 fF load
``m_axis_t*`` outputs         330 ps     0 ps       10 fF load
``m_axis_tready``             330 ps     0 ps       BUFx4_ASAP7_75t_R drive
``scan_in``, ``scan_out``     222.3 ps   0 ps       BUFx4_ASAP7_75t_R drive,
                                                    4 fF load
every port in ``shift``       3,000 ps   0 ps       ``rst_n`` held at 1
============================  =========  =========  ==============================

``scan_en`` needs no budget. The files give it the scan budget, but case
analysis holds it at 0 in ``func`` and at 1 in ``shift``, so no path from it
is timed.

The hardened slice carries budgets of its own, which its views and the
top's layout are built to. They follow from the period as the
Hendaye-VBA Specification, section 15.3, derives them, and hold in all
four placements, mirrored ones included. At 666.7 ps they are as follows.

============================  =========  =========
Slice ports                   Maximum    Minimum
============================  =========  =========
data and control inputs       484.7 ps   40 ps
data and control outputs      398.7 ps   40 ps
``scan_in``, ``scan_out``     222.3 ps   40 ps
every port in ``shift``       3,000 ps   40 ps
============================  =========  =========

Release 1.3 gave 558.7 and 472.7 ps at 740.7 ps. The scan ports keep their
222.3 ps, and the top's wire between two slices' boundary registers keeps
226 ps of the 316 ps that a path across the levels has.

Every stream input enters a flip-flop before any logic, and every stream
output comes from flip-flops through at most a gate and a 2:1 multiplexer
with a registered select. The block has no combinational path from an input
to an output.

The timing at the pins is as follows, with the 5% derates, an ideal edge
at ``clk`` and the loads above. Set-up and hold are against ``clk`` at the
pin. Each figure is the worst bit of its bus, read from the layout's timing
that ``make check-handoff`` writes, which the timing views match.

=========================  ===========================  ===========================
Ports                      Slow corner                  Fast corner
=========================  ===========================  ===========================
``s_axis_t*`` inputs       set-up -213.3 ps,            set-up -167.5 ps,
                           hold 366.4 ps                hold 249.2 ps
``m_axis_tready``          set-up -279.2 ps,            set-up -188.5 ps,
                           hold 384.4 ps                hold 251.2 ps
``s_axis_tready``          clock-to-output 636.1 to     clock-to-output 372.5 to
                           737.9 ps                     439.5 ps
``m_axis_t*`` outputs      clock-to-output 591.6 to     clock-to-output 355.9 to
                           750.6 ps                     449.7 ps
=========================  ===========================  ===========================

The record output stage stands in a column at the east edge beside its
pins, so its outputs keep their 330 ps budget at the shorter period.

7 Power
=======

The block's supply pins are its M9 straps, 127 for each rail. Each strap is
0.96 um wide and runs the height of the die. The straps of each rail stand
4 um apart, VSS centred 0.52 um and VDD 2.4 um past each multiple of 4 um
from the die's west edge. Below them, M8 straps of 1.6 um lie over the slices'
M6 supply pins and join them through via stacks on M7, one every 6 tracks
over the slices (Hendaye-VBA Specification, section 14.3).

The static drop was judged with the SoC's bumps modelled as 16 um pads on
a 40 um pitch for each rail. The SoC's bump map must keep these lattices,
since the drop depends on their phase and was judged at this phase only.
The lattices are as follows.

=====  ==================================  ===========  =============
Rail   Pad centres (um, integers i and j)  Pads         Feed points
=====  ==================================  ===========  =============
VDD    (20 + 40i, 20 + 40j)                130          2,600
VSS    (40i, 40j)                          130          2,303
=====  ==================================  ===========  =============

Each pad feeds every M9 strap of its rail whose centre line lies under it,
at points 4 um apart along the strap within the pad and the die. Every pad
covers four straps of its rail, except the VSS pads centred on the die's
west edge, which reach half over it and cover one. A fed strap of each rail
then lies within 6.7 um of each slice's middle, so both rails are fed alike
(run r89). The points are
generated from the final DEF by ``scripts/feed_points.py`` and read by the
sign-off configuration.

The drop at each level is as follows. The two levels add, against the
specification's 3% per rail. The top's figure includes the current of the
four slices, 84.1 mW each, from the workload run of the slice's own bench,
which presents slice 0's share of the top's workload at the top's pace.

=========  =====  ======  ======  =====
Level      Share  VDD     VSS     Run
=========  =====  ======  ======  =====
vba_top    2.0%   0.98%   1.02%   r94
vba_slice  1.0%   0.46%   0.55%   r94
Sum        3.0%   1.44%   1.57%
=========  =====  ======  ======  =====

The SRAM models carry only the energy of their clock pins, which each
SRAM's clock gate saves in the cycles without an access. The SRAMs' own
power is taken as 5 mW per 256x128 and 3 mW per 256x64 macro on top of it,
so these figures are estimates. The block draws 372.96 mW on the top's
workload, of which the slices take 336.3 mW (run r94).

8 M7 tracks
===========

Every third M7 track, counted from the die's west edge, belongs to the SoC.
M7 tracks lie 0.064 um apart from an offset of 0.016 um, so the reserved
tracks are centred at x = 0.016 + 0.192k um, 2,666 of the 7,998 tracks. The
top's M7 track grid holds only the other two in three, and the block's via
stacks from M6 to M8 stand on tracks 1 mod 3 only. The SoC may route its
NoC on the reserved tracks over the whole die.

On the other 5,332 tracks the block's own wires and stacks take 10.3% of
the length, and 2,238 of those tracks carry no shape of the block. The LEF
keeps every M7 shape as drawn, so the SoC's router sees what is free, and
no M7 shape of the LEF touches a reserved track. The LEF blocks M1 to M6
and M8 to M9 over the whole die. M8 and M9 carry only the block's supply.

9 Scan hook-up
==============

The block has 16 chains, ``scan_in[k]`` to ``scan_out[k]`` for k = 0 to 15,
with 57,401 flip-flops in all and none off a chain. Chain k runs from the
buffer of ``scan_in[k]`` through the flip-flop of top segment k nearest it,
then chain k mod 4 of slice k div 4, then the rest of segment k, to the
buffer of ``scan_out[k]`` (Hendaye-VBA Specification, section 12). The
chains, as ``scripts/scan_chains.py`` traces them in the final netlists, are
as follows.

================  ===========  ==================  =====================
Chains            Flip-flops   Of them in a slice  Bit at ``scan_out``
================  ===========  ==================  =====================
0 to 14, even     3,587 each   3,149               inverted
1 to 13, odd      3,588 each   3,150               as shifted in
15                3,589        3,150               inverted
================  ===========  ==================  =====================

Each scan flip-flop passes its inverted output to the next, so a bit is
inverted once at each flip-flop. Shift runs at 100 MHz. ``scan_en`` is not
registered and must be a static test signal, 0 in functional operation and
1 while shifting. While ``scan_en`` is high every SRAM chip enable is held
low and every clock gate is open. Shifting leaves the registers
inconsistent with the SRAMs, so the block must be reset before functional
use, and ``rst_n`` must be high while the chains shift.

10 What the integrator provides
===============================

The SoC provides the following:

- ``clk`` at the south pin, with its stream registers clocked at the
  arrival of section 4
- ``rst_n`` held low for at least two periods for each reset
- ``scan_en`` at 0 outside test, and the scan sources and sinks
- the depth DMA on ``s_axis`` and the integration engine on ``m_axis``,
  within the budgets of section 6
- VDD and VSS bumps on the lattices of section 7
- the NoC on the reserved M7 tracks only, and no other routing over the
  block on M7 to M9
- layouts for the 61 SRAM macros, whose cells the GDS leaves empty

11 Status
=========

The block is signed off at release 1.5, commit ``2ca92bb``, at 1.50 GHz,
and releases 1.6 and 1.6.1 are ECO 2 on it. Release 1.6.1, commit
``71fc602``, is the one to integrate: it also meets flat timing of both
levels. Release 1.5 has release 1.4's ports,
formats and cycle behaviour, and spare cells in both levels' base layers
(Hendaye-VBA Specification, section 13.1). ``make signoff`` from a fresh
clone of its layouts' commit (run r99) gave SIGNOFF PASS at both levels
with the period, power and drop goals in force (commit ``692d2c0``, whose
layouts ``2ca92bb`` keeps). Release 1.4, commit ``eb067f5``, stays signed
off at 1.50 GHz (run r94), releases 1.3 (``57b833f``) and 1.1
(``66e8835``) at 1.35 GHz, and release 1.2 (``b950b66``) is not signed
off. Each is built from its own commit.

Release 1.6 changes the intake's handling of a configuration packet whose
W or H is out of range (Hendaye-VBA Interface, section 3.3), in metal and
vias alone. Against release 1.5 its masks differ as follows.

===================================  ==========================================
Layers                               Releases 1.6 and 1.6.1 against release 1.5
===================================  ==========================================
wells, active, gate, implants, Vt,   unchanged (the same cells in the same
contacts and local interconnect      places, fill included)
M1                                   unchanged
V1 to V6, M2 to M7                   changed: in release 1.6, 19 spare cells
                                     joined and 56 nets rerouted; in release
                                     1.6.1, 23 spare cells and 68 nets
M8, M9, V7, V8, pins and labels      unchanged
===================================  ==========================================

``make check-masks`` compares the two GDS files layer by layer and fails on
any change below M1. The slice is unchanged in releases 1.6 and 1.6.1, so its views,
GDS and timing views are release 1.5's. The top's new views are its GDS,
LEF, routed netlist, SPEF, timing views and the hand-off SDC, all from the
ECO's layout. Their pins, outline and port budgets are release 1.5's.

The items of both releases are as follows.

========================  ===========================================  ===========
Item                      State                                        Run
========================  ===========================================  ===========
Period                    666.7 ps at both levels, a goal of each      r99
                          sign-off run
Power                     slice 85.69 mW against 90.0 mW, top          r99
                          379.68 mW against 400.0 mW
Static drop               top 1.11% and 1.04%, slice 0.36% and 0.36%   r99
Routing, DRC, LVS         no router violation, DRC and LVS clean at    r99
                          both levels
Sign-off timing           slice +9.9 ps setup and +13.1 ps hold, top   r99
                          +19.3 ps and +7.0 ps
Flat timing               setup +5.6 ps (slow), hold -7.9 ps (fast)    r99
                          on the top's outputs in releases 1.5 and
                          1.6; +5.6 and +0.3 ps in release 1.6.1       r103
Skew across both levels   65.5 ps against 120 ps                       r99
Spare cells               1,602 a slice in 89 clusters, 1,404 at the   r99
                          top in 78 clusters
SRAM views                typical timing only, no power and no layout
                          (section 2)
========================  ===========================================  ===========

Flat timing of both levels times the top's outputs from the mean clock
arrival of all registers of both levels, against a pin that shares only the
root of the tree with the top's output registers, and the slices'
registers arrive about 22 ps after the top's at the fast corner. In
releases 1.5 and 1.6 four outputs miss hold there by up to 7.9 ps, while
the top's own sign-off run passes. Release 1.6.1 puts a spare buffer or a
pair of spare inverters ahead of each of them (``scan_out[4]`` and
``m_axis_tdata`` bits 13, 40 and 41) and keeps +0.3 ps of flat hold at the
fast corner. An integrator who times the outputs from the slices' arrival
has that much to spare, and should treat release 1.5's outputs as 8 ps
short.
