=====================================================================
Run r92: release 1.3 at 666.7 ps, the timing record before any fix
=====================================================================

1 Source
========

Run r92 is release 1.3's RTL and flow with only the functional period
changed, from 740.7 ps to 666.7 ps (commits ``a0bf440`` and ``8b7c0a2``,
which move the period into the one clock file and change nothing else of
the design, the floorplan or the flow). Both levels were synthesized and
laid out to GDS at 8 threads in a build of their own, and the top's flat
timing was run on both routed netlists. The path classes come from the
report step of each stage (``scripts/path_dump.tcl``: the worst set-up path
to each endpoint within 40 ps of failing, at the slow corner) and were
grouped by ``scripts/path_classes.py``. A sign-off run of the slice with
``--only slack,electrical,sdc`` was made on the routed slice. The top's
sign-off timing was not run on this build; flat timing stands for it.

2 Figures
=========

Set-up slack at the slow corner and hold slack at the fast corner, in ps,
as each stage's report gives them, beside release 1.3 (run r91) at 740.7 ps.

==============================  ===============  ===============
Figure                          r91, 740.7 ps    r92, 666.7 ps
==============================  ===============  ===============
Slice, placement                --               +3.6 / -0.9
Slice, routed (flow)            +14.9 / +12.5    +1.9 / +3.9
Slice, final (flow)             --               +1.9 / +11.4
Slice, sign-off slack check     +17.3 / +12.1    +6.7 / +8.7
Slice SLVT share                11.1%            18.5%
Slice cells (no taps or fill)   71,568           72,558
Top, placement                  --               +29.7 / -4.2
Top, clock tree                 --               +12.4 / +5.4
Top, global route               --               -17.6 / +8.4
Top, final (flow)               +35.9 / +10.0    +3.2 / +8.9
Top SLVT share                  4.4%             7.6%
Flat, both levels               +11.9 / +10.0    **-4.5** / +8.9
Flat, slice-to-top boundary     --               +47.7
==============================  ===============  ===============

The flat run fails on three endpoints (TNS -9.9 ps), all record data ports
(``m_axis_tdata[54]``, ``[1]`` and ``[62]``). Every other endpoint of both
levels meets 666.7 ps, but with little margin: the slice's routed layout
has 1,653 endpoints within 40 ps of failing, and its slack is +6.7 ps at
sign-off against the 4 to 6 ps that flat timing takes from a slice's
inside. The SLVT share rose from 11.1% to 18.5%: the flow's repair bought
the 74 ps with threshold voltage, not with structure.

The earlier estimate of a 60 ps deficit in the slice took r91's slack less
74 ps. It does not hold, because synthesis sizes every path to the clock it is
given and the layout's repair then closes the rest. The synthesis estimate
at 666.7 ps, before any layout, misses by 77 ps, and its worst paths are the
classes below: the ray unit's stage 1 (-77 ps), the beat unit's stage 3
(-77 ps), a sub-bank's chain state into the pool's write data (-75 ps) and
the key hash into a sub-bank's queue (-74 ps).

3 Classes
=========

3.1 Slice, final layout
-----------------------

Depth counts the cells of the class's worst path (the median over its
endpoints in brackets). The Vt mix counts every cell on the class's paths.
The last two columns split the worst path: clock-to-output (for an input
port, its input delay), cells and wires; and the capture clock's arrival
less the launch clock's, with the reconvergence pessimism given back
(negative costs slack).

=====================================  ====  ======  =====  =======  ========  ============  =======
Class                                  Fail  < 40    Worst  Depth    SLVT/L/R  Q/cells/wire  Clock
=====================================  ====  ======  =====  =======  ========  ============  =======
band unit (f x D products)             0     100     +1.9   21 (18)  63/27/11  55/547/3      -10
lane filter (hash of the home field)   0     4       +2.6   21 (20)  69/26/5   57/557/4      0
ray unit (d x dir slices, near/far)    0     416     +4.2   17 (17)  57/36/8   57/537/10     -18
input ports to port registers          0     198     +5.8   4 (3)    6/4/90    742/91/0      +212
beat unit (direction, mu x dir)        0     184     +6.5   18 (18)  67/26/8   80/518/3      -9
DDA stepping                           0     37      +6.8   18 (18)  62/33/4   96/510/4      -10
key hash to sub-bank (kin_data_q to    0     427     +8.4   21 (21)  84/10/7   55/524/6      -23
is_bucket and the queue)
sub-bank to pool and SRAM              0     53      +12.8  11 (13)  43/39/18  240/314/7     -42
bucket loop (read, compare, lock)      0     117     +15.3  11 (17)  50/35/15  101/488/8     -15
record FIFOs and credits               0     47      +20.6  14 (14)  58/29/14  67/482/12     -38
port registers to output ports         0     70      +22.6  2 (2)    92/8/0    74/116/4      -28
=====================================  ====  ======  =====  =======  ========  ============  =======

