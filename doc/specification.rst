===================================
Hendaye-VBA Specification
===================================

1 Design
========

Hendaye-VBA receives depth images with their camera configuration on one
AXI4-Stream and returns, for each frame, the list of 8x8x8 voxel blocks that
the integration engine must update. A block that has no entry yet is
allocated one. The design is built in ASAP7 at 1.50 GHz (666.7 ps) as a top
level, ``vba_top``, that holds four instances of one hardened partition,
``vba_slice`` (``u_slice_0`` SW, ``u_slice_1`` SE, ``u_slice_2`` NW,
``u_slice_3`` NE). It has one clock, ``clk``, and one active-low reset,
``rst_n``.

Each slice contains ``LANES`` walker lanes (L, set in ``vba_pkg``), four hash
sub-banks and an overflow pool. A lane turns depth pixels into block keys. The
top routes every key through a crossbar to its home sub-bank, which may be in
any slice. The sub-bank finds or allocates the entry and emits a record. The
top buffers the records of each slice and merges them onto the output stream.

L is 1. The plan allowed 1, 2 or 3, whichever brought the slice nearest its
budget of 58,000 cells at the first synthesis. One lane gave 59,206 cells and
two lanes 88,066 (run r01), so the design has one lane per slice and four in
all. Figures in this document assume L = 1 unless they say otherwise.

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

Unused bits are written as 0 and ignored. Up to release 1.5, W and H are
not checked against their ranges, and records for values outside them are
not specified. From release 1.6 (ECO 2) a configuration packet whose W is 0
or not a multiple of 8, or whose H is 0, is refused (section 9.3).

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

3.3 Stream ports
----------------

Every input of both streams enters a flip-flop before any logic.
``s_axis_tvalid`` is captured as it arrives, and the intake forms the
handshake only after both ``s_axis_tvalid`` and ``s_axis_tready`` are
registered. ``m_axis_tready`` is registered before any use.
``s_axis_tready`` is a flip-flop output gated with the reset of the intake.

Records leave through a two-entry output buffer. ``m_axis_tdata``,
``m_axis_tlast`` and ``m_axis_tvalid`` come from its flip-flops through a 2:1
multiplexer whose select is formed from registers only, and ``m_axis_tvalid``
is gated with the reset of the record unit. Because ``m_axis_tready`` is seen
one cycle late, the buffer learns in cycle n + 1 that the record shown in
cycle n has left. The second entry holds the next record ready for that
cycle. A record shown on ``m_axis`` stays, unchanged, until it is taken or
the record unit is reset.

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
(d - mu) and (d + mu) by dir directly, which gives the same result. The
lanes form mu*dir once per beat and step it by mu*M[c][0] from pixel to
pixel. Where dir wraps at 32 bits within the beat, the stepped product is
corrected by -mu*2^32 on an upward wrap and by +mu*2^32 on a downward wrap,
so that it stays mu times the wrapped direction.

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

The walk defines the keys of a band and their order. Any exact formulation
of it may be used. The lanes rank the axes by the pairwise differences
(E[a] - E[b]) / D[c], with c the third axis, held in 32 bits. A step on
axis a adds 256 * D[b] to the difference of the pair (a, b), and a step on
b subtracts 256 * D[a]. The sign of each difference orders the axes exactly
as E does, ties included.

The key of a block is its three coordinates as 12-bit two's complement
values, x in [35:24], y in [23:12] and z in [11:0].

In the lanes, the ray unit forms d*dir as four products of 4-bit slices of
d with the signed direction, each exact, and in the same stage the bases
o*2^16 - mu*dir and o*2^16 + mu*dir, so that the next stage adds five terms
for near and for far. It reads o one stage ahead of the sum, which is safe
because the origin is written only between frames. The band unit holds each
product f[a]*D[b] as two partial products, by f[8:4] and by f[3:0], and adds
the four of a pair into the difference as it loads the look-ahead register.
Neither form changes a latency. Both were adopted for release 1.4 on the
timing record of run r92.

5.1 Recent-key filter
---------------------

Each lane holds the last eight keys that it sent in the current frame. A
walked key equal to one of them is dropped. Any other key is sent and
replaces the oldest. The filter is emptied when a frame starts. It only
removes repeats, which leaves the set of records of a frame unchanged.

5.2 Lane timing
---------------

A lane holds up to two beats, one walked and one waiting. For an idle lane
and a beat whose pixel 0 has a band, the cycles are as follows, counted from
the cycle in which ``job_valid`` is high at the slice's pin.

===============================================  ======
Event                                            Cycle
===============================================  ======
``job_valid`` high at the slice's pin            0
``job_valid`` in the slice's job register        1
first key out of the DDA                         16
first key on ``kout_valid``                      18
===============================================  ======

The slice's input register adds the first cycle, so the lane itself takes
17 cycles from its job input to its key output, which drives the slice's
``kout_valid`` pin directly.

The lane takes one pixel per cycle, so a first band at pixel i starts i
cycles later.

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

The bucket stays locked from its read until its last write, or until its
outcome is known where the key writes nothing. Since entries are never
freed, a bucket with a free way has no chain, and its free ways are always
the highest-numbered ones.

7.4 Sub-bank rules
------------------

The following rules complete section 7.3. The RTL must follow them.

1. A key that writes nothing (a repeat whose stamp is already current, or a
   full record) releases its bucket lock in the cycle in which its outcome
   is known.
2. A listing ends with its filter write, and the lock is held until then.
   A way hit or insert writes the bucket and the filter row in one cycle. A
   chain insert writes the pool entry, then the link, then the filter row.
3. An insert writes the current stamp. A second copy of the key that read
   the filter before the first copy wrote it waits on the lock and is then
   dropped on that stamp.
4. The filter row is written only for a listing, never for a full record.
   The filter compare includes the stamp.
5. At each single-port memory a write wins over a read. The chain's writes
   come first, then those of the write stage, then the bucket read and then
   the filter read.
