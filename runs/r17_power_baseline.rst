Run 17: power of release 1.1 at the workload
=============================================

Run 17 measures where release 1.1 spends its power before any change for
release 1.2. It reads run 13's sign-off power run (the workload run
``+test=workload`` on the final netlist, 53.8 us, at TT with extracted
parasitics) and its final netlist::

    python3 flow/power_table.py --power build/signoff/cpt_eco1/power/instances.tsv \
      --activity build/signoff/cpt_eco1/activity/activity.tcl \
      --report build/signoff/cpt_eco1/report.json --netlist build/cpt_eco1/final/cpt.v \
      --limits signoff/cpt.limits.toml --title "Power of run 13 (release 1.1)" \
      --out runs/power_r13.rst

The tables are in ``power_r13.rst``, which the script wrote. Their sums agree
with the sign-off report's figures to 0.001 mW (total 49.698 mW, SRAMs
40.036 mW, 9.662 mW outside the six SRAMs).

Findings
--------

The SRAM views take 31.0 mW, and 30.2 mW of it is internal power at the ten
clock pins. Each pin sees every clk edge and the view charges 1.345 pJ an
edge, so each pin costs 3.02 mW whatever the port does. The ports are used
in few cycles: a symbol RAM's read port in 12.7% and its write port in 8.5%
of the cycles, the tap RAM in 2.8% and the record RAM in 0.02%. Clocked only
in those cycles, the ten pins would take 2.6 mW. The ten BUFx12f drivers of
the SRAM clock pins take another 0.21 mW.

Of the 9,665 flops, 2,689 are on a free clock and take 3.14 mW of the 4.70 mW
of all flops. The crossings hold 1,040 of them (0.98 mW). Of these, 418 keep
the core's copy of the settings on clk and 418 the command payload on hclk,
and both load only when an arm is sent or taken. The register file's 418
settings flops (0.21 mW on hclk) load only on a register write. The phase
tracker's measurement registers (363 flops on a free clock, 0.48 mW) load
only in the steps that follow a path, and the fragment control's geometry,
sample counters and pass sequence (180 flops, 0.25 mW) change only at an arm,
during a fragment's accumulation and during its passes. The derotator's 294
flops (0.70 mW) carry the sample stream, which is valid in 68% of the cycles,
and are left on the free clock.

The correlator lanes are already gated by their passes: the accumulate and
word gates open in 21% of the cycles and the hold gates in 0.1% to 1.5%,
so their 4,122 gated flops take 1.31 mW and no further gate pays there. Their
operands change only when a gated word register loads, so they are already
still outside the passes. The symbol RAMs' read addresses toggle 0.27 times a
cycle against a read rate of 0.127, but the seven address nets and their four
loads come to about 0.01 mW, so holding them still does not pay either.

The clock tree takes 2.09 mW, half of it (1.04 mW) in the 219 buffers of
level 5, which drive the leaf nets. Buffers below a gate stop with it, so the
tree's share falls with every flop that moves behind a gate.

Leakage is 0.90 mW, 0.77 mW of it in the SRAM views. Standard cells leak
0.129 mW, and the 7,146 SLVT cells (14.3%) take 0.108 mW of that.

Plan and estimates
------------------

Each estimate is the table's figure for the flops, pins or cells concerned,
scaled by the fraction of cycles in which they would still be clocked.

=======================================  ==========  ==========  ========================================
Measure                                  Now (mW)    Est. (mW)   Basis
=======================================  ==========  ==========  ========================================
SRAM clocks gated by access, views       30.24       2.63        each pin's power times its access rate
SRAM clock drivers become gates          0.21        0.03        ten ICGx5 clocked at every edge, outputs
                                                                 at the access rate
Crossings' holding registers             0.98        0.13        836 settings and payload flops stop;
                                                                 the status payload loads in its handshake
Register file settings                   0.21        0.01        418 hclk flops clocked only on writes
Phase tracker measurement registers      0.48        0.15        about 250 flops clocked in the steps
                                                                 after a path
Fragment control                         0.25        0.08        geometry at an arm; counters and pass
                                                                 sequence during a fragment
Clock tree below the new gates           2.09        1.70        leaf buffers of the newly gated flops
Correlator lanes, data toggling          --          --          no change: already gated, below 0.02
Leakage recovery (SLVT to LVT)           0.13        0.08        half the SLVT cells swapped
Total outside the six SRAMs              9.66        7.5         target 8.2
Total                                    49.70       19.9        target 22.0
=======================================  ==========  ==========  ========================================

The risks and the test that covers each measure are in the design review
(power recovery). No figure here comes from a changed design: run 17 ran no
tool but the table script.