No SRAM clock-gate enable lies within 40 ps. The global-route view of the
slice gives the same table within 0.4 ps.

3.2 Top, global route and final layout
--------------------------------------

==========================  ==============  ==============  ============================
Class                       Global route    Final           Worst path at global route
==========================  ==============  ==============  ============================
record ports                **-17.6** (5)   +17.5           buffer_data to m_axis_tdata,
                                                            5 cells, 45 ps of wire
dispatch                    +3.0            +32.6           stage_job to job_data
configuration               +5.7            +3.2            width_word to dispatch row
records unit                +9.6            +34.3           FIFO count to buffer_data
crossbar                    +10.2           +9.1            read_entry to from_queue
intake ports                +13.8           +7.8            ready_q to s_axis_tready
intake unit                 +25.9           +36.5           height_word to frame_error
top into slice inputs       +37.2           over 40         xbar kin_valid to a slice pin
==========================  ==============  ==============  ============================

Failing endpoint counts are in brackets. The upper slices' M7 crossings do
not appear: the worst slice-to-top path in flat timing
(``u_slice_2/band_drop`` to ``u_records.band_landed``) has +47.7 ps, and
the worst top-to-slice path +37.2 ps at global route.

3.3 Flat timing
---------------

The three failing endpoints share one path shape: a record buffer register
(``u_records.buffer_data``), three slew repeaters, the output multiplexer
that picks the head (one OAI22) and a port buffer, 206 ps of cells and
wire after 63 ps of clock-to-output. Two causes add up:

- The buffer registers lie 35 to 125 um west of the record pins along the
  die's south-east corner (x from 385 to 478 um, the pins at 511.8 um), so
  their 64 wires need repeaters.
- Their launch clock, with the late derate, arrives at 513.4 ps, against
  444.3 ps with the early derate at the register that stands for the mean
  arrival (``u_intake.side_mem[0][1]``), from which the 330 ps output
  budget counts. Most of these 69 ps is the 5% derate on each side of a
  tree of about 470 ps, which the budget's derivation already counts. The
  buffer registers themselves sit at the mean of all 56,094 clock pins of
  both levels (2.3 ps after it, in the flat arrivals at the slow corner).
  In the top's own run the reference is a register of the top alone, and
  the same path has +17.5 ps there.

4 Plan
======

Each fix goes to the class whose cause it removes. Gains are predictions,
to be judged at global route and in the final flat run.

====  =========================================  ==========================================  ===============
Fix   Class and cause                            Change                                      Predicted gain
====  =========================================  ==========================================  ===============
F1    record ports: output stage spread 35 to    The records' output stage (the two buffer   +40 to +60 ps
      125 um from its pins; repeaters            entries, their last bits and the head       on the record
                                                 multiplexer) is placed in a region at the   ports, flat
                                                 east edge beside the record pins.
F2    band unit stage 2: a 9 x 15 product in     Stage 2 forms each f x D as two partial     stage 2: about
      one cycle, 21 cells deep                   products, by f[8:4] and by f[3:0]; the      -5 cells, +30
                                                 look-ahead register adds the four partial   to +60 ps;
                                                 products of a pair into the difference      stage 3: two
                                                 (carry-save in front of its subtract).      more adder
                                                                                             levels
F3    ray unit stage 1: d x dir by 6/5/5-bit     Depth is cut into four 4-bit slices, so     stage 1: two
      slices, 17 cells; stage 2: five terms      each product has four rows, not six; stage  adder levels
                                                 1 also forms o x 2^16 - mu x dir and        less, +25 to
                                                 o x 2^16 + mu x dir, so stage 2 adds the    +40 ps; stage
                                                 four products to one base (five terms, as   2 unchanged
                                                 now).
F4    lane filter, beat, DDA, hash to sub-bank,  No structural change in this attempt: each  --
      bucket loop                                lies within 10 ps of the band and ray
                                                 classes and closes by sizing. The hash to
                                                 the sub-bank loses 23 ps to the clock,
                                                 recorded here.
F5    Vt and sizing                              The flow's repair as it is, within the 35%  SLVT share
                                                 cap, reported at each level.                below r92's
                                                                                             18.5%
====  =========================================  ==========================================  ===============

None of the fixes adds a stage, moves a register across a port or changes a
latency: F2 and F3 change what the existing registers of stage 2 (band) and
stage 1 (ray) hold, and the outputs of both units keep their values cycle
for cycle. The six-cycle bound from a lane's register to its sub-bank's
filter read, the 18-cycle lane latency and the bench cycle counts stay as
they are. The slice's clock tree keeps its 30 ps skew bound; no useful
skew is planned.

5 Review
========

The plan of section 4, with the specification and the interface, went to
one reviewer who had seen nothing else. Its findings and their disposition
are in the design review, under release 1.4.
