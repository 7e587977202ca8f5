=====================================================================
Run r93: fixes F1 to F3 at 666.7 ps, the first attempt
=====================================================================

1 Source
========

Run r93 laid out both levels to GDS from the working tree that became
commit ``eb067f5``: run r92's design with the band and ray changes (F2,
F3) and the record output region (F1), at 8 threads in a build of its own,
followed by the top's flat timing. The same report step wrote the path
classes. The slice's and the top's benches were run on the RTL with
``--only lock,design,bench``, and both passed 15 of 15 items, with the
same cycle counts as release 1.3 (1,535 pixels per lane per 1,000 cycles,
2,229 blocks per 1,000 bands, first record at cycle 38).

2 Cause found on the way
========================

Synthesis of r92's slice estimated a miss of 77 ps, and every class in the
slice sat near it. With the ray unit's first stage reshaped, synthesis of
r93's slice misses by 1 ps. The first synthesis was held back by a few far
misses in the ray unit, which made the synthesis relax the whole clock,
so that the beat unit, the sub-banks and the hash were built for a slower
clock too. The layout's repair then had to buy that time back with SLVT
cells. One reshaped unit therefore gained across all classes.

=============================  ===========  ===========
Slice synthesis                r92          r93
=============================  ===========  ===========
Estimated miss at 666.7 ps     77 ps        1 ps
Worst path                     ray stage 1  hash to is_bucket
Cells                          60,786       66,076
Registers                      12,256       12,598
Area (um2)                     23,891.0     24,422.3
SLVT share                     16.9%        19.9%
=============================  ===========  ===========

3 Figures
=========

Set-up slack at the slow corner and hold slack at the fast corner, in ps,
from each stage's report.

==================================  ===============  ===============
Figure                              r92              r93
==================================  ===============  ===============
Slice, final (flow)                 +1.9 / +11.4     +9.6 / +13.7
Slice SLVT share (final)            18.5%            16.7%
Slice cells, cell area (um2)        72,558, 10,696   77,915, 11,255
Top, global route                   -17.6 / +8.4     -3.3 / +7.7
Top, final (flow)                   +3.2 / +8.9      +10.1 / +8.5
Top SLVT share (final)              7.6%             9.1%
Flat, both levels                   -4.5 / +8.9      +9.6 / +8.5
Top global route overflow (edges)   552              797
Top router violations               0                0
==================================  ===============  ===============

The top's global route fails only two intake port endpoints by 3.3 ps,
which the post-route repair closes. Its overflow grew to 797 edges, 576 of
them on M6 (release 1.3 had 79), and the detailed router still ends with
no violation.

4 Classes, before and after
===========================

Worst slack of each class in the final slice, in ps.

=====================================  ======  ======  ==========
Class                                  r92     r93     Depth r93
=====================================  ======  ======  ==========
band unit                              +1.9    +9.6    18
lane filter                            +2.6    +16.9   18
ray unit                               +4.2    +9.6    16
input ports to port registers          +5.8    +14.0   4
beat unit                              +6.5    +10.8   21
DDA stepping                           +6.8    +13.2   20
key hash to sub-bank                   +8.4    +12.5   19
sub-bank to pool and SRAM              +12.8   +36.0   14
bucket loop                            +15.3   +30.2   16
record FIFOs and credits               +20.6   +33.4   15
port registers to output ports         +22.6   +13.3   2
=====================================  ======  ======  ==========

The slice has 1,072 endpoints within 40 ps of failing, against 1,653. At
the top the record ports leave the worst classes: their worst path is an
input (``m_axis_tready``) at +34.3 ps in the top's own run, and no record
port is among the ten worst paths of flat timing, all of which are slice
paths at +9.6 ps (band stage 2 and ray stage 2). The buffer registers sit
3.4 ps after the mean of all clock pins.

5 Not checked here
==================

Power, drop, equivalence, coverage, mutants and the other sign-off checks
were not run on this build; ``make signoff`` of ``eb067f5`` (run r94)
runs them.
