Runs 39 and 41: release 1.5 rebuilt from a fresh clone
======================================================

Run 39
------

A fresh clone of the release commit 1dd9330, beside the locked files as a
new user has it, with ``build/`` linked to an empty folder, ran ``make
signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=4`` side by side with run 38. Its
log ended with ``SIGNOFF PASS`` for both configurations and ``signoff: every
sign-off run and every own check passed``. The machine was replaced before
its build was compared with release 1.4's, and its build and log went with
it, so run 41 repeated it whole on the new machine.

Run 41
------

On the new machine, a fresh clone of 1dd9330, set up as for run 39, ran the
same command::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=4

It built the layout from synthesis to GDS, signed it off under the release
bars at both grades and ran every project check once. It took 76 minutes
and ended::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  power        4 of 4 items passed, 579 s
    PASS  ir           2 of 2 items passed, 795 s
    PASS  goals        16 of 16 items passed, 0 s
    PASS  faults       9 of 9 items passed, 248 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS cpt_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  lock         2 of 2 items passed, 0 s
    PASS  power        4 of 4 items passed, 584 s
    PASS  ir           2 of 2 items passed, 757 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       9 of 9 items passed, 271 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS cpt: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: every sign-off run and every own check passed

The project checks that passed are those that ``make signoff`` runs after
the two sign-off runs: the model check, ``make check`` at ``final``, the
scan shift simulation, the four-state checks on the RTL and the netlist, the
bench in the simulator at both grades and at 24, 40 and 56 lanes, the power
check, the result-gate proofs, and the views of both grades with their check
(38 of 38 items each).

Every figure of the two ``report.json`` files equals run 37's and run 38's:

=====================  ===================  ===================
Figure                 801 ps               890 ps
=====================  ===================  ===================
power at TT            19.88 mW             19.39 mW
outside the SRAMs      7.39 mW              6.95 mW
static IR drop         0.206%               0.187%
4 of 5 rate            0.6274, 0 overruns   0.6274, 0 overruns
8 of 9 rate            0.6808, 0 overruns   0.6808, 0 overruns
setup at SS            +11.7 ps             +100.7 ps
hold at FF             +9.65 ps             +9.65 ps
=====================  ===================  ===================

Equality with release 1.4
-------------------------

Run 36's build of release 1.4 went with the old machine, so a fresh clone of
release 1.4's commit 558667a built its layout and views again on the new
machine (``make views``). ``make compare-build`` then compared run 41's
build with it::

    make compare-build COMPARE_REFERENCE=<release 1.4 clone>/build/cpt

    PASS: synth/cpt.v: equal byte for byte
    PASS: final/cpt.odb: equal byte for byte
    PASS: final/cpt.def: equal byte for byte
    PASS: final/cpt.v: equal byte for byte
    PASS: final/cpt.gds: equal by layout comparison, 238 cells
    ...
    compare builds: 25 files, 0 differ or are missing
    compare builds: passed

The synthesized netlist, the final database, DEF and netlist, and the ten
hand-off views of each grade are release 1.4's byte for byte; the GDS files
are equal by KLayout's layout comparison. Run 38 made the same comparison in
the working tree against run 36's build of release 1.4 on the old machine.
