Odiham-CPT integration guide
============================

``cpt`` is a hard macro for ASAP7, placed three times on the chip, once for
each receive antenna. Each copy is independent: it has its own clocks, resets,
AHB-Lite slave and interrupt, and shares nothing with the others. Figures in
this guide come from run 13, the sign-off run of release 1.1, unless they name
another run.

Release 1.1 is release 1.0's layout with one functional ECO: a read of a
record that the current train has not written ends with an AHB ERROR, where
release 1.0 returned whatever the record RAM held (Odiham-CPT interface,
record reads). Software must read ``STATUS.RECORD_COUNT`` and read only
records below it, and should treat an ERROR on a record read as a record that
is not there. The ECO kept release 1.0's pins, outline, clock tree and
placement, and ``cpt.lef`` and ``cpt_pins.csv`` of release 1.1 equal release
1.0's byte for byte, so a chip floorplan made with release 1.0 takes release
1.1 unchanged. The Liberty views, the netlist, the SPEF and the GDS are
written again from the ECO's database.

Hand-off views
--------------

``make signoff`` writes release 1.1's views into ``build/cpt_eco1/views/``
from the ECO's final database, and checks that they load together and agree
(see below). ``make views`` and ``make views-check`` do the same for release
1.0 in ``build/cpt/views/``.

=====================  ==========================================================  ===============================
File                   Contents                                                    You use it for
=====================  ==========================================================  ===============================
``cpt.lef``            abstract: size, pins, supply straps, obstructions           floorplan, placement, routing
``cpt_ss.lib``         timing view at SS, 0.63 V, 100 C                            setup at the chip
``cpt_tt.lib``         timing view at TT, 0.7 V, 25 C                              power and typical timing
``cpt_ff.lib``         timing view at FF, 0.77 V, 0 C                              hold at the chip
``cpt.v``              final netlist with scan, SRAMs as instances                 gate simulation, equivalence
``cpt.spef``           parasitics of the final layout                              flat timing of the chip
``cpt.sdc``            the block's functional constraints, written without         flat timing of the chip
                       drivers
``cpt.gds``            layout, standard cells merged, SRAMs as empty cells         the chip's GDS merge
``cpt_pins.csv``       pin order: edge, place along it, pin, layer, position       pin planning, bump planning
``clone_record.csv``   registers cloned for the fanout limit                       equivalence and ECO reference
=====================  ==========================================================  ===============================

Each Liberty view is written in a session of its own, with only its corner
loaded, so that the fast view does not carry slow clock-to-output delays. The
views carry no driver on the clock ports, so no arc counts a driving cell.

The SRAM cells in ``cpt.gds`` are empty, as the platform ships them. Merge the
SRAMs' own layout at the chip, where the foundry provides it.

Outline and pins
----------------

The macro is 149.688 × 115.560 um (17,298 um2), class BLOCK, with its origin
at the lower-left corner. Its 216 signal pins lie on the four edges:

=========  ====  =====  ===========================================================
Edge       Pins  Layer  Ports
=========  ====  =====  ===========================================================
west       18    M4     ``rx_i``, ``rx_q``, ``rx_valid``, ``rx_frag``
east       89    M4     ``str_*``, ``res_*``
north      87    M5     ``ahb_*``, ``irq``
south      22    M5     ``clk``, ``hclk``, ``rst_n``, ``hresetn``, scan ports
=========  ====  =====  ===========================================================

``cpt_pins.csv`` gives every pin's edge, its place along the edge, its layer
and its position in um. ``make views-check`` reads that file, the LEF and the
final DEF and compares them pin by pin in name, layer, edge, order along the
edge and position (to 1 nm); on the views of run 13 all 216 pins agreed. It
also reads ``cpt.sdc`` alone, from an empty folder with only the views and
the kit's libraries, at each corner, and fails on any path, environment
variable or file name in it. The sample pins sit at mid-height and near the
north-west corner of the west edge, and the stream and result pins below the
RAM stack on the east edge. Place each copy so that its front end lies against
its west edge and keep the sample wires short: the input budget below leaves
320 ps outside the macro.

