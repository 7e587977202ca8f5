======================================================
Runs r51 to r56: the top's tree balanced to the slices
======================================================

The top was rebuilt from its synthesized netlist to the final database and
GDS with the slice views of ``r50``, and timed flat across both levels with
both levels' extracted wires. Flat timing reads the slice's SPEF from its
final folder, which the slice's final stage now writes once for each corner.

1 Cause
=======

In the databases of ``r39`` the top's registers were clocked at 540 to
566 ps and the slices' registers at 429 to 490 ps, the upper slices about
50 ps before the lower ones. Two causes were found. The slice view's
``max_clock_tree_path`` held the late SRAM pins, so the tree builder, which
balances a block by that figure, clocked every slice's registers early.
Second, the upper slices' clock pins were reached over the lower slices by a
wire of 183 um with no repeater, which the tree builder priced at a slew of
375 ps. Routed and extracted, with a ``BUFx24`` on it, the slew was 130 ps,
and those slices' root buffers were clocked 65 to 75 ps before the lower
ones'.

::

    u_slice_0/clkbuf_0_clk/A  arrival 272.6 ps  slew  29.4 ps  (lower)
    u_slice_2/clkbuf_0_clk/A  arrival 211.1 ps  slew 129.6 ps  (upper)

2 Fixes
=======

``r51`` gave each slice clock pin a ``BUFx24`` driver of its own, placed in
the band right below the pin before the tree is built, so that the tree
builder balances the slice through it. The lower slices then met the top's
registers within 5 ps, and the upper ones still came 55 ps early.

``r52`` measured the slices after a global route at the tree stage and
delayed each one against the top's registers. That global route misjudged
the top's own tree by about 90 ps against extraction, so every slice came
30 to 90 ps late, and flat hold into the slices failed by 24.2 ps. The step
was dropped.

``r53`` moved the measurement to the post-route repair, on extracted wires,
ahead of hold repair. A slice's registers are taken to be clocked at its pin's
arrival plus the view's ``max_clock_tree_path`` at the pin's slew, which came
within 7 ps of their flat mean in ``r51``. A slice that lands early gets
``BUFx4`` stages of about 25 ps ahead of its driver. A tap buffer before the
driver gives each slice a short net of its own to cut, so the edit leaves the
tree's nets and their parasitics alone. In ``r53`` the loop added a stage to
``u_slice_0`` when it was already within 1.7 ps, which made it 27 ps late.
``r54`` keeps a stage only where it brings the slice nearer to the top's
registers.

The repair log of the final top (``r55``) reads as follows.

::

    ECO: u_slice_0 clocked at 497.6 ps, the top's registers at 499.3 ps
    ECO: u_slice_1 clocked at 512.3 ps, the top's registers at 499.3 ps
    ECO: u_slice_2 clocked at 474.8 ps, the top's registers at 499.3 ps
    ECO: u_slice_2 delayed by 25.4 ps to 500.2 ps
    ECO: u_slice_3 clocked at 466.8 ps, the top's registers at 499.3 ps
    ECO: u_slice_3 delayed by 25.1 ps to 491.9 ps

3 Sources
=========

Between ``r53`` and ``r55`` the RTL in the working tree changed twice (the
pool arbiter, the crossbar, the record path, the intake and assertions), and
make synthesized both levels again. ``r54`` ran on the first change and was
superseded before it was timed flat. ``r55`` ran on the second, and is the
database of every figure below that bears its name.

4 Results
=========

The table gives the mean clock arrival of each level's registers in flat
timing at the slow corner, and the skew over every register and SRAM clock
pin of both levels from the project's skew report.

==========  ========  ========  ========  ========  ========  ===========  ===========
Run         Top (ps)  SW (ps)   SE (ps)   NW (ps)   NE (ps)   Skew SS      Skew FF
==========  ========  ========  ========  ========  ========  ===========  ===========
r39         545.5     486.9     500.5     445.0     439.3     142.8 ps     68.4 ps
r51         514.4     519.7     516.1     460.0     459.9     100.2 ps     59.8 ps
r52         509.0     570.9     539.2     589.6     592.1     96.1 ps      56.1 ps
r53         499.3     526.8     516.3     511.3     506.1     48.0 ps      30.5 ps
r55         499.3     500.6     515.3     505.0     499.7     49.0 ps      41.5 ps
==========  ========  ========  ========  ========  ========  ===========  ===========

