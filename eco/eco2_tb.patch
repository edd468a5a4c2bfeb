--- a/tb/README.rst
+++ b/tb/README.rst
@@ -34,7 +34,10 @@
 
 Every pass of a case ends with the design's counts compared with the model's. After a
 whole pass ``STATUS.ARMED``, ``STATUS.RECORD_COUNT`` and the three counts of ``EVENTS``
-must equal meta words 8, 6, 3, 4 and 5 of the case. A pass that a fabric reset or an
+must equal meta words 8, 6, 3, 4 and 5 of the case. After a pass from reset ``IRQ_STATUS``
+must hold the bit of every count that is not 0, ``TRAIN_END`` where ``ARMED`` is 0 and
+``FULL`` where the count is 128, and nothing else, and ``irq`` must be high exactly while a
+set bit is enabled. A pass that a fabric reset or an
 abort cuts short is compared with counts derived from the case up to the cut: every
 marker that starts no case fragment is an overrun, the distance between accepted
 markers mod ``SPACING`` gives the spacing errors, and bit 62 of word 0 of each fragment
@@ -93,10 +96,13 @@
 ``records``       records       as short, over 128 records, with an overrun in the last cycle
                                 before the disarm and a marker not counted in the first cycle
                                 after it, ``RECORD_COUNT`` 128, ``ARMED`` 0, ``RECORD``,
-                                ``OVERRUN`` and ``TRAIN_END`` interrupts, record 127 read while
-                                the count rises to 128, then a core reset, a train of constant
-                                fragments with reads across each count, and ARMs over the old
-                                records (see Record reads)
+                                ``OVERRUN``, ``TRAIN_END`` and ``FULL`` interrupts, record 127
+                                and ``FULL`` read while the count rises to 128, clears of
+                                ``FULL`` across twelve fabric resets with the core full and
+                                ``FULL`` against its enable, then a core reset, a train of
+                                constant fragments with reads across each count, ARMs over the
+                                old records (see Record reads), and a second train of 128
+                                records with an ARM over it (see FULL interrupt)
 ``backpressure``  backpressure  as short with ``res_ready`` from the case, held words
 ``events``        events        as short, on a case with overruns, spacing errors, a slip and a
                                 fragment without a path
@@ -157,10 +163,14 @@
 Figures
 -------
 
-The sign-off bench check (``signoff run signoff/cpt.toml --only bench``) passed all twelve
-runs on the RTL of this version. The runs took 5.9 s of simulation under Verilator, 53 s with
-the build. The coverage check (``--only coverage,mutants``) covered 1,292 of 1,292 lines and
-611 of 611 branches.
+The sign-off bench check of ECO 2 (``signoff run signoff/cpt_eco2.toml --only bench``)
+passed all twelve runs on the patched RTL, in 44 s and 52 s with the build in two runs, and
+``make bench-sim`` on the patched copy passed them in the four-state simulator with the same
+figures for ``records``. The coverage check (``--only coverage,mutants``) covered 1,298 of 1,298 lines and
+607 of 613 branches. The six branches left are the implicit else arms of registers in
+``cpt_cdc`` whose clock gate opens on the same condition, so they run only with ``scan_en``
+high. Release 1.2's RTL and bench give the same two figures under the same version of the
+sign-off command.
 
 =================================  ================  ======================
 Run                                Core clock edges  Worst result latency
@@ -169,7 +179,7 @@
 ``short``                          4,026             253
 ``long``                           153,661           2,641
 ``boundary``                       33,276            721
-``records``                        93,169            245
+``records``                        149,683           245
 ``backpressure``                   20,225            705
 ``events``                         21,596            550
 ``reset_core``                     187,596           387
@@ -241,11 +251,17 @@
 =============================  ================  ===================================================
 Sweep                          Run               Result printed by the sign-off bench run
 =============================  ================  ===================================================
-record 127 at the last counts  ``records``       refused 27, 56 and 54 times at counts 125, 126 and
-                                                 127, served 8 times at 128, 2 reads undecided
-reads across each count        ``records``       16 fragments, 640 reads (124 OKAY, 516 ERROR), an
-                                                 address phase at the landing edge (refused) in 7
-                                                 fragments and one edge after it (served) in 5, 4
+record 127 at the last counts  ``records``       refused 24, 50 and 49 times at counts 125, 126 and
+                                                 127, served 7 times at 128, 2 reads undecided
+``FULL`` at the last counts    ``records``       clear in 4, 9 and 8 reads at counts 125, 126 and
+                                                 127, set in 2 reads at 128
+``FULL`` clears                ``records``       12 fabric resets, set in the data phase of a clear
+                                                 in 3 (kept in 3), in its address phase in 3 (kept
+                                                 in 0), after a clear in 3 and before the first
+                                                 clear in 3
+reads across each count        ``records``       16 fragments, 640 reads (127 OKAY, 513 ERROR), an
+                                                 address phase at the landing edge (refused) in 4
+                                                 fragments and one edge after it (served) in 8, 4
                                                  reads of the record before served with the count
                                                  landing during their wait
 ARM over old records           ``records``       105 reads, 39 served before the arm showed, 60
@@ -272,6 +288,76 @@
 rise in a data phase) and in which the record window is decoded from address bit 10 alone
 (0xC00 and 0xC04 served).
 
