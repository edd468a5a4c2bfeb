Run 33: the fast grade's power on its own input, and the DRC draws
===================================================================

Power window
------------

In runs 31 and 32 the sign-off's power check failed its period item at both
grades: it takes the core clock's period over the whole workload run, and the
locked testbench plays every run at its first period and then again at the
other grade. The workload run ``test=workload,fast_case=four_in_five`` spends
90.6 us at 801 ps and 53.8 us at 890 ps, so its mean period is 0.832 ns,
though the check counts activity only in the first part (the ``[power]``
window, which ends at the bench's ``first_grade_end_ns``)::

    OPEN  power        3 of 4 items passed
        fail period/clk: the workload test=workload,fast_case=four_in_five runs clk at 0.83199 ns,
        and the mode func signs it off at 0.801 ns

The check's tolerance is a property of the sign-off command, and the bench is
locked, so the workload itself had to change. The fast grade's own input is
the ``four_in_five`` train, samples valid in 4 of 5 cycles at its minimum
spacing, and the bench plays a ``fast_case`` only in its part at the
shortest period. ``signoff/cpt_fast.toml`` therefore takes the plusargs
``+test=short +fast_case=four_in_five``: the short case and the train at
801 ps, then the short case alone at 890 ps. A trial run of the power and IR
checks alone (``--only power,ir``) passed, and the mean period came out at
0.80691 ns::

    power total 19.88 mW on the run +test=short +fast_case=four_in_five, mode func, corner TT
    power period/clk the workload +test=short +fast_case=four_in_five runs clk at 0.80691 ns,
        and the mode func signs it off at 0.801 ns
    note: activity is counted from 0 to 45407.9 ns of the run's 49022.9
    ir drop/VDD 0.205 % (at most 2), 1.43 mV at clkbuf_leaf_15_clk (56.376, 45.09)
    ir drop/VSS 0.19714 % (at most 2), 1.38 mV at clkbuf_leaf_15_clk (56.376, 45.36)

At 890 ps no such run exists: every test plays about as many cycles at 801 ps as
at 890 ps, and a ``fast_case`` adds to the 801 ps part, so the mean period
of any run stays at or below 0.846 ns, 5% from 890 ps. ``signoff/cpt.toml``
keeps the sustained workload, and its power, IR and power-goal rows stay in
``tb/pending`` as a limit of the sign-off command, with ``make power-goals``
and ``make ir-check`` standing in (19.39 mW, 6.95 mW outside the SRAMs,
0.21% of drop, on run 32).

Sign-off
--------

``signoff run signoff/cpt_fast.toml -j 7 --record`` ran on commit 7822cc1,
on run 32's layout, and wrote the fast grade's rows of ``signoff.csv``::

    PASS  power        4 of 4 items passed, 707 s
    PASS  ir           2 of 2 items passed, 848 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  faults       8 of 8 items passed, 182 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cpt_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The power in the fast grade's window is 19.88 mW, 7.45 mW outside the SRAMs,
against goals of 24.4 and 9.1 mW. In runs 31 and 32, whose window held the
8-of-9 workload and the ``four_in_five`` train, the check had measured
20.17 mW (7.56 mW outside). Every project check then passed on the same
build: the model check, ``make check`` at ``final`` with the run's
parasitics, the scan shift simulation, the four-state checks, the bench at
both grades and at 24, 40 and 56 lanes, the power checks, the result-gate
proofs, the views of both grades and their check (38 of 38 items each), and
the stand-ins for the 890 ps power rows.

DRC draws
---------

A sign-off run checks 36 of the die's 180 windows (15 columns of 10 um and 12
rows of 9.63 um) with the DRC deck. On this layout the deck ran in 48 draws:
the default draw of this run and ``make drc-draws DRC_JOBS=4`` for seeds 1 to
47, two or three at a time, each ``signoff run signoff/cpt_fast.toml --only
drc --seed N`` with its own output folder
(``build/signoff/cpt_fast_drc_seedN``). Every draw passed, with no marker
beyond those of rules that stock blocks break too (41,013 to 47,052 stock
markers a draw).

======================  ============================  =======
Draws                   New windows                   Covered
======================  ============================  =======
default                 36                            36
seeds 1 to 5            23, 21, 20, 14, 12            126
seeds 6 to 13           7, 6, 7, 6, 2, 1, 1, 1        157
seeds 14 to 23          0 to 3 each                   165
seeds 24 to 38          none                          165
seed 39                 1                             166
seeds 40 to 47          none                          166
======================  ============================  =======

After 48 draws 166 windows had been checked and 14 had not (``make
drc-coverage``; ``#`` for a window checked at least once, north up)::

    #############..
    #############..
    #############..
    #############..
    ##############.
    #############..
    #############..
    ###############
    ##.############
    ###############
    ###############
    ###############

Of the 166 windows that hold standard-cell rows, 165 were checked. One stays
unchecked by the DRC deck after 48 draws: column 2, row 3 (x 20.0 to 30.0, y
28.89 to 38.52 um), over ``u_sym_ram2`` but for 10.7 um2 of rows, which was
not drawn on release 1.2's layout either. The other 13 windows not drawn lie
over the tap and record RAMs and their margins only, with no rows. The
router's own check found no violation after detailed routing, on these
windows as on the rest.
