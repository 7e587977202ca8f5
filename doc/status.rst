===================================
Hendaye-VBA Status
===================================

1 Design
========

Hendaye-VBA is the voxel-block hash allocator of a dense 3D mapping SoC. It
is built in ASAP7 as a top level, ``vba_top``, holding four instances of
one hardened slice, ``vba_slice``, with 61 SRAMs in all. Releases 1.1 and
1.3 are signed off at both levels at 1.35 GHz (740.7 ps), and releases 1.4
and 1.5 at 1.50 GHz (666.7 ps). Release 1.5 is release 1.4 with spare
cells in both levels' base layers, 1,602 in each slice and 1,404 at the
top, and with the top's record FIFO logic held to its SRAMs' columns. It
draws 85.7 mW in the slice and 379.7 mW at the top, and its worse rail
drops 1.11% at the top (run r99). Release 1.6 is ECO 2, the refusal of a
configuration packet whose W or H is out of range, made in metal and vias
alone on 19 of the top's spare cells. Release 1.6.1 makes ECO 2 on 18
spares, with the intake's reset taken from its buffer tree, and mends the
hold of four of the top's outputs in flat timing on five more, so that
every target is met.

2 Releases
==========

Releases are named by commit, since only the branch is kept. The following
table gives each release with its state and the runs that judged it.

=======  ===========  ==============================================  ==================
Release  Commit       State                                           Runs
=======  ===========  ==============================================  ==================
1.0      ``e56d68d``  not signed off. The slice's mutant bar was      r76, r77
                      open, and the top's levels check with it.
1.1      ``66e8835``  SIGNOFF PASS at both levels, release runs       r79, r80, r83, r86
                      passed
1.2      ``b950b66``  functional ECO 1, not signed off. The           r81 to r87
                      sign-off command's frozen check fails as a
                      fault of the command.
1.3      ``57b833f``  SIGNOFF PASS at both levels, release runs       r88 to r91
                      passed
1.4      ``eb067f5``  SIGNOFF PASS at both levels at 1.50 GHz,        r92 to r94
                      release runs passed
1.5      ``2ca92bb``  SIGNOFF PASS at both levels at 1.50 GHz,        r95 to r99
                      spare cells; flat hold missed by 7.9 ps
1.6      see 2.7      ECO 2 in metal only                             r97, r100
1.6.1    ``71fc602``  ECO 2 and the flat hold fix in metal only on    r101 to r103
                      release 1.5's base; SIGNOFF PASS at both
                      levels, release runs passed
=======  ===========  ==============================================  ==================

2.1 Release 1.0
---------------

``make signoff`` from a fresh clone of commit ``e56d68d`` (run r76) passed
all 11 of its steps. The slice stayed SIGNOFF OPEN on its mutant bar, with
24 of 30 mutants caught against a bar of 26, and the top stayed open on its
levels check, which waits for the slice. The release runs on the same
build (run r77) failed on those items alone. The twelve commits after it,
from ``5c476e6`` to ``e2911e9``, change only documents, run records, the
routed picture and one line of the CI driver.

2.2 Release 1.1
---------------

Release 1.1 judges the slice with its own testbench instead of the top's,
and corrects the sub-bank's assertion ``a_key_data``, which failed when a
key was lost to a reset (run r78, Hendaye-VBA Design Review, section 5).
Synthesis does not read the assertion, and the netlists and layout equal
those of run r76. ``make signoff`` from a fresh clone of commit ``66e8835``
(run r79) passed all 11 of its steps and gave SIGNOFF PASS at both levels,
with an empty pending list. The release runs on the same build (run r80)
gave SIGNOFF PASS at both levels. Runs r83 and r86 rebuilt the release
from later commits and gave the same figures. The commits after it up to
``06b10b7`` change only documents, run records and recorded figures.

2.3 Release 1.2
---------------

Release 1.2 adds functional ECO 1, which lets the RTL run both testbenches
in four-state simulation from an unknown start. Both benches were run in
four states with every register starting unknown, all twelve runs of each
at sign-off's seeds (run r81). The following table gives the two failures
on release 1.1's RTL and the change that ECO 1 makes for each.

===============  ==========================================  ======================================
Unit             Failure on release 1.1's RTL                Change
===============  ==========================================  ======================================
``vba_xbar``     Every run of the top's bench stalls in      An invalid head has no home. The home
                 frame 0. The crossbar shifts each landing   is selected by the valid bit instead of
                 head's valid bit by its home field, and     shifting it, which is the same function
                 the landing data has no reset, so the       in two states.
                 shift is unknown even for an invalid head.
``vba_subbank``  Run ``reset`` of the slice's bench fails    The assertion requires ``rst_n`` in its
                 the assertion ``a_key_read`` when a         first cycle, as ``a_key_data`` does.
                 one-cycle reset ends.                       Synthesis does not read it.
===============  ==========================================  ======================================

