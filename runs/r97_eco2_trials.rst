=====================================================================
Runs r97 and r98: ECO 2 trials and the first sign-off of release 1.5
=====================================================================

1 Source
========

Run r98 was ``make signoff`` from a fresh clone of commit ``7337934``, the
first candidate of release 1.5, at 10 jobs. Run r97 took copies of its
build through the top's ECO 2 stage in the working tree, with the RTL
change, and ran the checks of release 1.6 on them.

2 Release 1.5 candidate (run r98)
=================================

Both layouts were built in 5 minutes. The spare check passed at both
levels, and the top's global route left 16 overflowed edges. The slice's
whole run failed one check:

::

    FAIL  clocks       8 of 10 items passed, 757 s
            fail slew/func/TT: 95.421 ps (at most 60),
            gen_subbank[3].u_subbank.fw_data[53]$_DFFE_PP_/CLK; 35 of 12776 pins over

The 35 pins shared one leaf of a sub-bank's gated clock, 36 sinks in a
column 81 um tall beside the SRAM row, driven from its foot by one BUFx24.
The spare cells had moved the sinks enough for the tree builder to make
one cluster of them. With sink clusters of at most 40 um (commit
``692d2c0``) the worst register clock slew at the typical corner fell to
29.5 ps, measured with the layout tool on a rebuilt slice, and the slice's
setup at the flow rose from +0.3 to +6.0 ps. The top's whole run passed
every check that ended before the run was stopped for the fix, DRC aside:
slack, clocks, power, drop, routing, LVS, equivalence and mutants among
them.

3 ECO 2 trials (run r97)
========================

The base of the release 1.6 flow, synthesized from ``rtl/`` with ECO 2's
reverse patch, gave a netlist and a final top DEF equal byte for byte to
those of run r98, at 6 threads against 8.

The first patch joined 17 spare cells and routed 51 nets, with no router
violation and no cell added, moved, resized or removed. It failed
sign-off's ``equiv`` and ``rtl`` checks:

::

    fail registers: 3 of 7014 registers' next states differ from the
    synthesised netlist: u_intake.cfg_count[0], u_intake.cfg_count[1],
    u_intake.cfg_count[2]

The forced count ignored the intake's reset, which the RTL puts first. The
second patch ANDs the reset in, from the QN of ``u_reset.unit_stage2_n[0]``,
with two more spares (19 in all). It passed ``equiv`` (6 of 6), ``rtl`` (6
of 6) and ``frozen`` (6 of 6, with 0 cells added, removed, moved or resized
and 53 nets rerouted). The project's own proof of the routed top against
``rtl/`` passed in 7 s. Hints from a synthesis of release 1.5's RTL, tried
first, left it undecided (exit 2), so the proof keeps the hints of ``rtl/``.

The ECO 2 bench passed all 27 cases on the routed top netlist in the
simulator. The mask comparison of the first patch's GDS with the base's
found the 16 base layers and M1 the same, and M2 to M7 and V1 to V6
different.

4 Not checked
=============

Run r97's copies were made by hand from run r98's build, not from a clone;
runs r99 and r100 repeat everything from fresh clones.
