# Hendaye-VBA

Hendaye-VBA is the voxel-block hash allocator of a dense 3D mapping SoC. It takes
depth images and their camera configuration on a 128-bit AXI4-Stream, walks each
pixel's truncation band through 8x8x8 voxel blocks, finds or allocates each block
in a hash table of four-way buckets with overflow chains, and returns one record
per block and frame on a 64-bit AXI4-Stream. It is built in ASAP7 at 1.35 GHz
(740.7 ps) as a top level, `vba_top`, holding four instances of one hardened
slice, `vba_slice`, with 61 SRAMs in all.

![vba_top routed: the four slices, the south band with the crossbar and record
FIFOs, the west strip with the intake SRAM, and the top's M7 wires over the
lower slices](doc/figures/vba_top_routing.png)

The design is **not signed off**. Both levels route with no router violation
and meet setup and hold at sign-off's corners, and flat timing across both
levels meets every clock target; the open items are listed below and in
`signoff/pending`.

## Targets and results

The figures come from the layout of commit `6ae5aa9` and later (the slice core
233.4 um wide, runs r60, r71 and r72), at the slow corner (SS, 0.63 V, 100 C)
for setup and the fast corner for hold, with 5% derates and the
specification's uncertainties. Figures on paths through the SRAMs rest on
their typical-only timing views and are estimates.

| Target | Limit | Slice | Top | Source |
|---|---|---|---|---|
| Setup slack, func 740.7 ps | >= 0 | +15.8 ps | +30.6 ps | sign-off, r71 / r60 |
| Hold slack, fast corner | >= 0 | +13.2 ps | +7.6 ps | sign-off, r71 / r60 |
| Flat setup / hold across both levels | >= 0 | | +5.4 ps / +7.6 ps | flat timing, r60 |
| Clock skew across both levels | <= 120 ps | | 33.4 ps (SS), 35.7 ps (FF) | skew report, r60 |
| Scan shift mode, 100 MHz | >= 0 | +6,696.7 ps | met | sign-off, r71 / r60 |
| Intake / record port budgets | 300 / 330 ps | | met | sign-off sdc and slack |
| SLVT share of cells | <= 35% | 11.5% | 6.3% | final stage reports, r60 |
| Static IR drop | 1.0% / 2.0% | 0.54% | 3.93% VDD, 3.32% VSS (open) | sign-off, r71 / r72 |
| Outline | about 1.3:1 | 235.56 x 167.50 um | 511.87 x 391.50 um (1.31:1) | floorplan check, r60 |
| Channels between slices | <= 12 um | | 11.55 and 6.59 um | floorplan check, r60 |
| Slice start utilization | 63% | 63% (66.8% placed, 68.1% routed) | | floorplan check, r60 |
| Layers | M1-M6 / M1-M7, M8-M9 power | signals M2-M6 | signals to M7 with 1 track in 3 free, grid on M8-M9 | floorplan check |
| DRC, LVS | clean | clean | clean | sign-off, r71 / r72 |
| Throughput | >= 1,500 pixels per lane per 1,000 cycles | | 1,535 | bench, workload run |
| Blocks walked per band | >= 2,000 per 1,000 bands | | 2,229 | bench, workload run |
| Bench on netlists | all runs, all starts | 24 of 24 | 24 of 24 | sign-off gatesim, r71 / r72 |
| Coverage | 90% of lines and branches | | 99.48% / 99.39% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 24 of 30, 18 of 20 | 25 of 30, 18 of 20 | sign-off mutants (open) |
| Cells (taps and fill aside) | 58,000 / 35,000 planned | 72,984 | 33,877 | final stage reports, r60 |

`LANES` is 1, which brings the slice nearest its planned size (run r01). The
cell counts exclude taps and fill. The whole block holds 325,813 cells against
the specification's estimate of 267,000 (sign-off counts 272,570 logic cells over
all levels), because one walker lane is about 24,000
cells rather than 19,000 and repair and hold buffers add about a fifth.

