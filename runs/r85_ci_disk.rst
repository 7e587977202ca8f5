===============================================================
Run r85: the landing's CI on a full disk; tool rows tried again
===============================================================

1 The landing's CI
==================

The CI run of the landing of ECO 1 (commit ``9b3858a``) failed 14 of its 26
steps after 1,052 s. Each failed step stopped on a full disk where its
build folder lay, for example the top's final report::

    [ERROR ODB-0172] cannot write the database: No space left on device (os error 28)

and the slice's early sign-off run, which could not write its report
(``OSError: [Errno 28] No space left on device``). The other steps were
blocked behind the top's flow. The machine's disk then held the build folders
of earlier runs (about 110 GB under ``/var/cache``, outside the project), so
that about 6 GB were free when the CI started; the CI's own build needs
about 10 GB. No step failed on its own account.

Those folders were removed, which left 76 GB free. ``scripts/ci.sh`` now
reads the free space where ``build/`` lies before any step, stops with a
plain message below ``CI_DISK_FLOOR_GB`` (30 GB), and reports the least free
space seen during the run. With the floor set above the free space the
driver stopped at once::

    free space in build/ci at the start: 76 GiB (floor 100000 GiB)
    ci: only 76 GiB free in build/ci; the run needs 100000 GiB

2 CI from a fresh clone
=======================

``.ci/run`` from a fresh clone of commit ``a773644`` (the change above),
with an empty HOME and a bare PATH, passed all 26 steps in 1,233 s (20.5
minutes) on 15 cores, with at most 24 of 47 GiB of memory in use. Free space
fell from 76 to 66 GiB during the run. The table is kept as the excerpt
``ci_a773644``.

3 The 'tool:' rows tried again
==============================

The frozen check and the change-size goals of both ECO configurations were
run again (``--only frozen,goals``) on the working build, whose final files
equal release 1.1's, with the installed sign-off command, which still
reports version 1.6d. The check refused the start in the same words at both
levels::

    OPEN  frozen       0 of 1 items passed, 9 s
            error run: frozen.start is the final layout itself

and the goals again had no figures for ``cells_added``, ``cells_removed``,
``cells_resized``, ``cells_moved`` and ``nets_rerouted``. The six rows in
``signoff/pending`` stay, and release 1.2 stays not signed off. The other
goals of that partial run failed only because their figures come from
checks that ``--only`` left out; the whole runs of r83 measured them.

4 Not run
=========

``make signoff`` was not run again: the commits after ``b950b66`` change
the CI driver, its package list, one make rule of the ECO hand-off check and
documents, and run r83 holds for the layouts and sign-off runs. The whole
ECO runs were not repeated either.
