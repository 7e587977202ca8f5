.. ==========================================================================
.. README.rst : table of runs and index of run records
.. ==========================================================================

====
Runs
====

``runs.csv`` is the table of every layout run: stage reached, setup WNS and
TNS at the slow corner, hold WNS at the fast corner, global-route overflow,
router DRC count and cell area. The overflow column counts gcell edges over
the router's derated capacity in the rows up to r56 and the router's final
overflow from r60 on; no run had an edge out of tracks. ``signoff.csv`` holds
the sign-off command's recorded figures, against which later runs are held.

The records below give the cause, the change and the figures before and
after of each run that decided something, failed ones included.

======  =====================================================================
Record  Subject
======  =====================================================================
r01     Walker lanes set from the first synthesis (LANES = 1)
r10     Slice routed from a clean build folder; stage report timed unwired
r11     Post-route repair of the slice
r12     Layout checks of the final slice
r13     DRC and LVS of the final slice
r14     Logic checks of the final slice
r30     Top-level RTL restructured at the placed paths' causes
r31     The strip above the intake SRAM kept empty
r32     Top clock tree and scan chain ends (r32 to r34)
r35     Top routed, repaired and final (r35 to r38)
r50     Slice SRAM clocks and output drive
r51     Top tree balanced to the slices (r51 to r56)
r60     Die outline brought to 1.31:1
r70     Whole sign-off run of the slice (before r60)
r71     Whole sign-off run of the reshaped slice, figures recorded
r72     Whole sign-off run of the top
r73     Top power grid over the slices
r74     Grid rebuilt with the record SRAMs in one row; whole runs of both levels
r75     Via stacks every 6 M7 tracks over the slices
r76     make signoff from a fresh clone (release 1.0), with the release runs r77
r78     The slice's own bench at its ports
r79     make signoff from a fresh clone (release 1.1), with the release runs r80
r81     Both benches in four states; ECO 1's patches and proofs
r82     First whole sign-off runs of ECO 1; the frozen check's refusal
r83     make signoff from a fresh clone (release 1.2), with the release runs r84
r85     Landing's CI on a full disk; CI from a fresh clone; tool rows again
r86     make signoff again at the landing's commit, with the release runs r87
r88     Where the power and the static drop go, ahead of release 1.3's fixes
r89     SRAM clock gates, register-bank gates and the top's M9 phase
r90     First make signoff of release 1.3, and the outline it lost
r91     make signoff of release 1.3, and its release runs
r92     Timing record of release 1.3 at 666.7 ps
r93     Fixes F1 to F3 at 666.7 ps, the first attempt
r94     make signoff of release 1.4, and its release runs
r95     Region margins for the spare plan, and the cause of the top's overflow
r96     Five placements of the record FIFOs, to global route
r97     ECO 2 trials on copies of run r98's build
r98     First make signoff of release 1.5, and the slice's clock slew
r99     make signoff of release 1.5, its floorplan check and release runs
r100    make signoff of release 1.6, its frozen check and release runs
r101    A second form of ECO 2's reset, to flat timing
======  =====================================================================

Pictures of the layouts are in ``doc/figures`` and short excerpts of the
reports in ``excerpts``.
