Run 18: release 1.1 rebuilt and signed off from main
====================================================

``make release-1.1 SIGNOFF_JOBS=6`` ran on main at commit a5cacf1, the first
commit with the command. It exported commit 662d4e6 into
``build/release-1.1/`` with ``git archive`` and ran that commit's own ``make
signoff`` there: release 1.0's flow from synthesis to GDS, the copy of the RTL
and testbench with ECO 1's patches, the ECO's synthesis, cone comparison and
stage, the whole sign-off run of ``signoff/cpt_eco1.toml`` and every project
check on the ECO's layout. It took 33 minutes on 15 cores, beside a layout
and a partial sign-off run of main, and ended::

    N/A   lock
    PASS  frozen       7 of 7 items passed, 186 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       3 of 3 items passed, 97 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS cpt_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels
    signoff: the sign-off run and every own check passed

An export has no locked copies beside it, so the sign-off's lock check has
nothing to compare there. Release 1.1 was signed off with its lock compared
in run 14.

The rebuilt files equal run 13's byte for byte:

==================================  ================
File                                SHA-256 (start)
==================================  ================
release 1.0's final DEF             d03ad986
release 1.1's final DEF (the ECO)   fcdcfb5d
release 1.1's final netlist         fc475eca
==================================  ================

Of the 116 figures of the sign-off report, all but the bench's simulation time
(5.8 s against 6.6 s) equal run 13's, and the record check passed against
release 1.1's ``runs/signoff.csv``.
