=========================================================
Run r50: slice SRAM clocks and output drive
=========================================================

Flat timing of the final databases of ``r11`` and ``r39`` gave a clock skew
of 142.8 ps across both levels at the slow corner, against the
specification's 120 ps. Inside each slice the SRAM clock pins came up to
82 ps after the slice's own registers. Sign-off's electrical check of the top
failed on slew at two nets that slice outputs drive. This run rebuilt the
slice from synthesis to its final database, GDS and timing views with fixes
for both.

1 SRAM clocks
=============

The tree was built without the SRAM clock pins, and each SRAM was then hung
on a twin of the nearest leaf buffer, fed from that leaf's input net. The
slice alone, timed with its extracted wires at the slow corner, showed the
following latencies from its clock pin.

::

    clkbuf_leaf_7_clk/Y      n=20  in=233.0  mean=285.5
    clkbuf_leaf_25_clk/Y     n=18  in=198.3  mean=235.7
    sram_clock_buffer_13/Y   SRAM:u_pool_sram_1.u_macro  in=236.3  316.8
    sram_clock_buffer_11/Y   SRAM:gen_subbank[3].u_filter.u_macro  in=217.2  289.2

The nearest leaves lay on one branch along the SRAM row, and the twins stood
38 to 127 um from them. Their wires and inputs loaded the leaves' input nets,
so that branch's own 89 registers came out at about 285 ps against a mean of
245 ps, and the twins, each driving a 25 fF pin, added another 20 to 30 ps.

Each SRAM clock pin now gets a buffer of its own beside it before the tree is
built, so the tree builder takes it as an ordinary sink with the buffer and
the pin behind it, and balances it with the registers. The twins after the
tree are gone.

2 Output drive
==============

The two slew misses at the top were on ``u_slice_3/scan_out[1]`` (34.6 fF of
extracted load, 293 ps at the pin) and ``u_slice_2/kin_credit[0]`` (20.9 fF,
339 ps). Inside the slice ``kin_credit[0]`` was driven by an ``INVx1``, and
every output driver had been sized for the 4 fF load of the slice's
constraints. An upper slice's
output wire crosses the lower slice and the channel on M7 into the band,
about 200 um, which the platform's M7 estimate prices at 29.4 fF. The longest
routed ones were 196 um with 23 fF, and the scan net above held 34.6 fF. The
constraints of both modes now load every output with 36 fF and limit its
slew to 250 ps, which leaves 70 ps for the wire itself, and the sign-off
configuration's port load follows at 36 fF. Repair then drove all 113
outputs with SLVT cells of at least ``BUFx3`` or ``INVx3`` strength.

3 Results
=========

The table compares the clock latencies of the slice alone, from its clock
pin, at the slow corner with extracted wires.

=====================  ================  ================  ===============
Slice                  Registers (ps)    SRAM pins (ps)    Spread (ps)
=====================  ================  ================  ===============
before (r11)           234.9 to 289      275.0 to 316.8    81.9
r50                    243.9 to 263.4    243.9 to 258.6    19.5
=====================  ================  ================  ===============

The stage figures of the final slice were as follows.

=====================  ============  ============  ==========  ===========
Final slice            Setup (ps)    Hold (ps)     Cells       Cell area
=====================  ============  ============  ==========  ===========
before (r11)           +16.2         +13.2         73,018      10,695 um2
r50                    0.0           +13.5         70,444      10,480 um2
=====================  ============  ============  ==========  ===========

The setup figure of r50 is the repair's own margin. Its worst paths were
the job inputs into their port registers. The slice was synthesized again
for this run, since its constraints changed.

4 Rebuilt on changed sources
============================

While the top was being balanced (runs ``r51`` to ``r55``), the slice's RTL
changed twice in the working tree (the pool arbiter, the slice's top module
and assertions), and make built the slice again each time with the same
flow. The slice of ``r55`` is the one that the final top, flat timing and
sign-off use.

=====================  ============  ============  ==========  ===========
Final slice            Setup (ps)    Hold (ps)     Cells       Spread (ps)
=====================  ============  ============  ==========  ===========
r55                    +21.6         +13.8         72,988      20.4
=====================  ============  ============  ==========  ===========

Its registers and SRAM pins lie at 239.3 to 259.7 ps, and the SRAM pins at
240.8 to 259.7 ps. Sign-off's timing group passed all eight checks on it
(setup +24.7 ps, hold +13.4 ps at FF, clock skew 14.9 ps, latency 232 ps).
Its port slew and load checks passed with the new load.

5 Not checked
=============

The slice's layout, logic and deck groups were not run on this database.
The share of SLVT cells is 15.1% (11.4% in r50). Where the rise comes from
was not traced.