Place each copy with its origin on a grid of 2.16 um in x and y, where the
chip's rows, sites and pin tracks meet, in any orientation. The M4 and M5
tracks that hold the pins start 0.012 um from the macro's edge every
0.048 um, and the macro's width and height less 0.024 um are whole numbers of
pitches (3,118 and 2,407), so a copy flipped about either axis keeps its pins
on the chip's tracks. A copy flipped top to bottom (MX) keeps the sample pins
on the west edge, and one flipped left to right (MY) puts them on the east
edge. The views check placed one copy in each of R0, MX and MY on that grid
and routed every pin with no violation.

The macro obstructs M1 to M9 over its whole outline, so no chip wire routes
over it. The chip reaches it only at its pins and its supply straps.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are 17 straps each on M9, 1.6 um wide, running north to
south across the macro. Each net's straps repeat every 8.64 um, and the two
nets alternate. Connect every
strap from the chip's grid above. The macro's own grid joins M9 down to the
rails on M1 and M2 through straps on M5 to M8, and the SRAMs' supply pins on
M4 connect to the M5 straps that pass over them.

With ideal supplies at every strap, the macro's own static drop in the
workload run is 0.56% on ``VDD`` (3.9 mV of 700 mV, at ``u_sym_ram3``) and
0.55% on ``VSS`` (3.82 mV). The limit of 2% per rail covers the chip grid and
the macro together, so the chip grid must stay within 1.44% at the straps of
each copy.

Power
-----

In the sustained workload at TT (``clk`` at 890 ps, ``hclk`` at 2.5 ns), one
copy draws 49.7 mW: 40.0 mW in the six SRAMs, 4.7 mW in flops, 2.6 mW in
logic and 2.3 mW in the clock tree, with 0.90 mW of leakage in these figures.
Three copies draw about 149 mW. Leakage was not measured at the other
corners.

Clocks
------

Drive ``clk`` at 1.1232 GHz (890 ps) from the sample clock's PLL, and
``hclk`` at 400 MHz from the fabric. The two are asynchronous, and every path
between them inside the macro goes through a synchronizer. Declare them
asynchronous at the chip (``set_clock_groups -asynchronous``) for paths that
end in a copy.

==========  =======  ====================
Clock       Period   Insertion delay
                     SS / TT / FF (ps)
==========  =======  ====================
``clk``     890 ps   227 / 165 / 130
``hclk``    2.5 ns   148 / 109 / 87
==========  =======  ====================

The sign-off run reads a clock skew of 26.5 ps and a worst clock slew of
24.5 ps at TT.

The insertion delay is the mean clock arrival at the macro's registers, and
the Liberty views already include it in their arcs. Balance the chip's tree
to the clock pins, not to these figures. In scan shift both clocks come from
the tester at 200 MHz, with ``scan_en`` and ``test_mode`` high.

Resets
------

``rst_n`` resets the core. It is asynchronous: you may assert and release it
at any time, and it must stay low for at least 20 ns. It passes a two-flop
synchronizer and a reset register, so the core is in reset from the fourth
``clk`` edge after the fall and takes its first sample at the fourth edge
after the rise.

``hresetn`` resets the AHB slave, the register file and the fabric side of the
crossings. Assert and release it on an ``hclk`` edge, as the fabric's reset
controller does, and hold it low for at least two ``hclk`` cycles. An access
in the first ``hclk`` cycle after the release is served.

A reset of one domain leaves the other running. The outcomes of each reset on
arms, record reads and results in flight are listed in the Odiham-CPT
interface (resets). A power-on sequence is:

