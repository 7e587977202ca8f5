===================================
Hendaye-VBA Interface
===================================

1 Overview
==========

Hendaye-VBA takes depth images and their camera configuration on a 128-bit
AXI4-Stream slave (``s_axis``) and sends block records on a 64-bit
AXI4-Stream master (``m_axis``). The top level, ``vba_top``, holds four
instances of the hardened partition ``vba_slice``, which connect to the top
through credit-controlled ports. Every port at both levels is timed on the
one clock, ``clk``. Every port except ``scan_en`` is registered inside its
level. ``s_axis_tready`` and ``m_axis_tvalid`` are gated with the reset of
the unit behind them, while the valid and credit outputs between the levels
are reset registers without a gate (section 10).

The formats in sections 3 and 4 and the registers in section 6 are those of
the Hendaye-VBA Specification, sections 3 and 8, repeated here so that the
ports can be verified from this document. They change only together.

2 Top-level ports
=================

The top-level ports are as follows. Budgets are input or output delays in
``func``. In ``shift`` every port other than ``rst_n`` has 30% of the 10 ns
period, and ``rst_n`` is held high by case analysis. Inputs are driven by
BUFx4_ASAP7_75t_R. Intake and scan outputs load 4 fF and record outputs
10 fF.

================  =====  ===  =====  ===========  ===================  =====
Port              Width  Dir  Clock  Reset value  Budget (func)        Edge
================  =====  ===  =====  ===========  ===================  =====
clk               1      in   n/a    n/a          666.7 ps period      south
rst_n             1      in   async  n/a          see below            south
s_axis_tdata      128    in   clk    n/a          in 300 ps            west
s_axis_tvalid     1      in   clk    n/a          in 300 ps            west
s_axis_tlast      1      in   clk    n/a          in 300 ps            west
s_axis_tuser      1      in   clk    n/a          in 300 ps            west
s_axis_tready     1      out  clk    0            out 300 ps           west
m_axis_tdata      64     out  clk    not reset    out 330 ps           east
m_axis_tvalid     1      out  clk    0            out 330 ps           east
m_axis_tlast      1      out  clk    0            out 330 ps           east
m_axis_tready     1      in   clk    n/a          in 330 ps            east
scan_en           1      in   n/a    n/a          case analysis        south
scan_in           16     in   clk    n/a          in 222.3 ps           south
scan_out          16     out  clk    chain        out 222.3 ps          south
================  =====  ===  =====  ===========  ===================  =====

``rst_n`` is asynchronous and drives only the first stage of a two-stage
synchronizer. It has no input delay. Its path is bounded by a set_max_delay
of one period (666.7 ps) from the pin with clock latency ignored, and its hold is not
timed. ``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``. "Not
reset" means that the value is unknown after reset and is qualified by the
valid output. A scan output shows the inverted output (QN) of the last
flip-flop of its chain through a port buffer.

Every stream input enters a flip-flop before any logic.
``s_axis_tvalid`` is captured as it arrives and ``m_axis_tready`` is
registered before any use. ``s_axis_tready`` is a flip-flop output gated
with the intake's reset. ``m_axis_tdata``, ``m_axis_tlast`` and
``m_axis_tvalid`` come from a two-entry output buffer through a 2:1
multiplexer whose select is formed from registers only, and
``m_axis_tvalid`` is gated with the record unit's reset. No stream input
reaches a stream output without a flip-flop between them.

3 Intake stream
===============

3.1 Handshake
-------------

A beat is taken in a cycle with ``s_axis_tvalid`` and ``s_axis_tready`` both
high. The stream has no byte qualifiers, and every beat is full.
``s_axis_tready`` is low while the intake is in reset and while the intake
FIFO (256 beats) is full. While beats pass through the FIFO's SRAM the
intake takes about 0.5 beats per cycle, and while the FIFO is empty it takes
one per cycle through its bypass. The workload needs 0.1875 beats per cycle
at L = 1. ``s_axis_tready`` does not wait for the table clear that follows
reset.
Back-pressure on ``m_axis`` reaches the intake through the credits of both
levels and never loses a beat or a record.

3.2 Packets
-----------

