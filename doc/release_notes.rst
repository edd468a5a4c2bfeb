Odiham-CPT release notes
========================

Release 1.1
-----------

Release 1.1 changes one function of release 1.0 by an ECO on its layout. A
read of the record window now ends with ERROR unless the record index is
below ``STATUS.RECORD_COUNT`` as the fabric holds it (Odiham-CPT interface,
record reads). In release 1.0 such a read returned whatever the record RAM
held, and a record carries no train tag, so software that read past the count
got a plausible record of an earlier train and could not tell. Release 1.1 is
commit 662d4e6.

The change costs 25 cells and removes 8, in the slave's decode of the record
window under the AHB pins. No register, port, pin, clock buffer or other cell
of release 1.0 changed or moved, and 86 nets were routed again. The RTL change
is a compare of the record index with the count in ``cpt_regs``, applied as a
patch (``eco/``), so that release 1.0's RTL and scripts still rebuild its
layout. The cell area grew by 2.0 um2 (8,011.5 to 8,013.5 um2). The
setup slack into the two rewired registers of the slave fell by up to 101 ps
at SS and stays above +556 ps, and the block's worst setup and hold slack did
not move (+25.6 and +9.6 ps). Power stayed at 49.7 mW in the workload. The
run record of the ECO (run 13) gives the timing before and after.

Changes in release 1.1
~~~~~~~~~~~~~~~~~~~~~~

- A record read past the count ends with the two-cycle ERROR response and
  sends no request to the core.
- After a core reset the previous train's records can no longer be read,
  because the count is 0.
- After ``ARM`` the previous train's records stay readable until the first
  status snapshot after the core takes the arm.
- A record read in the first cycles after a fabric reset ends with ERROR
  until the first snapshot lands.
- The interface now states the outcome of a core reset during a record read
  (OKAY with the record, or ERROR), the minimum ``rst_n`` low time (20 ns),
  the extent of the record window and bounds for the read and the
  snapshot interval.

Deliverables and limits of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The deliverables are those of release 1.0 below, with the ECO's patches in
``eco/``, its stage in ``flow/functional_eco.tcl`` and ``flow/eco_cones.py``,
its sign-off configuration ``signoff/cpt_eco1.toml``, and hand-off views
written from the ECO's database by ``make signoff``. ``cpt.lef`` and the pin
order file equal release 1.0's.

Release 1.0's known limits below still hold, with these changes. The outcome of
a record read cut by a core reset is now stated and tested (a sweep of 170
core resets across a read). The DRC deck ran in 32 draws on the ECO's layout
and checked 165 of the 180 windows; 12 windows over the tap and record RAMs
and 3 over standard cells were not drawn (run 13). The status snapshot
interval and the first snapshot after an arm are bounded in the interface but
cannot be seen at the ports, and the bench does not check them.

Release 1.0
-----------

Release 1.0 is the first hand-off of ``cpt``, the carrier-phase ranging
receiver, as a hard macro for ASAP7 at 1.1232 GHz with 35 lag lanes. It is
commit 9f385dd, and its layout is the one of run 10, whose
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
