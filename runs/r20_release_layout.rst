Run 20: the layout of release 1.2
=================================

Run 20 is the layout of release 1.2. ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=8`` ran on commit b10ae7a, from synthesis to GDS, the whole
sign-off run and every project check, and wrote its figures to
``signoff.csv``::

    PASS  power        4 of 4 items passed, 723 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    signoff: the sign-off run and every project check passed

Against run 19 the layout changed in two ways: the clock tree stage times
each SRAM clock gate after hanging it and moves the gates that land far from
the register mean, and the floorplan places every pin where release 1.1's
LEF has it.

Power
-----

``power_r20.rst`` beside this record holds the tables of run 20, written by
``make power-table``, and ``power_r13.rst`` those of release 1.1 (run 17). The
workload is the same run (``+test=workload``, 53.8 us at TT).

=====================================  =================  ===============
Part (mW)                              Release 1.1 (13)   Release 1.2 (20)
=====================================  =================  ===============
SRAM views                             31.04              3.44
SRAM fixed figures                     9.00               9.00
flops and latches                      4.70               2.85
logic                                  2.64               2.56
clock tree buffers                     2.09               1.46
SRAM clock drivers (buffers, gates)    0.21               0.03
other clock gates                      0.02               0.03
total                                  49.70              19.35
outside the six SRAMs                  9.66               6.91
=====================================  =================  ===============

The flops by unit, in mW:

=====================  ===========  ===========  ==========================
Unit                   Release 1.1  Release 1.2  Flops gated (release 1.2)
=====================  ===========  ===========  ==========================
u_cdc                  0.98         0.06         954 of 1,046
u_regs                 0.21         0.006        418 of 429
u_phase_tracker        0.48         0.15         315 of 429
u_fragment_ctrl        0.25         0.10         131 of 181
u_correlator           1.38         1.21         4,163 of 4,211
u_derotator            0.70         0.65         0 of 292
u_symbol_accumulator   0.22         0.21         135 of 198
u_code_sequencer       0.19         0.18         178 of 280
other units            0.29         0.28
total                  4.70         2.85         8,767 of 9,798
=====================  ===========  ===========  ==========================

Leakage is part of each row. It fell from 0.902 to 0.822 mW, of which the
SRAM views' 0.773 mW is fixed; the standard cells leak 0.048 mW, against
0.129 mW in release 1.1.

Each measure of the plan (design review, power recovery) against its
estimate:

===========================================  =============  ==========  ==========
Measure                                      Release 1.1    Estimate    Run 20
===========================================  =============  ==========  ==========
SRAM clock pins and their drivers            30.45          2.66        2.67
crossings, flops (clk and hclk)              0.98           0.13        0.06
register file, flops                         0.21           0.01        0.006
phase tracker, flops                         0.48           0.15        0.15
fragment control, flops                      0.25           0.08        0.10
clock tree buffers                           2.09           1.70        1.46
standard-cell leakage                        0.13           0.08        0.05
total outside the six SRAMs                  9.66           7.5         6.91
total                                        49.70          19.9        19.35
===========================================  =============  ==========  ==========

The SRAM figure is an estimate of a kind: the views charge every clock edge
at 1.345 pJ whether the port is used or not, so the saving at the SRAMs is
what a macro without its own clock gating would show. The saving outside the
SRAMs (2.75 mW) does not rest on the views. The fragment control's sample
counters stay clocked in 76% of the cycles of a workload that is busy with
fragments 99% of the time, so that measure saved less than its estimate; the
crossings, the register file and the clock tree saved more.

The new gates' enable rates in the workload, from the tables:

=====================================  =======  ===========
Gate                                   Flops    Enable rate
=====================================  =======  ===========
``u_cdc.u_settings_gate``              424      0.0000
``u_cdc.u_command_gate`` (hclk)        419      0.0000
``u_cdc.u_status_gate``                33       0.0550
``u_cdc.u_record_return_gate``         64       0.0002
``u_regs.u_settings_gate`` (hclk)      418      0.0016
``u_phase_tracker.u_measure_gate``     251      0.0013
``u_fragment_ctrl.u_geometry_gate``    93       0.0000
``u_fragment_ctrl.u_count_gate``       20       0.7570
``u_fragment_ctrl.u_sequence_gate``    18       0.2140
=====================================  =======  ===========

