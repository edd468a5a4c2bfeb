Odiham-CPT release notes
========================

Release 1.5.1
-------------

Release 1.5.1 mends a lost interrupt of release 1.5 and is a new layout,
closed at 801 ps within release 1.1's outline and pins and signed off by the
sign-off command at both grades. In release 1.5 an overrun that a new train
took before the first status snapshot after its arm set no
``IRQ_STATUS.OVERRUN`` where the previous train had more overruns, since the
fabric compared each snapshot's count only with the one before. The status
snapshots now carry a train parity, and the first snapshot of a new train is
compared with counts of zero (Odiham-CPT interface, interrupts).

Changes in release 1.5.1
~~~~~~~~~~~~~~~~~~~~~~~~

- The core flips a train parity at each arm that it takes and sends it in the
  status payload (34 bits). A snapshot whose parity differs from the previous
  one's sets ``RECORD``, ``OVERRUN``, ``SPACING`` and ``SLIP`` for each count
  above 0, ``FULL`` for a count of 128, and ``TRAIN_END`` where the previous
  snapshot showed ``ARMED`` or this one shows it clear. A reset starts no
  train.
- The ``events`` run plays the lost interrupt in eight trials at each grade,
  and two planted faults take the parity out of the compare and out of the
  payload. Release 1.5's RTL fails 5 to 6 of the 8 trials at each grade.
- The power check's reference, release 1.1's RTL with release 1.3's change,
  takes the parity as well.
- The interface and the specification close ten open points: the marker that
  every fragment must carry, the unused chip 127, when an ``IRQ_STATUS`` read
  samples, the length of ``COMMAND_BUSY``, the core's idle state, the order of
  the slip and record counts, the cycle of the record write, the result port's
  ``res_valid``, ``ahb_hreadyout`` outside this slave's transfers, and the
  first snapshot after the shortest fabric reset.
- The locked limits bound the die area from above only.

Figures of release 1.5.1
~~~~~~~~~~~~~~~~~~~~~~~~

These figures come from run 42, the sign-off runs of both configurations
with ``--record`` on commit 221bbee. Each gave ``SIGNOFF PASS``.

==========================  ==================  ==================  ==================
Figure                      801 ps              890 ps              Release 1.5
                                                                    (run 37)
==========================  ==================  ==================  ==================
setup at SS                 +10.3 ps            +99.3 ps            +11.7 and +100.7 ps
hold                        +10.65 ps at FF,    the same            +9.65 ps at FF
                            +26.1 ps at SS
setup in shift              +1,554.1 ps         the same            +1,600.7 ps
power at TT                 19.84 mW            19.35 mW            19.88 and 19.39 mW
outside the SRAMs           7.34 mW             6.92 mW             7.39 and 6.95 mW
static IR drop              0.18%               0.17%               0.21% and 0.19%
throughput                  0.6274 samples a    0.6808 samples a    the same
                            cycle in 4 of 5,    cycle in 8 of 9,
                            no overrun          no overrun
cells                       49,915 placed       the same layout     49,872
                            standard cells and
                            572 spare and tie
                            cells; 7,972 um2
utilization                 54.6% at the        the same            54.1% and 63.2%
                            start, 63.2% after
                            the flow
registers cloned            112                 the same            83
scan                        8 chains of 1,214   the same            1,209 or 1,210
                            flops                                   flops
==========================  ==================  ==================  ==================

Deliverables and limits of release 1.5.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The deliverables are those of release 1.5 from the release 1.5.1 commit, with
the hand-off views of each grade in ``build/cpt/views/801/`` and
``build/cpt/views/890/``. ``runs/clone_record.csv`` and
``runs/spare_cells_r42.csv`` are the layout's clone record and spare list.
No metal ECO was made on release 1.5's layout. ECO 1 and ECO 2 of releases 1.1
and 1.3 run at their own commits (Rebuilding a release).

Release 1.5's limits still hold, except that the interface now bounds
``COMMAND_BUSY``. No run checks that bound, so one more flop on the command
acknowledge still passes the testbench. No run drives a new train's first
snapshot with a ``RECORD``, ``SPACING``, ``SLIP`` or ``FULL`` count above 0,
nor either new-train term of ``TRAIN_END`` (design review, train parity).

