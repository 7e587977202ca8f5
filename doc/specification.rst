===================================
Hendaye-VBA voxel-block allocator
===================================

.. This draft fixes the formats, arithmetic and port contracts that the RTL,
.. the reference model and the testbench share. Sections marked DRAFT are
.. completed in later edits of this file.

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

2 Number formats
================

All arithmetic is on two's complement integers. ``a >>> n`` is an arithmetic
shift right, which rounds towards minus infinity. Products and sums are exact
unless a width is stated.

The following table gives the formats used below.

============  ===========  ==========================================
Quantity      Width        Unit
============  ===========  ==========================================
depth d       16, unsigned depth unit (0 means no measurement)
mu            16, unsigned depth unit
fx, fy        16, unsigned 2^-4 pixel (Q12.4)
cx, cy        16, unsigned 2^-4 pixel (Q12.4)
Rs[c][j]      32, signed   2^-32 block per depth unit
M[c][j]       32, signed   2^-32 block per depth unit (per pixel for j < 2)
o[c]          32, signed   2^-16 block (Q15.16)
position      34, signed   2^-16 block
DDA q         26, signed   2^-8 block
block x,y,z   12, signed   block
============  ===========  ==========================================

Index c is the axis (0 = x, 1 = y, 2 = z). Index j is the column of a matrix
(0 multiplies the pixel column u, 1 the pixel row v, 2 the constant 1).

3 Stream formats
================

3.1 Intake packets
------------------

A packet whose first beat has ``s_axis_tuser`` = 1 is a configuration packet;
otherwise it is a depth packet. ``s_axis_tuser`` is read on the first beat of
a packet only. A packet ends with the beat that has ``s_axis_tlast`` = 1.

A configuration packet has exactly five beats, which carry twenty 32-bit
words. Word i is in beat i/4, bits [32(i mod 4)+31 : 32(i mod 4)].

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

Unused bits are written as 0 and ignored.

A depth packet carries H*W/8 beats in row-major order. Beat k carries the
pixels u = 8*(k mod (W/8)) + i, v = k div (W/8), for i = 0 to 7; pixel i is in
bits [16i+15 : 16i].

3.2 Records
-----------

Records are 64-bit beats on ``m_axis_tdata``. Type codes are hit (0), insert
(1), full (2) and end of frame (3).

The key, slot and data record is as follows.

=========  ===========================================================
Bits       Field
=========  ===========================================================
[63:62]    type: 0 hit, 1 insert, 2 full
[61:60]    0
[59:52]    frame number, bits [7:0] (the configuration packet's)
[51:36]    slot (0 in a full record)
[35:0]     key: x in [35:24], y in [23:12], z in [11:0]
=========  ===========================================================

The slot names the entry that holds the key.

=========  ===========================================================
Bits       Slot field
=========  ===========================================================
[15]       0: bucket way; 1: pool entry
[14]       0
[13:12]    slice
[11:10]    sub-bank (bucket way); 0 (pool entry)
[9:2]      bucket (bucket way)
[1:0]      way (bucket way)
[8:0]      pool index (pool entry; bits [11:9] are then 0)
=========  ===========================================================

The end-of-frame record closes every frame and is the only record with
``m_axis_tlast`` = 1.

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

The products are exact (48 bits), so the lane can form mu*dir once per
beat and step it, or multiply (d - mu) and (d + mu) directly: both give the
same result. A pixel with d = 0 produces no key and no count, and the lane
still advances u.

The DDA works on q = position >>> 8 and block coordinates b = q >>> 8::

    qn[c] = near[c] >>> 8        qf[c] = far[c] >>> 8
    bn[c] = qn[c] >>> 8          bf[c] = qf[c] >>> 8

The band is dropped whole, and counted once as out of range, when any of
bn[c] or bf[c] lies outside -2048 to 2047, or when any |qf[c] - qn[c]| is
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

A band therefore gives exactly 1 + sum |bf[c] - bn[c]| keys, one per cycle.
E fits in 46 bits unsigned.

The key of a block is its three coordinates as 12-bit two's complement
values, x in [35:24], y in [23:12] and z in [11:0].

5.1 Recent-key filter
---------------------

Each lane holds the last eight keys that it sent in the current frame. A
walked key equal to one of them is dropped; any other key is sent and
replaces the oldest. The filter is emptied when a frame starts. The filter
only removes repeats, so it never changes the set of records of a frame.

6 Hash and home
===============

::

    ux = x xor 0x800     uy = y xor 0x800     uz = z xor 0x800   (12 bits)
    h  = (ux*0x9E3779B1 xor uy*0x85EBCA77 xor uz*0xC2B2AE3D) mod 2^32

============  =========  =============================================
Field         Bits of h  Use
============  =========  =============================================
slice         [31:30]    home slice
sub-bank      [29:28]    home sub-bank within the slice
bucket        [27:20]    bucket row in the sub-bank's bucket SRAMs
filter row    [19:12]    row of the sub-bank's filter SRAM
============  =========  =============================================

The offset by 2048 keeps a key and its mirror through the origin apart.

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

A bucket is one row of the sub-bank's two 256x128 SRAMs: ways 0 and 1 in
SRAM A (way 0 in bits [63:0]), ways 2 and 3 in SRAM B. The chain of a
bucket starts at the link of way 0. The pool of a slice has 512 entries in
two 256x64 SRAMs (index bit 8 selects the SRAM). Entries are handed out in
order from index 0 and are never freed, except by a clear.

7.2 Frame stamp
---------------

Stamps count configuration packets, not frame numbers. A 16-bit frame counter
is cleared by reset and advances by one on every accepted configuration
packet, before the frame starts, so the first frame has stamp 1. The frame
number of the packet appears only in records.

8 Slice ports
=============

Every slice port except ``scan_en`` is registered at the slice boundary.
Flow control uses credits: each sender starts with the receiver's depth in
credits, the receiver returns one credit (a one-cycle pulse) for each entry
that it frees, and no credit is granted while the receiver is in reset.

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
kout_data          40L     out    lane i at [40i+39:40i]: [39:36] home,
                                  [35:0] key
kout_credit        L       in     landing buffer of lane i, depth
                                  KEY_LANDING_DEPTH (4)
kin_valid          4       in     key for sub-bank j
kin_data           144     in     sub-bank j at [36j+35:36j]
kin_credit         4       out    eight entries per sub-bank
rec_valid          1       out    record (section 3.2, slice fields set)
rec_data           64      out
rec_credit         1       in     record FIFO at the top, 256 entries
idle               1       out    section 9
band_drop          L       out    one pulse per band dropped out of range
=================  ======  =====  ==========================================

The configuration registers are written in address order, and a write of
register 14 starts the frame in the slice.

=======  ========  ===================================================
Address  Bits      Register
=======  ========  ===================================================
0-8      [31:0]    M[c][j] at 3c + j
9-11     [31:0]    o[c] at 9 + c
12       [15:0]    mu
13       [10:0]    W; [26:16] H
14       [15:0]    frame stamp; [16] clear; starts the frame
=======  ========  ===================================================

9 Frame sequence and drain (DRAFT)
==================================

A slice's ``idle`` is high when none of its lanes, sub-banks, pool or record
stages holds work, and it is registered. The top takes a frame as drained
when, in each of 16 consecutive cycles, every slice is idle, the top's
dispatch, crossbar and record queues are empty, and every job, key and record
credit counter at the top holds its full count. The 16 cycles cover the
longest path from a key's landing to the fall of its destination's ``idle``.