6. The bucket read checks the registered lock state. A lock released in one
   cycle is seen free in the next, and no bypass is provided.
7. A key at the head of the input queue that waits for its lock holds back
   the keys behind it, so keys are never reordered inside a sub-bank.
8. A new pool entry is written in the pool access that allocates it. The
   link that points to it is written afterwards, to way 0 through the bucket
   port or to the previous pool entry through the pool arbiter.
9. The pool arbiter serves one access per cycle, in request order, with at
   most one request outstanding per sub-bank. A request is served in the
   cycle after it is raised at the earliest. Two requests raised in one cycle
   may be served in either order.
10. Hit and insert records are made when the outcome is known, ahead of the
    stamp and filter writes of the same key.

These rules were settled with two Murphi models of the protocol at the
smallest size at which requests collide: two sub-banks that share one pool
arbiter and allocator, buckets of two ways, a pool of two entries and a
filter of one row per sub-bank. One model exchanges messages between lanes,
crossbar, sub-bank contexts, lock, pool and record port, and treats any
unexpected message as an error. The other steps the sub-bank pipeline one
clock at a time. The checks that the models make are as follows.

============  ================================================================
Class         Check
============  ================================================================
Ownership     A way or pool entry is written only by the key that holds the
              lock of its bucket, and a pool entry is allocated once.
Data          A key is inserted once, a hit names the key's own slot, a valid
              slot never changes its key, and no link leads to an empty pool
              entry.
Order         New keys of one bucket take the lowest free way in arrival
              order, and the pool arbiter grants in arrival order.
Listing       A key is listed at most once per frame, a drop follows a
              listing in the same frame, and a drained frame has listed every
              key that was not refused.
Deadlock      From every reachable state, every key of the frame can leave.
============  ================================================================

The models leave out frame changes and the scrub (a stamp is either old or
current), the drain before a configuration, back-pressure on the record
port, the second pool SRAM and the crossbar's round-robin order, which they
replace by free interleaving. A busy chain engine meeting the overflow of a
second bucket of the same sub-bank is not reached at this size.

The models check the protocol rules, not the RTL. The RTL sub-bank is
shaped differently. It sends a key to the bucket read only while its
decision stage is empty, so that the read never meets a bucket write, and
while its chain engine is idle. Its lock compares the head key's bucket with
the keys in the two stages ahead (read and read data). Concurrent
assertions in ``vba_subbank`` check that the read, read-data, decision and
chain stages never hold two keys of one bucket.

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
at once. The divide and the multiplies of section 4 are done serially, so
applying a configuration takes about 320 cycles. The write of register 14
empties the lanes' recent-key filters and starts the scrub (section 9.5), or
the clear if its clear bit is set.

The dispatch then hands the depth beats, in stream order, to lanes that have
a job credit, in turn, passing over a lane without one. Every lane holds
both of its job credits when a frame starts, so the first 8L beats go to the
lanes in turn, beat k + 4L to the lane of beat k. Which lane walks a beat
does not change the set of records of the frame. A job passes two registers on its way to a slice,
a stage register beside the lane choice and a job register beside that
slice's pins. Neither has a load enable, because ``job_valid`` alone
qualifies the data. The job credit loop is then about 7 cycles, against at
least 8 cycles that a lane takes to walk a beat, so the two job entries of a
lane cover it. Records of the frame leave in any order. After the
last beat of the depth packet the top waits for the drain, then sends the
end-of-frame record with the frame's counts. Every record of a frame
precedes its end-of-frame record, and every record of the next frame
follows it.

9.2 Drain and idle
------------------

A slice's ``idle`` is registered. It is high when no lane holds a beat or
walks a band, every lane holds its full count of key credits, no input
queue, sub-bank or pool stage holds a key and no record waits in the
slice. It does not wait for the slice's record credits to return, because
the top's drain holds its own record FIFOs empty. It is low in reset and
while a clear or a scrub runs.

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
frame and does not advance the frame counter. It sets the length error bit
of the next frame that opens, not of the frame it closes.

From release 1.6 (ECO 2) a configuration packet is accepted only if it has
five beats and its word 1 gives W with bits [2:0] at 0 and bits [10:3] not
all 0, and H not 0. A packet that fails the second test is refused, and a
refused packet is handled exactly as one of wrong length: it closes an open
frame as truncated, opens no frame, does not advance the frame counter,
writes no slice register (so neither its stamp nor its clear bit takes
effect), and sets the length error bit of the next frame that opens. The
interface, section 3.3, gives the outcome where a refused packet meets other
requests.

The configuration unit holds W and H in the registers that the packet's
first beat loads, and forms the size-valid signal from them: W[2:0] = 0,
W[10:3] not 0 and H not 0. That beat is taken from the head of the intake
FIFO only once the previous frame's end-of-frame record has been accepted,
so no earlier frame's record reads these registers. From the cycle after
the first beat, while the packet lasts, the intake sets the beat count of
a packet that fails the test to 7, the value at which the count stops past
the fifth beat. The packet's last beat then never has index 4, so the
packet ends as one of wrong length, and every later effect follows from
that. Its beats after the second load no configuration register. The
unapplied W and H stay in the registers until the next configuration
packet's first beat, and nothing reads them meanwhile: no frame is open,
so depth packets are discarded without reading W or H. The beat count is 0
from reset until the first configuration packet, so the registers' unknown
state after reset has no effect.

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

9.6 Latency
-----------

The first-record latency of a lone beat whose keys are all resolved in their
buckets (a way hit or a way insert, section 7.3, steps 3 and 4) is specified
as follows, and the testbench checks it exactly. A lone beat is a depth
packet of one beat with one non-zero pixel, offered when the design is idle,
the configuration and any clear have ended, and no other key is in flight.
The latency is counted from the cycle in which the beat is taken on
``s_axis`` to the first cycle in which its first record is shown on
``m_axis``.

