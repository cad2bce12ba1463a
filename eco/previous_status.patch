--- a/rtl/packer.sv
+++ b/rtl/packer.sv
@@ -67,6 +67,7 @@
   logic        load_record;
   logic        load_trailer;
   logic        records_complete;
+  logic        previous_flagged;
 
   assign records_complete = record_count == 10'(RECORDS);
   assign load_header = !in_frame & open_valid & can_load;
@@ -79,7 +80,7 @@
   logic [15:0] config_word;
   logic [15:0] final_status;
 
-  assign start_status = {lost_count, 2'b00, open_missing, restart_pending, open_flags};
+  assign start_status = {lost_count, 1'b0, previous_flagged, open_missing, restart_pending, open_flags};
   assign config_word = {open_number, open_last_firing, 1'b0, open_bases};
   assign final_status = {header_status[15:8], saturation_seen, overrun_seen, header_status[5:4], final_flags};
 
@@ -112,6 +113,15 @@
     end
   end
 
+  // a frame whose final status is not zero sets status bit 6 in the next header
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      previous_flagged <= 1'b0;
+    end else if (load_trailer) begin
+      previous_flagged <= |final_status;
+    end
+  end
+
   // frames lost on the link, added into the next header
   logic [8:0] lost_sum;
 