Neither failure affects silicon. Release 1.2 kept ``rtl/`` as release 1.1
had it and applied the two changes as patches to a copy. Release 1.1's
routed netlists were proved equal to the patched RTL, so the ECO changed no
cell or wire, and its layout and every hand-off view but the RTL equal
release 1.1's byte for byte (run r83).

The ECO's own sign-off runs give SIGNOFF OPEN at both levels (runs r82, r83
and r86), and its release runs fail (runs r84 and r87). Every check passes
but the frozen check, which refuses a final layout that equals its start
("frozen.start is the final layout itself"). An ECO without a layout change
gives exactly that, and the change-size goals, which take their figures
from the same check, have none. The top's levels check stays open with the
slice. Version 1.6d of the command refused the start in the same words
(run r85). Release 1.2 is therefore not signed off, and the fault is the
command's. Its patches, configurations and views are built from its own
commit and are no longer on the branch.

2.4 Release 1.3
---------------

Release 1.3 builds from the RTL again, with ECO 1's two changes in
``rtl/``. Run r88 found that the SRAM models' clock pins drew 51 of the
slice's 63 mW of internal power while the macros were enabled in under 10%
of the cycles, and that VSS was worst at the west slices' middles, 12 um
from the nearest fed VSS strap. Each SRAM wrapper now clocks its macro
through a gate of its own enabled by its chip enable, and the top's M9
straps stand 4 um apart for each rail, 0.96 um wide, so that each pad feeds
four straps and a fed strap of either rail lies within 6.7 um of each
slice's middle (run r89). Gates on register banks were built and left out,
since they cost the top's timing and saved about 1.5 mW a slice (run r89).
The slice's floorplan keeps the frozen outline whatever the netlist (run
r90).

``make signoff`` from a fresh clone of commit ``57b833f`` (run r91) passed
all 13 of its steps and gave SIGNOFF PASS at both levels with the power and
drop goals in force, and the release runs on the same build gave SIGNOFF
PASS at both levels. Release 1.1's crossbar and key-read assertion are kept
as two reverse patches of the four-state check, which applies them to a
copy of the RTL and must see the top's bench stall and the slice's reset
run fail.

2.5 Release 1.4
---------------

Release 1.4 is the 1.50 GHz speed grade of the same block, with the same
function, outline, memories, pins, layers and scan. The functional period
is set once, in the constraints' clock file, which both levels' functional
SDCs source, and a period check holds the design descriptions, the sign-off
goals and the slice's port budgets to it. Run r92 took release 1.3 to
666.7 ps with nothing else changed. The flow's repair closed both levels
alone, at +1.9 ps in the slice and with SLVT cells up from 11.1% to 18.5%,
and flat timing failed by 4.5 ps on three record data ports. Its path
classes showed the ray unit's first stage and the band unit's products at
the slice's limit, and the record output registers spread up to 125 um
from their pins. The plan went to a reviewer who saw only the
specification, the interface and the plan (Hendaye-VBA Design Review,
section 7). Run r93 reshaped the ray and band units within their stages
and placed the record output stage beside its pins. Synthesis then missed
the slice's clock by 1 ps instead of 77, since one reshaped unit ended the
synthesis's relaxation of the whole clock, and flat timing rose to +9.6 ps.
No latency changed, and the locked benches pass unchanged with release
1.3's cycle counts.

``make signoff`` from a fresh clone of commit ``eb067f5`` (run r94) passed
all 13 of its steps and gave SIGNOFF PASS at both levels with the release
1.4 goals in force, among them a period of at most 0.6667 ns at each level,
and the release runs on the same build gave SIGNOFF PASS at both levels.
The commits after it add the walker unit bench's directed cases from the
review, the recorded sign-off figures, run records and documents.

2.6 Release 1.5
---------------

Release 1.5 has release 1.4's function at 666.7 ps, with spare cells in
both levels' base layers so that a later fix can be made in metal and vias
alone. The plan (Hendaye-VBA Specification, section 13.1) went to a
reviewer who saw only the specification, the interface and the plans
(Hendaye-VBA Design Review, section 8). Clusters of 18 spares and a tie
cell are placed by script from the registers of each unit's region, after
the placement stage's repair: 89 in the slice (1,602 spares, 1.96% of its
placed cells) and 78 at the top (1,404, 3.99%). Every register of a region
lies within its reach of a cluster, at most 21.5 um away (run r99).

Release 1.4's top left 797 overflowed edges at global route, 680 of them in
and beside the column west of the first record SRAM, because the placer had
drawn the logic of record FIFOs 1 to 3 west of the row. A region for each
column made it far worse, since the global placer then kept the FIFOs' gates
out of the columns. Each FIFO's registers now start global placement firm in
their own SRAM's column, and global routing leaves 3 overflowed edges (runs
r95, r96 and r99).

