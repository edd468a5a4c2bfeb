# Odiham-CPT

`cpt` is the carrier-phase ranging receiver of an IEEE 802.15.4ab handset UWB
chip, built as a hard macro in ASAP7 at 1.1232 GHz. The chip places it three
times, once per receive antenna. Each copy derotates one front end's samples
with a per-fragment NCO, accumulates each ranging fragment's code symbols in
four SRAMs, correlates the symbol with the programmed ternary code over a
160-tap window with 35 lag lanes, finds the first path, measures its carrier
phase with a CORDIC and predicts the phase and frequency of the next fragment,
so that the carrier phase stays continuous over a train of fragments. Settings
and records are reached over an AHB-Lite slave on the 400 MHz fabric clock.

The current release is 1.3: release 1.2's layout with one function added
in the metal layers alone, an interrupt for a full record space
(`IRQ_STATUS.FULL`), built from the layout's spare cells, so that the base
masks are reused. Release 1.2 kept release 1.1's function, outline, pins and
timing targets at 19.35 mW in the sustained workload, against release 1.1's
49.70 mW: each SRAM port and each idle register group is clocked only when it
is used, idle SLVT cells are swapped to LVT after routing, and the layout
carries spare cells for fixes in metal (Odiham-CPT release notes).

![Layout of cpt](runs/layout.png)
![Placed cells of cpt by unit](runs/units.png)

The first picture is the final layout of release 1.3 (run 23, 149.7 × 115.6
um) with every wire, the second its placed cells coloured by unit, with the
spare cells ringed in black and the 16 spares that ECO 2 took in red, both
drawn by `make eco2-picture`. Samples enter on the west edge, `rx_i` and
`rx_q` near the north-west corner, and the derotator sits in that corner.
The four symbol RAMs stand in a 2 × 2 cluster in the west half with the
symbol accumulator in the channel between their columns, and the correlator
lanes wrap round the cluster and fill the southern half. The register file,
the crossings and the AHB slave lie under the AHB pins in the north centre,
with the phase tracker and fragment control south of them. The CORDIC and
first-path detector take the east side round the tap RAM, and the result
port sits beside the record RAM, next to the stream and result pins on the
east edge. Each SRAM clock gate stands beside its SRAM's clock pin.

## Targets and results

