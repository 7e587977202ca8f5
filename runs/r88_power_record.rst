=====================================================================
Run r88: where the power and the static drop go, release 1.2's build
=====================================================================

1 Source
========

The tables below are read from the whole sign-off runs of release 1.2 in
the build of run r86 (a fresh clone of ``2a0a7f5``), whose layouts are
release 1.1's cell for cell. Power is the command's, at its typical power
corner, on each level's own bench workload at the signed-off period. The
SRAM constants of the specification (5 mW per 256x128 and 3 mW per 256x64)
are added to each macro, and each slice counts at the top with the power
of its own run. ``scripts/power_breakdown.py`` made every table from
``report.json``, ``power/instances.tsv``, ``activity/activity.tcl`` was read
for the SRAM enables, and ``ir/NET.voltage.csv`` for the drop. Nothing was
changed for this record.

2 Power by class
================

The command's figures by class are as follows (mW).

=========================  ========  ========
Class                      Slice     Top
=========================  ========  ========
power_mw                   129.05    567.94
internal_power_mw          63.31     29.87
switching_power_mw         5.83      4.20
leakage_power_mw           1.91      0.68
clock_power_mw             4.57      4.92
sequential_power_mw        10.05     9.49
combinational_power_mw     3.58      1.46
macro_power_mw             110.85    552.07
=========================  ========  ========

At the top, 516.2 mW of the macro class is the four slices at 129.05 mW
each, and 35.9 mW are its own five SRAMs.

3 Largest consumers
===================

The slice's power by kind of cell is given in the following table (mW).
The SRAM row holds the 58 mW of constants.

============================  ======  ========  =========  =======  =======
Kind                          Cells   Internal  Switching  Leakage  Total
============================  ======  ========  =========  =======  =======
SRAM macros                   14      50.90     0.14       1.81     110.85
flip-flops                    12,256  9.81      0.22       0.02     10.05
clock buffers                 356     1.42      3.14       0.00     4.56
other logic                   48,024  0.90      0.97       0.06     1.93
repeaters and repair buffers  6,948   0.23      1.31       0.03     1.57
hold buffers                  4,721   0.03      0.02       0.00     0.05
port buffers                  393     0.01      0.02       0.00     0.03
clock gates                   6       0.01      0.00       0.00     0.01
============================  ======  ========  =========  =======  =======

The top's own cells are given in the same form (mW).

============================  ======  ========  =========  =======  =======
Kind                          Cells   Internal  Switching  Leakage  Total
============================  ======  ========  =========  =======  =======
SRAM macros                   5       18.19     0.04       0.64     35.87
flip-flops                    7,009   9.35      0.14       0.00     9.49
clock buffers                 342     1.87      3.05       0.00     4.92
repeaters and repair buffers  5,546   0.21      0.65       0.01     0.87
other logic                   16,084  0.18      0.29       0.01     0.49
hold buffers                  4,448   0.07      0.02       0.00     0.08
port buffers                  188     0.01      0.01       0.00     0.02
clock gates                   4       0.00      0.00       0.00     0.00
============================  ======  ========  =========  =======  =======

By module, the slice's four sub-banks take 100.4 mW (their twelve SRAMs
included), the pool's two SRAMs 13.5 mW, the lane 5.6 mW and the clock
tree 4.6 mW. Synthesis flattens the rest of the slice (4.4 mW in 140,917
cells with fill). At the top, the record FIFOs take 28.0 mW, the intake
11.6 mW, the clock tree 4.9 mW and the crossbar 2.7 mW.

Each SRAM model charges 1.345 pJ on each edge of its clock pin whatever
its chip enable, 3.63 mW at 1.35 GHz, and its clock pin runs on the free
clock. That is 50.9 mW of the slice's 63.3 mW of internal power, and
18.2 mW at the top. The workload enables the macros in few cycles, as the
following table of the enables' duty gives.

==========================  =====  ==========
Macro                       Count  ce_in duty
==========================  =====  ==========
Slice bucket, way pair a    4      3.6-3.8%
Slice bucket, way pair b    4      2.7-2.8%
Slice filter                4      8.4-9.2%
Slice pool                  2      1.7%
Top intake FIFO             1      37.9%
Top record FIFO             4      0.06-0.18%
==========================  =====  ==========

Of the slice's 10.05 mW of flip-flops, the largest banks with a load
enable are the sub-banks' queue keys (1,152 flops, 0.50 mW) and row
registers (1,024, 0.44 mW), and the lane's recent-key filter (288, 0.42 mW)
and job entry (300, 0.41 mW). The lane, each sub-bank and the record path
are already behind clock gates.