The first sign-off of release 1.5 (run r98) failed the slice's clock slew
on one leaf of 36 sinks, 81 um tall beside the SRAM row, which the spare
cells had brought together. Sink clusters of at most 40 um mended it.
``make signoff`` from a fresh clone of commit ``692d2c0`` (run r99) gave
SIGNOFF PASS at both levels with release 1.4's goals in force, and passed
13 of its 14 steps. The project's floorplan check counted the top's 156
spare flip-flops as flip-flops without scan. Commit ``2ca92bb`` counts them
apart and fails a spare on a chain, and changes nothing else, so its
layouts are run r99's. That check, run again on run r99's build from
``2ca92bb``, passed at both levels, and ``2ca92bb`` is release 1.5. The
release runs on that build gave SIGNOFF PASS at both levels: the slice's
29 checks with record 16 of 16, and the top's 30 with record 25 of 25 and
goals 7 of 7 (run r99).

The slice's clock fix made its registers about 15 ps later against the
top's own, and flat timing of both levels now misses hold by 7.9 ps on the
top's outputs (``scan_out[4]`` and three ``m_axis_tdata`` bits, 13.6 ps in
all), which flat timing times from the mean clock arrival of both levels.
Both whole sign-off runs, which time the top's ports from the top's own
mean arrival, pass hold. One attempt, a second hold repair of the top's
outputs with their minimum delay lowered by 20 ps, left the worst output at
-7.9 ps and broke flat setup on ``m_axis_tready`` by 8.7 ps, and was
dropped. The miss stands, as section 7 lists.

The top's control survivors 100 and 109 were read. Each inverts the
register ``lane_enable_q`` of one slice, which holds a lane's clock gate
open for one cycle after the lane's enable falls. With it inverted, the
cycle right after the enable falls gets no edge, and an idle lane's gate
opens from its second idle cycle on, in every cycle. The lane's last
update (its frame-start register after a write of register 14 clearing the
recent-key filter, and its idle register) then happens one cycle later,
before any job can reach the lane, since a job opens the gate in both
designs. What a port shows is therefore the same records in the same
order, with the slice's idle and so an end-of-frame record possibly one
cycle later, and an idle lane clocked in every cycle. The survivors are not
equivalent in the cycle or in power, and the locked benches, which check
record contents and order but not the cycle of an end-of-frame record or
the gate's activity, do not see it: a test gap. An assertion that an idle
lane's gated clock stops would catch both. The bench is locked, so no test
was added.

2.7 Release 1.6
---------------

Release 1.6 is ECO 2 on release 1.5 (Hendaye-VBA Specification, section
9.3). The intake refuses a configuration packet whose W is 0 or not a
multiple of 8, or whose H is 0, and handles it as one of wrong length. The
ECO 2 bench (``tests/eco2``, 27 cases) was written first and fails on
release 1.5's RTL in 23 cases, each refused packet being taken as a frame.
No locked case sends such a packet. The change in ``rtl/`` sets the
intake's beat count to 7 after a failing first beat. On the changed RTL
the locked benches, coverage and the mutant bars pass, with the same
survivors.

The layout is release 1.5's, rebuilt from ``rtl/`` with ECO 2's reverse
patch (``eco2/``), and equal to run r99's byte for byte. The ECO stage is a
written patch on that final database (``flow/vba_top/eco2.tcl``): it joins
19 spare cells of the configuration and intake regions, the nearest free
ones of each kind, takes their inputs off the tie nets and routes the
touched nets incrementally, with no cell added, moved, resized or removed
and no power wire changed. Only M2 to M7 and V1 to V6 differ in the GDS.
The first patch left out the intake's reset and failed sign-off's ``equiv``
and ``rtl`` checks on the three count registers (run r97).

``make signoff`` from a fresh clone of commit ``5a435b7`` (run r100) passed
all 17 of its steps. Both whole runs gave SIGNOFF PASS, the top's with the
frozen table's six kept kinds unchanged, 0 cells added, removed, moved or
resized and 56 nets rerouted. The mask comparison found every base layer
and M1 unchanged. The slice's release run gave SIGNOFF PASS (29 checks,
record 16 of 16), and the top's gave SIGNOFF PASS with the frozen
check (31 checks, record 25 of 25, goals 11 of 11).

The ECO took the intake's reset from the reset register's own net, which
also drives ``s_axis_tready``, and the spare inverter's load cost that
port 8 ps: flat setup fell from +5.6 to -2.4 ps. A second form of the
stage takes the reset from the leaf of its buffer tree beside the count
registers and gives +5.6 ps again (run r101, commit ``62744bf``). It has
passed sign-off's ``equiv``, ``rtl``, ``frozen`` and ``structure`` checks
on a copy of run r100's build, but not a whole sign-off run, so it is not
part of release 1.6.

The top's unit benches of the intake and the configuration unit did not
build on release 1.6's RTL, which added the size-valid port, so commit
``5a435b7`` fails CI's top unit step. Commit ``51ef47e`` mends both benches
and changes nothing else.

2.8 Release 1.6.1
-----------------

