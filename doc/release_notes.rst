Odiham-CPT release notes
========================

Release 1.0
-----------

Release 1.0 is the first hand-off of ``cpt``, the carrier-phase ranging
receiver, as a hard macro for ASAP7 at 1.1232 GHz with 35 lag lanes. It is
the commit tagged ``v1.0``, and its layout is the one of run 10, whose
sign-off run and release run are recorded in the runs folder.

Deliverables
------------

=================================  ==========================================================
Item                               Where
=================================  ==========================================================
RTL, 20 modules, top ``cpt``       ``rtl/``
testbench and its cases            ``tb/``, ``tests/cases/``, written by the reference model
reference model                    ``model/``
constraints, modes func and shift  ``constraints/cpt.sdc``
synthesis, floorplan, grid, scan,  ``flow/`` (one script per stage), ``tools/`` (the tool
placement, clock tree, routing,    layer), ``Makefile``
ECO and view scripts
hand-off views                     ``make views``: GDS, LEF, Liberty at SS, TT and FF,
                                   netlist, SPEF, SDC, pin order, clone record
project checks                     ``flow/checks/``, ``tests/``
sign-off configuration             ``signoff/``
documents                          specification, interface, integration guide, design
                                   review, these notes (``doc/``)
run records and pictures           ``runs/``
=================================  ==========================================================

Changes since the first sign-off
--------------------------------

- The fragment control holds the core until an overrun's phase addition is
  counted (commit c76a117). Before the fix, a marker in the two cycles after an
  overrun was taken and the NCO was loaded without the overrun's f × T.
- Each SRAM clock pin is driven by a BUFx12f, and the clock trunk keeps M7 at
  its default width, which brought every SRAM clock pin within the 30 ps bound
  of the register mean.
- The die is sized so that copies flipped about either axis keep their pins
  on the chip's tracks.
- The views' SDC is written without drivers, so that it loads at every corner.

Known limits
------------

- The SRAMs have only a typical abstract timing view. Slack on paths through
  them, the SRAM power and the IR drop are estimates, and the SRAM cells in
  the GDS are empty.
- Power comes from a workload run without cell delays, so glitch power is not
  included.
- The sign-off DRC deck checks a fifth of the die's windows in each run.
  Sixteen draws on the release layout checked 158 of the 180 windows with no
  marker beyond a stock block's. Nine windows over standard cells and 13 over
  the tap and record RAMs were not drawn; the run record of run 10 lists
  them.
- One mutant of the sign-off mutation check survives: the result port's
  output clock-gate enable held high. Two bounded proofs of the project
  (``make result-gate``) show that the enable is high at every load of the
  output register, so the mutant changes no output, but the sign-off check's
  own proof does not decide it within its time limit.
- The Liberty views carry no path exceptions on ``rst_n`` and ``hresetn``,
  and their clock-to-output arcs carry no derate. The integration guide lists
  what the chip's constraints must restate.
- The testbench simulates lane counts of 24, 35, 40 and 56 only. The other
  allowed lane counts rest on the model and the RTL's parameters.
- The interface description bounds when ``STATUS.CORE_RESET`` appears after a
  core reset but not when a record read counts as already returned, so record
  reads cut by a core reset between 1.14 and 12.71 ns after their address
  phase are not tested.
- CI proves the placed netlist equal to the RTL before the scan chains are
  stitched. The sign-off run proves the final netlist equal to the
  synthesized one, and compares the synthesized netlist with the RTL, where
  184 of about 30,000 compare points rest on random simulation rather than a
  proof.
- Standard cells are not fenced. The floorplan leaves a band for the
  derotator west of the symbol RAMs, but the placer fills it with lanes.