1. hold ``rst_n`` and ``hresetn`` low with both clocks running;
2. release ``hresetn`` on an ``hclk`` edge, then ``rst_n`` at any time;
3. wait until ``STATUS.CORE_RESET`` reads 0, then program the settings and
   write ``CTRL.ARM``.

Port timing
-----------

The macro is built for these budgets outside it, measured from the mean clock
arrival at its registers:

==================  ==========  ===========
Ports               Input (ps)  Output (ps)
==================  ==========  ===========
``rx_*``            320
``str_*``                       400
``res_*``           445         445
``ahb_*``, ``irq``  1,250       1,250
==================  ==========  ===========

Every input goes straight into a register and every output comes straight
from one, except the marker accept path from ``rx_valid`` and ``rx_frag``.

The Liberty views were compared with the block's flat timing on its SPEF, port
by port, at each corner (the views check on the views of run 13). Setup,
hold and clock-to-output arcs agree within 0.8 ps at every corner. The
clock-to-output arcs carry no derate, while the flat timing applies the
block's 5% derate on cells and wires, so apply the chip's own derate to the
views as well: without it the views read up to 25.2 ps optimistic at SS,
17.7 ps at TT and 13.1 ps at FF.

Stream path
-----------

The stream path has six register stages from ``rx_i`` and ``rx_q`` to
``str_i`` and ``str_q``, at a fixed latency of 6 cycles. Its worst slack stage
by stage at SS, on the sign-off run's parasitics (run 13), is:

=================================  =========  ==========
Hop                                Endpoints  Slack (ps)
=================================  =========  ==========
``rx_i``, ``rx_q`` to stage 1      16         345.4
stage 1 to stage 2                 18         679.9
stage 2 to stage 3                 76         31.3
stage 3 to stage 4                 40         92.0
stage 4 to stage 5                 20         168.5
stage 5 to stage 6                 20         426.5
stage 6 to ``str_i``, ``str_q``    20         152.5
=================================  =========  ==========

The input and output hops count the port budgets above.

Exceptions to restate
---------------------

The views hold no path exception that ends on a pin or a clock, so in them
``rst_n`` has a setup and a hold check against ``clk``, and ``hresetn``
checks against both clocks. These checks are tighter than the block's own
constraints. Restate at the chip what the block's SDC says:

=====================  ====================================================================
Port                   Exception in the block's SDC
=====================  ====================================================================
``rst_n``              asynchronous; into the first synchronizer stage within one
                       ``clk`` period (890 ps), no hold check
``hresetn``            timed as an ``hclk`` input with half a period outside; into the
                       core's synchronizer within half an ``hclk`` period plus one ``clk``
                       period, no hold check
``clk`` and ``hclk``   asynchronous to each other
=====================  ====================================================================

``test_mode`` and ``scan_en`` are static in each mode and are set by case
analysis: both at 0 in the functional mode, both at 1 in the shift mode, which
runs both clocks at 5 ns.

Clone record
------------

``clone_record.csv`` lists the registers that were cloned after global
placement because they drove more than 16 loads, one row per original
register (68 rows, written in run 10; the ECO cloned nothing). The columns are:

========================  ===============================================================
Column                    Meaning
========================  ===============================================================
``register``              the original register; its clones take its name with ``_clone``
                          and a number
``loads_before``          loads of the register before cloning
``registers_after``       the register and its clones
``largest_fanout_after``  loads of the most loaded of them after cloning
``slack_before_ps``       worst slack through the register before cloning (placement
                          estimate, SS)
``slack_after_ps``        the same after cloning
========================  ===============================================================

Caveats
-------

The SRAMs have only a typical abstract timing view. Paths into and out of
them are timed at every corner with that view and a 10% derate, so the slack
on those paths, the SRAM power (40.0 mW of the 49.7 mW) and the IR drop are
estimates. Read data leaves an SRAM about 240 ps after its clock with the
derate. Recheck these paths and the power once characterized SRAM views are
available.

The power comes from a workload run without cell delays, so glitch power is
left out.
