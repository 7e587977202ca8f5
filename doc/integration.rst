===================================
Hendaye-VBA Integration Notes
===================================

1 Block
=======

``vba_top`` is a hard block of 511.87 x 391.50 um in ASAP7. It has one
clock, ``clk``, at 1.35 GHz, one active-low reset, ``rst_n``, a 128-bit
AXI4-Stream slave for depth images and a 64-bit AXI4-Stream master for
block records. It holds four instances of the hardened ``vba_slice``. The
ports, formats and behaviour are given in the Hendaye-VBA Interface, and
the floorplan in the Hendaye-VBA Specification, section 13.

The north edge abuts the SoC's L2 and has no pins. The intake pins are on
the west edge, the record pins on the east edge, and the clock, reset and
scan pins on the south edge.

2 Hand-off views
================

The views are built by ``make`` from the repository and the installed
tools. They are as follows.

=====================  ==================================================
View                   Contents
=====================  ==================================================
GDS                    final layout, with the slices' GDS merged in. The
                       SRAM cells are empty, since the fakeram macros
                       have LEF views only.
DEF                    final placement and routing
Netlist                routed netlist, with ``vba_slice`` as a macro
SPEF                   one extraction of the final layout, written for the
                       slow and the fast corner alike
SDC                    ``func`` and ``shift`` constraints of the top
Slice views            LEF, Liberty (slow, fast and typical), netlist,
                       SPEF and GDS of ``vba_slice``
=====================  ==================================================

No LEF or Liberty abstract of ``vba_top`` is built yet. The integrator must
build one from the final database or use the DEF and netlist directly. The
SDC files count port delays from the mean clock arrival through a procedure
of the sign-off installation (``at_mean_arrival``). Outside it, the
procedure must be replaced by the arrival of section 3.

3 Clock and reset entry
=======================

``clk`` enters at the centre of the south edge on M5. The block's tree is
balanced to the slices' insertion delay, and its registers see the clock
about 469 ps after the pin (sign-off on run r60). This figure rests partly
on the slices' timing views and is an estimate. Every port budget counts
from the mean clock arrival at the block's registers, not from the pin, so
the SoC's clock tree must be balanced to that arrival.

``rst_n`` is asynchronous at the pin. It passes a two-stage synchronizer
and a 16-cycle stretch inside the block. It must be held low for at least
two ``clk`` periods to be certain of a reset, and it may be released at any
time. ``s_axis_tready`` rises 23 cycles after ``rst_n`` rises. The path from
the pin is bounded by a set_max_delay of 740.7 ps, with clock latency
ignored and no input delay, and its hold is not timed. ``rst_n`` must be
high while the chains shift.

4 Port timing budgets
=====================

The budgets are input and output delays outside the block in ``func``,
counted from the mean clock arrival. Minimum delays are 0 ps. The budgets
are as follows.

==============================  ================  =================================
Ports                           Budget            Environment
==============================  ================  =================================
``s_axis_*``                    300 ps            BUFx4_ASAP7_75t_R drive, 4 fF load
``m_axis_*``                    330 ps            BUFx4_ASAP7_75t_R drive, 10 fF load
``scan_in``, ``scan_out``       222.3 ps (30%)    BUFx4_ASAP7_75t_R drive, 4 fF load
``scan_en``                     case analysis     0 in ``func``, 1 in ``shift``
every port in ``shift``         3 ns (30%)        ``rst_n`` held at 1
==============================  ================  =================================

Every stream input enters a flip-flop before any logic. Every stream output
is driven from flip-flops through at most a reset gate or a 2:1 multiplexer
with a registered select. ``m_axis_tready`` is registered before any use,
so the block has no combinational path from it to any output.

5 Power pins and bumps
======================

The block's grid ends in M9 straps, which are its supply pins. Each rail
has a strap 1.6 um wide every 20 um across the whole die, so bumps on a
40 um pitch per rail land on a strap wherever the SoC places them. The
drop analysis assumes 16 um pads on a 40 um pitch for each rail. Of the 3%
static drop budget the block takes 2.0% at the top and 1.0% in the slices.
SRAM power is assumed at 5 mW per 256x128 and 3 mW per 256x64 macro, since
the SRAM models carry none, so every power and drop figure is an estimate.

6 M7 reservation
================

Every third M7 track, counted from the die's west edge, belongs to the SoC.
M7 tracks lie on a pitch of 0.064 um from an offset of 0.016 um, and the
reserved ones are tracks 0, 3, 6 and so on. The block's track grid on M7
holds only the other two, and its via stacks from M6 to M8 keep off the
reserved tracks. The SoC may route its NoC on the reserved tracks over the
whole block. M8 and M9 carry only the block's supply.

7 Scan hook-up
==============

The block has 16 scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, with
55,449 flip-flops in all. Every chain runs through the top level and one
slice chain (Hendaye-VBA Specification, section 12). ``scan_en`` is not
registered and must be a static test-mode signal, 0 in functional operation
and 1 while shifting. Shift runs at 100 MHz. While ``scan_en`` is high every
SRAM chip enable is held low and every clock gate is open. Shifting leaves
the registers inconsistent with the SRAMs, so the block must be reset before
functional use.

8 What the integrator provides
==============================

The SoC must provide the following:

- ``clk`` at the south pin, balanced to the mean register arrival of
  section 3
- ``rst_n`` held low for at least two periods for each reset
- ``scan_en`` tied to 0 outside test, and the scan sources and sinks
- the depth DMA on ``s_axis`` and the integration engine on ``m_axis``,
  within the budgets of section 4
- VDD and VSS bumps over the M9 straps, about 40 um apart per rail
- the NoC on the reserved M7 tracks only, with no other routing over the
  block on M7 to M9
- layouts for the 61 SRAM macros, which the GDS leaves empty

9 Status
========

The block is not signed off. The slice's whole sign-off run (r71) is open
only on the mutant bar. The top's whole run (r72) and the open items are as
follows.

======================  ========================================================
Item                    State
======================  ========================================================
Mutants                 24 of 30 in the slice and 25 of 30 at the top against
                        26; the survivors change only grant order or power, or
                        need 32,768 frames to show (signoff/pending)
Top static drop         3.93% on VDD and 3.32% on VSS against 2.0% (r72); the
                        slices' current passes thin M8 straps and sparse M7
                        via stacks
SRAM views              typical-only timing and no layout: paths through the
                        SRAMs are estimates, and DRC and LVS treat them as
                        black boxes
Bump feed points        the top's drop is judged with its grid fed over all M9
                        straps, not at the SoC's bumps
======================  ========================================================
