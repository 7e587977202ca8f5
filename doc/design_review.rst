===================================
Hendaye-VBA Design Review
===================================

1 Plan review
=============

The plan was reviewed before design work from the statement of work and the
plan alone. Each finding below was worked through with a concrete case and
checked against the plan and the kit, and the plan was changed as its fix
says. The specification named in the table is the Hendaye-VBA Specification.
A covering test is a testbench run (``+test=NAME``), a Murphi model, a
simulation of the four-state reset or of scan shift, a layout run named by
its run record, or flat timing. Bench results are those of the RTL under
Verilator, with all twelve runs passing. Layout results are those of the
run records.

The findings are as follows.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 17 11

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - A configuration packet whose depth image is dropped waits for an end
       of frame that never comes, so the intake fills and stays stalled
       until reset.
     - serious
     - A configuration packet closes an open frame as truncated, a depth
       packet with no open frame is discarded and counted, and a packet of
       the wrong length is ended by its ``tlast`` and marked (specification,
       section 9.3).
     - ``+test=packets``, ``+test=clear``
     - pass
   * - R2
     - The slices leave reset later than the top, so credits granted in
       between are lost and the link deadlocks, and a short pulse leaves a
       sender one credit high, which overwrites a job buffer entry.
     - serious
     - Every unit at both levels enters and leaves reset in the same cycle,
       the reset is stretched to 16 cycles, and senders start full with no
       credit granted in reset (specification, section 11).
     - ``+test=reset`` with 1, 2 and 20 cycle pulses in mid-traffic and
       credit assertions. Sign-off timing of the reset input (r38). Flat
       timing of the reset tree.
     - bench pass. The reset input's bound missed by 70.8 ps at sign-off
       with the former port delay, and the constraint without it has not
       been timed again. Flat timing not run.
   * - R3
     - ``s_axis_tready`` is loaded with 1 in the cycle before the intake's
       reset takes effect, so a beat completes in reset and is lost, and
       ``m_axis_tvalid`` has the same fault.
     - serious
     - ``s_axis_tready`` and ``m_axis_tvalid`` are gated with the reset of
       the unit behind them. The valid and credit outputs between the levels
       are reset registers whose receivers take their reset at the same edge
       (specification, section 11).
     - ``+test=reset`` with a reset in mid-burst and a beat in the first
       cycle after reset
     - pass
   * - R4
     - Registers behind a closed clock gate see no edge during a synchronous
       reset, so a lock entry can stay valid from power-up and hang its
       sub-bank.
     - serious
     - Every clock gate is open while its unit is in reset.
     - ``+test=reset``, four-state reset simulation of the top and the
       slice RTL (r35)
     - pass, both mutants of the four-state check caught
   * - R5
     - A registered ``scan_en`` is itself a scan cell, so one edge into shift
       it takes its neighbour's bit, and a 0 there stops every chain.
     - serious
     - ``scan_en`` is unregistered at both levels and buffered to every scan
       enable, clock-gate test enable and SRAM wrapper.
     - scan shift simulation of the routed netlists (r38)
     - pass, 16 chains and 55,449 flip-flops with no mismatch
   * - O1
     - With signed coordinates a key and its mirror through the origin share
       a hash, so a room centred on the origin (12,784 blocks, 8,389
       distinct hashes) overflows a slice's 512-entry pool.
     - serious
     - Coordinates are offset by 2048 before hashing, in the RTL and the
       model alike (specification, section 6).
     - ``+test=origin``, which allows no full record
     - pass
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
     - ``+test=collide``, ``+test=pool``, ``+test=bucket``
     - pass
   * - O3
     - A lane that waits for a new beat after finishing one loses the credit
       round trip and its front-end fill, 8 cycles or more per 21-cycle
       beat, which gives 76 to 89% of the target throughput.
     - serious
     - Each lane holds its next beat (two job credits per lane) and streams
       pixels across beats.
     - ``+test=workload``
     - pass, 1,535 pixels per 1,000 cycles at L = 1 against 1,500
   * - B1
     - Fourteen upright macros in one row need 234 um, more than the 225 um
       slice, before any pin channel.
     - serious
     - The six 256x64 macros stack two high, so eleven columns take 184 um
       with six shared pin channels, and the macros are flipped so that
       their control pins face the logic (specification, section 13).
     - slice layout runs r10 to r14
     - pass. Routing, placement, grid, macro and LVS checks passed, and
       DRC passed on the 83 of 414 windows that it checks. Power and IR
       gave no result (r12).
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
     - slice runs r10 and r11, top runs r30 to r38, flat timing
     - slice +16.2 ps set-up and +13.2 ps hold, top register paths met at
       sign-off in both modes (r38). Flat timing and the skew across the
       levels not run.
   * - B3
     - The throughput check counted only crossbar conflicts, but a listed
       key takes two cycles of its filter and bucket SRAMs, so uniform keys
       reach 0.62 to 0.78 keys per lane per cycle against 0.75, and the
       record port carries one walked key in six at L = 2.
     - medium
     - Listings are bounded at one walked key in six (one in nine at L = 3),
       each sub-bank has eight credits, and L = 3 is taken only if the
       workload shows that every rate holds. L is 1 (specification,
       sections 1 and 15.5).
     - ``+test=workload``
     - pass, 44 listed records per 1,000 walked keys (model), within the
       one in three that the record port carries at L = 1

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
   :widths: 5 32 8 27 17 11

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
     - Result
   * - F1
     - A frame that repeats the previous frame number finds its blocks
       already stamped as current and lists none of them.
     - serious
     - Settled. Stamps come from an internal 16-bit counter that each
       accepted configuration packet advances, and the frame number appears
       only in records. The scrub assumes steps of one, which then hold
       (specification, sections 7.2 and 9.5).
     - ``+test=packets``, ``+test=repeat``, ``+test=filter``
     - pass
   * - F2
     - Pixels without a depth measurement (d = 0) give bands at the camera
       centre and allocate blocks around it.
     - serious
     - Settled. A pixel with d = 0 produces no key but still advances the
       column and the ray direction (specification, section 5).
     - ``+test=holes``
     - pass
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
     - ``+test=backpressure``, ``+test=collide``
     - pass

