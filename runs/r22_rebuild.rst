Run 22: release 1.2 rebuilt from a fresh clone
==============================================

Commit cca92b7, the release commit of 1.2, was cloned into an empty folder,
with ``build/`` linked to an empty folder, and ``make signoff SIGNOFF_JOBS=4``
ran everything: synthesis, the flow to GDS with the spares and the Vt
recovery, the whole sign-off run and every project check. It took 93 minutes
beside the release run, CI and six DRC draws at a time (about 20 jobs on 15
cores), and ended::

    SIGNOFF PASS cpt: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    signoff: the sign-off run and every own check passed

A clone has no locked copies beside it, so the sign-off's lock check has
nothing to compare there; the release run (run 21) compared it. The record check passed
against ``signoff.csv`` (run 20).

The final DEF and netlist came out byte for byte run 20's, as did the hand-off
LEF, pin order and Liberty views. The GDS differs only in the time stamp of
its header: KLayout's layout comparison found the two equal. Of the 112
figures of the sign-off report, all but the bench's simulation time equal
run 20's. The hand-off LEF and pin order are also byte for byte release
1.1's (``tests/fixtures/release_1_1_views``).

Every project check passed: the model check, the checks on the final
database, the scan shift simulation (8 chains, 9,691 flops), the four-state
reset checks on the RTL and the netlist, the bench in the four-state
simulator and at 24, 40 and 56 lanes, the power checks (12 runs), the
result-gate proofs and the views check (38 items).
