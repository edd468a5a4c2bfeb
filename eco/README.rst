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
configuration reads it.

To make a patch, edit a copy of the original tree and write the difference with
``diff -u --label a/PATH --label b/PATH``, so that it applies with ``patch -p1`` in the copy. Patches apply
in name order.
