Run 36: release 1.4 rebuilt from a fresh clone
==============================================

A fresh clone of the release commit 558667a, beside the locked files as a new
user has it, with ``build/`` linked to an empty folder, ran ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_JOBS=4``. It built the layout from synthesis
to GDS, signed it off under the release bars at both grades and ran every
project check once, side by side with run 35. It took 85 minutes and ended::

    SIGNOFF PASS cpt_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL cpt (not signed off): 27 passed; failed: power, ir, goals; not applicable: frozen, antenna, rebuilt, levels
    signoff: a sign-off run failed

Both verdicts are run 35's, and the 890 ps run failed on the same three rows
of ``tb/pending`` (run 35). Every project check passed: the model check,
``make check`` at ``final`` with no skip, the scan shift simulation (8
chains, 9,673 flops), the four-state checks at both grades on the RTL and the
netlist, the bench at both grades and at 24, 40 and 56 lanes, the power
checks, the result-gate proofs, the views of both grades with their check
(38 of 38 items each), and the stand-ins for the 890 ps power rows (19.39 mW,
6.95 mW outside the SRAMs, 0.212% and 0.211% of drop).

The synthesized netlist and the final database, DEF and netlist equal those
of runs 32 and 33 byte for byte, and so does every hand-off view of both
grades but the GDS. The GDS differs only in its time stamps: KLayout's
layout comparison found the two equal.
