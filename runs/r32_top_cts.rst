==================================================
Runs r32 to r34: the top's clock tree and scan ends
==================================================

The placement of run r31 was taken through the clock tree. The tree is
balanced against the slices' insertion delay from their timing views, the
SRAM clock pins are held out of it and hung on twins of the nearest leaf
buffers afterwards, and the constraints are read again once it stands, so
that port budgets count from the registers' mean arrival.

1 First tree (r32)
==================

The tree reached the slices' clock pins at 260 to 268 ps and the top's
registers at about 550 ps, since a slice adds 272 to 315 ps inside. In the
layout flow, which leaves scan enable free so that shift paths get hold
repair, the worst path then ran from ``scan_en`` into the slices.

::

    u_slice_3/scan_en (vba_slice)         724.65 1091.05 -366.40 (VIOLATED)
    u_slice_3/scan_in[3] (vba_slice)     1053.24 1077.78  -24.55 (VIOLATED)

Sign-off holds ``scan_en`` at 0 in func and times it at 10 ns in shift, so
the first path does not exist there, but repair spent its effort on it. The
flow's constraints now leave set-up from ``scan_en`` untimed when scan
enable is free, which sign-off never reads.

2 Scan inputs (r33)
===================

With that path gone, the scan inputs of the upper east slice still missed by
up to 28 ps. A scan input's budget counts from the top registers' mean
arrival, but the slice's clock pin is reached about 300 ps earlier, so the
port-to-slice path lost that much once the tree stood. The chain order
of run r32 (slice chain first, then the top segment) put exactly this path at
the start of every chain.

Each chain now starts with one top flip-flop, the one of its segment nearest
its ``scan_in`` pin, and then enters the slice, so that both port paths end
at top flip-flops and the path into the slice runs between registers.

3 Results (r34)
===============

Run r34 placed the top again with this order and built the tree. The table
gives the stage reports, timed as sign-off reads the constraints.

==========  ===========  ============  ==========  ========  ==========
Run         Stage        WNS (ps)      TNS (ps)    Hold (ps) Cells
==========  ===========  ============  ==========  ========  ==========
r32         tree         -81.1         -149.7      +6.7      30,016
r33         tree         -82.5         -158.7      +6.7      29,856
r34         placement    +58.6         0.0         -4.8      29,347
r34         tree         -56.7         -56.7       +7.6      30,081
==========  ===========  ============  ==========  ========  ==========

After r34 the worst register path has +35.7 ps. The one failing end is the
reset input's bound, set_max_delay of one period with -ignore_clock_latency:
its input delay of 30% is counted from the mean arrival, which the timer
keeps in the launch, so the check reads 222 ps plus about 500 ps of tree
against 714 ps. No layout closes it; the constraint is left open.

The tree's own report gave latencies of 230 to 513 ps and a slew of 375 ps
at the upper slices' clock pins, which their 183 um wire across the lower
slice carries with no buffer. Neither was judged against sign-off here.
