# Hendaye-VBA

Hendaye-VBA is the voxel-block hash allocator of a dense 3D mapping SoC. It takes
depth images and their camera configuration on a 128-bit AXI4-Stream, walks each
pixel's truncation band through 8x8x8 voxel blocks, finds or allocates each block
in a hash table of four-way buckets with overflow chains, and returns one record
per block and frame on a 64-bit AXI4-Stream. It is built in ASAP7 at 1.35 GHz
(740.7 ps) as a top level, `vba_top`, holding four instances of one hardened
slice, `vba_slice`, with 61 SRAMs in all.

![vba_top routed: the four slices with their SRAMs, the south band's units
coloured by module, the intake SRAM in the west strip, the record SRAMs at the
band's east end, and the top's M7 wires crossing the lower slices](doc/figures/vba_top_routing.png)

The picture was drawn by `make picture` from the build of run r76, whose
layout runs r79 and r83 repeat.

Both levels are **signed off** at release 1.1, commit `66e8835`. One
`make signoff` from a fresh clone of that commit (run r79) passed all 11 of
its steps and gave SIGNOFF PASS for the slice and for the top, and the
release runs of the sign-off command on the same build (run r80) gave
SIGNOFF PASS at both levels.

Release 1.2, commit `b950b66`, adds functional ECO 1 (`eco/`), which makes
the delivered RTL run both testbenches in four-state simulation from an
unknown start. It patches two RTL files in a copy and changes no cell or
wire, because release 1.1's routed netlists are proved equal to the patched
RTL, so its layout and every hand-off view but the RTL are release 1.1's,
byte for byte. Release 1.2 is **not signed off** by the sign-off command.
Its whole runs (run r83) give SIGNOFF OPEN at both levels, and every check
passes but one: the frozen check refuses a final layout that equals its
start ("frozen.start is the final layout itself"), which is what an ECO
without a layout change gives, and the change-size goals take their figures
from it. Both stand in `signoff/pending` as rows of the command
(`tool:`), with a byte comparison of every final file in their place, and
the top's levels check stays open with the slice. The release runs fail on
those items alone (run r84). Tried again with the installed command
(version 1.6d, run r85), the frozen check refused the start in the same
words at both levels.

## Targets and results

Release 1.2 is commit `b950b66`. Its figures come from one `make signoff`
from a fresh clone of that commit (run r83), which rebuilds release 1.1,
signs off both of its levels, and then builds and signs off the ECO. The
layout is the same as that of runs r76 and r79, so every layout figure below
holds for releases 1.1 and 1.2 alike. The commits after `b950b66` change
documents, run records, the recorded figures, the order of two CI steps,
the CI entry point's package list, the CI driver's check of free disk
space and the make rule of the ECO's hand-off check, whose outcome is
unchanged (33 and 34 checks passed). A second `make signoff` from a fresh
clone of commit `2a0a7f5` (run r86) passed all 22 steps with the same
output but for its times and left the recorded figures unchanged, and the
ECO's release runs on that build (run r87) failed on the same items as
run r84. Release 1.1 is commit `66e8835`
(runs r79 and r80), whose later commits up to `06b10b7` change only
documents, run records and recorded figures. Release 1.0 is commit
`e56d68d` (runs r76 and r77), and the twelve commits after it, from
`5c476e6` to `e2911e9`, change only documents, run records, the routed
picture and one line of the CI driver, as `git diff --stat e56d68d e2911e9`
shows. Releases are named by commit, since only the branch is kept.

Setup is taken at the slow corner (SS, 0.63 V, 100 C) and hold at the fast
corner, with 5% derates and the specification's uncertainties. Figures on
paths through the SRAMs rest on their typical-only timing views and are
estimates, and so are power and drop, since the SRAM models carry no power.
The figures of run r83 equal those of run r79 at both levels, for release
1.1's configurations and the ECO's alike.