Figures are from run 23, the sign-off run of release 1.3 (`make signoff
SIGNOFF_ARGS=--record` on commit cd35e71), unless the row names another run.
Run 23 gave `SIGNOFF PASS` for `signoff/cpt_eco2.toml`, and every project
check passed on the same layout. The release run on the release commit
f3a2f34 (run 24) gave `SIGNOFF PASS` under the release bars with the same
figures, and the rebuilds of runs 25 (a fresh clone of f3a2f34, whose final
DEF and netlist equal run 23's byte for byte) and 27 (main at 2dd6fe8) gave
the same figures again. The run records are in the
runs folder, and `runs/signoff.csv` holds run 23's main figures beside release
1.2's (run 20).
Slacks on paths through the SRAMs, the power and the IR drop rest on the
SRAMs' typical-only abstract views and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Power | at most 22.0 mW at the workload (own goal) | 19.35 mW at TT (release 1.2: 19.35, release 1.1: 49.70), 12.44 mW of it in the SRAMs | sign-off power, goals |
| Power outside the SRAMs | at most 8.2 mW (own goal) | 6.91 mW (release 1.1: 9.66) | sign-off power, goals |
| Core clock | 890 ps, setup at SS with 5% OCV and 27 ps uncertainty | +17.2 ps at SS (+162.3 ps at TT) | sign-off slack |
| Hold | 8 ps uncertainty, SS and FF | +10.1 ps at FF, +26.9 ps at SS | sign-off slack |
| Fabric and scan clocks | 2.5 ns; 5 ns in shift | met (+1,559 ps in shift at SS) | sign-off slack |
| Size | about 50,000 placed cells | 49,727 placed standard cells with 572 spare and tie cells, six SRAMs | sign-off placement |
| Metal-only change | no cell added, removed, resized or moved; the other nets' wires kept | none; 42 nets rerouted (goal 42 to 63) | sign-off frozen, goals |
| Frozen layers | M6 and above, V5 and above, base layers and fill unchanged | unchanged; the fix recuts M1 to M5 and V1 to V4 | sign-off frozen |
| Lane count | 24 to 56, allowed set | 35 | runs 01, 03 |
| Stream latency | fixed, at most 8 cycles | 6, spread 0 | bench on the RTL and the final netlist |
| Result latency | 2,400 cycles at 40 lanes | 2,625 cycles at 35 lanes, 2,311 scaled to 40 | bench |
| Throughput | sustained at the minimum spacing | 0.6808 samples a cycle, no overrun | bench |
| Outline | release 1.1's: 149.688 × 115.560 um, die 17,130 to 17,480 um2 | 149.688 × 115.560 um, 17,298 um2, 63.2% utilization | sign-off goals, floorplan check |
| Pins | release 1.1's pins and pin order | equal to release 1.1's and release 1.2's (38 of 38 items against each) | views check (drop-in) |
| Routing layers | M1 to M7 | M1 to M7 | sign-off routing, routing-layer check |
| SLVT share | at most 28% of cells | 4.6% (2,279 of 49,155 counted cells) | SLVT check |
| Static IR drop | within 2% per rail | 0.17% (1.17 mV) | sign-off ir |
| Fanout after placement | at most 16 in feed, sequencer, control | 0 over 16 on the routed database; 104 registers cloned | fanout check, clone record |
| Scan | 8 chains, full scan, clock gating | 8 chains of 1,211 or 1,212 flops (9,693 with the ECO's two), 50 clock gates; 86 spare flops tied off outside the chains | scan check, scan shift simulation |
| SRAM clocks | within 30 ps of the register mean (own bound) | +14.9 to +21.2 ps late at SS, +5.5 to +12.4 ps early at FF, on sign-off RC | clock report |
| DRC and LVS | no class of error beyond a stock block's | 0 markers beyond a stock block's in 48 draws (run 27): all 21 windows with changed wires and 164 of the 166 with standard-cell rows checked; LVS clean | sign-off drc, lvs |
| Spare cells | about 1% of the cells, spread evenly | 484 in 44 groups, 16 used by ECO 2; every kind within 35.1 um of every point of the rows | spares stage, spare record |

## Acceptance

The routed database meets the fixed stream latency and the fanout limit:

- Stream latency: 6 cycles with a spread of 0, on the RTL (sign-off bench)
  and on the netlist written from the final routed DEF, scan-stitched with
  `scan_en` and `test_mode` at 0, which the sign-off run's gate simulation
  ran from three random starts and from all ones (run 23).
- Fanout: no register in the feed, the code sequencer or the fragment control
  drives more than 16 loads, after cloning and on the routed database (4,672
  registers checked, run 23); 104 registers were cloned (the clone record).

## Status

Release 1.3 is ECO 2 on release 1.2's layout, released at commit f3a2f34.
Its release run (run 24) gave `SIGNOFF PASS` under the release bars (31
checks passed, the others not applicable), and `make signoff` from a fresh
clone of f3a2f34 (run 25) reproduced it with every project check passing.
Nothing is listed in `tb/pending`.

Closed:

- the FULL interrupt: `IRQ_STATUS` bit 5 and `IRQ_ENABLE` bit 5, specified in
  the interface and the specification, reviewed with the ECO plan before the
  layout changed (ten cases, each in the design review), tested by the
  patched bench and five planted faults, and proved by the sign-off
  equivalence checks on the final netlist;
- metal only: 14 spare gates and 2 spare scan flops, no cell changed, 42 nets
  rerouted in M1 to M5 with every other wire held, M6 up and V5 up
  unchanged, the new flops clocked from their scan neighbours' leaf and
  stitched into the fabric's chain with the 8 chains kept within one flop;
- every limit and target of release 1.2 on the ECO's layout, and the drop-in
  outline, pins and pin order against release 1.1's and release 1.2's views;
- release 1.2 rebuilt from this tree with its final DEF and netlist equal to
  run 20's byte for byte; `make signoff-1.2` signed it off alone from main
  (runs 26 and 28, `SIGNOFF PASS`, every project check passing);
- the review findings on release 1.2's fixtures: release 1.1's views are now
  small generated tables of outline, pins, pin order and port arcs
  (`tests/cases/release_1_1_views`, `make release-1.1-tables`), and release
  1.1's RTL for the lockstep check stands in `tests/cases/release_1_1` with
  its generator;
- the items of releases 1.0 to 1.2 that still hold (Odiham-CPT release notes).

Open: nothing in `tb/pending`. Known limits, written down in the
Odiham-CPT release notes and the run records:

- the DRC deck checks a fifth of the die's windows in a sign-off run; 48
  draws on the ECO's layout (run 27) checked 165 of the 180 windows, all 21
  that hold changed wires and 164 of the 166 that hold standard-cell rows,
  with no marker beyond a stock block's. Two windows with rows were not
  drawn, as on release 1.2's layout: column 7, row 0 on the south edge, and
  column 2, row 3, which lies over `u_sym_ram2` but for 10.7 um2 of rows;
  neither holds a changed wire;
- the patched bench tests a clear against `FULL` only after a fabric reset,
  drives no abort in the 128th fragment and no core reset across the 128th
  record write, and no mutant of the sign-off check landed on the new logic;
  five planted faults of it fail the bench;
- the power check's lockstep with release 1.1 runs on release 1.2's sources,
  since `FULL` changes the read data and `irq` on purpose;
- no ATPG pattern set is made; the scan shift simulation checks every chain;
- the SRAM power, and so most of release 1.2's saving, rests on the views,
  which charge every clock edge; the saving outside the SRAMs (2.75 mW) does
  not;
- the bench cannot show that the core reset term of two fragment-control
  gates is needed (four-state simulation clocks the flops to their reset
  through an unknown enable);
- one mutant of the sign-off mutation check survives (the result port's
  output clock-gate enable held high); the project's own proofs
  (`make result-gate`) show that it changes no output;
- the hand-off Liberty views leave out the block's exceptions on `rst_n` and
  `hresetn`, and their clock-to-output arcs carry no derate, so the chip's
  constraints must restate them (Odiham-CPT integration guide);
- SRAM timing, power and IR drop rest on typical-only abstract views;
- the status snapshot interval and the first snapshot after an arm are
  bounded in the interface but cannot be seen at the ports, so the bench
  does not check them.

## Releases

Releases are named by commit. No release tag is kept in the repository.

| Release | Commit | Layout | Sign-off |
|---|---|---|---|
| 1.0 | 9f385dd | run 10 | release run 11, rebuild run 12 |
| 1.1 | 662d4e6 | run 13, release 1.0's layout with ECO 1 | release run 14, rebuilds runs 15 and 18 |
| 1.2 | cca92b7 | run 20, a new layout with release 1.1's outline and pins | release run 21, rebuild run 22; rebuilt byte for byte from main in run 23, signed off alone from main in runs 26 and 28 |
| 1.3 | f3a2f34 | run 23, release 1.2's layout with ECO 2 in metal | release run 24, rebuild run 25 |

Main builds releases 1.2 and 1.3. Release 1.2's RTL, testbench and scripts
stay as they were signed off, and ECO 2 stands in `eco/` as patches to a copy
and a map of spare cells. `make signoff` builds release 1.2's layout, applies
the ECO (`make eco2`), signs off the ECO's layout with
`signoff/cpt_eco2.toml` and runs every project check on it, and `make
signoff-1.2` signs off release 1.2 alone with `signoff/cpt.toml`. Make
`build/` a link to a folder with room, and run either with
`SIGNOFF_JOBS=8`.

Release 1.3's release run (`signoff run signoff/cpt_eco2.toml --release` on
f3a2f34, run 24) gave `SIGNOFF PASS` under the release bars (31 passed, the
lock and the record among them), and `make signoff` from a fresh clone of
f3a2f34 (run 25) gave `SIGNOFF PASS` with every project check passing, its
ECO's final DEF and netlist and its hand-off LEF, netlist and Liberty views
equal to run 23's byte for byte.
`make signoff-1.2` on main signed off release 1.2 alone: from a fresh clone
of 2dd6fe8 (run 26) and in the working tree with the lock compared (run 28),
each `SIGNOFF PASS` with every project check passing and every recorded figure
equal to run 20's.

Release 1.2's release run (`signoff run signoff/cpt.toml --release`, run 21)
gave `SIGNOFF PASS` under the release bars, and `make signoff` from a fresh
clone of its commit (run 22) gave `SIGNOFF PASS` with every project check
passing and the final DEF and netlist equal to run 20's byte for byte.

Release 1.1's release run (`signoff run signoff/cpt_eco1.toml --release`,
run 14) gave `SIGNOFF PASS` under the release bars, and a rebuild of
everything from a fresh clone of its commit (`make signoff`, run 15) gave
`SIGNOFF PASS` with every project check passing. The Odiham-CPT release
notes list each release's changes, deliverables and known limits.