Release 1.5
-----------

Release 1.5 is release 1.4's layout, now signed off by the sign-off command
at both grades, 801 ps (1.248 GHz) and 890 ps (1.1232 GHz). The RTL, the
constraints and the flow did not change, and the synthesized netlist, the
final database, DEF and netlist and every hand-off view of both grades are
release 1.4's byte for byte. The GDS files differ only in their time stamps
and are equal by layout comparison (``make compare-build`` against run 36's
build of release 1.4). A chip that took release 1.4 takes release 1.5
without any change to its floorplan, views or timing.

Release 1.4 was signed off at 801 ps only. At 890 ps the sign-off's power
check takes the core clock's period over the whole workload run, and the
testbench played every run at 890 ps and then at 801 ps, so no run kept
890 ps and the power, IR and power-goal rows stood open with the project's
own checks in their place. The testbench now plays a power run at one grade
alone, so each grade's figures come from the sign-off command.

Changes in release 1.5
~~~~~~~~~~~~~~~~~~~~~~

- ``+one_grade`` plays a testbench run at the period of ``+period_ns``
  alone. The 890 ps configuration takes its power from the sustained 8 of 9
  train at 890 ps (``+test=workload +one_grade``), and the 801 ps one from the
  ``four_in_five`` train at its minimum spacing at 801 ps (``+test=short
  +case=four_in_five +one_grade``). Every other run still plays both grades.
- The workload run prints the rate and overruns of the ``four_in_five``
  train at 801 ps. It sustains 0.6274 samples a cycle (783 Msps) with no
  overrun, which the fast grade's configuration requires as goals (at least
  the specification's 0.627, and no overrun). Release 1.4 derived this rate
  from the case's cycles.
- ``tb/pending`` is empty. ``make power-goals`` and ``make ir-check``, which
  stood in for the 890 ps power rows, are removed.
- The ``abort`` run writes ``ARM`` behind an abort in the 128th fragment,
  and the second arm race of ``ahb_errors`` now catches one more flop on the
  command request, which release 1.4's bench passed. That flop is a planted
  fault of both configurations. One more flop on the command acknowledge
  still passes, since it only lengthens ``COMMAND_BUSY``, which the interface
  does not bound (design review, release 1.5 testbench).
- ``make compare-build`` compares a build's netlists, layout and views with
  another build's.

Figures of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

These figures come from run 37, the sign-off runs of both configurations
with ``--record`` on commit ba9c0ea. Each gave ``SIGNOFF PASS``. Every figure
of release 1.4 that these do not list is unchanged, since the layout is the
same (Figures of release 1.4).

==========================  ==================  ==================  ========================
Figure                      801 ps              890 ps              Release 1.4 (stand-ins
                                                                    at 890 ps)
==========================  ==================  ==================  ========================
power run                   4 of 5 train,       8 of 9 train,       short case and 4 of 5
                            42,125 ns           53,800 ns           train; 8 of 9 train in
                                                                    the 890 ps part
mean ``clk`` period of the  0.801 ns            0.89 ns             0.80691 and 0.832 ns
power run
power at TT                 19.88 mW            19.39 mW            19.88 and 19.39 mW
outside the SRAMs           7.39 mW             6.95 mW             7.45 and 6.95 mW
static IR drop              0.21%               0.19%               0.21% and 0.21%
throughput                  0.6274 samples a    0.6808 samples a    0.627 derived at 801 ps
                            cycle in 4 of 5,    cycle in 8 of 9,
                            no overrun          no overrun
setup at SS                 +11.7 ps            +100.7 ps           the same
hold                        +9.65 ps at FF      +9.65 ps at FF      the same
==========================  ==================  ==================  ========================

Deliverables and limits of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The deliverables are release 1.4's, from the release 1.5 commit: the RTL,
the testbench and its model, the constraints, the flow, the two sign-off
configurations, and the hand-off views of each grade in
``build/cpt/views/801/`` and ``build/cpt/views/890/``.

Release 1.4's limits below still hold, except two that this release
closes: the 890 ps power rows are now judged by the sign-off, and the fast
grade's throughput at 4 of 5 is measured. The fast grade's power now comes
from the 4 of 5 train alone; the 8 of 9 workload drew 20.17 mW at 801 ps
(run 31). The bench writes ``ARM`` behind an abort in the 128th fragment at
one point only, ahead of the record write, and does not catch one more flop
on the command acknowledge.

