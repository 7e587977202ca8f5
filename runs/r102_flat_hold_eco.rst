=====================================================================
Run r102: the cause of the flat hold misses, and their fix in metal
=====================================================================

1 Source
========

Run r102 worked on a copy of run r100's build in a work tree, whose top had
been taken through the ECO stage of commit ``62744bf`` (run r101). It read
the top's own timing from run r100's sign-off folder, ran flat timing of
both levels on that build, and took the top four times through forms of
the ECO stage that add hold delay at the outputs (trials A to D), each
followed by flat timing in both modes. The last form is commit ``71fc602``.
The figures below are from these runs' logs, flat reports and port tables.

2 Cause
=======

Flat timing of release 1.5 misses hold on four outputs, ``scan_out[4]``
(-7.9 ps) and ``m_axis_tdata`` bits 13, 41 and 40 (-2.7 to -1.4 ps, 13.6 ps
in all), where the top's own sign-off timing gives the same ports +51.4 to
+58.4 ps. Earlier records counted seven data bits: the flat report lists
ten paths, of which four fail. The two analyses pick their reference pins
differently, as the port budgets' helper does from the registers that each
one sees:

- The top's own timing picks the top register nearest the top's mean
  arrival, ``u_xbar.queue_data[3][11]``. It shares the clock path with
  ``u_xbar.kin_credits[3][2]``, which drives ``scan_out[4]``, down to the
  buffer at 234 ps (fast corner), so path-based pessimism removal takes
  back the early and late spread of that shared path.
- Flat timing picks the pin nearest the mean of all 58,331 register and
  SRAM clock pins, an SRAM clock pin in slice 3
  (``u_slice_3/gen_subbank[2].u_filter.u_macro/clk``). It shares only the
  root with the top's registers, so its late arrival, 334.0 ps, counts
  against the register's early 270.7 ps.
- The slices' registers are clocked later than the top's. Their early
  arrivals at the fast corner average 291.9 to 297.3 ps in the four
  slices, against 269.5 ps for the top's, so the mean of all registers lies
  about 22 ps after the top's.

Together these took 59 ps of hold (``scan_out[4]``: +51.4 against -7.9 ps;
``m_axis_tdata[13]``: +56.0 against -2.7 ps). They also take set-up at the
outputs: flat set-up at ``m_axis_tdata[13]`` is 72.7 ps against 104.7 ps in
the top's own timing.

At the slow corner the slices' registers average 567.3, 560.9, 533.7 and
537.7 ps, against 520.4 ps for the top's: slices 0 and 1, whose clock taps
hang two and three buffers deeper in the top's tree than those of slices 2
and 3, are 41 and 47 ps late. The base's post-route stage estimated them at
560.0, 553.4, 525.3 and 529.3 ps against 520.5 ps, and it only delays a
slice that comes early. Balancing the slices would move the flat reference
earlier and take the same amount from the outputs' flat set-up, whose
worst, ``s_axis_tready``, has 45.5 ps. It would also change the base
layers, so it was not tried here.

3 Trials
========

Each trial is a form of the ECO stage on release 1.5's final top, after
which flat timing ran in both modes. Figures are flat, in ps, at the slow
corner for set-up and the fast one for hold.

=====  ===========================================  =======  =======  ====================================
Trial  Form                                          Setup    Hold     Result
=====  ===========================================  =======  =======  ====================================
start  ECO 2 only (r101)                             +5.6     -7.9     the start
A      a spare buffer at each output whose hold in   -0.7     -2.7     The stage's own timer read outputs
       the top's own timing is under 68 ps, set-up                     up to 37 ps worse than sign-off,
       kept at 60 ps (9 spares)                                        so it chose the wrong ports:
                                                                       ``s_axis_tready`` and scan outputs
                                                                       got buffers, the data bits none.
