Run 42: a new layout with the train parity
==========================================

The status snapshots now carry a train parity, so that the first snapshot of a
new train is compared with counts of zero (Odiham-CPT interface, interrupts).
The RTL change (4176e43) reached the layout through the whole flow, from
synthesis to the leakage recovery, at 801 ps and at 4 threads (``make gds``,
about 4 minutes). On commit 221bbee both configurations were then signed off
with ``--record``, one after the other, and every project check ran on the
same build::

    make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8

Both gave ``SIGNOFF PASS`` with ``tb/pending`` empty, and the make call ended
with ``signoff: every sign-off run and every own check passed``::

    SIGNOFF PASS cpt_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS cpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Cause and fix
-------------

The fabric set ``OVERRUN`` only where a snapshot showed ``OVERRUN_COUNT``
above the previous snapshot's. An arm clears the count, so a train whose first
overrun came before its first snapshot showed 1 against the previous train's
19, and ``OVERRUN`` was never set. The testbench's ``events`` run now plays
that case in eight trials at each grade. On the RTL before the fix (8b98a79)
it failed at both grades::

    events: 20925.37 ns: clk edge 23513: overrun trial 0: irq low after the second train's overrun, with OVERRUN enabled
    overrun trial N, second train: IRQ_STATUS 0x01, expected 0x03

With ``+verilator+error+limit+1000`` 5 of 8 trials failed at 890 ps and 6 of 8
at 801 ps in the 890 ps configuration, and 6 of 8 at each grade in the 801 ps
one. The trials that passed were those whose first snapshot was loaded before
the overrun. With the parity every trial passes at both grades.

The first attempt compared a snapshot cleared by a core reset with the last
capture, whose parity could differ, and the ``records`` run failed::

    records: 69250.37 ns: clk edge 77810: core reset over a full train: IRQ_STATUS 0x10, expected 0x00

A snapshot now counts as the first of a new train only where it and the one
before are both captures, so a reset starts no train.

Figures
-------

==========================  ================  ================  =====================
Figure                      Run 37            Run 42            Source in run 42
==========================  ================  ================  =====================
setup at SS, 801 ps         +11.7 ps          +10.3 ps          sign-off ``slack``
setup at SS, 890 ps         +100.7 ps         +99.3 ps          sign-off ``slack``
hold at FF                  +9.65 ps          +10.65 ps         sign-off ``slack``
power at TT, 801 ps         19.88 mW          19.84 mW          sign-off ``power``
outside the SRAMs, 801 ps   7.39 mW           7.34 mW           goal, at most 9.1
power at TT, 890 ps         19.39 mW          19.35 mW          sign-off ``power``
outside the SRAMs, 890 ps   6.95 mW           6.92 mW           goal, at most 8.2
static IR drop, 801 ps      0.206%            0.182% (``VDD``)  sign-off ``ir``
static IR drop, 890 ps      0.187%            0.168% (``VDD``)  sign-off ``ir``
synthesized cells           41,974            42,699            sign-off ``size``
placed standard cells       49,872            49,915            final DEF, without
                                                                the 572 spare and tie
                                                                cells
cell area                   7,961 um2         7,972 um2         sign-off figures
utilization                 54.1%, 63.2%      54.6%, 63.2%      floorplan and finish
                                                                logs, of 16,171 um2
registers cloned            83                112               ``clone_record.csv``
scan chains                 1,209 or 1,210    1,214 flops each  ``make scan-sim``
SLVT share                  5.6%              5.8%              ``make check``
wire length                 271,579 um        264,604 um        sign-off figures
==========================  ================  ================  =====================

The router's own timing after the leakage recovery was +10.11 ps of setup at
SS and +10.99 ps of hold at FF. The rates are unchanged: 0.6274 samples a cycle
in 4 of 5 and 0.6808 in 8 of 9, with no overrun.

The other checks
----------------

Coverage: 1,312 of 1,312 lines and 619 of 625 branches at both grades; the six
branches left are the load conditions under clock gates, as before. Mutants:
29 of 30 and 20 of 20 in control logic, with the known survivor (the result
port's output gate enable). Faults: 11 of 11, among them the two new ones,
``overrun_compared_across_arm`` and ``train_parity_not_sent``, each caught by
the ``events`` run. The views check passed 38 of 38 items at each grade, so
the outline, pins and pin order are still release 1.1's. The power check's
lockstep took the parity into its release 1.1 reference (a5e46ba) and found 0
differences in all twelve runs. ``make bench-sim``, ``bench-lanes``,
``scan-sim``, ``xcheck``, ``xcheck-netlist``, ``result-gate``, ``check`` and
``model-check`` passed.

Not checked: the new-train compare of ``RECORD``, ``SPACING``, ``SLIP`` and
``FULL`` with a count above 0 and both new-train terms of ``TRAIN_END`` are
not driven by any run (design review, train parity).

DRC draws
---------

``make drc-draws`` then drew the final layout with seeds 1 to 47, three draws
side by side at 4 cores each, and ``make drc-coverage`` mapped them with the
default draw of the sign-off run. Every draw passed with 0 markers beyond a
stock block's, and together they covered 166 of the 180 windows::

    build/signoff/cpt_fast_drc_seed47/drc: 36 windows, 0 new, 166 of 180 covered; drc pass, 0 markers beyond stock, 45277 stock markers
    windows not drawn: 14
    windows over standard cells: 166, of them not drawn: 1
      column 2, row 3: x 20.0 to 30.0, y 28.89 to 38.52 um, 10.7 um2 of rows

The other 13 windows hold only SRAMs and margins. The window at column 2,
row 3 was never drawn, as in run 33, so its 10.7 um2 of rows are unchecked.