Release 1.4
-----------

Release 1.4 is a new layout of release 1.3's function, closed at 801 ps
(1.248 GHz) for a second handset chip and checked at 890 ps (1.1232 GHz) as
well, so that one macro serves both chips. It is signed off at 801 ps. At
890 ps it passes every sign-off check but power, IR drop and the power
goals, which the sign-off command cannot judge on the locked testbench's
runs there, and the project's own checks of those pass (see Deliverables
and limits of release 1.4). Its outline, pins and pin order
are release 1.1's, so it drops into a chip floorplan made for any earlier
release, and its registers, settings and firmware interface are release
1.3's. The chip must be timed again with its views, which are written for
each grade (Odiham-CPT integration guide, hand-off views). The layout is run
31, built again in run 32 and signed off in runs 32 and 33.

The RTL did not change for the new grade. The plan (Odiham-CPT
specification, speed grades) was to judge the period at detailed placement
and to rebalance the stream path within its six stages, or pipeline outside
it, only where a class of paths missed by more than about 5% of the period.
The worst path after detailed placement was +18.5 ps in the lanes, so the
function stays that of release 1.3 cycle for cycle at both grades: the stream
latency is 6 and the result latency 2,641 cycles at 35 lanes (2.12 us at
801 ps, 2.35 us at 890 ps).

Changes in release 1.4
~~~~~~~~~~~~~~~~~~~~~~

- The layout is built from the RTL with the ``FULL`` interrupt in it, not
  from release 1.2's spare cells, at a core period of 801 ps in synthesis and
  in every stage of the router. The SDC takes the period from the sign-off
  mode's variables (``CORE_PERIOD_PS``), so one SDC serves both grades.
- Each grade has its own sign-off configuration, ``signoff/cpt_fast.toml``
  at 801 ps and ``signoff/cpt.toml`` at 890 ps, over the shared part
  ``signoff/cpt.common.toml``. ``make signoff`` signs the layout off with
  both.
- The testbench plays every run at the configuration's first period and
  then at the other grade. At 801 ps the model's case ``four_in_five``, with
  samples valid in 4 of 5 cycles, plays as well. The figures that count
  cycles of one clock for an event in the other are bounds of the two
  periods (Odiham-CPT interface, clock crossings). At 801 ps a record read
  takes 5 to 8 wait states in silicon, so a driver that polls with a fixed
  count of ``hclk`` cycles must use the bound of the grade it runs at.
- Firmware computes ``SPACING``, ``FREQ_SEED`` and ``GAINS`` from the
  grade's period with the same formulas. With the base grade's values the
  fast grade counts a spacing error and a cycle slip in every fragment
  (Odiham-CPT specification, speed grades).
- The fast grade's minimum fragment spacing rises from 11,941 to 12,957
  cycles, because a fragment's samples arrive in 4 of 5 cycles. At that
  spacing it sustains 0.627 samples a cycle (783 Msps).
- The hand-off views are written for each grade, and the Liberty of each
  grade comes from its own constraints. Against release 1.3 nearly every arc
  moved, since the layout is new (see Figures of release 1.4).

The bench times the status snapshots, the first snapshot after an arm and
after a fabric reset, and ``STATUS.CORE_RESET`` in every cycle, and its
landing trials and arm race aim at a predicted snapshot, so that they reach
their case at any period from 0.75 to 1.0 ns. A review of these bounds at
both grades raised ten cases, one high, three medium and six low (design
review, bounds at both clock grades), and a review of the grade's plan raised
eight more (design review, the 1.248 GHz grade).

The interface now also states a behaviour that releases 1.0 to 1.3 share: in
the first ``hclk`` cycle in which ``STATUS`` shows ``CORE_RESET``, its other
fields still hold the last snapshot, and a record read judged in that cycle
ends with ERROR after one wait state (Odiham-CPT interface, record reads). A driver
that reads ``RECORD_COUNT`` together with ``CORE_RESET`` must not take that
count as the core's.