3 Sub-bank protocol review
==========================

The sub-bank's probe, lock, chain and insert protocol was checked with two
Murphi models, one of its messages and one of its pipeline cycle by cycle.
The rules that they settled and what they leave out are given in the
specification (section 7.4). Both models pass, the message model with
4,100,869 states in 109 s and the pipeline model with 420,493 states in
45 s. Against the plan as written they found the one failure below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 17 11

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - M1
     - The plan holds a bucket's lock from its read until its last write,
       but a repeat dropped on a current stamp and a full record write
       nothing, so such a key keeps the lock and every later key of the
       bucket waits forever. Pool entry 0 holds key K from an older frame
       behind a full bucket. K is listed from the pool, a second K is
       dropped on its pool stamp, and a new key J of the same bucket then
       waits.
     - serious
     - A key that writes nothing releases its lock in the cycle in which its
       outcome is known (specification, section 7.4).
     - pipeline model, whose fault 7 keeps the lock and fails the liveness
       check. ``+test=filter`` repeats keys that live in the pool behind
       full buckets many times within a frame.
     - model pass. Bench pass, but the exact sequence (K, K, then a new
       key J of the same bucket) is not a case of its own.

The other cases that the models show to be visible in the records are as
follows. Each is held to the expected records by the bench run named, where
the run's stimulus reaches it. The checks of slot invariants, of one
listing per key and of full counts apply in every run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 25 27 10

   * - Case
     - Stimulus
     - Expected records
     - Bench run
     - Result
   * - M2
     - Empty bucket, K sent from two lanes in one cycle
     - one insert and no hit for K
     - ``+test=workload``, ``+test=origin``, in which several lanes walk
       the same keys. Arrival in one cycle is not forced.
     - pass
   * - M3
     - Slice pool exhausted, a new key K of a full bucket sent twice
     - two full records for K and a full count of 2
     - ``+test=pool``, with the refused key in each of 16 beats and its
       full records counted exactly
     - pass
   * - M4
     - Filter row holds K from an older frame, K sent
     - one hit for K
     - ``+test=filter``, with one image listed under stamps 1, 5, 13 and
       15, and ``+test=repeat``
     - pass
   * - M5
     - Two sub-banks of one slice reach a chain end in one cycle with one
       pool entry left
     - one insert and one full, or two inserts with pool indices in grant
       order
     - ``+test=pool``, with all four sub-banks at the last entries, and
       ``+test=collide``. Arrival in one cycle is not forced.
     - pass
   * - M6
     - Empty bucket, two new keys of one bucket sent back to back
     - ways 0 and 1 in arrival order
     - ``+test=bucket`` and ``+test=collide``. The bench checks unique,
       stable slots in the home bucket, not the arrival order of the ways.
     - pass
   * - M7
     - Full bucket with a chain of one pool entry, two new keys of the
       bucket sent
     - a pool entry linked behind a pool entry, both slots stable
     - ``+test=bucket``, with forty new keys in each of three buckets
     - pass