========================================  =============
Non-zero pixel                            Cycles
========================================  =============
position 0                                38
position i (1 to 7)                       38 + i
========================================  =============

A key resolved in the pool (section 7.3, steps 5 and 6) takes longer, by
the pool accesses of those steps. No requirement bounds it, and the
first-record latency of a lone beat with such a key is not specified.

10 Shared resources and ordering
================================

Where requests meet on one resource, the outcome follows the order in which
they arrive there. The records of a frame are compared as a set of
(type, key) pairs, and the rules below say which parts of them depend on
that order.

- Two lanes to one sub-bank. The crossbar grants one key per cycle to each
  sub-bank, round-robin over the 4L landing buffers, so a waiting key is
  granted after at most 4L - 1 others. The order in which keys of different
  lanes reach a sub-bank is free within the lead bound of the Hendaye-VBA
  Interface, section 9.1. Keys of one lane for one sub-bank keep their
  order.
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

``s_axis_tready`` and ``m_axis_tvalid`` are gated with the reset of the unit
behind them, so neither port completes a transfer while that unit is in
reset. The valid and credit outputs between the levels (``job_valid``,
``kin_valid``, ``kout_credit`` and ``rec_credit`` of the top, ``job_credit``,
``kout_valid``, ``kin_credit`` and ``rec_valid`` of a slice) are registers
that the reset clears, and they are not gated. Such an output can still be
high in the first cycle of reset, between edges 4 and 5, but the register
that receives it takes its own reset at edge 5, so nothing is transferred.
From edge 5 on these outputs are low. Each sender holds the receiver's full
depth in credits when it leaves reset. The gates of the lanes, the
sub-banks and the record paths are open while their unit is in reset, so
registers behind them see the reset. The gates of the SRAMs follow their
chip enables in reset, because nothing behind them has a reset.

After reset the map is cleared (section 9.4), no frame is open and the frame
counter is 0. Counting the first rising edge that samples ``rst_n`` high as
edge R, every unit leaves reset at edge R + 20, and ``s_axis_tready`` is
high from the cycle that begins at edge R + 21 (Hendaye-VBA Interface,
section 10). A beat offered from edge R on is taken at edge R + 22.

``rst_n`` is asynchronous at the pin and drives only the first synchronizer
stage. It has no input delay. A set_max_delay of one ``func`` period, with
clock latency ignored, bounds the path, and its hold is not timed because
the synchronizer follows. A port delay counted from the
tree's mean arrival (516 ps) would fall inside the same bound. In ``shift``
``rst_n`` is held high by case analysis, because shifting needs the reset
released.

12 Scan
=======

Every register is on a scan chain. ``scan_en`` is the one input that is not
registered and is on no chain. It is buffered from its pin to every scan
enable, clock-gate test enable and SRAM wrapper at both levels, and it is
held by case analysis in each mode (0 in ``func``, 1 in ``shift``). While
``scan_en`` is high every SRAM chip enable is forced low and every clock gate
is open. Shifting leaves the registers inconsistent with the SRAMs, so the
design needs a reset before functional use.

Each slice has four chains. The top's flip-flops are split into 16 segments
of equal length within one flip-flop, taken as vertical strips from west to
east, and the west strips serve the chains of the west slices. The top
chains are built as follows, for k = 0 to 15.

=====  ===========================================================
Order  Chain k passes
=====  ===========================================================
1      ``scan_in[k]`` and its port buffer
2      the flip-flop of top segment k nearest that pin
3      chain k mod 4 of slice k div 4
4      the rest of top segment k, from the flip-flop nearest the point
       where the slice's scan output enters the band to the flip-flop
       nearest ``scan_out[k]``
5      the port buffer of ``scan_out[k]``
=====  ===========================================================

The order keeps every scan port between a pin and a top flip-flop, and the
path into each slice between registers. The slices' clock pins are reached
well before the top registers' mean arrival, from which the port budgets
count (section 14.2). A scan input that went straight into an upper slice
therefore missed its budget by up to 28 ps once the clock tree stood. A chain that
ended in a slice drove ``scan_out`` from the slice's own output across the
lower slice, where the top places no buffer. Every scan port has its own
buffer next to the pin.

Slice chain n takes the n-th vertical strip of the slice's flip-flops,
counted from west to east, runs north through the strip's west half and
back south through its east half, and has a buffer at each scan port. No
chain at either level ends on the first flip-flop of a synchronizer. Each
scan flip-flop passes its inverted output (QN) to the next, so a bit is
inverted at every flip-flop it passes.

Flip-flops are swapped for scan cells after the floorplan and stitched by
location after global placement. Shift runs at 100 MHz.

13 Floorplan
============

The die is 511.87 x 391.50 um. The four slices form a 2x2 cluster that
stands on a band along the south edge, 48.6 um tall, and to the right of a
strip along the west edge, 28.08 um wide. The channel between the two slice
columns is 11.55 um wide. The channel between the two slice rows is 6.59 um,
the widest gap within 12 um that keeps both rows on the pitch of the M8
straps (section 14.3). The channels hold no cells. Their rows are removed
and placement blockages cover them.

The band holds the crossbar at its centre, the dispatch, the configuration
unit, the reset and clock entry, and all landing registers beside the
arbiter. At its east end the four record SRAMs stand in one row, each with
its pins on its west edge and a 12.96 um column of logic before it, and a
10.8 um column is left between the last one and the east pins. As two facing
pairs, three SRAMs' pins lay behind the first one, and the wires to them
crossed it on M6, the only horizontal layer left over an SRAM, so global
routing overflowed there (run r74).

Each record FIFO's registers, its landing registers included, start global
placement firm in the logic column west of their own SRAM, three to a row,
and are released once global placement ends. They draw the FIFO's
gates to the column, so each SRAM's read and write data stay beside it, and
only a FIFO's input and its output head cross the row. Left free, the
placer drew the logic of FIFOs 1 to 3 west of the first SRAM, and global
routing of release 1.4 overflowed on 797 edges, 576 of them on M6 in and
beside that column (run r95). A placement region for each column held only
the registers and kept their gates out, and the overflow rose to about
300,000 edges (run r96). The firm start brings it to 17 edges.