Release 1.4's bench also covers the cases of ``FULL`` that release 1.3's left
untested (see its known limits below): an abort and a fabric reset in the
128th fragment, a core reset swept across the 128th record write, and a
clear of ``FULL`` in a full core. They found no fault in release 1.3's
function, and each fails on a planted fault of the ``FULL`` logic (testbench
notes, FULL at the 128th record). The sign-off configurations plant eight
faults of the record compare and the ``FULL`` logic in ``rtl/``, and each
fails the bench. The power check's lockstep now runs the RTL against
release 1.1's with release 1.3's change applied, which the check applies
itself from the two release commits (Power recovery checks, lockstep with
release 1.1 and the FULL interrupt).

Figures of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

These figures come from runs 32 and 33, the sign-off runs of release 1.4's
layout at 890 ps and at 801 ps (``signoff run ... --record`` on commits
3ef6e3f and 7822cc1, each with every project check on the same build),
unless a row names another run. Run 33 gave ``SIGNOFF PASS`` for
``signoff/cpt_fast.toml``. Run 32 gave ``SIGNOFF OPEN`` for
``signoff/cpt.toml``, with only its power, IR and power-goal rows open (see
Deliverables and limits of release 1.4).

==========================  =====================================================================
Figure                      Release 1.4
==========================  =====================================================================
setup at SS                 +11.7 ps at 801 ps, +100.7 ps at 890 ps (release 1.3: +17.2 ps at
                            890 ps); +1,600.7 ps in shift
hold                        +9.65 ps at FF, +24.1 ps at SS
power at TT                 19.88 mW at 801 ps, 7.45 mW outside the SRAMs (goals 24.4 and
                            9.1 mW); 19.39 mW at 890 ps, 6.95 mW outside them (goals 22.0 and
                            8.2 mW, ``make power-goals``)
static IR drop              0.21% at 801 ps; 0.21% at 890 ps (``make ir-check``)
cells                       49,872 placed standard cells with 572 spare and tie cells, six SRAMs;
                            7,961 um2 of cell area
outline                     17,298 um2 at 63.2% utilization; release 1.1's outline, pins and pin
                            order (views check, 38 of 38 items at each grade)
lane count                  35
result latency              2,641 cycles at 35 lanes in the ``long`` run, 2,311 scaled to 40;
                            2.12 us at 801 ps, 2.35 us at 890 ps
throughput                  0.6808 samples a cycle with no overrun in the 8 of 9 workload at
                            both grades; 0.627 samples a cycle (783 Msps) derived for the 4 of
                            5 train at its minimum spacing
SLVT share                  2,742 of 49,300 counted cells (5.6%); 12.9% before the recovery
fanout                      4,656 registers checked on the routed database, none over 16; 83
                            cloned (the clone record)
stream latency              6 cycles, spread 0, on the RTL and the final netlist at both grades
scan                        9,673 flops in 8 chains of 1,209 or 1,210, 50 clock gates, 88 spare
                            flops tied off outside the chains
clock tree                  ``clk`` insertion 237 ps at SS, skew 22.3 ps, 2,356 hold buffers
                            (release 1.2: 239 ps, 19.5 ps, 2,632)
SRAM clocks                 +4.2 to +16.0 ps late at SS and +1.4 to +9.7 ps at FF against the
                            register mean, within the project's 30 ps
DRC and LVS                 no marker beyond a stock block's in 48 draws (run 33), covering
                            165 of the 166 windows with standard-cell rows; LVS clean
spare cells                 484 in 44 groups, none used; every kind within 18.7 um of every
                            point of the rows
==========================  =====================================================================

Deliverables and limits of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The deliverables are the RTL, the testbench and its model, the constraints,
the flow and the two sign-off configurations of the release commit, and the
hand-off views of each grade, which ``make signoff`` writes into
``build/cpt/views/801/`` and ``build/cpt/views/890/``. ``runs/clone_record.csv``
and ``runs/spare_cells_r32.csv`` are the layout's clone record and spare
list.

Release 1.3's known limits still hold where they concern the function, with
these changes and additions:

