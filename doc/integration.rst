Odiham-CPT integration guide
============================

``cpt`` is a hard macro for ASAP7, placed three times on the chip, once for
each receive antenna. Each copy is independent: it has its own clocks, resets,
AHB-Lite slave and interrupt, and shares nothing with the others. Figures in
this guide come from run 42, the sign-off runs of release 1.5.1 at 801 ps
and at 890 ps, unless they name another run.

Release 1.5.1 is the current release. It is a new layout, closed at 801 ps
(1.248 GHz) and signed off at 801 ps and at 890 ps (1.1232 GHz), so that the
same macro serves a chip at either core clock. Its status snapshots carry a
train parity, so that the first snapshot of a new train is compared with
counts of zero and an overrun that the train takes before that snapshot sets
``IRQ_STATUS.OVERRUN`` (Odiham-CPT interface, interrupts). The registers,
settings and firmware interface are otherwise release 1.3's, and the outline,
pins and pin order are release 1.1's, so a chip floorplan made for any
earlier release takes release 1.5.1 unchanged. Against release 1.5 every mask
is new and the timing arcs moved, so replace the layout, the netlist and the
views, and time the chip again with the views of its grade (see Port timing).

=======  ==========  ======  ===============================  ==============
Grade    ``clk``     Tc      Samples (998.4 Msps)             Result latency
=======  ==========  ======  ===============================  ==============
fast     1.248 GHz   801 ps  ``rx_valid`` in 4 of 5 cycles    2.12 us
base     1.1232 GHz  890 ps  ``rx_valid`` in 8 of 9 cycles    2.35 us
=======  ==========  ======  ===============================  ==============

The block behaves cycle for cycle alike at both grades. The result latency
is 2,641 cycles at its worst in the testbench (35 lanes), the same at both
grades. The settings that count core cycles follow the grade's period, so
firmware computes ``SPACING``, ``FREQ_SEED`` and ``GAINS`` from Tc with the
same formulas (Odiham-CPT specification, speed grades). In the fast grade the
nominal train's minimum ``SPACING`` is 12,957 cycles, against 11,941 in the
base grade, because a fragment's samples take more cycles at 4 of 5. The
cross-clock figures of the interface, such as the record read's wait states,
are given for each grade (Odiham-CPT interface, clock crossings).

Release 1.5 was release 1.4's layout, the first closed at 801 ps, signed off
at both grades. Release 1.3 was release 1.2's layout with the ``FULL``
interrupt added in the metal layers (see Interrupts). Release 1.2 was a new layout with release
1.1's function at less than half the power, and it brought the spare cells.
Release 1.1 differed from release 1.0 by one function: a read of a record
that the current train has not written ends with an AHB ERROR (Odiham-CPT
interface, record reads).

Hand-off views
--------------

``make views`` writes the views from the final database into one
folder for each grade, ``build/cpt/views/801/`` and ``build/cpt/views/890/``,
and ``make signoff`` runs it. The layout views (LEF, GDS, netlist, SPEF, pin
order and clone record) are the same file in both folders. The Liberty views
and the SDC are written from each grade's constraints, with ``clk`` at 801 or
890 ps, so take both from the folder of your chip's grade.

``make views-check`` checks each folder: the views load together and agree,
and they keep release 1.1's outline, pins and pin order (see below). ``make
liberty-diff`` compares each grade's port arcs, corner by corner, with
release 1.1's committed tables or with another release's
(``LIBERTY_REFERENCE``). ``make release-1.3-views`` and ``make
release-1.3-tables`` rebuild release 1.3's views from its commit and write
the tables of its arcs into ``build/release-1.3/tables`` for that
comparison. Earlier releases are built and signed off from their own commits
(``make release-1.1``, ``release-1.2``, ``release-1.3``; Odiham-CPT release
notes, rebuilding a release), each into its own folder under ``build/``.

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

Every file is new in release 1.5.1. ``cpt.lef`` keeps release 1.1's size, pins
and pin shapes, and ``clone_record.csv`` lists this layout's clones.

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
edge and position (to 1 nm), and on the views of both grades all 216 pins
agreed. It also compares the LEF's size, every signal pin's shapes
and the pin order with release 1.1's, which the floorplan copies pin by pin.
On the views of each grade the whole check passed, 38 of 38 items, against
release 1.1's views. It also reads ``cpt.sdc`` alone, from an empty folder with only the views and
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

With ideal supplies at every strap, the macro's own static drop is 0.18%
at 801 ps on the 4 of 5 train and 0.17% at 890 ps on the 8 of 9 train
(``VDD``, the worse rail). The limit of 2% per rail covers the chip grid and
the macro together, so the chip grid must stay within 1.81% at the straps of
each copy.

Power
-----

One copy draws, at TT with ``hclk`` at 2.5 ns:

====================================  ===============  ===============  ===============
Part (mW)                             Release 1.5,     Release 1.5.1,   Release 1.5.1,
                                      890 ps (run 37)  890 ps           801 ps
====================================  ===============  ===============  ===============
six SRAMs, views and fixed figures    12.44            12.44            12.50
everything outside the SRAMs          6.95             6.92             7.34
total                                 19.39            19.35            19.84
====================================  ===============  ===============  ===============

At 890 ps the workload is the sustained train with samples in 8 of 9 cycles,
and at 801 ps the fast grade's own input, a train with samples in 4 of 5
cycles at the minimum spacing, each played at its grade alone. Outside the
SRAMs at 801 ps, 3.13 mW are flops, 2.72 mW logic and 1.49 mW the clock tree
and its gates (``make power-table``). Three copies draw about 60 mW in the fast
grade. Leakage was not measured at the other corners.

