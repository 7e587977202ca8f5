=================================================
Run r13: design rules and layout against netlist
=================================================

Sign-off's decks were run on the final GDS of ``r11``, which KLayout merged
from the final DEF, the platform's cell GDS of the three threshold voltages
and the SRAMs' LEF views. The SRAM cells stay empty in the GDS, so both decks
take them as black boxes by their LEF pins. Both passed, with 4 cores.

1 Port shapes
=============

The platform's layer map streams port shapes on datatype 251 of each metal.
Before the run, each port shape of the slice was compared with the drawn
metal (datatype 0) under it. All 462 port shapes on M5 and the 64 supply pin
shapes on M6 lay wholly on drawn metal, so no shape was copied.

2 Results
=========

The following table gives the results of both decks.

=====  ========  ========  ===================================================
Deck   Result    Time      Items
=====  ========  ========  ===================================================
drc    pass      794 s     0 markers beyond the rules that stock blocks break,
                           33,392 in those rules
lvs    pass      117 s     0 of 77,473 nets open, 0 shorts, 0 of 464 ports
                           unlabelled, no untied n-well
=====  ========  ========  ===================================================

The stock markers lie in the cells' own rules (``LIG.S.4-5``, ``M1.S.2``),
the grid's via arrays (``V2.M3.AUX.2``, ``V4.M5.AUX.2``, ``V5.M6.AUX.2``) and
the M4 and M5 end-of-line spacing rules that the technology LEF does not give
the router.

3 Not checked
=============

The design rule deck ran on 83 of the die's 414 windows of 10 um, as
sign-off does at this size, so most of the die was not checked. There is no
device extraction on this kit: the layout check traces metal and vias to the
cells' pins and compares each cell with its library layout. Nothing inside
the SRAMs was checked.
