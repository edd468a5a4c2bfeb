diff --git a/tb/cpt_tb.sv b/tb/cpt_tb.sv
index 6eefba2..d74a2ef 100644
--- a/tb/cpt_tb.sv
+++ b/tb/cpt_tb.sv
@@ -9,7 +9,7 @@ module cpt_tb;
   localparam int MAX_WORDS = 1 << 15;
   localparam int MAX_FRAGMENTS = 1 << 12;
   localparam int MAX_WRITES = 512;
-  localparam int MAX_TRANSFERS = 8;
+  localparam int MAX_TRANSFERS = 16;
   localparam int PRINT_LIMIT = 40;
   localparam int MONITOR_START_EDGE = 16;
   localparam realtime HCLK_OFFSET = 0.37;
@@ -30,10 +30,15 @@ module cpt_tb;
   localparam int EXPECT_ERROR = 1;
   localparam int EXPECT_EITHER = 2;
 
+  // Record reads judged after the list, by irq or by the STATUS reads around them
+  localparam int EXPECT_IRQ = 3;
+  localparam int EXPECT_BRACKET = 4;
+
   // Accesses in the first hclk cycle after a reset
   localparam int FIRST_NONE = 0;
   localparam int FIRST_ARM = 3;
   localparam int FIRST_RECORD = 4;
+  localparam int FIRST_IRQ_ENABLE = 5;
 
   // Resets that the master releases with its first address phase
   localparam int RELEASE_NONE = 0;
@@ -180,6 +185,15 @@ module cpt_tb;
     hresetn_at_edge <= hresetn;
   end
 
+  // Note the hclk edge at which irq rises, once it has been cleared
+  logic irq_before = 1'b0;
+  longint irq_rise_edge = -1;
+
+  always @(negedge hclk) begin
+    if (irq === 1'b1 && irq_before !== 1'b1 && irq_rise_edge < 0) irq_rise_edge = hclk_edge;
+    irq_before = irq;
+  end
+
   // Check HREADYOUT during the fabric reset
   always @(negedge hclk) begin
     if (hclk_edge >= 1 && hresetn_at_edge === 1'b0 && ahb_hreadyout !== 1'b1) begin
@@ -678,6 +692,10 @@ module cpt_tb;
   int transfer_waits_most [MAX_TRANSFERS];
   bit transfer_check_data [MAX_TRANSFERS];
   logic [31:0] transfer_expect_data [MAX_TRANSFERS];
+  longint transfer_address_edge [MAX_TRANSFERS];
+  longint transfer_end_edge [MAX_TRANSFERS];
+  logic transfer_irq [MAX_TRANSFERS];
+  int transfer_outcome [MAX_TRANSFERS];
   bit bus_abort;
   bit bus_request;
   int bus_release;
@@ -729,6 +747,10 @@ module cpt_tb;
       transfer_error[k] = 1'b0;
       transfer_waits[k] = 0;
       transfer_rdata[k] = '0;
+      transfer_address_edge[k] = -1;
+      transfer_end_edge[k] = -1;
+      transfer_irq[k] = 1'bx;
+      transfer_outcome[k] = -1;
     end
     forever begin
       @(negedge hclk);
@@ -740,7 +762,11 @@ module cpt_tb;
       // Advance after a ready edge
       if (!first_step && ready_previous) begin
         data_index = address_on_bus ? next_index : -1;
-        if (address_on_bus) next_index++;
+        if (address_on_bus) begin
+          next_index++;
+          transfer_address_edge[data_index] = hclk_edge;
+          transfer_irq[data_index] = irq;
+        end
         if (data_index < 0 && next_index >= transfer_count) begin
           drive_bus_idle();
           return;
@@ -782,6 +808,7 @@ module cpt_tb;
                          transfer_address[data_index], ahb_hrdata));
         end
         if (ready) begin
+          transfer_end_edge[data_index] = hclk_edge + 1;
           transfer_rdata[data_index] = ahb_hrdata;
           transfer_error[data_index] = response;
           transfer_done[data_index] = 1'b1;
@@ -871,10 +898,64 @@ module cpt_tb;
     for (int k = 0; k < SETTING_COUNT; k++) shadow[k] = SETTING_RESET[k];
   endfunction
 
+  // Find the record count that a record read of the list was judged against
+  // irq: the read is of record r while the count is r, with only IRQ_ENABLE.RECORD set and
+  // IRQ_STATUS clear, so irq is high after the address phase exactly when the count had risen
+  // before it. Bracket: a STATUS read before the record read and one after it in the same
+  // list that agree give the count of its address phase, since the count changes at most once
+  // between them in the steps that use this.
+  function automatic int record_expectation(input int k);
+    int record;
+    int count_before;
+    int count_after;
+    record = record_of(transfer_address[k]);
+    if (transfer_expect[k] == EXPECT_IRQ) begin
+      if ($isunknown(transfer_irq[k])) return EXPECT_EITHER;
+      return transfer_irq[k] ? EXPECT_OKAY : EXPECT_ERROR;
+    end
+    count_before = -1;
+    count_after = -1;
+    for (int j = k - 1; j >= 0 && count_before < 0; j--) begin
+      if (status_read_done(j)) count_before = int'(transfer_rdata[j][15:8]);
+    end
+    for (int j = k + 1; j < transfer_count && count_after < 0; j++) begin
+      if (status_read_done(j)) count_after = int'(transfer_rdata[j][15:8]);
+    end
+    if (count_before >= 0 && count_before == count_after) begin
+      return (record < count_before) ? EXPECT_OKAY : EXPECT_ERROR;
+    end
+    return EXPECT_EITHER;
+  endfunction
+
+  function automatic bit status_read_done(input int j);
+    return transfer_done[j] && !transfer_error[j] && !transfer_write[j]
+           && transfer_address[j] == STATUS;
+  endfunction
+
   // Judge one finished transfer of the list
+  // A record read judged after the list waits for its record when allowed and is refused
+  // with no wait state otherwise.
   function automatic void account_transfer(input int k, input int expect_response);
     int setting;
     if (!transfer_done[k]) return;
