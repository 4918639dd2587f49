Revision 2 (mcd-eco2): free-cell reserve

--- a/rtl/mcd.v
+++ b/rtl/mcd.v
@@ -88,6 +88,7 @@
     wire [3:0]    result_valid;
     wire          result_hit;
     wire [7:0]    result_mask;
+    wire          result_priority;
 
     wire [3:0]    bind_valid;
     wire [31:0]   bind_cell;
@@ -127,6 +128,7 @@
     wire [31:0]   route_rdata;
     wire [8:0]    free_count;
     wire [15:0]   events;
+    wire          reserve_met;
     wire [127:0]  pace_rate;
     wire [47:0]   pace_depth;
     wire [7:0]    pace_enable;
@@ -163,6 +165,8 @@
                 .result_valid  (result_valid[w]),
                 .result_hit    (result_hit),
                 .result_mask   (result_mask),
+                .result_priority (result_priority),
+                .reserve_met   (reserve_met),
                 .bind_valid    (bind_valid[w]),
                 .bind_cell     (bind_cell[8*w +: 8]),
                 .bind_count    (bind_count[4*w +: 4]),
@@ -270,6 +274,7 @@
         .result_valid         (result_valid),
         .result_hit           (result_hit),
         .result_mask          (result_mask),
+        .result_priority      (result_priority),
         .register_request     (route_request),
         .register_write       (route_write),
         .register_index       (route_index),
@@ -348,6 +353,7 @@
         .route_rdata       (route_rdata),
         .free_count        (free_count),
         .events            (events),
+        .reserve_met       (reserve_met),
         .pace_rate         (pace_rate),
         .pace_depth        (pace_depth),
         .pace_enable       (pace_enable),
--- a/rtl/reg_port.v
+++ b/rtl/reg_port.v
@@ -29,9 +29,10 @@
     input             route_rdata_valid,
     input      [31:0] route_rdata,
 
-    // Status
+    // Status and free-cell reserve
     input      [8:0]  free_count,
     input      [15:0] events,
+    output            reserve_met,
 
     // Pacing registers
     output     [127:0] pace_rate,
@@ -135,6 +136,7 @@
     wire is_route   = (command_address[9:6] == 4'd0);
     wire is_pace    = (command_address[9:3] == 7'b0001000);
     wire is_free    = (command_address == 10'h048);
+    wire is_reserve = (command_address == 10'h049);
     wire is_counter = (command_address[9:4] == 6'b000101);
 
     // ------------------------------------------------------------------------
@@ -238,6 +240,23 @@
     end
 
     // ------------------------------------------------------------------------
+    // Free-cell reserve
+    // ------------------------------------------------------------------------
+    // Loaded through an enable rather than a clock gate, so that the
+    // revision leaves the clock tree as it is
+    wire      reserve_now = local_now & command_write & is_reserve;
+    reg [8:0] reserve;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            reserve <= 9'd0;
+        else if (reserve_now)
+            reserve <= command_wdata[8:0];
+    end
+
+    assign reserve_met = (free_count >= reserve);
+
+    // ------------------------------------------------------------------------
     // Status counters: RUNT, NOROUTE, TRUNC, STRAY per lane
     // ------------------------------------------------------------------------
     wire [255:0] counters;
@@ -276,6 +295,8 @@
             local_rdata = {pace_selected[22], 9'd0, pace_selected[21:0]};
         else if (is_free)
             local_rdata = {23'd0, free_count};
+        else if (is_reserve)
+            local_rdata = {23'd0, reserve};
         else if (is_counter)
             local_rdata = {16'd0, counters[16*command_address[3:0] +: 16]};
         else
--- a/rtl/route_table.v
+++ b/rtl/route_table.v
@@ -16,6 +16,7 @@
     output     [3:0]  result_valid,
     output            result_hit,
     output     [7:0]  result_mask,
+    output            result_priority,
 
     // Register port access
     input             register_request,
@@ -116,9 +117,10 @@
     // ------------------------------------------------------------------------
     // Results
     // ------------------------------------------------------------------------
-    assign result_valid = return_lane;
-    assign result_mask  = capture_fields[7:0];
-    assign result_hit   = return_valid_bit & (capture_tag == return_tag) & |capture_fields[7:0];
+    assign result_valid    = return_lane;
+    assign result_mask     = capture_fields[7:0];
+    assign result_priority = capture_fields[8];
+    assign result_hit      = return_valid_bit & (capture_tag == return_tag) & |capture_fields[7:0];
 
     assign register_rdata_valid = return_read;
     assign register_rdata       = {capture_tag, 4'd0, return_valid_bit, capture_fields};
--- a/rtl/rx_writer.v
+++ b/rtl/rx_writer.v
@@ -26,6 +26,10 @@
     input             result_valid,
     input             result_hit,
     input      [7:0]  result_mask,
+    input             result_priority,
+
+    // Free cells at or above RESERVE
+    input             reserve_met,
 
     // Buffer manager transaction
     output reg        bind_valid,
@@ -242,8 +246,17 @@
         end
     end
 
-    wire       route_hit_next  = route_result ? result_hit  : route_hit;
-    wire [7:0] route_mask_next = route_result ? result_mask : route_mask;
+    // route_hit holds the admission verdict, a hit whose route has PRIORITY
+    // or finds the reserve met. It is formed a cycle ahead like the move, so
+    // the two agree. The lookup's own hit and PRIORITY are kept in bits 1:0
+    // of the saved index, which the lookup no longer needs once issued.
+    wire route_found    = saved_index[1];
+    wire route_priority = saved_index[0];
+
+    wire       route_found_next    = route_result ? result_hit      : route_found;
+    wire       route_priority_next = route_result ? result_priority : route_priority;
+    wire       route_hit_next      = route_found_next & (route_priority_next | reserve_met);
+    wire [7:0] route_mask_next     = route_result ? result_mask : route_mask;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -260,9 +273,15 @@
             route_mask     <= route_mask_next;
 
             if (move & start_frame) begin
-                saved_index <= head_data[5:0];
-                saved_tag   <= head_data[23:6];
+                saved_index[5:2] <= head_data[5:2];
+                saved_tag        <= head_data[23:6];
             end
+
+            // Bits 1:0 take the index only for a lookup left pending
+            if (route_result)
+                saved_index[1:0] <= {result_hit, result_priority};
+            else if (move & start_frame & (route_state == ROUTE_EMPTY))
+                saved_index[1:0] <= head_data[1:0];
         end
     end
 
@@ -614,7 +633,7 @@
         end else begin
             rx_ready      <= ~(port_valid_next & skid_valid_next) & ~|owed_next;
             runt_event    <= move & (start_runt | early_end);
-            noroute_event <= move & admit_drop;
+            noroute_event <= move & admit_point & ~route_found;
             trunc_event   <= move & in_store & index_last & ~head_eof;
             stray_event   <= accept_stray;
         end
