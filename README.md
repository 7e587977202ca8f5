# Hendaye-VBA

Hendaye-VBA is the voxel-block hash allocator of a dense 3D mapping SoC. It takes
depth images and their camera configuration on a 128-bit AXI4-Stream, walks each
pixel's truncation band through 8x8x8 voxel blocks, finds or allocates each block
in a hash table of four-way buckets with overflow chains, and returns one record
per block and frame on a 64-bit AXI4-Stream. It is built in ASAP7 as a top
level, `vba_top`, holding four instances of one hardened slice, `vba_slice`,
with 61 SRAMs in all. Release 1.5 is signed off at 1.50 GHz (666.7 ps),
with spare cells in both levels' base layers, and release 1.6 makes ECO 2
on those spares in metal and vias alone. Release 1.6.1 is ECO 2 again, with
the intake's reset taken from its buffer tree and five more spares that
mend the top's outputs' hold in flat timing, so that every target is met.

![vba_top routed: the four slices with their SRAMs, the south band's units
coloured by module, the intake SRAM in the west strip, the record SRAMs at the
band's east end, and the top's M7 wires crossing the lower slices](doc/figures/vba_top_routing.png)

The picture was drawn by `make picture` from the build of run r103,
release 1.6.1. Black marks are the spare cell clusters of the top and of
each slice.

## Targets

Release 1.5 is release 1.4 with spare cells in both levels' base layers,
and release 1.6 makes ECO 2 (a configuration packet whose W or H is out of
range is refused) on them in metal and vias alone. Both keep every target
of release 1.4. The table gives each target beside release 1.4's figure.

| Target | Limit | 1.4 (run r94) | 1.5 (run r99) | 1.6 (run r100) | 1.6.1 (run r103) |
|---|---|---|---|---|---|
| Functional period, both levels | <= 666.7 ps | 666.7 ps | 666.7 ps | 666.7 ps | 666.7 ps |
| Setup and hold slack, slice | >= 0 | +14.7 / +13.3 ps | +9.9 / +13.1 ps | +9.9 / +13.1 ps | +9.9 / +13.1 ps |
| Setup and hold slack, top | >= 0 | +20.7 / +8.3 ps | +19.3 / +7.0 ps | +19.3 / +7.0 ps | +19.3 / +7.0 ps |
| Flat setup and hold across both levels | >= 0 | +9.6 / +8.5 ps | +5.6 / **-7.9** ps | **-2.4** / **-7.9** ps | +5.6 / +0.3 ps |
| Clock skew across both levels | <= 120 ps | 50.1 ps | 65.5 ps | 65.5 ps | 65.5 ps |
| SLVT share of cells, slice / top | <= 35% | 16.7% / 9.1% | 16.8% / 11.4% | 16.8% / 11.4% | 16.8% / 11.4% |
| Slice power, own bench workload | <= 90.0 mW | 84.07 mW | 85.69 mW | 85.69 mW | 85.69 mW |
| Top power, all levels, workload run | <= 400.0 mW | 372.96 mW | 379.68 mW | 379.68 mW | 379.68 mW |
| Top static drop, VDD / VSS | <= 1.70% | 0.98% / 1.02% | 1.11% / 1.04% | 1.11% / 1.04% | 1.11% / 1.04% |
| Slice static drop, VDD / VSS | within 1.0% | 0.46% / 0.55% | 0.36% / 0.36% | 0.36% / 0.36% | 0.36% / 0.36% |
| Throughput, pixels per lane per 1,000 cycles | >= 1,500 | 1,535 | 1,535 | 1,535 | 1,535 |
| Blocks walked per 1,000 bands | >= 2,000 | 2,229 | 2,229 | 2,229 | 2,229 |
| Top global route overflow | <= 79 edges | 797 | 3 | 3 | 3 |
| Spare cells, slice / top | >= 1% | none | 1.96% / 3.99% | 1.96% / 3.99% | 1.96% / 3.99% |
| Cells added, removed, moved, resized by the ECO | 0 | | | 0 | 0 |

