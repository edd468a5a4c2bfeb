Design review
=============

The plan was reviewed against the statement of work before design work began,
and a second set of cases was raised later from the plan and the requirements.
Each finding below names the case that failed, the fix that the specification
now carries, and the test or run that covers it. Where a test is listed as a
bench run, it is a run of the top-level testbench (``+test=NAME``).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Many lane counts from 24 to 56 miss the result latency bound. At 38
       lanes, five passes of 508 cycles take 2,540 cycles against 2,526.
     - high
     - Only 24, 25, 27 to 29, 32 to 35, 40 to 43 and 54 to 56 are allowed,
       and elaboration stops for any other value.
     - Elaboration with a refused value, seen to fail once; the result latency
       figure of the workload run against 2,400 × 40 / ``LANES``.
   * - R2
     - A register on the code chain at each lane-group boundary shifts later
       groups by two samples, so some lags are never computed and a path is
       reported early.
     - medium
     - The code chain is a delay line of ``LANES`` + 1 samples shifting two
       positions a cycle, and any added stage has the same depth for every
       group.
     - Bench run ``boundary``: single paths on every likely group boundary and
       at the last tap, checked tap by tap against the model.
   * - R3
     - Lanes without a holding register must unload before the next pass, which
       adds ``LANES`` cycles a pass and misses the bound at 56 lanes.
     - medium
     - Each lane has a 48-bit holding register that unloads during the next
       pass.
     - The result latency figure of every bench run with fragments.
   * - R4
     - With N = 16 a pass of 8 cycles ends before the 40 taps of the previous
       pass are unloaded.
     - medium
     - A pass takes max(N / 2, ``LANES``) cycles.
     - Bench run ``short`` (K = 8, R = 2, S = 1), every tap checked.
   * - R5
     - A record of 65 bits needs two entries, and the record RAM then wraps
       after 64 fragments.
     - low
     - One 64-bit record, identical in the RAM, the AHB window and word 0.
     - Bench run ``records``: 130 markers, all 128 records read back and
       compared with the result port.
   * - R6
     - A reset of the sending side clears held handshake data while the other
       side captures it.
     - high
     - Payloads sit in transfer registers without reset that nothing writes
       while the request or acknowledge is high.
     - Bench runs ``reset_core`` and ``reset_fabric``: each reset alone inside
       an arm handshake and a record read, at several offsets.
   * - R7
     - A synchronizer on ``hresetn`` loses an AHB access in the first cycle
       after release.
     - medium
     - The AHB slave takes ``hresetn`` directly as a synchronous reset.
     - Bench run ``reset_fabric``: a write and a read in the first cycle after
       the release.
   * - R8
     - The tap and record RAMs (63.6 um with halo) do not fit in the northern
       half of the east edge.
     - medium
     - Both RAMs are stacked from the north-east corner down, and the stream
       and result pins take the east edge below them.
     - The floorplan check of the CI flow (macro places, orientation, pin
       edges).
   * - R9
     - Registers cloned after stitching stay out of the scan chains.
     - medium
     - Cloning runs after global placement and before stitching.
     - The scan check of the CI flow (chain flops against all flops).
   * - R10
     - The locked size ceiling of 100,000 cells is twice the estimate.
     - medium
     - No change. The ceiling guards against runaway synthesis, and the size
       target is met by the choice of ``LANES``.
     - The placed cell count of each release (Odiham-CPT release notes,
       release 1.3).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``rst_n`` asserted asynchronously reaches near and far flops of the
       core on different edges, so the result port can send a word from logic
       that is partly in reset. ``hresetn`` had the same fault.
     - high
     - ``rst_n`` passes through two flops and a reset register, so assertion
       and release both reach the core on a ``clk`` edge, four edges after
       the change. ``hresetn`` is specified synchronous to ``hclk`` on both
       edges and is timed as an input.
     - Bench run ``reset_core`` checks the edge count at the stream and result
       ports; static timing of the reset register's fan-out.
   * - S2
     - After an ignored marker the next fragment loads a phase predicted for
       one spacing, so the tracker sees a false error.
     - high
     - Each ignored marker adds f × T to the predicted phase, and the next
       fragment skips the frequency update.
     - Bench run ``backpressure``: a marker ignored during a stall under a
       carrier offset, with phase continuity checked against the model.
   * - S3
     - No rule existed for a fragment with every tap below the noise
       threshold.
     - medium
     - The record carries a path-found bit. Without a path the tracker makes no
       correction, reports no slip and advances by one spacing.
     - Bench run ``events``: a fragment below the threshold.
   * - S4
     - It was not defined whether one arm covers a fragment or a train.
     - medium
     - One arm starts a train, seeds the tracker and clears the record index.
       The core stays armed until abort, 128 records or a fabric reset, and
       finishes the current fragment in each case.
     - Bench runs ``abort``, ``records`` and ``reset_fabric``.

Record read change
------------------

