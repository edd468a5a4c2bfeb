--- a/rtl/cpt.sv
+++ b/rtl/cpt.sv
@@ -98,7 +98,7 @@
   logic [7:0]         status_overrun_count;
   logic [7:0]         status_spacing_count;
   logic [7:0]         status_slip_count;
-  logic [4:0]         status_events;
+  logic [5:0]         status_events;
   logic [6:0]         setting_code_length;
   logic [3:0]         setting_chip_length;
   logic [3:0]         setting_chip_on;
--- a/rtl/cpt_cdc.sv
+++ b/rtl/cpt_cdc.sv
@@ -28,7 +28,7 @@
   output logic [7:0]   status_overrun_count,
   output logic [7:0]   status_spacing_count,
   output logic [7:0]   status_slip_count,
-  output logic [4:0]   status_events,
+  output logic [5:0]   status_events,
   input  logic         record_wait,
   input  logic [6:0]   record_index,
   output logic         record_done,
@@ -297,6 +297,8 @@
   assign status_events[2] = status_spacing_count > previous_spacing_count;
   assign status_events[3] = status_slip_count > previous_slip_count;
   assign status_events[4] = previous_armed & ~status_armed;
+  // The record space is full once the count reaches 128, the only count with bit 7 set.
+  assign status_events[5] = status_record_count[7] & ~previous_record_count[7];
 
   // Request the record
   assign record_launch = record_wait & ~record_request & ~record_acknowledge_sync & ~core_reset;
--- a/rtl/cpt_regs.sv
+++ b/rtl/cpt_regs.sv
@@ -26,7 +26,7 @@
   input  logic [7:0]   status_overrun_count,
   input  logic [7:0]   status_spacing_count,
   input  logic [7:0]   status_slip_count,
-  input  logic [4:0]   status_events,
+  input  logic [5:0]   status_events,
   output logic [6:0]   setting_code_length,
   output logic [3:0]   setting_chip_length,
   output logic [3:0]   setting_chip_on,
@@ -67,11 +67,11 @@
   localparam logic [6:0] ADDRESS_CODE            = 7'h04;
   localparam logic [1:0] ADDRESS_RECORD          = 2'b01;
 
-  logic [4:0]   irq_enable;
-  logic [4:0]   irq_status;
-  logic [4:0]   irq_enable_next;
-  logic [4:0]   irq_status_next;
-  logic [4:0]   irq_clear;
+  logic [5:0]   irq_enable;
+  logic [5:0]   irq_status;
+  logic [5:0]   irq_enable_next;
+  logic [5:0]   irq_status_next;
+  logic [5:0]   irq_clear;
   logic [6:0]   code_length_next;
   logic [3:0]   chip_length_next;
   logic [3:0]   chip_on_next;
@@ -100,7 +100,7 @@
   // Merge the data-phase write
   always_comb begin
     irq_enable_next = irq_enable;
-    irq_clear = 5'd0;
+    irq_clear = 6'd0;
     code_length_next = setting_code_length;
     chip_length_next = setting_chip_length;
     chip_on_next = setting_chip_on;
@@ -118,8 +118,8 @@
     code_next = setting_code;
     if (register_write) begin
       case (data_address)
-        ADDRESS_IRQ_ENABLE: irq_enable_next = write_data[4:0];
-        ADDRESS_IRQ_STATUS: irq_clear = write_data[4:0];
+        ADDRESS_IRQ_ENABLE: irq_enable_next = write_data[5:0];
+        ADDRESS_IRQ_STATUS: irq_clear = write_data[5:0];
         ADDRESS_CODE_LENGTH: code_length_next = write_data[6:0];
         ADDRESS_CHIP_LENGTH: chip_length_next = write_data[3:0];
         ADDRESS_CHIP_ON: chip_on_next = write_data[3:0];
@@ -158,8 +158,8 @@
   // Store the interrupt registers
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
-      irq_enable <= 5'd0;
-      irq_status <= 5'd0;
+      irq_enable <= 6'd0;
+      irq_status <= 6'd0;
       irq <= 1'b0;
     end else begin
       irq_enable <= irq_enable_next;
@@ -225,8 +225,8 @@
     case (access_address)
       ADDRESS_CTRL: begin
       end
-      ADDRESS_IRQ_ENABLE: read_data[4:0] = irq_enable_next;
-      ADDRESS_IRQ_STATUS: read_data[4:0] = irq_status_next;
+      ADDRESS_IRQ_ENABLE: read_data[5:0] = irq_enable_next;
+      ADDRESS_IRQ_STATUS: read_data[5:0] = irq_status_next;
       ADDRESS_STATUS: begin
         read_data[0] = status_armed;
         read_data[1] = command_busy;