A packet whose first beat has ``s_axis_tuser`` = 1 is a configuration packet.
Any other packet is a depth packet. ``s_axis_tuser`` is read on the first beat
of a packet only. A packet ends with the beat that has ``s_axis_tlast`` = 1.

A configuration packet has exactly five beats, which carry twenty 32-bit
words. Word i is in beat i div 4, bits [32(i mod 4)+31 : 32(i mod 4)]. The
words are as follows.

=====  ==========  ====================================================
Word   Bits        Field
=====  ==========  ====================================================
0      [15:0]      frame number (reported in records only)
0      [16]        clear: empty the whole map before this frame
1      [10:0]      image width W in pixels, a multiple of 8, 8 to 2040
1      [26:16]     image height H in rows, 1 to 2047
2      [15:0]      truncation distance mu, in depth units
3      [15:0]      fx, unsigned Q12.4 pixels
3      [31:16]     fy, unsigned Q12.4 pixels
4      [15:0]      cx, unsigned Q12.4 pixels
4      [31:16]     cy, unsigned Q12.4 pixels
5-13   [31:0]      Rs[c][j] at word 5 + 3c + j, signed, 2^-32 block per
                   depth unit
14-16  [31:0]      o[c] at word 14 + c, signed Q15.16 blocks
17-19  [31:0]      reserved, written as 0 and ignored
=====  ==========  ====================================================

Unused bits are written as 0 and ignored.

Up to release 1.5, W and H are not checked against their ranges, and
records for values outside them are not specified. From release 1.6 (ECO 2)
the intake refuses a configuration packet whose W is 0 or not a multiple of
8, or whose H is 0. A refused packet is handled exactly as a configuration
packet of wrong length (section 3.3): it closes an open frame as truncated,
is then ignored, its frame number and clear bit included, and sets the
length error bit of the next frame that opens. From release 1.6 every frame
that opens therefore has W in 8 to 2040 in steps of 8 and H in 1 to 2047,
the whole range that the 11-bit fields hold. Bits [15:11] and [31:27] of
word 1 stay unused and ignored, and the other words are not checked.

A depth packet carries H*W/8 beats in row-major order. Beat k carries the
pixels u = 8*(k mod (W/8)) + i, v = k div (W/8), for i = 0 to 7. Pixel i is in
bits [16i+15 : 16i] as an unsigned depth, and 0 means no measurement.

3.3 Packet sequence
-------------------

A frame opens with an accepted configuration packet and closes with the last
beat of its depth packet. The cases that the stream can present are handled
as follows, in stream order.

================================  ============================================
Case                              Seen on ``m_axis``
================================  ============================================
Configuration, then depth packet  the frame's records, then its end-of-frame
                                  record
Configuration with a frame open   end-of-frame record of the open frame, with
                                  the truncated bit set
Depth packet with no frame open   no record, counted in the next frame's
                                  discarded field
Depth packet of wrong length      records of the walked beats (all of a short
                                  packet, the first H*W/8 of a long one) and
                                  the length error bit
Configuration of wrong length     closes an open frame as truncated, is then
                                  ignored, and sets the length error bit of
                                  the next frame that opens, not of the
                                  frame it closes
Configuration refused for its W   as a configuration of wrong length: closes
or H (from release 1.6)           an open frame as truncated, is then
                                  ignored, and sets the length error bit of
                                  the next frame that opens, not of the
                                  frame it closes
Configuration with clear bit      earlier slots are forgotten and this frame's
                                  keys are inserted anew
Repeated frame number             both frames list their blocks
================================  ============================================

A configuration packet waits at the head of the intake FIFO until the
previous frame's end-of-frame record has been accepted. The intake keeps
taking beats into its FIFO while it waits.

From release 1.6 a refused configuration packet (W of 0 or not a multiple
of 8, or H of 0) meets the other requests as the following table gives.
"The next frame" is the frame of the next configuration packet that is
accepted. A refused packet is never counted as a discarded packet. The discarded
count and the pending length error are cleared only when a configuration
packet is accepted, and by reset, so a depth packet before a refused packet
and one after it both count in the next frame.