Release 1.6.1 is ECO 2 on release 1.5's base layers, as release 1.6, with
two changes in its ECO stage. The intake's reset is taken from the leaf of
its buffer tree beside the count registers, so the ECO no longer loads the
net that drives ``s_axis_tready`` (run r101). The outputs that miss hold in
flat timing of release 1.5 get spare cells as delay ahead of their output
buffers.

Flat timing times the top's outputs against the clock pin nearest the mean
arrival of all registers of both levels, an SRAM clock pin in a slice,
which shares only the root of the tree with the top's output registers. The
slices' registers are also clocked later than the top's, by about 22 ps at
the fast corner. The top's own timing picks a register that shares most of
the tree with them, and reads the same outputs 59 ps better (run r102). A
fix chosen from the top's own timing, as in release 1.5's attempt, cannot
see them, so the stage reads each output's flat set-up and hold from flat
timing of release 1.5's top, which the flow now runs first. Each output
that misses hold gets the nearest free spare buffer within 20 um, or the
two inverters of the nearest cluster, where its flat set-up is at least
70 ps. Four trials led to this form (run r102), and the following table
gives its result.

====================  ===========  ========  ==========  =============  ===============
Output                Spare cells  Distance  Cluster     Flat hold, ps  Flat set-up, ps
====================  ===========  ========  ==========  =============  ===============
``scan_out[4]``       BUFx4        18.4 um   xbar_03     -7.9 to +12.1  248.8 to 205.8
``m_axis_tdata[13]``  BUFx4        5.5 um    records_13  -2.7 to +14.7  72.7 to 34.2
``m_axis_tdata[41]``  BUFx4        6.1 um    records_11  -1.7 to +17.0  77.9 to 36.9
``m_axis_tdata[40]``  2 x INVx2    4.8 um    records_13  -1.4 to +10.1  70.2 to 42.7
====================  ===========  ========  ==========  =============  ===============

The spare mix was sized for logic, and this first timing fix showed its
limits (Hendaye-VBA Specification, section 13.1). A spare x1 gate used as
delay cost up to 90 ps of set-up, and the four clusters beside the record
outputs hold one buffer each. Flat hold is met with +0.3 ps, on outputs
that needed no fix, and flat set-up keeps +5.6 ps.

``make signoff`` from a fresh clone of commit ``71fc602`` (run r103) passed
all 17 of its steps. Both whole runs gave SIGNOFF PASS, the top's with the
frozen table's six kept kinds unchanged, 0 cells added, removed, moved or
resized and 68 nets rerouted. The base layers and M1 equal release 1.5's,
and release 1.5's layout was rebuilt byte for byte. The ECO 2 bench passes
27 of 27 on the routed netlists. The release runs on that build gave
SIGNOFF PASS at both levels: the slice's 29 checks with record 16 of 16,
and the top's 31 with the frozen check, record 25 of 25 and goals 11 of
11.

3 Targets of releases 1.5 and 1.6
=================================

Releases 1.5 and 1.6 keep every target of release 1.4. The sign-off
configurations carry the period, power and drop goals, and release 1.6's
top also the change-size goals. The following table gives each target
beside release 1.4's figure.

=====================================  ==============  ==================  ==================  ==================
Target                                 Limit           1.4 (run r94)       1.5 (run r99)       1.6 (run r100)
=====================================  ==============  ==================  ==================  ==================
Functional period, both levels         <= 666.7 ps     666.7 ps            666.7 ps            666.7 ps
Setup and hold slack, slice            >= 0            +14.7 / +13.3 ps    +9.9 / +13.1 ps     +9.9 / +13.1 ps
Setup and hold slack, top              >= 0            +20.7 / +8.3 ps     +19.3 / +7.0 ps     +19.3 / +7.0 ps
Flat setup and hold, both levels       >= 0            +9.6 / +8.5 ps      +5.6 / **-7.9** ps  **-2.4** / **-7.9**
                                                                                               ps
Clock skew across both levels          <= 120 ps       50.1 ps             65.5 ps             65.5 ps
SLVT share of cells, slice / top       <= 35%          16.7% / 9.1%        16.8% / 11.4%       16.8% / 11.4%
Slice power, own bench workload        <= 90.0 mW      84.07 mW            85.69 mW            85.69 mW
Top power, all levels, workload run    <= 400.0 mW     372.96 mW           379.68 mW           379.68 mW
Top static drop, VDD / VSS             <= 1.70%        0.98% / 1.02%       1.11% / 1.04%       1.11% / 1.04%
Slice static drop, VDD / VSS           within 1.0%     0.46% / 0.55%       0.36% / 0.36%       0.36% / 0.36%
Throughput, pixels per lane per        >= 1,500        1,535               1,535               1,535
1,000 cycles
Blocks walked per 1,000 bands          >= 2,000        2,229               2,229               2,229
Coverage, lines, slice / top           >= 90%          99.32% / 99.49%     99.32% / 99.49%     99.32% / 99.49%
Mutants, slice / top                   85% of 30       28 / 27             28 / 27             28 / 27
Global route overflow, top             <= 79 edges     797                 3                   3 (base)
Spare cells, slice / top               >= 1%           none                1.96% / 3.99%       1.96% / 3.99%
Cells added, removed, moved, resized   0               -                   -                   0, 0, 0, 0
Nets rerouted by ECO 2                 reported        -                   -                   56
=====================================  ==============  ==================  ==================  ==================