+FULL interrupt
+--------------
+
+``IRQ_STATUS.FULL`` (bit 5) is set by the snapshot that first shows a ``RECORD_COUNT`` of 128,
+and ``IRQ_ENABLE`` bit 5 enables it on ``irq``. Only a train of 128 records reaches that count,
+so the ``records`` run checks the bit around the full train of the case and then with the core
+held full:
+
+==========================  ===================================================================
+Step                        Checks
+==========================  ===================================================================
+count rising to 128         each list of the reads of record 127 starts with an ``IRQ_STATUS``
+                            read right before a ``STATUS`` read and ends with one right after
+                            a ``STATUS`` read, and ``FULL`` must be clear before a count below
+                            128 and set after a count of 128
+end of the case             ``IRQ_STATUS`` 0x33, then cleared, and still 0 with ``irq`` low 60
+                            ``hclk`` cycles later, which take several snapshots of 128
+fabric resets, core full    twelve trials of the clear sweep with writes of ``FULL`` alone
+                            (see below)
+fabric reset, no write      ``IRQ_STATUS`` 0x23 with ``irq`` low, since ``IRQ_ENABLE`` is back
+                            at 0, and 0x20 after a write of 0x1F. ``irq`` must be low with
+                            ``IRQ_ENABLE`` 0x1F and high with 0x20, which must read back.
+                            After a write of 0x20, ``IRQ_STATUS`` must stay 0 for 60 cycles.
+core reset, core full       ``IRQ_STATUS`` 0 once the core has left the reset
+record rule                 ``FULL`` still clear after the trains, ARMs and aborts of Record
+                            reads
+second train                128 fragments of constant samples with ``IRQ_ENABLE`` 0x20, each
+                            marker sent once the words of the fragment before it are taken.
+                            After each fragment ``STATUS`` must show its count, and ``irq``
+                            must be low below 128 and high at 128, with ``IRQ_STATUS`` 0x35
+                            (``SPACING`` counts, since the markers are about 430 cycles
+                            apart). An ARM over the full count must then set no bit, and the
+                            abort after it ``TRAIN_END`` alone.
+==========================  ===================================================================
+
+The first snapshot after a fabric reset is compared with counts of zero, so with the core full
+it sets ``RECORD``, ``OVERRUN`` and ``FULL`` again. In both simulators it lands a fixed number
+of cycles after the release. The ``STATUS`` read in the fifth address phase of the list shows
+128, and the bits are set at the edge that ends that address phase. The list that releases the reset writes
+``IRQ_ENABLE`` with ``FULL`` alone, reads ``CONFIG`` 0 to 3 times, then sends ``STATUS`` and
+the groups of the clear sweep (see Record reads) with writes of ``FULL`` alone. The reads move
+the groups by one cycle from one trial to the next, so the bit is set in the data phase of a
+clear, in its address phase, after a clear and before the first clear in turn. The rules of the
+clear sweep apply to ``FULL``, and bits 4:0 must read 0x03 wherever the ``STATUS`` read before
+shows 128. The run would go on to 40 trials while fewer than three fell in a data phase or none
+in an address phase.
+
+A set of ``FULL`` against a clear is placed only at this snapshot. Within a train the count
+reaches 128 once, so the landing of the 128th record is never placed against a clear, and a
+design that set ``FULL`` differently there than after a fabric reset would not show it.
+
+On release 1.2's RTL the patched bench fails in ``records`` (28 failed checks, the
+first on the ``IRQ_STATUS`` read after a count of 128) and in ``ahb_errors`` and ``reset_core``
+(21 and 2, on the read-back of ``IRQ_ENABLE`` bit 5), in the four-state simulator. The faults
+of ``FULL`` in the ECO's sign-off configuration fail on scratch copies of the patched RTL in
+the same simulator:
+
+=================================  ===============================================================
+Fault                              First failure
+=================================  ===============================================================
+``FULL`` on count bit 6            ``records``, ``FULL`` set before a count of 125 (108 failures)
+no previous-snapshot term          ``records``, ``FULL`` set again after the clear at the end of
+                                   the case (30)
+clear wins over a set              ``records``, each fabric reset that sets ``FULL`` in the data
+                                   phase of a clear (3)
+``irq`` from ``FULL`` not enabled  ``records``, ``irq`` high after the fabric reset with
+                                   ``IRQ_ENABLE`` at 0 (2)
+``IRQ_ENABLE`` bit 5 not written   ``records`` (22), ``ahb_errors`` (21) and ``reset_core`` (2)
+=================================  ===============================================================
+
 Reset sweeps
 ------------
 
@@ -433,8 +519,10 @@
 free. A full result of 162 words is not covered, since a cover that deep did not finish
 within 20 minutes, so the induction, not a trace, carries the claim for later words. The
 sign-off check's own equivalence proof still times out on this mutant, so it stays a
-survivor there. The mutation check on this version caught 29 of 30 drawn mutants and 20 of
-20 in control logic, and this mutant was the one survivor.
+survivor there. The mutation check on the RTL of ECO 2 caught 29 of 30 drawn mutants and 20
+of 20 in control logic, and this mutant was the one survivor. None of the drawn mutants lies
+in the ``FULL`` logic, which the faults of the ECO's sign-off configuration cover instead (see
+FULL interrupt).
 
 Files
 -----
--- a/tb/cpt_tb.sv
+++ b/tb/cpt_tb.sv
@@ -49,6 +49,9 @@
   localparam int RECORD_WAITS_LEAST = 6;
   localparam int RECORD_WAITS_MOST = 10;
 
+  // Records of a full train
+  localparam int RECORDS_FULL = 128;
+
   // Case files
   localparam string CASE_FILES [6] = '{"meta.hex", "writes.hex", "stimulus.hex", "stream.hex",
                                        "results.hex", "last_sample.hex"};
@@ -1055,19 +1058,19 @@
   endtask
 
   // Check IRQ_STATUS and the irq pin, then clear the bits
-  task automatic check_interrupts(input logic [4:0] expected, input string when);
+  task automatic check_interrupts(input logic [5:0] expected, input string when);
     logic [31:0] status;
     logic [31:0] enable;
     read_register(IRQ_STATUS, status);
     read_register(IRQ_ENABLE, enable);