The rule that refuses record reads past ``STATUS.RECORD_COUNT`` (release 1.1)
was reviewed before its RTL was written, from the statement of work's function
section, the interface description with the draft rule, and the change. The
design already behaved as the fixes state in each case below, so every fix is
a statement in the interface, and the RTL change stayed at the compare itself.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A ``rst_n`` pulse of one ``clk`` cycle can reset the core while the
       fabric never sees ``STATUS.CORE_RESET``, so old records stay readable
       with OKAY, against the rule that they can no longer be read.
     - high
     - The interface now gives the minimum ``rst_n`` low time of 20 ns,
       which the integration guide already required, and leaves a shorter
       pulse unspecified.
     - Bench run ``reset_core``: each of the 170 core resets swept across a
       record read is held for at least 25 ns.
   * - E2
     - After a fabric reset cuts a read whose acknowledge is already on its
       way, a second read could end on the stale acknowledge with the first
       read's record.
     - high
     - Did not hold in the design: a read after a fabric reset is sent only
       once the core has dropped the acknowledge of the cut read. The
       interface now says so.
     - Bench run ``reset_fabric``: a fabric reset in every cycle of a record
       read, after which the other record is read first and its data
       compared.
   * - E3
     - The extent of the record window was not stated, so 0xC00 could alias
       record 0.
     - medium
     - The window is 0x400 to 0x7FC, and addresses from 0x800 up are not in
       the map.
     - Bench run ``ahb_errors``: reads of 0x800, 0x804, 0xC00, 0xC04 and 0xFFC
       end with ERROR at a count of 1; bench run ``records``: record 127 is
       refused at counts 125 to 127 and served at 128.
   * - E4
     - For a read behind a waiting record read, the cycle that judges it was
       not defined.
     - medium
     - A read is judged in the cycle in which the slave samples it
       (``ahb_hsel``, ``ahb_htrans`` NONSEQ or SEQ and ``ahb_hready`` high),
       so a read behind a waiting read is judged when that read ends.
     - Bench run ``records``: 640 reads back to back across the landing of
       16 counts, judged by ``irq``; a read sampled at the landing edge is
       refused and one sampled at the next edge is served.
   * - E5
     - After ABORT and ARM, a record that the finishing fragment writes is
       counted, and software that waits for its new train reads the previous
       train's records with OKAY.
     - medium
     - The interface says that the count is the previous train's until a
       ``STATUS`` read shows ``ARMED`` set, and that the two words of a record
       belong to one train unless an arm is taken between their reads.
     - Bench run ``abort``: an aborted fragment's record is counted while
       ``ARMED`` reads 0 and equals its result word 0, and is refused once
       ``ARMED`` reads 1; bench run ``records``: the previous train's records
       read across six arms.
   * - E6
     - The read wait, the snapshot interval and the core reset window were
       given as typical figures, so a bench could not bound them.
     - medium
     - A record read ends at most 10 ``hclk`` cycles after its address phase,
       snapshots land at most 10 ``hclk`` cycles apart, and the two outcomes
       of a core reset are stated by the order of events.
     - Every bench run: a served record read takes 6 to 10 wait states and a
       refused one none; bench run ``reset_core``: the core reset sweep
       accepts only the two outcomes. The snapshot interval is not seen at
       the ports and is not tested.
   * - E7
     - With an arm in flight, a fabric reset left open whether the arm is
       taken, lost or taken after the reset.
     - medium
     - The interface states that the arm is either taken and the core
       disarmed with its counts at 0, or lost with the counts kept, and never
       taken after the reset.
     - Bench run ``reset_fabric``: fabric resets at 13 offsets around an
       ``ARM``; the arm was lost in 1 and taken and disarmed in 12, and the
       core was never armed after the reset.
   * - E8
     - Wording: an OKAY stated without its reset exceptions, ``CORE_RESET``
       listed among the snapshot's fields, the shortest fragment given as 17
       cycles, the last old read's wait left out of the margin after ``ARM``,
       and no priority between a snapshot setting an ``IRQ_STATUS`` bit and a
       write clearing it.
     - low
     - Each corrected in the interface. A clear takes effect in the write's
       data phase, and a snapshot's set in that cycle wins.
     - Bench run ``ahb_errors``: 24 clears swept across count landings; a set
       in the data phase was kept in each of 6 trials. The other items rest
       on reading the interface.

Power recovery
--------------

Release 1.2 lowers the power of the sustained workload at TT from release
1.1's 49.7 mW to at most 22.0 mW, and the power outside the six SRAMs from
9.66 mW to at most 8.2 mW, with the same function, outline, pins and timing.
The plan below was written from the power tables of release 1.1 (run 17)
before the RTL changed. Each estimate is in mW at the workload.

.. list-table::
   :header-rows: 1
   :widths: 4 22 10 32 32

   * - #
     - Measure
     - Estimate
     - Risk
     - Covered by
   * - M1
     - Each SRAM clock pin through a latch-based clock gate enabled by that
       port's access at the same edge. The gate stands where the SRAM clock
       buffer stood, beside the pin, on the input of a leaf buffer of the
       register tree.
     - 30.45 to 2.66
     - A late enable loses an access. The gate's delay clocks the SRAM late
       against its flops. A port enabled by X, or a gate open in shift.
     - The sign-off bench and gate simulation, bit-exact; a bound assertion
       that every enabled port gets its edge and no other port does; a
       lockstep run against release 1.1 comparing each port's accesses; the
       SRAM clock offsets within 30 ps at SS and FF; sign-off setup of each
       gate's enable.
   * - M2
     - The crossings' holding registers clocked only when they load: the
       command payload (hclk), the core's settings, the status payload, the
       record index, address and data. The synchronizers and handshake
       registers stay on the free clock.
     - 0.98 to 0.13
     - A payload frozen while the other side still needs it, or loaded one
       cycle late; the qualified crossings losing their structure.
     - Bench runs ``reset_core``, ``reset_fabric``, ``records``, ``abort``
       and ``ahb_errors``; the lockstep run; the sign-off crossings check.
   * - M3
     - The register file's settings clocked only on a register write or the
       fabric reset.
     - 0.21 to 0.01
     - A reset that no longer reaches a gated register.
     - The four-state reset checks on the RTL and the netlist; bench run
       ``reset_fabric``; the lockstep run.
   * - M4
     - The phase tracker's measurement registers clocked only in the steps
       that follow a path.
     - 0.48 to 0.15
     - An enable that misses a step, so a product or the prediction is
       stale.
     - Every bench run checks each record against the model; the lockstep
       run; a gate enable planted short, seen to fail.
   * - M5
     - The fragment control's geometry clocked in the cycle of an arm and
       the next, and its sample counters and pass sequence only during a
       fragment.
     - 0.25 to 0.08
     - New settings meeting a frozen geometry; a counter frozen at a
       fragment's start or end, or across an abort.
     - Bench runs ``long``, ``short``, ``boundary`` and ``abort``, and the
       benches at 24, 40 and 56 lanes; the lockstep run; a gate enable
       planted short, seen to fail.
   * - M6
     - Every new gate placed where the tree builder puts a gate, so that the
       buffers below it stop with it.
     - 2.09 to 1.70
     - Gated branches balanced coarsely against free ones, so skew and hold
       buffers grow.
     - Sign-off clocks, hold at SS and FF, and the hold buffer count.
   * - M7
     - The correlator lanes and the SRAMs' address and data inputs: no
       change, since the lanes are gated by their passes and the SRAM
       inputs cost about 0.01 mW.
     - no change
     - none
     - Run 17's tables.
   * - M8
     - After routing, a scripted stage swaps SLVT cells to LVT where the
       slack at SS and FF allows, keeping the repair margins.
     - 0.13 to 0.08
     - A swap that eats the setup margin, or a fill cell left beside a cell
       of another flavour.
     - Sign-off slack at SS and FF; sign-off DRC; the SLVT share before and
       after in the stage's report.
   * - M9
     - Spare cells, about 1% of the placed cells, in groups spread over the
       standard-cell area, inputs tied off and outputs open.
     - +0.01 leakage
     - A spare flop taken for a register by the scan or equivalence checks;
       spares crowding a congested area.
     - Sign-off equivalence, structure and DRC; the project's scan check,
       which counts spare flops on a line of their own.