Flat timing gave the following worst slacks. Setup is at the slow corner,
hold at the fast one, and no run had a negative TNS other than where a
negative WNS is shown.

==========  ==================  ==================  ==================  ==================
Run         func setup (ps)     func hold (ps)      shift setup (ps)    shift hold (ps)
==========  ==================  ==================  ==================  ==================
r39         -34.7 (TNS -1088)   +7.5                +6539.6             +7.5
r51         +5.2                -1.5                +6625.2             -1.5
r52         +5.2                -24.2 (TNS -85.6)   +6550.9             -24.2
r53         +5.2                +10.1               +6582.8             +10.1
r55         +4.7                +10.1               +6567.0             +10.1
==========  ==================  ==================  ==================  ==================

The set-up miss of ``r39`` was ``m_axis_tvalid`` and the other output ports,
whose budgets count from the mean arrival over both levels, which the early
slices pulled down. With the levels aligned the worst flat set-up path lies
inside a slice (``kin_data_q[76]`` to ``is_bucket[4]``), and the hold miss of
``r51``, from ``scan_in[1]`` into the intake, went the same way. In ``r55`` the
slices' registers and SRAM pins spread over 20.3 to 20.8 ps each, the top's
over 48.0 ps with its five SRAMs, whose twins of leaf buffers clock them up
to 37 ps after the top's register mean.

The top's own stage figures of ``r55`` were +9.1 ps of set-up and +10.1 ps of
hold (fast), with 33,287 cells. The router left no violation.

5 Sign-off timing
================

Sign-off's timing group was run on the final DEF of each level, one at a
time. On the slice of ``r55`` all eight checks passed. On the top of ``r55``
the parasitics check failed on six nets.

::

    fail SS: 6 of 34321 loaded nets have no or partial parasitics (unrouted or open?):
        u_slice_0_clock_tap, u_slice_1_clock_tap, u_slice_2_clock_delay_0, ...

Those nets were routed, and each had a full net with both pins in sign-off's
own SPEF. They were exactly the nets that bore the name of a cell (the tap
buffer and the delay stages). Run ``r56`` renamed them and rebuilt the top
from its tree. Its flat figures equal those of ``r55``, and the parasitics
check then passed. Every other check gave the same result on both runs.

The table compares the top's sign-off timing before and after.

==========  ============  ============  ============  ============  ============
Run         parasitics    electrical    slack         clocks        others
==========  ============  ============  ============  ============  ============
r38         not run       fail (slew)   pass          pass          not run
r55         fail (names)  pass          pass          pass          pass
r56         pass          pass          pass          pass          pass
==========  ============  ============  ============  ============  ============

The electrical failure of ``r38`` was the slew of 365 ps and 346 ps on the
nets from ``u_slice_3/scan_out[1]`` and ``u_slice_2/kin_credit[0]``, which
run ``r50`` cured inside the slice. The reset input's bound, which missed by
71 ps in ``r38``, met, since the top's constraints now time it by its
set_max_delay alone. The top's own figures moved as follows: clock latency
477 ps (516 in ``r38``), skew among its registers 43.7 ps (25.8), and skew at
its port registers 24.9 ps (9.8), against the check's 30 ps.

6 Open
======

* The balance rests on the view's ``max_clock_tree_path`` as a stand-in for
  the slices' register mean, which flat timing put 4 to 14 ps later than the
  repair's figure. Only flat timing checks it.
* The top's SRAMs still hang on twins of leaf buffers after the tree and come
  up to 37 ps after the top's registers. They were left as they were.
* The slice's final database was built again by make after a comment in
  its constraints changed, and came out equal to the one that sign-off
  timed (same DEF and netlist). Sign-off was not rerun on it.
* The top's own registers now spread over 42 ps (22 ps in ``r39``), and its
  port registers over 24.9 ps, close to the clock check's 30 ps. The cause
  was not traced.
* Only the timing groups were run. Layout, decks, logic, power and drop
  were not rerun at either level.
