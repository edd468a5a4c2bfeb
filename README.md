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

Main's RTL is release 1.3's function, and no layout has been made from this
tree yet: release 1.3 is built and signed off from its own commit, and the
testbench checks the function at both core clock grades, 890 ps and the 801
ps (1.248 GHz) of the next grade, for a second handset chip.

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
drawn by `make picture-1.3` from run 30's export of release 1.3, whose layout
equals run 23's. Samples enter on the west edge, `rx_i` and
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

The figures below are release 1.3's, from run 23, its sign-off run (`make
signoff SIGNOFF_ARGS=--record` on commit cd35e71), unless the row names
another run. They describe release 1.3's layout, not main's RTL, which has no
layout yet. Run 23 gave `SIGNOFF PASS` for release 1.3's `signoff/cpt_eco2.toml`, and every
project check passed on the same layout. The release run on the release
commit f3a2f34 (run 24) gave `SIGNOFF PASS` under the release bars with the
same figures, and the rebuilds of runs 25 (a fresh clone of f3a2f34, whose
final DEF and netlist equal run 23's byte for byte), 27 (main at 2dd6fe8) and
30 (release 1.3 exported from main at 5f25df0) gave the same figures again.
The run records are in the runs folder, and `runs/signoff.csv` holds run
23's main figures beside release 1.2's (run 20).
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
| Result latency | 2,400 cycles at 40 lanes | 2,641 cycles at 35 lanes, the worst of the bench's twelve runs (`test=long`), 2,311 scaled to 40, the figure that the goal checks; 2,625 in the workload run | sign-off bench, goals |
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

Main's RTL is release 1.3's function: ECO 2's change is folded into `rtl/`
and its bench changes into `tb/`, and no layout has been made from this tree
yet, so every layout figure above is release 1.3's, from its own commit.
`make signoff` signs off release 1.3 by exporting that commit (`make
release-1.3`). The testbench is ready for the 1.248 GHz grade: every run
plays its test at 890 ps and again at 801 ps, and every figure that counts
cycles of one clock for an event in the other is a bound of the two periods
(Odiham-CPT interface, clock crossings). Timing at 801 ps is not closed, and
the locked limits stay at 890 ps. Nothing is listed in `tb/pending`.

Closed on main:

- release 1.3's function in `rtl/` and `tb/`, with the eight faults of the
  record compare and the `FULL` logic planted in `rtl/` by
  `signoff/cpt.toml`, each failing the bench;
- releases 1.2 and 1.3 rebuilt and signed off from a fresh clone of main by
  exporting their commits (`make release-1.2`, run 29, and `make
  release-1.3`, run 30): `SIGNOFF PASS` with every project check passing,
  their final databases and views equal to the earlier builds byte for byte;
- the bench at both clock grades: record-read wait states, the snapshot
  interval, the first snapshot after an arm and reset release are bounds of
  the two periods in the interface and in the bench, whose notes list each
  old and new form; the model's case `four_in_five`, with samples valid in 4
  of 5 cycles, plays in the workload run at 801 ps with the stream, the
  records and the result port checked; the four-state bench and reset check
  run at both grades;
- a review of the bounds at both grades, from the interface, the
  specification and the testbench's notes, raised ten cases (one high,
  three medium, six low; rows G1 to G10 of the design review): the bench
  now times the status snapshots, the first snapshot after an arm and after
  a fabric reset, and `STATUS.CORE_RESET` in every cycle, its landing trials
  and arm race aim at a predicted snapshot so that they reach their case at
  any period from 0.75 to 1.0 ns, and the interface states the one cycle in
  which `CORE_RESET` shows with the last snapshot's fields;
- the three untested cases of `FULL`: an abort and a fabric reset in the
  128th fragment, a core reset swept across the 128th record write, and a
  clear of `FULL` in a full core, each failing on a planted fault of the
  `FULL` logic (testbench notes, FULL at the 128th record);
- the power check's lockstep now runs main's RTL against release 1.1's with
  release 1.3's `FULL` change applied;
- the review findings on release 1.3's records: the unit picture's legend is
  drawn whole, the result latency row gives the worst run's figure, and the
  run records no longer name the folder of locked files.

Open: nothing in `tb/pending`. Known limits, written down in the
Odiham-CPT release notes, the testbench notes and the run records:

- the DRC deck checks a fifth of the die's windows in a sign-off run; 48
  draws on release 1.3's layout (run 27) checked 165 of the 180 windows, all
  21 that hold changed wires and 164 of the 166 that hold standard-cell rows,
  with no marker beyond a stock block's. Two windows with rows were not
  drawn, as on release 1.2's layout: column 7, row 0 on the south edge, and
  column 2, row 3, which lies over `u_sym_ram2` but for 10.7 um2 of rows;
  neither holds a changed wire;
- the bench's bounds follow the interface's zero-setup edge count, which
  holds in RTL simulation; at 801 ps the status legs keep 97 ps of margin to
  an `hclk` edge (Odiham-CPT interface, clock crossings), which the next
  layout must respect;
- the arm race was tried with one more synchronizer flop on the command
  request, not on the command acknowledge;
- no bench run writes `ARM` behind an abort in the 128th fragment before its
  record lands, which lets `FULL` follow the `ARM`;
- the power check's reference is release 1.1's RTL with release 1.3's patch
  applied by the check itself, so both releases' changes rest on the
  check's own patching (tests/power notes);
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
- SRAM timing, power and IR drop rest on typical-only abstract views.

## Releases

Releases are named by commit. No release tag is kept in the repository.

| Release | Commit | Layout | Sign-off |
|---|---|---|---|
| 1.0 | 9f385dd | run 10 | release run 11, rebuild run 12 |
| 1.1 | 662d4e6 | run 13, release 1.0's layout with ECO 1 | release run 14, rebuilds runs 15 and 18 |
| 1.2 | cca92b7 | run 20, a new layout with release 1.1's outline and pins | release run 21, rebuild run 22; from main in runs 26, 28 and 29 |
| 1.3 | f3a2f34 | run 23, release 1.2's layout with ECO 2 in metal | release run 24, rebuild run 25; from main in runs 27 and 30 |

Each release is rebuilt and signed off from main by exporting its commit
into its own folder under `build/` with `git archive` and running that
commit's own `make signoff` there: `make release-1.1`, `make release-1.2`
and `make release-1.3` (`SIGNOFF_JOBS=8`, `SIGNOFF_ARGS`). The export never
reads main's files. A clone or an export has no locked copies beside it, so
the sign-off's lock check has nothing to compare there; each release run
compared it. The targets need the release commits in the clone, so a
shallow clone must fetch the whole history first.

From a fresh clone of main at 5f25df0, `make release-1.2` (run 29) and `make
release-1.3` (run 30) both gave `SIGNOFF PASS` with every project check
passing. Release 1.2's final DEF and netlist and its hand-off views, and
release 1.3's ECO's final DEF and netlist and its hand-off views, came out
byte for byte those of the working tree's builds (runs 27 and 28), with every
figure equal to runs 20 and 23.

Release 1.3's release run (`signoff run signoff/cpt_eco2.toml --release` on
f3a2f34, run 24) gave `SIGNOFF PASS` under the release bars (31 passed, the
lock and the record among them), and `make signoff` from a fresh clone of
f3a2f34 (run 25) gave `SIGNOFF PASS` with every project check passing.
Release 1.2's release run (`signoff run signoff/cpt.toml --release`, run 21)
gave `SIGNOFF PASS` under the release bars, as did release 1.1's (`signoff
run signoff/cpt_eco1.toml --release`, run 14). The Odiham-CPT release notes
list each release's changes, deliverables and known limits.

`make release-1.1-views` builds only release 1.1's hand-off views in its
export, and `make release-1.1-tables` writes from them the tables of release
1.1's outline, pins, pin order and port arcs in
`tests/cases/release_1_1_views/`, which the views checks and the floorplan
read. `make release-1.2-tables` writes the same tables of release 1.2's
views, as `make release-1.2` left them, into the build folder. The power
checks take their reference RTL from `tests/cases/release_1_1` and compare it
with the two commits it comes from where the clone holds them; a shallow
clone uses it unchecked and says so. The flow runs at 4 threads (`THREADS`),
at which its stages repeat exactly.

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
| `make signoff` | release 1.3 rebuilt and signed off from its commit (`make release-1.3`), since main's RTL has no layout yet; `SIGNOFF_ARGS=--release` or `--record`, `SIGNOFF_JOBS=N` |
| `make release-1.1`, `make release-1.2`, `make release-1.3` | a release rebuilt and signed off from its commit in `build/release-X/`, by that commit's own `make signoff` |
| `make picture-1.3` | the two pictures above, of release 1.3's layout in its export |
| `make drc-draws`, `make drc-coverage` | seeded DRC draws of release 1.3's layout in its export, `signoff run --only drc --seed N` each in its own folder (`DRC_SEEDS`, `DRC_JOBS`; run several with `make -j`), and the map of the windows that the default and the seeded draws checked, with the windows holding changed wires or standard-cell rows that stay undrawn |
| `make release-1.1-views`, `make release-1.1-tables` | release 1.1's hand-off views alone, built from its commit, and the tables of them that the views checks compare with |
| `make release-1.2-tables` | the same tables of release 1.2's views, from `make release-1.2`, for comparing other views (`VIEWS_REFERENCE`) |
| `make gds` | synthesis to GDS of main's RTL, one script per stage in `flow/` with a checkpoint after each, the spare cells after the clock tree and the Vt recovery last; CI runs it to `stitch` |
| `make signoff-run` | the whole sign-off run of `SIGNOFF_CONFIG` and every project check on a layout built in `BUILD`, for the next layout from this tree |
| `make views`, `make views-check` | hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin order, clone record) of a layout built in `BUILD`, and the check that they load together, agree, and keep release 1.1's outline, pins and pin order |
| `make liberty-diff` | the views' port arcs against release 1.1's, per corner, or another release's tables (`VIEWS_REFERENCE`) |
| `make power-table` | the power tables of the last whole sign-off run: by part, SRAM port, unit, clock gate, tree level and Vt |
| `make check`, `make scan-sim`, `make xcheck`, `make xcheck-netlist` | the project checks of a stage (`CHECK_STAGE`), the scan shift simulation and the four-state reset checks at both clock grades |
| `make bench-sim`, `make bench-lanes` | the testbench in the four-state simulator at both grades, and at 24, 40 and 56 lanes with cases the model made for each |
| `make power-check` | every testbench run with the SRAM clock gates checked at each edge and the block run in lockstep with release 1.1's RTL with the `FULL` change |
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
steps run in this order, and the first failure ends the run. No layout is
made from main's RTL yet, so CI runs the flow to `stitch` and leaves the
releases' layouts to `make release-1.2` and `make release-1.3`.
`.ci/run` with an empty `HOME` passed from a fresh clone of commit c7b00be
in 594 s (later commits change only documents), and from a depth-1 clone of
the earlier commit 165cdfd in 890 s, where the power checks use their
reference RTL unchecked against its two commits and say so.

| Step | What it holds |
|---|---|
| `make model-check` | the model's self-check, then `tests/cases` and the amplitude table in `rtl/cpt_derotator.sv`, written again by their generators from a copy of `model/` and compared byte for byte |
| sign-off groups | lock, design, bench, coverage and mutants of `signoff/cpt.toml` on main's RTL, every bench run at 890 and 801 ps |
| flow to `stitch` | synthesis, floorplan, grid, scan swap, global placement, cloning and stitching at 890 ps, with the router in strict mode |
| `make equiv` | the placed netlist against the RTL |
| `make early` | constraints and taps of the placed design |
| `make check` at `stitch` | the project's checks of the stitched design (below) |
| `make xcheck bench-sim result-gate bench-lanes power-check` | the four-state reset check and the bench in the four-state simulator at both grades, the result-gate proofs, the bench at 24, 40 and 56 lanes, and the power checks (SRAM clock edges, lockstep with release 1.1's RTL with the `FULL` change) |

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