The plan was then reviewed, before the RTL was written, from the
specification, the interface and the plan alone, for faults that the
measures could cause. The review raised the cases below. Where the fix says
that the case did not hold, the RTL already met it as written, and the row
names the test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Changes after a release were made as ECOs on release 1.0's database
       with a frozen clock tree and placement, which cannot take new gates
       on the tree. A new layout sized from the netlist's area would move
       the outline by a row or more.
     - high
     - Release 1.2 is a new layout from the RTL. The core size is fixed at
       release 1.1's (die 149.688 × 115.560 um), and the netlist's area sets
       only the utilization. The specification's section on changes after
       a release says so.
     - Sign-off goals on the die's width and height; the views check, which
       compares the LEF's outline, pins and pin order with release 1.1's.
   * - P2
     - Phase tracker updates made outside the steps after a path (the arm,
       the phase additions of an overrun, a fragment without a found path)
       are lost behind the measurement gate.
     - high
     - Did not hold: the gate covers only the registers that load after a
       path, found or not. The state, the NCO phase and frequency, the
       record index, the slip count and the additions stay on the free
       clock.
     - Bench runs ``late_addition``, ``events`` and ``long``; the lockstep
       run against release 1.1, which compares every result word and
       stream sample.
   * - P3
     - The settings copy or the geometry loads on the arriving request
       rather than on the arm that the core takes, so a finishing fragment
       runs with the next train's settings.
     - high
     - Did not hold: the copy's gate is enabled by exactly the old load
       condition (request taken, not an abort, not armed, core idle), and
       the geometry by the arm pulse and the cycle after it, which covers
       its two register stages.
     - Bench run ``abort``; the lockstep run; the benches at 24, 40 and 56
       lanes.
   * - P4
     - The synchronous core reset does not reach flops behind the new
       gates, or reaches payload registers that must keep their data
       through it.
     - medium
     - Did not hold: every new gate in front of reset flops has the reset
       in its enable, and the payload gates keep their old load
       conditions, which exclude the reset.
     - The four-state reset checks on the RTL and the final netlist; bench
       runs ``reset_core`` and ``reset_fabric``.
   * - P5
     - "During a fragment" left the pass sequence, the unload and the
       spacing counter open to being frozen.
     - medium
     - Did not hold: the pass sequence runs from the last sample to the
       end of the unload whatever the arm state, the counters during
       accumulation, and the spacing counter stays on the free clock.
     - Bench runs ``short``, ``boundary`` and ``abort``; the benches at 24,
       40 and 56 lanes; the lockstep run.
   * - P6
     - An SRAM enable that is X after reset gives an X edge that an
       edge assertion passes, and the SRAM gates are open in shift.
     - medium
     - The power checks also fail on an SRAM enable that is X after the
       reset. In shift the SRAMs are clocked at every edge, as they were in
       release 1.1, and their contents are undefined after a scan test; the
       specification says so.
     - ``make power-check``; the four-state reset checks.
   * - P7
     - A clock gate in place of the SRAM clock buffer delays the SRAM clock
       past the 30 ps bound, or moves hold into the SRAM inputs.
     - medium
     - Held in the first layout (run 19), which missed the bound by up to
       0.6 ps. The gate is an SLVT ICGx5, taken off the tree like the pin
       was, and hung on the leaf input that clocks its SRAM nearest +12 ps
       on the estimated wires. Run 20 gives the offsets (+14.9 to +21.2 ps)
       and the hold buffer count (2,632 against 2,790).
     - The clock report at SS and FF; sign-off hold at FF.
   * - P8
     - A payload gate enabled a cycle later than the old load, or the type
       bit of the command behind the arm's gate, breaks the qualified
       crossings or turns an abort into an arm.
     - medium
     - Did not hold: each payload gate's enable is the old load condition
       itself, and the command type loads on an arm or an abort.
     - Sign-off crossings; bench runs ``abort`` and ``records``; the
       lockstep run.
   * - P9
     - A refused or idle write reaches a setting through its gate.
     - medium
     - Did not hold: the settings gate is enabled by the slave's accepted
       register write, as the old hold was, or the fabric reset. The
       interrupt registers stay on the free clock.
     - Bench run ``ahb_errors``; the lockstep run, which compares every
       AHB response.
   * - P10
     - A record read that meets a tracker write takes the wrong data when
       the payload gate follows the request.
     - medium
     - Did not hold: the payload gate is enabled by the returned read
       (``record_return``), as the old load was.
     - Bench run ``records``; the lockstep run.
   * - P11
     - Spare flops outside the chains break the rule that every flop is
       scanned.
     - low
     - The design-for-test rule now excludes spare flops, whose clocks are
       tied off. Each group's inputs share one tie cell.
     - The project's scan check, which counts spare flops on a line of
       their own.
   * - P12
     - A Vt swap after routing leaves fill of another flavour beside a
       swapped cell, or swaps clock cells.
     - low
     - The recovery stage skips clock cells and gates, and places the fill
       again after the swaps.
     - Sign-off DRC and slack at SS and FF.
   * - P13
     - The fragment control's estimate is optimistic for a workload that
       is busy 99% of the time, and the total target rests on all ten SRAM
       gates.
     - low
     - Run 20 reports each measure's result against its estimate, and the
       SRAM ports' edge rates in the new power table.
     - The power tables of the release run.
   * - P14
     - Shift paths between new gated branches and free flops may miss
       hold.
     - low
     - The sign-off hold figures include the shift mode at SS and FF.
     - Sign-off slack in the shift mode.

