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
its run record, or flat timing. A bench result of pass means that the run
passed in the whole sign-off runs of both levels of run r76, on the RTL
(bench, 15 of 15 items) and on the synthesized and final netlists from
random and all-ones starts (gatesim, 24 of 24 items at each level). Layout
and timing results are those of the run records named.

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
     - pass (r76)
   * - R2
     - The slices leave reset later than the top, so credits granted in
       between are lost and the link deadlocks, and a short pulse leaves a
       sender one credit high, which overwrites a job buffer entry.
     - serious
     - Every unit at both levels enters and leaves reset in the same cycle,
       the reset is stretched to 16 cycles, and senders start full with no
       credit granted in reset (specification, section 11).
     - ``+test=reset`` with 1, 2 and 20 cycle pulses in mid-traffic and
       credit assertions. Sign-off timing of the reset input (r56, r60,
       r72, r76). Flat timing of the reset tree (r60, r76).
     - pass (r76). The reset input's bound of one period missed by
       70.8 ps with the former port delay (r38), and is met without it at
       sign-off (r56, r60, r72, r76). Flat timing of both levels, reset
       stages included, gives +16.0 ps setup and +9.7 ps hold (r76).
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
     - pass (r76)
   * - R4
     - Registers behind a closed clock gate see no edge during a synchronous
       reset, so a lock entry can stay valid from power-up and hang its
       sub-bank.
     - serious
     - Every clock gate is open while its unit is in reset.
     - ``+test=reset``, four-state reset simulation of the top and the
       slice RTL (r35, r76)
     - pass (r76). Four-state simulation passes (r76), and both of its
       mutants are caught (r35).
   * - R5
     - A registered ``scan_en`` is itself a scan cell, so one edge into shift
       it takes its neighbour's bit, and a 0 there stops every chain.
     - serious
     - ``scan_en`` is unregistered at both levels and buffered to every scan
       enable, clock-gate test enable and SRAM wrapper.
     - scan shift simulation of the routed netlists (r38, r76)
     - pass, 16 chains and 56,033 flip-flops at the top and 4 chains and
       12,256 in the slice, with no mismatch (r76)
   * - O1
     - With signed coordinates a key and its mirror through the origin share
       a hash, so a room centred on the origin (12,784 blocks, 8,389
       distinct hashes) overflows a slice's 512-entry pool.
     - serious
     - Coordinates are offset by 2048 before hashing, in the RTL and the
       model alike (specification, section 6).
     - ``+test=origin``, which allows no full record
     - pass (r76)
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
     - pass (r76)
   * - O3
     - A lane that waits for a new beat after finishing one loses the credit
       round trip and its front-end fill, 8 cycles or more per 21-cycle
       beat, which gives 76 to 89% of the target throughput.
     - serious
     - Each lane holds its next beat (two job credits per lane) and streams
       pixels across beats.
     - ``+test=workload``
     - pass, 1,535 pixels per lane per 1,000 cycles at L = 1 against
       1,500 (r76)
   * - B1
     - Fourteen upright macros in one row need 234 um, more than the 225 um
       slice, before any pin channel.
     - serious
     - The six 256x64 macros stack two high, so eleven columns take 184 um
       with six shared pin channels, and the macros are flipped so that
       their control pins face the logic (specification, section 13).
     - slice layout runs r10 to r14, whole sign-off runs of the slice
       (r71, r76)
     - pass. Placement, macros, grid, routing, DRC, LVS and power pass,
       and the static drop is 0.40% against 1.0% with the moved supply
       pins (r76).
   * - B2
     - The first stage budget of 610 ps left out the flip-flop's clock to
       output and set-up, the skew between levels and SRAM hold buffers, so
       a crossbar stage with landing registers in the central channel needs
       570 to 620 ps against 526 ps.
     - serious
     - The budgets are 520 ps within a level and 390 ps across levels at
       740.7 ps (446 and 316 ps at 666.7 ps from release 1.4), an
       SRAM input has one mux at most, all landing registers sit in the
       band beside the arbiter, and the tree aims at 60 ps between levels
       (specification, section 15.3).
     - whole sign-off runs of the slice and the top, flat timing and skew
       across both levels (r76)
     - pass. Sign-off gives +22.3 ps setup and +13.2 ps hold in the slice
       and +57.0 ps and +9.6 ps at the top. Flat timing gives +16.0 ps and
       +9.7 ps, and the skew across the levels is 48.6 ps at the slow
       corner and 37.9 ps at the fast corner against 120 ps (r76).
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
       one in three that the record port carries at L = 1 (r76)

