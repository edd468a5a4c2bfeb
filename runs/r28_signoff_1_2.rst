Run 28: release 1.2 signed off alone in the working tree
========================================================

``make signoff-1.2 SIGNOFF_JOBS=4`` ran in the working tree of main, whose
build files were those of commit 33cf946, with the locked copies beside it,
so that the lock check had them to compare. Release 1.2's layout was
the one that run 27 had built on the same files, so ``make gds`` found every
stage up to date, and the target ran the whole sign-off run of
``signoff/cpt.toml`` and every project check on release 1.2's final layout.
It took 42 minutes beside five DRC draws at a time on three cores each, and
ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS cpt: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: the sign-off run and every own check passed

The lock check found the locked limits and testbench unchanged, and the
record check compared the run's main figures with the ``cpt`` rows of
``signoff.csv`` (run 20). The figures are run 26's: setup +17.2 ps at SS,
hold +10.1 ps at FF, 19.348 mW, and 0 DRC markers beyond stock in the default
draw (42,990 stock markers). Every project check passed, as in run 26: the
scan shift simulation on 8 chains, the power checks with release 1.1's RTL
equal to commit 662d4e6 with ECO 1's patch, and the views check (38 of 38
items).