The ten SRAM gates open at their ports' access rates, 0.02% to 12.7% of the
cycles, and ``make power-check`` saw every enabled port get its edge and no
other. The hclk gates of the crossings and the register file sit on level 2
of the fabric tree, and the clk gates on levels 3 to 7, so the buffers below
each gate stop with it.

Vt recovery
-----------

The recovery stage (``flow/recover.tcl``) read the ECO stage's database and
swapped 3,528 SLVT cells to LVT; 2,269 more were swapped back after their
batch left a path under 10 ps of setup slack at SS::

    SLVT share                                  11.8%         4.6%
    leakage at TT, standard cells (uW)         110.17        60.65
    worst setup slack at SS (ps)                15.90        10.47
    worst hold slack at FF (ps)                 10.30        10.29

These are the router's figures. The sign-off run measured an SLVT share of
4.6% (2,279 of 49,727 cells) and a standard-cell leakage of 0.048 mW at TT.

Timing
------

===========================  ================  ================
Figure                       Release 1.1 (13)  Release 1.2 (20)
===========================  ================  ================
setup at SS, func            +25.6 ps          +17.2 ps
setup at TT, func            +174.0 ps         +162.3 ps
hold at FF                   +9.6 ps           +10.1 ps
hold at SS                   +23.5 ps          +26.9 ps
setup at SS, shift           +1,581.7 ps       +1,560.0 ps
clock skew                   26.5 ps           19.5 ps
clk insertion, SS            227 ps            239 ps
hold buffers                 2,790             2,632
===========================  ================  ================

The worst setup paths at SS are in the correlator lanes and the symbol
accumulator, as in release 1.1::

    0.0172 clk u_correlator.g_lane[6].u_lane.clear -> u_correlator.g_lane[6].u_lane.accumulator_i[13]
    0.0175 clk u_symbol_accumulator.round_first -> u_symbol_accumulator.sym_write_data[31]
    0.0183 clk u_derotator.sample_i[0] -> u_symbol_accumulator.sym_write_data[47]
    0.0184 clk u_cdc.cfg_phase_gain[3] -> u_phase_tracker.phase_product[19]

and the worst hold paths at FF in the lanes' word copies and the derotator::

    0.0101 clk u_correlator.g_group[1].word_copy[33] -> u_correlator.g_group[1].word_copy[1]
    0.0103 clk u_correlator.g_lane[22].u_lane.odd_negate -> u_correlator.g_lane[20].u_lane.even_enable

The recovery stage spent part of the setup margin that release 1.1 had: it
keeps 10 ps at SS on the router's extraction, which reads about 7 ps below
the sign-off run's here.

SRAM clocks
-----------

The clock report on the sign-off run's parasitics, late at SS and early at
FF, in ps from the register mean (bound 30 ps), against release 1.1 (run 10,
whose clock tree the ECO kept):

==========================  ===================  ===================
Pin                         Release 1.1 late     Release 1.2 late,
                                                 early
==========================  ===================  ===================
``u_sym_ram0`` rclk, wclk   +2.4                 +15.5, +17.9; +11.2
``u_sym_ram1`` rclk, wclk   +3.3                 +17.1, +16.7; +10.6
``u_sym_ram2`` rclk, wclk   +18.0                +21.1, +21.2; +10.0
``u_sym_ram3`` rclk, wclk   +15.3                +16.3, +15.5; +9.7
``u_tap_ram`` clk           −0.1                 +14.9; +9.7
``u_rec_ram`` clk           −4.2                 +18.4; +12.4
==========================  ===================  ===================

