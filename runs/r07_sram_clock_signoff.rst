Run 07: SRAM clock buffer, sign-off pass
========================================

Run 05 left the project's own bound of 30 ps between an SRAM clock pin and the
mean register arrival missed at two symbol RAMs (+31.3 ps). Run 06 found two
causes: the BUFx12 beside each SRAM clock pin took 18 ps longer than a leaf
buffer and its flops, and the southern half of the tree slowed in routing by
13 ps more than its estimate. It tried a BUFx12f, which met the bound, but the
router left one spacing violation on M7 where it tapered a wide trunk wire at a
pin of the clock net ``clknet_4_4__f_clk``.

This run keeps the BUFx12f and gives the trunk rule the default M7 width, with
double spacing as before (``flow/settings.tcl``). Nothing else changed, and the
flow ran from the floorplan to GDS through ``make gds`` on commit e22ef2c. A
first run of the same change from the clock tree stage on, in a scratch build,
gave the same final DEF byte for byte.

SRAM clock offset
-----------------

The clock report (``make CHECK_STAGE=... check``), late at SS and early at FF,
in ps from the register mean:

==========================  =============  ==========  ===========  ==========
Pin                         Run 05, final  Global      Final,       Final,
                                           route       router RC    sign-off RC
==========================  =============  ==========  ===========  ==========
``u_sym_ram0`` rclk/wclk    +27.5          +15.6       +16.2        +6.9
``u_sym_ram1`` rclk/wclk    +21.9          +10.5       +8.8         +2.1
``u_sym_ram2`` rclk/wclk    **+31.3**      +16.9       +19.2        +15.4
``u_sym_ram3`` rclk/wclk    **+30.1**      +15.5       +17.5        +13.3
``u_tap_ram`` clk           +14.6          +5.8        +6.0         +1.9
``u_rec_ram`` clk           +13.2          +0.7        +4.8         +2.2
==========================  =============  ==========  ===========  ==========

The worst early offset is +11.8 ps (``u_sym_ram2``). The last column reads
the sign-off run's SS and FF parasitics (``SIGNOFF_PARASITICS``). The router
reported no violation after detailed routing and none after the ECO, and the
sign-off routing check passed (0 violations, 0 shorts, 0 opens). The
``sram_clock_offset`` row is closed.

Sign-off
--------

The whole sign-off run (``signoff run signoff/cpt.toml -j 8``) passed::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals include the die area of 17,307 um2 (17,130 to 17,480). The setup
slack fell from +33.3 to +18.0 ps. The worst paths moved to the phase tracker's
frequency update and the CORDIC, away from the SRAMs and the clock change, and
the record check compares it with run 05 within its 2% of the period.

=====================  ==========  =============================================
Figure                 Value       Note
=====================  ==========  =============================================
setup slack            +18.0 ps    func, SS; +163.5 ps at TT
hold slack             +9.1 ps     func and shift, FF; +19.1 ps at SS
shift setup slack      +1,660 ps   SS
clock skew             24.2 ps     latency 238 ps at SS, slew 26.2 ps at TT
port skew              11.0 ps     clk, SS
placed cells           50,350      standard cells, no macros, taps or fill
cell area              8,114 um2   utilization 64.1% after tree and repair
die                    17,307 um2  150.120 × 115.290 um
IR drop                0.56%       3.9 mV of 700 mV on VDD, 0.55% on VSS
power                  49.5 mW     workload run at TT; 40.0 mW of it in SRAMs
result latency         2,641       worst run (workload 2,625); at 40 lanes: 2,311
stream latency         6           spread 0, RTL and both netlists
coverage               100%        lines and branches
mutants                96.7%       control 100%
router violations      0
DRC markers            0           39 windows of the default draw
=====================  ==========  =============================================

Worst paths at sign-off, from the reports of each mode and corner (the two
modes share the hold paths)::

    setup  +18.0 ps  SS  u_cdc.cfg_freq_shift[3]   -> u_phase_tracker.next_freq[27]   crossings to tracker
    setup  +19.4 ps  SS  u_cordic.x[8][0]          -> u_cordic.x[9][25]               CORDIC
    setup  +21.2 ps  SS  u_cdc.cfg_freq_shift[3]   -> u_phase_tracker.next_freq[25]   crossings to tracker
    setup  +21.7 ps  SS  u_cdc.cfg_freq_shift[3]   -> u_phase_tracker.next_freq[26]   crossings to tracker
    setup  +22.4 ps  SS  u_cordic.x[8][0]          -> u_cordic.x[9][26]               CORDIC
    hold    +9.1 ps  FF  u_correlator.g_lane[3].u_lane.accumulator_q[11]  -> g_lane[3] accumulator_q[9], SI    correlator
    hold    +9.6 ps  FF  u_cordic.y[3][2]          -> u_cordic.y[2][2]                CORDIC
    hold    +9.6 ps  FF  u_cordic.y[5][6]          -> u_cordic.y[7][21]               CORDIC
    hold    +9.7 ps  FF  u_correlator.g_lane[6].u_lane.accumulator_i[15]  -> g_lane[7] accumulator_i[25], SI   correlator
    hold    +9.8 ps  FF  u_correlator.g_lane[28].u_lane.accumulator_q[16] -> g_lane[28] accumulator_i[16]      correlator

The worst hold paths end at flops of one unit that lie side by side, among
them scan connections, which the chains make by location. Both modes show the
same hold paths.

Bench on the final netlist
--------------------------

The sign-off run's gate simulation runs every bench run on the netlist that it
writes from the final routed DEF (``layout/final.v``: scan-stitched, with
``scan_en`` and ``test_mode`` held at 0 as ``[[inserted]]`` says), with cells
from Liberty and no delays, from three random starts and from all ones::

    pass final/test=workload | passes from seed1, seed2, seed3, ones
    pass final/test=boundary | passes from seed1, seed2, seed3, ones
    ...  (all 11 runs, and the same 11 on the synthesized netlist)

and its workload run on that netlist printed::

    FIGURE stream_latency_cycles 6
    FIGURE result_latency_cycles 2625
    FIGURE lanes 35

Stream path
-----------

The stream path's slack stage by stage at SS (``make CHECK_STAGE=final
check``), on the router's extraction and on the sign-off run's:

=================================  =========  ==========  ===========  ==========
Hop                                Endpoints  Router RC   Sign-off RC  Difference
=================================  =========  ==========  ===========  ==========
``rx_i``, ``rx_q`` to stage 1      16         307.9       293.9        −14.0
stage 1 to stage 2                 16         671.2       674.4        +3.2
stage 2 to stage 3                 76         37.1        45.6         +8.5
stage 3 to stage 4                 40         70.7        78.7         +8.0
stage 4 to stage 5                 20         173.8       183.6        +9.8
stage 5 to stage 6                 20         502.2       511.9        +9.7
stage 6 to ``str_i``, ``str_q``    20         112.6       132.7        +20.1
=================================  =========  ==========  ===========  ==========

The sign-off extraction gives less wire capacitance, so most hops gain. The
input hop loses, because its budget counts from the mean clock arrival, which
falls by 12 ps with the lighter clock wires.

Project checks
--------------

All passed on the final database: the clock report above, the fanout check
(0 of 4,604 registers over 16 loads, both after cloning and on the routed
database), floorplan (54.00% at the start, die 1.302:1), scan (8 chains of
1,202 or 1,203 flops), SLVT share (11.4% of cells). The scan shift simulation
(``make scan-sim``) shifted a pattern through all 8 chains, 9,621 flops, each
out after exactly its chain's length, and the four-state reset check on the
netlist (``make xcheck-netlist``) passed.
