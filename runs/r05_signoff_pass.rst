Run 05: sign-off pass at 35 lanes
=================================

The flow ran from synthesis to GDS through ``make gds`` on commit 925cf9c,
with the SRAMs merged into the GDS as empty cells, then the whole sign-off run.
The layout is the one of run 04 (the stages repeat exactly at 4 threads), and
only the GDS changed.

::

    PASS  drc          3 of 3 items passed, 597 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x64, fakeregfile_128x64
            note: the deck ran on 39 of the die's 192 windows; --seed draws others
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The deck checked 39 of the die's 192 windows, as the sign-off command does for
a die of this size. The other windows were not checked in this run.

=====================  ==========  =============================================
Figure                 Value       Note
=====================  ==========  =============================================
setup slack            +33.3 ps    func, SS; +153 ps at TT
hold slack             +9.2 ps     func and shift, FF; +20.3 ps at SS
shift setup slack      +1,645 ps   SS
clock skew             20.2 ps     latency 237 ps, slew 25.4 ps at TT
port skew              8.8 ps
placed cells           50,518      standard cells, no macros, taps or fill
registers              9,583
cell area              8,112 um2   utilization 64.1% after tree and repair
IR drop                0.56%       3.9 mV of 700 mV, limit 2%
power                  49.5 mW     workload run at TT; SRAM power from views
result latency         2,641       worst run (workload 2,625); at 40 lanes: 2,311
coverage               100%        lines and branches
mutants                96.7%       control 100%
router violations      0
DRC markers            0           beyond the 44,687 that stock blocks show
=====================  ==========  =============================================

Paths that touch the SRAMs rest on their typical-only abstract views with a
10% derate, and their power on the views and the specification's figures, so
those slacks, the power and the IR drop are estimates.

Project checks
--------------

``make CHECK_STAGE=final check``, ``make scan-sim`` and ``make xcheck
xcheck-netlist`` ran on the final database and netlist. All passed but the
clock report, which bounds each SRAM clock pin to 30 ps from the register
mean::

    u_sym_ram2.u_macro/rclk                      late  +31.3 early  +17.0 ps from the register mean  FAIL
    u_sym_ram2.u_macro/wclk                      late  +31.3 early  +17.0 ps from the register mean  FAIL
    u_sym_ram3.u_macro/rclk                      late  +30.1 early  +16.1 ps from the register mean  FAIL

Each SRAM clock pin hangs on a strong buffer beside a leaf buffer of the
register tree, which adds that buffer and the pin's load over the leaf's flops.
The miss stands in ``signoff/pending``. The scan shift simulation found 8 chains
of 1,202 or 1,203 flops (9,621 scan flops, the 18 synchronizer flops left out),
one lockup latch in chain 7 where it passes from clk to hclk, and each pattern
out after exactly its chain's length. The SLVT share is 13.6% of cells.

Stream path
-----------

The stream path's slack stage by stage, from ``make check`` on the final
database (the router's extraction, SS, with OCV and uncertainty)::

    hop                              endpoints slack (ps)
    rx_i, rx_q inputs to stage 1           16      313.6
    stage 1 to stage 2                     16      673.5
    stage 2 to stage 3                     76       37.7
    stage 3 to stage 4                     40       74.8
    stage 4 to stage 5                     20      174.3
    stage 5 to stage 6                     20      510.2
    stage 6 to str_i, str_q outputs        20      120.8

Clone record
------------

``clone_record.csv`` beside this record is the clone record of this run,
written by the cloning stage (``flow/clone.tcl``) from placed timing: 50
registers with more than 15 functional loads after global placement, which
leaves one load for the scan chain (at most 59, in the correlator feed and
broadcast tree), each split in two by location. After
placement no register in the correlator, the code sequencer or the fragment
controller drives more than 16 loads.

Rebuild from a clean checkout
-----------------------------

``make signoff`` in a fresh clone of commit b7ad55e, after ``make ci`` there,
rebuilt the level from synthesis to GDS and ran the whole sign-off at 4 threads
in 24 minutes. It gave the same verdict, and the record check found every main
figure equal to ``signoff.csv``::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks that followed gave the same clock report miss as above.

Checks seen to fail
-------------------

Each of the project's own checks was run once on a deliberately broken input,
in scratch copies that were not kept, and failed as it should:

- floorplan check: an overlapping, an off-grid and a wrongly mirrored SRAM;
- scan check: a broken chain; scan shift simulation: a flop skipped in its
  chain, one scan enable tied low, the lockup latch bypassed;
- fanout check: a register driving 22 loads; SLVT check: 54% SLVT;
- clock report: the SRAM clocks hung on the clock root;
- stream slack: a stream stage bypassed;
- four-state check: the reset of ``ahb_hreadyout`` and of the result port's
  buffer count removed from copies of the RTL;
- testbench: each of 30 checks fed a wrong expectation; in the simulator, one
  expected result word of the short case zeroed;
- reference model: one tap off by one against the brute-force correlation.