=====================================  ======================================
Sequence                               Seen on ``m_axis``
=====================================  ======================================
Refused packet while the previous      that end-of-frame record, unchanged
frame's end-of-frame record waits      (the frame was closed by its depth
on ``m_axis``                          packet, so not truncated); the refused
                                       packet waits at the FIFO head until the
                                       record is accepted, and then no record
                                       at all; the next frame has its length
                                       error bit set
Refused packet with a frame open       end-of-frame record of the open frame
                                       with the truncated bit set; the next
                                       frame has its length error bit set
Two refused packets in a row           as one: no record of their own, and one
                                       length error bit on the next frame
Refused packet first after reset       no record; the next frame has its
                                       length error bit set and starts from
                                       the map that the reset cleared
Refused packet with the clear bit      no clear: the next frame finds the
set                                    slots of earlier frames (hit records),
                                       unless its own clear bit is set
Refused packet that is also of wrong   as either alone: no record, and one
length                                 length error bit on the next frame
Depth packet after a refused packet    no record; counted in the next frame's
                                       discarded field, like any depth packet
                                       with no frame open
Refused packet, reset, then an         no length error bit: reset clears
accepted configuration                 the pending length error and the
                                       discarded count
Refused packet after a frame that is   that frame's truncated end-of-frame
open (no depth packet yet)             record carries that frame's own
                                       number, not the refused packet's,
                                       and the refused packet sets the
                                       length error bit of the next frame,
                                       not of this one
Frame number and stamp                 the refused packet's frame number
                                       appears in no record, and the frame
                                       counter does not advance: the next
                                       frame's records carry that frame's own
                                       number
=====================================  ======================================

4 Record stream
===============

4.1 Handshake
-------------

A record is sent in a cycle with ``m_axis_tvalid`` and ``m_axis_tready``
both high. ``m_axis_tvalid`` is low while the record unit is in reset.
``m_axis_tlast`` is high on end-of-frame records only. A record that is
shown stays, unchanged, until it is taken or the record unit is reset.
``m_axis_tready`` is registered before use, so the output buffer learns one
cycle late that a record has left. Its second entry holds the next record
ready for the cycle after a transfer.

4.2 Formats
-----------

Type codes are hit (0), insert (1), full (2) and end of frame (3). The key
record (hit, insert and full) is as follows.

=========  ===========================================================
Bits       Field
=========  ===========================================================
[63:62]    type: 0 hit, 1 insert, 2 full
[61:60]    0
[59:52]    frame number, bits [7:0] (the configuration packet's)
[51:36]    slot (0 in a full record)
[35:0]     key: x in [35:24], y in [23:12], z in [11:0], each signed
=========  ===========================================================

The slot names the entry that holds the key. Its fields are as follows.

=========  ===========================================================
Bits       Slot field
=========  ===========================================================
[15]       0: bucket way, 1: pool entry
[14]       0
[13:12]    slice
[11:10]    sub-bank (bucket way), 0 (pool entry)
[9:2]      bucket (bucket way)
[1:0]      way (bucket way)
[8:0]      pool index (pool entry, bits [11:9] are then 0)
=========  ===========================================================

The end-of-frame record is as follows.

=========  ===========================================================
Bits       Field
=========  ===========================================================
[63:62]    3
[61]       truncated: a configuration packet closed the frame
[60]       length error: the frame's depth packet had the wrong
           length, or a configuration packet taken after the previous
           accepted one (or after reset, whichever is later) and before
           this frame's own was of the wrong length or (from release
           1.6) refused
[59:44]    frame number (the configuration packet's)
[43:28]    listed records (hit and insert), saturating at 65535
[27:16]    full records, saturating at 4095
[15:8]     bands dropped out of range, saturating at 255
[7:0]      depth packets discarded before this frame, saturating at 255
=========  ===========================================================

4.3 What the records guarantee
------------------------------

The following hold for every frame and can be checked at the port.

- Records of a frame follow the previous frame's end-of-frame record and
  precede its own. Frames never interleave. The order of records within a
  frame is free.
- A key appears in at most one hit or insert record per frame. A key that
  was walked in the frame and whose home had room appears in exactly one.
- A hit is reported for a key that already had a slot from an earlier frame
  since the last clear, and an insert for a key that had none.
- A key keeps its slot until the next clear. Slots are unique. A bucket slot
  lies in the key's home slice, sub-bank and bucket (hash fields of the
  Hendaye-VBA Specification, section 6), and a pool slot lies in the key's
  home slice.