+    if (expect_response == EXPECT_IRQ || expect_response == EXPECT_BRACKET) begin
+      expect_response = record_expectation(k);
+      transfer_waits_least[k] = transfer_error[k] ? 0 : RECORD_WAITS_LEAST;
+      transfer_waits_most[k] = transfer_error[k] ? 0 : RECORD_WAITS_MOST;
+    end
+    transfer_outcome[k] = expect_response;
+    if (expect_response != EXPECT_EITHER
+        && transfer_error[k] != (expect_response == EXPECT_ERROR)) begin
+      fail($sformatf("%s 0x%03h (data 0x%08h, size %0d): %s response, expected %s%s",
+                     transfer_write[k] ? "write" : "read", transfer_address[k], transfer_data[k],
+                     transfer_size[k], transfer_error[k] ? "ERROR" : "OKAY",
+                     expect_response == EXPECT_ERROR ? "ERROR" : "OKAY",
+                     transfer_expect[k] == EXPECT_IRQ
+                       ? $sformatf(" from irq %b after its address phase at hclk edge %0d",
+                                   transfer_irq[k], transfer_address_edge[k])
+                       : transfer_expect[k] == EXPECT_BRACKET ? " from the STATUS reads around it"
+                                                              : ""));
+    end
     if (transfer_waits_most[k] >= 0 && (transfer_waits[k] < transfer_waits_least[k]
                                         || transfer_waits[k] > transfer_waits_most[k])) begin
       fail($sformatf("%s 0x%03h: %0d wait states, expected %0d to %0d",
@@ -885,13 +966,6 @@ module cpt_tb;
       fail($sformatf("read 0x%03h returns 0x%08h, expected 0x%08h", transfer_address[k],
                      transfer_rdata[k], transfer_expect_data[k]));
     end
-    if (expect_response != EXPECT_EITHER
-        && transfer_error[k] != (expect_response == EXPECT_ERROR)) begin
-      fail($sformatf("%s 0x%03h (data 0x%08h, size %0d): %s response, expected %s",
-                     transfer_write[k] ? "write" : "read", transfer_address[k], transfer_data[k],
-                     transfer_size[k], transfer_error[k] ? "ERROR" : "OKAY",
-                     expect_response == EXPECT_ERROR ? "ERROR" : "OKAY"));
-    end
     if (!transfer_error[k] && transfer_waits[k] != 0 && !is_record_window(transfer_address[k])
         && !(transfer_write[k] && transfer_address[k] == CTRL)) begin
       fail($sformatf("%0d wait states on register 0x%03h", transfer_waits[k],
@@ -1036,7 +1110,8 @@ module cpt_tb;
   // The NCO is at rest after the reset, so every sample has a known stream value. A first
   // access goes with the release: the core leaves reset at the fourth clk edge, after the
   // first hclk edge, so the fabric still shows CORE_RESET there. An ARM then ends with ERROR
-  // after the wait state of a CTRL write, and a record read with ERROR.
+  // after the wait state of a CTRL write, and a record read with ERROR and no wait state,
+  // since the count is 0.
   task automatic release_core_reset(input int first_access = FIRST_NONE);
     realtime hold;
     hold = 25.0 - ($realtime - core_reset_fall);
@@ -1058,7 +1133,7 @@ module cpt_tb;
         expect_transfer(0, EXPECT_ERROR, 1, 1);
       end else begin
         set_transfer(0, 0, RECORD_WINDOW, 32'h0);
-        expect_transfer(0, EXPECT_ERROR, 0, 1);
+        expect_transfer(0, EXPECT_ERROR, 0, 0);
       end
       bus_run(RELEASE_CORE);
       if (!transfer_done[0]) fail("access with the core reset release did not end");
@@ -1083,12 +1158,63 @@ module cpt_tb;
     bus_abort = 1;
   endtask
 
+  // Expect one word of a record from the case
+  function automatic void expect_record_word(input int k, input int record, input int word,
+                                             input int response);
+    logic [63:0] expected;
+    expected = results_expected[WORDS_PER_FRAGMENT * record];
+    set_transfer(k, 0, record_address(record, word), 32'h0);
+    expect_transfer(k, response, (response == EXPECT_ERROR) ? 0 : RECORD_WAITS_LEAST,
+                    (response == EXPECT_ERROR) ? 0 : RECORD_WAITS_MOST, 1,
+                    word ? expected[63:32] : expected[31:0]);
+  endfunction
+
+  // Read both words of some records, each between two STATUS reads, until all are served
+  // The count must not fall meanwhile. Every read is judged by the STATUS reads around it.
+  task automatic read_records_bracketed(input int records [$], input int max_lists,
+                                        input string when);
+    bit served;
+    int refused;
+    int undecided;
+    int lists;
+    served = 0;
+    refused = 0;
+    undecided = 0;
+    lists = 0;
+    while (!served && lists < max_lists) begin
+      transfer_count = 1;
+      set_transfer(0, 0, STATUS, 32'h0);
+      foreach (records[k]) begin
+        for (int word = 0; word < 2; word++) begin
+          expect_record_word(transfer_count, records[k], word, EXPECT_BRACKET);
+          set_transfer(transfer_count + 1, 0, STATUS, 32'h0);
+          transfer_count += 2;
+        end
+      end
+      bus_run();
+      served = 1;
+      for (int k = 1; k < transfer_count; k += 2) begin
+        if (!transfer_done[k] || transfer_error[k]) served = 0;
+        if (transfer_outcome[k] == EXPECT_ERROR) refused++;
+        if (transfer_outcome[k] == EXPECT_EITHER) undecided++;
+      end
+      lists++;
+    end
+    if (!served) fail($sformatf("%s: records not served after %0d lists of reads", when, lists));
+    phase($sformatf("%s: records served in list %0d, %0d reads refused before, %0d undecided",
+                    when, lists, refused, undecided));
+  endtask
+
   // Release hresetn together with an access in the first cycle
-  // Variants 0 to 2 write or read registers and read record 0; FIRST_ARM and FIRST_RECORD
-  // issue an ARM and both words of record 0 in either order.
-  task automatic release_fabric_reset(input int held_cycles, input int variant);
-    int arm_index;
-    int read_index;
+  // Variants 0 and 1 write or read registers. Variant 2 reads a record, which is refused
+  // since the count is 0 until the first snapshot, then reads it and another between STATUS
+  // reads until both are served. FIRST_IRQ_ENABLE enables the RECORD interrupt instead, so
+  // that irq rises once the first snapshot shows a count above 0, and reads both records
+  // back to back. FIRST_ARM and FIRST_RECORD issue an ARM and both words of record 0 in
+  // either order, the words between STATUS reads where they are not first.
+  task automatic release_fabric_reset(input int held_cycles, input int variant,
+                                      input int first_record = 0);
+    int records [$];
     repeat (held_cycles) @(negedge hclk);
     bus_abort = 0;
     reset_shadow();
@@ -1099,23 +1225,44 @@ module cpt_tb;
     end else if (variant == 1) begin
       set_transfer(0, 0, CODE_LENGTH, 32'h0);
       set_transfer(1, 0, SLIP_THRESHOLD, 32'h0);
+    end else if (variant == FIRST_IRQ_ENABLE) begin
+      records = '{first_record, first_record ^ 1};
+      transfer_count = 10;
+      set_transfer(0, 1, IRQ_ENABLE, 32'(IRQ_RECORD));
+      set_transfer(1, 0, STATUS, 32'h0);
+      for (int k = 2; k < 10; k++) begin
+        expect_record_word(k, records[k / 2 % 2], k % 2, EXPECT_IRQ);
+      end
     end else if (variant == 2) begin
-      set_transfer(0, 0, RECORD_WINDOW, 32'h0);
-      set_transfer(1, 0, RECORD_WINDOW + 12'h4, 32'h0);
+      records = '{first_record, first_record ^ 1};
+      transfer_count = 8;
+      expect_record_word(0, records[0], 0, EXPECT_ERROR);
+      set_transfer(1, 0, STATUS, 32'h0);
+      expect_record_word(2, records[0], 1, EXPECT_BRACKET);
+      set_transfer(3, 0, STATUS, 32'h0);
+      expect_record_word(4, records[1], 0, EXPECT_BRACKET);
+      set_transfer(5, 0, STATUS, 32'h0);
+      expect_record_word(6, records[1], 1, EXPECT_BRACKET);
+      set_transfer(7, 0, STATUS, 32'h0);
+    end else if (variant == FIRST_ARM) begin
+
+      // Refuse the ARM, since SPACING is back at 0
+      transfer_count = 6;
+      set_transfer(0, 1, CTRL, ARM);
+      expect_transfer(0, EXPECT_ERROR, 1, 1);
+      set_transfer(1, 0, STATUS, 32'h0);
+      expect_record_word(2, 0, 0, EXPECT_BRACKET);
+      set_transfer(3, 0, STATUS, 32'h0);
+      expect_record_word(4, 0, 1, EXPECT_BRACKET);
+      set_transfer(5, 0, STATUS, 32'h0);
     end else begin
-
-      // Refuse the ARM, since SPACING is back at 0, and read both words of record 0
-      transfer_count = 3;
-      arm_index = (variant == FIRST_ARM) ? 0 : 2;
-      read_index = (variant == FIRST_ARM) ? 1 : 0;
-      set_transfer(arm_index, 1, CTRL, ARM);
-      expect_transfer(arm_index, EXPECT_ERROR, 1, 1);
-      set_transfer(read_index, 0, RECORD_WINDOW, 32'h0);
-      expect_transfer(read_index, EXPECT_OKAY, RECORD_WAITS_LEAST, RECORD_WAITS_MOST, 1,
-                      results_expected[0][31:0]);
-      set_transfer(read_index + 1, 0, RECORD_WINDOW + 12'h4, 32'h0);
-      expect_transfer(read_index + 1, EXPECT_OKAY, RECORD_WAITS_LEAST, RECORD_WAITS_MOST, 1,
-                      results_expected[0][63:32]);
+      transfer_count = 5;
+      expect_record_word(0, 0, 0, EXPECT_ERROR);
+      set_transfer(1, 0, STATUS, 32'h0);
+      expect_record_word(2, 0, 1, EXPECT_BRACKET);
+      set_transfer(3, 0, STATUS, 32'h0);
+      set_transfer(4, 1, CTRL, ARM);
+      expect_transfer(4, EXPECT_ERROR, 1, 1);
     end
 
     // Drive the first address phase with the release
@@ -1130,12 +1277,54 @@ module cpt_tb;
       fail($sformatf("reads right after fabric reset: 0x%08h 0x%08h", transfer_rdata[0],
                      transfer_rdata[1]));
     end
-    if (variant == 2 && {transfer_rdata[1], transfer_rdata[0]} !== results_expected[0]) begin
-      fail($sformatf("record read right after fabric reset: %08h%08h, expected %016h",
-                     transfer_rdata[1], transfer_rdata[0], results_expected[0]));
+
+    // Report the record reads after the first, then read the records once the first
+    // snapshot has landed
+    // irq tells the count only from a landing that finds RECORD enabled, so the STATUS read
+    // behind the IRQ_ENABLE write must still show 0.
+    if (variant == FIRST_IRQ_ENABLE && transfer_rdata[1][15:8] !== 8'd0) begin
+      fail($sformatf("STATUS 0x%08h right after the fabric reset, before the first snapshot",
+                     transfer_rdata[1]));
+    end
+    if (variant == FIRST_IRQ_ENABLE) begin
+      phase($sformatf("after fabric reset: IRQ_ENABLE written in the first cycle, irq rose at hclk edge %0d, %s",
+                      irq_rise_edge, irq_tally()));
+    end else if (variant >= 2) begin
+      phase($sformatf("after fabric reset: %s in the first cycle ended with %s, then %s",
+                      (variant == FIRST_ARM) ? "ARM" : "record read",
+                      transfer_error[0] ? "ERROR" : "OKAY", bracket_tally()));
+    end
+    if (variant == 2 || variant == FIRST_IRQ_ENABLE) begin
+      read_records_bracketed(records, 12, "after fabric reset");
     end
   endtask
 
+  // Count the outcomes of the record reads of a list that irq judged
+  function automatic string irq_tally();
+    int tally [3];
+    tally = '{0, 0, 0};
+    for (int k = 0; k < transfer_count; k++) begin
+      if (transfer_expect[k] == EXPECT_IRQ && transfer_outcome[k] >= 0) begin
+        tally[transfer_outcome[k]]++;
+      end
+    end
+    return $sformatf("%0d record reads refused before it, %0d served after", tally[EXPECT_ERROR],
+                     tally[EXPECT_OKAY]);
+  endfunction
+
+  // Count the outcomes of the record reads of a list that STATUS reads judged
+  function automatic string bracket_tally();
+    int tally [3];
+    tally = '{0, 0, 0};
+    for (int k = 0; k < transfer_count; k++) begin
+      if (transfer_expect[k] == EXPECT_BRACKET && transfer_outcome[k] >= 0) begin
+        tally[transfer_outcome[k]]++;
+      end
+    end
+    return $sformatf("%0d record reads served, %0d refused, %0d undecided between STATUS reads",
+                     tally[EXPECT_OKAY], tally[EXPECT_ERROR], tally[EXPECT_EITHER]);
+  endfunction
+
   // Reset both domains
   task automatic reset_both();
     source = SOURCE_IDLE;
@@ -1306,21 +1495,31 @@ module cpt_tb;
   endfunction
 
   // Read records back through the record window and compare them with word 0 of each fragment
+  // The fabric must show the count before and after. Both words of the record at the count
+  // and of record 127 are then refused with no wait state, whatever the record RAM holds
+  // there, and with a count of 0 records 1 and 64 as well.
   task automatic check_records(input int count, input string when);
+    logic [31:0] status;
     logic [63:0] record;
     logic [63:0] expected;
+    int refused [$];
     int found;
     int slipped;
     int waits_least;
     int waits_most;
+    read_register(STATUS, status);
+    if (status[15:8] !== 8'(count)) begin
+      fail($sformatf("%s: RECORD_COUNT %0d before the record reads, expected %0d", when,
+                     status[15:8], count));
+    end
     found = 0;
     slipped = 0;
     waits_least = RECORD_WAITS_MOST + 1;
     waits_most = -1;
     for (int r = 0; r < count; r++) begin
       transfer_count = 2;
-      set_transfer(0, 0, RECORD_WINDOW + 12'(8 * r), 32'h0);
-      set_transfer(1, 0, RECORD_WINDOW + 12'(8 * r + 4), 32'h0);
+      set_transfer(0, 0, record_address(r, 0), 32'h0);
+      set_transfer(1, 0, record_address(r, 1), 32'h0);
       expect_transfer(0, EXPECT_OKAY, RECORD_WAITS_LEAST, RECORD_WAITS_MOST);
       expect_transfer(1, EXPECT_OKAY, RECORD_WAITS_LEAST, RECORD_WAITS_MOST);
       bus_run();
@@ -1338,8 +1537,33 @@ module cpt_tb;
                        expected[62]));
       end
     end
-    phase($sformatf("%s: %0d records read back, %0d with path found, %0d with slip, %0d to %0d wait states",
-                    when, count, found, slipped, waits_least, waits_most));
+
+    // Refuse records that the train has not written
+    if (count < 128) refused.push_back(count);
+    if (count == 0) begin
+      refused.push_back(1);
+      refused.push_back(64);
+    end
+    if (count < 127) refused.push_back(127);
+    transfer_count = 2 * refused.size();
+    foreach (refused[k]) begin
+      for (int word = 0; word < 2; word++) begin
+        set_transfer(2 * k + word, 0, record_address(refused[k], word), 32'h0);
+        expect_transfer(2 * k + word, EXPECT_ERROR, 0, 0);
+      end
+    end
+    if (transfer_count > 0) bus_run();
+    read_register(STATUS, status);
+    if (status[15:8] !== 8'(count)) begin
+      fail($sformatf("%s: RECORD_COUNT %0d after the record reads, expected %0d", when,
+                     status[15:8], count));
+    end
+    if (count > 0) begin
+      phase($sformatf("%s: %0d records read back, %0d with path found, %0d with slip, %0d to %0d wait states, %0d refused",
+                      when, count, found, slipped, waits_least, waits_most, refused.size()));
+    end else begin
+      phase($sformatf("%s: RECORD_COUNT 0, %0d records refused", when, refused.size()));
+    end
   endtask
 
   // Compare the flags of word 0 on the result port with the case
@@ -1418,6 +1642,257 @@ module cpt_tb;
     if (status[15:8] !== 8'd128 || status[ARMED_BIT] !== 1'b0) begin
       fail($sformatf("STATUS 0x%08h after 128 records", status));
     end
+    run_record_rule();
+  endtask
+
+  //--------------------------------------------------------------------------
+  // Record reads against the count
+  //--------------------------------------------------------------------------
+
+  localparam int SWEEP_FRAGMENTS = 16;
+  localparam int SWEEP_FRAGMENTS_MOST = 48;
+  localparam int SWEEP_LISTS = 60;
+  localparam int ARM_ATTEMPTS = 6;
+  localparam int ARM_LISTS = 8;
+
+  logic [63:0] stale_records [128];
+  logic [63:0] constant_record;
+  int sweep_reads;
+  int sweep_okay;
+  int sweep_error;
+  int sweep_at_landing;
+  int sweep_after_landing;
+  int sweep_landed_waiting;
+
+  // Clear IRQ_STATUS and start watching irq
+  task automatic clear_irq(input string when);
+    write_register(IRQ_STATUS, 32'h1F);
+    repeat (2) @(negedge hclk);
+    if (irq !== 1'b0) fail($sformatf("%s: irq %b after clearing IRQ_STATUS", when, irq));
+    irq_rise_edge = -1;
+  endtask
+
+  // Play one fragment of constant samples and read a record back to back across its count
+  // Fragment n of the train writes record n. Reads of that record are judged by irq: refused
+  // while the count is n, also with the address phase ending at the edge where the count
+  // lands, and served with the new record from the edge after. Reads of the record before it are served throughout,
+  // also while the count lands during their wait. The reads go on until the count has landed
+  // and a read has started after it.
+  task automatic record_trial(input int trial, input bit own);
+    int record;
+    longint landing;
+    longint last_refused;
+    longint first_served;
+    bit done;
+    record = own ? trial : trial - 1;
+    clear_irq($sformatf("fragment %0d", trial));
+    send_constant_marker();
+    repeat (trial % 3) @(negedge hclk);
+    last_refused = -1;
+    first_served = -1;
+    done = 0;
+    for (int list = 0; list < SWEEP_LISTS && !done; list++) begin
+      transfer_count = 8;
+      for (int k = 0; k < 8; k++) begin
+        set_transfer(k, 0, record_address(record, k % 2), 32'h0);
+        expect_transfer(k, own ? EXPECT_IRQ : EXPECT_OKAY, RECORD_WAITS_LEAST, RECORD_WAITS_MOST,
+                        1, (k % 2) ? constant_record[63:32] : constant_record[31:0]);
+      end
+      bus_run();
+      for (int k = 0; k < 8; k++) begin
+        if (!transfer_done[k]) continue;
+        sweep_reads++;
+        if (transfer_error[k]) begin
+          sweep_error++;
+          last_refused = transfer_address_edge[k];
+        end else begin
+          sweep_okay++;
+          if (first_served < 0) first_served = transfer_address_edge[k];
+          if (irq_rise_edge >= 0 && transfer_address_edge[k] < irq_rise_edge - 1
+              && irq_rise_edge - 1 < transfer_end_edge[k]) begin
+            sweep_landed_waiting++;
+          end
+        end
+      end
+      done = irq_rise_edge >= 0 && transfer_address_edge[7] > irq_rise_edge;
+    end
+    if (!done) fail($sformatf("fragment %0d: count did not land within %0d lists of reads", trial,
+                              SWEEP_LISTS));
+
+    // Class the reads next to the landing
+    landing = irq_rise_edge - 1;
+    if (own && last_refused == landing) sweep_at_landing++;
+    if (own && first_served == landing + 1) sweep_after_landing++;
+    phase($sformatf("fragment %0d: reads of record %0d, count landed at hclk edge %0d, last refused at %0d, first served at %0d",
+                    trial, record, landing, last_refused, first_served));
+    finish_constant_fragment($sformatf("fragment %0d", trial));
+  endtask
+
+  // Arm while the previous train's records are read, each between STATUS reads
+  // STATUS must show the old count, disarmed, until it shows ARMED with a count of 0, and
+  // never the old count again. A read between two STATUS reads that show the old count is
+  // served with the old record, and one between two that show the new train is refused.
+  // With busy set, an aborted fragment is still held on the result port, so the core takes
+  // the arm only after the first list, when the port is let go.
+  task automatic arm_over_records(input int attempt, input int count, input bit busy,
+                                  inout int served, inout int refused, inout int undecided);
+    int records [3];
+    int record;
+    int reads;
+    int lists_after;
+    bit changed;
+    logic [31:0] status;
+    records = '{0, count - 1, count / 2};
+    reads = 0;
+    changed = 0;
+    lists_after = 0;
+    repeat (attempt) @(negedge clk);
+    for (int list = 0; list < ARM_LISTS && lists_after < 2; list++) begin
+      transfer_count = 0;
+      if (list == 0) begin
+        set_transfer(0, 1, CTRL, ARM);
+        transfer_count = 1;
+      end
+      set_transfer(transfer_count, 0, STATUS, 32'h0);
+      transfer_count++;
+      while (transfer_count + 2 <= MAX_TRANSFERS) begin
+        record = records[reads % 3];
+        set_transfer(transfer_count, 0, record_address(record, reads % 2), 32'h0);
+        expect_transfer(transfer_count, EXPECT_BRACKET, RECORD_WAITS_LEAST, RECORD_WAITS_MOST, 1,
+                        (reads % 2) ? constant_record[63:32] : constant_record[31:0]);
+        set_transfer(transfer_count + 1, 0, STATUS, 32'h0);
+        transfer_count += 2;
+        reads++;
+      end
+      bus_run();
+      if (busy) ready_hold_index = MAX_WORDS;
+      for (int k = 0; k < transfer_count; k++) begin
+        if (!transfer_done[k]) fail($sformatf("transfer %0d of the arm over records did not end", k));
+        if (status_read_done(k)) begin
+          status = transfer_rdata[k];
+          if (status[ARMED_BIT] === 1'b1 && status[15:8] === 8'd0) changed = 1;
+          else if (changed || status[ARMED_BIT] !== 1'b0 || status[15:8] !== 8'(count)) begin
+            fail($sformatf("STATUS 0x%08h after ARM over %0d records", status, count));
+          end
+        end else if (is_record_window(transfer_address[k])) begin
+          if (transfer_outcome[k] == EXPECT_OKAY) served++;
+          if (transfer_outcome[k] == EXPECT_ERROR) refused++;
+          if (transfer_outcome[k] == EXPECT_EITHER) undecided++;
+        end
+      end
+      if (changed) lists_after++;
+    end
+    if (!changed) fail("STATUS never showed the arm after reads of the old records");
+  endtask
+
+  // Play one fragment of constant samples
+  // With a held word the task returns once the marker is taken, and the words from that one
+  // on wait for the port to be let go; otherwise it waits for every word.
+  task automatic play_constant_fragment(input int held_word);
+    send_constant_marker();
+    if (held_word > 0) ready_hold_index = held_word;
+    else finish_constant_fragment("constant fragment");
+  endtask
+
+  // Check the record rule after the full train
+  // A core reset leaves the RAM as the records case wrote it and the count at 0. A train of
+  // fragments of constant samples then writes other records over the first ones, so a read
+  // that returned what the RAM held before the write would show.
+  task automatic run_record_rule();
+    int served;
+    int refused;
+    int undecided;
+    int count;
+    int fragments;
+    bit busy;
+    string when;
+    for (int r = 0; r < 128; r++) stale_records[r] = results_expected[WORDS_PER_FRAGMENT * r];
+
+    // Refuse every record through a core reset
+    phase("core reset after the full train");
+    assert_core_reset();
+    check_core_reset_flag();
+    check_records(0, "during the core reset");
+    release_core_reset();
+    wait_core_ready();
+    check_records(0, "after the core reset");
+
+    // Sweep reads across the count of each fragment
+    phase("train of constant fragments with record reads across each count");
+    write_constant_settings();
+    expect_constant_fragment(0);
+    constant_record = results_expected[0];
+    write_register(IRQ_ENABLE, IRQ_RECORD);
+    arm_and_wait();
+    check_records(0, "new train before its first record");
+    sweep_reads = 0;
+    sweep_okay = 0;
+    sweep_error = 0;
+    sweep_at_landing = 0;
+    sweep_after_landing = 0;
+    sweep_landed_waiting = 0;
+
+    // Go on past the planned fragments until an address phase has met the landing edge and
+    // the edge after it, since where the count lands against the reads is not known ahead
+    fragments = 0;
+    while (fragments < SWEEP_FRAGMENTS
+           || (fragments < SWEEP_FRAGMENTS_MOST
+               && (sweep_at_landing == 0 || sweep_after_landing == 0
+                   || sweep_landed_waiting == 0))) begin
+      if (stale_records[fragments] === constant_record) begin
+        fail($sformatf("record %0d of the records case equals the constant record", fragments));
+      end
+      record_trial(fragments, fragments % 4 != 3);
+      fragments++;
+    end
+    phase($sformatf("record sweep count landing: %0d fragments, %0d reads, %0d OKAY, %0d ERROR",
+                    fragments, sweep_reads, sweep_okay, sweep_error));
+    phase($sformatf("record sweep count landing: address phase at the landing edge (refused) in %0d fragments, one edge after it (served) in %0d",
+                    sweep_at_landing, sweep_after_landing));
+    phase($sformatf("record sweep count landing: %0d reads of an earlier record served with the count landing during their wait",
+                    sweep_landed_waiting));
+    if (sweep_at_landing == 0 || sweep_after_landing == 0) begin
+      fail("the sweep did not place an address phase at the landing edge and one edge after it");
+    end
+    if (sweep_landed_waiting == 0) fail("no count landed while a read waited");
+    for (int r = 0; r < fragments; r++) results_expected[WORDS_PER_FRAGMENT * r] = constant_record;
+    check_records(fragments, "constant train");
+    write_register(CTRL, ABORT);
+    wait_status(32'h3, 32'h0, 60, "disarm after abort");
+
+    // Arm over the records of the previous train
+    // Odd attempts arm while an aborted fragment is still sent, which holds the arm back. The
+    // others arm an idle core, which takes it at once.
+    served = 0;
+    refused = 0;
+    undecided = 0;
+    count = fragments;
+    for (int attempt = 0; attempt < ARM_ATTEMPTS; attempt++) begin
+      busy = attempt % 2;
+      when = busy ? ", its last fragment still sent" : "";
+      phase($sformatf("ARM over %0d records of the previous train%s, attempt %0d", count, when,
+                      attempt));
+      arm_over_records(attempt, count, busy, served, refused, undecided);
+      if (busy) finish_constant_fragment("aborted fragment");
+      play_constant_fragment(0);
+      check_records(1, "fragment after the ARM");
+      if (attempt % 2 == 0) begin
+
+        // Abort in a fragment and hold its words from word 20
+        play_constant_fragment(20);
+        write_register(CTRL, ABORT);
+        wait_status(32'h0000_FF03, 32'h0000_0200, 200,
+                    "disarm with the aborted fragment's record");
+        count = 2;
+      end else begin
+        write_register(CTRL, ABORT);
+        wait_status(32'h3, 32'h0, 60, "disarm after abort");
+        count = 1;
+      end
+    end
+    phase($sformatf("record sweep arm: %0d reads, %0d served before the arm showed, %0d refused after, %0d undecided",
+                    served + refused + undecided, served, refused, undecided));
+    if (served == 0 || refused == 0) fail("the arm sweep did not read on both sides of the arm");
   endtask
 
   // Play the events case
@@ -1469,7 +1944,8 @@ module cpt_tb;
 
     // Sweep the core reset across fragment 0
     // The point on the result port comes first: it measures when word 0 is valid, which
-    // places the later points, and it writes record 0, which every later read returns.
+    // places the later points. Every core reset leaves the count at 0, so each record read
+    // after it is refused.
     for (int point = 0; point < CUT_POINTS; point++) begin
       cut_core_reset(point, FIRST_ARM, point == 0);
       cut_core_reset(point, FIRST_RECORD, 0);
@@ -1481,7 +1957,10 @@ module cpt_tb;
     cut_record_reads();
 
     // Re-arm and play the case again
+    // The cut reads expected the words of constant fragments, so the case is loaded again.
     phase("re-arm and play the case again");
+    load_case(case_name);
+    configure_case();
     write_register(IRQ_STATUS, 32'h1F);
     arm_and_wait();
     start_case_pass(0, case_words);
@@ -1605,7 +2084,7 @@ module cpt_tb;
     end
     release_core_reset(first_access);
     wait_core_ready();
-    check_records(1, "after the core reset");
+    check_records(0, "after the core reset");
   endtask
 
   // Cut fragment 0 with the fabric reset and access the fabric as the reset ends
@@ -1671,32 +2150,78 @@ module cpt_tb;
     if (!transfer_done[0]) fail("record read did not end");
   endtask
 
+  // Time of the clk edge at which a core reset acts, the fourth rising edge after its fall
+  function automatic realtime core_reset_acts(input realtime fall);
+    longint last_rise;
+    last_rise = longint'($floor(fall / clk_period - 0.5));
+    return (real'(last_rise) + 4.5) * clk_period;
+  endfunction
+
+  // Last rising hclk edge at which the fabric may still not show CORE_RESET, the third after
+  // the reset acts; taken 10 ps late to stay on the safe side of rounding
+  function automatic longint core_reset_flag_edge(input realtime acts);
+    return longint'($floor((acts + 0.01 - HCLK_OFFSET) / hclk_period + 0.5)) + 3;
+  endfunction
+
+  // Refuse both words of records 0 and 127 with no wait state
+  task automatic refuse_records(input string when);
+    transfer_count = 4;
+    for (int k = 0; k < 4; k++) begin
+      set_transfer(k, 0, record_address((k < 2) ? 0 : 127, k % 2), 32'h0);
+      expect_transfer(k, EXPECT_ERROR, 0, 0);
+    end
+    bus_run();
+    for (int k = 0; k < 4; k++) begin
+      if (!transfer_done[k]) fail($sformatf("%s: record read %0d did not end", when, k));
+    end
+  endtask
+
+  // Arm a train and let one fragment of constant samples write record 0
+  task automatic write_record_zero();
+    arm_and_wait();
+    refuse_records("new train before its first record");
+    send_constant_marker();
+    finish_constant_fragment("fragment that writes record 0");
+    wait_status(32'h0000_FF00, 32'h0000_0100, 60, "RECORD_COUNT 1");
+  endtask
+
+  // Sweep the core reset across a record read
+  localparam realtime CUT_FIRST = -16.0;
+  localparam realtime CUT_LAST = 26.0;
+  localparam realtime CUT_STEP = 0.25;
+
   // Cut record reads with the core reset
   // Both clocks repeat their phase every beat of hclk cycles, so a read that starts a whole
   // number of beats after a reference read gets its record back at the same edge. The reset
   // acts at the fourth clk edge after its fall, and the fabric shows CORE_RESET within three
-  // hclk cycles after that. A read must end with OKAY after the reference's wait states
-  // when the reset acts after the edge at which the record came back, one before the end,
-  // and with ERROR when CORE_RESET shows two edges before that. Falls in between are not
-  // decided by the interface description and are not used.
+  // hclk cycles after that. A read must end with ERROR when CORE_RESET shows before its
+  // address phase, where the count is 0, or two edges before the edge at which the reference
+  // got its record back, one before its end. It must end with OKAY after the reference's wait
+  // states when the reset acts after that edge. In between either outcome is correct, an OKAY
+  // with record 0, and no read may wait after the cycle in which CORE_RESET shows. Each cut
+  // leaves the count at 0, so a new train writes record 0 for the next.
   task automatic cut_record_reads();
     int clk_ps;
     int hclk_ps;
     int divisor;
     int remainder;
+    int trials;
+    int reference_waits;
+    int least;
+    int most;
+    int response;
+    int outcome;
+    int counts [3][2];
     longint beat;
     longint reference_start;
-    longint reference_end;
+    longint read_end;
     longint start;
     longint flag_edge;
-    int reference_waits;
-    longint error_falls [$];
-    longint okay_falls [$];
-    longint falls [$];
-    int responses [$];
-    realtime acts;
     realtime offset;
-    string response_names [2] = '{"OKAY", "ERROR"};
+    realtime fall;
+    realtime since_rise;
+    realtime acts;
+    string names [3] = '{"OKAY", "ERROR", "either"};
 
     // Find the beat
     clk_ps = int'(clk_period * 1000.0);
@@ -1711,62 +2236,104 @@ module cpt_tb;
     end
     beat = clk_ps / divisor;
 
-    // Time the reference read
+    // Write record 0 and time the reference read
+    phase("write record 0 from constant samples for the cut reads");
+    write_constant_settings();
+    expect_constant_fragment(0);
+    write_record_zero();
     reference_start = hclk_edge + 4;
     read_record_at(reference_start, EXPECT_OKAY, RECORD_WAITS_LEAST, RECORD_WAITS_MOST);
     reference_waits = transfer_waits[0];
-    reference_end = reference_start + reference_waits + 1;
     phase($sformatf("reference record read: %0d wait states, clocks in phase every %0d hclk cycles",
                     reference_waits, beat));
 
-    // Class the falling clk edges from one hclk cycle before the read to its end
-    for (longint n = longint'($floor((hclk_rise_time(reference_start) - hclk_period) / clk_period));
-         clk_fall_time(n) < hclk_rise_time(reference_end); n++) begin
-      if (clk_fall_time(n) < hclk_rise_time(reference_start) - hclk_period) continue;
-      acts = clk_fall_time(n) + 3.5 * clk_period;
-      flag_edge = longint'($floor((acts - HCLK_OFFSET) / hclk_period + 0.5)) + 3;
-      if (acts > hclk_rise_time(reference_end - 1)) okay_falls.push_back(n);
-      else if (flag_edge <= reference_end - 3) error_falls.push_back(n);
-    end
-    if (error_falls.size() < 3 || okay_falls.size() < 2) begin
-      fail($sformatf("%0d falls give ERROR and %0d give OKAY, too few to cut", error_falls.size(),
-                     okay_falls.size()));
-      return;
-    end
-    falls = '{error_falls[0], error_falls[error_falls.size() / 2],
-              error_falls[error_falls.size() - 1], okay_falls[0],
-              okay_falls[okay_falls.size() - 1]};
-    responses = '{EXPECT_ERROR, EXPECT_ERROR, EXPECT_ERROR, EXPECT_OKAY, EXPECT_OKAY};
-
-    // Cut a read at each chosen fall
+    // Cut one read at each fall
+    trials = int'((CUT_LAST - CUT_FIRST) / CUT_STEP + 0.5) + 1;
+    deadline += real'(trials) * 4000.0;
+    foreach (counts[i, j]) counts[i][j] = 0;
     start = reference_start;
-    foreach (falls[k]) begin
-      offset = clk_fall_time(falls[k]) - hclk_rise_time(reference_start);
-      start += beat * ((hclk_edge + 8 - start + beat - 1) / beat);
-      acts = hclk_rise_time(start) + offset + 3.5 * clk_period;
-      flag_edge = longint'($floor((acts - HCLK_OFFSET) / hclk_period + 0.5)) + 3;
-      phase($sformatf("core reset %0.2f ns into a record read, expect %s", offset,
-                      response_names[responses[k]]));
+    for (int trial = 0; trial < trials; trial++) begin
+      start += beat * ((hclk_edge + 12 - start + beat - 1) / beat);
+      offset = CUT_FIRST + real'(trial) * CUT_STEP;
+      fall = hclk_rise_time(start) + offset;
+
+      // Keep the fall 30 ps clear of the clk edge that samples it
+      since_rise = fall - ($floor(fall / clk_period - 0.5) + 0.5) * clk_period;
+      if (since_rise < 0.03 || since_rise > clk_period - 0.03) fall += 0.06;
+      offset = fall - hclk_rise_time(start);
+      acts = core_reset_acts(fall);
+      flag_edge = core_reset_flag_edge(acts);
+      read_end = start + reference_waits + 1;
+      if (flag_edge <= read_end - 3) begin
+        response = EXPECT_ERROR;
+        least = 0;
+        most = (flag_edge < start) ? 0 : int'(flag_edge + 1 - start);
+      end else if (acts - 0.01 > hclk_rise_time(read_end - 1)) begin
+        response = EXPECT_OKAY;
+        least = reference_waits;
+        most = reference_waits;
+      end else begin
+        response = EXPECT_EITHER;
+        least = 0;
+        most = int'(flag_edge + 1 - start);
+        if (most > RECORD_WAITS_MOST) most = RECORD_WAITS_MOST;
+      end
       fork
-        if (responses[k] == EXPECT_OKAY) begin
-          read_record_at(start, EXPECT_OKAY, reference_waits, reference_waits);
-        end else begin
-          read_record_at(start, EXPECT_ERROR, 0,
-                         (flag_edge + 1 - start > 1) ? int'(flag_edge + 1 - start) : 1);
-        end
+        read_record_at(start, response, least, most);
         begin
-          #(hclk_rise_time(start) + offset - $realtime);
+          #(fall - $realtime);
           rst_n = 1'b0;
           core_reset_fall = $realtime;
         end
       join
+      if (transfer_address_edge[0] != start) begin
+        fail($sformatf("cut read has its address phase at hclk edge %0d, planned %0d",
+                       transfer_address_edge[0], start));
+      end
+      outcome = transfer_error[0] ? EXPECT_ERROR : EXPECT_OKAY;
+      if (response == EXPECT_EITHER && outcome == EXPECT_OKAY
+          && transfer_waits[0] < RECORD_WAITS_LEAST) begin
+        fail($sformatf("cut read ends with OKAY after %0d wait states", transfer_waits[0]));
+      end
+      counts[response][outcome]++;
+      phase($sformatf("core reset %0.2f ns into a record read, %s required: %s after %0d wait states",
+                      offset, names[response], names[outcome], transfer_waits[0]));
+
+      // Refuse records during the core reset and after it, then write record 0 again
       check_core_reset_flag();
-      phase("record read while the core is in reset");
-      expect_error(0, RECORD_WINDOW, 32'h0);
+      refuse_records("during the core reset");
       release_core_reset();
       wait_core_ready();
-    end
+      refuse_records("after the core reset");
+      write_record_zero();
+    end
+    phase($sformatf("record sweep core reset: %0d trials, %0d OKAY, %0d ERROR", trials,
+                    counts[0][0] + counts[1][0] + counts[2][0],
+                    counts[0][1] + counts[1][1] + counts[2][1]));
+    phase($sformatf("record sweep core reset: ERROR required in %0d, OKAY required in %0d, either in %0d (%0d OKAY, %0d ERROR)",
+                    counts[1][0] + counts[1][1], counts[0][0] + counts[0][1],
+                    counts[2][0] + counts[2][1], counts[2][0], counts[2][1]));
     check_records(1, "after the cut reads");
+    write_register(CTRL, ABORT);
+    wait_status(32'h3, 32'h0, 60, "disarm after abort");
+  endtask
+
+  // Reset the fabric some hclk cycles after the address of a record read is driven
+  task automatic cut_record_read_fabric(input int record, input int offset, input int response);
+    phase($sformatf("fabric reset %0d hclk cycles into a read of record %0d", offset, record));
+    fork
+      begin
+        transfer_count = 1;
+        expect_record_word(0, record, 0, response);
+        bus_run();
+      end
+      begin
+        repeat (offset) @(negedge hclk);
+        assert_fabric_reset();
+      end
+    join
+    irq_rise_edge = -1;
+    release_fabric_reset(3, (offset % 2 == 0) ? 2 : FIRST_IRQ_ENABLE, (record == 0) ? 1 : 0);
   endtask
 
   // Fabric reset alone
@@ -1775,7 +2342,6 @@ module cpt_tb;
     int fragment;
     int marker;
     int cut_cycle;
-    int read_offsets [3] = '{1, 3, 6};
     load_case(case_name);
     check_case_events();
     phase("reset both domains");
@@ -1820,21 +2386,18 @@ module cpt_tb;
     check_records(expected_records, "after fabric reset");
     result_mode = RESULTS_NONE;
 
-    // Reset the fabric during record reads
-    foreach (read_offsets[k]) begin
-      phase($sformatf("fabric reset %0d hclk cycles into a record read", read_offsets[k]));
-      fork
-        begin
-          transfer_count = 1;
-          set_transfer(0, 0, RECORD_WINDOW, 32'h0);
-          bus_run();
-        end
-        begin
-          repeat (read_offsets[k]) @(negedge hclk);
-          assert_fabric_reset();
-        end
-      join
-      release_fabric_reset(3, 2);
+    // Reset the fabric in every cycle of a record read, and of a refused one
+    // The read is dropped. The reads after the release start with the other record, so a
+    // record that the core still returned for the dropped read would show there.
+    if (expected_records != 2 || results_expected[0] === results_expected[WORDS_PER_FRAGMENT]) begin
+      fail($sformatf("record reads cut by a fabric reset need two records that differ, the case gives %0d",
+                     expected_records));
+    end
+    for (int offset = 0; offset <= RECORD_WAITS_MOST + 2; offset++) begin
+      cut_record_read_fabric(offset % 2, offset, EXPECT_OKAY);
+    end
+    for (int offset = 0; offset < 3; offset++) begin
+      cut_record_read_fabric(expected_records, offset, EXPECT_ERROR);
     end
 
     // Sweep the fabric reset across fragment 0
@@ -2048,6 +2611,7 @@ module cpt_tb;
     if (value !== 32'h0) fail($sformatf("IRQ_STATUS reads 0x%08h after reset", value));
     check_counts(0, 0, 0, 0, 0, "after reset");
     if (irq !== 1'b0) fail("irq high after reset");
+    check_records(0, "after reset");
 
     // Write and read back every setting
     phase("write and read back every setting");
@@ -2283,6 +2847,16 @@ module cpt_tb;
     source = SOURCE_FREE;
   endtask
 
+  // Send one marker for a fragment of constant samples and note its last sample
+  task automatic send_constant_marker();
+    start_constant_fragment();
+    marker_request = 1;
+    wait (marker_request == 0);
+    fragment_last_edge[0] = marker_edge - 1 + longint'(shadow_value(SYMBOLS)
+                                                        * shadow_value(CODE_LENGTH)
+                                                        * shadow_value(CHIP_LENGTH));
+  endtask
+
   // Wait for the fragment's words
   task automatic finish_constant_fragment(input string what);
     longint started;
@@ -2352,6 +2926,7 @@ module cpt_tb;
                                                         * shadow_value(CHIP_LENGTH));
     finish_constant_fragment("fragment after the ignored ARM");
     check_counts(1, 1, 0, 0, 0, "fragment after the ignored ARM");
+    check_records(1, "fragment after the ignored ARM");
     write_register(CTRL, ABORT);
     wait_status(32'h3, 32'h0, 60, "disarm after abort");
   endtask
@@ -2397,6 +2972,7 @@ module cpt_tb;
       fail($sformatf("EVENTS 0x%08h after %0d markers around the arm, expected %0d overruns",
                      events, markers, overruns));
     end
+    check_records(1, "fragment at the arm");
     write_register(CTRL, ABORT);
     wait_status(32'h3, 32'h0, 60, "disarm after abort");
     write_register(FREQ_SEED, 32'd0);
diff --git a/tb/cpt_tb_pkg.sv b/tb/cpt_tb_pkg.sv
index fe38552..9267587 100644
--- a/tb/cpt_tb_pkg.sv
+++ b/tb/cpt_tb_pkg.sv
@@ -81,6 +81,15 @@ package cpt_tb_pkg;
     return address[11:10] == 2'b01;
   endfunction
 
+  // Address of one word of a record, and the record of an address
+  function automatic logic [11:0] record_address(int record, int word);
+    return RECORD_WINDOW + 12'(8 * record + 4 * word);
+  endfunction
+
+  function automatic int record_of(logic [11:0] address);
+    return int'(address[9:3]);
+  endfunction
+
   function automatic bit is_mapped(logic [11:0] address);
     if (address[1:0] != 2'b00) return 0;
     if (is_record_window(address)) return 1;