Spare cells
~~~~~~~~~~~

The layout of release 1.2 (run 20) carries 484 spare cells, 1.0% of the
48,096 placed logic cells before the spares, in 44 groups of 11 with two
tie-low cells each (572 cells with the ties). Every point of the rows lies
within 18.0 um of a group's centre, 8.6 um on average. The largest distance
from a point of the standard-cell area, on a 2 um grid, to the nearest spare
of each kind is:

=========  ======  ========================  =====================
Kind       Spares  Cells                     Largest distance (um)
=========  ======  ========================  =====================
inv        88      INVx1                     17.4
sdfh       88      SDFHx1                    17.2
buf        44      BUFx2                     18.9
nand2      44      NAND2x1                   18.6
nor2       44      NOR2x1                    18.0
aoi21      44      AOI21x1                   17.8
oai22      44      OAI22x1                   18.6
mux        44      AO22x1 with INVx1         18.2
=========  ======  ========================  =====================

The mix follows the netlist's most used functions (inverters 10,960, scan
flops 9,691, buffers 3,471, OAI22 2,411, NOR2 1,822), with NAND2 and AOI21
kept as general gates. ``runs/spare_cells.csv`` lists each spare's name,
cell and place.

FULL interrupt
--------------

Release 1.3 adds ``IRQ_STATUS.FULL`` and its enable (Odiham-CPT interface,
interrupts) as a metal-only ECO on release 1.2's layout, so that the base
masks are reused. The RTL change is three lines of width and one line of
logic in the crossings: the status event compares bit 7 of the snapshot's
record count with bit 7 of the previous snapshot's, as the other events
compare their counts.

ECO plan
~~~~~~~~

The patched logic is built from the spare cells alone, in M1 to M5 and V1 to
V4. The ECO's map (``eco/eco2_map.txt`` in release 1.3's commit, f3a2f34)
gives each gate's kind and nets, and ``flow/eco_spares.py`` in the same
commit checks the patched netlist against the netlist of the patched RTL
before the layout changes. Main has since folded the patches into ``rtl/``
and ``tb/``, and builds release 1.3 from that commit.

=================  ======  ========================================================
Function           Spares  Built on
=================  ======  ========================================================
FULL event         1       NAND2 of the snapshot's count bit 7 and the previous
                           snapshot's bit 7 inverted (both flops' existing nets)
FULL register      5       SDFH; AO22 for keep or clear (the existing write select
                           of ``IRQ_STATUS`` and write data bit 5), NAND2 for the
                           next state, AOI21 for the synchronous fabric reset,
                           INV for write data bit 5
Enable register    5       SDFH; NOR2 and AOI21 for the write of ``IRQ_ENABLE``
                           (its existing select), NOR2 for the reset, INV
``irq``            2       INV of the old next state's complement, OAI22 that ORs
                           in FULL with its enable; it drives the existing
                           inverter in front of the ``irq`` register
Read data bit 5    3       AO22 of the existing read loads of the two register
                           words with the merged next states, NOR2 with the read
                           mux's OR, INV into the data register's input gate
=================  ======  ========================================================

- Clocks. Each new flop takes the free-running leaf net of the fabric clock
  that clocks its scan neighbours, so that its clock arrives with theirs. The
  ``IRQ_STATUS`` registers also run on the free clock, on another leaf.
- Scan. Both new flops join the fabric's chain, next to fabric flops of the
  same leaf, and take the next flop's scan enable net. That chain then holds
  two flops more than the shortest, so two core flops move from it into two
  of the shortest chains, each between two flops of its own leaf where one is
  near. The 8 chains stay within one flop of each other.
- Routing. Only the nets whose pins change are routed again: the new nets, the
  nets that the patch reads, the rewired pins' old nets, the spares' tie nets,
  the clock leaf, the scan enable nets and the scan links. A changed net must
  not have wires above M5, and the stage stops if one has. Every other wire is
  held as special wiring while the router runs, so that it moves no neighbour.
- Timing. The registers run at hclk (2.5 ns). The slowest new path is the read
  data bit from the address ports, with half the period as input budget.

Review of the plan
~~~~~~~~~~~~~~~~~~

