Run 35: release 1.4's release runs
==================================

On the release commit 558667a, in the working tree whose layout is run 32's
(``make gds`` had nothing to rebuild), both configurations ran under the
release bars, side by side at 4 threads each::

    signoff run signoff/cpt_fast.toml -j 4 --release --out build/signoff/release_cpt_fast
    signoff run signoff/cpt.toml -j 4 --release --out build/signoff/release_cpt

The 1.248 GHz grade passed every check, the lock and the record among them::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  power        4 of 4 items passed, 1409 s
    PASS  ir           2 of 2 items passed, 1500 s
    PASS  drc          3 of 3 items passed, 1633 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS cpt_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The 890 ps grade failed on its three pending rows, which the release bars do
not accept, and passed every other check::

    PASS  lock         3 of 3 items passed, 0 s
    FAIL  power        3 of 4 items passed, 1159 s
        fail period/clk: the workload test=workload,fast_case=four_in_five runs clk at 0.832 ns,
        and the mode func signs it off at 0.89 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed, 1159 s
    ERROR goals        10 of 12 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF FAIL cpt (not signed off): 27 passed; failed: power, ir, goals; not applicable: frozen, antenna, rebuilt, levels

The power check measured 19.39 mW in the window at 890 ps, as in run 32, but
failed its period item, so the IR check and the two power goals had no
figure. This is the sign-off command's limit that ``tb/pending`` lists
(run 33, power window): the locked testbench plays every run at both grades,
and no run at 890 ps keeps its mean period within 1% of 890 ps. ``make
power-goals`` and ``make ir-check`` stand in for the three rows (19.39 mW,
6.95 mW outside the SRAMs, 0.21% of drop). Release 1.4 is therefore signed
off at 801 ps, and at 890 ps every check but these three passed.
