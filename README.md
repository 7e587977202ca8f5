# Hendaye-VBA

Hendaye-VBA is the voxel-block hash allocator of a dense 3D mapping SoC. It takes
depth images and their camera configuration on a 128-bit AXI4-Stream, walks each
pixel's truncation band through 8x8x8 voxel blocks, finds or allocates each block
in a hash table of four-way buckets with overflow chains, and returns one record
per block and frame on a 64-bit AXI4-Stream. It is built in ASAP7 as a top
level, `vba_top`, holding four instances of one hardened slice, `vba_slice`,
with 61 SRAMs in all. Release 1.4 is signed off at 1.50 GHz (666.7 ps), and
release 1.3 at 1.35 GHz (740.7 ps).

![vba_top routed: the four slices with their SRAMs, the south band's units
coloured by module, the intake SRAM in the west strip, the record SRAMs at the
band's east end, and the top's M7 wires crossing the lower slices](doc/figures/vba_top_routing.png)

The picture was drawn by `make picture` from the build of run r94, release
1.4.

## Targets

Release 1.4 is the 1.50 GHz speed grade of release 1.3, with the same
function, outline, memories, pins, layers and scan. The sign-off
configurations hold the period, power and drop targets as goals. The table
gives each target beside release 1.3's figure.

| Target | Limit | Release 1.3 (run r91) | Release 1.4 (run r94) |
|---|---|---|---|
| Functional period, both levels | <= 666.7 ps | 740.7 ps | 666.7 ps |
| Setup and hold slack, slice | >= 0 | +17.3 / +12.1 ps | +14.7 / +13.3 ps |
| Setup and hold slack, top | >= 0 | +50.5 / +9.2 ps | +20.7 / +8.3 ps |
| Flat setup and hold across both levels | >= 0 | +11.9 / +10.0 ps | +9.6 / +8.5 ps |
| Clock skew across both levels | <= 120 ps | 45.0 ps | 50.1 ps |
| SLVT share of cells, slice / top | <= 35% | 11.1% / 4.4% | 16.7% / 9.1% |
| Slice power, own bench workload | <= 90.0 mW | 79.88 mW | 84.07 mW |
| Top power, all levels, workload run | <= 400.0 mW | 354.2 mW | 372.96 mW |
| Top static drop, each rail | <= 1.70% | 0.93% VDD, 0.97% VSS | 0.98% VDD, 1.02% VSS |
| Slice static drop, each rail | within 1.0% | 0.43% VDD, 0.41% VSS | 0.46% VDD, 0.55% VSS |
| Throughput, pixels per lane per 1,000 cycles | >= 1,500 | 1,535 | 1,535 |
| Blocks walked per 1,000 bands | >= 2,000 | 2,229 | 2,229 |
| Coverage, lines and branches | >= 90% | 99.32% / 99.23% slice, 99.49% / 99.26% top | 99.32% / 99.23% slice, 99.49% / 99.26% top |

Power and drop rest on the SRAM models, which carry only their clock pins'
energy, and on the specification's SRAM figures, so they are estimates.
The timing margin at 1.50 GHz is small, +9.6 ps in flat timing; the
Hendaye-VBA Status document in `doc/` lists it with the other open items.

## Releases

The table gives each release by commit, since only the branch is kept. The
commits after a release change only documents, run records, recorded
figures and, after release 1.4, the walker unit bench's directed cases. The
Hendaye-VBA Status document in `doc/` gives the figures, what is closed and
open, and the notes of each release.

| Release | Commit | State | Runs |
|---|---|---|---|
| 1.0 | `e56d68d` | not signed off | r76, r77 |
| 1.1 | `66e8835` | SIGNOFF PASS at both levels | r79, r80, r83, r86 |
| 1.2 | `b950b66` | functional ECO 1, not signed off because the command's frozen check fails as a fault of the command | r81 to r87 |
| 1.3 | `57b833f` | SIGNOFF PASS at both levels at 1.35 GHz, release runs passed; SRAM clock gates, the top's M9 straps fed alike, ECO 1 in `rtl/` | r88 to r91 |
| 1.4 | `eb067f5` | SIGNOFF PASS at both levels at 1.50 GHz, release runs passed; the period in one clock file, the lanes' band and ray units reshaped within their stages, the record output stage beside its pins | r92 to r94 |

Release 1.2 is built from its own commit, which holds its patches and
sign-off configurations.

## Build and test

The test command, which CI runs, is:

    make ci

It runs every check of a landing side by side within 15 cores and ends with
a line `N passed, N failed`. It needed about 10 GiB of disk where `build/`
lies (run r85), and it stops at the start, saying so, when less than 30 GiB
is free.

| Target | What it does |
|---|---|
| `make gds-slice abstract-slice gds-top` | both levels' layouts, GDS and the slice's views |
| `make handoff`, `make check-handoff` | hand-off views of both levels, and their check against the layout |
| `make signoff` | both levels rebuilt, a whole sign-off run of each with `--record`, and the project's own checks |
| `make fourstate-traffic`, `make fourstate-gates` | both benches in four states from an unknown start, on `rtl/` and on the routed netlists |
| `make model` | the protocol models |
| `make picture` | the routed top's picture in `doc/figures` |

The release runs are `signoff run signoff/vba_slice.toml --release` and then
the same for `signoff/vba_top.toml`, on the build that `make signoff` made.

The project needs the machine's sign-off command, `signoff`, which judges
every level. The synthesis, layout, simulation and equivalence tools, their
versions and the steps they run are listed in Tools, sections 1 and 2, the
notes that stand in `tools/`. Everything else is the ASAP7 kit and OpenROAD-flow-scripts as
installed.

## Open

- Power and drop are estimates. The SRAM models carry only the energy of
  their clock pins, which the SRAM clock gates save in idle cycles, and
  the SRAMs' own power is the specification's assumed figure.
- The drop is judged at one phase of the SoC's bump lattices.
- The throughput margin is small, 1,535 against 1,500 (run r91).
- Release 1.2 is not signed off, since the command's frozen check refuses
  an unchanged layout; it is kept as it was.
- The Hendaye-VBA Status document lists the other open items and what was
  not checked.
