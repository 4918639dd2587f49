Revision 1 (mcd-eco1): whole-frame pacing

--- a/rtl/pacer.v
+++ b/rtl/pacer.v
@@ -10,13 +10,17 @@
     input [5:0]  depth,
     input        enable,
     input        load,
+    input        holding,
+    input        head,
+    input [5:0]  cells,
     input        start,
     output       ready
 );
 
     localparam [22:0] ONE_CELL = 23'h010000;
 
-    // Signed credit, negative only after a revision that debits whole frames
+    // Signed credit, down to 33 cells below zero after a frame larger than
+    // the credit it started on
     reg [22:0] credit;
 
     wire [5:0]  depth_cells = (depth == 6'd0) ? 6'd1 : depth;
@@ -29,11 +33,18 @@
     wire [22:0] filled_next = filled_over ? limit : filled;
     wire [22:0] spent_next  = spent_over ? limit : spent;
 
-    // One cell of credit, registered with the credit
+    // Start allowed in the next cycle, registered with the credit so that the
+    // late start decision reads a flop. Only a head cell waits, until this
+    // cycle's gain reaches the clamp or the credit register holds the frame's
+    // cell count. The test leaves out this cycle's debit, which is safe
+    // because no cell starts in the cycle after a start. An idle reader's next
+    // count is not known a cycle ahead, so a frame that it takes in its bank-0
+    // slot or the cycle before starts there only on a full bucket, and
+    // otherwise one round later.
     reg credit_ok;
 
-    wire filled_ok = ~filled_next[22] & |filled_next[21:16];
-    wire spent_ok  = ~spent_next[22] & |spent_next[21:16];
+    wire covered    = $signed(credit[22:16]) >= $signed({1'b0, cells});
+    wire start_next = filled_over | ~head | (holding & covered);
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -44,10 +55,10 @@
             credit_ok <= 1'b1;
         end else if (start & enable) begin
             credit    <= spent_next;
-            credit_ok <= spent_ok;
+            credit_ok <= start_next;
         end else begin
             credit    <= filled_next;
-            credit_ok <= filled_ok;
+            credit_ok <= start_next;
         end
     end
 
--- a/rtl/tx_scheduler.v
+++ b/rtl/tx_scheduler.v
@@ -314,15 +314,19 @@
     // ------------------------------------------------------------------------
     // Pacer and transmit stage
     // ------------------------------------------------------------------------
+    // The pacer checks a head cell against the count of the frame held
     pacer u_pacer (
-        .clk    (clk),
-        .rst_n  (rst_n),
-        .rate   (pace_rate),
-        .depth  (pace_depth),
-        .enable (pace_enable),
-        .load   (pace_load),
-        .start  (data_read & cell_begin),
-        .ready  (pace_ready)
+        .clk     (clk),
+        .rst_n   (rst_n),
+        .rate    (pace_rate),
+        .depth   (pace_depth),
+        .enable  (pace_enable),
+        .load    (pace_load),
+        .holding (active),
+        .head    (use_first),
+        .cells   (cells_left),
+        .start   (data_read & cell_begin),
+        .ready   (pace_ready)
     );
 
     transmit_buffer #(
