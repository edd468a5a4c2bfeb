Run 26: release 1.2 signed off alone from main
==============================================

Commit 2dd6fe8 of main, which builds releases 1.2 and 1.3, was cloned into an
empty folder with ``build/`` linked to an empty folder, and ``make signoff-1.2
SIGNOFF_JOBS=5`` ran everything for release 1.2 alone: synthesis, release
1.2's flow to GDS, the whole sign-off run of ``signoff/cpt.toml`` and every
project check on release 1.2's final layout. It took 47 minutes beside run 27
and three DRC draws, and ended::

    SIGNOFF PASS cpt: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    signoff: the sign-off run and every own check passed

A clone has no locked copies beside it, so the sign-off's lock check had
nothing to compare there; run 28 ran the same target in the working tree,
where it did.
``signoff/cpt.toml`` freezes nothing, so ``frozen`` is not applicable. The
record check compared the run's 25 main figures with the ``cpt`` rows of
``signoff.csv`` (run 20) and passed; every one of the 23 recorded figures
equals run 20's to the precision that the file keeps.

The final DEF and netlist came out byte for byte those of release 1.2's flow
in run 27, on the same commit in another folder, and the clone record equals
``runs/clone_record.csv``.

=======================  ===========
Figure                   Run 26
=======================  ===========
setup at SS              +17.2 ps
hold at FF, at SS        +10.1 ps, +26.9 ps
shift setup at SS        +1,560 ps
power at the workload    19.348 mW
power outside the SRAMs  6.912 mW
IR drop                  0.17% (1.17 mV)
placed cells             49,727
DRC (default draw)       0 markers beyond stock (42,990 stock markers)
=======================  ===========

Every project check passed on the same layout: the model check, the checks
on the final database, the scan shift simulation (8 chains of 1,211 or 1,212
flops, 9,691, the 88 spare flops tied off), the four-state reset checks on
the RTL and the netlist, the locked bench in the four-state simulator and at
24, 40 and 56 lanes, the power checks (12 runs, release 1.1's RTL equal to
commit 662d4e6 with ECO 1's patch, 0 differences in lockstep), the
result-gate proofs, and the views check (38 of 38 items, the drop-in item
against release 1.1's tables among them).