The plan was reviewed before the layout changed, from the specification,
the interface and the plan with the RTL patch, for faults that the change
could cause. Where the fix says that the case did not hold, the design or the
stage already met it, and the row names the test or run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - Clock, scan enable and reset nets that the patch touches may run above
       M5, so the ECO either stops or routes them again lower down, which
       moves the clock arrival at every sink of a leaf.
     - high
     - Did not hold as feared. The stage picks only nets wired no higher than
       M5 (the fabric reset is taken from a buffer of the reset tree that
       stays below M6) and stops otherwise. The rerouted leaf's sinks are
       timed with every other path.
     - Sign-off ``frozen`` (layers), ``slack`` and ``clocks`` on the ECO's
       layout; the clock arrivals in the ECO's run record.
   * - X2
     - The new and moved scan links and the FULL event path are short and
       may miss hold at FF, in either mode.
     - high
     - Each new or moved flop sits between two flops of its own domain on one
       leaf where one is near; spare buffers are left for hold. Sign-off
       times hold at SS and FF in both modes.
     - Sign-off ``slack`` (hold, ``func`` and ``shift``); ``make scan-sim``.
   * - X3
     - A new fabric flop on the core side of the lockup latch, or a core flop
       moved between flops of another domain, needs a lockup latch, and no
       spare latch exists. The balance holds only with two chains at the
       shortest length.
     - medium
     - Did not hold. Links are taken only where both ends are registers of
       the flop's own clock, so the new flops sit behind the latch. Five
       chains were at the shortest length (1,211).
     - The project's scan check (domain change without a latch, balance);
       ``make scan-sim``. No ATPG is run (Odiham-CPT release notes,
       deliverables and limits of release 1.3).
   * - X4
     - ``irq`` and the read data must take the merged next states, with the
       reset where the RTL has it, or ``irq`` lags a cycle or is high in
       reset.
     - medium
     - Did not hold. ``irq`` takes the new flops' D nets, which carry the
       reset, and the read data the merged next states, as the RTL does.
     - ``flow/eco_spares.py``; sign-off ``equiv`` and ``rtl``; the patched
       bench.
   * - X5
     - The plan's cell table did not add up, and the map's polarities could
       not be checked from it.
     - medium
     - The table was corrected (16 spares). The map's check was seen to fail
       on a map with the clear's select taken from ``IRQ_ENABLE``'s. A first
       map ORed the read data term in without the read's load condition; the
       sign-off equivalence check failed it on the read data register, and the
       map's check, whose weighted patterns had missed it, now drives the
       address bus to the two words in most patterns and fails it too.
     - ``flow/eco_spares.py`` (fails on that map); sign-off ``equiv``.
   * - X6
     - An abort or fabric reset in the 128th fragment lets it finish, so
       ``FULL`` can come after ``TRAIN_END``, or after a new ``ARM``.
     - medium
     - The interface states it, and the rule for state read after ``ARM``
       now covers ``FULL``.
     - Interface, interrupts and record reads. The bench's ``abort`` run
       aborts the 128th fragment at three points and its ``reset_fabric``
       run resets the fabric at four (testbench notes, FULL at the 128th
       record). No run writes ``ARM`` behind such an abort before the
       128th record lands.
   * - X7
     - A release 1.2 driver that clears with ``0x1F`` leaves ``FULL`` set and
       ``irq`` high; software cannot tell the releases apart by ``CONFIG``.
     - medium
     - The interface and the integration guide state both, and how to tell
       the releases apart.
     - Interface, interrupts; integration guide, interrupts.
   * - X8
     - The documents did not define ``FULL``.
     - medium
     - The interface and the specification define it for release 1.3.
     - Interface, registers and interrupts.
   * - X9
     - A core reset around the 128th record write may leave ``FULL`` unset,
       or set with the count back at 0.
     - low
     - Both outcomes are stated in the interface. No case sets ``FULL``
       twice.
     - Interface, interrupts. The bench's ``reset_core`` run sweeps the
       core reset across the 128th record write at 13 offsets, from 12
       ``clk`` edges before it to 60 after, and accepts only the outcomes
       that the order of events allows (testbench notes, FULL at the 128th
       record).
   * - X10
     - The new gates slow the existing read data bit 5 paths.
     - low
     - Every path to the read data register and the new flops is timed at
       sign-off.
     - Sign-off ``slack``; the worst paths through the patch in the ECO's
       run record.

Spares after ECO 2
~~~~~~~~~~~~~~~~~~

ECO 2 took 16 spares from groups 34, 38 and 41, round the register file
and the AHB slave (``runs/spare_cells.csv`` marks each with the function it
took). The spares left leave every kind within 35.1 um of every point of the
rows, on the 2 um grid that the spares stage used (``flow/spare_record.py``).
The largest distances now lie at the north edge above the register file,
where the used groups were the nearest:

=========  ====  ===========  =====================
Kind       Left  Used         Largest distance (um)
=========  ====  ===========  =====================
inv        85    3            17.5
sdfh       86    2            22.5
buf        44    0            18.9
nand2      42    2            27.0
nor2       41    3            35.1
aoi21      42    2            27.1
oai22      43    1            23.5
mux        42    2 AO22, 1    27.0
                 INV
=========  ====  ===========  =====================

A later fix near the register file would reach the next groups, 28, 33 and
27, 14 to 25 um from it.

Bounds at both clock grades
---------------------------