The spare cells cost the slice 447 um2 of cell area (11,255 to 11,702
um2, 4.0%), 1.62 mW and 4.8 ps of sign-off setup slack, and the top 230
um2 (4.5%), 6.7 mW of all levels' power, mostly the four slices', and 1.4
ps. Part of the slack change is the slice's clock fix rather than the
spares. Flat hold and, in release 1.6, flat setup are missed (section 7).
Release 1.6.1 (run r103) gives every figure of release 1.6 to within
0.01 mW and 0.1 ps, except flat timing, +5.6 ps of setup and +0.3 ps of
hold, and 68 nets rerouted, so it meets every target of the table.

3.1 Targets of release 1.4
--------------------------

Release 1.4 keeps every bar of release 1.3 at the shorter period, with
power goals that allow for it. The sign-off configurations carry the period,
power and drop goals. The following table gives each target beside release
1.3's figure.

=====================================  ====================  =================  =================
Target                                 Limit                 1.3 (run r91)      1.4 (run r94)
=====================================  ====================  =================  =================
Functional period, both levels         <= 666.7 ps           740.7 ps           666.7 ps
Setup and hold slack, slice            >= 0                  +17.3 / +12.1 ps   +14.7 / +13.3 ps
Setup and hold slack, top              >= 0                  +50.5 / +9.2 ps    +20.7 / +8.3 ps
Flat setup and hold, both levels       >= 0                  +11.9 / +10.0 ps   +9.6 / +8.5 ps
Clock skew across both levels          <= 120 ps             45.0 ps            50.1 ps
SLVT share of cells, slice / top       <= 35%                11.1% / 4.4%       16.7% / 9.1%
Slice power, own bench workload        <= 90.0 mW            79.88 mW           84.07 mW
Top power, all levels, workload run    <= 400.0 mW           354.2 mW           372.96 mW
Top static drop, VDD / VSS             <= 1.70%              0.93% / 0.97%      0.98% / 1.02%
Slice static drop, VDD / VSS           within 1.0%           0.43% / 0.41%      0.46% / 0.55%
Throughput, pixels per lane per        >= 1,500              1,535              1,535
1,000 cycles
Blocks walked per 1,000 bands          >= 2,000              2,229              2,229
Coverage, lines, slice / top           >= 90%                99.32% / 99.49%    99.32% / 99.49%
Mutants, slice / top                   85% of 30             28 / 27            28 / 27
=====================================  ====================  =================  =================

3.2 Targets of release 1.3
--------------------------

The targets of release 1.3 keep every bar of release 1.1 and tighten the
power of both levels and the top's static drop. The sign-off
configurations carry the power and drop goals. The following table gives
each target beside release 1.1's figure.

=====================================  ====================  ==============================  =================
Target                                 Limit                 Release 1.1 (run r79)           1.3 (run r91)
=====================================  ====================  ==============================  =================
Slice power, own bench workload        <= 122.0 mW           129.05 mW                       79.88 mW
Top power, all levels, workload run    <= 540.0 mW           567.9 mW                        354.2 mW
Top static drop, each rail             <= 1.70%              1.61% VDD, 1.89% VSS            0.93%, 0.97%
Slice static drop, each rail           within 1.0%           0.40% VDD, 0.40% VSS            0.43%, 0.41%
Setup and hold slack, both levels      >= 0                  slice +22.3 / +13.2 ps, top     slice +17.3 /
                                                             +57.0 / +9.6 ps                 +12.1 ps, top
                                                                                             +50.5 / +9.2 ps
Clock skew across both levels          <= 120 ps             48.6 ps (slow corner)           45.0 ps
SLVT share of cells                    <= 35%                10.0% slice, 5.1% top           11.1%, 4.4%
Throughput, pixels per lane per        >= 1,500              1,535                           1,535
1,000 cycles
Blocks walked per 1,000 bands          >= 2,000              2,229                           2,229
Coverage, lines and branches           >= 90%                slice 99.32% / 99.23%, top      99.32% / 99.23%,
                                                             99.49% / 99.40%                 99.49% / 99.26%
=====================================  ====================  ==============================  =================

4 Figures of release 1.1
========================

Setup is taken at the slow corner (SS, 0.63 V, 100 C) and hold at the fast
corner, with 5% derates and the specification's uncertainties. Figures on
paths through the SRAMs rest on their typical-only timing views and are
estimates, and so are power and drop, since the SRAM models carry no power.
The following table gives the figures of run r79, which runs r83 and r86
repeated.

