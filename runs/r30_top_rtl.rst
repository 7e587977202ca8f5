=================================================================
Run r30: top-level RTL restructured at the placed paths' causes
=================================================================

The first placement of the top gave a setup WNS of -734.8 ps and a TNS of
-89.7 ns at the slow corner, with ideal clocks. The failing endpoints fell
into five groups, read from that placement.

::

    u_dispatch.job_data    148 ends   -734.8 ps
    u_dispatch.job_valid     1 end    -660.0 ps
    scan_out                 8 ends   -228.0 ps
    u_xbar.kin_data         79 ends   -155.1 ps
    u_intake.out_beat      100 ends   -124.9 ps
    u_xbar.queue_data       71 ends   -115.1 ps
    u_intake.read1_side      2 ends    -74.6 ps
    u_config.product_high    6 ends    -49.9 ps
    u_config.cfg_data        2 ends    -42.9 ps

1 Causes
========

The job registers loaded only when their slice was chosen, so one enable
drove 150 multiplexers in each slice's job register, and the placer pulled
those registers toward the far slice pins. The worst path left the lane
choice at 200 ps and then passed 46 buffers to reach them.

The crossbar's landing queues were shift registers, so the grant of every
arbiter decided both the shift and the write index of 160 data bits per
lane, and the crossbar registers loaded under the grant as well. That path
had 18 logic levels and two buffers.

The intake's head register shifted on ``pop``, which comes late from the
parser and the dispatch, and the same signal chose the write slot. The
SRAM side bits were read through one 256-way multiplexer in a single cycle.

The camera multiplier added 33 bits in one cycle as a ripple of majority
cells, and each slice's configuration register took the broadcast
multiplexer's output directly.

2 Changes
=========

The RTL was changed as follows. The function and the port lists of both
levels are unchanged.

=================  ===========================================================
Unit               Change
=================  ===========================================================
``vba_dispatch``   A stage register between the holding register and the job
                   registers; neither loads under an enable, since job_valid
                   qualifies the data. The credit test is a register of its
                   own, so depth_ready starts from a flip-flop.
``vba_xbar``       Landing queues as rings that write the landing key at the
                   write pointer whenever it is valid; only pointers and
                   counts follow the grants. Sub-bank credit tests are
                   registers. Round robin by a mask register. Crossbar data
                   registers load every cycle.
``vba_intake``     Staging and head buffers of three entries used as rings,
                   so beats are written without waiting for pop. Side bits
                   read in two steps of 16 ways. ``expected`` is registered.
                   Fill and ready are formed for both outcomes of pop.
``vba_config``     The multiplier's sum split at bit 16 with a carry select.
                   A stage register between the broadcast multiplexer and
                   the slices' configuration registers; frame_start leaves
                   with the write of register 14.
=================  ===========================================================

The uncontended key path is unchanged: lane output register, landing
register, crossbar register, slice input register. The job path gains one
cycle. The job credit loop is then about seven cycles, against at least
eight cycles for a lane to walk one beat, so the two job entries of a lane
still cover it. A two-cycle multiplier step was tried first and dropped: it
lengthened each configuration by 246 cycles and took the bench's throughput
from 1,538 to 1,406 pixels per thousand cycles, under the goal of 1,500.

3 Results
=========

The top was synthesized again and placed with the final slice views. The
unit benches and the top-level bench runs passed (10 of 10).

====================  ==========  ============  ==========  ========  ===========
Placement             WNS (ps)    TNS (ps)      Hold (ps)   Cells     Cell area
====================  ==========  ============  ==========  ========  ===========
first placement       -734.8      -89,684.8     -5.7        30,492    4,645 um2
r30                   -241.4      -971.7        -6.1        29,570    4,763 um2
====================  ==========  ============  ==========  ========  ===========

The bench's throughput went from 1,538 to 1,535 pixels per thousand cycles.
Of the 20 endpoints left, 12 were the upper west slice's job and key ports
and 8 the crossbar's queue of that slice's lane. Their cells had been placed
in the strip, beside the channel between the slices, which run r31 takes up.
