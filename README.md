# Odiham-CPT

`cpt` is the carrier-phase ranging receiver of an IEEE 802.15.4ab handset UWB
chip, a hard macro in ASAP7 placed once per receive antenna. Each copy
derotates one front end's samples, accumulates each ranging fragment's code
symbols in SRAM, correlates them over 160 taps with 35 lag lanes, finds the
first path, measures its carrier phase and predicts the next fragment's phase
and frequency, so that the phase stays continuous over a train of fragments.
Settings and records are reached over an AHB-Lite slave at 400 MHz.

One macro serves two chips with the same function: the core clock runs at
801 ps (1.248 GHz) in the fast grade and at 890 ps (1.1232 GHz) in the base
grade. Release 1.5.1 is a new layout, closed at 801 ps within release 1.1's
outline and pins, and signed off by the sign-off command at both grades. Its
status snapshots carry a train parity, so that an overrun that a new train
takes before its first snapshot sets `IRQ_STATUS.OVERRUN` (Odiham-CPT
interface, interrupts). Release 1.5 lost that interrupt.

![Layout of cpt](runs/layout.png)

The picture is the layout of release 1.5.1 (run 42).

## Targets and results

The targets are those of the Odiham-CPT specification, or the project's own
where a cell says so. The figures come from run 42, the sign-off runs of
both configurations on commit 221bbee (see Status).

| Target | Specification | 801 ps | 890 ps |
|---|---|---|---|
| Core clock, setup | at SS, 5% OCV, 27 ps uncertainty | +10.3 ps | +99.3 ps |
| Hold | 8 ps uncertainty, SS and FF | +10.65 ps at FF | +10.65 ps at FF |
| Fabric clock, shift | 2.5 ns; 5 ns in shift | met; +1,554.1 ps in shift | met; +1,554.1 ps in shift |
| Port budgets | outside: `rx` 320, `str` 400, `res` 445, `ahb` 1,250 ps | met | met |
| Placed cells | about 50,000 (estimate) | 49,915, with 572 spare and tie cells besides | the same layout |
| SRAM macros | six | six: four register files, two single-port RAMs | the same |
| Outline | rectangle, 1.3:1, 54% starting utilization | 149.688 × 115.560 um (1.295:1), 54.6% at the start, 63.2% after the flow | the same |
| Stream latency | fixed, at most 8 cycles | 6, spread 0, RTL and final netlist | 6, spread 0 |
| Result latency | 2,400 cycles at 40 lanes | 2,641 at 35 lanes (`long`), 2,311 scaled; 2.12 us | the same; 2.35 us |
| Throughput | sustained at the minimum spacing | 0.6274 samples a cycle in 4 of 5, no overrun (measured); 0.6808 in 8 of 9 | 0.6808 in 8 of 9, no overrun |
| Power | 24.4 mW at 801 ps, 22.0 mW at 890 ps (own goals) | 19.84 mW at TT, 4 of 5 train | 19.35 mW at TT, 8 of 9 train |
| Power outside the SRAMs | 9.1 and 8.2 mW (own goals) | 7.34 mW | 6.92 mW |
| SLVT share | at most 28% of cells | 5.8% | 5.8% |
| Static IR drop | within 2% per rail | 0.18% | 0.17% |
| Fanout | at most 16 in feed, sequencer, control | 0 over 16; 112 registers cloned | the same |
| Scan | 8 chains, full scan | 8 chains of 1,214 flops | the same |
| Routing layers | M1 to M7 | M1 to M7 | the same |
| Outline and pins | release 1.1's, 149.688 × 115.560 um | equal (views check, 38 of 38 items) | equal |
| DRC and LVS | no error beyond a stock block's | 0 markers in 48 draws (run 42), 165 of 166 windows with cells; LVS clean | the same layout |

The DRC draws are run 42's, on the same layout.

## Status

The figures come from run 42, the sign-off runs of both configurations on
commit 221bbee (`make signoff SIGNOFF_ARGS=--record`): `signoff/cpt_fast.toml`
at 801 ps and `signoff/cpt.toml` at 890 ps each gave `SIGNOFF PASS`, with
`tb/pending` empty, and every project check passed on the same build. Each
grade's power and IR drop come from a testbench run at that grade alone: the
8 of 9 train at 890 ps and the 4 of 5 train at 801 ps.

