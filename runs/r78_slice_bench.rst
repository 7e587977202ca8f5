==============================================================
Run r78: the slice's own bench at its ports
==============================================================

1 Result
========

The slice's sign-off function checks were run on the working tree of
commit ``66e8835``, which gives ``vba_slice`` a bench of its own in place of
the top's: ``signoff run signoff/vba_slice.toml --only
lock,design,bench,coverage,mutants -j 12``. Every check passed. The lines
below are from its report.

::

    PASS  bench        15 of 15 items passed, 25 s
    PASS  coverage     3 of 3 items passed, 26 s
    PASS  mutants      2 of 2 items passed, 114 s
          all     90 % (at least 85), 27 of 30 caught (1 set aside)
          control 95 % (at least 70), 19 of 20 caught
          note: survivor 9 (all): ... u_hash.hx[18] inverted in 'hx ^ hy'
          note: survivor 12 (all): ... gen_lane[0].u_gate.scan_en inverted
          note: survivor 23 (all): ... gen_subbank[3].u_subbank.x_scrub stuck at 0
          note: survivor 99 (control): ... 'if (c_match) begin' stuck at 1
    figures: bench_cycles=15647

The following table compares the slice's function figures with those of
the top's bench in run r76.

=========================  ======================  ======================
Figure                     r76 (top's bench)       r78 (slice's bench)
=========================  ======================  ======================
Mutants, all               24 of 30                27 of 30
Mutants, control           18 of 20                19 of 20
Lines                      99.32%                  99.32%
Branches                   99.23%                  99.23%
Bench time, simulation     about 4 s               2.3 s
Workload cycles            16,001                  15,647
=========================  ======================  ======================

2 Cause and change
==================

The top's bench could not reach the slice's survivors, because the top
hides the slice's ports. The new bench writes the slice's registers itself,
offers keys to the sub-banks in cycles of its choosing and watches
``idle``. Four survivors of r76 are caught: 26 by a run of 32,769 writes of
register 14, 6 and 104 by rounds of allocations offered in one cycle, whose
order the interface now states at the slice's ports (section 12.4), and 5
by the rule that every key credit is home before ``idle`` rises (section
12.3). The four that survive change nothing at the ports (tb/README.rst,
section 9.6).

Its first version failed the latency, packets and reset runs. The documents
gave the lane's latency from its own job input (17 cycles) as the slice's,
which is 18 at the pin, and an RTL assertion of the sub-bank took a key lost
to a reset for a key in flight. Commit ``3b9a3ef`` corrected the documents
and the assertion, which synthesis does not read (design review, S1 and S2).

3 Not run here
==============

Gate-level simulation, power and every layout check were left to the
whole runs of r79. The power check alone, run with this bench's workload
on the layout of r76, read 129.05 mW for the slice against 129.2 mW from
the top's bench. The generator regenerated every case of both benches
byte for byte.
