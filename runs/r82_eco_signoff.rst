=====================================================
Run r82: first whole sign-off runs of ECO 1
=====================================================

1 Result
========

The ECO's configurations, ``signoff/vba_slice_eco.toml`` and
``signoff/vba_top_eco.toml``, were run whole on the build of the working
folder, whose layouts equal those of run r79 (commit ``2c2e9f2``). Both gave SIGNOFF OPEN. Every check passed but
the frozen table, the goals on the change's size, which take their figures
from it, and at the top the levels check, which is open while the slice is.

::

    SIGNOFF OPEN vba_slice_eco (not signed off): 27 passed; open: frozen, goals;
        not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN vba_top_eco (not signed off): 27 passed; open: frozen, levels, goals;
        not applicable: antenna, rebuilt, faults, record

The figures equal r79's at both levels (slice setup +22.3 ps, hold +13.2 ps,
power 129.05 mW; top setup +57.0 ps, hold +9.6 ps, power 567.9 mW). At the
top, ``equiv`` compares the routed netlist with the synthesized patched RTL
and ``rtl`` with the patched RTL itself, and both pass 6 of 6. The slice's
run took 16 minutes and the top's 32, at 12 jobs.

2 The frozen check
==================

The first slice run stopped the frozen check at once.

::

    ERROR frozen       0 of 1 items passed, 11 s
            error run: frozen.start is the final layout itself

The ECO changes no cell or wire, so its final DEF is release 1.1's, byte for
byte, and the check takes that as a start that names the final layout. The
figures ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
and ``nets_rerouted`` come from this check, so every change-size goal then
reports that the run measured no figure. Writing the release's database out
again with the layout tool gives the same bytes.

To see what the check would say of the same layout, each level's final DEF
was copied with one comment line added, in a scratch folder outside the
project's configuration. The check then passed 26 of 26 items at both levels
(every kind kept, and 0 changes on M1 to M9 and V1 to V8), with all five
change-size figures 0. Such a copy is not used as the ECO's layout, since
it would only hide the check's refusal.

The frozen check and the change-size goals therefore stand in
``signoff/pending`` with reasons that start with 'tool:'.
``make eco-same-layout`` stands in for them: it compares the ECO's final
DEF, netlist, GDS and both SPEF files with release 1.1's at each level and
fails on any difference, which its tests show on a changed and a missing
file.

3 Not checked
=============

The runs used the working folder's build, not a fresh clone; run r83 repeats
them inside ``make signoff``.