To rebuild and sign off release 1.1 from main, run
`make release-1.1 SIGNOFF_JOBS=8`. It exports commit 662d4e6 into
`build/release-1.1/` and runs that commit's own `make signoff` there, which
builds release 1.0's layout, applies ECO 1, signs off the ECO's layout and
writes its hand-off views into `build/release-1.1/build/cpt_eco1/views/`.
`make release-1.1-views` builds only those views in the same export, and
`make release-1.1-tables` writes from them the tables of release 1.1's
outline, pins, pin order and port arcs in `tests/cases/release_1_1_views/`,
which the views checks and the floorplan read. `make release-1.2-tables`
writes the same tables of release 1.2's views, as this tree builds them, into
the build folder. The power checks run main in lockstep with release 1.1's RTL
with release 1.3's FULL interrupt applied, taken from `tests/cases/release_1_1`
and compared with commits 662d4e6 and f3a2f34 where the clone holds them; a
shallow clone uses it unchecked and says so. The export has no
`../shared` beside it, so its lock check is not applicable there. The flow
runs at 4 threads (`THREADS`), at which its stages repeat exactly.

## Using the repository

You need the installed EDA tools of the team's machine (the Tools notes in
`tools/` name the synthesis tool, the router, the simulator and the
equivalence checker, their versions and which step each runs), Verilator,
OpenROAD, KLayout, SymbiYosys, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off. Only `SIGNOFF PASS` is signed off. Make `build/` a link to a
folder with room for about 20 GB, or let the Makefile create it.

