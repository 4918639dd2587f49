Revision 2 (mcd-eco2): free-cell reserve

--- a/rtl/mcd.v
+++ b/rtl/mcd.v
@@ -129,6 +129,7 @@
     wire [31:0]   route_rdata;
     wire [8:0]    free_count;
     wire [15:0]   events;
+    wire          reserve_met;
     wire [127:0]  pace_rate;
     wire [47:0]   pace_depth;
     wire [7:0]    pace_enable;
@@ -276,6 +277,7 @@
         .result_valid         (result_valid),
         .result_hit           (result_hit),
         .result_mask          (result_mask),
+        .reserve_met          (reserve_met),
         .register_request     (route_request),
         .register_write       (route_write),
         .register_index       (route_index),
@@ -354,6 +356,7 @@
         .route_rdata       (route_rdata),
         .free_count        (free_count),
         .events            (events),
+        .reserve_met       (reserve_met),
         .pace_rate         (pace_rate),
         .pace_depth        (pace_depth),
         .pace_enable       (pace_enable),
--- a/rtl/reg_port.v
+++ b/rtl/reg_port.v
@@ -32,6 +32,7 @@
     // Status
     input      [8:0]  free_count,
     input      [15:0] events,
+    output            reserve_met,
 
     // Pacing registers
     output     [127:0] pace_rate,
@@ -250,6 +251,23 @@
     end
 
     // ------------------------------------------------------------------------
+    // Free-cell reserve, in units of eight cells
+    // ------------------------------------------------------------------------
+    // RESERVE shares the FREE_COUNT address, in bits that read 0 before, so
+    // that reading it back only fills in five bits of an existing read path.
+    // It is loaded through an enable to leave the clock tree as it is.
+    reg [4:0] reserve;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            reserve <= 5'd0;
+        else if (local_now & command_write & is_free)
+            reserve <= command_wdata[28:24];
+    end
+
+    assign reserve_met = (free_count[8:3] >= {1'b0, reserve});
+
+    // ------------------------------------------------------------------------
     // Status counters: RUNT, NOROUTE, TRUNC, STRAY per lane
     // ------------------------------------------------------------------------
     wire [255:0] counters;
@@ -287,7 +305,7 @@
         if (is_pace)
             local_rdata = {pace_selected[22], 9'd0, pace_selected[21:0]};
         else if (is_free)
-            local_rdata = {23'd0, free_count};
+            local_rdata = {3'd0, reserve, 15'd0, free_count};
         else if (is_counter)
             local_rdata = {16'd0, counters[16*command_address[3:0] +: 16]};
         else
--- a/rtl/route_table.v
+++ b/rtl/route_table.v
@@ -18,6 +18,7 @@
     output     [3:0]  result_valid,
     output            result_hit,
     output     [7:0]  result_mask,
+    input             reserve_met,
 
     // Register port access
     input             register_request,
@@ -115,6 +116,10 @@
     reg        return_valid_bit;
     reg        return_read;
 
+    // Below the reserve a lookup finds a route without PRIORITY invalid, and
+    // the writer drops the frame as one without a route. PRIORITY is taken
+    // from the macro's pin, the only logic on an SRAM read path, so that the
+    // writers' route decode stays as it is.
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             issue_lane       <= 4'd0;
@@ -129,7 +134,7 @@
             issue_valid_bit  <= lookup_now ? valid_bits[lookup_index[6*lane +: 6]] : valid_bits[register_index];
             return_lane      <= issue_lane;
             return_read      <= issue_read;
-            return_valid_bit <= issue_valid_bit;
+            return_valid_bit <= issue_valid_bit & (macro_data[8] | reserve_met | issue_read);
         end
     end
 
