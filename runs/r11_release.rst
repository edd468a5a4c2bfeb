Run 11: release run of release 1.0
==================================

The release run applies the sign-off command's release bars, under which an
open item fails. It ran on the layout of run 10, built from the commit tagged
``v1.0`` (9f385dd), with ``signoff run signoff/cpt.toml --release -j 8 --out
build/signoff/release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 187 s
    PASS  bench        16 of 16 items passed, 548 s
    PASS  gatesim      24 of 24 items passed, 710 s
    PASS  drc          3 of 3 items passed, 692 s
    PASS  mutants      2 of 2 items passed, 788 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS cpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives the verdict ``PASS`` with ``release`` set and no check left
out. The record check compared 24 figures with run 10's record and found
each within its tolerance: setup slack +25.6 ps, hold slack +9.6 ps, die
17,298 um2, 50,003 placed cells, power 49.7 mW and IR drop 0.56% came out the
same as in run 10, since the layout is the same. Nothing stands in
``signoff/pending``.

The five checks that are not applicable say why in the run: no view is listed
as rebuilt, the configuration freezes nothing, the kit has no antenna rules,
no macro is a hardened block with a layout and no netlist, and no fault is
listed for the run.