- The pool indices of a slice that have appeared since the last clear are
  0 to n-1 at every end-of-frame record.
- A full record means that the key's home bucket and its slice's pool were
  full. The same key may have several full records in one frame.
- The listed and full fields equal the number of hit and insert records and
  of full records of the frame, up to saturation. The truncated, length
  error, bands dropped and discarded fields follow from the stream alone.

The set of (type, key) pairs of a frame is fixed by the stream, except in a
slice whose pool ran out during the frame. There, insert and full are one
outcome for keys homed in that slice, since which contender gets the last
entries depends on arrival order.

5 Slice ports
=============

The slice ports are as follows, with L = ``LANES`` = 1. Budgets are the
maximum input or output delays outside the slice in ``func``, counted from
the mean clock arrival at the slice's registers. The slice keeps 90 ps
between its pin and its boundary register and 40 ps for the derates on its
own tree, and the top takes 226 ps of wire (Hendaye-VBA Specification,
section 15.3). Every port has a minimum delay of 40 ps outside the slice,
which the top holds on its own wires. In ``shift`` every port has 30% of
the 10 ns period. All ports lie on the slice's south edge. For an input,
the reset value is what the top drives while it is in reset.

===========  ======  ===  =====  ===========  ======================
Port         Width   Dir  Clock  Reset value  Budget (func)
===========  ======  ===  =====  ===========  ======================
clk          1       in   n/a    n/a          clock pin
rst_n        1       in   clk    0            in 484.7 ps
scan_en      1       in   n/a    n/a          case analysis
scan_in      4       in   clk    n/a          in 222.3 ps
scan_out     4       out  clk    chain        out 222.3 ps
job_valid    L       in   clk    0            in 484.7 ps
job_data     150     in   clk    not reset    in 484.7 ps
job_credit   L       out  clk    0            out 398.7 ps
cfg_valid    1       in   clk    0            in 484.7 ps
cfg_addr     4       in   clk    not reset    in 484.7 ps
cfg_data     32      in   clk    not reset    in 484.7 ps
kout_valid   L       out  clk    0            out 398.7 ps
kout_data    40L     out  clk    not reset    out 398.7 ps
kout_credit  L       in   clk    0            in 484.7 ps
kin_valid    4       in   clk    0            in 484.7 ps
kin_data     144     in   clk    not reset    in 484.7 ps
kin_credit   4       out  clk    0            out 398.7 ps
rec_valid    1       out  clk    0            out 398.7 ps
rec_data     64      out  clk    not reset    out 398.7 ps
rec_credit   1       in   clk    0            in 484.7 ps
idle         1       out  clk    0            out 398.7 ps
band_drop    L       out  clk    0            out 398.7 ps
===========  ======  ===  =====  ===========  ======================

The data fields are as follows.

==========  =============  ==================================================
Port        Bits           Contents
==========  =============  ==================================================
job_data    [149:139]      row v
job_data    [138:128]      column u of pixel 0, a multiple of 8
job_data    [127:0]        eight pixels as in the depth beat
kout_data   [40i+39:40i]   lane i: [39:36] home (hash bits [31:28], slice
                           then sub-bank), [35:0] key
kin_data    [36j+35:36j]   key for sub-bank j
rec_data    [63:0]         key record of section 4.2, with bits [59:52] and
                           slot bits [13:12] at 0
==========  =============  ==================================================

The top fills record bits [59:52] with the frame number and, in hit and
insert records, slot bits [13:12] with the slice index.

6 Slice registers
=================

A configuration write is a cycle with ``cfg_valid`` high. It writes
``cfg_data`` into register ``cfg_addr``. The top writes registers 0 to 14 in
address order, at most one per cycle, to all slices at once, and only
between frames. A write of register 14 starts the frame in the slice. The
registers are as follows.

