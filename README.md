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

![Layout of cpt](runs/layout.png)

The picture is the final layout of run 05 (150.1 × 115.3 um), drawn by
`make picture`.

## Targets and results

Figures are from run 05, the sign-off run on the layout of commit 925cf9c
(`runs/r05_signoff_pass.rst`, main figures in `runs/signoff.csv`), unless the
row names another run. Slacks on paths through the SRAMs, the power and the IR
drop rest on the SRAMs' typical-only abstract views and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 890 ps, setup at SS with 5% OCV and 27 ps uncertainty | +33.3 ps at SS (+153 ps at TT) | sign-off slack |
| Hold | 8 ps uncertainty, SS and FF | +9.2 ps at FF, +20.3 ps at SS | sign-off slack |
| Fabric and scan clocks | 2.5 ns; 5 ns in shift | met | sign-off slack |
| Size | about 50,000 placed cells | 50,518 placed cells (42,275 synthesized) | sign-off placement |
| Lane count | 24 to 56, allowed set | 35 | runs 01, 03 |
| Stream latency | fixed, at most 8 cycles | 6, spread 0 | bench, RTL and netlists |
| Result latency | 2,400 cycles at 40 lanes | 2,641 cycles at 35 lanes, 2,311 scaled to 40 | bench |
| Outline | rectangle, 1.3:1, 54% at the start | 1.3:1, 54.0% | floorplan check |
| Pin edges | samples W, stream and results E, AHB N, clocks S | as specified | floorplan check |
| Routing layers | M1 to M7 | M1 to M7 | sign-off routing |
| SLVT share | at most 28% of cells | 13.6% | SLVT check |
| Static IR drop | within 2% per rail | 0.56% (3.9 mV) | sign-off ir |
| Fanout after placement | at most 16 in feed, sequencer, control | 0 over 16 | fanout check |
| Scan | 8 chains, full scan, clock gating | 8 chains of 1,202 or 1,203 flops, 29 clock gates | scan check, scan shift simulation |
| DRC and LVS | no class of error beyond a stock block's | 0 markers beyond a stock block's; LVS clean | sign-off drc, lvs |

## Status

The design is signed off: run 05 gave `SIGNOFF PASS` at its only level
(29 checks passed, 5 not applicable), and the project's own checks passed but
one. The RTL is frozen at commit 925cf9c; a later RTL change needs a reason
from a report, a review or a failing test.

Closed:

- every check of the sign-off command, both modes, slow, typical and fast
  corners, with extracted parasitics and 5% OCV;
- stream latency 6 cycles at every setting, on the RTL and on the final
  netlist (the bench under gate simulation);
- fanout limit after placement, SLVT share, floorplan, pin edges, routing
  layers, scan chains and the scan shift simulation, the four-state reset
  check;
- coverage 100% of lines and branches; mutants 29 of 30 and 20 of 20 in
  control logic; every bench run passes in Verilator and in the four-state
  simulator (`make bench-sim`).

Open, listed in `signoff/pending`:

- the project's own bound of 30 ps between an SRAM clock pin and the register
  mean is missed by 1.3 ps at two symbol RAMs (run 05); a faster SRAM clock
  buffer met it but left a router violation, and was not kept (run 06).

Known limits, written down in the records:

- the DRC deck checks 39 of the die's 192 windows in each sign-off run;
- one mutant survives, a clock-gate enable of the result port stuck high,
  which no test at the ports can see (`tb/README.rst`);
- the hand-off Liberty views leave out the block's exceptions on `rst_n`,
  `hresetn` and the crossings, so the chip's constraints must restate them
  (`doc/integration.rst`).

## Using the repository

You need the installed EDA tools of the team's machine (see `tools/README.rst`
for the synthesis tool, the router, the simulator and the equivalence checker,
their versions and which step each runs), Verilator, OpenROAD, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off
command `signoff`, which is the project's sign-off. Only `SIGNOFF PASS` is
signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command (what CI runs), described below |
| `make gds` | synthesis to GDS, one script per stage in `flow/` with a checkpoint after each |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run and the project's own checks |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin order, clone record |
| `make check`, `make scan-sim`, `make xcheck`, `make bench-sim` | the project's own checks, and the testbench in the four-state simulator |
| `make model-check` | the model's self-check, and the test cases and the amplitude table written again and compared |
| `make bench-lanes` | the testbench at 24, 40 and 56 lanes, each with a case that the model made for that lane count |
| `make picture` | the layout picture above |

Documents are in `doc/`: the specification, the interface, the integration
notes and the design review. `runs/` holds the record of each run that decided
something.

## Continuous integration

CI runs `.ci/run`, which installs the Debian packages that the build needs
beside the installed tools where they are missing, and then runs `make ci`. The
steps run in this order, and the first failure ends the run.

| Step | What it holds |
|---|---|
| `make model-check` | the model's self-check, then `tests/cases` and the amplitude table in `rtl/cpt_derotator.sv`, written again by their generators from a copy of `model/` and compared byte for byte |
| sign-off groups | lock, design, bench, coverage and mutants |
| flow to `stitch` | synthesis, floorplan, grid, scan swap, global placement, cloning and stitching, with the router in strict mode |
| `make equiv` | the placed netlist against the RTL |
| `make early` | constraints and taps of the placed design |
| `make check` at `stitch` | the project's checks of the stitched design (below) |
| `make xcheck bench-sim` | the four-state reset check, and the bench in the four-state simulator |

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