Flat timing misses hold by 7.9 ps on four of the top's outputs in
releases 1.5 and 1.6, and setup by 2.4 ps on `s_axis_tready` in release
1.6, while both whole sign-off runs of each level pass. Release 1.6.1
meets both in metal, on release 1.5's base layers: the ECO takes the
intake's reset from its buffer tree, and puts a spare buffer or a pair of
spare inverters ahead of each output that missed hold (run r102). Its
margins are small, +5.6 ps of flat setup and +0.3 ps of flat hold. Power and drop rest
on the SRAM models, which carry only their clock pins' energy, and on the
specification's SRAM figures, so they are estimates. The Hendaye-VBA
Status document in `doc/` lists these with the other open items.

## Releases

The table gives each release by commit, since only the branch is kept. The
commits after a release change only documents, run records, recorded
figures and tests, except where the table says otherwise. After release
1.6.1 the slice's functional constraints changed in one comment, on the
split of the port budget between the levels; no constraint value changed. The Hendaye-VBA
Status document in `doc/` gives the figures, what is closed and open, and
the notes of each release.

| Release | Commit | State | Runs |
|---|---|---|---|
| 1.0 | `e56d68d` | not signed off | r76, r77 |
| 1.1 | `66e8835` | SIGNOFF PASS at both levels | r79, r80, r83, r86 |
| 1.2 | `b950b66` | functional ECO 1, not signed off because the command's frozen check fails as a fault of the command | r81 to r87 |
| 1.3 | `57b833f` | SIGNOFF PASS at both levels at 1.35 GHz, release runs passed; SRAM clock gates, the top's M9 straps fed alike, ECO 1 in `rtl/` | r88 to r91 |
| 1.4 | `eb067f5` | SIGNOFF PASS at both levels at 1.50 GHz, release runs passed; the period in one clock file, the lanes' band and ray units reshaped within their stages, the record output stage beside its pins | r92 to r94 |
| 1.5 | `2ca92bb` | SIGNOFF PASS at both levels at 1.50 GHz, release runs passed; spare cells at both levels, the record FIFOs in their SRAMs' columns; flat hold missed by 7.9 ps | r95 to r99 |
| 1.6 | `5a435b7` | SIGNOFF PASS at both levels with the top's frozen check and 0 cells changed, release runs passed; ECO 2 in metal only; flat setup missed by 2.4 ps and hold by 7.9 ps | r97, r100 |
| 1.6.1 | `71fc602` | SIGNOFF PASS at both levels with the top's frozen check and 0 cells changed, release runs passed; ECO 2 and the flat hold fix in metal only on release 1.5's base; every target met | r101 to r103 |

Release 1.2 is built from its own commit, which holds its patches and
sign-off configurations. Releases 1.6 and 1.6.1 rebuild release 1.5's
layout from `rtl/` with ECO 2's reverse patch (`eco2/`) and make the ECO on
it.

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
| `make check-spares` | spare count, share, mix, reach and ties at both levels |
| `make check-masks` | the mask layers that ECO 2 changed, failing on any base layer |
| `make eco2-bench`, `make eco2-gates` | the ECO 2 bench on `rtl/` and on the routed netlists |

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
- Flat timing of both levels misses hold by 7.9 ps on the top's outputs
  in releases 1.5 and 1.6, and setup by 2.4 ps on `s_axis_tready` in
  release 1.6 (run r100). Release 1.6.1 meets both with +0.3 and +5.6 ps
  (run r103). Release 1.5's base keeps the miss, and its slices are clocked
  13 to 47 ps after the top's registers at the slow corner (run r102).
- The throughput margin is small, 1,535 against 1,500 (run r99).
- Release 1.2 is not signed off, since the command's frozen check refuses
  an unchanged layout; it is kept as it was.
- The Hendaye-VBA Status document lists the other open items and what was
  not checked.