The intake SRAM is 84 um tall in every orientation that keeps its M4 pins on
a vertical edge, so it stands upright at the east side of the strip, just
above the band, with its pins facing the intake logic and the west pins.
The intake logic is placed beside the SRAM and in the band. The strip above
the SRAM and its halo is blocked and has no rows. Without the blockage the
placer put the upper west slice's boundary logic there, because the strip is
nearer that slice's pins than the band, and its wires then ran along the
channel between the slices (run r31).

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
band directly. The wires of an upper slice cross the channel between the
rows and run south over the lower slice on M7, without repeaters. Repeaters
in the central channel were tried and dropped, because the cells there
overflowed global routing. The top places no cells and no M7 straps over a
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

Pins on the west and east edges use M4, and pins on the south edge use M5.
The west pins lie within the 84 um beside the intake SRAM, the east pins
within the height of the band, and the south pins within 30 um of the die's
vertical centre line, with ``clk`` at the centre. The slice's pins all use
M5, with six M5 tracks between neighbouring pins.

13.1 Spare cells
----------------

From release 1.5 both levels carry spare cells in their base layers, so that
a functional fix after tape-out can be made in metal and vias alone. The
spares stand in clusters. Every cluster holds the same mix, so a fix of a
few gates, a multiplexer or a register finds every cell it needs in the
cluster nearest to it. The mix of one cluster is as follows. No spare is
SLVT, so spares do not count in the SLVT share's numerator, and LVT gates
are fast enough for a fix on a path with the margins below.

=========  ========================  =====  =====  ================================
Kind       Cell                      Drive  Count  Serves
=========  ========================  =====  =====  ================================
inv        ``INVx2_ASAP7_75t_L``     x2     2      polarity, multiplexer select
buf        ``BUFx4_ASAP7_75t_L``     x4     1      a long or loaded fix output
nand2      ``NAND2x1_ASAP7_75t_L``   x1     2      gating, enables
nor2       ``NOR2x1_ASAP7_75t_L``    x1     2      gating, enables
nand3      ``NAND3x1_ASAP7_75t_L``   x1     1      a three-input term
nor3       ``NOR3x1_ASAP7_75t_L``    x1     1      a three-input term
and4       ``AND4x1_ASAP7_75t_L``    x1     2      a decode or a zero test
or4        ``OR4x1_ASAP7_75t_L``     x1     1      a decode or a zero test
aoi22      ``AOI22x1_ASAP7_75t_L``   x1     1      a two-way select, inverted
oai22      ``OAI22x1_ASAP7_75t_L``   x1     1      a product of sums
ao22       ``AO22x1_ASAP7_75t_L``    x1     1      a 2:1 multiplexer with an inv
xor2       ``XOR2x1_ASAP7_75t_L``    x1     1      a compare or a parity bit
dff        ``DFFHQNx1_ASAP7_75t_R``  x1     2      a register
=========  ========================  =====  =====  ================================

The gates are LVT. The flip-flops are RVT, as every register of the design
is, since the clock tree builder gives its sinks the registers' flavour.
A cluster thus has 18 spares and one tie cell, ``TIELOx1_ASAP7_75t_L``. The
library has no 2:1 multiplexer cell, so a multiplexer is an ``ao22`` whose
select comes true and inverted through an ``inv``. The register is the
plain flip-flop that synthesis maps every register to before the scan swap.
A constant 1 comes from an ``inv`` on the tie net.

One cluster serves a fix of a few gates: a qualifier added to an enable or
a select, a term added to or inverted in a condition, a compare of one or
two bits, a multiplexer of one or two bits, or a register of one or two
bits. A fix of a bus, a counter or a wide compare takes about one cluster
for every two bits, so it can be made in metal only where enough clusters
lie within reach of the bus.

Spares are connected as follows.

* Every input is tied to 0 through the cluster's own tie cell, on a net
  ``spare_<region>_<NN>_zero``. Outputs are left open.
* Every name starts with ``spare_``: a cluster is ``spare_<region>_<NN>``, its
  cells ``spare_<region>_<NN>_<kind>_<k>`` and its tie cell
  ``spare_<region>_<NN>_tielo``. Scripts and sign-off entries find spares by
  this prefix.
* The flip-flops' clock pins are on the root clock net ``clk``, ahead of
  every clock gate, from placement on. The clock tree balances them with
  the other registers, and an ECO that uses one changes no clock net. Such
  an ECO connects D and QN, takes D off the tie net, and keeps the clock
  pin as it is. In a gated unit it adds the hold multiplexer from the same
  cluster, and it builds any reset from the cluster's gates. A used spare
  flip-flop is a register on no scan chain, so such an ECO lists it with
  its count. A spare flip-flop costs its clock pin's energy in every
  cycle.
* Spares are added after the scan chains are stitched, so they stay off the
  chains. The scan check counts them apart from the other flip-flops.
* Gates, tie cells and tie nets are kept from repair and resizing. The
  flip-flops are left free, because the clock tree builder refuses a sink
  that may not be touched. They have no timing path, so repair never
  touches them.

Fixes are likely where control decisions are made, so the regions of each
level follow those units. The registers of each region are found by their
names, which flat synthesis keeps for registers and not for gates, so they
stand for the unit's placement.

