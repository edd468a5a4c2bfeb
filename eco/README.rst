ECO patches
===========

Release 1.2's RTL and testbench stay as they were signed off, so that make still rebuilds the release 1.2
layout from this tree. A change after the release is made as an ECO: its RTL and testbench changes stand here
as patches, which make applies to a copy in ``build/cpt_eco2/src`` (``make eco2-src``). The ECO stage then
builds the changed logic from the spare cells of release 1.2's final database, in the lower metal layers alone.

ECO 2, release 1.3
------------------

A sixth interrupt cause, ``FULL`` (bit 5 of ``IRQ_STATUS`` and ``IRQ_ENABLE``), is set when a status snapshot
shows the record space full (Odiham-CPT interface, interrupts).

=====================  ==========================================================
Patch                  Files it changes in the copy
=====================  ==========================================================
``eco2_rtl.patch``     ``rtl/cpt.sv``, ``rtl/cpt_cdc.sv``, ``rtl/cpt_regs.sv``
``eco2_tb.patch``      ``tb/README.rst``, ``tb/cpt_tb.sv``, ``tb/cpt_tb_pkg.sv``
=====================  ==========================================================

``build/cpt_eco2/design.json`` names the patched files in place of the originals, and the ECO's sign-off
configuration reads it. The testbench patch leaves the bench's twelve runs as they are and checks ``FULL``
in the ``records`` run and ``IRQ_ENABLE`` bit 5 in ``ahb_errors`` and ``reset_core`` (the patched bench's
notes say how).

``eco2_map.txt`` is the ECO's gate-level change: each line builds one gate of the patched logic from a spare
of the named kind (``inv``, ``nand2``, ``nor2``, ``aoi21``, ``oai22``, ``ao22``, ``buf`` or ``sdfh``), on
nets that release 1.2's final netlist has or that the map adds, or moves one pin of an existing cell to a
new net. It was written by hand from the patched RTL and the final netlist. ``make eco2`` first checks it:
``flow/eco_spares.py`` builds the patched netlist and compares every register input and output port with
the netlist synthesized from the patched RTL on 65,536 patterns, with the address bus driven to the two
register words in two thirds of them, and stops at any difference. The sign-off equivalence checks then
prove the final netlist.

To make the map again after release 1.2's netlist changes, find the nets that the map names by their
function in the new netlist, since synthesis names the others anew.

To make a patch, edit a copy of the original tree and write the difference with
``diff -u --label a/PATH --label b/PATH``, so that it applies with ``patch -p1`` in the copy. Patches apply
in name order.
