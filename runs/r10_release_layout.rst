Run 10: the released layout
===========================

Run 10 is the layout of release 1.0. The flow ran from synthesis to GDS on
commit 74bc4cb, which sizes the die so that mirrored copies keep their pins on
the chip's tracks (412 rows and 2,692 sites, a die of 149.688 × 115.560 um),
on the RTL of commit c76a117 with the overrun-hold fix. ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` then ran the whole sign-off run, wrote
its figures to ``signoff.csv`` and ran every project check::

    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS cpt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: the sign-off run and every own check passed

The record check is not applicable in a run that writes the record. The
release run compares with it (run 11).

=====================  ==========  =============================================
Figure                 Value       Note
=====================  ==========  =============================================
setup slack            +25.6 ps    func, SS; +174.8 ps at TT
hold slack             +9.6 ps     func and shift, FF; +23.5 ps at SS
shift setup slack      +1,593 ps   SS
clock skew             26.5 ps     latency 227 ps at SS, slew 24.5 ps at TT
port skew              19.2 ps     limit 44.5 ps at ``clk``
synthesized cells      42,194      standard cells, and the six SRAMs
placed cells           50,003      standard cells, no macros, taps or fill
registers              9,583       9,646 scan flops after cloning
cell area              8,011 um2   utilization 63.5% after tree and repair
die                    17,298 um2  149.688 × 115.560 um, goal 17,130 to 17,480
IR drop                0.56%       3.9 mV on VDD, 0.55% on VSS
power                  49.7 mW     workload run at TT; 40.0 mW of it in SRAMs
result latency         2,641       worst run (workload 2,625); at 40 lanes: 2,311
stream latency         6           spread 0, RTL and both netlists
throughput             0.6808      samples a cycle at the minimum spacing,
                                   5 fragments, 0 overruns
coverage               100%        1,292 lines and 611 branches
mutants                96.7%       29 of 30; control 20 of 20
router violations      0
DRC markers            0           beyond the 41,613 that stock blocks show
LVS                    clean       0 opens of 55,937 nets, 0 shorts
=====================  ==========  =============================================

Worst paths at sign-off (the reports of each mode at SS for setup and at FF
for hold; both modes show the same hold paths)::

    setup  +25.6 ps  u_derotator.sine_amplitude[1]          -> u_derotator.product_q_sin[17]               derotator
    setup  +25.7 ps  u_correlator.g_group[2].word_copy[32]  -> u_correlator.g_lane[18].u_lane.accumulator_i[18]  correlator
    setup  +26.5 ps  u_correlator.g_group[2].word_copy[32]  -> u_correlator.g_lane[19].u_lane.accumulator_i[13]  correlator
    setup  +27.0 ps  u_cdc.cfg_freq_gain[4]                 -> u_phase_tracker.frequency_product[13]       crossings to tracker
    setup  +28.8 ps  u_cordic.x[10][0]                      -> u_cordic.x[11][26]                          CORDIC
    hold    +9.6 ps  u_cdc.cfg_peak_ratio[7]                -> u_cdc.cfg_noise_threshold[24]               crossings
    hold    +9.7 ps  u_derotator.sum_v[0]                   -> u_correlator.g_lane[33].u_lane.hold[40]     derotator to correlator
    hold    +9.8 ps  u_correlator.valid_copy[0]             -> u_symbol_accumulator.sym_write_address[0]   correlator to accumulator
    hold   +10.0 ps  u_cordic.y[13][26]                     -> u_cordic.y[13][17]                          CORDIC
    hold   +10.2 ps  u_result_port.g_entry[2].entry[17]     -> u_result_port.g_entry[3].entry[11]         result port

Bench on the final netlist
--------------------------

The sign-off run's gate simulation runs every bench run on the netlist that it
writes from the final routed DEF (``layout/final.v``: scan-stitched, with
``scan_en`` and ``test_mode`` held at 0 as ``[[inserted]]`` says), with cells
from Liberty and no delays, from three random starts and from all ones::

    pass final/test=workload | passes from seed1, seed2, seed3, ones
    pass final/test=boundary,case=late_addition | passes from seed1, seed2, seed3, ones
    ...  (all 12 runs, and the same 12 on the synthesized netlist)

Its workload run on that netlist printed::

    FIGURE sustained_samples_per_cycle 0.6808
    FIGURE sustained_fragments 5
    FIGURE sustained_overruns 0
    FIGURE stream_latency_cycles 6
    FIGURE result_latency_cycles 2625
    FIGURE lanes 35

Stream path
-----------

The stream path's slack stage by stage at SS (the stream-path check on the
final database), on the router's extraction and on the sign-off run's
(``SIGNOFF_PARASITICS``, as ``make signoff`` runs it):

=================================  =========  ==========  ===========  ==========
Hop                                Endpoints  Router RC   Sign-off RC  Difference
=================================  =========  ==========  ===========  ==========
``rx_i``, ``rx_q`` to stage 1      16         350.6       345.4        −5.2
stage 1 to stage 2                 18         675.9       679.9        +4.0
stage 2 to stage 3                 76         28.1        31.3         +3.2
stage 3 to stage 4                 40         91.8        92.0         +0.2
stage 4 to stage 5                 20         160.1       168.5        +8.4
stage 5 to stage 6                 20         424.6       426.5        +1.9
stage 6 to ``str_i``, ``str_q``    20         127.7       152.5        +24.8
=================================  =========  ==========  ===========  ==========

SRAM clocks
-----------

The clock report, late at SS and early at FF, in ps from the register mean
(bound 30 ps):

==========================  ===========  ===========
Pin                         Router RC    Sign-off RC
==========================  ===========  ===========
``u_sym_ram0`` rclk/wclk    +2.8         +2.4
``u_sym_ram1`` rclk/wclk    +11.2        +3.3
``u_sym_ram2`` rclk/wclk    +26.5        +18.0
``u_sym_ram3`` rclk/wclk    +24.6        +15.3
``u_tap_ram`` clk           +4.4         −0.1
``u_rec_ram`` clk           +2.3         −4.2
==========================  ===========  ===========

The worst early offset is +10.1 ps on the router's extraction (``u_sym_ram2``).

Project checks
--------------

All passed in ``make signoff``: the model check, the project checks on the
final database with no skip allowed (clock report, fanout, floorplan with the
mirrored-track items, routing layers, scan, SLVT share 14.3% of cells, stream
path), the scan shift simulation (8 chains of 1,205 or 1,206 flops, 9,646 in
all, each pattern out after exactly its chain's length), the four-state reset
checks on the RTL and the netlist, the bench in the four-state simulator (12
runs) and at 24, 40 and 56 lanes, the result-gate proofs, and the hand-off
views check (37 items: the views load as three copies in R0, MX and MY, the
Liberty arcs agree with flat timing within 0.8 ps, pin order, LEF and DEF
agree, the SDC stands alone). The fanout check found no register over 16 loads
after cloning and on the routed database (4,629 registers checked), and the
clone record lists 68 registers.

``clone_record.csv`` beside this record is now the clone record of run 10,
written by the cloning stage (``flow/clone.tcl``) from placed timing at SS: 68
registers, each with its loads and slack before cloning and the loads and
slack of the most loaded copy after. ``make views`` puts the same file among
the hand-off views.

The whole die through the DRC deck
----------------------------------

A sign-off run checks 36 of the die's 180 windows (15 columns of 10 um and 12
rows of 9.63 um) with the DRC deck. On this layout the deck ran in 16 draws:
the default draw of the sign-off run and ``signoff run signoff/cpt.toml --only
drc --seed N`` for N from 1 to 15, each with its own output folder, four to
seven side by side. Every draw passed with no marker beyond those of rules that
stock blocks break too:

==========  ===============  ===========  ============  =================
Draw        New windows      Covered      DRC markers   Stock markers
==========  ===============  ===========  ============  =================
default     36               36           0             41,613
seed 1      25               61           0             43,679
seed 2      18               79           0             42,182
seed 3      18               97           0             44,922
seed 4      13               110          0             45,185
seed 5      12               122          0             43,404
seed 6      7                129          0             43,321
seed 7      4                133          0             42,138
seed 8      7                140          0             44,139
seed 9      6                146          0             42,866
seed 10     3                149          0             44,559
seed 11     4                153          0             43,800
seed 12     1                154          0             44,892
seed 13     3                157          0             40,496
seed 14     0                157          0             44,101
seed 15     1                158          0             42,313
==========  ===============  ===========  ============  =================

The stock markers fall in the rules that the sign-off command lists as broken
by stock blocks (in the default draw, V7.M8.AUX.2, V4.M5.AUX.2, V2.M3.AUX.2,
V6.M7.AUX.2, V5.M6.AUX.2, M1.S.2, LIG.S.4-5, M4.S.5, M5.S.5, V3.M4.AUX.2,
M4.S.3, LIG.LISD.S.7, GATE.S.1, V0.S.1, M4.S.4 and V1.S.4), and are not
judged. After 16 draws 158 windows had been checked and 22 had not
(``flow/drc_windows.py`` maps each draw's windows onto the grid)::

    #############..
    #############..
    #############..
    #############..
    ##############.
    ##.##########..
    ####.########..
    #####.#########
    #..##.#########
    ###############
    .##############
    .#########.####

The grid is drawn north up, ``#`` for a window checked at least once. Of the
22 windows not drawn, 13 lie in the two eastern columns from y = 48 um up,
over the record RAM (x 130.8 to 147.5, y 47.5 to 69.1 um) and the tap RAM
(y 71.3 to 113.3 um), which the deck reads as black boxes with their LEF pins;
whether the draw leaves such windows out was not found. The other 9 lie over
standard cells, some of them partly over a symbol RAM, and the 16 draws did
not reach them:

- column 0, row 0: x 0.0 to 10.0, y 0.00 to 9.63 um
- column 10, row 0: x 100.0 to 110.0, y 0.00 to 9.63 um
- column 0, row 1: x 0.0 to 10.0, y 9.63 to 19.26 um
- column 1, row 3: x 10.0 to 20.0, y 28.89 to 38.52 um
- column 2, row 3: x 20.0 to 30.0, y 28.89 to 38.52 um
- column 5, row 3: x 50.0 to 60.0, y 28.89 to 38.52 um
- column 5, row 4: x 50.0 to 60.0, y 38.52 to 48.15 um
- column 4, row 5: x 40.0 to 50.0, y 48.15 to 57.78 um
- column 2, row 6: x 20.0 to 30.0, y 57.78 to 67.41 um

These 9 windows stay unchecked by the DRC deck. The router's own check found
no violation anywhere on the die, and the sign-off routing check none.
