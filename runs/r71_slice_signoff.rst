===================================================
Run r71: whole sign-off run of the reshaped slice
===================================================

The sign-off command ran every check on the slice as built after run r60
(core 233.4 x 165.2 um), with 6 cores and ``--record``, in about 27 minutes.
The verdict is OPEN: every check passed or had nothing to judge, except the
mutant bar, which stands on the pending list. The run wrote the figures that
later runs are held to into ``signoff.csv``.

::

    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  mutants      fail all: 80 % (at least 85), 24 of 30 caught   [open]
    N/A   record       21 figures were written to runs/signoff.csv
    SIGNOFF OPEN vba_slice (not signed off): 26 passed; open: mutants

The following table compares the main figures with those of run r70, on the
slice before the outline change.

==========================  =================  =================
Figure                      r70 (225.0 um)     r71 (233.4 um)
==========================  =================  =================
Setup slack, func SS        +24.7 ps           +15.8 ps
Hold slack, func FF         +13.4 ps           +13.2 ps
Setup slack, shift SS       +6,677.9 ps        +6,696.7 ps
Clock latency / skew        232.0 / 14.9 ps    225.9 / 20.8 ps
Port skew                   8.8 ps             8.5 ps
Power (workload, TT)        129.8 mW           129.3 mW
Static IR drop              0.40%              0.54% (3.77 mV)
DRC markers beyond stock    0                  0
Router violations           0                  0
Placed cells                72,988             72,984
Wire length                 553,790 um         565,106 um
==========================  =================  =================

The drop is against the slice's share of 1.0%, with the SRAMs' assumed power
of 5 mW per 256x128 and 3 mW per 256x64 (110.9 mW of the 129.3 mW). Paths
through the SRAMs rest on their typical-only timing views and are estimates.
