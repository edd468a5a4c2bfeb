Run 37: power at each grade from a one-grade run
================================================

Release 1.4's layout, unchanged in the working tree (``make gds`` had nothing
to rebuild), was signed off on commit ba9c0ea in both configurations with
``--record``, side by side at 7 threads each::

    signoff run signoff/cpt_fast.toml -j 7 --record --out build/signoff/cpt_fast
    signoff run signoff/cpt.toml -j 7 --record --out build/signoff/cpt

Both gave ``SIGNOFF PASS``, with ``tb/pending`` empty. The project's own
checks were not run in this run; run 39 ran them all on the release commit.

Cause and fix
-------------

In run 35 the 890 ps configuration failed the power check's period item, and
so its IR check and power goals, because the testbench played every run at
890 ps and then at 801 ps::

    fail period/clk: the workload test=workload,fast_case=four_in_five runs clk at 0.832 ns,
    and the mode func signs it off at 0.89 ns; pass the bench that period in power.workload

The bench now takes ``+one_grade``, which plays the run at ``+period_ns``
alone. Each configuration's ``[power]`` names a one-grade run of its own
input, so the check sees the mode's period over the whole run::

    period/clk the workload +test=workload +one_grade runs clk at 0.89 ns, and the mode func signs it off at 0.89 ns
    total 19.39 mW on the run +test=workload +one_grade, mode func, corner TT
    drop/VDD 0.18743 % (at most 2), 1.31 mV at clkbuf_leaf_15_clk (56.376, 45.09)

    period/clk the workload +test=short +case=four_in_five +one_grade runs clk at 0.801 ns, and the mode func signs it off at 0.801 ns
    total 19.88 mW on the run +test=short +case=four_in_five +one_grade, mode func, corner TT
    drop/VDD 0.20557 % (at most 2), 1.44 mV at clkbuf_leaf_15_clk (56.376, 45.09)

Figures
-------

=============================  ===================  ===================  =====================
Figure                         Release 1.4, run 35  Run 37               Source in run 37
=============================  ===================  ===================  =====================
period item at 890 ps          fail, 0.832 ns       pass, 0.89 ns        sign-off ``power``
period item at 801 ps          pass, 0.80691 ns     pass, 0.801 ns       sign-off ``power``
power at 890 ps                19.39 mW             19.39 mW             sign-off ``power``
                               (``make
                               power-goals``)
outside the SRAMs at 890 ps    6.95 mW              6.95 mW              goal, at most 8.2
IR drop at 890 ps              0.21%                0.19% (``VDD``)      sign-off ``ir``
                               (``make ir-check``)
power at 801 ps                19.88 mW             19.88 mW             sign-off ``power``
outside the SRAMs at 801 ps    7.45 mW              7.39 mW              goal, at most 9.1
IR drop at 801 ps              0.21%                0.21% (``VDD``)      sign-off ``ir``
4 of 5 rate at 801 ps          0.627 (derived)      0.6274, 0 overruns   goals, at least 0.627
                                                                         and at most 0
8 of 9 rate                    0.6808, 0 overruns   0.6808, 0 overruns   goal, at least 0.6808
=============================  ===================  ===================  =====================

At 890 ps the power is the same as release 1.4's window, since that window
was the same workload case at 890 ps. The stand-in's IR figure was 0.21%
against the command's 0.19%; the stand-in solved the grid with its own
model of the straps, and is gone. At 801 ps the power run is now the 4 of 5
train alone, without the short case ahead of it: 19.88 mW in total as
before, and 0.06 mW less outside the SRAMs.

Each workload run of the bench (both grades in one run) printed
``fast_samples_per_cycle`` 0.6274, ``fast_fragments`` 4 and ``fast_overruns``
0 for ``four_in_five`` at 801 ps in both configurations, which is 3 × 8,128
samples in 38,863 cycles, the specification's figure.

The other checks
----------------

Coverage was unchanged (1,298 of 1,298 lines, 607 of 613 branches), the
mutants 29 of 30 and 20 of 20 in control logic at both grades, with the
survivor of earlier runs (the result port's output gate enable). The nine
planted faults failed the bench in both configurations; the new
``command_request_third_flop`` failed ``ahb_errors``::

    marker at clk edge 25143 taken after the ARM, expected by edge 25142, since ARMED is due by edge 25141

Timing, DRC, LVS and every other check gave release 1.4's figures. The
sign-off DRC drew its default 36 windows; the 48 draws of run 33 were not
repeated, since the GDS is the same by layout comparison. ``runs/signoff.csv``
takes both configurations' figures.
