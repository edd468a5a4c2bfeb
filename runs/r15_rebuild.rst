Run 15: release 1.1 rebuilt from a fresh clone
==============================================

Commit 662d4e6, the release commit of 1.1, was cloned into an empty folder,
with ``build/`` linked to an empty folder, and ``make signoff SIGNOFF_JOBS=8``
ran everything: release 1.0's flow from synthesis to GDS, the copy of the RTL
and testbench with the ECO's patches, the synthesis of the copy, the cone
comparison, the ECO stage, the whole sign-off run of
``signoff/cpt_eco1.toml`` and every project check on the ECO's layout. It took
30 minutes on 15 cores, beside the release run and CI, and ended::

    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       3 of 3 items passed, 95 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS cpt_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    signoff: the sign-off run and every own check passed

Release 1.0's final DEF came out byte for byte the one of run 10, and the
ECO's final DEF and netlist byte for byte those of run 13. Of the 116
figures in the sign-off report, all but the bench's simulation time came out
equal to run 13's.

Comparison with the README
--------------------------

==========================  ===========================  ===========================
Target in the README        README (run 13)              Rebuild (run 15)
==========================  ===========================  ===========================
Core clock                  +25.6 ps SS, +174.0 ps TT    +25.6 ps SS, +174.0 ps TT
Hold                        +9.6 ps FF, +23.5 ps SS      +9.6 ps FF, +23.5 ps SS
Shift at SS                 +1,582 ps                    +1,582 ps
Size                        50,020 placed                50,020 placed
Stream latency              6, spread 0                  6, spread 0
Result latency              2,641; 2,311 at 40 lanes     2,641; 2,311 at 40 lanes
Outline                     17,298 um2                   17,298 um2; floorplan check
                                                         passed (63 items)
Routing layers              M1 to M7                     M1 to M7 (routing check)
SLVT share                  14.3%                        14.3% (SLVT check)
Static IR drop              0.56%                        0.56% (3.9 mV)
Fanout                      0 over 16                    0 over 16
Scan                        8 chains of 1,205 or 1,206   8 chains, 9,646 flops, each
                                                         pattern out after its length
SRAM clocks                 +18.0 / +6.0 ps sign-off RC  clock report passed
DRC and LVS                 0 beyond stock; clean        0 beyond stock; clean
Power                       49.7 mW, 40.0 mW SRAMs       49.7 mW, 40.0 mW SRAMs
ECO size                    25 added, 8 removed, 105     25 added, 8 removed, 105
                            nets rerouted                nets rerouted
Coverage and mutants        100%; 29/30 and 20/20        100%; 29/30 and 20/20
==========================  ===========================  ===========================

The stream-path table on the sign-off parasitics, the model check, the
four-state benches at 35, 24, 40 and 56 lanes on the patched copy, the
result-gate proofs, the four-state reset checks on the patched RTL and the
ECO's netlist, the scan shift simulation and the views check (37 items)
passed as in run 13.

Release 1.0 alone (run 16)
--------------------------

In the same fresh clone, ``make signoff-1.0 SIGNOFF_JOBS=8`` then signed off
release 1.0's layout alone with ``signoff/cpt.toml``, which since release 1.1
takes the shared settings from ``signoff/cpt.common.toml``. It found the
layout up to date, compared 24 figures with run 10's record and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS cpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: the sign-off run and every own check passed

So release 1.0 is still rebuilt and signed off from the release 1.1 commit,
as from its own tag.