-    if (status !== {27'h0, expected}) begin
+    if (status !== {26'h0, expected}) begin
       fail($sformatf("%s: IRQ_STATUS 0x%02h, expected 0x%02h", when, status, expected));
     end
-    if (irq !== |(status[4:0] & enable[4:0])) begin
+    if (irq !== |(status[5:0] & enable[5:0])) begin
       fail($sformatf("%s: irq %b with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h", when, irq,
                      status, enable));
     end
-    write_register(IRQ_STATUS, 32'h1F);
+    write_register(IRQ_STATUS, 32'(IRQ_ALL));
     read_register(IRQ_STATUS, status);
     repeat (2) @(negedge hclk);
     if (status !== 32'h0 || irq !== 1'b0) begin
@@ -1358,7 +1361,7 @@
     for (int g = 0; g < case_write_count; g++) begin
       write_register(case_writes[2 * g][11:0], case_writes[2 * g + 1]);
     end
-    write_register(IRQ_ENABLE, 32'h1F);
+    write_register(IRQ_ENABLE, 32'(IRQ_ALL));
   endtask
 
   task automatic arm_and_wait();
@@ -1402,14 +1405,15 @@
   endtask
 
   // Expected interrupt bits after one train from reset
-  function automatic logic [4:0] case_interrupts();
-    logic [4:0] bits;
+  function automatic logic [5:0] case_interrupts();
+    logic [5:0] bits;
     bits = '0;
     if (meta[6] != 0) bits |= IRQ_RECORD;
     if (meta[3] != 0) bits |= IRQ_OVERRUN;
     if (meta[4] != 0) bits |= IRQ_SPACING;
     if (meta[5] != 0) bits |= IRQ_SLIP;
     if (meta[8] == 0) bits |= IRQ_TRAIN_END;
+    if (meta[6] == RECORDS_FULL) bits |= IRQ_FULL;
     return bits;
   endfunction
 
@@ -1642,42 +1646,74 @@
 
   // Read record 127 between STATUS reads from the last sample of fragment 125 until it is served
   // A read is judged by the STATUS reads around it: refused up to a count of 127 and served
-  // with the record of the case at 128.
+  // with the record of the case at 128. Each list starts and ends with a read of IRQ_STATUS
+  // next to a STATUS read. FULL must be clear before a STATUS read that shows a count below
+  // 128, and set after one that shows 128, since no clear comes in between.
   task automatic read_last_record();
     int refused [3];
     int served;
     int undecided;
     int shown;
     int lists;
+    int full_clear [3];
+    int full_set;
+    int last;
     refused = '{0, 0, 0};
     served = 0;
     undecided = 0;
     lists = 0;
+    full_clear = '{0, 0, 0};
+    full_set = 0;
     wait (source == SOURCE_CASE && case_cycle >= int'(last_sample[case_fragments - 3]));
     while (served < 2 && lists < 600) begin
-      transfer_count = 1;
-      set_transfer(0, 0, STATUS, 32'h0);
-      while (transfer_count + 2 <= MAX_TRANSFERS) begin
+      transfer_count = 2;
+      set_transfer(0, 0, IRQ_STATUS, 32'h0);
+      set_transfer(1, 0, STATUS, 32'h0);
+      while (transfer_count + 3 <= MAX_TRANSFERS) begin
         expect_record_word(transfer_count, 127, (transfer_count / 2) % 2, EXPECT_BRACKET);
         set_transfer(transfer_count + 1, 0, STATUS, 32'h0);
         transfer_count += 2;
       end
+      set_transfer(transfer_count, 0, IRQ_STATUS, 32'h0);
+      transfer_count++;
       bus_run();
-      for (int k = 1; k < transfer_count; k += 2) begin
+      for (int k = 2; k < transfer_count - 1; k += 2) begin
         shown = int'(transfer_rdata[k - 1][15:8]);
         if (transfer_outcome[k] == EXPECT_EITHER) undecided++;
-        else if (!transfer_error[k] && shown == 128) served++;
+        else if (!transfer_error[k] && shown == RECORDS_FULL) served++;
         else if (transfer_error[k] && shown >= 125 && shown <= 127) refused[shown - 125]++;
       end
+
+      // Judge FULL at both ends of the list
+      shown = int'(transfer_rdata[1][15:8]);
+      if (shown < RECORDS_FULL && transfer_rdata[0][5] !== 1'b0) begin
+        fail($sformatf("IRQ_STATUS 0x%02h before STATUS shows a count of %0d", transfer_rdata[0],
+                       shown));
+      end
+      if (shown >= 125 && shown <= 127) full_clear[shown - 125]++;
+      last = transfer_count - 1;
+      shown = int'(transfer_rdata[last - 1][15:8]);
+      if (shown == RECORDS_FULL) begin
+        full_set++;
+        if (transfer_rdata[last][5] !== 1'b1) begin
+          fail($sformatf("IRQ_STATUS 0x%02h after STATUS shows a count of 128",
+                         transfer_rdata[last]));
+        end
+      end
       lists++;
     end
     phase($sformatf("record 127 across the last counts: refused %0d, %0d and %0d times at counts 125, 126 and 127, served %0d times at 128, %0d undecided",
                     refused[0], refused[1], refused[2], served, undecided));
+    phase($sformatf("FULL across the last counts: clear in %0d, %0d and %0d reads at counts 125, 126 and 127, set in %0d reads at 128",
+                    full_clear[0], full_clear[1], full_clear[2], full_set));
     if (refused[2] == 0 || served < 2) fail("record 127 was not read at counts 127 and 128");
+    if (full_clear[2] == 0 || full_set == 0) fail("FULL was not read at counts 127 and 128");
   endtask
 
   // Fill the train, then read the status once more
-  // The records themselves are read back by the case pass.
+  // The records themselves are read back by the case pass. FULL is then checked with the core
+  // held full, through clears and fabric resets, then over a core reset, and in a second train
+  // that an ARM follows.
   task automatic run_records();
     logic [31:0] status;
     run_case(case_name, 1);
@@ -1689,7 +1725,11 @@
     if (status[15:8] !== 8'd128 || status[ARMED_BIT] !== 1'b0) begin
       fail($sformatf("STATUS 0x%08h after 128 records", status));
     end
+    check_full_held("after the full train");
+    run_full_sweep();
+    check_full_after_fabric_reset();
     run_record_rule();
+    run_full_train();
   endtask
 
   //--------------------------------------------------------------------------
@@ -1713,7 +1753,7 @@
 
   // Clear IRQ_STATUS and start watching irq
   task automatic clear_irq(input string when);
-    write_register(IRQ_STATUS, 32'h1F);
+    write_register(IRQ_STATUS, 32'(IRQ_ALL));
     repeat (2) @(negedge hclk);
     if (irq !== 1'b0) fail($sformatf("%s: irq %b after clearing IRQ_STATUS", when, irq));
     irq_rise_edge = -1;
@@ -1862,6 +1902,7 @@
     check_records(0, "during the core reset");
     release_core_reset();
     wait_core_ready();
+    check_interrupts(6'h0, "core reset over a full train");
     check_records(0, "after the core reset");
 
     // Sweep reads across the count of each fragment
@@ -2008,7 +2049,7 @@
     phase("re-arm and play the case again");
     load_case(case_name);
     configure_case();
-    write_register(IRQ_STATUS, 32'h1F);
+    write_register(IRQ_STATUS, 32'(IRQ_ALL));
     arm_and_wait();
     start_case_pass(0, case_words);
     finish_case_pass();
@@ -2639,7 +2680,7 @@
     finish_case_pass();
     check_counts(0, expected_records, expected_overruns, expected_spacing_errors, expected_slips,
                  "after abort");
-    check_interrupts(IRQ_RECORD | IRQ_TRAIN_END | (expected_slips != 0 ? IRQ_SLIP : 5'h0),
+    check_interrupts(IRQ_RECORD | IRQ_TRAIN_END | (expected_slips != 0 ? IRQ_SLIP : 6'h0),
                      "after abort");
     check_records(expected_records, "after abort");
     result_mode = RESULTS_NONE;
@@ -2648,7 +2689,7 @@
     // res_ready is held low from word 20 so that the fragment cannot finish before the
     // arm is written.
     phase("arm, abort in fragment 0, arm again while it is sent");
-    write_register(IRQ_STATUS, 32'h1F);
+    write_register(IRQ_STATUS, 32'(IRQ_ALL));
     arm_and_wait();
     marker = fragment_marker_cycle(0);
     start_case_pass(next_marker_cycle(-1), WORDS_PER_FRAGMENT);
@@ -2706,7 +2747,7 @@
 
     // Play the case in the new train
     phase("play the case in the new train");
-    write_register(IRQ_STATUS, 32'h1F);
+    write_register(IRQ_STATUS, 32'(IRQ_ALL));
     start_case_pass(next_marker_cycle(-1), case_words);
     finish_case_pass();
     check_counts(meta[8], meta[6], meta[3], meta[4], meta[5], "end of new train");
@@ -2749,7 +2790,7 @@
     write_constant_settings();
     expect_constant_fragment(0);
     if (results_expected[0] === stale) fail("record 0 of the case equals the constant record");
-    write_register(IRQ_STATUS, 32'h1F);
+    write_register(IRQ_STATUS, 32'(IRQ_ALL));
     arm_and_wait();
 
     // Abort right after the marker and arm once STATUS allows it
@@ -3071,7 +3112,7 @@
     run_clear_sweep();
     phase("fragment that ends as the arm takes effect");
     run_fragment_at_arm();
-    write_register(IRQ_STATUS, 32'h1F);
+    write_register(IRQ_STATUS, 32'(IRQ_ALL));
 
     // Interrupts from a short train
     phase("interrupts from a short train");
@@ -3284,30 +3325,43 @@
     end
   endtask
 
-  // Sweep IRQ_STATUS clears across the landing of each record count
-  // Each fragment of a train of constant fragments raises the count once. Lists of groups
-  // (W1C of RECORD, STATUS, IRQ_STATUS, STATUS) behind a STATUS read go out until the count has
-  // landed. With only RECORD enabled and cleared before the fragment, irq in the first cycle of
-  // the write's data phase tells whether the bit was set before that cycle. A count that the
-  // STATUS read in the data phase shows above the one before the write, with irq still low,
-  // was set in the cycle of the write, so RECORD must read 1 and irq stay high. A count that
-  // rose in the write's address phase is counted but not judged, since the bit was set before
-  // the write acted. With no rise around a write, RECORD must read 0.
+  // Sweep IRQ_STATUS clears across the landing of a count
+  // Lists of groups (W1C of one bit, STATUS, IRQ_STATUS, STATUS) behind a STATUS read go out
+  // until the count has landed. With only that bit enabled and clear before the list, irq in
+  // the first cycle of the write's data phase tells whether the bit was set before that cycle.
+  // A count that the STATUS read in the data phase shows above the one before the write, with
+  // irq still low, was set in the cycle of the write, so the bit must read 1 and irq stay high.
+  // A count that rose in the write's address phase is counted but not judged, since the bit
+  // was set before the write acted. With no rise around a write, the bit must read 0. In the
+  // RECORD sweep each fragment of a train of constant fragments raises the count once.
   localparam int CLEAR_TRIALS = 24;
   localparam int CLEAR_TRIALS_MOST = 48;
   localparam int CLEAR_LISTS = 80;
   localparam int CLEAR_GROUPS = 3;
 
-  task automatic run_clear_sweep();
-    int trials;
-    int in_data_phase;
-    int in_address_phase;
-    int kept_at_data;
-    int kept_at_address;
-    int after_clear;
-    int between_lists;
-    int count;
-    int last;
+  // Tallies of a clear sweep
+  int clear_in_data_phase;
+  int clear_in_address_phase;
+  int clear_kept_at_data;
+  int clear_kept_at_address;
+  int clear_after;
+  int clear_between_lists;
+
+  function automatic void reset_clear_tallies();
+    clear_in_data_phase = 0;
+    clear_in_address_phase = 0;
+    clear_kept_at_data = 0;
+    clear_kept_at_address = 0;
+    clear_after = 0;
+    clear_between_lists = 0;
+  endfunction
+
+  // Clear one IRQ_STATUS bit in groups until STATUS shows a count above the one given
+  // The bit must be clear and the only one enabled. The first list follows the transfers
+  // already set below lead and releases a reset with them. Returns the count shown last.
+  task automatic run_clear_lists(input string when, input logic [5:0] mask, input int count,
+                                 input int lead, input int reset_release, output int last);
+    int groups;
     int c0;
     int c1;
     int c2;
@@ -3316,102 +3370,111 @@
     bit rise_in_list;
     bit must_stay;
     logic [31:0] value;
+    landed = 0;
+    rise_in_list = 0;
+    must_stay = 0;
+    last = count;
+    for (int list = 0; list < CLEAR_LISTS && !landed; list++) begin
+      if (list > 0) lead = 0;
+      groups = (MAX_TRANSFERS - lead - 1) / 4;
+      if (groups > CLEAR_GROUPS) groups = CLEAR_GROUPS;
+      transfer_count = lead + 1 + 4 * groups;
+      set_transfer(lead, 0, STATUS, 32'h0);
+      for (int g = 0; g < groups; g++) begin
+        w = lead + 4 * g + 1;
+        set_transfer(w, 1, IRQ_STATUS, 32'(mask));
+        set_transfer(w + 1, 0, STATUS, 32'h0);
+        set_transfer(w + 2, 0, IRQ_STATUS, 32'h0);
+        set_transfer(w + 3, 0, STATUS, 32'h0);
+      end
+      bus_run((list == 0) ? reset_release : RELEASE_NONE);
+      for (int k = 0; k < transfer_count; k++) begin
+        if (!transfer_done[k] || transfer_error[k]) begin
+          fail($sformatf("%s: transfer %0d to 0x%03h did not end with OKAY", when, k,
+                         transfer_address[k]));
+        end
+      end
+
+      // Judge each group
+      must_stay = 0;
+      for (int g = 0; g < groups; g++) begin
+        w = lead + 4 * g + 1;
+        c0 = int'(transfer_rdata[w - 1][15:8]);
+        c1 = int'(transfer_rdata[w + 1][15:8]);
+        c2 = int'(transfer_rdata[w + 3][15:8]);
+        if (c1 > c0 && transfer_irq[w] === 1'b0) begin
+          clear_in_data_phase++;
+          clear_kept_at_data += int'((transfer_rdata[w + 2][5:0] & mask) === mask
+                                     && transfer_irq[w + 3] === 1'b1);
+          rise_in_list = 1;
+          must_stay = (g == groups - 1);
+          if ((transfer_rdata[w + 2][5:0] & mask) !== mask || transfer_irq[w + 3] !== 1'b1) begin
+            fail($sformatf("%s: count %0d to %0d in the data phase of the clear, then IRQ_STATUS 0x%02h and irq %b",
+                           when, c0, c1, transfer_rdata[w + 2], transfer_irq[w + 3]));
+          end
+        end else if (c1 > c0) begin
+          clear_in_address_phase++;
+          rise_in_list = 1;
+          clear_kept_at_address += int'((transfer_rdata[w + 2][5:0] & mask) === mask);
+        end else if (c2 > c1) begin
+          clear_after++;
+          rise_in_list = 1;
+          must_stay = (g == groups - 1);
+        end else if ((transfer_rdata[w + 2][5:0] & mask) !== 6'h0) begin
+          fail($sformatf("%s: IRQ_STATUS 0x%02h after a clear, count %0d throughout", when,
+                         transfer_rdata[w + 2], c0));
+        end
+      end
+      last = int'(transfer_rdata[transfer_count - 1][15:8]);
+      landed = last > count;
+      if (landed && !rise_in_list) clear_between_lists++;
+    end
+    if (!landed) fail($sformatf("%s: count did not rise within %0d lists", when, CLEAR_LISTS));
+
+    // A rise after the last clear of the list must still be set
+    if (must_stay) begin
+      read_register(IRQ_STATUS, value);
+      if ((value[5:0] & mask) !== mask || irq !== 1'b1) begin
+        fail($sformatf("%s: IRQ_STATUS 0x%02h and irq %b after a rise that no clear followed",
+                       when, value, irq));
+      end
+    end
+  endtask
+
+  task automatic run_clear_sweep();
+    int trials;
+    int count;
+    int last;
     write_constant_settings();
     expect_constant_fragment(0);
     write_register(IRQ_ENABLE, 32'(IRQ_RECORD));
     arm_and_wait();
+    reset_clear_tallies();
     trials = 0;
-    in_data_phase = 0;
-    in_address_phase = 0;
-    kept_at_data = 0;
-    kept_at_address = 0;
-    after_clear = 0;
-    between_lists = 0;
     count = 0;
     while (trials < CLEAR_TRIALS
-           || (trials < CLEAR_TRIALS_MOST && (in_data_phase < 3 || in_address_phase == 0))) begin
+           || (trials < CLEAR_TRIALS_MOST
+               && (clear_in_data_phase < 3 || clear_in_address_phase == 0))) begin
       clear_irq($sformatf("clear trial %0d", trials));
       send_constant_marker();
       repeat (trials % 4) @(negedge hclk);
-      landed = 0;
-      rise_in_list = 0;
-      must_stay = 0;
-      for (int list = 0; list < CLEAR_LISTS && !landed; list++) begin
-        transfer_count = 1 + 4 * CLEAR_GROUPS;
-        set_transfer(0, 0, STATUS, 32'h0);
-        for (int g = 0; g < CLEAR_GROUPS; g++) begin
-          set_transfer(4 * g + 1, 1, IRQ_STATUS, 32'(IRQ_RECORD));
-          set_transfer(4 * g + 2, 0, STATUS, 32'h0);
-          set_transfer(4 * g + 3, 0, IRQ_STATUS, 32'h0);
-          set_transfer(4 * g + 4, 0, STATUS, 32'h0);
-        end
-        bus_run();
-        for (int k = 0; k < transfer_count; k++) begin
-          if (!transfer_done[k] || transfer_error[k]) begin
-            fail($sformatf("clear trial %0d: transfer %0d to 0x%03h did not end with OKAY", trials,
-                           k, transfer_address[k]));
-          end
-        end
-
-        // Judge each group
-        must_stay = 0;
-        for (int g = 0; g < CLEAR_GROUPS; g++) begin
-          w = 4 * g + 1;
-          c0 = int'(transfer_rdata[w - 1][15:8]);
-          c1 = int'(transfer_rdata[w + 1][15:8]);
-          c2 = int'(transfer_rdata[w + 3][15:8]);
-          if (c1 > c0 && transfer_irq[w] === 1'b0) begin
-            in_data_phase++;
-            kept_at_data += int'(transfer_rdata[w + 2][0] === 1'b1 && transfer_irq[w + 3] === 1'b1);
-            rise_in_list = 1;
-            must_stay = (g == CLEAR_GROUPS - 1);
-            if (transfer_rdata[w + 2][0] !== 1'b1 || transfer_irq[w + 3] !== 1'b1) begin
-              fail($sformatf("clear trial %0d: count %0d to %0d in the data phase of the clear, then IRQ_STATUS 0x%02h and irq %b",
-                             trials, c0, c1, transfer_rdata[w + 2], transfer_irq[w + 3]));
-            end
-          end else if (c1 > c0) begin
-            in_address_phase++;
-            rise_in_list = 1;
-            kept_at_address += int'(transfer_rdata[w + 2][0] === 1'b1);
-          end else if (c2 > c1) begin
-            after_clear++;
-            rise_in_list = 1;
-            must_stay = (g == CLEAR_GROUPS - 1);
-          end else if (transfer_rdata[w + 2][0] !== 1'b0) begin
-            fail($sformatf("clear trial %0d: IRQ_STATUS 0x%02h after a clear, count %0d throughout",
-                           trials, transfer_rdata[w + 2], c0));
-          end
-        end
-        last = int'(transfer_rdata[transfer_count - 1][15:8]);
-        landed = last > count;
-        if (landed && !rise_in_list) between_lists++;
-      end
-      if (!landed) fail($sformatf("clear trial %0d: count did not rise within %0d lists", trials,
-                                  CLEAR_LISTS));
-      if (landed && last != count + 1) begin
+      run_clear_lists($sformatf("clear trial %0d", trials), IRQ_RECORD, count, 0, RELEASE_NONE,
+                      last);
+      if (last > count && last != count + 1) begin
         fail($sformatf("clear trial %0d: count %0d after %0d", trials, last, count));
       end
-
-      // A rise after the last clear of the list must still be set
-      if (must_stay) begin
-        read_register(IRQ_STATUS, value);
-        if (value[0] !== 1'b1 || irq !== 1'b1) begin
-          fail($sformatf("clear trial %0d: IRQ_STATUS 0x%02h and irq %b after a rise that no clear followed",
-                         trials, value, irq));
-        end
-      end
       count = last;
       finish_constant_fragment($sformatf("clear trial %0d", trials));
       trials++;
     end
     phase($sformatf("IRQ_STATUS clear sweep: %0d trials, count rose in the data phase of a clear in %0d (RECORD kept in %0d), in its address phase in %0d (RECORD kept in %0d), after a clear in %0d, between lists in %0d",
-                    trials, in_data_phase, kept_at_data, in_address_phase, kept_at_address,
-                    after_clear, between_lists));
-    if (in_data_phase == 0) fail("no count rose in the data phase of a clear");
+                    trials, clear_in_data_phase, clear_kept_at_data, clear_in_address_phase,
+                    clear_kept_at_address, clear_after, clear_between_lists));
+    if (clear_in_data_phase == 0) fail("no count rose in the data phase of a clear");
     write_register(CTRL, ABORT);
     wait_status(32'h3, 32'h0, 60, "disarm after abort");
     write_register(IRQ_ENABLE, 32'h0);
-    write_register(IRQ_STATUS, 32'h1F);
+    write_register(IRQ_STATUS, 32'(IRQ_ALL));
   endtask
 
   // Arm with a marker on every sample
@@ -3469,7 +3532,7 @@
     logic [31:0] value;
     longint first_edge;
     write_valid_settings();
-    write_register(IRQ_ENABLE, 32'h1F);
+    write_register(IRQ_ENABLE, 32'(IRQ_ALL));
     write_register(CTRL, ARM);
     wait_status(32'h3, 32'h1, 60, "ARMED");
     free_at_rest = 0;
@@ -3519,7 +3582,7 @@
     write_register(IRQ_STATUS, 32'h06);
     read_register(IRQ_STATUS, value);
     if (value !== 32'h10) fail($sformatf("IRQ_STATUS 0x%02h after clearing two more", value));
-    write_register(IRQ_ENABLE, 32'h0F);
+    write_register(IRQ_ENABLE, 32'(IRQ_ALL & ~IRQ_TRAIN_END));
     repeat (3) @(negedge hclk);
     if (irq !== 1'b0) fail("irq high with its bit disabled");
     write_register(IRQ_ENABLE, 32'h10);
@@ -3534,6 +3597,183 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // FULL interrupt
+  //--------------------------------------------------------------------------
+
+  // Check that FULL stays clear while the count stays at 128
+  // Snapshots land at most 10 hclk cycles apart, so 60 cycles take several that show 128 again.
+  task automatic check_full_held(input string when);
+    logic [31:0] status;
+    logic [31:0] value;
+    repeat (60) @(negedge hclk);
+    read_register(STATUS, status);
+    read_register(IRQ_STATUS, value);
+    if (status[15:8] !== 8'(RECORDS_FULL) || value !== 32'h0 || irq !== 1'b0) begin
+      fail($sformatf("%s: STATUS 0x%08h, IRQ_STATUS 0x%02h and irq %b 60 cycles after a clear",
+                     when, status, value, irq));
+    end
+  endtask
+
+  // Sweep FULL clears across the first snapshot after a fabric reset
+  // The core stays full, so the first snapshot after each release shows the count rise from 0
+  // to 128 and sets RECORD and FULL again. The list that releases the reset enables FULL alone,
+  // then up to three reads of CONFIG move the clear groups against that snapshot, which lands
+  // a fixed number of cycles after the release. Writes of FULL must leave the other bits as
+  // the snapshot set them.
+  localparam int FULL_TRIALS = 12;
+  localparam int FULL_TRIALS_MOST = 40;
+
+  task automatic run_full_sweep();
+    logic [5:0] others;
+    int trials;
+    int lead;
+    int last;
+    string when;
+    phase("FULL clears across the first snapshot after fabric resets with the core full");
+    others = case_interrupts() & ~(IRQ_TRAIN_END | IRQ_FULL);
+    reset_clear_tallies();
+    trials = 0;
+    while (trials < FULL_TRIALS
+           || (trials < FULL_TRIALS_MOST
+               && (clear_in_data_phase < 3 || clear_in_address_phase == 0))) begin
+      when = $sformatf("FULL trial %0d", trials);
+      assert_fabric_reset();
+      repeat (3) @(negedge hclk);
+      bus_abort = 0;
+      reset_shadow();
+      lead = 1 + trials % 4;
+      set_transfer(0, 1, IRQ_ENABLE, 32'(IRQ_FULL));
+      for (int k = 1; k < lead; k++) set_transfer(k, 0, CONFIG, 32'h0);
+      run_clear_lists(when, IRQ_FULL, 0, lead, RELEASE_FABRIC, last);
+      if (last != RECORDS_FULL) begin
+        fail($sformatf("%s: RECORD_COUNT %0d after the fabric reset", when, last));
+      end
+
+      // Check the other bits once the count shows
+      for (int k = 1; k < transfer_count; k++) begin
+        if (!transfer_write[k] && transfer_address[k] == IRQ_STATUS
+            && transfer_address[k - 1] == STATUS && transfer_rdata[k - 1][15:8] == 8'(RECORDS_FULL)
+            && transfer_rdata[k][4:0] !== others[4:0]) begin
+          fail($sformatf("%s: IRQ_STATUS 0x%02h after writes of FULL alone, expected 0x%02h in bits 4:0",
+                         when, transfer_rdata[k], others));
+        end
+      end
+      trials++;
+    end
+    phase($sformatf("FULL clear sweep: %0d fabric resets, FULL set in the data phase of a clear in %0d (kept in %0d), in its address phase in %0d (kept in %0d), after a clear in %0d, before the first clear in %0d",
+                    trials, clear_in_data_phase, clear_kept_at_data, clear_in_address_phase,
+                    clear_kept_at_address, clear_after, clear_between_lists));
+    if (clear_in_data_phase == 0) fail("no fabric reset set FULL in the data phase of a clear");
+    write_register(IRQ_STATUS, 32'(IRQ_ALL));
+  endtask
+
+  // Reset the fabric with the core full, then try FULL alone against its enable
+  // The first snapshot after the release sets every bit whose count is not 0, FULL with
+  // RECORD, and not TRAIN_END, since ARMED is 0 before and after. IRQ_ENABLE is back at 0.
+  task automatic check_full_after_fabric_reset();
+    logic [31:0] value;
+    logic [5:0] expected;
+    phase("fabric reset with the core full, then FULL alone against its enable");
+    assert_fabric_reset();
+    release_fabric_reset(3, 1);
+    repeat (20) @(negedge hclk);
+    expected = (case_interrupts() & ~IRQ_TRAIN_END) | IRQ_FULL;
+    read_register(IRQ_STATUS, value);
+    if (value !== {26'h0, expected} || irq !== 1'b0) begin
+      fail($sformatf("fabric reset with the core full: IRQ_STATUS 0x%02h and irq %b, expected 0x%02h and 0",
+                     value, irq, expected));
+    end
+
+    // Clear every other bit and keep FULL
+    write_register(IRQ_STATUS, 32'(IRQ_ALL & ~IRQ_FULL));
+    read_register(IRQ_STATUS, value);
+    if (value !== 32'(IRQ_FULL)) begin
+      fail($sformatf("IRQ_STATUS 0x%02h after clearing every bit but FULL", value));
+    end
+
+    // Enable every bit but FULL, then FULL alone
+    write_register(IRQ_ENABLE, 32'(IRQ_ALL & ~IRQ_FULL));
+    repeat (2) @(negedge hclk);
+    if (irq !== 1'b0) fail("irq high with FULL set and not enabled");
+    write_register(IRQ_ENABLE, 32'(IRQ_FULL));
+    repeat (2) @(negedge hclk);
+    read_register(IRQ_ENABLE, value);
+    if (value !== 32'(IRQ_FULL) || irq !== 1'b1) begin
+      fail($sformatf("IRQ_ENABLE 0x%02h and irq %b with FULL set and enabled", value, irq));
+    end
+
+    // Clear FULL and keep it clear
+    write_register(IRQ_STATUS, 32'(IRQ_FULL));
+    check_full_held("FULL cleared after the fabric reset");
+  endtask
+
+  // Fill a second train with fragments of constant samples, then ARM over the full count
+  // Each marker goes out once the words of the fragment before it are taken, and STATUS is read
+  // after each fragment. With FULL alone enabled, irq must stay low while STATUS shows fewer
+  // than 128 records. The ARM clears the count and sets no bit, and the abort after it sets
+  // TRAIN_END alone.
+  task automatic run_full_train();
+    logic [31:0] status;
+    logic [31:0] events;
+    logic [31:0] value;
+    logic [5:0] expected;
+    longint started;
+    read_register(IRQ_STATUS, value);
+    if (value[5] !== 1'b0) begin
+      fail($sformatf("IRQ_STATUS 0x%02h after the trains of constant fragments", value));
+    end
+    phase("second train filled with fragments of constant samples");
+    expect_constant_fragment(0);
+    for (int f = 1; f < RECORDS_FULL; f++) begin
+      for (int w = 0; w < WORDS_PER_FRAGMENT; w++) begin
+        results_expected[WORDS_PER_FRAGMENT * f + w] = results_expected[w];
+      end
+    end
+    write_register(IRQ_ENABLE, 32'(IRQ_FULL));
+    write_register(IRQ_STATUS, 32'(IRQ_ALL));
+    arm_and_wait();
+    start_constant_fragment();
+    result_limit = WORDS_PER_FRAGMENT * RECORDS_FULL;
+    for (int f = 0; f < RECORDS_FULL; f++) begin
+      fragment_last_edge[f] = -1;
+      marker_request = 1;
+      wait (marker_request == 0);
+      started = clk_edge;
+      while (result_index < WORDS_PER_FRAGMENT * (f + 1) && clk_edge < started + 4000) begin
+        @(negedge clk);
+      end
+      read_register(STATUS, status);
+      if (status[15:8] !== 8'(f + 1) || status[ARMED_BIT] !== (f + 1 < RECORDS_FULL)) begin
+        fail($sformatf("STATUS 0x%08h after fragment %0d of a train of constant fragments",
+                       status, f));
+      end
+      if (f + 1 < RECORDS_FULL && transfer_irq[0] !== 1'b0) begin
+        fail($sformatf("irq %b after STATUS 0x%08h in a train of constant fragments",
+                       transfer_irq[0], status));
+      end
+    end
+    finish_constant_fragment("train of constant fragments");
+    if (irq !== 1'b1) fail("irq low with 128 records and FULL enabled");
+    read_register(EVENTS, events);
+    expected = IRQ_RECORD | IRQ_TRAIN_END | IRQ_FULL;
+    if (events[7:0] != 0) expected |= IRQ_OVERRUN;
+    if (events[15:8] != 0) expected |= IRQ_SPACING;
+    if (events[23:16] != 0) expected |= IRQ_SLIP;
+    phase($sformatf("second train full, EVENTS 0x%08h", events));
+    check_interrupts(expected, "second full train");
+
+    // ARM over the full count, then abort
+    write_register(CTRL, ARM);
+    wait_status(32'h0000_FF03, 32'h0000_0001, 60, "ARMED with RECORD_COUNT 0 after a full train");
+    repeat (20) @(negedge hclk);
+    check_interrupts(6'h0, "ARM over a full train");
+    write_register(CTRL, ABORT);
+    wait_status(32'h3, 32'h0, 60, "disarm after abort");
+    repeat (20) @(negedge hclk);
+    check_interrupts(IRQ_TRAIN_END, "abort after the ARM over a full train");
+  endtask
+
+  //--------------------------------------------------------------------------
   // Run control
   //--------------------------------------------------------------------------
 
--- a/tb/cpt_tb_pkg.sv
+++ b/tb/cpt_tb_pkg.sv
@@ -30,11 +30,13 @@
   localparam int ARMED_BIT = 0;
   localparam int COMMAND_BUSY_BIT = 1;
   localparam int CORE_RESET_BIT = 2;
-  localparam logic [4:0] IRQ_RECORD = 5'h01;
-  localparam logic [4:0] IRQ_OVERRUN = 5'h02;
-  localparam logic [4:0] IRQ_SPACING = 5'h04;
-  localparam logic [4:0] IRQ_SLIP = 5'h08;
-  localparam logic [4:0] IRQ_TRAIN_END = 5'h10;
+  localparam logic [5:0] IRQ_RECORD = 6'h01;
+  localparam logic [5:0] IRQ_OVERRUN = 6'h02;
+  localparam logic [5:0] IRQ_SPACING = 6'h04;
+  localparam logic [5:0] IRQ_SLIP = 6'h08;
+  localparam logic [5:0] IRQ_TRAIN_END = 6'h10;
+  localparam logic [5:0] IRQ_FULL = 6'h20;
+  localparam logic [5:0] IRQ_ALL = 6'h3F;
 
   // Transfer types and sizes
   localparam logic [1:0] HTRANS_IDLE = 2'b00;
@@ -58,7 +60,7 @@
     NOISE_THRESHOLD, PEAK_RATIO, SEARCH_BACK, GAINS, SLIP_THRESHOLD,
     12'h080, 12'h084, 12'h088, 12'h08C, 12'h090, 12'h094, 12'h098, 12'h09C};
   localparam logic [31:0] SETTING_MASK [SETTING_COUNT] = '{
-    32'h0000_001F, 32'h0000_007F, 32'h0000_000F, 32'h0000_000F, 32'h0000_007F, 32'h0000_03FF,
+    32'h0000_003F, 32'h0000_007F, 32'h0000_000F, 32'h0000_000F, 32'h0000_007F, 32'h0000_03FF,
     32'h00FF_FFFF, 32'hFFFF_FFFF, 32'h01FF_FFFF, 32'h0000_00FF, 32'h0000_003F, 32'h001F_FFFF,
     32'h0000_FFFF,
     32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