Every SRAM clock is now 15 to 21 ps late against the registers, since the
gate is slower than the buffer it replaced. The clock tree stage aims at
+12 ps on its estimated wires. It moved the three gates whose estimate lay
more than 10 ps off that goal (``u_sym_ram0`` rclk and both gates of
``u_sym_ram2``, from +22.3 to +28.6 ps to +8.8 to +19.8 ps), and kept the
other seven, estimated at +15.1 to +20.0 ps.

Stream path
-----------

The stream path's slack at SS on the sign-off run's parasitics, stage by
stage (the stream-path check), against release 1.1 (run 10):

=================================  =========  ===========  ===========
Hop                                Endpoints  Release 1.1  Release 1.2
=================================  =========  ===========  ===========
``rx_i``, ``rx_q`` to stage 1      16         345.4        350.7
stage 1 to stage 2                 17         679.9        682.5
stage 2 to stage 3                 76         31.3         24.0
stage 3 to stage 4                 40         92.0         55.8
stage 4 to stage 5                 20         168.5        194.6
stage 5 to stage 6                 20         426.5        378.8
stage 6 to ``str_i``, ``str_q``    20         152.5        112.7
=================================  =========  ===========  ===========

The latency stays 6 cycles with a spread of 0 on the RTL and on the final
netlist (the sign-off bench and gate simulation).

Clone record, spares and checks
-------------------------------

``clone_record.csv`` beside this record is now run 20's: 104 registers were
cloned for the fanout limit (68 in release 1.0), and no register of the feed,
the sequencer or the fragment control drives more than 16 loads on the
routed database (4,672 registers checked). The spares stage placed 484 spare
cells and 88 tie cells in 44 groups (``spare_cells.csv``; the design review
gives the mix and the distances).

Every project check passed: the model check, the checks on the final
database with no skip allowed, the scan shift simulation (8 chains, 9,691
flops; the 88 spare flops are counted apart and tied), the four-state reset
checks on the RTL and the netlist, the bench in the four-state simulator and
at 24, 40 and 56 lanes, the power checks, the result-gate proofs, and the
views check (38 items, the drop-in item among them: outline, 216 signal pins
and pin order equal to release 1.1's).

DRC
---

A sign-off run checks 36 of the die's 180 windows (15 columns of 10 um and 12
rows of 9.63 um) with the DRC deck. On run 20's layout the deck ran in 48
draws: the default draw of run 20 and ``signoff run signoff/cpt.toml --only
drc --seed N`` for N from 1 to 47, each with its own output folder
(``build/signoff/r12_drc_seedN``), six side by side. The windows that a seed
draws depend on the layout too: seeds 1 to 3 drew 31 of their 36 windows
where they had on release 1.1, so every seed was drawn again. Every draw
passed, with no marker beyond those of rules that stock blocks break too
(40,867 to 46,520 stock markers a draw).

======================  ===========  =======
Draws                   New windows  Covered
======================  ===========  =======
default                 36           36
seeds 1 to 5            25, 20, 18,  124
                        15, 10
seeds 6 to 13           7, 5, 6, 5,  155
                        3, 2, 1, 2
seeds 14 to 26          0 to 3 each  164
seeds 27 to 38          none         164
seed 39                 1            165
seeds 40 to 47          none         165
======================  ===========  =======

After 48 draws 165 windows had been checked and 15 had not
(``flow/drc_windows.py`` with the final DEF; ``#`` for a window checked at
least once, north up)::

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
    #######.#######

Of the 166 windows that hold standard-cell rows, 164 were checked. Two stay
unchecked by the DRC deck after 48 draws:

- column 7, row 0: x 70.0 to 80.0, y 0.00 to 9.63 um, on the south edge
  beside the clock and scan pins, 74.7 um2 of rows;
- column 2, row 3: x 20.0 to 30.0, y 28.89 to 38.52 um, over ``u_sym_ram2``
  but for 10.7 um2 of rows.

The other 13 windows not drawn lie over the tap and record RAMs and their
margins only, with no rows. The router's own check found no violation after
detailed routing, on these windows as on the rest.

