==========================================
Run r72: whole sign-off run of the top
==========================================

The sign-off command ran every check on the top as built after run r60
(die 511.87 x 391.50 um), with the slice's run r71 beside it, with 6 cores
and ``--record``, in about 56 minutes, of which DRC took 55 (416 windows).
The verdict was FAIL.

::

    FAIL  equiv   fail macros: 16 of 1819 macro inputs differ from the
                  synthesised netlist: u_slice_3/scan_in[0] ...
    FAIL  rtl     fail macros: 16 of 1819 macro inputs differ from the RTL
    FAIL  ir      fail drop/VDD: 3.9289 % (at most 2), 27.5 mV at u_slice_0
                  fail drop/VSS: 3.3249 % (at most 2), 23.3 mV at u_slice_1
    PASS  drc     3 of 3 items passed
    SIGNOFF FAIL vba_top (not signed off): 24 passed; failed: equiv, rtl, ir;
        open: mutants, levels

The netlist comparisons failed on the slices' scan inputs, which the RTL ties
low and the scan stitch drives. They reach only scan multiplexers that
``scan_en`` = 0 deselects inside the slice, so the sign-off configuration now
holds them at 0 beside ``scan_en``. equiv (6 of 6) and rtl (6 of 6) then
passed, run on the final netlist of run r56, whose RTL and synthesis are the
same. The drop is the subject of run r73 and stands on the pending list. The
levels check is open because the slice's run is open on its mutant bar.

The following table gives the main figures of the run.

==========================  ===================================
Figure                      Value
==========================  ===================================
Setup slack, func SS        +30.6 ps
Hold slack, func FF         +7.6 ps
Setup slack, shift SS       +6,516.3 ps
Clock latency / skew        468.5 / 28.6 ps
Port skew                   11.6 ps
Power (workload, TT)        569.2 mW (553.2 mW of it the SRAMs'
                            assumed power and the slices' own runs)
Static IR drop              3.93% VDD, 3.32% VSS (limit 2.0%)
DRC markers beyond stock    0 (130,602 stock)
Router violations           0
Placed cells                33,877
Cells over all levels       272,570 (sign-off's count of logic cells)
Wire length                 543,345 um, of it 170,183 um on M7
Throughput goal             1,535 pixels per lane per 1,000 cycles
==========================  ===================================

The slices are timed by their Liberty views in this run; flat timing of
both levels (run r60) gives +5.4 ps of setup and +7.6 ps of hold.