| Command | What it does |
|---|---|
| `make ci` | the test command (what CI runs), described below |
| `make gds` | synthesis to GDS, one script per stage in `flow/` with a checkpoint after each, the spare cells after the clock tree and the Vt recovery last |
| `make signoff` | everything from a clean checkout: release 1.2's layout, ECO 2 on it, the whole sign-off run of `signoff/cpt_eco2.toml` and every project check on the ECO's layout; `SIGNOFF_ARGS=--release` or `--record`, `SIGNOFF_JOBS=N` |
| `make signoff-1.2` | the same for release 1.2 alone, with `signoff/cpt.toml` |
| `make eco2-src`, `make eco2-synth`, `make eco2` | the patched copy of the RTL and testbench, its synthesis, and the ECO on release 1.2's final layout: the spare map checked, the spares bound and wired, the changed nets routed in M1 to M5, the final database in `build/cpt_eco2/final/` |
| `make eco2-picture` | the two pictures above, of the ECO's layout |
| `make drc-draws`, `make drc-coverage` | seeded DRC draws of the ECO's layout, `signoff run --only drc --seed N` each in its own folder (`DRC_SEEDS`, `DRC_JOBS`; run several with `make -j`), and the map of the windows that the default and the seeded draws checked, with the windows holding changed wires or standard-cell rows that stay undrawn |
| `make release-1.1` | release 1.1 rebuilt and signed off from its commit in `build/release-1.1/` |
| `make release-1.1-views`, `make release-1.1-tables` | release 1.1's hand-off views alone, built from its commit, and the tables of them that the views checks compare with |
| `make release-1.2-tables` | the same tables of release 1.2's views, for comparing the ECO's views (`VIEWS_REFERENCE`) |
| `make views`, `make views-check` | hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin order, clone record), and the check that they load together, agree, and keep release 1.1's outline, pins and pin order (`BUILD=build/cpt_eco2` for the ECO's) |
| `make liberty-diff` | the views' port arcs against release 1.1's, per corner, or another release's tables (`VIEWS_REFERENCE`) |
| `make power-table` | the power tables of the last whole sign-off run: by part, SRAM port, unit, clock gate, tree level and Vt |
| `make check`, `make scan-sim`, `make xcheck`, `make xcheck-netlist` | the project checks of a stage (`CHECK_STAGE`), the scan shift simulation and the four-state reset checks |
| `make bench-sim`, `make bench-lanes` | the testbench in the four-state simulator, and at 24, 40 and 56 lanes with cases the model made for each |
| `make power-check` | every testbench run with the SRAM clock gates checked at each edge and the block run in lockstep with release 1.1 |
| `make model-check` | the model's self-check, and the test cases and the amplitude table written again and compared |
| `make result-gate` | the proofs that the result port's output gate is open at every load of its register |
| `make picture` | the two pictures of a layout; `PICTURE_MARK` and `PICTURE_MARK2` ring the cells whose names match a pattern, the spare cells and release 1.2's new clock gates unless given |