=====================================  =======================  =========================  ===========================
Figure                                 Limit                    Slice                      Top
=====================================  =======================  =========================  ===========================
Setup slack, func 740.7 ps             >= 0                     +22.3 ps                   +57.0 ps
Hold slack, fast corner                >= 0                     +13.2 ps                   +9.6 ps
Flat setup and hold, both levels       >= 0                                                +16.0 ps, +9.7 ps
Clock skew across both levels          <= 120 ps                                           48.6 ps (SS), 37.9 ps (FF)
Scan shift mode, 100 MHz               >= 0                     +6,697 ps                  +6,615 ps
Port skew at port registers            within the budget        6.6 ps                     9.7 ps
SLVT share of cells                    <= 35%                   10.0%                      5.1%
Static drop at the bumps               1.0% and 2.0%, 3% in     0.40% VDD, 0.40% VSS       1.61% VDD, 1.89% VSS
                                       all
Power, workload run                    estimate                 129.05 mW (slice bench)    567.9 mW (all levels)
Outline                                about 1.3:1              235.56 x 167.50 um         511.87 x 391.50 um
Slice utilization                      63% at the start         67.9% routed
DRC, LVS                               clean                    clean                      clean
Throughput, pixels per lane per        >= 1,500                                            1,535
1,000 cycles
Blocks walked per 1,000 bands          >= 2,000                                            2,229
Bench on netlists                      every run and start      24 of 24                   24 of 24
Coverage, lines and branches           90%                      99.32% / 99.23%            99.49% / 99.40%
Mutants, all and in control            85% of 30, 70% of 20     27 of 30, 19 of 20         27 of 30, 18 of 20
Equivalence with the RTL               proved                   pass                       pass
Logic cells, placed in brackets        62,496 and 23,367        62,305 (72,704)            23,350 (33,621)
                                       planned
Global route overflow                  none, or its reason      6 tracks                   799 tracks
=====================================  =======================  =========================  ===========================

``LANES`` is 1, which brings the slice nearest its planned size (run r01).
The planned cell counts are those of the specification's size derivation.
Global routing ends with 6 tracks over the adjusted capacity in the slice
and 799 at the top, all within the 25% margin that the layer adjustment
holds back, with no edge short of tracks. Detailed routing ends with no
violation at either level (runs r74 to r79). Both benches pass every run in
four states from an unknown start on ECO 1's RTL and on the routed
netlists, which are release 1.1's (run r83).

5 Outline
=========

The outline follows from the slices' 63% starting utilization and the
1.3:1 shape (run r60). The following table gives its sizes.

===================================  ==========  ==========  ============
Item                                 Width       Height      Area
===================================  ==========  ==========  ============
Die, ``vba_top``                     511.87 um   391.50 um   200,396 um²
Slice, ``vba_slice``, each of four   235.56 um   167.50 um   39,455 um²
Slice core                           233.4 um    165.2 um    38,565 um²
===================================  ==========  ==========  ============

The slices stand R0 on the west and MY on the east, on a 48.6 um band along
the south edge and right of a 28.08 um strip on the west edge. The channels
between them are 11.55 um between the columns and 6.58 um between the rows.

6 Closed
========

The following items are closed for release 1.4 (run r94), as they were
for releases 1.1 and 1.3.

- Specification, interface, design review and integration notes, agreeing
  with the layout as built. The interface states the slice's own ports
  fully enough to verify the slice from them (Hendaye-VBA Interface,
  section 12).
- Python reference model and the Murphi models of the sub-bank's protocol
  and pipeline. ``make model`` passes both (4.1 million and 0.42 million
  states) on the Murphi files of commit ``e56d68d``. The specification says
  what they leave out, which is frame changes and the scrub.
- RTL of every unit at full size, with the plan review's fixes designed in.
- The top-level testbench, twelve runs in about 4 s, passing on the RTL and
  on the synthesized and final netlists from random and all-ones starts.
  Its collide run checks the interface's bound on one lane's lead at a
  sub-bank.
- The slice's own testbench, which stands in for the top at the slice's
  ports with twelve runs from the reference model's slice cases. It is the
  slice's bench at sign-off and in CI (Hendaye-VBA testbench, section 9).
- Constraints for both levels and both modes, and both levels through
  synthesis, floorplan, scan, clock tree, routing, post-route repair and
  GDS.
- The top's grid and its drop at the SoC's bump feed points, within both
  levels' shares and within the 1.70% goal at the top, with both rails
  fed alike (runs r89, r91 and r94).
- Power of both levels within release 1.4's goals, 84.07 mW in the slice
  and 372.96 mW at the top (run r94), with the SRAM clock gates that run r88
  chose.
- Timing of both levels at 1.50 GHz, each level alone and flat across both,
  in both modes, with one slice abstract in all four placements (run r94).
  The path classes of runs r92 and r93 give each unit's margin.
- Flat timing across both levels with extracted parasitics, skew across the
  levels, scan shift through all 16 chains and the four-state reset check.
- Hand-off views of both levels, checked against the layout they came from
  (``make check-handoff``).