=======  ========  ==========================================  =========================
Level    Region    Registers                                   Fixes likely in
=======  ========  ==========================================  =========================
top      intake    ``u_intake.*``                              packet rules, FIFO
top      config    ``u_config.*``, ``u_reset.*``               configuration, frame start
top      dispatch  ``u_dispatch.*``                            lane choice, job credits
top      xbar      ``u_xbar.*``                                arbiter, landing
top      records   ``u_records.*``                             record FIFOs, output order
slice    lane      ``gen_lane*u_walker.*``                     lane control, beat walk
slice    subbank   ``gen_subbank*u_subbank.*``                 probe, lock, insert
slice    pool      ``u_pool.*``                                pool arbiter, allocation
slice    records   ``gen_rec_fifo*``, ``rec_*``,               record FIFOs, credits
                   ``sb_rec_credit*``
slice    ports     ``job_*``, ``kin_*``, ``cfg_*``,            port registers
                   ``start_*``
=======  ========  ==========================================  =========================

The reach of a region is the distance at which a three-gate fix, placed at
the point of the region farthest from any cluster, still meets 666.7 ps with
the region's present set-up margin. The fix is taken as two x1 gates side by
side in the cluster and a third that drives the wire back. At the slow
corner, with the platform's wire estimate of 32.3 ohm and 0.173 fF per um,
the added delay T(R) of a fix at distance R um is as follows.

=================================================  ======================
Term                                               Delay (ps)
=================================================  ======================
two gates in the cluster at 2 fF (NAND2x1, rise)   2 x 23.4 = 46.8
third gate, intrinsic part                         16.0
extra wire load on the original driver and on the  2 x 5.1 x 0.173 R
third gate (5.1 ps/fF each)                        = 1.76 R
Elmore delay of the two wires                      2 x 0.69 x 0.5 x rc R²
                                                   = 0.00386 R²
Total T(R)                                         62.8 + 1.76 R + 0.00386 R²
=================================================  ======================

T(40) is 139 ps, T(30) 119 ps and T(20) 99.5 ps. A fix at the cluster
itself costs 62.8 ps. The region's margin is the median setup slack of its
registers' data pins at the slow corner on release 1.4's layouts, rebuilt in
run r95. The reach is the largest R, in steps of 5 um and at most 40 um,
with T(R) at or below that margin.

=======  ========  =========  ======  ======  ======  ========  =========
Level    Region    Registers  Worst   p10     Median  Reach     T(reach)
=======  ========  =========  ======  ======  ======  ========  =========
top      intake    1,707      8.9     69.8    137.4   35 um     129 ps
top      config    923        20.4    69.8    142.6   40 um     139 ps
top      dispatch  946        64.6    108.3   206.3   40 um     139 ps
top      xbar      1,592      26.0    77.7    156.8   40 um     139 ps
top      records   1,841      33.1    83.5    119.6   30 um     119 ps
slice    lane      3,954      9.6     36.9    121.5   30 um     119 ps
slice    subbank   7,076      12.5    62.0    138.5   35 um     129 ps
slice    pool      231        36.0    54.7    140.1   40 um     139 ps
slice    records   973        33.4    129.4   180.5   40 um     139 ps
slice    ports     359        12.2    21.5    51.7    none      63 ps
=======  ========  =========  ======  ======  ======  ========  =========

Slack figures are in ps. The slice's port registers close the port budgets
(section 15.3) with a median of 51.7 ps, so no three-gate fix meets timing
there at any reach. A fix of one gate (about 25 ps) or a fix on a path with
more slack can still be made there. Its reach is held to 15 um, so that
such a fix loses little to the wire. Half of every region's
registers have less margin than the median, and a fix on such a path meets
timing only nearer to a cluster or with fewer gates. In the lanes the
tenth of the registers with least slack (below 36.9 ps) cannot take a
three-gate fix at all, so a fix on the band and ray paths must be made
within their existing logic.

On release 1.5's layouts (run r99) the margins moved, and the following
table gives each region's median and the share of its registers whose
slack covers T(reach), which is the share of fix points where a three-gate
fix at the full reach meets timing.

=======  ========  ======  ======  ======  ========  =========
Level    Region    Worst   p10     Median  T(reach)  Covered
=======  ========  ======  ======  ======  ========  =========
top      intake    30.6    82.1    138.0   129 ps    58.2%
top      config    32.8    84.3    135.3   139 ps    47.1%
top      dispatch  49.2    96.1    194.2   139 ps    65.6%
top      xbar      7.3     58.5    140.2   139 ps    50.4%
top      records   13.5    85.7    121.0   119 ps    52.7%
slice    lane      14.6    37.0    137.6   119 ps    57.4%
slice    subbank   12.0    58.5    148.0   129 ps    62.5%
slice    pool      27.0    48.5    101.5   139 ps    39.0%
slice    records   15.0    142.5   199.3   139 ps    91.7%
slice    ports     5.5     8.8     19.6    90 ps     6.4%
=======  ========  ======  ======  ======  ========  =========

The medians of the top's configuration region and the slice's pool now
lie below T at their reach. No register lies that far from a cluster,
though: every pool register is within 13.5 um of one and every
configuration register within 15.3 um (run r98), where a three-gate fix
costs 87 and 91 ps, below both medians. The median of the slice's port
registers fell from 51.7 to 19.6 ps, so a fix there is limited to a gate
on a path with slack. Hold buffers cost it: 313 of the 336 port inputs
carry one in release 1.5, against 153 in release 1.4, at about 31 ps each
at the slow corner. The slice's tree is deeper with the spare clusters
(644 clock buffers against 358), so the early and late spread between an
input's reference pin and its register is about 9 ps larger at the fast
corner (run r104).