The documents are the Odiham-CPT specification, the Odiham-CPT interface, the
Odiham-CPT integration guide, the design review and the Odiham-CPT release
notes, in `doc/`. The testbench, the reference model, the hand-off views
check and the tool layer each have notes beside them, and the runs folder
holds the record of each run that decided something.

## Continuous integration

CI runs `.ci/run`, which installs the Debian packages that the build needs
beside the installed tools where they are missing, and then runs `make ci`. The
steps run in this order, and the first failure ends the run. The ECO's layout
needs release 1.2's routed layout, so CI checks the patched copy's function
and leaves the layout to `make signoff`. `.ci/run` with an empty `HOME` passed
from a fresh clone of commit 33cf946 in 1,186 s, and from a depth-1 clone of
commit ae27a45 in 971 s, where the power checks use release 1.1's RTL copies
unchecked against its commit and say so.

| Step | What it holds |
|---|---|
| `make model-check` | the model's self-check, then `tests/cases` and the amplitude table in `rtl/cpt_derotator.sv`, written again by their generators from a copy of `model/` and compared byte for byte |
| sign-off groups | lock, design, bench, coverage and mutants of `signoff/cpt.toml` |
| flow to `stitch` | synthesis, floorplan, grid, scan swap, global placement, cloning and stitching, with the router in strict mode |
| `make equiv` | the placed netlist against the RTL |
| `make early` | constraints and taps of the placed design |
| `make check` at `stitch` | the project's checks of the stitched design (below) |
| `make xcheck bench-sim result-gate bench-lanes power-check` | the four-state reset check, the bench in the four-state simulator, the result-gate proofs, the bench at 24, 40 and 56 lanes, and the power checks (SRAM clock edges, lockstep with release 1.1) |
| `make eco2-src` | ECO 2's patches applied to a copy of the RTL and the testbench |
| ECO sign-off groups | lock, design, bench, coverage and mutants of `signoff/cpt_eco2.toml`, on the patched copy |
| ECO simulations | the four-state reset check, the patched bench in the four-state simulator and at 24, 40 and 56 lanes, on the patched copy |

CI checks the stitch stage because it is the first stage that has the cloned
registers and the scan chains. There the checks hold the floorplan, the pin
sides and layers, the routing layers that the database has (M2 to M7 for
signals and M4 to M7 for the clock, as `flow/settings.tcl` sets them, and
nothing above M7), the register fanout after cloning, the SLVT share, the
stream's register stages and the scan chains. The scan check wants 8 scan
inputs, 8 scan outputs and 8 chains in the settings, traces each chain from
its scan input to its scan output, and wants the chain lengths within one flop
of each other.

A check fails when it exits with an error, reports a failed item, has no
closing line or judges no item. An item that prints `SKIPPED` fails too,
unless `CHECK_SKIPS` names it. CI allows two skips, for items that cannot exist
at the stitch stage:

| Item | Check | Reason |
|---|---|---|
| clock tree | `clock_report.tcl` | the clock tree is built at `cts`, so skew and insertion delay are not known yet |
| signal wire layers | `floorplan.tcl` | no signal wire is drawn before global routing, so `routing_layers.tcl` holds the layer range instead |

`make check` allows these two at `stitch` and none at any other stage. You can
set `CHECK_SKIPS` (item names with commas between them) to check an earlier
stage by hand, and `make signoff` checks `final`, where no skip is allowed.