- At 890 ps the sign-off's power check cannot judge the power window. It
  takes the core clock's period over the whole workload run, and the locked
  testbench plays every run at its first period and then at the other grade,
  about as many cycles each, so no run at 890 ps keeps its mean period within
  1% of the mode's. ``signoff/cpt.toml`` ends ``SIGNOFF OPEN`` on its power,
  IR and power-goal rows (``tb/pending``), and ``make power-goals`` and
  ``make ir-check`` stand in for them, on the power that the check measured
  in its window. The fast grade's window holds its own input, so
  ``signoff/cpt_fast.toml`` passes every check.
- The fast grade's power is measured on the ``short`` case and the 4 of 5
  train, not on the 8 of 9 workload, which at 801 ps drew 20.17 mW (run 31).
- The fast grade's throughput at 4 of 5 is derived from the case's cycles,
  not printed by the bench, whose rate reads the 8 of 9 case.
- At 801 ps the status legs keep 97 ps to an ``hclk`` edge, so in silicon
  some cross-clock figures are one cycle longer than RTL and gate simulation
  show (Odiham-CPT interface, clock crossings). No simulation has the flops'
  delays.
- The sign-off DRC deck checks a fifth of the die's windows in each run. 48
  draws on release 1.4's layout checked 166 of the 180 windows, 165 of the
  166 with standard-cell rows, with no marker beyond a stock block's. Column
  2, row 3, over ``u_sym_ram2`` but for 10.7 um2 of rows, was not drawn, as
  on release 1.2's layout (run 33).

Rebuilding a release
--------------------

Releases are named by commit, and no release tag is kept in the repository.

=======  =======  ============================================  ===========  ====================
Release  Commit   Layout                                        Release run  Rebuilds
=======  =======  ============================================  ===========  ====================
1.0      9f385dd  run 10                                        run 11       run 12
1.1      662d4e6  run 13, release 1.0's layout with ECO 1       run 14       runs 15 and 18
1.2      cca92b7  run 20, a new layout with release 1.1's       run 21       run 22; from main in
                  outline and pins                                           runs 26, 28 and 29
1.3      f3a2f34  run 23, release 1.2's layout with ECO 2 in    run 24       run 25; from main in
                  metal                                                      runs 27, 30, 34, 40
1.4      558667a  run 32, a new layout at 801 ps with release   run 35       run 36
                  1.1's outline and pins
1.5      1dd9330  run 37, release 1.4's layout signed off at    run 38       runs 39 and 41
                  both grades
1.5.1    5d070e1  run 42, a new layout at 801 ps with the       run 43       run 43
                  train parity
=======  =======  ============================================  ===========  ====================

``make release-1.1``, ``make release-1.2`` and ``make release-1.3`` export
the release's commit with ``git archive`` into its own folder under
``build/`` and run that commit's own ``make signoff`` there, passing
``SIGNOFF_JOBS`` and ``SIGNOFF_ARGS`` (``--release`` or ``--record``). The
export never reads main's files. An export has no locked copies beside it,
so the sign-off's lock check has nothing to compare there; each release run
compared it. The targets need the release commits in the clone, so a shallow
clone must fetch the whole history first. The flow runs at 4 threads
(``THREADS``), at which its stages repeat exactly.

From a fresh clone of main at 5f25df0, ``make release-1.2`` (run 29) and
``make release-1.3`` (run 30) both gave ``SIGNOFF PASS`` with every project
check passing. Release 1.2's final DEF, netlist and hand-off views, and
release 1.3's, came out byte for byte those of the working tree's builds
(runs 28 and 27), with every figure equal to runs 20 and 23.

Release 1.4's release run (run 35, on 558667a) gave ``SIGNOFF PASS`` for
``signoff/cpt_fast.toml``, with the lock and the record among its 30 passed
items. ``signoff/cpt.toml`` gave ``SIGNOFF FAIL`` under the release bars on
its power, IR and power-goal rows alone, which ``tb/pending`` lists as a limit
of the sign-off command (see Deliverables and limits of release 1.4), and
passed its 27 other checks. ``make signoff SIGNOFF_ARGS=--release`` from a
fresh clone of 558667a (run 36) gave the same two verdicts, with every
project check passing, and its synthesized netlist, final database, DEF,
netlist and hand-off views of both grades equal those of runs 32 and 33 byte
for byte; the GDS differs only in its time stamps. ``make release-1.3`` from
main's working tree (run 34) still gives release 1.3's ``SIGNOFF PASS``.