B      from flat timing of release 1.5: one spare    -19.8    -1.7     x1 gates took far more set-up than
       per 8 ps short of +5 ps at each output,                         their hold; three outputs found no
       buffers first, then OR4, XOR2 and AND4                          spare within 20 um.
       within 20 um (18 spares at 20 outputs)
C      from flat timing: one spare buffer within     +5.6     -1.4     ``m_axis_tdata[40]`` found no free
       20 um at each output that misses hold, if                       buffer within 20 um.
       its flat set-up is 70 ps or more (3 spares)
D      as C, with the two inverters of the nearest   +5.6     +0.3     met in both modes; commit
       cluster where no buffer is left (5 spares)                      ``71fc602``
=====  ===========================================  =======  =======  ====================================

What one spare did to an output's flat timing (trials B and D):

======================  ======================  ========  ==============  ===============
Output                  Spare                   Distance  Hold            Set-up
======================  ======================  ========  ==============  ===============
``m_axis_tdata[0]``     BUFx4, records_13       6.2 um    +3.1 to +21.4   67.7 to 27.1
``m_axis_tdata[13]``    BUFx4, records_14       17.7 um   -2.7 to +29.5   72.7 to 5.1
``m_axis_tdata[32]``    XOR2x1, records_13      3.2 um    +3.6 to +21.0   65.4 to 28.6
``m_axis_tdata[35]``    AND4x1, records_13      2.9 um    +3.8 to +11.1   63.1 to 6.3
``m_axis_tdata[25]``    OR4x1, records_14       17.1 um   +1.1 to +35.9   70.4 to -19.8
``scan_out[11]``        BUFx4, xbar_03          17.3 um   +3.7 to +16.8   199.1 to 169.7
``m_axis_tdata[13]``    BUFx4, records_13       5.5 um    -2.7 to +14.7   72.7 to 34.2
``m_axis_tdata[41]``    BUFx4, records_11       6.1 um    -1.7 to +17.0   77.9 to 36.9
``m_axis_tdata[40]``    2 x INVx2, records_13   4.8 um    -1.4 to +10.1   70.2 to 42.7
``scan_out[4]``         BUFx4, xbar_03          18.4 um   -7.9 to +12.1   248.8 to 205.8
======================  ======================  ========  ==============  ===============

The last four rows are trial D, the committed form. Its outputs' hold and
set-up are those of the flat run on that build; every other output's
figures moved by less than 1 ps.

4 Findings on the spare plan
============================

- The spare plan sized the mix for a logic fix of a few gates, and a hold
  fix at the outputs is the first timing fix made with it. A spare cell
  adds hold in steps of 10 to 35 ps, well beyond the 1.4 to 7.9 ps that
  were missing, and costs about twice that in set-up at the slow corner,
  since a spare x1 gate or buffer drives the output buffer's input through
  the detour's wire.
- The x1 gates of the mix (OR4, XOR2, AND4 with joined inputs) cost up to
  90 ps of set-up and serve no hold fix. The buffer and an inverter pair
  can.
- The 64 record data outputs' buffers stand in the south-east corner,
  where four clusters (records_11 to records_14) lie within 20 um: four
  buffers and eight inverters. The fix took three buffers and two
  inverters, leaving one buffer and six inverters there.
- In the clusters' place, a hold fix would need delay cells in the mix.
  This is written into the specification's spare plan.

5 Weaknesses found
==================

- Flat timing reads no LEF, so its port budgets count the SRAMs' clock pins
  among the registers, and one of them is the reference pin. The top's own
  sign-off timing leaves macros out. The mean moves by well under 1 ps
  with them, but the reference's own early and late spread (41.7 ps at the
  fast corner) is larger than a register's.
- The slices stay 13 to 47 ps late against the top's registers at the slow
  corner (section 2). Release 1.6.1 leaves this as it is.
- Trials A to D ran from a copy of a build, not from a clone. Commit
  ``71fc602`` ran whole in run r103.
