Run 14: release run of release 1.1
==================================

The release run applies the sign-off command's release bars, under which an
open item fails. It ran on the ECO's layout of run 13, built from commit
662d4e6, the release commit of 1.1, with ``signoff run signoff/cpt_eco1.toml
--release -j 8 --out build/signoff/release_eco1``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 166 s
    PASS  slack        36 of 36 items passed, 215 s
    PASS  bench        16 of 16 items passed, 534 s
    PASS  equiv        6 of 6 items passed, 734 s
    PASS  drc          3 of 3 items passed, 804 s
    PASS  gatesim      24 of 24 items passed, 807 s
    PASS  mutants      2 of 2 items passed, 909 s
    PASS  rtl          7 of 7 items passed, 1113 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       3 of 3 items passed, 153 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS cpt_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The record check compared 24 figures with run 13's record and found each
within its tolerance: setup slack +25.6 ps, hold slack +9.6 ps, die 17,298
um2, power 49.7 mW and IR drop 0.56% came out as in run 13, since the layout
is the same. The frozen check found release 1.0's ports, pins, pin order,
outline, clock tree and placement kept, with the 8 removed cells listed, and
the goals held the ECO at 25 cells added, 8 removed and 105 nets rerouted.
Nothing stands in ``signoff/pending``.

The three checks that are not applicable say why in the run: no view is
listed as rebuilt, the kit has no antenna rules, and no macro is a hardened
block with a layout and no netlist.

CI
--

``.ci/run`` ran on a fresh clone of commit 662d4e6 with an empty ``HOME``
(``env -i HOME=... PATH=...``), beside runs 14 and 15, and passed in 863 s.
It now runs the sign-off groups lock, design, bench, coverage and mutants and
the four-state benches on release 1.0's RTL and again on ECO 1's patched
copy::

    signoff 1.6d: cpt_eco1 (block, asap7); logs in build/cpt_eco1/signoff_ci
    ci: all steps passed
    ci: passed in 863 s
