Run 24: the release run of release 1.3
======================================

``signoff run signoff/cpt_eco2.toml --release -j 5 --out build/signoff/eco2_release``
ran on commit f3a2f34, the release commit of 1.3, on run 23's layout, beside
the rebuild of run 25, CI and four DRC draws at a time. It took 47 minutes on
a machine loaded to about 20 jobs on 15 cores, and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       17 of 17 items passed, 257 s
    PASS  goals        17 of 17 items passed, 0 s
    PASS  faults       8 of 8 items passed, 263 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS cpt_eco2: 31 passed; not applicable: antenna, rebuilt, levels

The release bars held and nothing was open: ``tb/pending`` is empty. The
lock check found the locked limits and testbench unchanged, and the record
check compared the run's main figures with ``signoff.csv`` (run 23): all 25
lay within their bounds. Of the 117 figures of the report, all but the RTL
simulation's time (5.9 s against 8.0 s) equal run 23's.

Coverage is 100% of the patched RTL's lines and 99.0% of its branches (607
of 613), with the six hold branches of the crossings' gated payload
registers not taken, as in release 1.2. Mutants: 29 of 30 caught (the known
result-gate survivor) and 20 of 20 in control logic. The five faults of the
FULL logic and the three of the record compare were caught (8 of 8).
