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

The current release is 1.1: release 1.0's layout with one functional ECO, by
which a read of a record that the current train has not written ends with an
AHB ERROR (Odiham-CPT interface, record reads).

![Layout of cpt](runs/layout.png)
![Placed cells of cpt by unit](runs/units.png)

The first picture is the final layout of release 1.1 (run 13, 149.7 × 115.6
um) with every wire, the second its placed cells coloured by unit, with the 25
cells of the ECO ringed in black, both drawn by `make picture`. Samples enter on the west edge, `rx_i` and `rx_q` near the
north-west corner, and the derotator runs along the north edge from there.
The four symbol RAMs stand in a 2 × 2 cluster in the west half with the
symbol accumulator in the channel between their columns, and the correlator
lanes wrap round the cluster and fill the southern half. The register file,
the crossings and the AHB slave lie under the AHB pins in the north centre,
with the phase tracker and fragment control south of them. The CORDIC and
first-path detector take the east side round the tap RAM, and the result
port sits beside the record RAM, next to the stream and result pins on the
east edge.

## Targets and results

Figures are from run 13, the sign-off run of release 1.1 (commit 2ceda3b, the
ECO on release 1.0's layout of run 10), unless the row names another run. Run
13 gave `SIGNOFF PASS` for `signoff/cpt_eco1.toml`, and `make signoff` passed
every project check on the same layout. Its run record is in the runs folder,
and `runs/signoff.csv` holds its main figures. Slacks on paths through the
SRAMs, the power and the IR drop rest on the SRAMs' typical-only abstract
views and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 890 ps, setup at SS with 5% OCV and 27 ps uncertainty | +25.6 ps at SS (+174.0 ps at TT) | sign-off slack |
| Hold | 8 ps uncertainty, SS and FF | +9.6 ps at FF, +23.5 ps at SS | sign-off slack |
| Fabric and scan clocks | 2.5 ns; 5 ns in shift | met (+1,582 ps in shift at SS) | sign-off slack |
| Size | about 50,000 placed cells | 50,020 placed standard cells (release 1.0's 50,003, 25 added and 8 removed by the ECO), six SRAMs | sign-off placement, frozen |
| Lane count | 24 to 56, allowed set | 35 | runs 01, 03 |
| Stream latency | fixed, at most 8 cycles | 6, spread 0 | bench on the RTL and both netlists |
| Result latency | 2,400 cycles at 40 lanes | 2,641 cycles at 35 lanes, 2,311 scaled to 40 | bench |
| Outline | rectangle, 1.3:1, 54% at the start; die 17,130 to 17,480 um2 | 1.295:1, 53.9%; 17,298 um2, unchanged by the ECO | floorplan check, sign-off goals, frozen |
| Pin edges | samples W, stream and results E, AHB N, clocks S | as specified; mirrored copies keep pins on the tracks; LEF equal to release 1.0's | floorplan check, views check |
| Routing layers | M1 to M7 | M1 to M7 | sign-off routing, routing-layer check |
| SLVT share | at most 28% of cells | 14.3% (7,146 of 50,020) | SLVT check |
| Static IR drop | within 2% per rail | 0.56% (3.9 mV) on VDD | sign-off ir |
| Fanout after placement | at most 16 in feed, sequencer, control | 0 over 16 on the routed database | fanout check |
| Scan | 8 chains, full scan, clock gating | 8 chains of 1,205 or 1,206 flops, 29 clock gates, unchanged by the ECO | scan check, scan shift simulation |
| SRAM clocks | within 30 ps of the register mean (own bound) | +18.0 ps late, +6.0 ps early on sign-off RC; clock tree unchanged since run 10 (+26.5 ps on router RC) | clock report, frozen |
| DRC and LVS | no class of error beyond a stock block's | 0 markers beyond a stock block's in 32 draws; LVS clean | sign-off drc, lvs |
| Power | reported at the workload | 49.7 mW at TT, 40.0 mW of it in the SRAMs | sign-off power |
| ECO 1 | patched cones only; release 1.0's ports, pins, outline, clock tree and placement kept | 25 cells added, 8 removed, 0 resized or moved, 105 nets rerouted (86 predicted); proved equal to the patched netlist | sign-off frozen, goals, equiv |

## Acceptance

The routed database meets the fixed stream latency and the fanout limit:

- Stream latency: 6 cycles with a spread of 0, on the patched RTL (sign-off
  bench) and on the netlist written from the ECO's final routed DEF,
  scan-stitched with `scan_en` and `test_mode` at 0, which the sign-off run's
  gate simulation ran from three random starts and from all ones (run 13).
- Fanout: no register in the feed, the code sequencer or the fragment control
  drives more than 16 loads, after cloning and on the routed database (4,629
  registers checked, run 13); 68 registers were cloned (the clone record, run
  10; the ECO cloned none).

## Status

The current release is 1.1 (commit 662d4e6): run 13 gave `SIGNOFF PASS` (30
checks passed, the others not applicable), and `make signoff` in that commit
passed every project check on the same layout. Main is being developed
towards release 1.2, a power recovery on a new layout of the same function,
outline and pins. ECO 1 is folded into `rtl/` and `tb/`, so main's RTL and
testbench are release 1.1's, and open items are listed in `tb/pending`.

Closed in release 1.1:

- every check of the sign-off command on the ECO's layout, both modes, slow,
  typical and fast corners, with extracted parasitics and 5% OCV, the frozen
  check against release 1.0's final DEF, the ECO's size goals and the outline
  goal;
- the record read rule: stated in the interface with the outcome of every
  meeting with a snapshot, an arm, a tracker write and either reset, reviewed
  before the RTL (eight findings, each in the design review), and checked at
  the ports by the bench, including a core reset swept every 0.25 ns across a
  record read (170 trials) in which only the two stated outcomes are accepted;
- the release 1.0 items: the SRAM clock offset bound, the overrun hold, exact
  checks of every count, record and flag against the model, reset sweeps,
  benches at 24, 40 and 56 lanes, the sustained throughput at the minimum
  spacing (0.6808 samples a cycle), and the hand-off views loaded as three
  copies with Liberty arcs within 0.8 ps of flat timing.

Open: release 1.2. Known limits of release 1.1, written down in the
Odiham-CPT release notes and the run records:

- the DRC deck checks a fifth of the die's windows in a sign-off run; 32
  draws on the ECO's layout checked 165 of its 180 windows with no marker
  beyond a stock block's, and 3 windows over standard cells and 12 over the
  tap and record RAMs were not drawn (run 13);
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
| 1.1 | 662d4e6 | run 13, release 1.0's layout with ECO 1 | release run 14, rebuild run 15 |

Release 1.1's release run (`signoff run signoff/cpt_eco1.toml --release`,
run 14) gave `SIGNOFF PASS` under the release bars, and a rebuild of
everything from a fresh clone of its commit (`make signoff`, run 15) gave
`SIGNOFF PASS` with every project check passing, release 1.0's final DEF
equal to run 10's and the ECO's final DEF and netlist equal to run 13's,
byte for byte. In release 1.1's commit, `make signoff-1.0` signs off release
1.0 alone (run 16). The Odiham-CPT release notes list each release's
changes, deliverables and known limits.

Main no longer builds release 1.1: ECO 1 is folded into `rtl/` and `tb/`,
and the ECO's patches, stage and configuration stay in release 1.1's
commit. To rebuild and sign off release 1.1 from main, run
`make release-1.1 SIGNOFF_JOBS=8`. It exports commit 662d4e6 into
`build/release-1.1/` and runs that commit's own `make signoff` there, which
builds release 1.0's layout, applies the ECO, signs off the ECO's layout and
writes its hand-off views into `build/release-1.1/build/cpt_eco1/views/`.
The export has no `../shared` beside it, so its lock check is not
applicable there. The flow runs at 4 threads (`THREADS`), at which its
stages repeat exactly.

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
| `make gds` | synthesis to GDS, one script per stage in `flow/` with a checkpoint after each |
| `make signoff` | everything from a clean checkout: the layout, the whole sign-off run of `signoff/cpt.toml` and every project check on the same layout; `SIGNOFF_ARGS=--release` or `--record`, `SIGNOFF_JOBS=N` |
| `make release-1.1` | release 1.1 rebuilt and signed off from its commit in `build/release-1.1/` |
| `make views`, `make views-check` | hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin order, clone record), and the check that they load together and agree |
| `make check`, `make scan-sim`, `make xcheck`, `make xcheck-netlist` | the project checks of a stage (`CHECK_STAGE`), the scan shift simulation and the four-state reset checks |
| `make bench-sim`, `make bench-lanes` | the testbench in the four-state simulator, and at 24, 40 and 56 lanes with cases the model made for each |
| `make power-check` | every testbench run with the SRAM clock gates checked at each edge and the block run in lockstep with release 1.1 |
| `make model-check` | the model's self-check, and the test cases and the amplitude table written again and compared |
| `make result-gate` | the proofs that the result port's output gate is open at every load of its register |
| `make picture` | the two pictures above; `PICTURE_MARK` rings the cells whose names match a pattern |

