Integration notes
=================

``cpt`` is delivered as a hard macro for ASAP7, to be placed three times on the
chip, once for each receive antenna. Each copy is independent: it has its own
clocks, resets, AHB-Lite slave and interrupt.

Hand-off views
--------------

``make views`` writes the views that you need to place and time the macro into
``build/cpt/views/``:

=====================  ==========================================================
File                   Contents
=====================  ==========================================================
``cpt.gds``            layout, standard cells and SRAM abstracts merged
``cpt.lef``            abstract with pins and obstructions
``cpt_<corner>.lib``   timing views, one per corner, each written in its own session
``cpt.v``              final netlist with scan
``cpt.spef``           parasitics of the final layout
``cpt.sdc``            constraints of the functional mode
``cpt_pins.csv``       pin order: edge, place along it, layer and position
``clone_record.csv``   registers cloned for the fanout limit
=====================  ==========================================================

The pin order and edges are those of the floorplan script: sample inputs on
the west edge, stream and result ports on the east edge below the RAM stack,
the AHB-Lite slave and ``irq`` on the north edge, and clocks, resets and scan
on the south edge. The supply pins ``VDD`` and ``VSS`` are straps above M7, so
the chip grid connects to the macro from M8 and M9. Signal routing inside the
macro uses M1 to M7.

Clocks and resets
-----------------

Drive ``clk`` at 1.1232 GHz from the sample clock's PLL, and ``hclk`` at
400 MHz from the fabric. The two are asynchronous. In scan shift both come from
the tester at 200 MHz.

``rst_n`` may be asserted and released at any time, and must stay low for at
least 20 ns. ``hresetn`` must be asserted and released on an ``hclk`` edge, as
the AHB-Lite reset controller does, and stay low for at least two ``hclk``
cycles.

Port timing
-----------

The macro is built for these budgets, measured from the mean clock arrival at
the registers inside the macro:

==================  ==========  ===========
Ports               Input (ps)  Output (ps)
==================  ==========  ===========
``rx_*``            320
``str_*``                       400
``res_*``           445         445
``ahb_*``, ``irq``  1,250       1,250
==================  ==========  ===========

The front end must abut the west edge so that the sample wires stay short.

The timing views carry no path exceptions that end on a pin or a clock, so
they are tighter than the macro's own constraints. In them ``rst_n`` has a
setup and a hold check against ``clk``, and ``hresetn`` checks against both
clocks. Restate in the chip's constraints what the macro's SDC says of them:
``rst_n`` is asynchronous and bounded to its synchronizer, and ``hresetn``
reaches the core only through a synchronizer, so its check against ``clk`` is
not a real path.

Power
-----

For the chip's IR-drop budget, count the macro's own share of the static drop
as reported by the sign-off run. The specification's limit of 2% per rail is
shared between the macro and the chip grid, since the two drops add.