The review also checked the following and found them sound: the stamp
scrub, the lock that makes a second copy of a key wait and then hit, the
64-bit entry packing, the scan chain mapping, the six-cycle key path, the
cell, SRAM and die area, the pin counts per edge, the M7 tracks over a lower
slice, the intake and record port budgets, and the IR split.

2 Frame and drain review
========================

A later review of the frame sequence and the drain found three more cases.
Each is settled in the specification as its outcome says, and each has a
bench run of its own.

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
     - ``+test=repeat``, ``+test=filter``
     - pass (r76)
   * - F2
     - Pixels without a depth measurement (d = 0) give bands at the camera
       centre and allocate blocks around it.
     - serious
     - Settled. A pixel with d = 0 produces no key but still advances the
       column and the ray direction (specification, section 5).
     - ``+test=holes``
     - pass (r76)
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
     - ``+test=collide``, ``+test=backpressure``
     - pass (r76)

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
     - model pass. Bench pass (r76), but the exact sequence (K, K,
       then a new key J of the same bucket) is not a case of its own.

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
     - pass (r76)
   * - M3
     - Slice pool exhausted, a new key K of a full bucket sent twice
     - two full records for K and a full count of 2
     - ``+test=pool``, with the refused key in each of 16 beats and its
       full records counted exactly
     - pass (r76)
   * - M4
     - Filter row holds K from an older frame, K sent
     - one hit for K
     - ``+test=filter``, with one image listed under stamps 1, 5, 13 and
       15, and ``+test=repeat``
     - pass (r76)
   * - M5
     - Two sub-banks of one slice reach a chain end in one cycle with one
       pool entry left
     - one insert and one full, or two inserts with pool indices in grant
       order
     - ``+test=pool``, with all four sub-banks at the last entries, and
       ``+test=collide``. Arrival in one cycle is not forced.
     - pass (r76)
   * - M6
     - Empty bucket, two new keys of one bucket sent back to back
     - ways 0 and 1 in arrival order
     - ``+test=bucket`` and ``+test=collide``. The bench checks unique,
       stable slots in the home bucket, not the arrival order of the ways.
     - pass (r76)
   * - M7
     - Full bucket with a chain of one pool entry, two new keys of the
       bucket sent
     - a pool entry linked behind a pool entry, both slots stable
     - ``+test=bucket``, with forty new keys in each of three buckets
     - pass (r76)

4 Power grid review
===================

The change to the slice's supply pins and the top's grid (commit
``0811497``, with the specification's grid section and the feed points
that followed it up to commit ``7422846``) was reviewed independently of
the change against the statement of work and the plan. The review read the
grid scripts of both levels, the stack script, the floorplan check and the
feed point script, and the final DEF of both levels built from commit
``7422846``. On that DEF it listed the straps and stacks by layer, ran the
floorplan check and the feed point script, and ran the floorplan check's
own tests. The drop, DRC, LVS, routing and timing of the changed grid were
not run, so those cases stay open until the grid rebuild (run r74) and the
whole sign-off runs that follow.

