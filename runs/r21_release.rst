Run 21: the release run of release 1.2
======================================

``signoff run signoff/cpt.toml --release -j 4 --out build/signoff/release12``
ran on commit cca92b7, the release commit of 1.2, on run 20's layout, beside
the rebuild of run 22, CI and the DRC draws. It took 84 minutes on a machine
loaded to about 20 jobs on 15 cores, and ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       3 of 3 items passed, 289 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS cpt: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars held and nothing was open: ``tb/pending`` is empty. The
record check compared the run's main figures with ``signoff.csv`` (run 20)
and all 25 lay within their bounds. Of the 112 figures of the report, all
but the bench's simulation time (7.0 s against 5.2 s) equal run 20's.

Coverage is 100% of the RTL's lines and 99.0% of its branches (607 of 613).
The six branches not taken are the hold branches of the crossings' gated
payload registers (``rtl/cpt_cdc.sv``): each keeps its old load condition
inside its block so that the crossing keeps its qualified structure, and its
gate clocks the block only when that condition holds, so the hold branch
cannot be reached. Mutants: 29 of 30 caught (the known result-gate survivor)
and 20 of 20 in control logic. The faults of the record compare were caught
(3 of 3).
