=================================================
Run r12: layout checks of the final slice
=================================================

Sign-off's layout group was run on the final DEF of ``r11`` (73,018 cells,
core 225.0 x 170.1 um). The placement, grid, macro and routing checks passed,
and antenna has nothing to judge on this kit.

1 Results
=========

The following table gives each check's result.

============  ========  =====================================================
Check         Result    Note
============  ========  =====================================================
placement     pass      4 of 4 items, in 28 s
grid          pass      7 of 7 items, in 41 s
macros        pass      11 of 11 items, in 49 s
routing       pass      6 of 6 items, in 263 s
antenna       N/A       the kit has no antenna rules
power         no result the workload had not ended after 17 minutes
ir            no result waits for the power check
============  ========  =====================================================

The routing check noted that nets with a non-default rule (the clock tree's
root nets) were held to the LEF's spacing and not to their own rule.

2 Power and drop
================

Both checks need the activity of the testbench's workload, run on the final
netlist of the slice inside the RTL of the top. The gate-level run printed
errors of the testbench's own checker from its first frame on, although the
same test passes on the RTL.

::

    run workload seed 1 period 0.7407 ns frames 6 gaps 0% ready low 0%
    304000 ERROR run workload frame 0 (number 100) key 000000000 (   hit): key not walked in this frame
    313000 ERROR run workload frame 0 (number 100) key 02700dff2 (insert): key already listed in this frame

The run was stopped after 17 minutes of simulation, 22 minutes into the
check, to free the machine for the design rule run. The check's own time-out
is two hours at this configuration's patience. No power figure and no drop
figure were obtained, and the cause of the errors was not found in this run.