Release 1.5's release runs (run 38, on 1dd9330) gave ``SIGNOFF PASS`` for
both configurations, 30 passed items each, with the lock and the record
among them and the power check's period item passing at 890 ps as at
801 ps. ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of
1dd9330 gave both verdicts again with every project check passing (run 39;
its build was lost with the machine before it was compared). Run 41 repeated
it on a new machine with the same verdicts and figures, and its synthesized
netlist, final database, DEF, netlist and hand-off views of both grades
equal those of release 1.4 rebuilt from 558667a on the same machine, byte for
byte; the GDS files are equal by layout comparison. ``make release-1.3``
from 1dd9330 (run 40) still gives release 1.3's ``SIGNOFF PASS``.

Release 1.5.1's release run (run 43) was ``make signoff
SIGNOFF_ARGS=--release`` from a fresh clone of 5d070e1. Both configurations
gave ``SIGNOFF PASS``, 30 passed items each with the lock and the record among
them, and every project check passed. Its synthesized netlist, final
database, DEF, netlist and hand-off views of both grades equal run 42's byte
for byte, and the GDS files are equal by layout comparison.

Each earlier release run gave ``SIGNOFF PASS`` under the release bars: release 1.3's
(``signoff run signoff/cpt_eco2.toml --release`` on f3a2f34, run 24, 31
items passed, the lock and the record among them), release 1.2's
(``signoff run signoff/cpt.toml --release``, run 21) and release 1.1's
(``signoff run signoff/cpt_eco1.toml --release``, run 14). The configuration
files named there are those of each release's commit. ``make signoff`` from a
fresh clone of f3a2f34 (run 25) gave ``SIGNOFF PASS`` with every project
check passing, and its final DEF and netlist equal run 23's byte for byte.

Release 1.3
-----------

Release 1.3 adds one function to release 1.2 by a change in the metal layers
of its layout: a sixth interrupt cause, ``FULL``, bit 5 of ``IRQ_STATUS`` and
``IRQ_ENABLE``, set when a status snapshot shows the record space full
(Odiham-CPT interface, interrupts). In release 1.2 a train that filled its 128
records ended with ``TRAIN_END`` alone, as after an abort, and software had to
read ``STATUS`` to learn that fragments were lost for want of record space.
Everything else is release 1.2's: registers, outline, pins, pin order, port
budgets, timing and power. The layout is run 23.

The change reuses release 1.2's base layers. No cell was added, removed,
resized or moved: the new logic is 14 spare gates and 2 spare scan flops of
release 1.2's layout, taken off their ties and wired in M1 to M5. The masks
that the fix recuts are M1 to M5 and V1 to V4; M6 to M9, the pad layer and V5
up are release 1.2's, which the sign-off's frozen check compared. 42 nets were
routed again, with every other wire held. The two new registers take a leaf of
the fabric clock tree beside their scan neighbours, and join the fabric's scan
chain; two core flops moved into two shorter chains, so that the 8 chains stay
within one flop of each other.

Changes in release 1.3
~~~~~~~~~~~~~~~~~~~~~~

- ``IRQ_STATUS.FULL`` is set by the snapshot that first shows
  ``RECORD_COUNT`` at 128, with ``RECORD``, and ``TRAIN_END`` follows in the
  same snapshot or the next one. A write of 1 clears it, and a snapshot that
  sets it in the write's data phase wins.
- ``IRQ_ENABLE`` bit 5 enables it. A driver that enables with all ones now
  enables ``FULL``, and one that clears with ``0x1F`` leaves it set, so
  ``irq`` stays high (Odiham-CPT integration guide, interrupts).
- After a fabric reset a core that still holds 128 records sets ``RECORD``
  and ``FULL`` again.
- Setup at the chip's ports changed on the new paths: that of
  ``ahb_hwdata[5]`` rose by 84.5 ps and that of ``ahb_haddr[3:2]`` by up to
  54.5 ps at SS, within the ports' 1,250 ps budget (``runs/liberty_r23.txt``).
  Power rose by 0.002 mW (19.350 mW), and setup and hold kept release 1.2's
  +17.2 and +10.1 ps.

Figures of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

