=====================================================================
Run r90: first make signoff of release 1.3, and the outline it lost
=====================================================================

1 Result
========

``make signoff`` ran from a fresh clone of commit ``f109f60``, at 10 jobs,
in 54 minutes. A first start with a bare environment had stopped at once in
synthesis, which reads the flow's ``FLOW_HOME`` from the environment, and
the run was started again with the machine's environment. All 13 steps
passed, and the whole sign-off runs gave
SIGNOFF PASS at both levels with the goals of release 1.3 in force. The
lines below are from the driver's summary and the two reports.

::

    SIGNOFF PASS vba_slice: 28 passed
    SIGNOFF PASS vba_top: 29 passed
    goals  1535 (at least 1500), 2229 (at least 2000),
           2.0026e+05 (at least 2.002e+05), 355.59 (at most 540),
           0.97414 (at most 1.7)
    ir     0.93914 % (at most 2), 6.57 mV at u_slice_3 (392.97, 305.84)
           0.97414 % (at most 2), 6.82 mV at u_slice_2 (145.854, 305.872)
    13 passed, 0 failed

The slice drew 80.23 mW and the top 355.59 mW. Flat timing gave +15.5 ps
of set-up and +8.1 ps of hold, and the skew across both levels was
37.9 ps.

2 The outline
=============

The hand-off check gave the top's GDS as 511.866 x 391.230 um, against
391.500 um in every earlier release. The slice's die had come out
235.559 x 167.286 um against 167.495 um. The slice's floorplan hook
derived the core's height from the synthesized area at 63% utilization,
and the SRAM gates removed 616 cells of the netlist, so the core lost
0.21 um and the top, which stacks the slices, 0.27 um. The die areas stayed
inside the specification's outline bars (39,406 and 200,257 um²), so the
goals passed, but the outline had been fixed at RTL freeze.

The hook now keeps the core at the frozen size and sets the utilization
from the synthesized area (commit ``10003f6``). Scratch builds showed that
the die's height follows the unsnapped core height, so the hook gives
165.335 um, which yields the frozen 235.559 x 167.494 um slice and the
511.866 x 391.500 um top.

=========================  ================  ==============  ==============
Figure                     Release 1.1       r90             Fixed hook
=========================  ================  ==============  ==============
Slice die (um)             235.56 x 167.50   235.56 x 167.29 235.56 x 167.49
Top die (um)               511.87 x 391.50   511.87 x 391.23 511.87 x 391.50
Slice setup / hold (flow)  +22.3 / +13.2     +15.5 / +14.0   +14.9 / +12.5
Top setup / hold (flow)    +57.0 / +9.6      +53.7 / +8.1    +35.9 / +10.0
Flat setup / hold          +16.0 / +9.7      +15.5 / +8.1    +11.9 / +10.0
=========================  ================  ==============  ==============

The release figures come from run r91, on the fixed outline. The release
runs were not made on the build of this run.

A run of ``.ci/run`` from a fresh clone of ``f109f60`` with an empty HOME
ran beside this run on 8 cores and passed 25 of 25 steps in 33 minutes, at
most 26 GiB of memory in use. It shared the machine, so its time is not
the CI's.