## Status

Closed:

- Specification, interface, design review and integration notes in `doc/`.
- Python reference model (`model/`) and the Murphi models of the sub-bank's
  protocol and pipeline (`make model`, `make model-faults`).
- RTL of every unit at full size, with the plan review's fixes designed in.
- Self-checking top-level testbench, twelve runs, passing on RTL and on the
  synthesized netlists from random and all-ones starts.
- Constraints for both levels and both modes, and both levels through
  synthesis, floorplan, scan, clock tree, routing, post-route repair and GDS.
- Flat timing across both levels with extracted parasitics, and skew across
  the levels.
- Equivalence of the synthesized and final netlists with the RTL at both levels.
- A whole sign-off run of the slice gives SIGNOFF OPEN, with only the mutant
  bar open (run r71); the top's whole run (r72) fails only on its static drop
  and the mutant bar once the slices' scan inputs are held for the netlist
  comparisons.

Open (each with its figure in `signoff/pending` or in `runs/`):

- Mutants at both levels are one and two catches short of the bar; the
  survivors change only grant order or power, or need 32,768 frames to show.
- The top's static drop is judged with its grid fed over all its M9 straps;
  feed points under the SoC's bumps, as the plan models them, are not yet
  given to the sign-off command.
- The SRAMs have typical-only timing views and no layout, so paths through
  them are estimates and DRC and LVS treat them as black boxes.
- The throughput margin is small: 1,535 against 1,500 pixels per lane per
  1,000 cycles.
- Repeaters in the central channel were dropped (they overflowed the global
  router); the upper slices' wires cross the lower slices on M7 unbuffered,
  with the slices' outputs sized for 36 fF.
- The six-cycle key path is asserted inside the RTL, not by the top-level
  bench, which cannot see inside the design.
- The top's static drop is 3.93% on VDD and 3.32% on VSS against its 2.0%
  share (run r72). The drop builds under the slices, whose current reaches
  their M6 pins through 0.48 um M8 straps and via stacks on every 96th M7
  track; the grid needs more of both there.

## RTL freeze

The RTL is frozen at commit `cf583ba`, the last change to `rtl/`. From here
an RTL change needs a reason from a report, a review finding or a failing
test, recorded in `runs/`.

The outline frozen with it follows from the slices' 63% starting utilization
and the 1.3:1 shape (run r60):

| Item | Width | Height | Area |
|---|---|---|---|
| Die (`vba_top`) | 511.87 um | 391.50 um | 200,396 um² |
| Slice (`vba_slice`, each of four) | 235.56 um | 167.50 um | 39,455 um² |
| Slice core | 233.4 um | 165.2 um | 38,558 um² |

The slices stand R0 on the west and MY on the east, on a 48.6 um band along
the south edge and right of a 28.08 um strip on the west edge, with channels
of 11.55 um between the columns and 6.59 um between the rows.

## Use

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks and mutants at both levels, the
project's own tests, both levels through routing with early and layout
sign-off runs, the floorplan check, equivalence, the SLVT share and the scan
shift simulation, and ends with a line `N passed, N failed`.

Other targets: `make gds-slice abstract-slice gds-top` builds the layout and
the hand-off views of both levels, `make signoff` runs a whole sign-off of each
level and the project's own checks (flat timing, skew, SLVT share, scan shift,
four-state reset, floorplan), and `make model` runs the protocol models.

The project needs the installed sign-off command, `signoff`, which judges
every level; the synthesis, layout, simulation and equivalence tools and their
versions are listed in `tools/README.rst`. Everything else is the ASAP7 kit and
OpenROAD-flow-scripts as installed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and simulation models of the macros |
| `model/` | reference model and Murphi models |
| `tests/` | generated test cases, unit benches, tests of the own checks |
| `constraints/` | SDC per level and mode |
| `flow/` | layout scripts per level |
| `tools/` | synthesis script, make rules and tool notes |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | own checks, CI and sign-off drivers |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review, integration notes, figures |