These figures come from run 23, the sign-off run of release 1.3 (``make
signoff SIGNOFF_ARGS=--record`` on commit cd35e71), unless a row names another
run. Run 23 gave ``SIGNOFF PASS`` for the ECO's sign-off configuration, and
every project check passed on the same layout. The release run and the
rebuilds of runs 25, 27 and 30 gave the same figures (see Rebuilding a
release).

==========================  =====================================================================
Figure                      Release 1.3
==========================  =====================================================================
setup and hold              +162.3 ps setup at TT, +26.9 ps hold at SS
power                       12.44 of the 19.35 mW in the SRAMs, 6.91 mW outside them against the
                            project's goal of 8.2 mW
cells                       49,727 placed standard cells with 572 spare and tie cells, six SRAMs
outline                     17,298 um2 at 63.2% utilization, within the die area of 17,130 to
                            17,480 um2
lane count                  35, from the allowed set of 24 to 56 (runs 01 and 03)
result latency              2,641 cycles at 35 lanes in the worst of the bench's twelve runs
                            (``long``), the figure that the goal scales to 40 lanes; 2,625 in
                            the workload run
metal-only change           no cell added, removed, resized or moved; 42 nets routed again,
                            against a goal of 42 to 63; M6 and above, V5 and above, the base
                            layers and fill unchanged (frozen check)
SLVT share                  2,279 of 49,155 counted cells
fanout                      4,672 registers checked on the routed database, none over 16; 104
                            cloned (the clone record)
stream latency on the       6 cycles, spread 0, on the netlist written from the final routed DEF,
netlist                     scan-stitched with ``scan_en`` and ``test_mode`` at 0, from three
                            random starts and from all ones in the gate simulation
scan                        9,693 flops with the ECO's two in 8 chains, 50 clock gates, 86 spare
                            flops tied off outside the chains (scan check, scan shift simulation)
SRAM clocks                 +14.9 to +21.2 ps late at SS and +5.5 to +12.4 ps early at FF
                            against the register mean, on sign-off RC, within the project's
                            30 ps
DRC and LVS                 no marker beyond a stock block's in 48 draws (run 27), covering all
                            21 windows with changed wires and 164 of the 166 with standard-cell
                            rows; LVS clean
spare cells                 484 in 44 groups, 16 used by ECO 2 (see above)
==========================  =====================================================================

Deliverables and limits of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The deliverables are release 1.2's, with the ECO's patches and spare map in
``eco/``, its stage in ``flow/eco2.tcl``, ``flow/eco2_route.tcl`` and
``flow/eco2_final.tcl``, its sign-off configuration ``signoff/cpt_eco2.toml``,
and hand-off views written from the ECO's database by ``make signoff`` into
``build/cpt_eco2/views/``. These files and targets are those of release 1.3's
commit (f3a2f34), where ``make signoff-1.2`` also signed off release 1.2
alone. Main has none of them, and ``make release-1.3`` builds release 1.3
from that commit (see Rebuilding a release). ``cpt.lef`` equals release
1.2's but for the supply pins, which stand first in it.
``runs/spare_cells.csv`` marks the 16 spares that the fix took.

The spares left can still build a fix of the same size anywhere in the rows:
every kind stays within 35.1 um of every point, the farthest at the north
edge above the register file, where this fix took the nearest groups (design
review, spares after ECO 2). A larger fix near the register file would reach
groups 28, 33 and 27, or would need new cells and so new base masks.

Release 1.2's known limits still hold, with these additions:

- Release 1.3's bench tests a clear against ``FULL`` only after a fabric
  reset, since a train reaches 128 records once, and no mutant of the sign-off
  check landed on the new logic; five planted faults of it each fail the
  bench.
- The bench drives no abort in the 128th fragment and no core reset swept
  across the 128th record write; the interface states both outcomes.
- Release 1.3's power check ran its lockstep with release 1.1 on release
  1.2's sources, since ``FULL`` changes the read data and ``irq`` on purpose;
  the patch changes no SRAM port or clock gate.
- No ATPG pattern set is made for the moved chains; the scan shift
  simulation checks every chain's length and data.
- The sign-off DRC deck checks a fifth of the die's windows in each run. 48
  draws on the ECO's layout checked all 21 windows that hold a changed wire
  and 164 of the 166 with standard-cell rows, with no marker beyond a stock
  block's; the two left, column 7, row 0 and column 2, row 3, hold no changed
  wire and were not drawn on release 1.2's layout either (run 27).