Main's testbench runs every test with ``clk`` at 890 ps and again at 801 ps,
and the interface gives each figure that counts cycles of one clock for an
event in the other as a bound of the two periods (Odiham-CPT interface, clock
crossings). A review from the interface, the specification and the
testbench's notes looked for bounds that would pass a design that is wrong
at either grade, or fail one that is right, and tried its suspicions with
scratch copies of the RTL and with runs at periods between and beyond the
grades. Each row below was fixed in the bench or the interface, and the
covering test was seen to fail on the wrong design that the row names, except
where the row says otherwise. The record-read wait states, the end of a
record read, the ``rst_n`` pulse, the 176-cycle margin after ``ARM``, the
core reset's action at the 4th ``clk`` edge and the core reset sweeps' zones
held as stated.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - No bench check timed a status snapshot, so a design with one more
       synchronizer flop on the status request or acknowledge (intervals of
       8 to 10 ``hclk`` cycles, ``ARMED`` up to 13 edges after an arm, the
       first snapshot 11.25 ns after ``hresetn``) passed every run at both
       grades.
     - high
     - The ``ahb_errors`` run ends with a train that changes
       ``OVERRUN_COUNT`` in every cycle and reads ``EVENTS`` in every cycle,
       so every landing shows and each interval is checked against the
       intervals that the two periods allow. ``ARM`` and ``ABORT`` are
       followed by ``STATUS`` reads in every cycle, and ``ARMED`` must change
       within the end-to-end bound that the interface now states. The first
       snapshot after ``hresetn`` is timed from ``irq``.
     - Bench runs ``ahb_errors`` and ``reset_fabric`` (testbench notes,
       crossing figures); both planted flops fail them.
   * - G2
     - The landing trials of ``FULL`` and the ``IRQ_STATUS`` clear sweep
       stepped their writes by a fixed count, which never crossed the
       snapshot when snapshots land every 6 ``hclk`` cycles, so a correct
       design failed at periods from 0.805 to 0.855 ns, and at 801 ps after
       some of them.
     - medium
     - Each trial is aimed at a snapshot predicted from one that the bench
       has seen, with the handshake legs of the interface on exact edge
       times. The steps pass from 0.75 to 1.0 ns and take one landing trial
       at each grade.
     - Bench runs ``records`` and ``ahb_errors`` (testbench notes, aimed
       trials); the fault ``full_clear_wins_over_set`` and a clear that wins
       over any set still fail them.
   * - G3
     - ``STATUS.CORE_RESET`` was read one ``hclk`` edge later than the
       interface allows, so a flag delayed by one register passed.
     - medium
     - ``STATUS`` is read in every cycle as the reset acts, and the flag must
       show from the 3rd edge after the reset register changes.
     - Core reset steps of every run (testbench notes, crossing figures).
   * - G4
     - The clearing of ``CORE_RESET`` after the release was bounded only by a
       60-read poll.
     - medium
     - Eight ``STATUS`` reads follow each release, and the flag must be clear
       from the 3rd edge after the core leaves reset.
     - Core reset steps of every run; a flag held 8 cycles longer fails.
   * - G5
     - In the first cycle in which ``STATUS`` shows ``CORE_RESET``, its other
       fields still hold the last snapshot, and a record read judged in that
       cycle ends with ERROR after one wait state; the interface said that
       the count is 0 whenever the flag shows.
     - low
     - The interface states that cycle and its outcome. The RTL is
       unchanged. The bench requires the two ``STATUS`` values of that cycle
       and the next, and a cut read in that cycle must wait exactly once.
     - Bench run ``reset_core`` (core reset sweep across a record read); a
       design that reads the count as 0 with the flag fails.
   * - G6
     - The ``FULL`` cases judged their outcomes against a fixed 16-cycle
       snapshot bound that the interface no longer states.
     - low
     - The thresholds come from the interface's bounds at the run's periods.
       No outcome changed; no planted design was seen to fail on this alone.
     - Bench runs ``abort`` and ``reset_core`` (FULL at the 128th record).
   * - G7
     - The interface gave an interval of up to 8 and a first snapshot after
       an arm of up to 11 ``hclk`` cycles at 890 ps, which cannot occur, and
       repeated the interval as fixed numbers elsewhere.
     - low
     - The interface gives the intervals that can occur (6 to 7 at 890 ps, 6
       at 801 ps) and 10 and 9 after an arm, and the other sections refer to
       its table.
     - Interface, clock crossings; the bench checks the same intervals (G1).
   * - G8
     - The interface said that a change caught in an edge's setup window is
       still taken within one period; it is taken up to one period and the
       setup time later.
     - low
     - The interface counts edges with the setup and hold windows, gives the
       margin at each grade (97 ps on the status legs at 801 ps, the
       tightest), and states why the bench's zero-setup count holds in RTL
       simulation.
     - Interface, clock crossings. Text only, no check.
   * - G9
     - The arm race failed a design with one more synchronizer flop on the
       command request, which keeps every figure of the interface.
     - low
     - Each attempt starts a set number of edges after a predicted snapshot,
       spanning the longest interval, and the edge parity changes after
       eight attempts.
     - Bench run ``ahb_errors`` (testbench notes, aimed trials); the planted
       flop now passes at 0.75 to 1.0 ns. The same flop on the command
       acknowledge was not tried.
   * - G10
     - The record-read notes were stale: a reference read of 5 wait states
       at 801 ps that the simulators never took, one range for every read,
       and both ends of the range claimed for each run.
     - low
     - A read with the record handshake idle must wait at most 3 + n(8 Tc)
       cycles, the core reset sweep starts from the shortest read of the
       grade, and the notes say that both ends were reached over the twelve
       runs together.
     - Bench runs ``records`` and ``reset_core``; a design with one more flop
       on the record acknowledge fails the idle-read bound.

The 1.248 GHz grade
-------------------