=======  ========  ===================================================
Address  Bits      Register
=======  ========  ===================================================
0-8      [31:0]    M[c][j] at 3c + j
9-11     [31:0]    o[c] at 9 + c
12       [15:0]    mu
13       [10:0]    W, [26:16] H
14       [15:0]    frame stamp, [16] clear, starts the frame
=======  ========  ===================================================

Address 15 is not used, and a write to it has no effect. After the write of
register 14 the slice's ``idle`` falls while its scrub or clear runs.

7 Credits and handshakes between the levels
===========================================

Every link between the levels is a valid with its data and a credit in the
other direction. A valid is a transfer in the cycle it is high, with no
ready. A sender sends only while its credit counter is above zero and
decrements it with each transfer. The receiver sends a one-cycle credit pulse
for each entry that it frees, and the sender increments its counter each
time it receives the pulse. The links are as follows.

=========================  ==========  ==========  =====  =======================
Link                       Sender      Receiver    Depth  Credit returned when
=========================  ==========  ==========  =====  =======================
job, per lane              dispatch    lane        2      the lane takes the beat
key out, per lane          lane        landing     4      the crossbar takes the
                                       buffer             key
key in, per sub-bank       crossbar    sub-bank    8      the sub-bank takes the
                                                          key from its queue
record, per slice          slice       record      256    the record leaves the
                                       FIFO               FIFO
=========================  ==========  ==========  =====  =======================

At most one ``job_valid`` bit is high in a cycle, because ``job_data`` is
shared by the lanes. Each slice receives at most one key per sub-bank and
sends at most one key per lane in a cycle.

Both ends of every link enter and leave reset in the same cycle, and each
sender holds the receiver's full depth when it leaves reset. A valid or
credit output is a register that the reset clears, with no gate. It can
still be high in the first cycle of reset (section 10), but the receiving
register takes its own reset at the same edge, so nothing is transferred.
A sender's count never exceeds the depth and never falls below
zero. The count plus the entries in flight plus the entries held by the
receiver always equals the depth.

``idle`` and ``band_drop`` carry no credits. ``band_drop[i]`` is one pulse
per band of lane i dropped out of range, and the top adds the pulses into
the frame's bands dropped field. The top takes a frame as drained when, in
each of 16 consecutive cycles, every ``idle`` is high, its own queues are
empty, its job and key credit counters are full and no credit pulse is on
its way.

8 Latency
=========

The latencies below hold without contention and with credit available.
Cycles are counted from the event named in the first column.

==============================================  =======  ===============================
From                                            Cycles   To
==============================================  =======  ===============================
``job_valid`` at an idle lane, band at pixel 0  18       first key on ``kout_valid``
key on ``kout_valid`` at the source slice       2        the key on ``kin_valid`` at its
                                                         home slice
key on ``kout_valid`` at the source slice       4        filter SRAM enabled for the key
key on ``kout_valid`` at the source slice       5        filter read data registered at
                                                         the end of the cycle
lone depth beat taken on ``s_axis``             38 + i   first record shown on
                                                         ``m_axis``, the non-zero pixel
                                                         in position i and every key
                                                         resolved in its bucket
lone depth beat taken on ``s_axis``             longer   the same, a key resolved in the
                                                         pool: not specified
==============================================  =======  ===============================

Applying a configuration packet takes about 320 cycles, because the divide
and the multiplies of the camera set-up are serial. A frame's first beat is
walked only after that.

The first-record latency is the Hendaye-VBA Specification's figure (section
9.6). It holds where every key of the lone beat is resolved in its bucket,
by a way hit or a way insert. A key resolved in the pool takes longer, by
the pool accesses, and that latency is not specified. The testbench checks
the figure exactly for lone beats, offered when the design is idle and the
configuration and any clear have ended. The key path
from ``kout_valid`` to the filter read is checked by concurrent assertions
inside the RTL (``vba_xbar`` and ``vba_subbank``), not by the testbench,
which sees only the top's ports.

9 Requests that meet on one resource
====================================

Where requests meet, the outcome follows the order in which they arrive.
The cases and what is seen at the ports are as follows.

