Run 25: release 1.3 rebuilt from a fresh clone
==============================================

Commit f3a2f34, the release commit of 1.3, was cloned into an empty folder,
with ``build/`` linked to an empty folder, and ``make signoff SIGNOFF_JOBS=6``
ran everything: synthesis, release 1.2's flow to GDS, the patched copy and
its synthesis, the spare map's check, ECO 2's three router sessions, the
whole sign-off run of ``signoff/cpt_eco2.toml`` and every project check on
the ECO's layout. It took 57 minutes beside the release run, CI and four DRC
draws at a time, and ended::

    SIGNOFF PASS cpt_eco2: 30 passed; not applicable: lock, antenna, rebuilt, levels
    signoff: the sign-off run and every own check passed

A clone has no locked copies beside it, so the sign-off's lock check has
nothing to compare there; the release run (run 24) compared it. The record check passed
against ``signoff.csv`` (run 23).

Release 1.2's final DEF and netlist came out byte for byte run 20's, and the
ECO's final DEF and netlist, the patched RTL's netlist, the ECO's patch and
its hand-off LEF, pin order, netlist and Liberty views byte for byte run
23's. The GDS differs only in its header's time stamp: KLayout's layout
comparison found the two equal.

Every project check passed: the model check, the checks on the final
database, the scan shift simulation (8 chains, 9,693 flops), the four-state
reset checks on the patched RTL and the netlist, the patched bench in the
four-state simulator and at 24, 40 and 56 lanes, the power checks on release
1.2's sources (12 runs, release 1.1's RTL checked against its commit), the
result-gate proofs and the views check (38 items).