The cases are as follows.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 17 11

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
     - Result
   * - G1
     - The plan ends the slice's grid in M6 straps that are its supply
       pins, with the top's M8 straps over them and the slice origins on
       the strap pitch, and one abstract must serve all four placements.
       The pins are 0.288 um M6 straps on 5.44 um per rail. VDD lies
       2.688 um (42 tracks) above VSS and the next VSS 2.752 um (43
       tracks) above that VDD. MY keeps their heights, and both slice rows
       lie 32 pitches apart, so one set of M8 straps lands on all four
       slices.
     - none
     - None needed. The change described VSS as 42 tracks above VDD, the
       reverse of the layout. The specification gives the layout's order
       (section 14.3), and the comment in the slice's grid script now gives
       the two spacings.
     - floorplan check (strap rows), final DEF of ``7422846`` and of r74
     - pass
   * - G2
     - Each level must pass sign-off within its share of the drop. The
       slice's figures of record (r71: drop 0.54%, DRC, LVS, grid and
       timing) were made with its VSS pins 0.096 um above VDD. The moved
       pins change the slice's grid, GDS and abstract, and no sign-off run
       has judged the slice since.
     - medium
     - A whole sign-off run of the rebuilt slice, with its figures
       recorded again.
     - whole sign-off run of the slice after the change (r76)
     - pass. The slice's run is open only on the mutant bar, and its
       figures are recorded (r76).
   * - G3
     - M8 and M9 carry only the supply, and the top's M8 straps lie over
       the slices' pins. Each M8 strap is 1.6 um wide and centred on an M6
       row of its rail, so the straps of the two rails are 1.088 and
       1.152 um apart. The kit asks 1.0 um between M8 wires of 1.0 um or
       wider over parallel runs of 1.8 um or more, and allows up to 2.0 um
       of width. The top's grid script stops with an error where the pins
       leave less than 1.0 um. No signal is routed above M7.
     - none
     - None needed.
     - the kit's M8 rules, floorplan check (signal layers). DRC of the
       rebuilt top (r74, r76).
     - pass (DRC of the top, r74 and r76)
   * - G4
     - The SoC reserves every third M7 track from the die's west edge for
       its NoC, and the top places no M7 straps over a slice. Every stack
       stands on a track k with k = 1 mod 3, in columns every 24 tracks
       over the slices and every 96 elsewhere, and its M7 piece is one
       track wide and 0.288 um long. The final DEF holds 39,104 stacks,
       none on a reserved track. From run r75 the columns over the slices
       stand every 6 tracks (149,946 stacks), still on tracks 1 mod 3. The floorplan check now counts stack vias
       as M7 shapes, and its test of a stack on a reserved track fails as
       it must. A NoC wire on a reserved track meets a stack at the same
       spacing as the top's own wires on the track at the stack's other
       side.
     - none
     - None needed.
     - floorplan check (M7 tracks, M7 reserved free, M7 straps) and its
       test of a stack on a reserved track
     - pass
   * - G5
     - The upper slices' wires cross the lower slices on M7, at most 462
       for each slice. A stack column interrupts its track at every pin
       row, about every 2.7 um, so each column is lost to these wires.
       Over a slice 235.56 um wide the reservation leaves about 2,450
       tracks, and the 152 columns leave about 2,300. With columns every 6
       tracks (r75) about 610 are interrupted and 1,840 remain.
     - none
     - None needed if the rebuilt top routes without violation and meets
       timing.
     - grid rebuild (r74, r75, r76): routing, overflow, setup and hold
     - pass (r76: no router violation, flat setup +16.0 ps and hold
       +9.7 ps)
   * - G6
     - Power enters at bumps, modelled as feed points on the M9 straps
       under 16 um pads on a 40 um pitch for each rail. Each rail has a
       1.6 um M9 strap every 8 um, VDD centred 2 um and VSS 6 um past each
       multiple of 8 um, 2.4 um apart. With half the pad as pitch, a pad
       covers two straps of its rail wherever the lattice lies. On the
       final DEF every VDD pad covers two straps and every VSS pad two,
       except the ten VSS pads centred on the die's west edge, which reach
       half over the die and cover one. Every M9 strap meets the M8 straps
       of its rail.
     - none
     - None needed.
     - feed point script on the final DEF
     - pass
   * - G7
     - Neither the statement of work nor the plan gives the phase of the
       SoC's bump lattices. The feed points assume VDD pads at (20 + 40i,
       20 + 40j) um and VSS pads at (40i, 40j) um. Strap coverage does not
       depend on the phase, but the drop does, and it is judged for this
       phase only.
     - medium
     - State the assumed lattices in the integration notes as a
       requirement on the SoC's bump map, or judge the drop at a second
       phase (both lattices shifted by half a pitch), which the feed point
       script cannot yet produce.
     - integration notes, or a drop run at a second phase
     - the integration notes (section 7) now require the SoC to keep these
       lattices. A drop run at a second phase was not made.
   * - G8
     - The drop must be judged with the grid fed at the bumps. At commit
       ``7422846`` the feed point script exists, but the top's sign-off
       configuration does not read its output and the output is not
       committed. The sign-off drop is then judged with the grid fed over
       every M9 strap, which leaves out the run along M9 from the pads,
       and the CI step that compares the committed points with the final
       DEF fails on the missing file.
     - serious
     - Generate the feed points from the final DEF, commit them with
       their generator, and include them in the top's sign-off
       configuration. Done at commit ``6b551d7``.
     - CI feed point step, sign-off ir of the rebuilt top (r74)
     - pass (r74: 1,300 VDD and 1,175 VSS points read)
   * - G9
     - The static drop is at most 3% per rail, shared out as 2.0% at the
       top and 1.0% in the slice, and the sign-off limits hold those
       shares. The last measured top drop, 3.93% on VDD and 3.32% on VSS
       (r72), is that of the former grid. The estimate of run r73 (1.72%
       and 1.69%) is of another variant, with 0.48 um M8 straps, M9 every
       10 um and the pins 0.096 um apart, fed over every M9 strap. The
       committed grid shortens each stretch of the path that run r73
       found: stacks stand every 1.536 um along a pin instead of every
       6.144 um, the M8 strap is 3.3 times as wide, and the run along M8
       to an M9 strap of the rail is at most 4 um instead of 10 um. No
       figure of its drop exists, and fed at the bumps the current also
       runs up to 20 um along M9 from each pad.
     - serious
     - Judge the rebuilt top's drop at the bump feed points against 2.0%
       on each rail (r74), and the rebuilt slice's against 1.0%.
     - sign-off ir of both levels after the rebuild
     - slice pass (r76: 0.40% and 0.40%). Top fail at r74 (2.21% VDD,
       2.44% VSS, each slice's current drawn from the middle of its pins),
       then stacks every 6 tracks over the slices (r75), and pass at
       1.61% VDD and 1.89% VSS (r76)
   * - G10
     - The specification, the integration notes and the README must agree
       with the layout. The slice's abstract carries the moved pins, and
       the top's grid script reads the rows from the placed abstract, so
       the two levels cannot disagree. The specification gave VSS 42
       tracks above VDD and two straps under every pad. The integration
       notes (sections 5 and 9) still give an M9 strap every 20 um per
       rail, ask for bumps about 40 um apart without the lattices that the
       drop assumes, and describe the former grid's drop, as does the
       README's list of open items.
     - medium
     - The specification corrected (sections 14.3, 15.2 and 15.6). The
       integration notes and the README to give M9 every 8 um per rail
       with its positions, the assumed bump lattices and the drop of the
       rebuilt top.
     - reading of the documents
     - integration notes pass (commit ``8638e5a``), README with the
       release run

5 Slice bench review
====================

The slice's own testbench (``tb/slice``) stands in for the top at the
slice's ports and was written from the Hendaye-VBA Interface, sections 5
to 8 and 12, and the Hendaye-VBA Specification. Its first runs and the
writing of section 12 raised the cases below. Bench results are those of
the bench alone at the slice (run r78) and of the whole sign-off runs of
run r79.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 17 11

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - The specification (section 5.2) and the interface (section 8) gave
       17 cycles from ``job_valid`` at the slice to the first key on
       ``kout_valid``. Every lone job of the bench gives 18. The 17 cycles
       are the lane's own, from the slice's job register, and the slice's
       input register adds one.
     - low
     - Both documents give 18 at the slice's pin and name the lane's 17.
       The top's first-record latency of 38 cycles is unchanged.
     - ``+test=latency`` (48 jobs), ``+test=packets``
     - pass (r78, r79)
   * - S2
     - The sub-bank's assertion ``a_key_data`` expects the filter data of a
       key two edges after it arrives. A key taken at the edge that first
       samples the reset low is cleared by the reset, as the interface
       allows (section 12.6), and the assertion, disabled only while the
       reset is asserted, failed at the next edge. The top can send a key
       in that cycle too.
     - low
     - The assertion also requires the reset to have been off in the two
       cycles behind it. Synthesis does not read the assertion, so the
       netlists do not change.
     - ``+test=reset`` (a key on every sub-bank at edge a), equivalence of
       both netlists with the RTL
     - pass (r78, r79)
   * - S3
     - The specification (section 9.2) listed a full record credit count
       among the conditions of the slice's ``idle``. The RTL's ``idle``
       does not wait for record credits.
     - low
     - The specification follows the RTL and says why the drain is safe:
       the top holds its own record FIFOs empty before it takes a frame
       as drained.
     - reading of the RTL and the drain rule
     - pass
   * - S4
     - The pool's grant order between sub-banks was free at the top's
       ports, so two mutants that change it (6 and 104 of the slice's
       draw) survived every bench.
     - low
     - The interface states the order at the slice's ports, with the
       conditions under which allocations meet in one cycle (section
       12.4).
     - ``+test=poolorder`` (13 rounds after lone allocations by each
       sub-bank)
     - pass; mutants 6 and 104 caught (r78, r79)
   * - S5
     - What ``idle`` promises was stated only as the list of its
       conditions. A lane that reads idle for one cycle while its last
       key waits for the output register (mutant 5) passed every bench.
     - low
     - The interface states the promise at the ports in cycles, including
       that every key credit is home four cycles before ``idle`` rises
       (section 12.3).
     - every run checks the rule in every cycle
     - pass; mutant 5 caught by ``+test=latency`` (r78, r79)
   * - S6
     - The scrub's aged stamps show only after 32,768 frames, and the
       top's bench cannot reach that in its time.
     - low
     - The slice's bench writes register 14 32,769 times and past the
       wrap, with keys in every way of bucket row 0 and in the pool of
       every sub-bank (section 12.5 of the interface).
     - ``+test=stamps``
     - pass; mutant 26 caught (r78, r79)

6 ECO 1 review
==============

Release 1.1 was run in four-state simulation with every register starting
unknown, by both testbenches (run r81). ECO 1 answers the two cases below
with patches to a copy of the frozen RTL. Results are those of runs r81 and
r83.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 17 11

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
     - Result
   * - E1
     - Every run of the top's bench stalls in frame 0 in four states. The
       crossbar shifted a landing head's valid bit by its home field, and
       the landing data has no reset, so every request, grant and credit
       was unknown from the first cycle after reset. Hardware is not
       affected, but an integrator's four-state simulation hangs.
     - medium
     - An invalid head has no home: the home is selected by the valid bit.
       The routed netlists are proved equal to the patched RTL, so the
       layout does not change.
     - ``make fourstate-traffic`` (all twelve runs of the top's bench on
       the frozen RTL, which must stall, and on the patched RTL),
       ``make fourstate-gates``, sign-off's ``rtl`` and ``equiv`` checks
     - pass (r81, r83)
   * - E2
     - In the slice's run ``reset``, a key offered at the edge that first
       samples a one-cycle reset reaches the sub-banks while they are
       still reset and is lost, as interface section 12.6 specifies, and
       the assertion ``a_key_read`` fails one edge later, in two states as
       well. Verilator, which runs sign-off's bench, does not report it.
     - low
     - The assertion requires the reset to be off in its first cycle, as
       ``a_key_data`` does (S2). Synthesis does not read it.
     - ``make fourstate-traffic`` (the frozen RTL's run ``reset`` must fail
       ``a_key_read``, and every run of the patched RTL must pass)
     - pass (r81, r83)

Release 1.3 takes both changes into the RTL. ``make fourstate-traffic``
then runs on ``rtl/``, which must pass, and on a copy of it with release
1.1's crossbar and sub-bank restored, which must stall at the top and fail
``a_key_read`` in the slice's run ``reset``.

7 Speed-grade review
====================

The plan of run r92's timing record, for release 1.4 at 666.7 ps, was
reviewed from the specification, the interface and that plan alone, before
the RTL was changed. The findings and their disposition are as follows. A
lockstep run is a simulation of release 1.3's band and ray units beside the
changed ones, fed the same random inputs with random stalls, whose outputs
must agree in every cycle (400,000 cycles for each of four seeds, about
8,600 band and 270,000 ray results each). The walker unit bench's directed
cases (``make -C tests/unit/walker directed``) turn the reviewer's failing
cases V1 to V10 into 38 frames checked against its golden model, and fail
on eight broken copies of the two units. The lockstep run was seen to fail
when the origin was changed while pixels were in flight, which the
interface does not allow. The walker unit bench compares the lane's key
events with its golden model, and its event logs for seeds 1 to 6 are the
same, cycle for cycle, before and after the change.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 17 11

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
     - Result
   * - V1
     - The ray bases need each pixel's mu*dir one stage earlier than the
       sum, which could pair a pixel with its neighbour's product or add a
       cycle.
     - must-check
     - None needed. The stepped mu*dir is already registered beside the
       pixel's direction at the input of the ray's first stage, so the
       bases are formed from the same register as before.
     - lockstep run, walker unit bench, slice bench (``+test=latency``)
     - pass (r93)
   * - V2
     - A base of 48 bits wraps, and a band that must be dropped gives keys.
     - must-check
     - The bases and sums are 50 bits, and the range check reads the full
       sum.
     - lockstep run with extreme o, mu and dir
     - pass (r93)
   * - V3
     - Summing only the high bits of each term loses the carry into q.
     - must-check
     - The sum is formed at full width.
     - lockstep run, walker unit bench
     - pass (r93)
   * - V4
     - A signed top depth slice or an unsigned direction gives the wrong
       position for d = 0xF000 or a negative direction.
     - must-check
     - Each slice is zero-extended to 5 bits before a signed multiply with
       the sign-extended direction.
     - lockstep run with d = 0xFFFF, 0 and random, dir of both signs
     - pass (r93)
   * - V5
     - A wrap correction applied with the wrong sign in one base.
     - must-check
     - None needed. The correction stays in the stream stage's stepped
       mu*dir, ahead of both bases.
     - lockstep run with random wraps
     - pass (r93)
   * - V6
     - The band's four-term difference off by one flips a tie.
     - must-check
     - The difference is one exact 25-bit sum of the four partial products.
     - lockstep run, walker unit bench
     - pass (r93)
   * - V7
     - f = 256 loses f[8] in the high partial product.
     - must-check
     - The high partial product is by f[8:4], five bits.
     - lockstep run (f = 256 arises whenever qn mod 256 = 0 upwards)
     - pass (r93)
   * - V8
     - The band's added adder levels could land in the one-key-per-cycle
       walk loop.
     - must-check
     - The four partial products are added as the band's look-ahead
       register loads, ahead of the DDA, whose loop is unchanged.
     - path classes at global route and final (run r93)
     - pass: DDA class unchanged, band stage 3 not among the worst paths
   * - V9
     - A new register on the wrong enable takes the next pixel's data
       while the walk holds its stage.
     - must-check
     - Every new register loads under its stage's ``advance``.
     - lockstep run with random stalls, slice bench
     - pass (r93)
   * - V10
     - A pixel with d = 0 must still step mu*dir and the bases.
     - must-check
     - None needed. Stepping stays in the stream stage. The bases are data
       qualified by the stage's valid.
     - lockstep run with a quarter of the pixels zero
     - pass (r93)
   * - V11
     - The record output region holds the data entries but not their
       select, valid and ready registers, whose paths then lengthen.
     - must-check
     - The region holds the buffer entries, their last bits, head, count
       and the ready and shown registers (135 registers).
     - top path classes at global route, flat timing
     - pass (r93): records unit +23.2 ps at global route
   * - V12
     - The output stage's launch clock stays 69 ps after the mean.
     - note
     - Measured, not changed. The 69 ps were mostly the clock derates
       between a late launch and an early reference, and the output
       registers sit at the mean of all clock pins.
     - flat clock arrivals
     - closed (r92, r93): 2.3 and 3.4 ps after the mean
   * - V13
     - The east column could crowd or overflow.
     - must-check
     - Checked at global route and after detailed routing.
     - top global route overflow, router violations
     - open (r93): global route leaves 797 overflowed edges, 576 of them
       on M6 (r91 79, r92 552); detailed routing ends with no violation
   * - V14
     - Figures derived from the period still read 740.7 ps in the
       documents.
     - must-check
     - The period comes from one clock file and the budgets follow it. The
       specification, interface and integration notes give the 666.7 ps
       figures. The scan ports keep 222.3 ps, which meets the 30% floor.
     - the period check, ``make check-handoff``
     - pass (r94)
   * - V15
     - Scan chains change length with the new registers.
     - note
     - The chains are stitched from the final netlists as before.
     - ``make scan-sim``
     - pass (r94)
   * - V16
     - New registers and reset.
     - note
     - Only the stages' valid bits are reset, as before.
     - four-state checks
     - pass (r94)
   * - V17
     - Register-matched equivalence cannot compare release 1.3's units with
       the changed ones.
     - note
     - The lockstep run compares them. The netlists are proved equal to the
       changed RTL as before.
     - lockstep run, sign-off ``equiv``
     - pass (r94)
   * - V18
     - Power and static drop change with the new period.
     - note
     - Both are measured in the whole sign-off runs against the release 1.4
       goals.
     - sign-off ``power`` and ``ir``
     - pass (r94)

8 Spare-cell and ECO 2 review
=============================

The spare-cell plan (specification, section 13.1) and the specification of
ECO 2 (specification, section 9.3, and the interface, sections 3.2 and 3.3)
were reviewed from the specification and the interface alone, before any
layout with spares and before the RTL change. The findings and their
disposition are as follows. S marks the spare plan and E marks ECO 2. The
ECO 2 bench is the directed testbench at the top's ports in
``tests/eco2``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 17 11

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - One cluster makes only a one- or two-bit fix. A multiplexer on a
       36-bit key or a 64-bit record, a pipeline register on a bus or a
       counter fix needs many clusters, beyond any reach.
     - high
     - The plan states the classes of fix that one cluster serves. A bus
       fix takes a cluster for every two bits and is a metal fix only where
       enough clusters lie within reach of the bus. No wide clusters are
       added. A constant 1 comes from an inverter on the tie net.
     - specification, section 13.1
     - stated
   * - S2
     - The reach comes from each region's median slack, so half the
       registers have less margin than the fix needs. In the intake the
       tenth with least slack allows about 4 um. The tapped driver's other
       paths and hold are not counted.
     - high
     - The plan gives, for each region, the share of registers whose slack
       covers a three-gate fix at the reach. A fix also meets hold, because
       it only adds delay, except where it adds a register, whose hold the
       ECO's own timing run checks. The tapped driver's other paths are
       timed in that run.
     - region slack figures of run r99 (specification, section 13.1)
     - stated (r99)
   * - S3
     - Which clock the spare flip-flops take is not stated. A used spare
       in a gated unit would update while its neighbours hold. The skew
       figures predate the spares.
     - medium
     - The spare flip-flops sit on the root net ``clk``, ahead of every
       clock gate. An ECO that uses one in a gated unit adds the hold
       multiplexer from the same cluster. Skew, insertion delay and the
       slice's views are measured again with the spares.
     - clock checks of runs r98 and r99, skew step of r99
     - pass (r99)
   * - S4
     - A used spare flip-flop is a plain register on no chain, and it has
       no reset. The scan check would pass while coverage is lost.
     - medium
     - An ECO that uses a spare flip-flop lists it as a register off the
       chains, with its count, and builds any reset from the cluster's
       gates. The spare check reports every used spare. ECO 2 uses no
       flip-flop.
     - ``scripts/check_spares.py``, scan check
     - stated
   * - S5
     - Registers outside the named regions (the slice's reset and idle
       registers, the hash stage) are not checked for reach, and the top's
       reset unit has too few registers for a cluster of its own.
     - medium
     - The top's reset registers belong to the configuration region. The
       spare check measures the registers outside every region: none at
       the top, and five in the slice, at most 13.4 um from a cluster.
       They have no reach of their own to pass or fail.
     - ``make check-spares`` on run r102's layouts
     - measured
   * - S6
     - The drop and power figures predate the spares, and the share's
       denominator is not stated.
     - low
     - The share is of placed standard cells, taps, fill and decaps aside,
       spares included. Spares count in the SLVT share's denominator.
       Power and drop are measured again with the spares.
     - sign-off ``power`` and ``ir`` of run r99
     - pass (r99)
   * - E1
     - A refused packet of five beats with its last flag on the fifth beat
       is a new case for the intake, which could skip the next packet.
     - high
     - None in the plan: the packet ends at its own last beat, as every
       configuration packet does. Only its beat count changes, to 7, until
       that beat.
     - ECO 2 bench, ``eof_waits`` and ``two_refused``
     - pass (r100)
   * - E2
     - ECO 2 has no implementation plan: the size test reads 22 bits, which
       takes several clusters, far from the accept.
     - high
     - The ECO stage maps the size test onto the clusters nearest the
       configuration unit's W and H registers, and the forced beat count
       onto those beside the intake's count registers, so that two gates
       enter the count registers' paths (19 spares, at most 11.5 um from
       their registers, run r97). Its timing is checked in the whole
       sign-off run of release 1.6.
     - ECO 2 stage, sign-off ``equiv``, ``rtl``, ``frozen`` and ``slack``
     - pass (r100)
   * - E3
     - Whether the discarded count restarts at a refused packet is open:
       D1, R, D2, B could give 2 or 1.
     - medium
     - The interface states that the count and the pending length error
       are cleared only by an accepted configuration and by reset.
     - ECO 2 bench, ``depth_around_refused``
     - pass (r100)
   * - E4
     - Reset between a refused packet and the next configuration: is the
       length error bit set?
     - medium
     - The interface states that reset clears the pending length error and
       the discarded count.
     - ECO 2 bench, ``refused_then_reset``
     - pass (r100)
   * - E5
     - A frame open with no depth packet, then a refused packet: the
       truncated record could carry the refused packet's frame number.
     - medium
     - The specification states that the first beat is taken from the FIFO
       head only after the end-of-frame record has been accepted, so the
       record carries its own frame's number.
     - ECO 2 bench, ``frame_open``
     - pass (r100)
   * - E6
     - The length error bit's definition names only packets of the frame,
       and one sentence of the interface lacks its release.
     - low
     - Both definitions of bit [60] name the refused and short
       configurations, and the sentence names release 1.6.
     - interface, sections 3.2 and 4.2; specification, section 3.2
     - done
   * - E7
     - Boundary values are untested: W of 4, 2044 and 2047, H of 2047, an
       unused bit of word 1 set, refused packets of one and seven beats,
       and a refused packet during the clear after reset.
     - low
     - These become cases of the ECO 2 bench.
     - ECO 2 bench, ``wrong_length``, ``unused_bits`` and the size cases
     - pass (r100)
