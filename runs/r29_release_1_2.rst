Run 29: release 1.2 rebuilt and signed off by export
====================================================

Commit 5f25df0 of main, the first whose RTL holds release 1.3's function, was
cloned into an empty folder, and ``make release-1.2 SIGNOFF_JOBS=4`` ran
there. It exported release 1.2's commit (cca92b7) into
``build/release-1.2/`` with ``git archive`` and ran that commit's own ``make
signoff``: synthesis, release 1.2's flow to GDS, the whole sign-off run of
``signoff/cpt.toml`` and every project check on the final layout. It took 41
minutes, side by side with run 30 and with testbench simulations, and ended::

    SIGNOFF PASS cpt: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    signoff: the sign-off run and every own check passed

An export has no locked copies beside it, so the sign-off's lock check has
nothing to compare there; the release run (run 21) compared it. The record
check compared the run's 25 main figures with the ``cpt`` rows of release
1.2's ``signoff.csv`` (run 20) and passed.

The final DEF and netlist, and the hand-off LEF, netlist, parasitics,
constraints, pin order and Liberty views, came out byte for byte those of
release 1.2 in the working tree (runs 27 and 28), which
equal run 20's.

=======================  ===========================
Figure                   Run 29
=======================  ===========================
setup at SS              +17.2 ps
hold at FF               +10.1 ps
power at the workload    19.348 mW
power outside the SRAMs  6.912 mW
IR drop                  0.17% (1.17 mV)
placed cells             49,727
result latency at 40     2,310.9 cycles (goal 2,400)
DRC (default draw)       0 markers beyond stock
=======================  ===========================

Every project check of release 1.2 passed on the same layout: the model
check, the checks on the final database (clock report, fanout, floorplan,
routing layers, scan, SLVT share, stream slack), the scan shift simulation
(8 chains, 9,691 flops), the four-state reset checks on the RTL and the
netlist, the bench in the four-state simulator (12 runs) and at 24, 40 and 56
lanes, the power checks (12 runs, release 1.1's RTL equal to its commit), the
result-gate proofs and the views check (38 of 38 items).
