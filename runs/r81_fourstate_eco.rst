==========================================================
Run r81: both benches in four states, and ECO 1's proofs
==========================================================

1 Result
========

Both benches were run in four-state simulation with every register starting
unknown, all twelve runs of each at sign-off's seeds, on the RTL of release
1.1 (commit ``66e8835``), on the RTL with the patches of ``eco/``, and on
release 1.1's routed netlists (``make fourstate-traffic``,
``make fourstate-gates``). The frozen RTL fails at both levels and the
patched RTL passes. The routed netlists pass without any change, and they
are proved equal to the patched RTL, so ECO 1 changes no cell or wire.

======================================  ===============  ==========================
Design, four states, unknown start      Top bench        Slice bench
======================================  ===============  ==========================
RTL of release 1.1                      0 of 12 pass,    11 of 12 pass, ``reset``
                                        12 stall         fails ``a_key_read``
RTL with the patches of ``eco/``        12 of 12 pass    12 of 12 pass
Routed netlists of release 1.1          12 of 12 pass    12 of 12 pass
======================================  ===============  ==========================

2 Top: the crossbar stalls
==========================

Every run of the top's bench takes the configuration and the first depth
beats and then moves no key, until the bench's watchdog ends it. The log of
run ``workload`` ends as follows.

::

    15234000 ERROR run workload: no transfer for 20000 cycles (frame 0 of 6, stimulus line 275)
    15234000 ERROR run workload: 0 of 6 frames finished
    run workload: 0 frames checked, 0 records, 20585 cycles, 2 errors
    BENCH FAIL

The cause is the one that ``tb/README.rst`` section 8 gave for release 1.1.
The crossbar forms each landing head's home by shifting its valid bit by the
home field, and the landing data has no reset, so the shift is unknown even
for an invalid head, and every request, grant and credit follows it. The
patch ``eco/xbar_home.patch`` selects the home by the valid bit instead.

3 Slice: the key-read assertion
===============================

The slice's bench passes eleven runs and its own checks in the twelfth, but
in run ``reset`` four sub-bank assertions fail where a one-cycle reset ends.

::

    1040000 reset from edge 1404 to edge 1405
    ERROR: rtl/vba_subbank.sv:851: [ProcAssertFail] concurrent assertion failed
           Time: 1041070  Scope: vba_slice_tb.dut.gen_subbank[0].u_subbank.a_key_read
    ...
    run reset: 3 frames checked, 105 keys, 159 records, 1742 cycles, 0 errors
    BENCH PASS

The bench offers a key at edge a of a one-cycle reset (interface section
12.6). The key reaches the sub-banks at the next edge, which still resets
them, and is lost, as that section specifies, but ``a_key_read`` expects the
filter read one cycle later. Its ``disable iff`` sees ``rst_n`` already released, because the
standard evaluates it after the reset register has updated. The same run
fails in two states from a zero start and from a random start, so this is
not a four-state effect. Verilator, which runs sign-off's bench, does not
report it. The patch ``eco/subbank_key_read.patch`` requires ``rst_n`` in
the assertion's first cycle, as run r78 did for ``a_key_data``. No
synthesized logic changes.

4 Proofs and the ECO's layout
=============================

Release 1.1's routed netlists were proved equal to the patched RTL
(``make equivalence-eco``). The top's proof took 5 s and the slice's 15 s,
each ending "EQUIVALENT (exit 0)", with the slices as boxes at the top and
``scan_en`` held at 0, as in the proofs of release 1.1. The ECO therefore
adds, removes, resizes and moves no cell and reroutes no net, and
``make eco-layout`` copies release 1.1's final files. Synthesis of the
patched copy gives the same slice netlist, byte for byte, and a different top
netlist (23,939 cells against 23,376), which is only the reference of
sign-off's ``equiv`` check.

5 The checks seen to fail
=========================

Each outcome that the runner checks was seen to fail on a wrong input: the
patched top with a stall expected (0 of 12), the frozen top with a pass
expected (0 of 12), and the patched slice with the ``a_key_read`` failure
expected (0 of 1). The byte comparison that stands in for the frozen check
fails on a changed and on a missing file in ``tests/test_same_files.py``.

6 Not checked
=============

The gate-level runs use the kit's RVT cell models for every threshold
voltage and no timing (``-nospecify``), as the scan shift check does. The
four-state runs read the bench's own verdicts and the design's assertions.
They do not look for unknown values inside the design where no output or
assertion shows them.
