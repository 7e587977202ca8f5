===================================
Hendaye-VBA Specification
===================================

1 Design
========

Hendaye-VBA receives depth images with their camera configuration on one
AXI4-Stream and returns, for each frame, the list of 8x8x8 voxel blocks that
the integration engine must update. A block that has no entry yet is
allocated one. The design is built in ASAP7 at 1.35 GHz (740.7 ps) as a top
level, ``vba_top``, that holds four instances of one hardened partition,
``vba_slice`` (``u_slice_0`` SW, ``u_slice_1`` SE, ``u_slice_2`` NW,
``u_slice_3`` NE). It has one clock, ``clk``, and one active-low reset,
``rst_n``.

Each slice contains ``LANES`` walker lanes (L, set in ``vba_pkg``), four hash
sub-banks and an overflow pool. A lane turns depth pixels into block keys. The
top routes every key through a crossbar to its home sub-bank, which may be in
any slice. The sub-bank finds or allocates the entry and emits a record. The
top buffers the records of each slice and merges them onto the output stream.

L is planned at 2 and is set to 1, 2 or 3 after the first synthesis, whichever
brings the slice nearest 58,000 cells. Figures in this document assume L = 2
unless they say otherwise.

2 Number formats
================

All arithmetic is on two's complement integers. ``a >>> n`` is an arithmetic
shift right, which rounds towards minus infinity. Products and sums are exact
unless a width is stated.

The formats used below are as follows.

============  ============  ==========================================
Quantity      Width         Unit
============  ============  ==========================================
depth d       16, unsigned  depth unit (0 means no measurement)
mu            16, unsigned  depth unit
fx, fy        16, unsigned  2^-4 pixel (Q12.4)
cx, cy        16, unsigned  2^-4 pixel (Q12.4)
Rs[c][j]      32, signed    2^-32 block per depth unit
M[c][j]       32, signed    2^-32 block per depth unit (per pixel for j < 2)
o[c]          32, signed    2^-16 block (Q15.16)
position      34, signed    2^-16 block
DDA q         26, signed    2^-8 block
block x,y,z   12, signed    block
============  ============  ==========================================

Index c is the axis (0 = x, 1 = y, 2 = z). Index j is the column of a matrix
(0 multiplies the pixel column u, 1 the pixel row v, 2 the constant 1).

3 Stream formats
================

3.1 Intake packets
------------------

A packet whose first beat has ``s_axis_tuser`` = 1 is a configuration packet.
Any other packet is a depth packet. ``s_axis_tuser`` is read on the first beat
of a packet only. A packet ends with the beat that has ``s_axis_tlast`` = 1.

A configuration packet has exactly five beats, which carry twenty 32-bit
words. Word i is in beat i div 4, bits [32(i mod 4)+31 : 32(i mod 4)].

The configuration words are as follows.

=====  ==========  ====================================================
Word   Bits        Field
=====  ==========  ====================================================
0      [15:0]      frame number (reported in records only)
0      [16]        clear: empty the whole map before this frame
1      [10:0]      image width W in pixels, a multiple of 8, 8 to 2040
1      [26:16]     image height H in rows, 1 to 2047
2      [15:0]      truncation distance mu, in depth units
3      [15:0]      fx
3      [31:16]     fy
4      [15:0]      cx
4      [31:16]     cy
5-13   [31:0]      Rs[c][j] at word 5 + 3c + j, rotation scaled to blocks
                   per depth unit
14-16  [31:0]      o[c] at word 14 + c, camera centre in blocks (Q15.16)
17-19  [31:0]      reserved, written as 0 and ignored
=====  ==========  ====================================================

Unused bits are written as 0 and ignored. W and H are not checked against
their ranges, and records for values outside them are not specified.

A depth packet carries H*W/8 beats in row-major order. Beat k carries the
pixels u = 8*(k mod (W/8)) + i, v = k div (W/8), for i = 0 to 7. Pixel i is in
bits [16i+15 : 16i].

3.2 Records
-----------

Records are 64-bit beats on ``m_axis_tdata``. Type codes are hit (0), insert
(1), full (2) and end of frame (3).

The key record (hit, insert and full) is as follows.

