Run 38: release 1.5's release runs
==================================

On the release commit 1dd9330, in the working tree whose layout is release
1.4's (``make gds`` had nothing to rebuild, and ``make compare-build``
against run 36's build of release 1.4 passed on all 25 files), both
configurations ran under the release bars, side by side at 4 threads each::

    signoff run signoff/cpt_fast.toml -j 4 --release --out build/signoff/release_cpt_fast
    signoff run signoff/cpt.toml -j 4 --release --out build/signoff/release_cpt

Both passed every check, the lock and the record among them::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  power        4 of 4 items passed, 760 s
    PASS  ir           2 of 2 items passed, 1128 s
    PASS  goals        16 of 16 items passed, 0 s
    PASS  faults       9 of 9 items passed, 474 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS cpt_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  lock         2 of 2 items passed, 0 s
    PASS  power        4 of 4 items passed, 1224 s
    PASS  ir           2 of 2 items passed, 1366 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       9 of 9 items passed, 435 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS cpt: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The power check's period item, which failed at 890 ps in run 35, now passes
at both grades::

    period/clk the workload +test=workload +one_grade runs clk at 0.89 ns, and the mode func signs it off at 0.89 ns
    period/clk the workload +test=short +case=four_in_five +one_grade runs clk at 0.801 ns, and the mode func signs it off at 0.801 ns

=====================  ===================  ===================
Figure                 801 ps               890 ps
=====================  ===================  ===================
power at TT            19.88 mW             19.39 mW
outside the SRAMs      7.39 mW              6.95 mW
static IR drop         0.206% ``VDD``,      0.187% ``VDD``,
                       0.198% ``VSS``       0.180% ``VSS``
4 of 5 rate            0.6274, 0 overruns   0.6274, 0 overruns
8 of 9 rate            0.6808, 0 overruns   0.6808, 0 overruns
setup at SS            +11.7 ps             +100.7 ps
hold at FF             +9.65 ps             +9.65 ps
=====================  ===================  ===================

Every figure equals run 37's. The project's own checks were not run here;
run 39 ran them on a fresh clone of the same commit.