Clusters are placed by script after the scan stitch and setup repair of the
placement stage, ahead of detailed placement and the clock tree. The
registers of each region are counted in bins of 20 um, and each bin with at
least eight of them gets a cluster at their centroid, which detailed
placement then legalizes. A register still farther than nine tenths of its
region's reach from every cluster gets a cluster of its own. A register of
a placement region (the top's record output stage) is taken where that
region will hold it, and a cluster that falls in a region joins the
region's group, since detailed placement keeps other cells out of it.
The 20 um pitch puts every register within about 22 um of a cluster,
inside every reach above, and four more clusters were added for reach in
the slice. Each level must have at least 1% of its placed standard cells as
spares, taps, fill and decaps aside. Release 1.5 has 89 clusters in the
slice (1,602 spares, 1.96% of 81,796 cells) and 78 at the top (1,404
spares, 3.99% of 35,165 cells), run r99. The top's clusters lie in the
south band and the west strip, where its units are, and the slice's in the
lane and sub-bank logic beside its SRAMs.

``scripts/check_spares.py`` reads each level's final DEF and checks the
count and share, every cluster's mix, the reach of every region's
registers, and that every unused spare has its inputs on its tie net and
its outputs open. The scan check reports the spare flip-flops and fails if
any of them is on a chain.

Sign-off needs no entry for the spares. They add no output port, undriven
net or driven input that the structure check names, and the equivalence
checks compare registers that reach an output or another register, which a
spare flip-flop with an open output does not. Run r95 confirms this at
both levels. The power analysis counts the spares' leakage and the spare
flip-flops' clock pins, and the drop analysis their current.

The mix was sized for logic fixes. Its first timing fix, release 1.6.1's
hold at four of the top's outputs in flat timing, showed what it lacks for
hold (run r102). A spare cell adds hold in steps of 10 to 35 ps, against
the 1.4 to 7.9 ps that were missing, and costs about twice its hold in
set-up at the slow corner, since it drives the output buffer's input
through the detour's wire. The x1 gates (OR4, XOR2, AND4 with joined
inputs) cost up to 90 ps of set-up and serve no hold fix. The buffer and
an inverter pair serve, and within 20 um of the record data outputs'
buffers four clusters hold four buffers and eight inverters, of which the
fix took three buffers and two inverters. A later base should add a delay
cell to the mix, or a second buffer and inverter pair to the clusters
beside the output pins.

14 Clock, power and layers
==========================

14.1 Timing targets
-------------------

The targets are as follows.

=============================  ==============================================
Item                           Target
=============================  ==============================================
``func``                       666.7 ps (1.50 GHz), ``scan_en`` = 0
``shift``                      10 ns (100 MHz), ``scan_en`` = 1
Set-up corner                  SS, 0.63 V, 100 C, 5% OCV
Hold corners                   SS and FF, 5% OCV
Uncertainty                    22 ps set-up, 8 ps hold
Skew across both levels        120 ps, measured flat
Intake (``s_axis_*``)          300 ps input and output delay
Records (``m_axis_*``)         330 ps input and output delay
Scan ports in ``func``         222.3 ps, at least 30% of the period
Every port in ``shift``        30% of the period
``rst_n`` in ``func``          one period by set_max_delay from the pin,
                               clock latency ignored, no input delay, hold
                               not timed (section 11)
``rst_n`` in ``shift``         held at 1 by case analysis
SRAM macros                    10% derate on their delays, since their
                               models are typical-only
Drive and load                 BUFx4_ASAP7_75t_R, 4 fF (intake, scan), 10 fF
                               (records)
SLVT cells                     35% at most at each level
Static IR drop                 3% per rail, 2.0% at the top, 1.0% in the slice
=============================  ==============================================

14.2 Clock
----------

The clock enters at the centre of the south edge. The top's tree drives the
four slice clock pins and its own registers and SRAMs, and it is balanced
against the slices' insertion delay, which each slice's timing views report.
At both levels the tree is built of LVT buffers with a skew bound of 30 ps.
The tree aims at 60 ps between the top's landing registers and the slices'
port registers. At both levels each SRAM's clock gate is placed beside the
SRAM's clock pin before the tree is built, so that the tree balances the
gate with the registers. At the top, each slice clock pin is driven from a
tap and driver in the band right below it, and the post-route repair adds
25 ps delay stages ahead of a slice whose registers would otherwise arrive
early against the mean of the top's registers. A slice adds about 244 ps
inside (from its sign-off run, an estimate), so its clock pin is reached
well before the top registers' mean arrival, from which the port budgets at
both levels count. Flat timing of both levels measures 50.1 ps of skew
across all register and SRAM clock pins at the slow corner and 44.9 ps at
the fast corner (run r94). No useful skew is built in. Clock gates are ICG cells in a wrapper
(``vba_clock_gate``), with the test enable tied to ``scan_en``, on each
lane, each sub-bank, the record path and each SRAM.

Each SRAM macro at both levels sits behind a gate of its own, enabled by the
chip enable that its wrapper receives. The macro's model draws 2.69 pJ in
every cycle of its clock pin, enabled or not, so the macro is clocked only
in the cycles that access it. Its read data then holds the last word read
until the next access. The gates were added for release 1.3, on the power
record of run r88.

While ``scan_en`` is high every clock gate at both levels is open, so that
the chains shift through every register.

14.3 Power and layers
---------------------

Signals route on M2 to M6 in a slice and on M2 to M7 at the top, and M8
and M9 carry only the supply. The SoC reserves every third M7 track, counted
from the die's west edge, for its NoC. The top's M7 track grid holds only
the other two, so neither router can use a reserved track.

The slice's grid ends in M6 straps, which are its supply pins. The top's M8
straps lie over them and join them through M7 via stacks that keep off the
reserved tracks and are dropped in narrow columns over the slices' M6 pins.
Slice origins lie on the M8 strap pitch. M8 and M9 carry the
top's grid over the whole die. Power enters at the SoC's bumps, modelled as
feed points on the M9 straps under 16 um pads on a 40 um pitch for each
rail. The SRAM models carry only the energy of the clock pin, so SRAM power
is taken as 5 mW per 256x128 and 3 mW per 256x64 on top of it.

The grid's straps are given in the following table. Positions count from
the die's lower-left corner, and a slice's M6 rows follow its origin.

