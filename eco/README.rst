.. ==========================================================================
.. README.rst : functional ECO 1 after release 1.1
.. ==========================================================================

==================
Functional ECO 1
==================

ECO 1 is the first change after release 1.1 (commit ``66e8835``). It makes
the delivered RTL run both testbenches in four-state simulation from an
unknown start. The RTL and the layout scripts of release 1.1 stay frozen, so
``make`` still rebuilds that release. The patches below are applied by make
to a copy of the RTL in ``build/eco/rtl``.

1 Reason
========

Both benches were run in four states with every register starting unknown,
all twelve runs at sign-off's seeds (run r81). Two runs failed on the frozen
RTL, as the following table shows.

==========  =========================================  ==================================
Bench       Failure on the frozen RTL                  Cause
==========  =========================================  ==================================
top         every run stalls in frame 0: "no           the crossbar shifts each landing
            transfer for 20000 cycles (frame 0 of      head's valid bit by its home
            6, stimulus line 275)"                     field, and the landing data has
                                                       no reset, so the shift is unknown
                                                       even for an invalid head
slice       run ``reset`` fails the sub-bank's         a key that reaches the sub-bank
            assertion ``a_key_read`` when a            in the last cycle of its reset is
            one-cycle reset ends, in two states too    lost with it, which the
                                                       assertion did not allow
==========  =========================================  ==================================

Silicon is not affected by either. The first hangs an integrator's
four-state simulation at its first frame. The second stops any simulator
that evaluates ``disable iff`` after the reset register has updated, as the
standard does; Verilator, which runs sign-off's bench, does not report it.

2 Patches
=========

Each patch keeps the function in two states. The following table lists
them in the order make applies them.

==========================  ==================  ============================================
Patch                       Unit                Change
==========================  ==================  ============================================
``subbank_key_read.patch``  ``vba_subbank``     ``a_key_read`` requires ``rst_n`` in its
                                                first cycle, as ``a_key_data`` does; code
                                                that synthesis does not read
``xbar_home.patch``         ``vba_xbar``        an invalid head has no home: the home is
                                                selected by the valid bit instead of
                                                shifting it
==========================  ==================  ============================================

No test changes.

3 Outcome
=========

The routed netlists of release 1.1 are proved equal to the patched RTL at
both levels (``make equivalence-eco``). The ECO therefore adds, removes,
resizes and moves no cell and reroutes no net, and its databases are release
1.1's. ``make eco-layout`` copies them, and ``make eco-same-layout`` compares
every final file with release 1.1's byte for byte. The synthesized netlist of
the patched top differs from release 1.1's (23,939 cells against 23,376),
because synthesis is not incremental, and serves only as the reference of
sign-off's ``equiv`` check. The slice's synthesized netlist is unchanged.

Every hand-off view of the ECO equals release 1.1's, except the two patched
RTL files. ``build/eco/handoff/same_as_release.txt`` lists each file.

4 Build and sign-off
====================

The following table gives the make targets of the ECO.

=======================  ==========================================================
Target                   Result
=======================  ==========================================================
``eco-rtl``              patched copy and its design descriptions
``equivalence-eco``      release 1.1's routed netlists against the patched RTL
``eco-layout``           the ECO's final files, copies of release 1.1's
``eco-handoff``          hand-off views and the patched RTL in ``build/eco/handoff``
``fourstate-traffic``    both benches in four states on the frozen RTL (must fail)
                         and on the patched copy (must pass)
``fourstate-gates``      both benches in four states on the ECO's netlists
=======================  ==========================================================

``signoff/vba_slice_eco.toml`` and ``signoff/vba_top_eco.toml`` sign the ECO
off with the locked limits of each level, a frozen table whose start is
release 1.1's routed layout, and goals of zero on the change's size. The
frozen check refuses a start that equals the final layout, which is what an
ECO without a layout change gives, so its rows stand in ``signoff/pending``
with ``eco-same-layout`` in its place.