Release 1.2
-----------

Release 1.2 draws 19.35 mW in the sustained workload at TT, against release
1.1's 49.70 mW, with the same function, registers, outline, pins and pin
order, and the same port budgets and timing targets. It is a new layout from
the RTL, signed off in run 20, and it drops into a chip floorplan made for
release 1.1. Its timing views change, so the chip must be timed again with
them (Odiham-CPT integration guide, port timing).

Changes in release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Each measure below was planned from release 1.1's power tables (run 17)
and reviewed before the RTL changed (design review, power recovery). The
savings are those of run 20 against run 13 in the same workload.

======================================  ===========  ================================
Measure                                 Saved (mW)   Cost
======================================  ===========  ================================
each SRAM port clocked through a gate   27.78        10 gates in place of 10
enabled by its access                                BUFx12f; the SRAM clocks land
                                                     15 to 21 ps late against the
                                                     registers (up to 18 before)
crossings' payload and settings         0.92         6 gates; the payload muxes stay
registers clocked only when loaded
register file settings clocked only     0.20         1 gate
on a write or the fabric reset
phase tracker's measurement             0.33         1 gate
registers clocked only after a path
fragment control's geometry, counters   0.15         3 gates and 1 flop
and pass sequence gated
clock tree buffers below the new        0.63         none
gates stopped with them
SLVT cells swapped to LVT after         0.08         setup at SS down to +17.2 ps
routing where 10 ps of setup stays                   from +25.6 ps (with the rest)
spare cells, 484 in 44 groups           under        572 cells with their ties,
                                        +0.001       69.9 um2
======================================  ===========  ================================

The new layout has 49,727 placed standard cells (50,020 in release 1.1) and
7,954 um2 of cell area (8,013 um2), 104 cloned registers (68) and 2,632 hold
buffers (2,790). Setup at SS fell from +25.6 to +17.2 ps and hold at FF rose
from +9.6 to +10.1 ps. The SLVT share fell from 14.3% to 4.6% of cells, and
the standard cells' leakage at TT from 0.129 to 0.048 mW. The static IR drop
fell from 0.56% to 0.17%.

Of the 30.35 mW saved, 27.60 mW are in the SRAM views, which charge every
clock edge at 1.345 pJ whether the port is used or not. That part of the
saving is an estimate of what a macro without its own clock gating would
save; a characterized SRAM that gates its clock inside would show less.
The saving outside the SRAMs is 2.75 mW (9.66 to 6.91 mW), and does not rest
on the views.

Deliverables and limits of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The deliverables are those of release 1.0 below, with ECO 1 folded into the
RTL and the testbench, the spare cell list (``runs/spare_cells.csv``), the
power checks (``make power-check``), and hand-off views written by its
commit's ``make signoff`` into ``build/cpt/views/``, which ``make
release-1.2`` now writes into ``build/release-1.2/``. ``cpt.lef`` and the pin
order file keep release 1.1's outline, pins and pin order, which the views
check compares. Release 1.2 is commit cca92b7 (see Rebuilding a release).

Release 1.1's known limits below still hold, except the DRC coverage: 48
draws on release 1.2's layout checked 165 of the 180 windows with no marker
beyond a stock block's, and two windows with standard-cell rows were not
drawn (run 20). Two limits are new:

- The bench cannot show that the core reset term of the fragment control's
  count and sequence gates is needed, because a gate enabled by an unknown
  value clocks its flops to their reset in the four-state simulator.
- The SRAM clocks are 15 to 21 ps late against the registers, within the
  project's bound of 30 ps, where release 1.1's were up to 18 ps late.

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
is a compare of the record index with the count in ``cpt_regs``, which
release 1.1's commit applied as a patch (``eco/``), so that release 1.0's RTL
and scripts still rebuilt its layout. Main's RTL has since taken the compare
in. The cell area grew by 2.0 um2 (8,011.5 to 8,013.5 um2). The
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
written from the ECO's database by ``make signoff``, all in release 1.1's
commit (662d4e6), which ``make release-1.1`` exports. ``cpt.lef`` and the pin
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