The plan for release 1.4 (Odiham-CPT specification, speed grades) was
reviewed from the statement of work, the specification and the interface,
with run 31's placed and routed timing reports, before any decision on the
RTL. The review recomputed the period budget, the stream path's stages, the
lanes and their feed, the clock-gate enables and the crossings at a period
ratio of 3.12. The six stages and the latency of 6, the stage logic against
the RTL, the 4 of 5 input pattern at the marker and stream, the feed's
fanout, the SRAM clock offsets, the gating checks, the crossings' maximum
delays in the SDC, the interface's zero-delay figures at both grades, the
result latency in cycles and the scaled power goal held as stated.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The plan claimed one set of firmware settings for both grades.
       ``SPACING``, ``FREQ_SEED`` and the frequency gain count core cycles:
       with the base grade's values at 801 ps the markers come 13,268 cycles
       apart against 11,941 programmed, and every fragment counts a spacing
       error and a slip of 0.51 turn.
     - high
     - The specification gives the settings that follow Tc, their
       formulas and the reach of ``SPACING`` at each grade (13.44 ms and
       14.93 ms); the integration guide repeats them for firmware.
     - Model cases ``workload`` and ``four_in_five``, one train at each
       grade with its own settings, both played in the bench's workload run.
   * - F2
     - The plan said that the minimum ``SPACING`` and the throughput stay as
       they were. The fragment's own length in cycles grows at 4 of 5, so
       the nominal train's minimum rises from 11,941 to 12,957 cycles and
       the real input sustains 0.627 samples a cycle (783 Msps), against
       0.6808 (765 Msps) at 890 ps.
     - medium
     - The specification states both minimums and both rates, and that the
       throughput goal of the fast grade reads the ``workload`` case at 801
       ps, which shows that the cycle behaviour is unchanged. The locked
       testbench prints no sustained rate for ``four_in_five``, so its rate
       is derived from the case's markers, not measured.
     - Sign-off goal ``bench_sustained_samples_per_cycle`` and the locked
       goal ``bench_sustained_overruns`` in cpt_fast.toml; ``four_in_five``
       passes its stream, record and result checks at 801 ps.
   * - F3
     - The interface held only the two setup times against the status legs'
       97 ps at 801 ps. The legs also start late by a clock-to-output delay
       and wire on each side, over 100 ps at SS, so an acknowledge valid at
       H0 + 60 ps misses a ``clk`` edge at H0 + 55 ps and the snapshot
       interval becomes 7.
     - medium
     - The interface restates the condition with the clock-to-output delays
       and wires, and gives the longer silicon figures at 801 ps (wait
       states 5 to 8, interval 6 to 7, first snapshot after an arm within 10,
       ``ARMED`` by the 11th edge). The RTL and the testbench keep the
       zero-delay figures, which RTL and gate simulation show.
     - Interface, clock crossings. Text only; no simulation has the flops'
       delays.
   * - F4
     - The stream-path table built its stages only from the registers that
       the sample bits reach, so it gave +575 ps for stage 1 to 2 and +37 ps
       for stage 3 to 4, where the table path (+17 ps) and the sign flops
       (+18 ps) bind.
     - low
     - The stream-path check adds to each stage the registers ahead of the
       next stage that no stage holds, and the valid, marker and NCO
       registers to the first, and prints each hop's slack from every
       register of the stage beside the sample registers' slack.
     - make check on run 31: stage 1 to 2 now +16.6 ps, stage 3 to 4 +17.7
       ps; on run 33's sign-off parasitics +23.4 and +22.2 ps.
   * - F5
     - The budget's clock row (−31 ps) did not match its text, which gives
       13 + 13 − 9 = 17 ps; the rest is the local skew of the worst lane
       path.
     - low
     - The budget has a row for the derate less reconvergence (−17 ps) and
       one for the local skew (−14 ps).
     - Specification, speed grades. Text only.
   * - F6
     - The feed's SRAM access read "240 ps (218 ps with the derate)", the
       wrong way round.
     - low
     - 218 ps typical, about 240 ps with the 10% derate, marked as an
       estimate.
     - Specification, speed grades. Text only.
   * - F7
     - The plan said that every clock gate takes its enable from flops of
       its own edge. The settings gate's enable includes the command's
       abort bit, an ``hclk`` transfer register.
     - low
     - The specification names the exception: the bit is held while the
       command request is high, read only behind the request's
       synchronizer, and its path is bounded by the crossings' maximum
       delay.
     - Sign-off crossings check (qualified payload
       ``u_cdc.command_is_abort``).
   * - F8
     - The plan left out the ports' inside budgets at 801 ps, the reach of
       ``SPACING`` and the exact periods of the two grades.
     - low
     - The specification gives 481, 401 and 356 ps inside the block for the
       sample, stream and result ports, 13.44 ms, and 801.28 and 890.31 ps,
       signed off at 801 and 890 ps.
     - Specification, timing plan and speed grades. Text only.

Release 1.5 testbench
---------------------

The testbench of release 1.5 adds the power runs at one grade, measures the
fast grade's own input and closes the last open items of X6 and G9. Each row
below names what the addition checks and the run that covers it. The figures
come from the sign-off bench checks of both configurations (``signoff run`` on
``signoff/cpt.toml`` and ``signoff/cpt_fast.toml``, ``--only bench``) on this
bench and the unchanged RTL, where every run passed at both grades.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Every run played both grades, so the power check, which takes the
       core clock's period over the whole run, could not judge a run at
       890 ps.
     - medium
     - ``+one_grade`` plays a run at the period of ``+period_ns`` alone, and
       a ``+fast_case`` in that part. The power runs are ``+test=workload
       +one_grade`` at 890 ps and ``+test=short +case=four_in_five
       +one_grade`` at 801 ps. The design files keep both grades for every
       run.
     - Both power runs, repeated by hand from the ``.cmd`` files of the bench
       checks, ended with ``BENCH PASS`` and ``first_grade_end_ns`` 53800.4
       and 42125.4 (testbench notes, clock grades).
   * - T2
     - The bench printed no rate for ``four_in_five``, so the fast grade's
       0.627 samples a cycle was derived from the case's markers and not
       measured (F2).
     - low
     - The workload run prints ``fast_samples_per_cycle``,
       ``fast_fragments`` and ``fast_overruns`` for the ``+fast_case`` case,
       in the part where it plays, with the arithmetic of the ``sustained_``
       figures, which are unchanged.
     - Bench run ``workload``, which printed 0.6274 samples a cycle (3 ×
       8,128 samples in 38,863 cycles), 4 fragments and 0 overruns at 801 ps
       in both configurations.
   * - T3
     - No run wrote ``ARM`` behind an abort in the 128th fragment before
       the 128th record landed, the case in which ``FULL`` follows the
       ``ARM`` (X6).
     - medium
     - The ``abort`` run ends with that case. ``ARM`` follows the abort as
       soon as ``STATUS`` allows it, 162.7 to 185.6 ns before the record
       write. The record must be counted and served for the aborted train
       with ``ARMED`` clear until the arm shows, ``FULL`` must come after
       ``TRAIN_END`` and stay set with ``RECORD`` and ``irq`` once the arm
       shows, and record 127 must then be refused.
     - Bench run ``abort`` at both grades (testbench notes, FULL at the
       128th record); a register file in which the arm's snapshot clears
       ``FULL`` fails it at both grades and passed the earlier bench. An
       ``ARM`` between the record write and the landing of the count is not
       driven.
   * - T4
     - One more synchronizer flop on the command request arms the core one
       ``clk`` edge past the 4 Tc that the interface allows after the
       request rises, so G9's design does not keep every figure of the
       interface. The bound in ``hclk`` edges and the snapshots did not
       show it, and it passed every run at both grades.
     - medium
     - The second arm race of ``ahb_errors`` requires the marker taken
       after the ARM to come by the edge after the last ``clk`` edge within
       4 Tc of the request. At 801 ps no snapshot can show an arm one edge
       late. The flop is a planted fault of the sign-off
       (``command_request_third_flop``).
     - Bench run ``ahb_errors``; the planted flop fails it once in each part
       at both grades (testbench notes, arm races).
   * - T5
     - One more synchronizer flop on the command acknowledge was never tried
       (G9).
     - low
     - Tried, and it passes every run at both grades. It keeps every figure
       of the interface. ``ARMED``, the snapshots and the record reads are
       unchanged, and only ``COMMAND_BUSY`` stays set longer (clear 7 to 9
       ``hclk`` edges after a command's data phase against 5 to 6, in a
       scratch copy of the bench that printed it), which the interface does
       not bound. It is not a fault of the sign-off.
     - None. A check would need a bound for ``COMMAND_BUSY`` in the
       interface (testbench notes, crossing figures, planted faults).