The clock trees use 256 BUFx12f leaves in the slice (3.37 mW with their
nets) and 218 BUFx8 leaves at the top (3.33 mW). Of the slice tree's
4.56 mW, 3.14 mW is the switching of its nets into 12,256 clock pins, and
1.42 mW the buffers' internal power.

Leakage at the power corner is 1.91 mW in the slice, of which the SRAMs
take 1.81 mW. The cells leak 0.109 mW: SLVT 0.084 mW in 13,775 cells, LVT
0.018 mW in 27,412 and RVT 0.007 mW in 111,903.

4 Static drop of the top
========================

The worst points of each rail are given in the following table. The
analysis draws each slice's current from the middle of each of its M6
pins, so a slice's worst point lies at that middle.

============  ========  ========  =================
Where         VDD       VSS       Point (um)
============  ========  ========  =================
u_slice_2     0.89%     1.89%     (145.9, 305.9)
u_slice_0     0.86%     1.80%     (145.9, 131.8)
u_slice_3     1.61%     1.53%     (393.0, 305.8)
u_slice_1     1.58%     1.45%     (393.0, 131.8)
own cells     1.12%     1.22%     (414.5, 46.0)
============  ========  ========  =================

The top's feed points are given in the following table. A row is the
lattice row of pads nearest the die's edge.

====  ======  =============  =========  =========
Rail  Points  Strap columns  South row  North row
====  ======  =============  =========  =========
VDD   1,300   26             130        130
VSS   1,175   25             50         125
====  ======  =============  =========  =========

The VSS pads of the west edge and of the south edge reach half over the
die. The west column feeds one strap, and the south row two points a
strap, so VSS has one strap column and 75 points fewer. The north edge is
fed by a full VDD row at y = 380 um and a full VSS row at y = 360 um. The
issue's count of 100 VSS points in the south row and 75 in the north was
not reproduced: the generated table gives 50 and 125.

The counts do not make VSS the worst rail. The worst points are the middles
of the west slices, at x = 145.9 um. The VDD pads of column x = 140 um
feed the M9 strap at x = 146 um right above them, while the nearest fed VSS
straps lie 12 um away (x = 158 um, under the pads of column x = 160 um). The
VSS current of a west slice therefore runs 12 um along the 1.6 um M8
straps to reach them. At the east slices (x = 393.0 um) the VSS pads of
column x = 400 um lie nearer than the VDD pads, and the rails are near
equal. Run r74 measured the layers' shares at a slice's middle: with M8's
resistance set near zero the drop fell from 15.5 to 9.6 mV, with M9's to
13.4 mV, and with the pins' to 5.4 mV.

5 Fixes and their predicted gains
=================================

The fixes below are chosen from the tables above. Figures are predictions
from this build, to be judged by the runs that follow.

=====================================  ==============================  ===========
Fix                                    Predicted gain                  Decision
=====================================  ==============================  ===========
P1 SRAM clock gates on chip enable     48.5 mW a slice, 16.8 mW of     made
                                       the top's own, 211 mW at the
                                       top in all
P2 gates on large register banks       at most 2 to 3 mW a slice       where clean
P3 smaller clock tree buffers          at most 0.5 mW a slice          judged
                                       (buffers' internal power)       after P1
P4 drive strength and hold buffers     hold buffers 0.05 mW, repair    not made
                                       buffers 1.6 mW in all
P5 SLVT back to LVT or RVT             at most 0.08 mW a slice         not made
G1 drop from P1                        slice current x 0.62: VSS       made with
                                       13.2 to about 8.2 mV (1.17%),   P1
                                       VDD 11.3 to 7.0 mV (1.00%)
G2 M9 straps feeding nearer the        shorter M8 run for the rail     built and
   slices' middles                     whose pads lie off a slice's    judged
                                       middle                          at the top
=====================================  ==============================  ===========

P1 saves each macro's clock energy in the cycles without an access. At
the duties above that is 48.5 mW of the slice's 129.05 mW, and 211 mW of
the top's 567.9 mW, so both power targets would be met by P1 alone. The
sign-off power runs count gated clocks, since the workload gives the
activity of every clock pin. The saving rests on the SRAM model's figure
for its clock pin, which is typical-only and charges the same energy with
and without an access. A real macro's idle clock energy is lower, so part
of this gain belongs to the model.

P3 to P5 are small against P1 by these tables. The flip-flops' 10 mW is
mostly their clock pins, which gating reaches and sizing does not, and the
cells' leakage is below 0.1% of the slice's power at the power corner.

M8 is at its widest: at 1.6 um an M8 strap needs 1.0 um to the next one,
and the slices' pin rows leave 1.088 um. G2 therefore works on M9, where
the rails' straps stand 2.4 um apart.
