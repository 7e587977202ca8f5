=================================================
Run r10: slice routed from a clean build folder
=================================================

The slice was taken from its synthesized netlist through detailed routing by
``make route-slice`` in an empty build folder, with 8 threads. The whole run
took 78 s. The router left no violation, and global routing ended with one
gcell edge over its adjusted capacity, which still had free tracks.

1 Stage report against sign-off
===============================

The stage report of the routed slice gave the following figures.

::

    setup WNS (slow)                    2.5 ps
    hold WNS (fast)                    -3.9 ps
    cells (no taps or fill)           72481

Its worst hold path showed no wire delay at all, such as 0.0 ps on the net
into a scan input. The layout's extraction hands its result to the timer only
through a SPEF (LPN-0014), and the report never wrote or read one, so the
routed stage was timed without wires. A probe that extracted, wrote the SPEF
and read it for each corner gave -0.1 ps of setup and +10.3 ps of hold.

Sign-off's timing group was then run on the routed DEF. Slack passed at every
mode and corner, and the electrical check failed.

::

    figures: setup_slack_ns=0.000316 hold_slack_ns=0.008174
    fail port_buffers: 2 ports meet logic with no buffer or pad between:
        scan_in[3], scan_out[1]

The ports were buffered after the first global placement, when the scan
inputs were still open and the scan outputs constant, so no scan port got a
buffer then. The chains are stitched after that, and hold repair later put
buffers on six of the eight scan ports but not on these two.

2 Changes
=========

The following changes went into the next run.

* The stage report writes the SPEF of its extraction and reads it for the
  slow and the fast corner. It also writes the DEF ahead of extraction.
* The scan stitch puts a buffer between every scan port and its chain, next
  to the pin.

3 Results
=========

The table compares the routed slice before and after these changes. Both
rows are timed with extracted wires.

===================  ============  ============  ==========  =============
Routed slice         Setup (ps)    Hold (ps)     Cells       Bare ports
===================  ============  ============  ==========  =============
r10 as found         +0.3          +8.2          72,481      2
with the changes     +15.7         +9.9          72,923      not judged
===================  ============  ============  ==========  =============

The first row is sign-off's figure, the second the layout tool's own on the
routed stage of the next run (``r11``). Sign-off and the layout tool agreed
within 0.5 ps on the first database.