The SRAM figures rest on the abstract views, which charge every clock edge
at 1.345 pJ whether the port is used or not. Each SRAM port is clocked only
in the cycles that use it, so a characterized SRAM with its own internal
clock gating would show less of a saving than these views do.

Clocks
------

Drive ``clk`` from the sample clock's PLL at the grade's frequency, 1.248 GHz
(801 ps) or 1.1232 GHz (890 ps), and ``hclk`` at 400 MHz from the fabric. The
two are asynchronous, and every path between them inside the macro goes
through a synchronizer. Declare them asynchronous at the chip
(``set_clock_groups -asynchronous``) for paths that end in a copy.

==========  ===============  ====================
Clock       Period           Insertion delay
                             SS / TT / FF (ps)
==========  ===============  ====================
``clk``     801 or 890 ps    230 / 168 / 133
``hclk``    2.5 ns           171 / 125 / 98
==========  ===============  ====================

The insertion delays are the mean clock arrivals at the port registers. They
are those of the layout and do not depend on the grade. The sign-off run
reads a clock skew of 19.6 ps and a worst clock slew of 26.7 ps. Inside the macro, 50 clock gates stop the clocks of idle register
groups and SRAM ports. They need nothing from the chip, and in shift
``scan_en`` opens every one of them.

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

In release 1.5.1 the first snapshot of a new train is compared with counts of
zero, so a driver learns of every train's first overrun, spacing error, slip
and record, however soon after the arm it comes. In earlier releases a train
whose first overrun came before that snapshot set no ``OVERRUN`` where the
previous train had more overruns, so a driver for them must read
``EVENTS.OVERRUN_COUNT`` after every arm. Within a train, ``OVERRUN`` and
``SPACING`` are not set again once their count has stopped at 255.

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
by port, at each corner, for each grade (the views check). Setup, hold and
clock-to-output arcs agree within 0.5 ps at every corner in both grades. The clock-to-output arcs carry no derate, while the flat
timing applies the block's 5% derate on cells and wires, so apply the chip's
own derate to the views as well: without it the views read up to 22.9 ps
optimistic at SS, 15.9 ps at TT and 12.2 ps at FF.

Release 1.5.1 is a new layout, so against release 1.5's views nearly every
arc moved: 211 of the 213 pins with arcs by 5 ps or more at SS, 189 at TT and
148 at FF. The views of the two grades have the same arcs, since no arc
depends on the core clock's period. The changes that make the chip's timing
harder are largest at the AHB inputs, whose setup requirement grew by up to
143.8 ps at SS (``ahb_hwdata[2]``), 94.7 ps at TT and 71.7 ps at FF, and by up
to 132.1 ps at ``ahb_haddr[10]`` at SS. Among the outputs the largest later
arcs at SS are ``ahb_hresp`` (+39.1 ps), ``res_last`` (+25.0 ps) and
``str_frag`` (+21.3 ps). Other groups moved the other way, up to −169.8 ps
of setup at ``ahb_hwdata[17]`` and −93.0 ps of clock to output at
``scan_out[4]`` at SS. ``runs/liberty_r42.txt``, written by ``make
liberty-diff``, gives the largest change in each port group at each corner
against release 1.5 and release 1.1. Every arc stays within the budgets
above, since the sign-off runs time the block against them at both grades.

Stream path
-----------

The stream path has six register stages from ``rx_i`` and ``rx_q`` to
``str_i`` and ``str_q``, at a fixed latency of 6 cycles at both grades. Its
worst slack hop by hop at SS and 801 ps, on the sign-off run's parasitics,
from the sample registers and from every register of the stage, is:

=================================  =========  ===========  ==========
Hop                                Registers  Sample (ps)  Stage (ps)
=================================  =========  ===========  ==========
``rx_i``, ``rx_q`` to stage 1      89         268.1        30.1
stage 1 to stage 2                 40         591.6        21.0
stage 2 to stage 3                 79         18.7         18.7
stage 3 to stage 4                 40         50.5         15.7
stage 4 to stage 5                 20         113.7        113.7
stage 5 to stage 6                 20         288.8        288.8
stage 6 to ``str_i``, ``str_q``    20         102.8        102.8
=================================  =========  ===========  ==========

The input and output hops count the port budgets above. At 890 ps the same
paths have a period 89 ps longer.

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
                       ``clk`` period (801 or 890 ps), no hold check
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
register (112 rows, written in run 42). The columns are:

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

Release 1.5.1's layout carries 484 spare cells in 44 groups, none of them
used, so that a fix can be made in the metal layers alone. Every kind lies
within 18.5 um of every point of the standard-cell rows (17.5 um for the scan
flops and 17.6 um for the inverters). ``runs/spare_cells_r42.csv`` lists each
spare with its cell, kind, group and place.

Caveats
-------

The SRAMs have only a typical abstract timing view. Paths into and out of
them are timed at every corner with that view and a 10% derate, so the slack
on those paths, the SRAM power (12.50 mW of the 19.84 mW at 801 ps) and the
IR drop are estimates. Read data leaves an SRAM about 240 ps after its clock with the
derate. Recheck these paths and the power once characterized SRAM views are
available.

The power comes from a workload run without cell delays, so glitch power is
left out.
