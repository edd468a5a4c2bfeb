Odiham-CPT integration guide
============================

``cpt`` is a hard macro for ASAP7, placed three times on the chip, once for
each receive antenna. Each copy is independent: it has its own clocks, resets,
AHB-Lite slave and interrupt, and shares nothing with the others. Figures in
this guide come from run 23, the sign-off run of release 1.3, unless they name
another run. Release 1.2's sign-off run (run 20) gave the same figures, except
where a section compares the two.

Release 1.3 is the current release. It is release 1.2's layout with one
function added in the metal layers, an interrupt for a full record space (see
Interrupts). The masks of M1 to M5 and V1 to V4 are cut again, and the base
layers and the masks of M6 and above are release 1.2's. The outline, pins and
pin order have not changed, so a chip floorplan made for release 1.2 or 1.1
takes release 1.3 unchanged. Replace the layout and the netlist with release
1.3's. Its timing views differ from release 1.2's by 5 ps or more only in the
arcs of four AHB pins, so a chip timed with release 1.2's views needs release
1.3's only where those arcs matter (see Port timing).

Release 1.2 was a new layout with release 1.1's function, registers, outline,
pins and pin order, at less than half the power, and it brought the spare
cells that carry ECO 2. Release 1.1 differed from release 1.0 by one
function: a read of a record that the current train has not written ends
with an AHB ERROR (Odiham-CPT interface, record reads). A chip timed with
release 1.1's views must be timed again with release 1.3's.

Hand-off views
--------------

Each release is built and signed off from its own commit. ``make
release-1.3`` (which ``make signoff`` runs) exports release 1.3's commit into
``build/release-1.3/``, builds release 1.2's layout there, applies ECO 2 and
writes release 1.3's views into ``build/release-1.3/build/cpt_eco2/views/``
from the ECO's final database. It then checks that they load together, agree,
and keep release 1.1's outline, pins and pin order (see below). ``make
release-1.2`` writes release 1.2's views into
``build/release-1.2/build/cpt/views/`` and ``make release-1.1`` release 1.1's
into ``build/release-1.1/build/cpt_eco1/views/``. ``make release-1.1-views``
builds release 1.1's views alone. The release targets need the release
commits in the clone (Odiham-CPT release notes, rebuilding a release).

For a layout built in ``BUILD``, ``make views`` writes the views below and
``make views-check`` checks them. ``make liberty-diff`` compares their port
arcs, corner by corner, with release 1.1's or with another release's tables
(``VIEWS_REFERENCE``). ``make release-1.1-tables`` writes the tables of
release 1.1's outline, pins, pin order and port arcs into
``tests/cases/release_1_1_views/`` from the views that ``make release-1.1``
or ``make release-1.1-views`` left; the views check and the floorplan read
them. ``make release-1.2-tables`` writes the same tables of release 1.2's
views, as ``make release-1.2`` left them, into ``build/release-1.2/tables``
for comparing other views.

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

Release 1.3's ``cpt.lef`` equals release 1.2's but for the order of its pins,
in which ``VDD`` and ``VSS`` now stand first. ``clone_record.csv`` is release
1.2's, since ECO 2 cloned no register. Every other file is new.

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
edge and position (to 1 nm), and on the views of run 23 all 216 pins agreed.
It also compares the LEF's size, every signal pin's shapes and the pin order
with release 1.1's, which the floorplan copies pin by pin. On the views of
run 23 the whole check passed, 38 of 38 items, against release 1.1's views
and again against release 1.2's. It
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
workload run is 0.17% on ``VDD`` (1.17 mV of 700 mV) and on ``VSS``
(1.17 mV), against 0.56% in release 1.1, since the SRAMs now draw current
only in the cycles they are used. The limit of 2% per rail covers the chip
grid and the macro together, so the chip grid must stay within 1.83% at the
straps of each copy.

Power
-----

In the sustained workload at TT (``clk`` at 890 ps, ``hclk`` at 2.5 ns), one
copy draws 19.35 mW, as in release 1.2, against 49.70 mW in release 1.1:

====================================  ===========  ===========  ===========
Part (mW)                             Release 1.1  Release 1.2  Release 1.3
====================================  ===========  ===========  ===========
six SRAMs, views and fixed figures    40.04        12.44        12.44
everything outside the SRAMs          9.66         6.91         6.91
total                                 49.70        19.35        19.35
====================================  ===========  ===========  ===========

Release 1.3 draws 0.0015 mW more than release 1.2 (19.350 against 19.348 mW
in run 20), all of it outside the SRAMs.

Outside the SRAMs, 2.85 mW are flops, 2.56 mW logic and 1.51 mW the clock
tree and its gates, with 0.05 mW of leakage. Three copies draw about 58 mW.
Leakage was not measured at the other corners.

The SRAM figures rest on the abstract views, which charge every clock edge
at 1.345 pJ whether the port is used or not. Release 1.2 clocks each SRAM
port only in the cycles that use it (0.02% to 12.7% of the cycles in the
workload), so the views' share fell from 31.04 to 3.44 mW. A characterized
SRAM with its own internal clock gating would show a smaller saving. The
saving outside the SRAMs, 2.75 mW a copy, does not rest on the views.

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
``clk``     890 ps   239 / 174 / 137
``hclk``    2.5 ns   173 / 126 / 99
==========  =======  ====================

The two flops that release 1.3 adds sit on an existing leaf of the ``hclk``
tree and move the mean ``hclk`` arrival by less than 0.2 ps, so the figures
above are release 1.2's as well. The sign-off run reads a clock skew of
19.5 ps and a worst clock slew of 27.3 ps at TT. Inside the macro, 50 clock
gates, 21 of them new in release 1.2, stop the clocks of idle register groups
and SRAM ports. They need nothing from the chip, and in shift ``scan_en``
opens every one of them.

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