| Target | Limit | Slice | Top | Source |
|---|---|---|---|---|
| Setup slack, func 740.7 ps | >= 0 | +22.3 ps | +57.0 ps | sign-off, r83 |
| Hold slack, fast corner | >= 0 | +13.2 ps | +9.6 ps | sign-off, r83 |
| Flat setup / hold across both levels | >= 0 | | +16.0 ps / +9.7 ps | flat timing, r83 |
| Clock skew across both levels | <= 120 ps | | 48.6 ps (SS), 37.9 ps (FF) | skew script, r83 |
| Scan shift mode, 100 MHz | >= 0 | +6,697 ps | +6,615 ps | sign-off, r83 |
| Port skew at port registers | within the budget | 6.6 ps | 9.7 ps | sign-off clocks, r83 |
| SLVT share of cells | <= 35% | 10.0% | 5.1% | SLVT script, r83 |
| Static IR drop, at the bumps | 1.0% / 2.0% (3% in all) | 0.40% VDD, 0.40% VSS | 1.61% VDD, 1.89% VSS | sign-off ir, r83 |
| Power, workload run | estimate | 129.05 mW (slice bench) | 567.9 mW (all levels) | sign-off power, r83 |
| Outline | about 1.3:1 | 235.56 x 167.50 um | 511.87 x 391.50 um (1.31:1) | sign-off size, r83 |
| Channels between slices | <= 12 um | | 11.55 and 6.58 um | floorplan check, r83 |
| Slice utilization | 63% at the start | 67.9% routed | | sign-off, r83 |
| Layers | M1-M6 / M1-M7, M8-M9 power | signals M2-M6 | signals to M7 with 1 track in 3 free, grid on M8-M9 | floorplan check, r83 |
| DRC, LVS | clean | clean | clean | sign-off, r83 |
| Throughput | >= 1,500 pixels per lane per 1,000 cycles | | 1,535 | top bench workload run, r83 |
| Blocks walked per band | >= 2,000 per 1,000 bands | | 2,229 | top bench workload run, r83 |
| Bench on netlists | all runs, all starts | 24 of 24 | 24 of 24 | sign-off gatesim, r83 |
| Coverage | 90% of lines and branches | 99.32% / 99.23% | 99.49% / 99.40% | sign-off coverage, r83 |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 (slice bench) | 27 of 30, 18 of 20 | sign-off mutants, r83 |
| Equivalence with the RTL | proved | pass | pass | sign-off equiv and rtl, r83 |
| Benches in four states, unknown start | every run | 12 of 12 on RTL and netlist (ECO 1) | 12 of 12 on RTL and netlist (ECO 1) | four-state scripts, r83 |
| Size of ECO 1 | no cell or wire | none: every final file equal | none: every final file equal | byte comparison, r83 |
| Logic cells | 62,496 / 23,367 planned | 62,305 (72,704 placed) | 23,350 (33,621 placed) | sign-off size, r83 |
| Global route overflow | none, or its reason written | 6 tracks, no edge short of tracks | 799 tracks, no edge short of tracks | flow, r83 |

`LANES` is 1, which brings the slice nearest its planned size (run r01). The
planned cell counts are those of the specification's size derivation, taken
from the frozen RTL's synthesis. Global routing ends with 6 tracks over the
adjusted capacity in the slice and 799 at the top, all within the 25% margin
that the layer adjustment holds back (at the top over the first record
SRAM), and detailed routing ends with no violation at either level (runs
r74 to r83).

## Status

Both levels route with no router violation, meet setup and hold at every
corner in both modes, and meet their shares of the static drop at the
SoC's bump feed points. Flat timing across both levels meets the clock
with +16.0 ps of setup and +9.7 ps of hold, and DRC, LVS, equivalence, the
benches on the final netlists and the mutant bars pass at both levels (runs
r79, r83 and r86). Release 1.1's pending list was empty. Release 1.2's
(`signoff/pending`) holds the frozen check and the change-size goals of
both ECO configurations, each a fault of the sign-off command.

Closed:

- Specification, interface, design review and integration notes in `doc/`,
  agreeing with the layout as built. The interface states the slice's own
  ports fully enough to verify the slice from them (section 12).
- Python reference model (`model/`) and the Murphi models of the sub-bank's
  protocol and pipeline. `make model` passes both (4.1 million and 0.42
  million states) on the Murphi files of commit `e56d68d`; the
  specification says what they leave out (frame changes and the scrub).
- RTL of every unit at full size, with the plan review's fixes designed in.
- Self-checking top-level testbench, twelve runs in about 4 s, passing on
  the RTL and on the synthesized and final netlists from random and all-ones
  starts. Its collide run checks the interface's bound on one lane's lead at
  a sub-bank.
