=====================================================================
Run r103: release 1.6.1
=====================================================================

1 Source
========

Run r103 was ``make signoff`` from a fresh clone of commit ``71fc602`` at 8
jobs, followed by the release runs of both levels on its build. The
excerpts are ``runs/excerpts/make_signoff_r103.txt`` and
``runs/excerpts/release_r103.txt``.

2 Result
========

All 17 steps passed, and both whole runs gave SIGNOFF PASS:

::

    SIGNOFF PASS vba_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed, 260 s
    PASS  goals        11 of 11 items passed, 0 s
            note: nets_rerouted = 68, with no bound
    SIGNOFF PASS vba_top: 30 passed; not applicable: antenna, rebuilt, faults, record

Release 1.5's layout, rebuilt from ``rtl/`` with the reverse patch, equals
run r100's byte for byte, and the ECO's final DEF equals that of trial D of
run r102. The mask comparison found the 16 base layers unchanged and M2 to
M7 and V1 to V6 changed. The following table gives flat timing before and
after the ECO stage, in ps.

======================  ===============  ===============
Figure                  Release 1.5      Release 1.6.1
======================  ===============  ===============
Setup, slow, func       +5.6             +5.6
Hold, fast, func        -7.9 (4 ends)    +0.3
Hold, fast, shift       -7.9 (4 ends)    +0.3
Hold, slow              +12.0            +17.1
======================  ===============  ===============

The stage joined 18 spares for ECO 2 and five as delay at four outputs,
with no cell added, moved, resized or removed and no power wire changed.
The other figures equal release 1.6's (run r100): setup +9.9 and +19.3 ps,
hold +13.1 and +7.0 ps, 85.69 and 379.68 mW, top drop 1.11% and 1.04%,
skew 65.5 ps and an SLVT share of 11.35% at the top.

The release runs on that build gave SIGNOFF PASS at both levels:

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS vba_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed, 291 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS vba_top: 31 passed; not applicable: antenna, rebuilt, faults

3 Not checked
=============

Flat hold is met by 0.3 ps on ``m_axis_tdata[15]``, and by 0.5 ps on three more data bits, which the
stage left alone because they passed. Power and drop remain estimates on
the SRAM models.
