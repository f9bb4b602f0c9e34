diff -ruN a/rtl/orkney_aj.sv b/rtl/orkney_aj.sv
--- a/rtl/orkney_aj.sv
+++ b/rtl/orkney_aj.sv
@@ -122,6 +122,7 @@
   logic [1:0]  fwd_start;
   logic [1:0]  overrun;
   logic [1:0]  schedule_overrun;
+  logic [1:0]  excised;
   logic [1:0]  collision;
   logic [1:0]  collision_seen;
   logic        fb_l1_re;
@@ -500,7 +501,8 @@
     .tag_bin            (tag_bin),
     .tag_frame          (tag_frame),
     .tag_first_frame    (tag_first_frame),
-    .tag_parity         (tag_parity)
+    .tag_parity         (tag_parity),
+    .excised            (excised)
   );
 
   sram_512x32 u_spectrum (
@@ -812,10 +814,11 @@
     .rdata (synthesis_rdata)
   );
 
-  // assemble the status word, overrun as pulses that the ring keeps
+  // assemble the status word, overrun and excision as pulses that the ring keeps
   always_comb begin
     status = 16'd0;
     status[1:0] = overrun;
+    status[5:4] = excised;
     status[2] = running_l1;
     status[3] = running_l5;
     status[8 +: TRACKERS_PER_BAND] = active_l1;
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -22,7 +22,7 @@
 );
 
   localparam logic [3:0]  NODE = 4'h5;
-  localparam logic [15:0] ID = 16'h0A15;
+  localparam logic [15:0] ID = 16'h0A16;
 
   localparam logic [7:0] ADDR_ID           = 8'h00;
   localparam logic [7:0] ADDR_CONTROL      = 8'h01;
@@ -72,6 +72,15 @@
   logic [3:0]  notch_guard;
   logic [15:0] scratch;
   logic [1:0]  overrun_flags;
+  logic [1:0]  excision_flags;
+  logic [1:0]  overrun_unread;
+  logic [1:0]  excision_unread;
+  logic        status_read;
+  logic        status_clear;
+  logic [1:0]  overrun_clear;
+  logic [1:0]  excision_clear;
+  logic [1:0]  overrun_event;
+  logic [1:0]  excision_event;
   logic [9:0]  hist_address;
   logic [7:0]  hist_data;
   logic        hist_done;
@@ -82,7 +91,7 @@
   logic [15:0] status_copy;
   logic        status_valid;
   logic        status_taken;
-  logic [1:0]  overrun_seen;
+  logic [3:0]  overrun_seen;
 
   logic        hist_pending;
   logic        hist_request;