- The slice's own testbench (`tb/slice`), which stands in for the top at
  the slice's ports: twelve runs in 2.3 s of simulation, from the reference
  model's slice cases, including 32,769 writes of the stamp register and
  rounds of the pool's grant order. It is the slice's bench at sign-off and
  in CI (`tb/README.rst`, section 9).
- Constraints for both levels and both modes, and both levels through
  synthesis, floorplan, scan, clock tree, routing, post-route repair and GDS.
- The top's grid and its drop at the SoC's bump feed points, within both
  levels' shares (runs r74 and r75), judged again with the slice's power
  from its own bench (run r79).
- Flat timing across both levels with extracted parasitics, skew across the
  levels, scan shift through all 16 chains and the four-state reset check.
- Hand-off views of both levels (`make handoff`), checked against the layout
  they came from (`make check-handoff`).
- Functional ECO 1 (`eco/README.rst`). Both testbenches, all twelve runs
  each at sign-off's seeds, run in four states from an unknown start on the
  patched RTL and on the routed netlists, and fail on release 1.1's RTL as
  expected: the top stalls in frame 0 and the slice's reset run fails the
  assertion `a_key_read` (runs r81 and r83, design review E1 and E2). The
  routed netlists are proved equal to the patched RTL, so no cell or wire
  changes, and the ECO's own sign-off runs pass every other check.

Open or not checked, each in the documents named:

- Four survivors of the slice's draw (9, 12, 23 and 99) and three of the
  top's (5, 8 and 13, with 98 and 101 in control logic) change nothing that
  the ports show; their reasons are in `tb/README.rst`, sections 7 and 9.6.
  Both levels meet their bars with them.
- The SRAMs have typical-only timing views, no power and no layout, so paths
  through them, power and drop are estimates, and DRC and LVS treat them as
  black boxes.
- The sign-off command's frozen check refuses a final layout equal to its
  start, which is what ECO 1 gives, so it gives no change-size figures and
  release 1.2 is SIGNOFF OPEN at both levels rather than PASS, and its
  release runs fail on those items (runs r82 to r84 and r87; tried again in
  r85 with the same refusal). `make eco-same-layout`
  stands in: it compares the ECO's DEF, netlist, GDS and SPEF with release
  1.1's at both levels, byte for byte. A copy of each final DEF with one
  comment line added passed the frozen check with no change in a scratch
  run, which is not used as the ECO's layout.
- The four-state runs read the benches' verdicts and the design's
  assertions, not unknown values inside the design that no output shows.
  The gate-level runs use RVT cell models for every threshold voltage, with
  no timing.
- The drop is judged at one phase of the bump lattices, which the
  integration notes require the SoC to keep. The analysis draws each
  slice's current from the middle of its M6 pins, and the top's grid was
  sized against that model; VSS keeps 0.11% of margin at the top (run r79).
  A drop run of the top without a sign-off run of the slice beside it takes
  the slices at 0 W and reads far too low (run r74).
- The throughput margin is small: 1,535 against 1,500 pixels per lane per
  1,000 cycles.
- The upper slices' wires cross the lower slices on M7 unbuffered, with the
  slices' outputs sized for 36 fF; repeaters in the central channel
  overflowed global routing and were dropped.
- The six-cycle key path is asserted inside the RTL, not by the top-level
  bench, which cannot see inside the design. The slice's bench checks the
  lane's latency at the slice's pins (18 cycles) but not the end of a scrub
  or a clear, and it holds the scan ports at 0.
- The slice's rtl comparison in sign-off rests 1,461 of its 38,443 compare
  points on 20,000 random cycles rather than a proof, as its report notes.
- The DRC deck runs on the windows that the sign-off command draws (82 of
  the slice's 408, 416 of the top's 2,080).
- The own floorplan check's windows (aspect 1.2 to 1.4, placed utilization
  62% to 75%) are project choices, not the specification's.

## RTL freeze

