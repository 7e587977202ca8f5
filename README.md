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

## Targets

Release 1.3 keeps every bar of release 1.1 and tightens power and the top's
static drop. The table gives each target beside release 1.1's figure.

| Target | Limit | Release 1.1 (run r79) | Release 1.3 |
|---|---|---|---|
| Slice power, own bench workload | <= 122.0 mW | 129.05 mW | pending |
| Top power, all levels, workload run | <= 540.0 mW | 567.9 mW | pending |
| Top static drop, each rail | <= 1.70% | 1.61% VDD, 1.89% VSS | pending |
| Slice static drop, each rail | within 1.0% | 0.40% VDD, 0.40% VSS | pending |
| Setup and hold slack, both levels | >= 0 | slice +22.3 / +13.2 ps, top +57.0 / +9.6 ps | pending |
| Clock skew across both levels | <= 120 ps | 48.6 ps | pending |
| SLVT share of cells | <= 35% | 10.0% slice, 5.1% top | pending |
| Throughput, pixels per lane per 1,000 cycles | >= 1,500 | 1,535 | pending |
| Blocks walked per 1,000 bands | >= 2,000 | 2,229 | pending |
| Coverage, lines and branches | >= 90% | 99.32% / 99.23% slice, 99.49% / 99.40% top | pending |

## Releases

The table gives each release by commit, since only the branch is kept. The
Hendaye-VBA Status document in `doc/` gives the figures, what is closed and
open, and the notes of each release.

| Release | Commit | State | Runs |
|---|---|---|---|
| 1.0 | `e56d68d` | not signed off | r76, r77 |
| 1.1 | `66e8835` | SIGNOFF PASS at both levels | r79, r80, r83, r86 |
| 1.2 | `b950b66` | functional ECO 1, not signed off because the command's frozen check fails as a fault of the command | r81 to r87 |
| 1.3 | in progress | in progress, a new implementation from the RTL with ECO 1 in `rtl/` | pending |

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

- Release 1.3 has no run yet, so every figure of its targets is pending.
- Release 1.1 is 7.05 mW over the slice's new power target, 27.9 mW over
  the top's, and 0.19% over the top's new drop target on VSS (run r79).
- Power and drop are estimates, since the SRAM models carry no power.
- The throughput margin is small, 1,535 against 1,500 (run r79).
- CI has not been timed since ECO 1's steps left it.
