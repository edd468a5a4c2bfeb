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
grade. Release 1.5 is release 1.4's layout, closed at 801 ps within release
1.1's outline and pins, and signed off by the sign-off command at both
grades: each grade's power and IR drop are now measured on a testbench run
that plays that grade alone. The layout, netlist and hand-off views are
release 1.4's, byte for byte.

![Layout of cpt](runs/layout.png)

The picture is the layout of releases 1.4 and 1.5 (run 31).

## Targets and results

The targets are those of the Odiham-CPT specification, or the project's own
where a cell says so. The figures come from run 37, the sign-off runs of
both configurations on commit ba9c0ea (see Status).

| Target | Specification | 801 ps | 890 ps |
|---|---|---|---|
| Core clock, setup | at SS, 5% OCV, 27 ps uncertainty | +11.7 ps | +100.7 ps |
| Hold | 8 ps uncertainty, SS and FF | +9.65 ps at FF | +9.65 ps at FF |
| Fabric clock, shift | 2.5 ns; 5 ns in shift | met; +1,600.7 ps in shift | met; +1,600.7 ps in shift |
| Port budgets | outside: `rx` 320, `str` 400, `res` 445, `ahb` 1,250 ps | met | met |
| Placed cells | about 50,000 (estimate) | 49,872 | the same layout |
| SRAM macros | six | six: four register files, two single-port RAMs | the same |
| Outline | rectangle, 1.3:1, 54% starting utilization | 149.688 × 115.560 um (1.295:1), 54.1% at the start, 63.2% after the flow | the same |
| Stream latency | fixed, at most 8 cycles | 6, spread 0, RTL and final netlist | 6, spread 0 |
| Result latency | 2,400 cycles at 40 lanes | 2,641 at 35 lanes (`long`), 2,311 scaled; 2.12 us | the same; 2.35 us |
| Throughput | sustained at the minimum spacing | 0.6274 samples a cycle in 4 of 5, no overrun (measured); 0.6808 in 8 of 9 | 0.6808 in 8 of 9, no overrun |
| Power | 24.4 mW at 801 ps, 22.0 mW at 890 ps (own goals) | 19.88 mW at TT, 4 of 5 train | 19.39 mW at TT, 8 of 9 train |
| Power outside the SRAMs | 9.1 and 8.2 mW (own goals) | 7.39 mW | 6.95 mW |
| SLVT share | at most 28% of cells | 5.6% | 5.6% |
| Static IR drop | within 2% per rail | 0.21% | 0.19% |
| Fanout | at most 16 in feed, sequencer, control | 0 over 16; 83 registers cloned | the same |
| Scan | 8 chains, full scan | 8 chains of 1,209 or 1,210 flops | the same |
| Routing layers | M1 to M7 | M1 to M7 | the same |
| Outline and pins | release 1.1's, 149.688 × 115.560 um | equal (views check, 38 of 38 items) | equal |
| DRC and LVS | no error beyond a stock block's | 0 markers in 48 draws (run 33), 165 of 166 windows with cells; LVS clean | the same layout |

The DRC draws are run 33's, on the same layout.

## Status

The figures come from run 37, the sign-off runs of both configurations on
commit ba9c0ea (`signoff run ... --record`): `signoff/cpt_fast.toml` at
801 ps and `signoff/cpt.toml` at 890 ps each gave `SIGNOFF PASS`, with
`tb/pending` empty. Each grade's power and IR drop come from a testbench run
at that grade alone: the 8 of 9 train at 890 ps and the 4 of 5 train at
801 ps. The layout is release 1.4's, built in run 31 and byte for byte the
same since.

Release 1.5 is commit 1dd9330. Its release runs gave `SIGNOFF PASS` at both
grades under the release bars: run 38 in the working tree, and runs 39 and 41,
`make signoff SIGNOFF_ARGS=--release` from fresh clones, with every project
check passing. Run 41, on a new machine, found the synthesized netlist, the
final database, DEF and netlist and every hand-off view equal to those of
release 1.4 (558667a) built on the same machine, byte for byte and the GDS by
layout comparison (`make compare-build`). Run 40 rebuilt release 1.3 from
1dd9330 with `SIGNOFF PASS`. The later commits change records and documents
only.

Closed: release 1.5, release 1.4's layout signed off at both grades by the
sign-off command with `tb/pending` empty, and the fast grade's throughput at
4 of 5 measured by the testbench.

Open: nothing at either grade.

Known limits:

- the DRC deck checks a fifth of the windows in each run, and one window with
  10.7 um2 of cell rows was never drawn (run 33);
- at 801 ps the crossings' status legs keep 97 ps to an `hclk` edge, so in
  silicon some cross-clock figures are one cycle longer than RTL simulation
  shows (Odiham-CPT interface, clock crossings);
- one more flop on the command acknowledge passes every bench run, since it
  only lengthens `COMMAND_BUSY`, which the interface does not bound, and the
  bench writes `ARM` behind an abort in the 128th fragment at one point only
  (design review, release 1.5 testbench);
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
