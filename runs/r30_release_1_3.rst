Run 30: release 1.3 rebuilt and signed off by export
====================================================

In the same clone of main's commit 5f25df0, ``make release-1.3
SIGNOFF_JOBS=4`` exported release 1.3's commit (f3a2f34) into
``build/release-1.3/`` and ran that commit's own ``make signoff``: release
1.2's flow to GDS, the patched copy of the RTL and testbench, ECO 2 on
release 1.2's final layout, the whole sign-off run of
``signoff/cpt_eco2.toml`` and every project check on the ECO's layout. Main's
``make signoff`` runs this target. It took 46 minutes, side by side with run
29, and ended::

    PASS  frozen       17 of 17 items passed, 195 s
    PASS  goals        17 of 17 items passed, 0 s
    PASS  faults       8 of 8 items passed, 210 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS cpt_eco2: 30 passed; not applicable: lock, antenna, rebuilt, levels
    signoff: the sign-off run and every own check passed

An export has no locked copies beside it, so the sign-off's lock check has
nothing to compare there; the release run (run 24) compared it. The record
check passed against the ``cpt_eco2`` rows of release 1.3's ``signoff.csv``
(run 23).

Release 1.2's final DEF and netlist, the ECO's final DEF and netlist and its
hand-off LEF, netlist, pin order and Liberty views came out byte for byte
those of the working tree's build (runs 27 and 28), whose figures equal run
23's. The ECO's GDS differs only in its header's time stamp: KLayout's layout
comparison found the two equal.

=======================  ===========================
Figure                   Run 30
=======================  ===========================
setup at SS              +17.2 ps
hold at FF               +10.1 ps
power at the workload    19.350 mW
power outside the SRAMs  6.913 mW
IR drop                  0.17% (1.17 mV)
cells added, removed     0, 0
nets rerouted            42 (goal 42 to 63)
result latency at 40     2,310.9 cycles (goal 2,400)
DRC (default draw)       0 markers beyond stock
=======================  ===========================

Every project check passed on the ECO's layout: the model check, the checks
on the final database, the scan shift simulation (8 chains, 9,693 flops), the
four-state reset checks on the patched RTL and the netlist, the patched bench
in the four-state simulator and at 24, 40 and 56 lanes, the power checks on
release 1.2's sources (12 runs, release 1.1's RTL checked against its
commit), the result-gate proofs and the views check (38 of 38 items).