@@ -144,7 +153,7 @@
       ADDR_TRACK:     read_value = {1'b0, miss_limit, 1'b0, beta_shift, 1'b0, alpha_shift, gate};
       ADDR_NOTCH:     read_value = {12'h0, notch_guard};
       ADDR_SCRATCH:   read_value = scratch;
-      ADDR_STATUS:    read_value = {status_copy[15:2], overrun_flags};
+      ADDR_STATUS:    read_value = {status_copy[15:6], excision_flags, status_copy[3:2], overrun_flags};
       ADDR_HIST_ADDR: read_value = {6'h0, hist_address};
       ADDR_HIST_DATA: read_value = {7'h0, hist_done, hist_data};
       default:        read_value = '0;
@@ -277,9 +286,9 @@
     config_l5.notch_enable = core_word[33];
   end
 
-  // Overrun pulses are gathered between status transfers, so none is lost
-  // while a transfer is in flight.
-  assign status_word = {status[15:2], overrun_seen | status[1:0]};
+  // Overrun and excision pulses are gathered between status transfers, so
+  // none is lost while a transfer is in flight.
+  assign status_word = {status[15:6], overrun_seen[3:2] | status[5:4], status[3:2], overrun_seen[1:0] | status[1:0]};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -287,7 +296,7 @@
     end else if (status_taken) begin
       overrun_seen <= '0;
     end else begin
-      overrun_seen <= overrun_seen | status[1:0];
+      overrun_seen <= overrun_seen | {status[5:4], status[1:0]};
     end
   end
 
@@ -305,14 +314,29 @@
     .target_valid (status_valid)
   );
 
-  // Keep the overrun flags sticky. A flag set in the cycle of its clear stays
-  // set, so no overrun goes unreported.
+  // note a STATUS read as its value is taken for byte 2
+  assign status_read = in_valid && served && !write_packet && position == 2'd2 && byte_delay[0] == ADDR_STATUS;
+
+  assign status_clear = commit && commit_address == ADDR_STATUS_CLEAR;
+  assign overrun_clear = status_clear ? commit_data[1:0] : 2'b00;
+  assign excision_clear = status_clear ? commit_data[5:4] : 2'b00;
+  assign overrun_event = status_valid ? status_copy[1:0] : 2'b00;
+  assign excision_event = status_valid ? status_copy[5:4] : 2'b00;
+
+  // Keep the overrun and excision flags sticky. A clear leaves each flag at
+  // what arrived after the last STATUS read, and a flag set in the cycle of
+  // its clear stays set, so no event goes unreported.
   always_ff @(posedge clk_ring or negedge config_rst_n) begin
     if (!config_rst_n) begin
       overrun_flags <= '0;
+      excision_flags <= '0;
+      overrun_unread <= '0;
+      excision_unread <= '0;
     end else begin
-      overrun_flags <= (overrun_flags & ~((commit && commit_address == ADDR_STATUS_CLEAR) ? commit_data[1:0] : 2'b00))
-                       | (status_valid ? status_copy[1:0] : 2'b00);
+      overrun_flags <= (overrun_flags & ~overrun_clear) | (overrun_unread & overrun_clear) | overrun_event;
+      excision_flags <= (excision_flags & ~excision_clear) | (excision_unread & excision_clear) | excision_event;
+      overrun_unread <= (status_read ? 2'b00 : overrun_unread) | overrun_event;
+      excision_unread <= (status_read ? 2'b00 : excision_unread) | excision_event;
     end
   end
 
diff -ruN a/rtl/transform_sched.sv b/rtl/transform_sched.sv
--- a/rtl/transform_sched.sv
+++ b/rtl/transform_sched.sv
@@ -58,7 +58,10 @@
   output logic [6:0]  tag_bin,
   output logic [7:0]  tag_frame,
   output logic        tag_first_frame,
-  output logic        tag_parity
+  output logic        tag_parity,
+
+  // excision pulses, index 0 is L1
+  output logic [1:0]  excised
 );
 
   localparam int RESULT_DELAY = SCHED_DELAY + FFT_LATENCY;
@@ -129,6 +132,9 @@
   slot_t       tag_slot;
   logic        tag_slot_valid;
 
+  logic [1:0]  inverse_notched;
+  logic        tag_notched;
+
   assign restart_count[0] = restart_count_l1;
   assign restart_count[1] = restart_count_l5;
   assign frame_number[0] = frame_number_l1;
@@ -305,6 +311,22 @@
     weight_c <= weight_b;
   end
 
+  // Mark each band's inverse slot whose frame had a bin zeroed. The bit belongs to the slot's
+  // descriptor and is read with the slot's results, long after the mask stage.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      inverse_notched <= 2'b00;
+    end else begin
+      for (int b = 0; b < 2; b++) begin
+        if (slot_start && slot_dir && slot_band == 1'(b)) begin
+          inverse_notched[b] <= 1'b0;
+        end else if (valid_c && dir_c && mask_c && band_c == 1'(b)) begin
+          inverse_notched[b] <= 1'b1;
+        end
+      end
+    end
+  end
+
   // split the window product into two short partial products
   assign sample_word = band_c ? fb_l5_rdata : fb_l1_rdata;
   assign sample_i = valid_c ? sample_word[15:8] : 8'd0;
@@ -381,6 +403,13 @@
     tag_frame <= tag_slot.frame;
     tag_first_frame <= tag_slot.first_frame;
     tag_parity <= tag_slot.frame[0];
+    tag_notched <= inverse_notched[tag_slot.band];
+  end
+
+  // Pulse with an admitted inverse frame's last result, so that a frame dropped by a clear or a
+  // restart on its way through the FFT sets no flag
+  for (genvar b = 0; b < 2; b++) begin : g_excised
+    assign excised[b] = tag_valid && tag_dir && tag_notched && tag_band == 1'(b) && tag_pos == 7'd127;
   end
 
   // store forward results in the spectrum buffer
