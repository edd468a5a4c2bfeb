ECO patches
===========

Release 1.0's RTL and testbench stay as they were signed off, so that make
still rebuilds the release 1.0 layout. A change after the release is made as
an ECO: its RTL and test changes stand here as patches, which make applies to
a copy in ``build/cpt_eco1/src`` (``make eco1-src``), and the ECO stage applies
the changed logic to release 1.0's final database (``make eco1``).

ECO 1, release 1.1
------------------

A read of the record window ends with ERROR unless the record index is below
``STATUS.RECORD_COUNT`` as the fabric holds it (Odiham-CPT interface, record
reads).

=====================  ===================================================
Patch                  Files it changes in the copy
=====================  ===================================================
``eco1_rtl.patch``     ``rtl/cpt_regs.sv``
``eco1_tb.patch``      ``tb/cpt_tb.sv``, ``tb/cpt_tb_pkg.sv``, ``tb/README.rst``
=====================  ===================================================

The reference model and the test cases are not changed, because the model
does not model the AHB slave, and the testbench predicts the slave's
responses itself. ``build/cpt_eco1/design.json`` names the patched files in
place of the originals, and the ECO's sign-off configuration
(``signoff/cpt_eco1.toml``) reads it.

To make a patch, edit a copy of the original tree and write the difference
with ``diff -u --label a/PATH --label b/PATH``, so that it applies with
``patch -p1`` in the copy. Patches apply in name order.