Interrupts
----------

Release 1.3 adds a sixth interrupt cause, ``FULL``, in bit 5 of
``IRQ_STATUS`` and ``IRQ_ENABLE``. It is set when a status snapshot first
shows the record count at 128 (Odiham-CPT interface, interrupts). A driver
written for release 1.2 meets these changes:

- A write of all ones to ``IRQ_ENABLE`` now enables ``FULL`` as well.
- Bit 5 of ``IRQ_STATUS`` can read as 1.
- A clear with 0x1F leaves ``FULL`` set, and ``irq`` then stays high while
  ``FULL`` is enabled. Clear with the bits that you read from ``IRQ_STATUS``,
  or with 0x3F where the driver clears every bit at once.

In release 1.2 the core disarmed at its 128th record with ``TRAIN_END``
alone, as after an abort, and you had to read ``STATUS.RECORD_COUNT`` to learn
that later fragments were lost for want of record space. In release 1.3
``TRAIN_END`` with ``FULL`` tells you that the train ended with its record
space full, and ``TRAIN_END`` without ``FULL`` that the core disarmed with
room left, by an abort or a core reset. ``FULL`` is set in the same snapshot
as ``TRAIN_END`` or in the one before it, so if you clear ``FULL`` on its own
interrupt, keep the fact until ``TRAIN_END`` arrives. A fragment that
finishes after an abort still writes its record, so an aborted train can
fill the record space too, and ``FULL`` then comes with ``TRAIN_END`` or
after it. In release 1.2 bit 5 reads as 0, so a driver that runs on both
releases still needs ``STATUS.RECORD_COUNT`` there.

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
by port, at each corner (the views check on the views of run 23). Setup,
hold and clock-to-output arcs agree within 0.7 ps at every corner. The
clock-to-output arcs carry no derate, while the flat timing applies the
block's 5% derate on cells and wires, so apply the chip's own derate to the
views as well: without it the views read up to 26.9 ps optimistic at SS,
18.5 ps at TT and 13.6 ps at FF.

Against release 1.2's views, ECO 2 moved the arcs of four pins by 5 ps or
more, all through the new read and write paths of ``IRQ_STATUS`` and
``IRQ_ENABLE``. Evaluated at a 20 ps edge into 10 fF, the changes are:

===================  ======  ======  ======  ===============
Pin                  SS      TT      FF      Arc
===================  ======  ======  ======  ===============
``ahb_hwdata[5]``    +84.5   +56.7   +40.4   setup
``ahb_haddr[3]``     +54.5   +37.1   +23.9   setup
``ahb_haddr[2]``     +20.9   +24.6   +20.2   setup
``ahb_hrdata[22]``   +7.4    +4.7    +3.0    clock to output
===================  ======  ======  ======  ===============

A positive change (ps) is a later output or a longer setup requirement. No
other arc moved by 5 ps or more at any corner. ``runs/liberty_r23.txt``,
written by ``make liberty-diff``, gives the largest change in each port group
at each corner against release 1.2 and release 1.1.

These arcs stay within the 1,250 ps budgets, since the sign-off run times the
block against them. In the views check, with no delay outside the macro,
``ahb_haddr[3]`` keeps 1,849.7 ps of setup slack at SS, ``ahb_haddr[2]``
1,885.8 ps and ``ahb_hwdata[5]`` 2,013.7 ps, and ``ahb_hrdata[22]`` keeps
2,103.6 ps, each more than the budget leaves outside.

Against release 1.1's views nearly every arc moved, since release 1.2 was a
new layout: 212 of the 213 pins with arcs by 5 ps or more at SS, 197 at TT
and 190 at FF, up to +193.0 ps at ``hresetn`` and +183.7 ps at
``ahb_hwdata[23]`` at SS. Every arc still meets the budgets above.

Stream path
-----------

The stream path has six register stages from ``rx_i`` and ``rx_q`` to
``str_i`` and ``str_q``, at a fixed latency of 6 cycles. Its worst slack stage
by stage at SS, on the sign-off run's parasitics (run 23, equal to run 20's in
every hop), is:

=================================  =========  ==========
Hop                                Endpoints  Slack (ps)
=================================  =========  ==========
``rx_i``, ``rx_q`` to stage 1      16         350.7
stage 1 to stage 2                 17         682.5
stage 2 to stage 3                 76         24.0
stage 3 to stage 4                 40         55.8
stage 4 to stage 5                 20         194.6
stage 5 to stage 6                 20         378.8
stage 6 to ``str_i``, ``str_q``    20         112.7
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
register (104 rows, written in run 20). The columns are:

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

Spare cells
-----------

Release 1.2's layout carries 484 spare cells in 44 groups, so that a fix can
be made in the metal layers alone. ECO 2 used 16 of them, from groups 34, 38
and 41 near the register file and the AHB slave. The spares left still place
every kind within 35.1 um of every point of the standard-cell rows (Design
review, spares after ECO 2). A later fix near the register file would take
the next groups, 28, 33 and 27. ``runs/spare_cells.csv`` lists each spare
with its cell, kind, group and place, and names the function that ECO 2 gave
each one that it used.

Caveats
-------

The SRAMs have only a typical abstract timing view. Paths into and out of
them are timed at every corner with that view and a 10% derate, so the slack
on those paths, the SRAM power (12.44 mW of the 19.35 mW) and the IR drop are
estimates. Read data leaves an SRAM about 240 ps after its clock with the
derate. Recheck these paths and the power once characterized SRAM views are
available.

The power comes from a workload run without cell delays, so glitch power is
left out.