- Four-state runs of both benches from an unknown start, which fail on
  release 1.1's crossbar and sub-bank as expected and pass on ``rtl/`` and
  on the routed netlists (runs r81 and r91, Hendaye-VBA Design Review,
  section 6).

7 Open
======

The following items are open or not checked, each with its reason.

- Release 1.2 is not signed off, because the command's frozen check refuses
  an unchanged layout (runs r82 to r87). It stays as it is.
- The locked testbench leaves three survivors of the slice's draw (9, 23,
  and 99 in control logic) and six of the top's (6, 9 and 28, with 98, 100
  and 109 in control logic) in runs r94 and r99, and on release 1.6's RTL.
  Both levels meet their bars with them. Survivor 6 keeps a lane's clock
  gate open and 28 loads the sub-bank's decision stage in more cycles, and
  neither changes what a port shows. Survivors 100 and 109 are a test gap
  in the cycle of an end-of-frame record and in an idle lane's clock
  (section 2.6). A slice unit bench in new files (``tb_lane_gate.sv``)
  now requires every idle lane's gated clock to stop, and fails on a copy
  of the slice with ``lane_enable_q`` inverted, in every CI run. The
  sign-off mutant run uses the locked testbench, so its count is
  unchanged. The slice's 9, 23 and 99 are those of release 1.1's draw
  (Hendaye-VBA testbench, sections 7 and 9.6).
- The top's survivor 9 is equivalent, by reading alone. It inverts bit 0 of
  the constant HASH_P3 in the hash of a lane's recent-key filter, which
  uses only the home field, bits [31:28] of the hash. The mutated product
  is uz * (HASH_P3 - 1) = hz - uz, modulo 2^32, which differs from hz in
  bits [31:28] only if bits [27:0] of hz are below uz. Over all 4,096
  values of uz none is, so no key's home field changes. The same hash in a
  sub-bank, which uses bits [27:12], is not affected by this mutant.
- Power is judged on the SRAM models, which carry only their clock pins'
  energy, 2.69 pJ a cycle, and on the specification's assumed 5 and 3 mW a
  macro. The SRAM clock gates save that energy in idle cycles, 48.8 mW a
  slice. A real macro's idle clock energy is lower, so part of that saving
  belongs to the model (runs r88 and r89).
- Of run r88's fixes, gates on register banks, smaller clock tree buffers,
  drive-strength recovery and a return of SLVT cells to slower flavours were
  not made. The bank gates were built and cost the top 1.3 ps of set-up
  for about 1.5 mW a slice. The others were predicted at 0.5 mW or less a
  slice, against a risk to timing (runs r88 and r89). The slice's SLVT
  share rose from 10.0% to 11.1%, and its cell leakage from 0.109 to
  0.119 mW (run r91).
- The SRAMs have typical-only timing views, no power and no layout, so
  paths through them, power and drop are estimates, and DRC and LVS treat
  them as black boxes.
- The four-state runs read the benches' verdicts and the design's
  assertions, not unknown values inside the design that no output shows.
  The gate-level runs use RVT cell models for every threshold voltage, with
  no timing.
- The drop is judged at one phase of the bump lattices, which the SoC must
  keep (Hendaye-VBA Integration Notes, section 7). The analysis draws each
  slice's current from the middle of its M6 pins. VSS keeps 0.68% of margin
  against the 1.70% goal at the top, and 0.98% against the 2.0% share
  (run r94). A drop run of the top without a sign-off run
  of the slice beside it takes the slices at 0 W and reads far too low (run
  r74).
- The throughput margin is small, 1,535 against 1,500 pixels per lane per
  1,000 cycles (run r94).
- Flat timing of both levels misses hold by 7.9 ps on the top's outputs
  (``scan_out[4]`` and three ``m_axis_tdata`` bits, 13.6 ps in all) in
  releases 1.5 and 1.6 (run r99). Release 1.6.1 mends it in metal with
  five spare cells (section 2.8), and release 1.5's base keeps it. The
  slices' registers are clocked 13 to 47 ps after the top's at the slow
  corner, slices 0 and 1 the most, and the base's post-route stage only
  delays a slice that comes early (run r102). Balancing them would change
  the base layers and take the same time from the outputs' flat set-up.
- Flat timing reads no LEF, so the port budgets' mean counts the SRAMs'
  clock pins, and its reference pin is one of them. Sign-off's own port
  timing leaves macros out (run r102).
- The timing margin at 1.50 GHz is small: +5.6 ps of setup and +0.3 ps of
  hold in flat timing (run r103), and +9.9 ps of setup in the slice's
  sign-off run.