============================  ================================================
Requests                      Outcome seen at the ports
============================  ================================================
Lanes to one sub-bank         one key per cycle on ``kin_valid[j]``,
                              round-robin over the 4L landing buffers, so a
                              waiting key is sent after at most 4L - 1 others.
                              Order between lanes is free within the bound of
                              section 9.1, and keys of one lane keep their
                              order.
One key twice in a frame      one hit or insert record, never two
Two new keys for one bucket   two insert records in one bucket. Which key has
                              the lower way is free.
Two sub-banks at the pool     two insert records with pool slots. Which key
                              has the lower index is free, and the indices
                              stay consecutive from 0.
Two keys, last pool entry     one insert and one full record. Which key is
                              inserted is free.
Refused key arriving twice    two full records for the key
Two keys, one filter row      no change in the records
Records of four slices        merged in a free order within the frame
Key during a clear            waits in the input queue, and its credit is held
                              until the clear ends
Configuration behind a frame  waits until that frame's end-of-frame record has
                              been accepted
Beat offered during reset     not taken (``s_axis_tready`` low)
Record pending at reset       lost with the rest of the abandoned frame
============================  ================================================

9.1 Lanes streaming into one sub-bank
-------------------------------------

The crossbar's rotation shows on ``m_axis`` when every lane streams new keys
into one sub-bank. The rule covers the first 8L beats of a depth packet that
meet the following conditions:

- the beats have been taken before the frame's configuration has been
  applied (section 8)
- every pixel of the beats is non-zero and its band holds exactly one key
- every such key is new since the last clear, is homed in sub-bank j and is
  walked by one pixel only

The dispatch deals beats to the lanes in turn, and every lane holds both of
its job credits when a frame starts. Beats k and k + 4L are therefore walked
by one lane, and the first 4L beats by 4L different lanes. The keys of beats
k and k + 4L form lane group k, for k = 0 to 4L - 1.

The sub-bank handles its keys in arrival order, and a slice's records leave
in the order in which its sub-bank sends them, so the records of sub-bank j
show the crossbar's grant order. At each record of sub-bank j, the record
count of any lane group may exceed that of a group with keys still to come
by at most 4 (at L = 1).

The bound follows from the rotation. A lane offers a key in every cycle,
and the sub-bank takes at most one, so once a lane has started it always
has a key waiting, and the crossbar serves the waiting lanes in turn. While
all lanes wait, the rotation lets a lane's count rise at most one above any
other's. The lanes start in turn as their beats arrive. The bound allows
the last lane to offer its first key up to six cycles after the first, in
which the rotation gives the first lane at most three records more than the
last. A crossbar that lost its rotation would instead let one lane's 16
records pass before another lane's first.

10 Reset
========

``rst_n`` resets the whole design. Count the first rising edge of ``clk``
that samples ``rst_n`` low as edge 0. Traffic in the cycles before edge 4
behaves normally, but beats taken then belong to the abandoned frame. From
edge 4 the reset of every unit at both levels is asserted, and it is
released for every unit in the same cycle, at least 16 cycles later. While
it is asserted the following hold:

- ``s_axis_tready`` and ``m_axis_tvalid`` are low from edge 4, since they
  are gated with the reset
- the valid and credit outputs between the levels are low from edge 5. They
  are registers without a gate, and one that is high between edges 4 and 5
  meets a receiving register that is reset at edge 5, so nothing is
  transferred
- ``idle`` is low

``rst_n`` held low for two periods always resets the design, and a pulse
that spans one rising edge usually does. When reset ends, every sender holds
its receiver's full depth in credits, no frame is open and the frame
counter is 0. Counting the first rising edge that samples ``rst_n`` high as
edge R, ``s_axis_tready`` is high from the cycle that begins at edge R + 21.
Every unit leaves reset at edge R + 20, and ``s_axis_tready`` is still low in
the cycle that begins there. A beat offered from edge R on is taken at edge
R + 22. The testbench measures this release after the power-on reset and
checks that every later reset gives the same.
The map is cleared in the 256 cycles after reset. A configuration packet may
be taken during the clear, but no key is looked up before it ends. The
abandoned frame has no end-of-frame record.