The RTL is frozen at commit `cf583ba`. From there an RTL change needs a
reason from a report, a review finding or a failing test, recorded in
`runs/`. One change has been made since: commit `3b9a3ef` corrects the
sub-bank's assertion `a_key_data`, which failed when a key was lost to a
reset, as the slice's bench found (run r78, design review S2). The
assertion is not synthesized, and the netlists and layout of run r79 equal
those of run r76. Since release 1.1 the files in `rtl/` stay as they are,
so that `make` rebuilds that release: changes after sign-off are ECOs,
patches in `eco/` that make applies to a copy in `build/eco/rtl`, each with
its own sign-off configuration.

The outline frozen with it follows from the slices' 63% starting utilization
and the 1.3:1 shape (run r60):

| Item | Width | Height | Area |
|---|---|---|---|
| Die (`vba_top`) | 511.87 um | 391.50 um | 200,396 um² |
| Slice (`vba_slice`, each of four) | 235.56 um | 167.50 um | 39,455 um² |
| Slice core | 233.4 um | 165.2 um | 38,565 um² |

The slices stand R0 on the west and MY on the east, on a 48.6 um band along
the south edge and right of a 28.08 um strip on the west edge, with channels
of 11.55 um between the columns and 6.58 um between the rows.

## Use

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks and mutants at both levels, the
project's own tests, both levels through routing with early and layout
sign-off runs, the floorplan checks, the feed points, the hand-off views and
their check, equivalence, the SLVT share and the scan shift simulation, and
ends with a line `N passed, N failed`. Steps run side by side within 15 cores;
`CI_DRY=1 make ci` checks the schedule without the tools, and
`CI_STEPS="..."` runs a subset. It also checks that the ECO's patches
apply, runs the four-state benches on the frozen and the patched RTL, and
proves the routed netlists of its own build against the patched RTL. It
needs about 10 GiB of disk where `build/` lies, and stops at the start,
saying so, when less than 30 GiB is free (`CI_DISK_FLOOR_GB`). A run of
`.ci/run` from a fresh clone of commit `a773644` with an empty HOME (run
r85) passed all 26 steps in 21 minutes on 15 cores, with at most 24 GiB of
memory in use and free space falling from 76 to 66 GiB.

Other targets:

| Target | What it does |
|---|---|
| `make gds-slice abstract-slice gds-top` | both levels' layouts, GDS and the slice's views |
| `make handoff` | hand-off views of both levels into `build/handoff/vba_slice` and `build/handoff/vba_top` |
| `make check-handoff` | times the layout afresh and holds the views against it |
| `make signoff` | rebuilds both levels, the hand-off views, a whole sign-off run of each level with `--record`, and the project's own checks (flat timing, skew, SLVT share, scan shift, four-state reset, floorplan, feed points); then ECO 1 with its whole sign-off runs, the byte comparison, the four-state benches on RTL and netlists, and the same own checks on the ECO's layout |
| `make eco` | ECO 1: the patched RTL copy, its synthesis, the proofs of the routed netlists against it, the ECO's layout and hand-off views in `build/eco` |
| `make fourstate-traffic`, `make fourstate-gates` | both benches in four states from an unknown start, on release 1.1's and the patched RTL, and on the ECO's netlists |
| `make model` | the protocol models (installs rumur) |
| `make picture` | the routed top's picture in `doc/figures` |

The release runs are `signoff run signoff/vba_slice.toml --release` and then
the same for `signoff/vba_top.toml`, on the build that `make signoff` made,
and the same again for `signoff/vba_slice_eco.toml` and
`signoff/vba_top_eco.toml`.

The project needs the installed sign-off command, `signoff`, which judges
every level; the synthesis, layout, simulation and equivalence tools, their
versions and the step each runs are listed in `tools/README.rst`. Everything
else is the ASAP7 kit and OpenROAD-flow-scripts as installed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, the slice's testbench (`tb/slice`) and simulation models of the macros |
| `model/` | reference model and Murphi models |
| `tests/` | generated test cases of both benches, unit benches, tests of the own checks |
| `constraints/` | SDC per level and mode |
| `flow/` | layout scripts per level |
| `tools/` | synthesis script, make rules and tool notes |
| `eco/` | patches of ECO 1 to a copy of the frozen RTL, with their reason |
| `signoff/` | sign-off configurations, locked limits, pending list, feed points |
| `scripts/` | own checks, CI and sign-off drivers |
| `runs/` | table of runs, sign-off figures, excerpts and a record of each run that decided something |
| `doc/` | specification, interface, design review, integration notes, figures |
