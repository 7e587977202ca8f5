=================================================
Run r14: logic checks of the final slice
=================================================

Sign-off's logic group was run on the final netlist of ``r11``, which sign-off
writes from the final DEF, against the synthesized netlist and the slice's
RTL. The final DEF was first rebuilt from the same sources in the build
folder, and came out equal to the one that the timing, layout and deck runs
had judged.

1 Results
=========

The following table gives each check's result.

==========  ==========  ====================================================
Check       Result      Note
==========  ==========  ====================================================
size        pass        2 of 2 items
structure   pass        6 of 6 items
equiv       pass        6 of 6 items, compared with ``scan_en`` at 0; the
                        scan outputs are not compared
crossings   pass        2 of 2 items; shift mode only shifts the chains and
                        was not searched
rtl         pass        7 of 7 items in 716 s; 1,759 of 38,612 compare
                        points rest on 20,000 random cycles, not on a proof
frozen      N/A         the configuration freezes nothing
==========  ==========  ====================================================

The points that rest on random cycles lie in the walker's band stage (such
as ``gen_lane[0].u_walker.u_band.d2_lead``). The equivalence of the final and
the synthesized netlist shows that the post-route repair, the scan swap and
the port buffers did not change the function in functional mode. Sign-off
does not compare the scan shift path, which relies on the project's own scan
shift simulation.

Both equivalence checks pass, yet the gate-level workload of ``r12`` printed
testbench errors from its first frame on. That disagreement was not resolved
here.