11 Scan
=======

``scan_en`` is not registered. While it is high every SRAM chip enable is
held low and every clock gate is open. ``rst_n`` must be held high while
shifting. The chains are as follows, for k = 0 to 15. Every top-level scan
port has its own buffer next to the pin.

==============  ==============================================================
Chain           Path
==============  ==============================================================
top chain k     ``scan_in[k]``, the flip-flop of top segment k nearest that
                pin, ``u_slice_<k div 4>`` chain k mod 4, the rest of top
                segment k, ``scan_out[k]``
slice chain n   slice ``scan_in[n]`` to slice ``scan_out[n]``, n = 0 to 3
==============  ==============================================================

Each scan flip-flop passes its inverted output (QN) to the next, so a bit
shifted in is inverted once for every flip-flop that it passes.

After shift the design must be reset before functional use.

12 The slice at its own ports
=============================

This section states what a testbench that stands in for the top can rely on
and must check at the ports of one ``vba_slice``. Widths, formats and
budgets are those of section 5, the registers those of section 6 and the
credit depths those of section 7. Cycle c is the clock period that begins
at rising edge c of ``clk``. A signal that is high in cycle c is sampled at
edge c + 1, and the slice's response shows at its outputs in later cycles.
Sections 8 and 12 count cycles in the same way.

12.1 Configuration writes
-------------------------

A configuration write is a cycle with ``cfg_valid`` high. Registers 0 to 12
keep their values until they are written again and are reset to 0. The
slice does not use register 13, whose image size serves the top. The top
writes registers 0 to 14 in address order to all slices at once, but the
slice needs only the following:

- registers 0 to 13 are written between frames, while the slice holds no
  job, key or record and every credit is home
- register 14 is written under the same condition, or while a clear runs,
  and not again until ``idle`` has been high since the previous write
- the stamp in bits [15:0] of register 14 is the previous write's stamp
  plus one, modulo 65,536, and the first write after reset has stamp 1

The stamp rule is what the scrub's argument needs (Hendaye-VBA
Specification, section 9.5). A second write of register 14 before the scrub
of the first has ended would skip a scrub row. A write to address 15 has no
effect.

A write of register 14 in cycle u starts the frame. The lanes empty their
recent-key filters, every sub-bank and the pool scrub one row (or clear
every row first when bit 16 is set), and ``idle`` is low from cycle u + 2
until the scrub has ended. A scrub takes a few cycles and a clear 256. Keys
offered meanwhile wait in the sub-banks' queues, and their credits return
when the sub-bank takes them after the scrub or clear.

12.2 Credits
------------

Each sender starts with the receiver's full depth when reset ends, and a
credit is a one-cycle pulse for one freed entry. The links are as follows.

=============  ==============  ========  =====  ===========================
Link           Sender          Credit    Depth  Pulse when
=============  ==============  ========  =====  ===========================
jobs           top             slice     2      the lane takes the beat
keys out       slice           top       4      the top's landing buffer
                                                frees the key
keys in        top             slice     8      sub-bank j takes the key
                                                from its queue
records        slice           top       256    the top's record FIFO
                                                frees the record
=============  ==============  ========  =====  ===========================

A sender never transfers without a credit, and a receiver never returns
more credits than entries it was sent. With the top's credits withheld the
slice waits, and no entry is lost or repeated.

12.3 What ``idle`` promises
---------------------------

``idle`` is a register. It is low in reset, during a clear or a scrub, and
from the second cycle after any cycle with ``job_valid``, ``kin_valid`` or
``cfg_valid`` high until the slice has finished the work. It does not wait
for record credits, because the top's drain holds its own record FIFOs
empty. If ``idle`` is high in cycle t, the following hold:

- ``job_valid`` was low in cycles t - 3 and t - 2, and every earlier job
  had its ``job_credit`` pulse by cycle t - 1
- ``kin_valid`` was low in cycle t - 2, and every earlier key on
  ``kin_valid[j]`` had its ``kin_credit[j]`` pulse by cycle t - 1
- every key that the slice sent on ``kout_valid`` up to cycle t had its
  credit returned on ``kout_credit`` by cycle t - 4, so the lane holds its
  full count of key credits
