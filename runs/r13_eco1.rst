Run 13: ECO 1 on the released layout
====================================

Run 13 is the layout of release 1.1. It is release 1.0's final database (run
10) with one functional ECO: a read of a record that the current train has not
written ends with ERROR (Odiham-CPT interface, record reads). ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` ran on commit 2ceda3b. It found release
1.0's database and the ECO up to date, applied the patches to the copy, ran
the whole sign-off of ``signoff/cpt_eco1.toml``, wrote its figures to
``signoff.csv`` and ran every project check on the ECO's layout::

    PASS  frozen       7 of 7 items passed, 145 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       3 of 3 items passed, 122 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cpt_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    signoff: the sign-off run and every own check passed

The goals hold the ECO's size against what the patched cones predict: 25 cells
added, 8 removed, none resized or moved, and 105 nets rerouted against a range
of 86 to 129. The record check is not applicable in a run that writes the
record. The release run compares with it (run 14).

The patch
---------

``eco/eco1_rtl.patch`` adds 6 lines to ``rtl/cpt_regs.sv`` and changes 1: a
read of the record window whose index is not below the fabric's record count
is an access error, which the slave answers with the two-cycle ERROR and no
request to the core. ``eco/eco1_tb.patch`` adds 1,272 lines to the testbench
and its notes and changes 150, so that the bench predicts the new responses
and checks the rule at the ports (``tb/README.rst`` in the copy, record
reads).

The cone comparison (``flow/eco_cones.py``) compared 10,439 endpoints of the
patched netlist with release 1.0's final netlist on 65,536 patterns. Two
register inputs changed, both in the slave, and no output port or SRAM input:

- ``u_ahb_slave.ahb_hresp``, which now also rises for a refused record read,
- ``u_ahb_slave.record_wait``, which no longer rises for one.

``u_ahb_slave.ahb_hreadyout`` did not change, since a record read already held
it low. The comparison stops where an output port or an SRAM input differs, or
where a register is only in one netlist, since the stage patches only the
next state of kept registers. Its first run stopped there on the eight scan
outputs, which only the layout drives, and they are left out since. The
patterns only choose the cones: a cone chosen wrongly would fail the sign-off
equivalence check. The new cones take 25 cells, built on 51 nets that the layout already
had. The ECO stage (``flow/functional_eco.tcl``) removed the 8 cells that fed
only the two old inputs, placed the 25 cells with every other cell locked,
took the wires off the 86 nets whose pins changed and routed them again. The
router ended with 0 violations after 6 passes::

    patch: 25 new cells, 2 register pins moved
    removed 8 cells that only fed the moved pins
    rerouting 86 nets
    [INFO DRT-0199]   Number of violations = 0.
    changes: 25 cells added, 8 removed, 86 nets rerouted

================  ============  ===============================================================
Change            Count         Cells
================  ============  ===============================================================
added             25            OR5x1 (3), AO32x1 (3), INVx1 (3), OA211x2 (2), OA331x1 (2),
                                OA332x1 (2), OR3x1 (2), OR2x2, OR4x1, AND2x2, OA22x2, AO221x1,
                                AO33x2, AND4x1, AO21x1
removed           8             AND2x2, AO32x1 (3), AO332x1, AO21x1, INVx1 (2, one a repair
                                buffer)
resized, moved    0
nets rerouted     86 by the     the sign-off frozen check counts 105, since the router also
                  stage         moved the wires of 19 neighbours
================  ============  ===============================================================

The cell area rose from 8,011.5 to 8,013.5 um2 and the placed cells from
50,003 to 50,020. The wire length rose by 626 um (0.2%). The ECO's cells lie
under the AHB pins, in x 81.6 to 91.0 um and y 94.0 to 106.9 um.

Timing before and after
-----------------------

The worst paths into the two rewired registers, on the router's extraction
of the start and the final database (``build/cpt_eco1/logs/eco1.log``):

=====================  ======  ======  ===========  ===========
Register input         Corner  Check   Before (ps)  After (ps)
=====================  ======  ======  ===========  ===========
``ahb_hresp``          SS      setup   +652.8       +612.0
``ahb_hresp``          SS      hold    +81.4        +87.9
``ahb_hresp``          FF      setup   +942.9       +926.9
``ahb_hresp``          FF      hold    +37.9        +43.3
``record_wait``        SS      setup   +657.4       +556.4
``record_wait``        SS      hold    +59.9        +123.1
``record_wait``        FF      setup   +948.9       +904.0
``record_wait``        FF      hold    +24.8        +55.1
=====================  ======  ======  ===========  ===========

The setup paths start at ``ahb_haddr`` with the 1.25 ns input budget and pass
the new compare with the record count. The whole block's slack at sign-off did
not move, since its worst paths lie elsewhere:

=======================  ===========  ===========
Sign-off figure          Run 10       Run 13
=======================  ===========  ===========
setup, func, SS          +25.6 ps     +25.6 ps
setup, func, TT          +174.8 ps    +174.0 ps
setup, shift, SS         +1,592.5 ps  +1,581.7 ps
hold, FF                 +9.6 ps      +9.6 ps
hold, SS                 +23.5 ps     +23.5 ps
power, workload at TT    49.70 mW     49.70 mW
IR drop                  0.56%        0.56%
=======================  ===========  ===========

Checks on the ECO's layout
--------------------------

The sign-off run proved the ECO's final netlist equal to the patched netlist
(equiv) and to the patched RTL (rtl), and its frozen check found ports, pins,
pin order, outline and clock tree unchanged and no start cell moved, with the
8 removed cells listed under ``except``. Every project check passed on the
same layout: fanout (0 registers over 16 of 4,629), clock report (no SRAM
clock pin more than 30 ps from the register mean), scan (8 chains of 1,205 or
1,206 flops, unchanged, since the ECO adds no register), SLVT (14.3%, 7,146
of 50,020), floorplan, routing layers, stream path, the scan shift
simulation, the four-state reset checks on the patched RTL and the final
netlist, the bench in the four-state simulator at 35, 24, 40 and 56 lanes,
the result-gate proofs, and the views check on views written from the ECO's
database.

Mutants and faults of the new logic
-----------------------------------

The sign-off mutation check caught 29 of 30 mutants on the patched RTL and 20
of 20 in control logic, with the known survivor in the result port's clock
gate. It drew no mutant on the new compare, so ``signoff/cpt_eco1.toml``
plants three faults of it in the patched copy, and the sign-off faults check
requires the bench to fail on each: serving the record at the count,
inverting the compare, and ignoring the count's low bit. The patched bench
fails on release 1.0's ``cpt_regs.sv`` in every run.

The whole die through the DRC deck
----------------------------------

A sign-off run checks 36 of the die's 180 windows (15 columns of 10 um and 12
rows of 9.63 um) with the DRC deck. On the ECO's layout the deck ran in 32
draws: the default draw of run 13 and ``signoff run signoff/cpt_eco1.toml
--only drc --seed N`` for N from 1 to 31, each with its own output folder, five
side by side. The windows depend on the seed alone, so seeds 1 to 15 drew the
same windows as on release 1.0. Every draw passed with no marker beyond those
of rules that stock blocks break too:

==========  ===========  =======  ===========  =============
Draw        New windows  Covered  DRC markers  Stock markers
==========  ===========  =======  ===========  =============
default     36           36       0            41,626
seed 1      26           62       0            43,717
seed 2      17           79       0            42,230
seed 3      18           97       0            44,977
seed 4      13           110      0            45,196
seed 5      12           122      0            43,404
seed 6      7            129      0            43,373
seed 7      4            133      0            42,182
seed 8      7            140      0            44,206
seed 9      6            146      0            42,907
seed 10     3            149      0            44,610
seed 11     4            153      0            43,814
seed 12     1            154      0            44,941
seed 13     3            157      0            40,496
seed 14     0            157      0            44,116
seed 15     1            158      0            42,317
seed 16     0            158      0            42,407
seed 17     0            158      0            43,246
seed 18     1            159      0            43,896
seed 19     1            160      0            43,845
seed 20     0            160      0            42,298
seed 21     2            162      0            43,629
seed 22     0            162      0            45,327
seed 23     0            162      0            44,043
seed 24     0            162      0            42,905
seed 25     0            162      0            44,925
seed 26     1            163      0            43,443
seed 27     1            164      0            41,704
seed 28     0            164      0            42,764
seed 29     0            164      0            41,721
seed 30     0            164      0            44,641
seed 31     1            165      0            41,736
==========  ===========  =======  ===========  =============

After 32 draws 165 windows had been checked and 15 had not
(``flow/drc_windows.py`` maps each draw's windows onto the grid, north up,
``#`` for a window checked at least once)::

    #############..
    #############..
    #############..
    #############..
    ##############.
    ##############.
    #############..
    #####.#########
    ##.############
    ###############
    ###############
    .##############

Every window over the ECO's cells and the wires round them (columns 8 and 9,
rows 9 to 11) was checked. Of the 15 windows not drawn, 12 lie in the two
eastern columns over the record RAM and the tap RAM, which the deck reads as
black boxes with their LEF pins. Three lie over standard cells and stay
unchecked by the DRC deck after 32 draws:

- column 0, row 0: x 0.0 to 10.0, y 0.00 to 9.63 um, the south-west corner,
- column 2, row 3: x 20.0 to 30.0, y 28.89 to 38.52 um, partly over
  ``u_sym_ram2``,
- column 5, row 4: x 50.0 to 60.0, y 38.52 to 48.15 um, partly over
  ``u_sym_ram3``.

The ECO left the cells and wires of these three windows as release 1.0 had
them. The router's own check found no violation on the die, and the sign-off
routing check none.