The documents are the Odiham-CPT specification, the Odiham-CPT interface, the
Odiham-CPT integration guide, the design review and the Odiham-CPT release
notes, in `doc/`. The testbench, the reference model, the hand-off views
check and the tool layer each have notes beside them, and the runs folder
holds the record of each run that decided something.

## Continuous integration

CI runs `.ci/run`, which installs the Debian packages that the build needs
beside the installed tools where they are missing, and then runs `make ci`. The
steps run in this order, and the first failure ends the run.

| Step | What it holds |
|---|---|
| `make model-check` | the model's self-check, then `tests/cases` and the amplitude table in `rtl/cpt_derotator.sv`, written again by their generators from a copy of `model/` and compared byte for byte |
| sign-off groups | lock, design, bench, coverage and mutants of `signoff/cpt.toml` |
| flow to `stitch` | synthesis, floorplan, grid, scan swap, global placement, cloning and stitching, with the router in strict mode |
| `make equiv` | the placed netlist against the RTL |
| `make early` | constraints and taps of the placed design |
| `make check` at `stitch` | the project's checks of the stitched design (below) |
| `make xcheck bench-sim result-gate bench-lanes` | the four-state reset check, the bench in the four-state simulator, the result-gate proofs and the bench at 24, 40 and 56 lanes |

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
