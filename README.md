# Odiham-CPT

`cpt` is the carrier-phase ranging receiver of an IEEE 802.15.4ab handset UWB
chip, a hard macro in ASAP7 placed once per receive antenna. Each copy
derotates one front end's samples, accumulates each ranging fragment's code
symbols in SRAM, correlates them over 160 taps with 35 lag lanes, finds the
first path, measures its carrier phase and predicts the next fragment's phase
and frequency, so that the phase stays continuous over a train of fragments.
Settings and records are reached over an AHB-Lite slave at 400 MHz.

One macro is meant to serve two chips with the same function: the core clock
runs at 890 ps (1.1232 GHz) in the first and at 801 ps (1.248 GHz) in the
second. Main's RTL is release 1.3's function. Release 1.4, a new layout closed
at 801 ps within release 1.1's outline and pins and signed off at both
grades, is being built and has no figures yet.

![Layout of cpt](runs/layout.png)

The picture is release 1.3's layout (run 23), the current release.

## Targets and results

The targets are those of the Odiham-CPT specification, or the project's own
where a cell says so.

| Target | Specification | 890 ps, release 1.3 | 801 ps |
|---|---|---|---|
| Core clock, setup | at SS, 5% OCV, 27 ps uncertainty | +17.2 ps at SS | not laid out yet |
| Hold | 8 ps uncertainty, SS and FF | +10.1 ps at FF | not laid out yet |
| Fabric clock, shift | 2.5 ns; 5 ns in shift | met; +1,559 ps in shift | not laid out yet |
| Port budgets | outside: `rx` 320, `str` 400, `res` 445, `ahb` 1,250 ps | met | not laid out yet |
| Stream latency | fixed, at most 8 cycles | 6, spread 0, RTL and final netlist | 6, spread 0, RTL |
| Result latency | 2,400 cycles at 40 lanes | 2,641 at 35 lanes (`long`), 2,311 scaled to 40 | 2,641 (`long`); 2,625 in `four_in_five` |
| Throughput | sustained at the minimum spacing | 0.6808 samples a cycle, no overrun | not measured; `four_in_five` passes |
| Power | at most 22.0 mW (own goal) | 19.35 mW at TT | not laid out yet |
| SLVT share | at most 28% of cells | 4.6% | not laid out yet |
| Static IR drop | within 2% per rail | 0.17% | not laid out yet |
| Fanout | at most 16 in feed, sequencer, control | 0 over 16; 104 registers cloned | not laid out yet |
| Scan | 8 chains, full scan | 8 chains of 1,211 or 1,212 flops | not laid out yet |
| Routing layers | M1 to M7 | M1 to M7 | not laid out yet |
| Outline and pins | release 1.1's, 149.688 × 115.560 um | equal (views check, 38 of 38 items) | not laid out yet |
| DRC and LVS | no error beyond a stock block's | 0 markers in 48 draws (run 27); LVS clean | not laid out yet |

Release 1.3's other figures are in the Odiham-CPT release notes.

## Status

The 890 ps figures are release 1.3's, from its sign-off run 23 (`make
signoff SIGNOFF_ARGS=--record` on commit cd35e71) unless a cell names another
run; its release run 24 on f3a2f34 gave the same. The 801 ps figures come from
the sign-off bench check on main at d5a78dc.

Closed on main: release 1.3's function in `rtl/` and `tb/`, its bench at
both grades with nothing in `tb/pending`, and releases 1.2 and 1.3 rebuilt
byte for byte from a fresh clone of main (runs 29 and 30). The Odiham-CPT
release notes give the details. Open: release 1.4's layout and timing at
801 ps. The locked limits stay at 890 ps. Known limits:

- the DRC deck checks a fifth of the windows; two with cell rows were never drawn (run 27);
- the bench's crossing bounds count edges with zero setup, as RTL simulation does; at 801 ps the status legs keep 97 ps to an `hclk` edge, which the next layout must respect;
- the arm race was tried with an extra flop on the command request only, and no run writes `ARM` behind an abort in the 128th fragment;
- the power check builds its reference by patching release 1.1's RTL itself;
- no ATPG pattern set is made;
- SRAM timing, power and IR drop rest on typical-only views;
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
- `make signoff`: release 1.3 rebuilt and signed off from its commit (`SIGNOFF_ARGS=--release` or `--record`);
- `make release-1.1`, `release-1.2`, `release-1.3`: a release rebuilt from its commit;
- `make gds`: synthesis, the router's stages and the GDS of main's RTL;
- `make signoff-run BUILD=... SIGNOFF_CONFIG=...`: a layout built from this tree signed off with every project check;
- `make bench-sim`: the testbench at both grades in the simulator;
- `signoff run signoff/cpt.toml --only lock,design,bench`: the sign-off bench on main's RTL.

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
| 1.4 | in progress |
