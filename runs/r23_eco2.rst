Run 23: ECO 2, the FULL interrupt in metal
==========================================

Run 23 is the layout of release 1.3. It is release 1.2's final layout (run
20, rebuilt from this tree byte for byte) with one functional change made in
the metal and via layers alone: ``IRQ_STATUS.FULL`` and its enable (Odiham-CPT
interface, interrupts). ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6``
ran on commit cd35e71. It built release 1.2, applied the ECO, ran the whole
sign-off of ``signoff/cpt_eco2.toml``, wrote its figures to ``signoff.csv``
and ran every project check on the ECO's layout::

    PASS  frozen       17 of 17 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 1209 s
    PASS  rtl          7 of 7 items passed, 1926 s
    PASS  goals        17 of 17 items passed, 0 s
    PASS  faults       8 of 8 items passed, 284 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cpt_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
    signoff: the sign-off run and every own check passed

The patch
---------

``eco/eco2_rtl.patch`` widens the interrupt registers to six bits and adds
status event 5, bit 7 of the snapshot's record count risen. The gate-level
change is ``eco/eco2_map.txt``: 14 gates and 2 flops on spare cells, on 10
nets of release 1.2's final netlist and 16 new ones, with 3 pins of existing
cells moved. ``flow/eco_spares.py`` compared the patched netlist with the
netlist synthesized from the patched RTL at all 10,442 register inputs and
outputs on 65,536 patterns, with no difference, before the layout changed.
The stage then bound each line to the nearest free spare of its kind
(``build/cpt_eco2/reports/eco2_binding.csv``); the distance is from the
spare's centre to the farthest cell on its output net:

================  ======  ====================  =========================================  =============
Object            Kind    Spare                 Function                                   Distance (um)
================  ======  ====================  =========================================  =============
``status``        SDFH    ``spare_g34_sdfh_1``  ``IRQ_STATUS.FULL``                        1.7
``enable``        SDFH    ``spare_g34_sdfh_0``  ``IRQ_ENABLE`` bit 5                       3.1
``write_data``    INV     ``spare_g41_inv_1``   write data bit 5, from its inverted copy   25.0
``event_n``       NAND2   ``spare_g34_nand2_0`` FULL event, inverted                       23.7
``keep_n``        AO22    ``spare_g34_mux_0_ao22``  status held or cleared, inverted       23.6
``status_next``   NAND2   ``spare_g41_nand2_0`` merged next state of FULL                  0.7
``status_reset``  AOI21   ``spare_g34_aoi21_0`` FULL's input with the fabric reset         1.4
``enable_keep``   NOR2    ``spare_g34_nor2_0``  enable held when not written               23.3
``enable_next``   AOI21   ``spare_g41_aoi21_0`` merged next state of the enable, inverted  1.9
``enable_reset``  NOR2    ``spare_g41_nor2_0``  the enable's input with the fabric reset   26.6
``enable_true``   INV     ``spare_g41_mux_0_inv``  merged next state of the enable         1.4
``irq_old``       INV     ``spare_g34_inv_1``   release 1.2's next state of ``irq``        2.4
``irq_next_n``    OAI22   ``spare_g34_oai22_0`` ``irq``'s next state, inverted             8.1
``read_select``   AO22    ``spare_g41_mux_0_ao22``  bit 5 of a read of either register     23.1
``read_n``        NOR2    ``spare_g38_nor2_0``  read data bit 5, inverted                  0.8
``read``          INV     ``spare_g38_inv_0``   read data bit 5 into its register's input  14.7
================  ======  ====================  =========================================  =============

No cell was left without a load. Release 1.2's inverter in front of the
``irq`` register now takes ``irq_next_n``, and the read data register's input
gate takes ``read`` in place of the read mux's OR.

A first map took the read data term without the read's load condition. Its
weighted patterns did not reach the case, but the sign-off equivalence check
of that layout failed on the read data register (``build/signoff/eco2_try1``).
The map now uses the existing nets that load a read of the two registers,
and the check drives the address bus to the two words in two thirds of its
patterns, which fails the first map too.

Scan and clocks
---------------

Both new flops joined chain 7, the fabric's chain behind its lockup latch,
between fabric flops of the AHB slave on the same leaf, and took that leaf's
clock (``clknet_leaf_5_hclk``) and the next flop's scan enable net. Chain 7
then held 1,214 flops, so two core flops with direct links on both sides
moved from its core part into two chains of 1,211, between flops of their own
leaf:

===============================================  ==========  ============================================
Flop                                             Chains      Between
===============================================  ==========  ============================================
``status`` (``spare_g34_sdfh_1``)                new, 7      ``record_wait`` and ``data_address[0]``
``enable`` (``spare_g34_sdfh_0``)                new, 7      ``data_address[1]`` and ``record_wait``
``u_code_sequencer.span_chips[4]``               7 to 6      ``span_chips_wrapped[2]`` and ``[3]``
``u_code_sequencer.preload_count[1]``            7 to 4      ``u_fragment_ctrl.spacing_count[0]`` and ``[1]``
===============================================  ==========  ============================================

