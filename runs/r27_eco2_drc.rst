Run 27: release 1.3 rebuilt on main, and 48 DRC draws of its layout
====================================================================

Rebuild
-------

``make signoff SIGNOFF_JOBS=6`` ran in the working tree of main at commit
2dd6fe8, with ``build/`` linked to an empty folder on a new machine, and
built everything: synthesis, release 1.2's flow to GDS, the patched copy and
its synthesis, the spare map's check, ECO 2's router sessions, the whole
sign-off run of ``signoff/cpt_eco2.toml`` and every project check on the
ECO's layout. While it ran, the Makefile gained the DRC draw targets of
commit 33cf946, which change no other target. It took 51 minutes beside run
26 and three DRC draws, and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       17 of 17 items passed, 187 s
    SIGNOFF PASS cpt_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    signoff: the sign-off run and every own check passed

The record check compared the run's main figures with the ``cpt_eco2`` rows
of ``signoff.csv`` (run 23) and passed; every one of the 23 recorded figures
equals run 23's to the precision that the file keeps (setup +17.2 ps at SS,
hold +10.1 ps at FF, 19.350 mW, 6.913 mW outside the SRAMs, 42 nets
rerouted, no cell added, removed, resized or moved). The spare record that
``make eco2`` wrote equals ``runs/spare_cells.csv`` byte for byte, and
release 1.2's final DEF and netlist equal run 26's. Every project check
passed, as in run 25.

DRC draws
---------

A sign-off run checks 36 of the die's 180 windows (15 columns of 10 um and 12
rows of 9.63 um) with the DRC deck. On the ECO's layout the deck ran in 48
draws: the default draw of this run and ``make drc-draws DRC_JOBS=3`` for
seeds 1 to 47, five at a time, each ``signoff run signoff/cpt_eco2.toml
--only drc --seed N`` with its own output folder
(``build/signoff/eco2_drc_seedN``). Every draw passed, with no marker beyond
those of rules that stock blocks break too (40,865 to 46,390 stock markers a
draw). Each seed drew as many new windows, in the same order, as on release
1.2's layout (run 20). ``make drc-coverage`` gave:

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

After 48 draws 165 windows had been checked and 15 had not (``#`` for a
window checked at least once, north up)::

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

All 21 windows that hold a wire of a changed net were checked: nine in
columns 5 to 8 of rows 7 to 9, and twelve in columns 3 to 9 of rows 10 and
11, round the register file in the north centre. Of the 166 windows that hold standard-cell
rows, 164 were checked. Two stay unchecked by the DRC deck after 48 draws,
the same two as on release 1.2's layout:

- column 7, row 0: x 70.0 to 80.0, y 0.00 to 9.63 um, on the south edge
  beside the clock and scan pins, 74.7 um2 of rows;
- column 2, row 3: x 20.0 to 30.0, y 28.89 to 38.52 um, over ``u_sym_ram2``
  but for 10.7 um2 of rows.

Neither holds a changed wire, and the frozen check found every other wire and
every base layer release 1.2's, so their shapes are release 1.2's, on which
the router's own check had found no violation. The other 13 windows not drawn
lie over the tap and record RAMs and their margins only, with no rows.