- ``rec_valid`` is low in cycles t - 1 and t
- ``kout_valid``, ``rec_valid``, ``job_credit``, ``kin_credit`` and
  ``band_drop`` stay low from cycle t up to and including cycle u + 1,
  where u is the first cycle at or after t - 1 with ``job_valid``,
  ``kin_valid`` or ``cfg_valid`` high

The last rule is what the top's drain relies on (Hendaye-VBA
Specification, section 9.2). Once every ``idle`` has been high for 16
cycles with every credit home, no key or record can follow until the top
sends something, so the frame's records are complete.

12.4 Where sub-banks meet on the pool
-------------------------------------

The pool serves one request of one sub-bank per cycle, for a chain read, an
allocation or a chain write. Among the sub-banks that request in the same
cycle it grants the first in the cyclic order that follows the sub-bank it
granted last. After reset that is sub-bank 3, so sub-bank 0 comes first.
Allocations take consecutive pool indices in the order of their grants.

The order shows at the ports under the following conditions. Keys offered
on ``kin_valid`` in the same cycle to sub-banks that are idle (the slice's
``idle`` high in that cycle) reach their pool allocation requests in the
same cycle when each key is new since the last clear and its home bucket
holds four valid ways with no chain. Their insert records then carry
consecutive pool indices in the cyclic order after the last sub-bank
granted. A single such key, alone in the slice, leaves its own sub-bank as
the last granted, since every pool request in the slice is then its own.
For example, after a lone allocation in sub-bank 1, keys
offered together to sub-banks 0 and 2 give sub-bank 2 index n and
sub-bank 0 index n + 1.

At the top the cycle in which a key reaches a sub-bank is not under the
stream's control, so the Hendaye-VBA Specification, section 10, leaves
the pool index of each key free. The rule here holds at the slice's ports
only.

12.5 Scrub and stamp wrap
-------------------------

Each write of register 14 scrubs one bucket row and its filter row in every
sub-bank and the same row of both pool SRAMs. The rows are visited in turn
from row 0 after reset, so the n-th write since reset scrubs row
(n - 1) mod 256, which is (S - 1) mod 256 for the stamp S that the rule of
section 12.1 gives. A clear does not move this sequence.

At the ports the scrub shows only as a few cycles of ``idle`` low and as
the following rule. A key listed in an earlier frame since the last clear
gives exactly one hit record in any later frame in which it is offered,
however many frames have passed and whatever stamps lie between, including
the wrap from 65,535 to 0. The first frame that tests the aged stamps of
the scrub is stamp 32,769, where a key of bucket row 0 that was listed at
stamp 1 has an age of 32,768 when its row is scrubbed.

12.6 Reset
----------

``rst_n`` is registered at the slice's boundary. Let edge a be the first
rising edge that samples ``rst_n`` low and edge b the first later edge that
samples it high. Every unit of the slice is reset at each edge from a + 1
to b. The following hold:

- inputs sampled at edges a to b are lost. An input taken at edge a
  belongs to the abandoned work and is cleared with it at edge a + 1
- ``job_credit``, ``kout_valid``, ``kin_credit``, ``rec_valid``, ``idle``
  and ``band_drop`` are low from edge a + 1. One may still be high
  between edges a and a + 1, and the top's register that receives it is
  reset at the same edge
- reset ends at edge b. Every credit of both directions is then home,
  registers 0 to 12 and the stamp are 0, the scrub sequence restarts at
  row 0 and the slice clears its tables for 256 cycles, with ``idle`` low
- an input offered in the first cycle after edge b is taken at edge b + 1.
  A configuration write there is applied, a job is held by its lane and
  returns its credit as usual, and a key waits in its sub-bank's queue
  until the clear ends

The top holds every input at its reset value of section 5 from edge a + 1
to edge b and sends a job only after the frame's registers are written.

12.7 Scan at the slice's ports
------------------------------

In the RTL, ``scan_in`` is unused and ``scan_out`` is 0. The four chains are
stitched during layout (section 11), so only the final netlist shifts. A
functional testbench holds ``scan_en`` and ``scan_in`` at 0.
