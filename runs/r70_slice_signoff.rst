===============================================
Run r70: whole sign-off run of the final slice
===============================================

The sign-off command ran every check on the slice as built by run r55 (core
225.0 x 171.4 um, before the outline change of run r60), with 6 cores, in
about 25 minutes. It was the first whole run at this level.

The verdict was FAIL, with one failed and one open item. Every other check
passed, among them the bench on both netlists from random and all-ones starts
(gatesim, 24 of 24), power, static IR drop, DRC, LVS, equivalence and the
RTL comparison.

::

    FAIL  mutants      fail all: 80 % (at least 85), 24 of 30 caught   [open]
    ERROR record       runs/signoff.csv has no row for vba_slice
    SIGNOFF FAIL vba_slice (not signed off): 26 passed; failed: record;
        open: mutants; not applicable: frozen, antenna, rebuilt, levels,
        goals, faults

The mutant shortfall is on the pending list with each survivor's reason. The
record check needs a run with ``--record`` whose figures are then committed;
that run was made on the reshaped slice of run r60 (run r71), since its
figures are the ones that later runs must match.

The following table gives the main figures of the run.

==========================  =====================
Figure                      Value
==========================  =====================
Setup slack, func SS        +24.7 ps
Hold slack, func FF         +13.4 ps
Setup slack, shift SS       +6,677.9 ps
Clock latency / skew        232.0 / 14.9 ps
Port skew                   8.8 ps
Power (workload, TT)        129.8 mW (110.9 mW of it the SRAMs' assumed power)
Static IR drop              0.40% (2.79 mV), limit 1.0%
DRC markers beyond stock    0 (33,390 stock)
Router violations           0
Synthesized cells           62,496
Placed cells                72,988
Mutants                     24 of 30 (80%), 18 of 20 in control logic (90%)
==========================  =====================

The SRAM timing views are typical only, so paths through them are estimates,
and the SRAMs have no layout in the GDS, so DRC and LVS treat them as black
boxes.
