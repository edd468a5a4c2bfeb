--- a/rtl/cpt_regs.sv
+++ b/rtl/cpt_regs.sv
@@ -88,6 +88,7 @@
   logic [253:0] code_next;
   logic         access_mapped;
   logic         access_read_only;
+  logic         record_unwritten;
   logic [10:0]  symbol_length;
   logic         settings_valid;
   logic         ctrl_arm;
@@ -258,8 +259,13 @@
     endcase
   end
 
+  // Refuse a record that the current train has not written
+  assign record_unwritten = !access_write
+                         && access_address[9:8] == ADDRESS_RECORD
+                         && {1'b0, access_address[7:1]} >= status_record_count;
+
   // Classify the access
-  assign access_error = !access_mapped || (access_write && access_read_only);
+  assign access_error = !access_mapped || (access_write && access_read_only) || record_unwritten;
   assign access_command = access_write && access_address == ADDRESS_CTRL;
   assign access_record = !access_write && access_address[9:8] == ADDRESS_RECORD;
 