=====  ==========  ==========  ============================================
Layer  Level       Width (um)  Pitch per rail and position
=====  ==========  ==========  ============================================
M5     slice       0.12        5.44 um, VDD and VSS 0.192 um apart
M5     top         0.12        5.4 um, VDD and VSS 0.192 um apart
M6     slice, top  0.288       5.44 um, VDD 2.688 um (42 tracks) above VSS,
                               the next VSS 2.752 um (43 tracks) above VDD
M7     top         0.032       one-track stacks, every 6 tracks over the
                               slices and every 96 elsewhere, on tracks
                               1 mod 3 only
M8     top         1.6         5.44 um, centred on each M6 row of its rail
M9     top         0.96        4 um, VSS centred 0.52 um and VDD 2.4 um past
                               a multiple of 4 um
=====  ==========  ==========  ============================================

The SoC's VDD bumps are centred at (20 + 40i, 20 + 40j) um and its VSS
bumps at (40i, 40j) um, for every integer i and j whose pad reaches over
the die. Each pad is a feed point on every M9 strap of its rail whose
centre line lies under it, taken every 4 um along the strap within the
pad. With the M9 phases above, every pad covers four straps of its rail,
except the VSS pads centred on the die's west edge, which reach half over
the die and cover one. A fed strap of each rail then lies within 6.7 um of
each slice's middle, where the drop analysis draws the slice's current, so
both rails are fed alike (run r89). The feed points
of the sign-off configuration are generated from the final layout by
``scripts/feed_points.py``. A bump map of another phase has not been
judged.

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
um² in all for the 61 macros. At about 0.12 um² a cell, the plan budgeted
the area for two lanes per slice as follows.

=====================  =======  ==========  ==========
Level                  Cells    SRAM area   Cell area
=====================  =======  ==========  ==========
``vba_slice``          58,000   15,449 um²  7,000 um²
``vba_top`` own logic  35,000   4,213 um²   4,200 um²
Total                  267,000  66,010 um²  32,200 um²
=====================  =======  ==========  ==========

The lane count moves the size most. At the first synthesis (run r01) one
lane gave 59,206 cells per slice, and the second and third lanes added
28,860 and 23,654 cells. A lane is therefore about 24,000 to 29,000 cells
against the plan's 19,000, and the rest of the slice (four sub-banks, the
pool, the boundary registers and the SRAM and clock-gate wrappers) about
30,000 to 35,500 cells against the plan's 20,000, so L is 1 (section 1).

The top's own logic holds the intake, the configuration unit with its
serial divider and multiplier, the dispatch, the crossbar with its 4L
landing buffers and 16 outputs, the record FIFOs and merge, and the reset
synchronizer and stretcher. The plan's 35,000 cells assumed eight lanes.
With four, the crossbar has half its inputs and the dispatch serves half
the lanes, while the intake, the configuration unit and the record path do
not depend on L. No count per unit was taken.

The planned sizes for L = 1 are those of the synthesis of the frozen RTL,
which carries the whole function. They are as follows, with cells counted
without the SRAMs.

=====================  =======  ==========  ======
Level                  Cells    SRAM area   Run
=====================  =======  ==========  ======
``vba_slice``          62,496   15,449 um²  r71
``vba_top`` own logic  23,367   4,213 um²   r72
Total                  273,351  66,010 um²
=====================  =======  ==========  ======

The total is 2.4% over the plan's 267,000. After layout, with clock tree,
hold, repair and port buffers, the levels are as follows, taps and fill
aside.

=====================  ======  ==========  ==========
Level                  Run     Cells       Cell area
=====================  ======  ==========  ==========
``vba_slice``          r91     71,568      10,577 um²
``vba_top`` own logic  r91     33,398      5,196 um²
=====================  ======  ==========  ==========

The whole block then holds 319,670 cells.

15.2 Slice and die outline
--------------------------

At 63% utilization, counted as cell and macro area over core area, the
plan's slice needed (15,449 + 7,000) / 0.63 = 35,600 um², about
225 x 158 um. The synthesized slice holds 8,862 um² of cells beside its
SRAMs, 24,311 um² in all (run r60), and so needs 24,311 / 0.63 =
38,589 um². The eleven macro columns take 11 x 16.72 = 184 um of the
width. The layout flow sets the core 233.4 um wide, which leaves 49 um for
the six pin channels and brings the die to the 1.3:1 outline (run r60),
and takes the height from the area in whole rows. This gives a core of
233.4 x 165.2 um (38,565 um²) and a slice of 235.559 x 167.495 um.

The die is built up from the slices as follows. The edge margin is
1.08 um. The east column of slices is snapped up to the routing grid, and
the die's edges to the placement sites (0.054 um) and rows (0.27 um),
which widens the channel between the columns from 11.52 to 11.546 um, the
east margin to 1.122 um and the north margin to 1.325 um. The channel
between the rows is 32 M8 strap pitches (174.08 um) less the slice height,
the widest that stays within 12 um.

======  =========================================================================  ==========
Axis    Parts (um)                                                                 Size
======  =========================================================================  ==========
width   west strip 28.080, slices 2 x 235.559, channel 11.546, east margin 1.122   511.866 um
height  south band 48.600, slices 2 x 167.495, channel 6.585, north margin 1.325   391.500 um
======  =========================================================================  ==========

The outline is 511.87 x 391.50 um (200,396 um²), 1.31:1 and wider than
tall. The strip holds the 16.72 um intake SRAM with its 2.16 um halos and
a column of logic. The band holds the 42 um record SRAMs upright with their
halos. The band and the strip are sized by the SRAMs that they hold, and
the top's logic fills their rows to 26.5% (run r60).

Every edge has ample room for its pins. The 132 west pins need about 25 um
at their spacing of 0.192 um, against the 84 um beside the intake SRAM. The
slice's south edge has 462 pins on 233 um, about one pin in ten M5 tracks.
Each upper slice sends at most 462 wires over its lower neighbour, against
about 2,450 M7 tracks that the reservation leaves free over its 236 um
width. The via stack columns, one every 6 tracks, interrupt about 610 of
them at every pin row, which leaves about 1,840.