The chains hold 1,211, 1,211, 1,212, 1,211, 1,212, 1,212, 1,212 and 1,212
flops, 9,693 in all, and ``make scan-sim`` shifted a pattern through each.
The new flops' clocks arrive 200.4 ps after the clock edge at SS and 110.4 ps
at FF, on the router's extraction, against 187.0 to 196.9 ps and 104.8 to
108.2 ps at the ten ``IRQ_STATUS`` and ``IRQ_ENABLE`` registers
(``build/cpt_eco2/reports/eco2_clock_arrivals.csv``).

Routing and layers
------------------

The stage rerouted the 42 nets whose pins changed: 16 new, 8 that the patch
reads, 2 whose pins moved to new nets, 5 spare tie nets, the clock leaf and
two scan enable nets, and 8 scan links. Every other net was held as special
wiring, so the router moved no neighbour, and it ended with no violation
after four passes. Before the stage, none of the 42 had a wire above M5, and
the stage stops where one does.

=================  ==========================================================
Item               ECO 2
=================  ==========================================================
Cells              none added, removed, resized or moved (sign-off frozen)
Nets rerouted      42 (sign-off frozen; goal 42 to 63)
Layers changed     M1, M2, M3, M4, M5 and V1, V2, V3, V4
Layers unchanged   M6 to M9, Pad and V5 to V9, with the base layers and fill
Wire length        275,046 um, +460 um (M2 +25, M3 +85, M4 +172, M5 +178)
Vias               491,600, +264
=================  ==========================================================

The masks that the fix recuts are those of M1 to M5 and V1 to V4.

Timing through the patch
------------------------

The worst paths through the new cells, from the final session's extraction
(``build/cpt_eco2/logs/eco2_final.log``, flow constraints with ``scan_en``
free):

=============================================  ======  ======  ==========
Path                                           Corner  Check   Slack (ps)
=============================================  ======  ======  ==========
``ahb_hsel`` to the read data register bit 5   SS      setup   +307.3
``hresetn`` to the enable flop                 SS      setup   +877.2
``scan_en`` to the FULL flop's scan enable     SS      setup   +205.8
FULL flop to itself                            SS      hold    +120.4
FULL flop to ``data_address[0]`` (scan)        SS      hold    +46.4
FULL flop to itself                            FF      hold    +54.6
enable flop to ``record_wait`` (scan)          FF      hold    +17.2
=============================================  ======  ======  ==========

The block's figures at sign-off against release 1.2's (run 20):

=======================  ===========  ===========
Figure                   Run 20       Run 23
=======================  ===========  ===========
setup, func, SS          +17.2 ps     +17.2 ps
setup, func, TT          +162.3 ps    +162.3 ps
setup, shift, SS         +1,560.0 ps  +1,559.2 ps
hold, FF                 +10.1 ps     +10.1 ps
hold, SS                 +26.9 ps     +26.9 ps
clock skew               19.5 ps      19.5 ps
power at the workload    19.348 mW    19.350 mW
power outside the SRAMs  6.912 mW     6.913 mW
IR drop                  0.17%        0.17%
=======================  ===========  ===========

Checks on the ECO's layout
--------------------------

The sign-off run proved the final netlist equal to the patched RTL's netlist
(equiv) and to the patched RTL (rtl), with the two spare flops paired to
``irq_status[5]`` and ``irq_enable[5]`` by the checks themselves, and its
frozen check found ports, pins, pin order, outline, base layers and M6 up
unchanged, with the two spare flops under ``except`` as new clock sinks. The
patched bench passed its twelve runs and failed on each of the five faults of
the new logic and the three of the record compare. The mutation check caught
29 of 30 mutants with the known survivor in the result port's clock gate.
Every project check passed on the same layout: fanout, clock report, scan (8
chains, the two used spares chained and 86 spares tied), SLVT, floorplan,
routing layers, stream path, scan shift, the four-state reset checks, the
bench at 24, 40 and 56 lanes, the power checks on release 1.2's sources, the
result-gate proofs, and the views check. The ECO's views keep release 1.1's
and release 1.2's outline, pins and pin order (38 of 38 items against each),
and its LEF equals release 1.2's but for the two supply pins, which stand
first in it. ``runs/liberty_r23.txt`` lists the port arcs that moved: against
release 1.2, the setup of ``ahb_hwdata[5]`` rose by 84.5 ps and that of
``ahb_haddr[3:2]`` by up to 54.5 ps at SS, through the new read and write
paths, and no other arc moved by more than 7.4 ps.

The sign-off's default DRC draw passed with no marker beyond those of rules
that stock blocks break too. The seeded draws ran on the same layout rebuilt
in run 27, whose record lists them: 48 draws checked all 21 windows that hold
a changed wire and 164 of the 166 that hold standard-cell rows, with no
marker beyond a stock block's.
