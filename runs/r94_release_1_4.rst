=====================================================================
Run r94: release 1.4 signed off at 1.50 GHz
=====================================================================

1 Source
========

``make signoff`` ran from a fresh clone of commit ``eb067f5`` with
``JOBS=10`` and the machine's environment, and took 61 minutes. The
release runs (``signoff run ... --release``) followed on the same build,
both levels side by side with 6 and 8 jobs, each with an output folder of
its own. The layouts equal those of run r93 figure for figure, since both
ran at 8 threads from the same sources.

2 Result
========

``make signoff`` passed 13 of 13 steps, and both whole runs gave SIGNOFF
PASS with the release 1.4 goals in force and the lock check binding the
locked testbench. The release runs gave SIGNOFF PASS at both levels: the
slice with 29 checks passed and its record 16 of 16, the top with 30 passed,
record 25 of 25 and goals 7 of 7. The excerpts are
``runs/excerpts/make_signoff_r94.txt`` and ``runs/excerpts/release_r94.txt``.

The release 1.4 targets against release 1.3 (run r91) are as follows.

=====================================  =================  ===================  ===================
Figure                                 Target             r91, 740.7 ps        r94, 666.7 ps
=====================================  =================  ===================  ===================
Functional period, both levels         666.7 ps           740.7 ps             666.7 ps
Slice set-up / hold (sign-off)         >= 0               +17.3 / +12.1 ps     +14.7 / +13.3 ps
Top set-up / hold (sign-off)           >= 0               +50.5 / +9.2 ps      +20.7 / +8.3 ps
Flat set-up / hold, both levels        >= 0               +11.9 / +10.0 ps     +9.6 / +8.5 ps
Skew across both levels, slow / fast   <= 120 ps          45.0 / 37.6 ps       50.1 / 44.9 ps
SLVT share, slice / top                <= 35%             11.1% / 4.4%         16.7% / 9.1%
Slice power, own bench workload        <= 90.0 mW         79.88 mW             84.07 mW
Top power, all levels                  <= 400.0 mW        354.2 mW             372.96 mW
Top static drop, VDD / VSS             <= 1.70%           0.93% / 0.97%        0.98% / 1.02%
Slice static drop, VDD / VSS           within 1.0%        0.43% / 0.41%        0.46% / 0.55%
Throughput, pixels / blocks            >= 1,500 / 2,000   1,535 / 2,229        1,535 / 2,229
Coverage, lines, slice / top           >= 90%             99.32% / 99.49%      99.32% / 99.49%
Mutants, slice / top                   85% of 30          28 / 27 of 30        28 / 27 of 30
Mutants in control, slice / top        70% of 20          19 / 18 of 20        19 / 17 of 20
Slice cells placed, cell area          --                 71,568, 10,577 um2   77,915, 11,255 um2
Outline, slice / top                   as locked          unchanged            unchanged
=====================================  =================  ===================  ===================

The shift mode passes at both levels (+6,692 ps and +6,636 ps of set-up at
the slow corner). The scan shift simulation passed all 4 slice chains and
all 16 top chains, with 57,401 flip-flops on chains and none off them.

3 Notes
=======

- The top's set-up margin fell from +50.5 to +20.7 ps, and the slowest
  paths at both levels are the slice's own, at +9.6 ps in flat timing (band
  stage 2 and ray stage 2). Flat timing takes about 5 ps from the slice's
  +14.7 ps, as it did in release 1.3.
- The top's global route leaves 797 overflowed edges (release 1.3: 79),
  576 of them on M6 around the record SRAMs and the east column. The
  detailed router ends with no violation at either level.
- The top's control mutants are 17 of 20 against release 1.3's 18. The
  survivors 100 and 109 invert a slice's lane clock-gate enable register,
  as release 1.3's 101 did in another slice; they were not analysed
  further. The top's survivor 9 is equivalent (Hendaye-VBA Status,
  section 7).
- Power rose by 4.2 mW a slice and 18.8 mW at the top, from the shorter
  period and the 6,347 cells that the slice gained.