Release 1.5.1 is commit 5d070e1. Its release run, run 43, was
`make signoff SIGNOFF_ARGS=--release` from a fresh clone: both configurations
gave `SIGNOFF PASS` under the release bars, with the lock and the record among
30 passed checks each, and every project check passed. `make compare-build`
found its synthesized netlist, final database, DEF and netlist and every
hand-off view equal to run 42's, byte for byte and the GDS by layout
comparison. The later commits change records and documents only.

The layout of release 1.5.1 is built by the flow from its RTL, and no metal
ECO was made on release 1.5's layout. The metal ECOs of earlier releases run
at their own commits: ECO 1 of release 1.1 at 662d4e6 (`make release-1.1`)
and ECO 2 of release 1.3 at f3a2f34 (`make release-1.3`).

Closed: the lost `OVERRUN` interrupt of a new train, with the same compare
mended for every bit of `IRQ_STATUS` (Odiham-CPT interface, interrupts);
release 1.5.1 signed off at both grades; and ten behaviours that the
interface and the specification left open, now stated there.

Open: nothing at either grade. The area work planned for release 1.6 is not
started.

Known limits:

- the DRC deck checks a fifth of the windows in each run, and one window with
  10.7 um2 of cell rows was never drawn (run 42);
- at 801 ps the crossings' status and command legs keep 97 ps to an `hclk`
  edge, so in silicon some cross-clock figures are one cycle longer than RTL
  simulation shows (Odiham-CPT interface, clock crossings);
- no run checks `COMMAND_BUSY` against the bound that the interface now
  gives, so one more flop on the command acknowledge passes every bench run,
  and the bench writes `ARM` behind an abort in the 128th fragment at one
  point only (design review, release 1.5 testbench and train parity);
- no run drives a new train's first snapshot with `RECORD`, `SPACING`,
  `SLIP` or `FULL` counts above 0, nor either new-train term of `TRAIN_END`
  (design review, train parity);
- the power check builds its reference by patching release 1.1's RTL itself;
- no ATPG pattern set is made;
- SRAM timing, power and IR drop rest on typical-only views, so power and IR figures are estimates;
- the bench cannot show that two fragment-control gates need their core reset term;
- one mutant of the sign-off survives; the proofs of `make result-gate` show that it changes no output;
- the Liberty views lack the exceptions on `rst_n` and `hresetn` and a derate on output arcs.

## Building and testing

You need the installed tools that [tools/README.rst](tools/README.rst) lists
with the step each runs, the ASAP7 platform in `$FLOW_HOME`, and the sign-off
command `signoff`, a tool the project needs. Only `SIGNOFF PASS` is signed
off. Make `build/` a link to a folder with about 20 GB free, or let the
Makefile create it.

- `make ci`: the test command, which `.ci/run` runs ([flow/checks/README.rst](flow/checks/README.rst));
- `make signoff`: the layout built at 801 ps and run through the sign-off at both grades, with every project check (`SIGNOFF_ARGS=--release` or `--record`);
- `make compare-build COMPARE_REFERENCE=DIR`: this build's netlists, layout and views against another build's;
- `make release-1.1`, `release-1.2`, `release-1.3`: a release rebuilt from its commit;
- `make gds`: synthesis, the router's stages and the GDS;
- `make views`: the hand-off views of each grade;
- `make bench-sim`: the testbench at both grades in the simulator;
- `signoff run signoff/cpt.toml --only lock,design,bench`: the sign-off bench on the RTL.

The documents in `doc/` are the specification, the interface, the integration
guide, the design review and the release notes. The runs folder holds the
record of each run that decided something.

## Releases

| Release | Commit |
|---|---|
| 1.0 | 9f385dd |
| 1.1 | 662d4e6 |
| 1.2 | cca92b7 |
| 1.3 | f3a2f34 |
| 1.4 | 558667a |
| 1.5 | 1dd9330 |
| 1.5.1 | 5d070e1 |