Train parity
------------

Each status snapshot set the count bits of ``IRQ_STATUS`` only where a count
rose against the previous snapshot, and an arm clears the counts. A new
train's first overrun that came before the first snapshot after the arm
showed a count below the previous train's, so ``OVERRUN`` was lost. The core
now flips a parity bit at each arm that it takes and sends it in the status
payload, and the fabric compares the first snapshot of a new train with counts
of zero (Odiham-CPT interface, interrupts). The rows below list what the
change was checked against and what no run drives.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - An overrun that a new train takes before its first snapshot set no
       ``OVERRUN`` where the previous train had more overruns, in 5 or 6 of
       8 trials at each grade.
     - high
     - The train parity above.
     - Bench run ``events``, eight trials at each grade (testbench notes,
       overruns after an arm); the planted faults
       ``overrun_compared_across_arm`` and ``train_parity_not_sent`` fail it.
   * - P2
     - ``RECORD``, ``SPACING``, ``SLIP`` and ``FULL`` had the same cause, and
       escaped it only because their first rise in a train needs at least
       176 ``clk`` cycles, longer than the first snapshot after an arm takes
       (10 ``hclk`` cycles at most).
     - medium
     - The same compare with zero serves every count, and ``FULL`` is set
       by a first snapshot that shows 128.
     - Not driven with a count above 0, since no input reaches it within
       the first snapshot. The branch is shared with ``OVERRUN`` (P1).
   * - P3
     - ``TRAIN_END`` was lost where an abort and the next arm both fell
       between two snapshots.
     - low
     - The first snapshot of a new train sets ``TRAIN_END`` where the
       previous snapshot showed ``ARMED`` or this one shows it clear.
     - Not driven. The fastest ``ARM`` behind an ``ABORT`` is taken about
       7 ``hclk`` cycles after it, against snapshot intervals of 6 to 7, and
       whether the two can fall between two captures was not worked out.
       The bench checks that no trial of P1 sets ``TRAIN_END``.
   * - P4
     - One bit tells two trains apart only if two arms never fall between
       two captures.
     - low
     - None needed. A second arm needs ``ABORT`` and ``ARM`` written after
       the first, each after ``COMMAND_BUSY`` of the one before has
       cleared, at least 12 ``hclk`` cycles in all against the longest
       snapshot interval of 7.
     - Reasoned from the interface's crossing figures, not proved.
   * - P5
     - A core or fabric reset clears the snapshot and returns the core's
       parity to 0, which could read as a new train.
     - medium
     - A cleared snapshot and the first capture after it are compared as
       they stand, so a reset starts no train. The first attempt compared
       the cleared snapshot too, and set ``TRAIN_END`` at a core reset of a
       disarmed core.
     - Bench run ``records`` (core reset over a full train), which failed
       on the first attempt, and every reset run.
   * - P6
     - The interface now bounds ``COMMAND_BUSY`` (4 to 5 ``hclk`` cycles
       after a command's data phase at 890 ps, 4 at 801 ps), so one more
       flop on the command acknowledge (T5) breaks a stated figure.
     - low
     - None in the RTL, which keeps the bound.
     - Not checked: no run measures ``COMMAND_BUSY`` against the bound, so
       that flop still passes every run.

Release 1.4 as handed off
-------------------------

Release 1.4's README, sign-off configurations and pending list were reviewed
against the statement of work before release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The README's table of targets left out three of the statement of
       work's: about 50,000 placed cells, six SRAM macros, and a 1.3:1
       outline at 54% starting utilization.
     - low
     - The table gives each with its run: 49,872 placed cells, six SRAMs
       (four register files and two single-port RAMs), and a 1.295:1 die at
       54.1% utilization at the start and 63.2% after the flow.
     - README, targets and results. Text only.
   * - H2
     - The 890 ps configuration could not be signed off: its power, IR and
       power-goal rows stood in the pending list with 'tool:' reasons, and
       the project's own stand-ins judged them. The rows stated the
       command's behaviour correctly, and its message asked for a workload
       run at the signed-off period, which the locked testbench could not
       give.
     - high
     - Each configuration's power run plays one grade alone (T1), so the
       sign-off's power and IR checks and the power goals judge both
       grades. The pending list is empty, and ``make power-goals`` and
       ``make ir-check`` are gone.
     - Sign-off ``power``, ``ir`` and ``goals`` in both configurations.
