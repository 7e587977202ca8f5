===================================
Hendaye-VBA Design Review
===================================

1 Plan review
=============

The plan was reviewed before design work from the statement of work and the
plan alone. Each finding below was worked through with a concrete case and
checked against the plan and the kit, and the plan was changed as its fix
says. The specification named in the table is the Hendaye-VBA Specification.
A covering test is a testbench run (``+test=NAME``) or a layout run, and
"to be run" marks one that does not exist yet.

The findings are as follows.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A configuration packet whose depth image is dropped waits for an end
       of frame that never comes, so the intake fills and stays stalled
       until reset.
     - serious
     - A configuration packet closes an open frame as truncated, a depth
       packet with no open frame is discarded and counted, and a packet of
       the wrong length is ended by its ``tlast`` and marked (specification,
       section 9.3).
     - ``+test=packets``, to be run
   * - R2
     - The slices leave reset later than the top, so credits granted in
       between are lost and the link deadlocks, and a short pulse leaves a
       sender one credit high, which overwrites a job buffer entry.
     - serious
     - Every unit at both levels enters and leaves reset in the same cycle,
       the reset is stretched to 16 cycles, and senders start full with no
       credit granted in reset (specification, section 11).
     - ``+test=reset`` with 1, 2 and 20 cycle pulses in mid-traffic and
       credit assertions, flat timing of the reset tree, to be run
   * - R3
     - ``s_axis_tready`` is loaded with 1 in the cycle before the intake's
       reset takes effect, so a beat completes in reset and is lost, and
       ``m_axis_tvalid`` has the same fault.
     - serious
     - Every handshake output is gated with the reset of the unit behind it.
     - ``+test=reset`` with a reset in mid-burst and a beat in the first
       cycle after reset, to be run
   * - R4
     - Registers behind a closed clock gate see no edge during a synchronous
       reset, so a lock entry can stay valid from power-up and hang its
       sub-bank.
     - serious
     - Every clock gate is open while its unit is in reset.
     - ``+test=reset`` from a random start state, four-state reset
       simulation, to be run
   * - R5
     - A registered ``scan_en`` is itself a scan cell, so one edge into shift
       it takes its neighbour's bit, and a 0 there stops every chain.
     - serious
     - ``scan_en`` is unregistered at both levels and buffered to every scan
       enable, clock-gate test enable and SRAM wrapper.
     - scan shift simulation of the routed netlists, to be run
   * - O1
     - With signed coordinates a key and its mirror through the origin share
       a hash, so a room centred on the origin (12,784 blocks, 8,389
       distinct hashes) overflows a slice's 512-entry pool.
     - serious
     - Coordinates are offset by 2048 before hashing, in the RTL and the
       model alike (specification, section 6).
     - ``+test=origin``, to be run
   * - O2
     - Slots, and insert against full, depend on arrival order, so correct
       records differ from an untimed model's when two slices send new keys
       of one bucket together, two sub-banks reach the pool together, or the
       last pool entry is contended.
     - serious
     - Outcomes at a shared resource follow arrival order and full records
       may repeat (specification, section 10). The testbench compares
       (type, key) sets per frame, merges insert and full where a pool ran
       out, and checks slots by invariants.
     - ``+test=collide``, ``+test=pool``, to be run
   * - O3
     - A lane that waits for a new beat after finishing one loses the credit
       round trip and its front-end fill, 8 cycles or more per 21-cycle
       beat, which gives 76 to 89% of the target throughput.
     - serious
     - Each lane holds its next beat (two job credits per lane) and streams
       pixels across beats.
     - ``+test=workload``, to be run
   * - B1
     - Fourteen upright macros in one row need 234 um, more than the 225 um
       slice, before any pin channel.
     - serious
     - The six 256x64 macros stack two high, so eleven columns take 184 um
       with six shared pin channels, and the macros are flipped so that
       their control pins face the logic (specification, section 13).
     - slice placement run, to be run
   * - B2
     - The first stage budget of 610 ps left out the flip-flop's clock to
       output and set-up, the skew between levels and SRAM hold buffers, so
       a crossbar stage with landing registers in the central channel needs
       570 to 620 ps against 526 ps.
     - serious
     - The budgets are 520 ps within a level and 390 ps across levels, an
       SRAM input has one mux at most, all landing registers sit in the
       band beside the arbiter, and the tree aims at 60 ps between levels
       (specification, section 15.3).
     - slice placement run, top placement run, flat timing, to be run
   * - B3
     - The throughput check counted only crossbar conflicts, but a listed
       key takes two cycles of its filter and bucket SRAMs, so uniform keys
       reach 0.62 to 0.78 keys per lane per cycle against 0.75, and the
       record port carries one walked key in six at L = 2.
     - medium
     - Listings are bounded at one walked key in six (one in nine at L = 3),
       each sub-bank has eight credits, and L = 3 is taken only if the
       workload shows that every rate holds (specification, section 15.5).
     - ``+test=workload``, to be run

The review also checked the following and found them sound: the stamp
scrub, the lock that makes a second copy of a key wait and then hit, the
64-bit entry packing, the scan chain mapping, the six-cycle key path, the
cell, SRAM and die area, the pin counts per edge, the M7 tracks over a lower
slice, the intake and record port budgets, and the IR split.

2 Frame and drain review
========================

A later review of the frame sequence and the drain found three more cases.
Each is settled in the specification as its outcome says.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - F1
     - A frame that repeats the previous frame number finds its blocks
       already stamped as current and lists none of them.
     - serious
     - Settled. Stamps come from an internal 16-bit counter that each
       accepted configuration packet advances, and the frame number appears
       only in records. The scrub assumes steps of one, which then hold
       (specification, sections 7.2 and 9.5).
     - ``+test=packets``, to be run
   * - F2
     - Pixels without a depth measurement (d = 0) give bands at the camera
       centre and allocate blocks around it.
     - serious
     - Settled. A pixel with d = 0 produces no key but still advances the
       column and the ray direction (specification, section 5).
     - ``+test=holes``, to be run
   * - F3
     - The ``idle`` outputs can report a drained frame while its last key is
       between slices, so the key's record follows the end-of-frame record.
     - serious
     - Settled. A frame is drained when all slices are idle, the top's
       queues are empty and every job, key and record credit counter is
       full, in each of 16 consecutive cycles. A key in flight holds a
       credit until its sub-bank frees the queue entry, and the 16 cycles
       exceed the path from there to the fall of ``idle`` (specification,
       section 9.2).
     - ``+test=backpressure``, ``+test=collide``, to be run