- Spare cells: registers outside the named regions have no reach of their
  own. The spare check measures them: none at the top, and five in the
  slice (its reset and lane enable registers) at most 13.4 um from a
  cluster. A three-gate fix at the full reach meets timing at between 6.4%
  (the slice's port registers) and 91.7% of a region's registers
  (Hendaye-VBA Specification, section 13.1). A used spare flip-flop would
  be a register on no scan chain. The ECO flow has been used for ECO 2,
  which uses no flip-flop, and for release 1.6.1's hold fix, which showed
  that the mix has no cell made for a hold fix (run r102).
- The slice's port registers lost their margin in release 1.5 (median 51.7
  to 19.6 ps) to hold buffers on 313 of their 336 input paths, after the
  slice's tree deepened with the spare clusters (run r104). Whether the
  spares deepen the tree without the 40 um sink clusters, and how much the
  count of those buffers varies from build to build, was not checked.
- The ECO 2 bench checks record contents and order at the ports, not the
  frame counter, the slice registers or cycle counts. Its key sets come
  from the reference model.
- The upper slices' wires cross the lower slices on M7 unbuffered, with the
  slices' outputs sized for 36 fF. Repeaters in the central channel
  overflowed global routing and were dropped.
- The six-cycle key path is asserted inside the RTL, not by the top-level
  bench, which cannot see inside the design. The slice's bench checks the
  lane's latency at the slice's pins (18 cycles) but not the end of a scrub
  or a clear, and it holds the scan ports at 0.
- The slice's rtl comparison in sign-off rests some compare points on
  random cycles rather than a proof, as its report notes: 1,625 of 39,483
  in run r94, among them the band unit's partial-product registers,
  against 1,465 of 38,457 in run r91.
- The DRC deck runs on the windows that the sign-off command draws, 82 of
  the slice's 408 and 416 of the top's 2,080 (runs r91 and r94).
- The own floorplan check's windows, aspect 1.2 to 1.4 and placed
  utilization 62% to 75%, are project choices, not the specification's.

8 Continuous integration
========================

``make ci`` runs every check of a landing side by side within 15 cores and
ends with a line ``N passed, N failed``. It runs the sign-off command's
function checks and mutants at both levels, the project's own tests, both
levels through routing with early and layout sign-off runs, the floorplan
checks, the feed points, the hand-off views and their check, equivalence of
the routed netlists to the RTL, the SLVT share, the scan shift simulation,
and the four-state benches on the RTL and on the routed netlists.
``CI_DRY=1 make ci`` checks the schedule without the tools, and
``CI_STEPS="..."`` runs a subset. The driver stops at the start, saying so,
when less than 30 GiB is free where ``build/`` lies (``CI_DISK_FLOOR_GB``).

With ECO 1's steps, a run of ``.ci/run`` from a fresh clone of commit
``a773644`` with an empty HOME (run r85) passed all 26 steps in 21 minutes
on 15 cores. The CI of release 1.3 drops ECO 1's two steps and adds the
four-state benches on the routed netlists, 25 steps in all. A run from a
fresh clone of commit ``e3efe96`` with an empty HOME passed all 25 steps in
30 minutes on 8 cores, beside a sign-off run of the top that shared the
machine, with at most 24 GiB of memory in use. A run from a fresh clone
of commit ``5ed31c2`` with the machine to itself passed all 25 steps in 17
minutes on 15 cores, with at most 27 GiB of memory in use (run r91).

Release 1.4 keeps the 25 steps, and the walker step also runs the unit
bench's directed cases. A run from a fresh clone of commit ``ddd3f0f`` with
an empty HOME and the machine to itself passed all 25 steps in 20 minutes
(1,175 s) on 15 cores, with at most 27 GiB of memory in use. The slice's
layout sign-off is the longest step, at 975 s
(``runs/excerpts/ci_ddd3f0f.txt``).

Release 1.6 adds four steps: the spare check of both levels, the ECO 2
bench on ``rtl/`` and on the routed netlists, and the mask comparison of
release 1.5's and 1.6's top GDS, 29 steps in all. Its top flow builds
release 1.5's netlist and layout and makes the ECO on them, and its
equivalence step proves the ECO's routed top against ``rtl/``. A run from
a fresh clone of commit ``51ef47e`` with an empty HOME passed all 29 steps
in 24 minutes (1,452 s) on 15 cores, beside a release run of the top, with
at most 35 GiB of memory in use on the machine
(``runs/excerpts/ci_51ef47e.txt``).

Release 1.6.1 keeps the 29 steps. Its top flow also runs flat timing of
release 1.5's top, and the slice unit step also runs the lane gate bench,
on the slice and on its copy with ``lane_enable_q`` inverted. A run from a
fresh clone of commit ``57ef564`` with an empty HOME passed all 29 steps
in 23 minutes (1,401 s) on 15 cores, beside a release run of the top
(``runs/excerpts/ci_57ef564.txt``). Its memory was not measured. A run from
a fresh clone of commit ``55fa940`` with an empty HOME, on a newly set-up
machine that it had to itself, passed all 29 steps in 40 minutes (2,416 s)
on 15 cores, with at most 23 GiB of memory in use. Its steps ended later
than in the run of ``57ef564``: the top's flow took 568 s against about
360 s, and the slice's layout sign-off 2,050 s against about 1,100 s
(``runs/excerpts/ci_55fa940.txt``). The cause of the difference was not
looked into.