=========  ===========================================================
Bits       Field
=========  ===========================================================
[63:62]    type: 0 hit, 1 insert, 2 full
[61:60]    0
[59:52]    frame number, bits [7:0] (the configuration packet's)
[51:36]    slot (0 in a full record)
[35:0]     key: x in [35:24], y in [23:12], z in [11:0]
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

The end-of-frame record closes every frame and is the only record with
``m_axis_tlast`` = 1. Its fields are as follows.

=========  ===========================================================
Bits       Field
=========  ===========================================================
[63:62]    3
[61]       truncated: a configuration packet closed the frame
[60]       length error: a packet of the frame had the wrong length
[59:44]    frame number (the configuration packet's)
[43:28]    listed records (hit and insert), saturating at 65535
[27:16]    full records, saturating at 4095
[15:8]     bands dropped out of range, saturating at 255
[7:0]      depth packets discarded before this frame, saturating at 255
=========  ===========================================================

4 Camera set-up
===============

On each configuration packet the configuration unit computes the camera
matrix M = Rs K^-1 in the units of section 2. A focal length below 1.0 pixel
(a field value below 16) is taken as 16.

::

    inv_fx  = floor(2^28 / fx)            (25 bits, unit 2^-24 per pixel)
    inv_fy  = floor(2^28 / fy)
    M[c][0] = wrap32((Rs[c][0] * inv_fx) >>> 24)
    M[c][1] = wrap32((Rs[c][1] * inv_fy) >>> 24)
    M[c][2] = wrap32(Rs[c][2] - ((M[c][0] * cx) >>> 4) - ((M[c][1] * cy) >>> 4))

wrap32 keeps the low 32 bits as a signed value.

5 Walker arithmetic
===================

For pixel (u, v) with depth d > 0, the ray direction and its band are::

    dir[c]  = wrap32(M[c][0]*u + M[c][1]*v + M[c][2])
    near[c] = o[c] + ((d*dir[c] - mu*dir[c]) >>> 16)      (34 bits)
    far[c]  = o[c] + ((d*dir[c] + mu*dir[c]) >>> 16)

Each product is exact (48 bits) and so is their sum. A lane may multiply
(d - mu) and (d + mu) by dir directly, which gives the same result. A lane
that forms mu*dir once per beat and steps it by mu*M[c][0] matches the
formula only while dir does not wrap within the beat, so it must fall back
to the product where it does.

A pixel with d = 0 has no band. It produces no key and no count, and the lane
still steps u and the ray direction past it.

The DDA works on q = position >>> 8 and block coordinates b = q >>> 8::

    qn[c] = near[c] >>> 8        qf[c] = far[c] >>> 8
    bn[c] = qn[c] >>> 8          bf[c] = qf[c] >>> 8

The band is dropped whole, and counted once as out of range, when any of
bn[c] or bf[c] lies outside -2048 to 2047, or when any ``|qf[c] - qn[c]|`` is
2^15 or more.

Otherwise the walk is::

    delta[c] = qf[c] - qn[c]
    s[c]     = sign(delta[c])
    D[c]     = |delta[c]| if delta[c] != 0 else 1
    f[c]     = 256 - (qn[c] mod 256)   if s[c] > 0
               qn[c] mod 256           if s[c] < 0       (mod gives 0..255)
    E[c]     = f[c] * D[c'] * D[c'']  (c', c'' are the other two axes)
    I[c]     = 256 * D[c'] * D[c'']
    cur      = bn
    emit cur
    while cur != bf:
        among the axes with cur[c] != bf[c], take the one with the least
        E[c]; on a tie take x before y before z
        cur[c] = cur[c] + s[c]
        E[c]   = E[c] + I[c]
        emit cur

A band therefore gives exactly ``1 + sum |bf[c] - bn[c]|`` keys, one per cycle.
E fits in 46 bits unsigned.

The key of a block is its three coordinates as 12-bit two's complement
values, x in [35:24], y in [23:12] and z in [11:0].

5.1 Recent-key filter
---------------------

Each lane holds the last eight keys that it sent in the current frame. A
walked key equal to one of them is dropped. Any other key is sent and
replaces the oldest. The filter is emptied when a frame starts. It only
removes repeats, so it never changes the set of records of a frame.

6 Hash and home
===============

::

    ux = x xor 0x800     uy = y xor 0x800     uz = z xor 0x800   (12 bits)
    h  = (ux*0x9E3779B1 xor uy*0x85EBCA77 xor uz*0xC2B2AE3D) mod 2^32

The fields of h are used as follows.

============  =========  =============================================
Field         Bits of h  Use
============  =========  =============================================
slice         [31:30]    home slice
sub-bank      [29:28]    home sub-bank within the slice
bucket        [27:20]    bucket row in the sub-bank's bucket SRAMs
filter row    [19:12]    row of the sub-bank's filter SRAM
============  =========  =============================================

The offset by 2048 keeps a key and its mirror through the origin apart.
Hashed as signed values they would share a hash whenever their coordinates
have equal trailing zeros.

7 Tables
========

7.1 Entry
---------

Bucket ways, pool entries and filter rows share one 64-bit layout.

=========  ===========================================================
Bits       Field
=========  ===========================================================
[63]       valid
[62]       spare, 0
[61]       link valid (bucket way 0 and pool entries only)
[60:52]    link: pool index of the next entry of the chain
[51:36]    frame stamp
[35:0]     key
=========  ===========================================================

A bucket is one row of the sub-bank's two 256x128 SRAMs. Ways 0 and 1 are in
SRAM A (way 0 in bits [63:0]), ways 2 and 3 in SRAM B. The chain of a bucket
starts at the link of way 0. The pool of a slice has 512 entries in two
256x64 SRAMs (index bit 8 selects the SRAM, bits [7:0] the row). Entries are
handed out in order from index 0 and are never freed, except by a clear. A
filter row holds the last key listed in it, with the stamp of that listing.

7.2 Frame stamp
---------------

Stamps count configuration packets, not frame numbers. A 16-bit frame counter
is cleared by reset and advances by one on every accepted configuration
packet, before the frame starts, so the first frame after reset has stamp 1.
A clear does not change the counter. The frame number of the packet appears
only in records, so a frame that repeats the previous frame number lists its
blocks again.

7.3 Lookup and insert
---------------------

A sub-bank takes one key per cycle from its input queue and handles it as
follows.

1. The filter row is read. A valid row that holds the key with the current
   stamp drops the key, which gives no record.
2. The key waits until its bucket is unlocked, then locks it and reads both
   bucket SRAMs at the bucket row.
3. A valid way that holds the key is a hit. If its stamp is not the current
   stamp, a hit record is sent, the stamp is rewritten and the filter row is
   written. A hit with the current stamp gives no record and writes nothing.
4. A miss with a free way inserts the key with the current stamp in the
   lowest free way, sends an insert record and writes the filter row.
5. A miss in a full bucket follows the chain from way 0 through the pool. A
   pool entry that holds the key is a hit and is handled as in step 3.
6. At the end of the chain the next pool entry is allocated, written with
   the key and the current stamp, and linked from the chain end (way 0 or
   the last pool entry). An insert record is sent and the filter row is
   written.
7. If the pool has no entry left, a full record is sent. Nothing is written,
   the filter row included.

The bucket stays locked from its read until its last write. A key of another
bucket may be served while a key waits for a lock. Since entries are never
freed, a bucket with a free way has no chain, and its free ways are always
the highest-numbered ones.

8 Slice ports
=============

Every slice port except ``scan_en`` is registered at the slice boundary.
Flow control uses credits. Each sender starts with the receiver's depth in
credits, the receiver returns one credit (a one-cycle pulse) for each entry
that it frees, and no credit is granted while the receiver is in reset.

The slice ports are as follows.

=================  ======  =====  ==========================================
Port               Width   Dir    Contents
=================  ======  =====  ==========================================
clk                1       in     clock
rst_n              1       in     synchronous reset, active low
scan_en            1       in     scan enable, unregistered
scan_in            4       in     scan chain inputs
scan_out           4       out    scan chain outputs
job_valid          L       in     beat for lane i
job_data           150     in     [149:139] row v, [138:128] column u of
                                  pixel 0, [127:0] pixels
job_credit         L       out    two entries per lane
cfg_valid          1       in     configuration write
cfg_addr           4       in     register (table below)
cfg_data           32      in     value
kout_valid         L       out    key from lane i
kout_data          40L     out    lane i at [40i+39:40i]: [39:36] home
                                  (h[31:28]), [35:0] key
kout_credit        L       in     landing buffer of lane i, depth
                                  KEY_LANDING_DEPTH (4)
kin_valid          4       in     key for sub-bank j
kin_data           144     in     sub-bank j at [36j+35:36j]
kin_credit         4       out    eight entries per sub-bank
rec_valid          1       out    record of section 3.2, with bits [59:52]
                                  and slot bits [13:12] left 0 for the top
rec_data           64      out
rec_credit         1       in     record FIFO at the top, 256 entries
idle               1       out    section 9.2
band_drop          L       out    one pulse per band dropped out of range
=================  ======  =====  ==========================================

The top fills slot bits [13:12] of hit and insert records only, because a
full record has slot 0.

The configuration registers are written in address order, and a write of
register 14 starts the frame in the slice. They are as follows.

=======  ========  ===================================================
Address  Bits      Register
=======  ========  ===================================================
0-8      [31:0]    M[c][j] at 3c + j
9-11     [31:0]    o[c] at 9 + c
12       [15:0]    mu
13       [10:0]    W, [26:16] H
14       [15:0]    frame stamp, [16] clear, starts the frame
=======  ========  ===================================================

9 Frame sequence
================

9.1 Normal frame
----------------

A frame opens with a configuration packet and closes with the last beat of
its depth packet. The configuration packet waits at the head of the intake
FIFO until the previous frame has drained and its end-of-frame record has
been accepted on ``m_axis``. The configuration unit then advances the frame
counter, computes M (section 4) and writes registers 0 to 14 to all slices
at once. The write of register 14 empties the lanes' recent-key filters and
starts the scrub (section 9.5), or the clear if its clear bit is set.

The dispatch then hands the depth beats, in stream order, to lanes that have
a job credit. Which lane walks which beat is free, and it does not change
the records of the frame. Records of the frame leave in any order. After the
last beat of the depth packet the top waits for the drain, then sends the
end-of-frame record with the frame's counts. Every record of a frame
precedes its end-of-frame record, and every record of the next frame
follows it.

9.2 Drain and idle
------------------

A slice's ``idle`` is registered. It is high when no lane holds a beat or
walks a band, every lane holds its full count of key credits, no input
queue, sub-bank or pool stage holds a key, no record waits in the slice and
the slice's record credit counter is full. It is low in reset and while a
clear or a scrub runs.

The top takes a frame as drained when all of the following hold in each of
16 consecutive cycles:

- every slice's ``idle`` is high
- the dispatch, landing, crossbar and record queues of the top are empty
- every job, key and record credit is home: the top's job and key credit
  counters are full, its record FIFOs are empty and no credit pulse is on
  its way

A key in flight between slices holds a key credit of its destination
sub-bank from the cycle it leaves the crossbar until that sub-bank frees its
queue entry. By then the key is inside the sub-bank, whose slice drops
``idle``. The registered ``idle`` reaches the top a few cycles after the
credit returns, and the 16 cycles exceed that gap. A record holds a record
credit until it leaves the top's record FIFO, so a drained frame has no
record left behind.

9.3 Truncated frames, discarded packets and length errors
---------------------------------------------------------

A configuration packet that arrives while a frame is open (configured, with
no depth packet yet) closes that frame. Its end-of-frame record is sent with
the truncated bit set, and the new configuration is then applied as in
section 9.1.

A depth packet that arrives with no open frame is discarded. The count in an
end-of-frame record is the number of depth packets discarded, in stream
order, between the close of the previous frame and this frame's
configuration packet. After reset no frame is open.

A depth packet of other than H*W/8 beats is ended by its ``tlast`` and closes
the frame. The beats of a short packet are all walked. Beats of a long
packet past the H*W/8-th are discarded. The frame's end-of-frame record has
its length error bit set.

A configuration packet whose ``tlast`` is not on its fifth beat closes an
open frame like any configuration packet, and is then discarded. It opens no
frame and does not advance the frame counter. The length error bit is set in
the end-of-frame record of the next frame that opens.

A reset abandons the open frame. Its records that left before the reset
took effect are valid, and it has no end-of-frame record.

9.4 Table clear
---------------

After reset, and when register 14 is written with the clear bit set, each
slice writes every bucket, filter and pool row to empty and returns its pool
to index 0. All SRAMs of a slice clear one row per cycle, so the clear takes
256 cycles. No key is looked up before the clear ends, and keys that arrive
wait in the input queues. The intake keeps accepting beats during the clear,
and a configuration packet may be applied while it runs.

9.5 Scrub
---------

On each write of register 14, after the clear if one runs, each sub-bank
rewrites one bucket row and its filter row, and the pool rewrites the same
row of both its SRAMs. The row is (S - 1) mod 256, with S the new stamp, so
the rows are visited in turn from row 0 after reset. The age of a valid
stamp is (S - stamp) mod 2^16. The scrub sets any stamp whose age is 32,768
or more to S - 32,768. The scrub ends before the sub-bank takes the first
key of the frame.

A 16-bit stamp never aliases, for the following reason. The stamp advances
by exactly one per frame (section 7.2), and every row is visited once in 256
frames. After a visit no stored age exceeds 32,768, so no age can exceed
33,024 before the next visit, which is far below 65,536. The modular age is
therefore the true age, and no stored stamp can equal the current one unless
it was written in the current frame. Moving an old stamp forward changes
no outcome, since a lookup only tests a stamp for equality with the current
one.

10 Shared resources and ordering
================================

Where requests meet on one resource, the outcome follows the order in which
they arrive there. The records of a frame are compared as a set of
(type, key) pairs, and the rules below say which parts of them depend on
that order.

- Two lanes to one sub-bank. The crossbar grants one key per cycle to each
  sub-bank, round-robin over the 4L landing buffers, so a waiting key is
  granted after at most 4L - 1 others. The order in which keys of different
  lanes reach a sub-bank is free. Keys of one lane for one sub-bank keep
  their order.
- One key twice. The second copy is dropped by the filter, or waits for the
  bucket lock and then hits with the current stamp. A key is listed at most
  once per frame.
- Two new keys for one bucket. Both are inserted, in arrival order, so the
  first takes the lowest free way. Which key gets which way is free.
- Two sub-banks at the pool. Pool entries are handed out in the order in
  which the pool arbiter grants them, so the indices used since the last
  clear are always 0 to n-1. Which key gets which index is free.
- The last pool entry. Of two contenders, the one granted first is inserted
  and the other gets a full record. Which one is free. The slot of a listed
  key never changes until the next clear.
- A refused key seen twice. Each arrival at the sub-bank gives a full
  record, so full records may repeat. The end-of-frame record counts full
  records, not keys.
- Two keys for one filter row. The row holds the later listing. This only
  changes which repeats are dropped, never the records.
- Four slices to one record port. The merge order of the record FIFOs is
  free within a frame.

11 Reset
========

The design has one clock domain, and ``rst_n`` resets all of it. Every
register uses a synchronous reset because no ASAP7 scan flip-flop has an
asynchronous one.

``rst_n`` passes through a two-flip-flop synchronizer (``vba_sync2``) and a
stretcher that holds the reset while the synchronized ``rst_n`` is low and
for at least 16 further cycles. A low pulse that spans one rising edge of
``clk`` is taken, but a marginal edge can resolve either way in the first
flip-flop, so ``rst_n`` must be held low for two periods to be certain of a
reset. The stretched reset drives one registered stage at the top, whose
outputs are the slices' ``rst_n`` ports. In each slice the boundary register
drives the reset of every unit. The top's units take their reset through two
registered stages after the stretcher, which is the same depth. Counting the
first rising edge that samples ``rst_n`` low as edge 0, the reset of every
unit at both levels is asserted from edge 4 on. Every unit leaves reset in
the same cycle, at least 16 cycles after it entered.

A handshake output (``s_axis_tready``, ``m_axis_tvalid``, and the valid and
credit outputs between the levels) is gated with the reset of the unit
behind it, so no port completes a transfer while that unit is in reset. Each
sender holds the receiver's full depth in credits when it leaves reset, and
no credit pulse is sent in reset. Every clock gate is open while its unit is
in reset, so registers behind it see the reset.

After reset the map is cleared (section 9.4), no frame is open and the frame
counter is 0. ``s_axis_tready`` rises in the second cycle after reset ends,
and a beat offered from the first cycle after reset is taken as soon as
``s_axis_tready`` is high.

12 Scan
=======

Every register is on a scan chain. ``scan_en`` is the one input that is not
registered and is on no chain. It is buffered from its pin to every scan
enable, clock-gate test enable and SRAM wrapper at both levels, and it is
held by case analysis in each mode (0 in ``func``, 1 in ``shift``). While
``scan_en`` is high every SRAM chip enable is forced low and every clock gate
is open. Shifting leaves the registers inconsistent with the SRAMs, so the
design needs a reset before functional use.

Each slice has four chains. Top chain k (0 to 15) enters at ``scan_in[k]``,
runs through the top's own segment k and then through chain k mod 4 of slice
k div 4, and leaves at ``scan_out[k]``. The top's flip-flops are split into
16 segments of equal length within one flip-flop. Flip-flops are swapped for
scan cells after the floorplan and stitched by location after global
placement. Shift runs at 100 MHz.

13 Floorplan
============

The four slices form a 2x2 cluster with channels of at most 12 um between
them. A band along the south edge holds the crossbar at its centre, the
dispatch, the reset and clock entry, and at its east end the record FIFOs
beside the east pins. All landing registers sit in the band beside the
arbiter. The intake SRAM is 84 um tall in every orientation that keeps its
M4 pins on a vertical edge, so it stands in a strip on the west side with
the intake parser and the configuration unit, beside the west pins.

The placement of the slices is as follows.

============  ========  ===========  ======================
Instance      Position  Orientation  Key ports face
============  ========  ===========  ======================
u_slice_0     SW        R0           east, toward the centre
u_slice_1     SE        MY           west, toward the centre
u_slice_2     NW        R0           east, toward the centre
u_slice_3     NE        MY           west, toward the centre
============  ========  ===========  ======================

All slice ports lie on the slice's south edge, so the key ports of every
slice sit next to the die's vertical centre line. The lower slices face the
band directly. The wires of an upper slice cross the 12 um channel and run
south over the lower slice on M7, or through the central channel, where the
top can place repeaters. The top places no cells and no M7 straps over a
slice, and one slice abstract must close in all four placements.

Inside a slice the SRAMs stand in one row of eleven columns along the north
edge: eight bucket SRAMs, two filter columns and one pool column, each of the
last three holding two 256x64 SRAMs stacked. The columns are grouped in pairs
mirrored to face six pin channels of about 6.5 um. The macros are flipped
(MX or R180) so that their address, enable and clock pins lie at their south
end, next to the sub-bank logic. A channel has about 270 vertical tracks on
M3 and M5, so part of each pair's data pins leaves over the macros on M5 and
M6, which their obstructions leave free. The sub-banks lie below the macros
and the lanes along the south edge beside the key ports.

The top's pins are assigned to edges as follows. North abuts the SoC's L2
and has no pins.

=================  =====  ===================================================
Edge               Pins   Ports
=================  =====  ===================================================
west               132    ``s_axis_tdata[127:0]``, ``s_axis_tvalid``,
                          ``s_axis_tready``, ``s_axis_tlast``, ``s_axis_tuser``
east               67     ``m_axis_tdata[63:0]``, ``m_axis_tvalid``,
                          ``m_axis_tready``, ``m_axis_tlast``
south              35     ``clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``,
                          ``scan_out[15:0]``
north              0
=================  =====  ===================================================

Pins on the west and east edges use M4 and M6, and pins on the south edge
use M5. The slice's pins use M5 and, where needed, M3.

14 Clock, power and layers
==========================

14.1 Timing targets
-------------------

The targets are as follows.

=============================  ==============================================
Item                           Target
=============================  ==============================================
``func``                       740.7 ps (1.35 GHz), ``scan_en`` = 0
``shift``                      10 ns (100 MHz), ``scan_en`` = 1
Set-up corner                  SS, 0.63 V, 100 C, 5% OCV
Hold corners                   SS and FF, 5% OCV
Uncertainty                    22 ps set-up, 8 ps hold
Skew across both levels        120 ps, measured flat
Intake (``s_axis_*``)          300 ps input and output delay
Records (``m_axis_*``)         330 ps input and output delay
Scan ports in ``func``         30% of the period
Every port in ``shift``        30% of the period
``rst_n``                      one ``func`` period, by set_max_delay
Drive and load                 BUFx4_ASAP7_75t_R, 4 fF (intake, scan), 10 fF
                               (records)
SLVT cells                     35% at most at each level
Static IR drop                 3% per rail, 2.0% at the top, 1.0% in the slice
=============================  ==============================================

14.2 Clock
----------

The clock enters at the centre of the south edge. The top's tree drives the
four slice clock pins and its own registers and SRAMs, and it is balanced
against the slices' insertion delay, which each slice abstract reports. The
tree aims at 60 ps between the top's landing registers and the slices' port
registers. Clock gates are ICG cells in a wrapper (``vba_clock_gate``), with
the test enable tied to ``scan_en``, on each lane, each sub-bank and the
record path.

14.3 Power and layers
---------------------

Slices route on M1 to M6, and the top on M1 to M7 with M8 and M9 for power.
The SoC reserves every third M7 track, counted from the die's west edge, for
its NoC, so the top routes on two thirds of M7.

The slice's grid ends in M6 straps, which are its supply pins. The top's M8
straps lie over them and join them through M7 via stacks that keep off the
reserved tracks. Slice origins lie on the M8 strap pitch. M8 and M9 carry the
top's grid over the whole die. Power enters at the SoC's bumps, modelled as
feed points on the M9 straps under 16 um pads on a 40 um pitch for each
rail. SRAM power is taken as 5 mW per 256x128 and 3 mW per 256x64, since the
models carry none.

15 Sizes and margins
====================

15.1 Memories and area
----------------------

All memories are single-port fakeram macros behind wrappers. Read data is
valid in the cycle after the read and is registered there. The memories are
as follows.

=========  ===============  ===========  ====================================
Memory     Macro            Count        Contents
=========  ===============  ===========  ====================================
Bucket     fakeram_256x128  8 per slice  256 buckets per sub-bank, two SRAMs
                                         per sub-bank, two ways each
Pool       fakeram_256x64   2 per slice  512 overflow entries of the slice
Filter     fakeram_256x64   4 per slice  one 256-row filter per sub-bank
Intake     fakeram_256x128  1            FIFO of 256 beats
Record     fakeram_256x64   4            one FIFO of 256 records per slice
=========  ===============  ===========  ====================================

A 256x128 macro is 16.72 x 84 um (1,404.5 um²) and a 256x64 is 16.72 x 42 um
(702.2 um²). A slice holds 15,449 um² of SRAM and the top 4,213 um², 66,010
um² in all for the 61 macros. At about 0.12 um² a cell, the budget is as
follows.

=====================  =======  ==========  ==========
Level                  Cells    SRAM area   Cell area
=====================  =======  ==========  ==========
``vba_slice``          58,000   15,449 um²  7,000 um²
``vba_top`` own logic  35,000   4,213 um²   4,200 um²
Total                  267,000  66,010 um²  32,200 um²
=====================  =======  ==========  ==========

15.2 Slice and die outline
--------------------------

At 63% utilization, counted as cell and macro area over core area, a slice
needs (15,449 + 7,000) / 0.63 = 35,600 um², which is about 225 x 158 um. The
eleven macro columns take 11 x 16.72 = 184 um of the 225 um width and leave
41 um for the six pin channels. The slice size is set again from the first
synthesis, and the outline is fixed at RTL freeze.

The die is built up from the slices as follows.

======  =============================================================  ======
Axis    Parts (um)                                                     Size
======  =============================================================  ======
width   west strip 26, two slices 2 x 225, channel 12, east margin 2   490 um
height  south band 50, two slices 2 x 158, channel 12, north margin 2  380 um
======  =============================================================  ======

The outline is 490 x 380 um, 1.29:1 and wider than tall. The strip holds the
16.72 um intake SRAM with its halo and a few rows of logic. The band holds
the 42 um record SRAMs upright with their halos. Cells and macros fill 53% of
the die.

Every edge has ample room for its pins. The west edge has 132 pins on 380
um, and the slice's south edge has 507 pins on 225 um (462 at L = 1, 552 at
L = 3), which is one pin in about nine M5 tracks. Each upper slice sends
about 460 wires over its lower neighbour, against about 2,340 M7 tracks that
the reservation leaves free over a 225 um slice.

15.3 Stage budgets
------------------

Stage budgets are taken at the slow corner with the 5% derate. They are
derived as follows.

=================================================  ========
Item                                               ps
=================================================  ========
Period                                             740.7
Set-up uncertainty                                 -22
Scan flip-flop clock-to-output, derated            -116
Scan flip-flop set-up                              -30
Left for clock and data                            572.7
Within a level: local skew and clock derate        -52.7
Within a level: logic and wire                     520
Across levels: skew limit                          -120
Across levels: derate of the unshared clock paths  -62.7
Across levels: wire and buffers only               390
=================================================  ========

The derate of the unshared clock paths is an estimate (5% of about 600 ps of
insertion delay on each side). A path that crosses a level runs from a
boundary register to a boundary register. Its 390 ps are split as about 100
ps inside the slice and 290 ps at the top, which sets the slice's port
budgets. These budgets are derived from the longest placement (an upper
slice through M7) and checked flat in all four placements.

An SRAM read costs 240 ps with its derate, so its output is registered after
a few gates at most. SRAM set-up and hold are each 55 ps, so an SRAM input is
driven from a register through one mux at most, which leaves room for hold
buffers.

15.4 Key path
-------------

A key takes six cycles from a lane's output register to its sub-bank's
filter read, without contention. The stages are as follows, with the key in
the lane's output register in cycle t.

=======  ==============================  ===================================
Cycle    Key held in                     Path to the next stage
=======  ==============================  ===================================
t        lane output register (slice)    wire across the level, 390 ps
t+1      landing register (top band)     arbiter and crossbar mux, 520 ps
t+2      crossbar register (top band)    wire across the level, 390 ps
t+3      slice input register            hash of the key, 520 ps
t+4      sub-bank input stage            one mux to the filter SRAM, which
                                         is enabled in this cycle
t+5      filter read data                SRAM read, 240 ps, then register
=======  ==============================  ===================================

The testbench asserts this latency.

15.5 Throughput
---------------

The sustained throughput is 1.5L pixels per cycle at two blocks per band.
Spread over 4L lanes this is 0.375 pixels, or 0.75 walked keys, per lane per
cycle, against a peak of one key per lane per cycle.

The intake needs 1.5L / 8 beats per cycle, which is 0.375 at L = 2. A
single-port FIFO takes one write or one read per cycle, so it carries 0.75
accesses per cycle at L = 2. At L = 3 the demand is 0.5625 beats per cycle,
which only the bypass (a beat skips the SRAM when the FIFO is empty) can
carry.

With one key per cycle into each sub-bank, eight lanes into sixteen
sub-banks saturate near 0.79 keys per lane per cycle. A listed key costs two
cycles of its filter SRAM and two of its bucket SRAMs, so a sub-bank lists at
most 0.5 keys per cycle. The record port carries one record per cycle, so at
most one walked key in six (one in nine at L = 3) can be listed. The target
therefore rests on repeats, which the recent-key filter and the sub-bank
filter remove. Each record FIFO is single-port, so it carries 0.5 records per
cycle and the four together twice the port rate. L = 3 is taken only if the
workload shows that the intake, crossbar, sub-bank and record rates all
hold.

15.6 Static IR drop
-------------------

The drops of the two levels add, so the 3% limit is shared out. The top
carries the current of all four slices and its own from feed points 40 um
apart through M9 and M8, while a slice carries only its own current over
short M6 straps fed from the M8 straps above. The top therefore takes 2.0%
and the slice 1.0%. The assumed SRAM power is 58 mW per slice and 17 mW at
the top. Scaling from the feed-point spacing and this load gives about 1.5%
at the top and 0.4% in the slice. These figures are estimates until the
power-grid analysis runs with the workload's activity.
