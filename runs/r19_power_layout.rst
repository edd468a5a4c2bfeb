Run 19: first layout of release 1.2
===================================

Run 19 is the first layout with the power measures of release 1.2: the SRAM
clocks gated by access, the new register gates, the spare cells and the Vt
recovery stage. ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` ran on
commit 6c3102c, from synthesis to GDS, the whole sign-off run and every
project check::

    PASS  power        4 of 4 items passed, 788 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       3 of 3 items passed, 143 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    signoff: own checks failed: check views

The power fell from 49.7 to 19.5 mW, and to 7.05 mW outside the SRAMs, both
under their goals (22.0 and 8.2 mW). Setup at SS was +17.8 ps and hold at FF
+10.3 ps. Two project checks failed, and the layout was made again (run 20).

Power
-----

``make power-table`` on run 19's sign-off run, against release 1.1 (run 13),
in mW at the workload:

=====================================  ===========  ======
Part                                   Release 1.1  Run 19
=====================================  ===========  ======
SRAM views                             31.04        3.44
SRAM fixed figures                     9.00         9.00
flops and latches                      4.70         2.83
logic                                  2.64         2.56
clock tree buffers                     2.09         1.62
SRAM clock drivers (buffers, gates)    0.21         0.03
other clock gates                      0.02         0.03
total                                  49.70        19.49
=====================================  ===========  ======

=====================  ===========  ======
Flops by unit          Release 1.1  Run 19
=====================  ===========  ======
u_cdc                  0.98         0.06
u_regs                 0.21         0.006
u_phase_tracker        0.48         0.15
u_fragment_ctrl        0.25         0.10
u_correlator           1.38         1.20
u_derotator            0.70         0.65
other units            0.69         0.66
=====================  ===========  ======

The worst setup path at SS (+17.8 ps) ran in the first-path detector, from
``u_first_path.absolute_i[1]`` to ``u_first_path.magnitude[23]``, behind its
magnitude gate. Run 20 replaced this layout and its build folder, so run 19's
clone record, stream-path table and full power tables were not kept; run
20's record has them for the layout of the release.

The clock report
----------------

On the sign-off run's parasitics, three SRAM clock pins landed just past the
30 ps bound, late at SS::

    u_sym_ram2.u_macro/rclk    late  +30.2 early  +18.9 ps from the register mean  FAIL
    u_sym_ram2.u_macro/wclk    late  +30.6 early  +19.1 ps from the register mean  FAIL
    u_sym_ram3.u_macro/rclk    late  +30.3 early  +17.9 ps from the register mean  FAIL

The clock tree stage had hung the four gates of ``u_sym_ram2`` and
``u_sym_ram3`` on leaf inputs 46 to 53 um away, the nearest that saw the usual
arrival less the gate's lead of 10 ps, so a long wire stood ahead of each
gate. A lead of 20 ps left one leaf input in range for all ten gates, up to
103 um from some of them, and was dropped. The stage now times each SRAM
clock after hanging its gate. Where the late offset lies more than the leaf
tolerance (10 ps) from a goal of +12 ps, the gate tries the eight leaf inputs
nearest its pin and keeps the best. Run 20 gives the offsets that followed.

The views check
---------------

The drop-in item failed: the pin placer, given the new netlist, put 208 of
the 216 signal pins on other tracks than release 1.1 had them, although
every pin stayed on its edge and the outline was release 1.1's::

    FAIL: drop-in: outline 149.688 x 115.56 um and 216 signal pins against
      tests/fixtures/release_1_1_views; pin ahb_haddr[0] has other shapes; ... 198 more

The floorplan now places every port at the layer, centre and size of its pin
in release 1.1's LEF (``pin_reference_lef``) and stops unless all 216 are
placed so.

The other project checks passed: the scan shift through 8 chains of 9,674
flops, the four-state reset checks, the bench in the four-state simulator and
at 24, 40 and 56 lanes, the power checks (12 runs, no gate fault and no
difference from release 1.1), the model check, and 37 of the 38 items of the
views check.
