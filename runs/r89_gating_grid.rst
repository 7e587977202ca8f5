=====================================================================
Run r89: SRAM clock gates, register-bank gates and the top's M9 phase
=====================================================================

1 Result
========

The fixes of run r88 were built and judged in scratch worktrees, each with
a build folder of its own, before any of them was committed. The SRAM
clock gates (P1) cut the slice from 129.05 to 80.23 mW and the top from
567.9 to 355.9 mW, both as predicted. Gates on the sub-banks' register banks
(P2) were built and then left out. The top's M9 straps at 4 um a rail (G2)
brought the worse rail from 1.17% to 0.97% at the gated power, with the two
rails within 0.04% of each other. Release 1.3 takes P1 and G2.

2 SRAM clock gates
==================

Each SRAM wrapper clocks its macro through a ``vba_clock_gate`` enabled by
its chip enable, with ``scan_en`` on the test enable. The flows place each
gate beside its macro's clock pin before the tree is built, in place of the
slice's SRAM clock buffers and the top's twin leaf buffers, and stop when an
SRAM has no gate of its own. A slice built from the gated wrappers alone
gave the following figures in ``signoff run --only power,ir,timing``.

======================  =============  ==============
Figure                  Release 1.1    Gated SRAMs
======================  =============  ==============
power_mw                129.05         80.23
internal_power_mw       63.31          14.87
macro_power_mw          110.85         62.16
clock_power_mw          4.57           4.44
sequential_power_mw     10.05          10.07
Slice drop, worse rail  0.40%          0.43%
Setup / hold            +22.3 / +13.2  +20.2 / +13.7 ps
======================  =============  ==============

The macros' internal power fell from 50.90 to 2.34 mW, which matches the
enables' duty in run r88 (48.5 mW predicted, 48.8 mW saved). The top, with
each slice at 80.235 mW, gave 355.9 mW (211 mW predicted, 212.0 mW
saved). The slice's drop rose by 0.03%, to 3.04 mV at a clock tree buffer
in the south of the slice.

3 Register-bank gates
=====================

Gates were added on the sub-bank's queue entries, its decision stage and
its chain capture, and on each entry of the slice's record FIFOs: 56 more
gates per slice. Synthesis then gave 53,425 cells against 62,510, since the
banks' hold multiplexers went. The benches, coverage and mutant bars passed
at both levels on that RTL. The layout of both levels gave the following.

=====================  ===============  ==================
Figure                 SRAM gates only  With bank gates
=====================  ===============  ==================
Slice setup / hold     +15.5 / +14.0    +1.3 / +14.2 ps
Top setup              +53.7 ps         -1.3 ps
Flat setup (slow)      +15.5 ps         -2.2 ps
Skew across levels     37.9 ps          49.4 ps
Slice core height      165.0 um         159.6 um
=====================  ===============  ==================

The flow sizes the slice's core by utilization, so the smaller netlist
shrank the outline that the specification fixes. The gates' enables also
meet their set-up at a clock that reaches the gate early. The gain was
estimated from the banks' duty at about 1.5 mW a slice, and the queue
entries' gates saved nothing, since every key bypasses the queue in the
workload. The bank gates were therefore left out of release 1.3. A mutant
of one queue gate's clock pin survived the slice's bench, since an entry
that loads half a cycle early with the same data is invisible at zero
delay. That survivor left with the gates.

4 The top's M9 straps
=====================

Run r88 found VSS worst at the west slices' middles, 12 um from the nearest
fed VSS strap, while a VDD strap lay right above them. The straps were
placed by the lateral run from each slice's middle to the nearest strap of
each rail that a pad feeds, with the bump lattices as they are and a strap
wholly under its pad. Two layouts were built and analysed with the gated
slices at 80.235 mW (``[power.macro_mw]`` in a scratch configuration, since
a partial run of the slice does not give the top its power).

==============================  =============  =============
M9 straps                       Release 1.1    Release 1.3
==============================  =============  =============
Width                           1.6 um         0.96 um
Pitch per rail                  8 um           4 um
Phase                           VDD 2, VSS 6   VSS 0.52, VDD 2.4
Fed straps a pad                2              4
Feed points VDD / VSS           1,300 / 1,175  2,600 / 2,303
Longest run to a fed strap      12.2 um        6.7 um
Drop, VDD                       1.01%          0.94%
Drop, VSS                       1.17%          0.97%
==============================  =============  =============

Straps under 1 um wide need 0.5 um of space in the technology LEF, against
1.0 um for the 1.6 um straps, so the narrower straps fit twice as many
under each pad. A third layout, with 1.6 um straps at 8 um but shifted so
that each rail's longest run was 8.9 um, would not build: pdngen needs the
second rail in the first half of the pitch. M8 stays at 1.6 um, its widest
at the pin rows' 1.088 um gap.

5 Not judged here
=================

These runs were partial. Whole sign-off runs of both levels, flat timing,
the hand-off views and the release runs follow in run r90, from a fresh
clone. The clock trees' smaller buffers (P3) were not tried: the trees cost
4.44 mW in the gated slice, of which the buffers' internal power is
1.53 mW, against a risk to the slice latency that the top balances to.
