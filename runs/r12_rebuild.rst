Run 12: release 1.0 rebuilt from a fresh clone
==============================================

The commit tagged ``v1.0`` (9f385dd) was cloned into an empty folder, with
``build/`` linked to an empty folder, and ``make signoff SIGNOFF_JOBS=6`` ran
everything from synthesis to GDS, the whole sign-off run and every project
check. It took 24 minutes on 15 cores, beside other work, and ended::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS cpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: the sign-off run and every own check passed

The final DEF is byte for byte the one of run 10, and the GDS has the same
cells and shapes (KLayout's layout comparison); the two GDS files differ only
in the dates of their records. Every figure of the sign-off report came out
equal to run 10's.

Comparison with the README
--------------------------

==========================  ===========================  ===========================
Target in the README        README (run 10)              Rebuild (run 12)
==========================  ===========================  ===========================
Core clock                  +25.6 ps SS, +174.8 ps TT    +25.6 ps SS, +174.8 ps TT
Hold                        +9.6 ps FF, +23.5 ps SS      +9.6 ps FF, +23.5 ps SS
Shift at SS                 +1,593 ps                    +1,593 ps
Size                        50,003 placed, 42,194 synth  50,003 placed, 42,194 synth
Stream latency              6, spread 0                  6, spread 0
Result latency              2,641; 2,311 at 40 lanes     2,641; 2,311 at 40 lanes
Outline                     17,298 um2, 1.295:1, 53.9%   17,298 um2; floorplan check
                                                         passed (63 items)
Pin edges and tracks        as specified                 floorplan and views checks
                                                         passed
Routing layers              M1 to M7                     M1 to M7 (routing check)
SLVT share                  14.3%                        14.3% (7,146 of 50,003)
Static IR drop              0.56% VDD, 0.55% VSS         0.56% (3.9 mV)
Fanout                      0 over 16                    0 over 16
Scan                        8 chains of 1,205 or 1,206   8 chains, 9,646 flops, each
                                                         pattern out after its length
SRAM clocks                 +26.5 / +10.1 ps router RC   clock report passed
DRC and LVS                 0 beyond stock; clean        0 beyond stock; clean
Power                       49.7 mW, 40.0 mW SRAMs       49.7 mW, 40.0 mW SRAMs
Throughput                  0.6808 samples a cycle       0.6808 samples a cycle
Coverage and mutants        100%; 29/30 and 20/20        100%; 29/30 and 20/20
==========================  ===========================  ===========================

The stream-path table on the sign-off parasitics, the model check, the
four-state benches at 35, 24, 40 and 56 lanes, the result-gate proofs, the
four-state reset checks and the views check (37 items) passed as in run 10.

CI
--

``.ci/run`` ran on another fresh clone of ``v1.0`` with an empty ``HOME``
(``env -i HOME=... PATH=...``) and passed in 514 s::

    ci: all steps passed
    ci: passed in 514 s