15.3 Stage budgets
------------------

Stage budgets are taken at the slow corner with the 5% derate. They are
derived as follows.

=================================================  ========
Item                                               ps
=================================================  ========
Period                                             666.7
Set-up uncertainty                                 -22
Scan flip-flop clock-to-output, derated            -116
Scan flip-flop set-up                              -30
Left for clock and data                            498.7
Within a level: local skew and clock derate        -52.7
Within a level: logic and wire                     446
Across levels: skew limit                          -120
Across levels: derate of the unshared clock paths  -62.7
Across levels: wire and buffers only               316
=================================================  ========

The derate of the unshared clock paths is an estimate (5% of about 600 ps of
insertion delay on each side). A path that crosses a level runs from a
boundary register to a boundary register. Its 316 ps are split as 90 ps
inside the slice and 226 ps at the top. The slice's budgets count from the
mean clock arrival at its registers, with no pessimism removed, so the 5%
derates on its tree of about 400 ps cost the slice another 40 ps at each
port. The top carries the clock offset between the levels (60 ps target)
and the remaining margin. The slice's port budgets are derived as follows.

=========================================  ========  ========
Item (ps)                                  Input     Output
=========================================  ========  ========
Period                                     666.7     666.7
Set-up uncertainty                         -22       -22
Scan flip-flop set-up                      -30
Scan flip-flop clock-to-output, derated              -116
Wire from pin to port register             -90       -90
Derate spread on the slice's tree          -40       -40
Maximum delay outside the slice            484.7     398.7
Minimum delay outside the slice            40        40
=========================================  ========  ========

The minimum of 40 ps is held by the top's own wires, which it pads for hold.
The slice's scan ports keep 222.3 ps as their maximum delay, which was 30%
of release 1.3's period and is more than 30% of this one. These budgets are derived from the longest placement (an upper slice
through M7) and must hold flat in all four placements.

An SRAM read costs an estimated 240 ps with its derate, since the SRAM
models are typical-only, so its output is registered after a few gates at
most. SRAM set-up and hold are each 55 ps, so an SRAM input is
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
t        lane output register (slice)    wire across the level, 316 ps
t+1      landing register (top band)     arbiter and crossbar mux, 446 ps
t+2      crossbar register (top band)    wire across the level, 316 ps
t+3      slice input register            hash of the key, 446 ps
t+4      sub-bank input stage            one mux to the filter SRAM, which
                                         is enabled in this cycle
t+5      filter read data                SRAM read, 240 ps, then register
=======  ==============================  ===================================

Concurrent assertions in the RTL check this path. In ``vba_xbar`` a key on
``kout_valid`` must reach ``kin_valid`` of its home slice two cycles later
when it meets no contention. In ``vba_subbank`` a key in the slice input
register of an idle sub-bank must enable the filter SRAM in the next cycle
and have the row data in the cycle after. The top-level testbench cannot see
inside the design and does not check this path.

15.5 Throughput
---------------

The sustained throughput is 1.5L pixels per cycle at two blocks per band,
which is 1.5 pixels per cycle at L = 1. Spread over 4L lanes this is 0.375
pixels, or 0.75 walked keys, per lane per cycle, against a peak of one key
per lane per cycle.

The intake needs 1.5L / 8 beats per cycle, which is 0.1875 at L = 1. Beats
pass through the single-port SRAM of the intake FIFO at about 0.5 per cycle,
and at one per cycle through the bypass, where a beat skips the SRAM while
the FIFO is empty.

Each sub-bank takes one key per cycle from the crossbar. A listed key costs
two cycles of its filter SRAM and two of its bucket SRAMs, so a sub-bank
lists at most 0.5 keys per cycle. At L = 1 the lanes walk 3 keys per cycle
in all, and the record port carries one record per cycle, so at most one
walked key in three can be listed. The target therefore rests on repeats,
which the recent-key filter and the sub-bank filter remove. Each record FIFO
is single-port, so it carries 0.5 records per cycle and the four together
twice the port rate.

15.6 Static IR drop
-------------------

The drops of the two levels add, so the 3% limit is shared out. The top
carries the current of all four slices and its own from feed points 40 um
apart through M9 and M8, while a slice carries only its own current over
short M6 straps fed from the M8 straps above. The top therefore takes 2.0%
and the slice 1.0%. The assumed SRAM power is 58 mW per slice and 17 mW at
the top.

A slice draws its current from its M6 pins, so at the top that current
runs along the pin to the nearest via stack, up the stack into M8, and
along M8 to the nearest M9 strap of its rail. With the slices' VDD and VSS
pins 0.096 um apart, the M8 straps over them had to stay under 0.5 um (at
0.5 um and wider, parallel M8 needs 0.5 um of space), stacks stood every
96 M7 tracks and M9 every 20 um per rail. The top then dropped 3.9% fed
over all of M9 (run r72). With the pins of the two rails about half a
pitch apart (VDD 42 M6 tracks above VSS) each M8 strap can be 1.6 um wide,
and M9 every 8 um shortens the run along M8 to at most 4 um. Fed at the
bumps, the current also runs up to 20 um along M9 from each pad.

The sign-off analysis draws each slice's current from the middle of each
of its M6 pins, about 6 mA a pin for 129 mW a slice. With stacks every 24
M7 tracks over the slices the top dropped 2.21% on VDD and 2.44% on VSS
(run r74). Most of it built along the 0.288 um pin and in the four cuts of
each of the nearest stacks, so stacks now stand every 6 tracks over the
slices (0.384 um), which shares each pin's current among more stacks close
to where it enters (run r75). Release 1.3 clocks each SRAM through a gate
of its own, which took the slice to 79.9 mW, and puts the M9 straps 4 um
apart for each rail, so that a fed strap of each rail lies within 6.7 um of
each slice's middle. The top then drops 0.93% on VDD and 0.97% on VSS (run
r91).
