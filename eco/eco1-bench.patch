--- a/tb/mcd_model.sv
+++ b/tb/mcd_model.sv
@@ -53,6 +53,9 @@
   localparam int MIN_WORDS   = 7;
   localparam int MAX_WORDS   = 535;
   localparam int GAP_AFTER_STALL = 32;
+  localparam longint ONE_CELL    = 65536;
+  localparam int     RELOAD_LAG  = 6;
+  localparam int     START_SLACK = 19;
   localparam logic [31:0] ROUTE_BITS = 32'hFFFF_C3FF;
 
   // Settings from the bench
@@ -108,6 +111,28 @@
   bit          held_ready[8];
   logic [33:0] held_word[8];
 
+  // Token bucket of each paced output in port time. The credit is bounded
+  // from above and below, and the bounds are exact while tx_ready stays high.
+  // The head cell's bounds are kept until word 1 names the frame.
+  logic [31:0] pace_field[8];
+  bit          bucket_known[8];
+  bit          reload_open[8];
+  longint      reload_close[8];
+  longint      reload_debit[8];
+  longint      bucket_cycle[8];
+  longint      credit_high[8];
+  longint      credit_low[8];
+  bit          head_known[8];
+  longint      head_cycle[8];
+  longint      head_since[8];
+  longint      head_high[8];
+  longint      head_low[8];
+  longint      last_end[8];
+  longint      last_empty[8];
+  int          bucket_starts;
+  int          bucket_cells;
+  int          start_wait_max;
+
   function new();
     paced = '0;
     check_lane_order = 0;
@@ -150,7 +175,25 @@
       held_valid[o] = 0;
       held_ready[o] = 0;
       held_word[o] = '0;
-    end
+      pace_field[o] = '0;
+      bucket_known[o] = 0;
+      reload_open[o] = 0;
+      reload_close[o] = 0;
+      reload_debit[o] = 0;
+      bucket_cycle[o] = 0;
+      credit_high[o] = 0;
+      credit_low[o] = 0;
+      head_known[o] = 0;
+      head_cycle[o] = 0;
+      head_since[o] = 0;
+      head_high[o] = 0;
+      head_low[o] = 0;
+      last_end[o] = -1000;
+      last_empty[o] = -1000;
+    end
+    bucket_starts = 0;
+    bucket_cells = 0;
+    start_wait_max = 0;
   endfunction
 
   // --------------------------------------------------------------------------
@@ -373,6 +416,132 @@
   endfunction
 
   // --------------------------------------------------------------------------
+  // Frame pacing
+  // --------------------------------------------------------------------------
+
+  function longint bucket_limit(int port);
+    longint depth;
+    depth = pace_field[port][21:16];
+    return (depth == 0 ? 1 : depth) * ONE_CELL;
+  endfunction
+
+  function longint credit_at(longint base, longint since, int port, longint at);
+    longint credit;
+    credit = base + longint'(pace_field[port][15:0]) * (at - since);
+    return credit > bucket_limit(port) ? bucket_limit(port) : credit;
+  endfunction
+
+  // The new fields apply from the write, and the credit is reloaded one cycle
+  // later at a time that the port does not show. Both bounds stay open until
+  // RELOAD_LAG cycles after the acknowledge, which covers the reload and the
+  // three cycles from a bank-0 read to its word at the port. Cells started
+  // meanwhile count against the lower bound.
+  function void pace_write_begin(int port);
+    reload_open[port] = 1;
+    reload_close[port] = -1;
+    reload_debit[port] = 0;
+    bucket_known[port] = 0;
+  endfunction
+
+  function void pace_write_end(int port, logic [31:0] value);
+    pace_field[port] = value;
+    reload_close[port] = cycle + RELOAD_LAG;
+  endfunction
+
+  // A reader that ran ahead during a stall stays ahead until its transmit
+  // buffer empties, so the bucket is taken up again only once tx_valid has
+  // been low after the last low tx_ready.
+  function void bucket_edge(int port, bit ready);
+    if (reload_open[port] && reload_close[port] >= 0 && cycle >= reload_close[port]) begin
+      reload_open[port] = 0;
+      bucket_known[port] = pace_field[port][31] && last_empty[port] > last_low[port];
+      bucket_cycle[port] = cycle;
+      credit_high[port] = bucket_limit(port);
+      credit_low[port] = bucket_limit(port) - reload_debit[port] * ONE_CELL;
+    end
+    if (!ready)
+      bucket_known[port] = 0;
+  endfunction
+
+  // Every cell debits one cell of credit at its first word, the head cell
+  // included. Only the head cell's credit is checked, at word 1.
+  function void bucket_cell(int port, bit head, longint at);
+    longint rate;
+    longint high;
+    longint low;
+
+    if (head)
+      head_known[port] = 0;
+    if (reload_open[port]) begin
+      reload_debit[port]++;
+      return;
+    end
+    if (!bucket_known[port])
+      return;
+    rate = pace_field[port][15:0];
+    high = credit_at(credit_high[port], bucket_cycle[port], port, at);
+    low = credit_at(credit_low[port], bucket_cycle[port], port, at);
+    if (head) begin
+      head_known[port] = 1;
+      head_cycle[port] = at;
+      head_since[port] = bucket_cycle[port];
+      head_high[port] = high;
+      head_low[port] = credit_low[port];
+    end
+    bucket_cells++;
+
+    credit_high[port] = high + rate - ONE_CELL;
+    credit_low[port] = low + rate - ONE_CELL;
+    if (credit_high[port] > bucket_limit(port))
+      credit_high[port] = bucket_limit(port);
+    if (credit_low[port] > bucket_limit(port))
+      credit_low[port] = bucket_limit(port);
+    bucket_cycle[port] = at + 1;
+  endfunction
+
+  // A frame may start only on min(cells, depth) of credit. Once both the
+  // frame and that credit are there, it must start within START_SLACK cycles,
+  // one round of the held phase and the three cycles to the port.
+  function void bucket_start(int port, mcd_frame frame);
+    longint cells;
+    longint need;
+    longint rate;
+    longint at;
+    longint ready_at;
+    longint wait_cycles;
+
+    if (!head_known[port])
+      return;
+    head_known[port] = 0;
+    cells = (frame.words.size() + 15) / 16;
+    need = (cells * ONE_CELL < bucket_limit(port)) ? cells * ONE_CELL : bucket_limit(port);
+    rate = pace_field[port][15:0];
+    at = head_cycle[port];
+    bucket_starts++;
+    if (head_high[port] < need)
+      fail($sformatf("output %0d: %s started on at most %0.3f cells of credit, it needs %0d",
+                     port, describe(frame), real'(head_high[port]) / real'(ONE_CELL), need / ONE_CELL));
+
+    ready_at = frame.end_cycle + latency_limit;
+    if (ready_at < last_end[port] + 1)
+      ready_at = last_end[port] + 1;
+    if (ready_at < head_since[port])
+      ready_at = head_since[port];
+    if (credit_at(head_low[port], head_since[port], port, ready_at) < need) begin
+      if (rate == 0)
+        ready_at = at;
+      else
+        ready_at = head_since[port] + (need - head_low[port] + rate - 1) / rate;
+    end
+    wait_cycles = at - ready_at;
+    if (wait_cycles > start_wait_max)
+      start_wait_max = int'(wait_cycles);
+    if (wait_cycles > START_SLACK)
+      fail($sformatf("output %0d: %s started %0d cycles after it and its credit were there, limit %0d",
+                     port, describe(frame), wait_cycles, START_SLACK));
+  endfunction
+
+  // --------------------------------------------------------------------------
   // Transmit ports
   // --------------------------------------------------------------------------
 
@@ -523,21 +692,26 @@
 
     word = tx_words[port].size();
     tx_words[port].push_back(data);
+    if (word % 16 == 0)
+      bucket_cell(port, word == 0, cycle);
 
+    // A paced frame no longer waits for credit between its cells
     if (gap_open[port]) begin
-      bit pause;
-      bit stalled;
-      pause = paced[port] && (word % 16 == 0);
-      stalled = gap_start[port] - last_low[port] <= GAP_AFTER_STALL;
-      if (!pause && !stalled)
-        fail($sformatf("output %0d word %0d: tx_valid fell for %0d cycles inside a frame with no pacing or stall to explain it",
-                       port, word, cycle - gap_start[port]));
+      string kind;
+      kind = paced[port] ? "paced frame" : "frame";
+      if (gap_start[port] - last_low[port] > GAP_AFTER_STALL)
+        fail($sformatf("output %0d word %0d: tx_valid fell for %0d cycles inside a %s with no stall to explain it",
+                       port, word, cycle - gap_start[port], kind));
       gap_open[port] = 0;
     end
 
     if (!broken[port])
       filter_candidates(port, word, data, eof);
+    // Word 1 carries the lane and serial, so one frame is left
+    if (word == 1 && !broken[port] && candidate_lane[port].size() == 1)
+      bucket_start(port, expected[port][candidate_lane[port][0]][candidate_index[port][0]]);
     if (eof) begin
+      last_end[port] = cycle;
       if (!broken[port])
         finish_frame(port);
       tx_open[port] = 0;
@@ -562,6 +736,10 @@
       broken[o] = 0;
       gap_open[o] = 0;
       held_valid[o] = 0;
+      bucket_known[o] = 0;
+      head_known[o] = 0;
+      reload_open[o] = 0;
+      pace_field[o] = '0;
       candidate_lane[o].delete();
       candidate_index[o].delete();
     end
@@ -610,6 +788,9 @@
                          o, held_word[o], tx_valid[o], word));
         if (!tx_ready[o])
           last_low[o] = cycle;
+        if (!tx_valid[o])
+          last_empty[o] = cycle;
+        bucket_edge(o, tx_ready[o]);
         if (tx_open[o] && !tx_valid[o] && !gap_open[o]) begin
           gap_open[o] = 1;
           gap_start[o] = cycle;
--- a/tb/mcd_tb.sv
+++ b/tb/mcd_tb.sv
@@ -225,6 +225,8 @@
   int          tx_sof_total[8];
   bit          track_cells[8];
   longint      cell_start[8][$];
+  longint      frame_begin[8][$];
+  int          frame_cells[8][$];
   bit          watch_ready[4];
   logic [143:0] xbus_seen[2];
   logic [31:0] pace_value[8];
@@ -313,6 +315,10 @@
         end
         if (tx_eof[o])
           tx_eof_edge[o] = edge_count;
+        if (track_cells[o] && tx_eof[o]) begin
+          frame_begin[o].push_back(tx_sof_edge[o]);
+          frame_cells[o].push_back((tx_word_index[o] + 16) / 16);
+        end
         tx_word_index[o]++;
       end
       case (ready_mode[o])
@@ -364,6 +370,12 @@
     else
       core_reset_edges++;
 
+    // Cleared from the assertion of rst_n on, so an acknowledge that was high
+    // must fall at once
+    if (reg_armed && core_reset_edges >= 2 && (reg_ack !== 1'b0 || reg_rdata !== 32'h0))
+      fail($sformatf("reg_ack = %b, reg_rdata = %08h %0d reg_clk edges into a core reset",
+                     reg_ack, reg_rdata, core_reset_edges));
+
     if (reg_armed && reg_rst_n) begin
       if (!reg_ack && reg_rdata !== 32'h0)
         fail($sformatf("reg_rdata = %08h while reg_ack is low", reg_rdata));
@@ -446,8 +458,11 @@
       model.board.route_write_begin(address, data);
       route_written[address] = 1;
     end
-    if (address >= PACE_BASE && address < PACE_BASE + 8 && data[31])
-      model.board.paced[address - PACE_BASE] = 1'b1;
+    if (address >= PACE_BASE && address < PACE_BASE + 8) begin
+      model.board.pace_write_begin(address - PACE_BASE);
+      if (data[31])
+        model.board.paced[address - PACE_BASE] = 1'b1;
+    end
   endfunction
 
   function automatic void access_end(bit write, logic [9:0] address, logic [31:0] data);
@@ -460,6 +475,7 @@
       port = address - PACE_BASE;
       pace_value[port] = data & PACE_BITS;
       model.board.paced[port] = data[31];
+      model.board.pace_write_end(port, data & PACE_BITS);
       pace_since[port] = edge_count;
     end
   endfunction
@@ -676,6 +692,12 @@
     set_route(index, mask, 1);
   endtask
 
+  task automatic priority_route(input int index, input logic [7:0] mask, input bit high_priority);
+    entry_tag[index] = random32();
+    entry_mask[index] = mask;
+    reg_write(index, {entry_tag[index], 4'h0, 1'b1, high_priority, mask});
+  endtask
+
   task automatic queue_word(input int lane, input logic [31:0] data, input bit sof, input bit eof, input int gap);
     stimulus.add_word(lane, data, sof, eof, gap);
   endtask
@@ -692,6 +714,12 @@
     return 1;
   endfunction
 
+  // First word of the next frame at an output
+  task automatic wait_start(input int port, input int count, input int limit);
+    for (int waited = 0; waited < limit && tx_sof_total[port] == count; waited++)
+      step(1);
+  endtask
+
   task automatic wait_lanes(input int limit);
     int waited;
     waited = 0;
@@ -2273,47 +2301,54 @@
   // Run: registers_pacing
   // ==========================================================================
 
-  // Cell starts of a paced output against its token bucket
-  task automatic check_pacer(input int port, input bit need_rate);
+  // Frames started at a paced output against its bucket. The credit never
+  // falls below -33 cells, so the frames that start within n cycles hold at
+  // most max(DEPTH, 1) + 33 + n x RATE cells. The model checks each start
+  // against the bucket itself.
+  task automatic check_pacer(input int port);
     longint starts[$];
+    int sizes[$];
     real rate;
     real depth;
     int count;
-    foreach (cell_start[port][i])
-      if (cell_start[port][i] > pace_since[port])
-        starts.push_back(cell_start[port][i]);
+    int cells;
+    foreach (frame_begin[port][i])
+      if (frame_begin[port][i] > pace_since[port]) begin
+        starts.push_back(frame_begin[port][i]);
+        sizes.push_back(frame_cells[port][i]);
+      end
     count = starts.size();
     rate = real'(pace_value[port][15:0]) / 65536.0;
     depth = (pace_value[port][21:16] == 0) ? 1.0 : real'(pace_value[port][21:16]);
-    if (count < 4) begin
-      fail($sformatf("output %0d: only %0d paced cells seen", port, count));
+    if (count == 0) begin
+      fail($sformatf("output %0d: no paced frame seen", port));
       return;
     end
-    for (int j = 1; j < count; j++)
-      for (int i = 0; i < j; i++) begin
+    for (int j = 0; j < count; j++) begin
+      cells = 0;
+      for (int i = j; i >= 0; i--) begin
         real bound;
-        bound = depth + rate * real'(starts[j] - starts[i] + 1);
-        if (real'(j - i + 1) > bound + 0.001) begin
-          fail($sformatf("output %0d: %0d cells started in cycles %0d to %0d, the bucket allows %0.2f",
-                         port, j - i + 1, starts[i], starts[j], bound));
+        cells += sizes[i];
+        bound = depth + 33.0 + rate * real'(starts[j] - starts[i] + 1);
+        if (real'(cells) > bound + 0.001) begin
+          fail($sformatf("output %0d: frames of %0d cells started in cycles %0d to %0d, the bucket allows %0.2f",
+                         port, cells, starts[i], starts[j], bound));
           return;
         end
       end
-    if (need_rate) begin
-      real span;
-      span = real'(starts[count - 1] - starts[0]);
-      if (real'(count - 1) < rate * span - 1.0)
-        fail($sformatf("output %0d: %0d cells in %0.0f cycles, the rate asks for %0.1f",
-                       port, count - 1, span, rate * span));
-      $display("output %0d paced: %0d cells over %0.0f cycles, %0.2f cycles per cell at a set %0.2f",
-               port, count, span, span / real'(count - 1), 1.0 / rate);
     end
+    cells = 0;
+    for (int i = 0; i < count - 1; i++)
+      cells += sizes[i];
+    if (count > 1)
+      $display("output %0d paced: %0d frames, %0d cells in %0d cycles before the last, set %0.2f cycles per cell",
+               port, count, cells, starts[count - 1] - starts[0], 1.0 / rate);
   endtask
 
-  task automatic check_pacers(input logic [7:0] bound, input logic [7:0] rate);
+  task automatic check_pacers(input logic [7:0] bound);
     for (int o = 0; o < 8; o++)
       if (bound[o])
-        check_pacer(o, rate[o]);
+        check_pacer(o);
   endtask
 
   task automatic run_registers_pacing();
@@ -2411,6 +2446,8 @@
     reg_write(PACE_BASE + 7, {1'b1, 9'h0, 6'd2, 16'h0555});
     for (int o = 0; o < 8; o++) begin
       cell_start[o].delete();
+      frame_begin[o].delete();
+      frame_cells[o].delete();
       track_cells[o] = 1;
     end
     for (int n = 0; n < 3; n++) begin
@@ -2434,7 +2471,7 @@
       fail($sformatf("output 3: %0d cells within %0d cycles of a PACE write with DEPTH 8", burst, 8 * 16 + 32));
 
     wait_quiet(20000);
-    check_pacers(8'hCC, 8'hC4);
+    check_pacers(8'hCC);
 
     // Second set on the other outputs, so that every pacer is enabled once
     for (int o = 0; o < 8; o++)
@@ -2448,8 +2485,11 @@
     reg_write(PACE_BASE + 4, {1'b1, 9'h0, 6'd2, 16'h0600});
     reg_write(PACE_BASE + 5, {1'b1, 9'h0, 6'd2, 16'h0555});
     reg_write(PACE_BASE + 6, {1'b1, 9'h0, 6'd4, 16'h0400});
-    for (int o = 0; o < 8; o++)
+    for (int o = 0; o < 8; o++) begin
       cell_start[o].delete();
+      frame_begin[o].delete();
+      frame_cells[o].delete();
+    end
     for (int n = 0; n < 2; n++) begin
       queue_frame(0, destination(54), 256);
       queue_frame(2, destination(56), 256);
@@ -2457,9 +2497,218 @@
     end
     queue_frame(1, destination(55), 256);
     wait_quiet(20000);
-    check_pacers(8'h73, 8'h71);
+    check_pacers(8'h73);
     for (int o = 0; o < 8; o++)
       track_cells[o] = 0;
+
+    frame_pacing();
+  endtask
+
+  // ==========================================================================
+  // Frame pacing
+  // ==========================================================================
+
+  function automatic longint frame_start(int port, int number);
+    int seen;
+    seen = 0;
+    foreach (frame_begin[port][i]) begin
+      if (frame_begin[port][i] <= pace_since[port])
+        continue;
+      if (seen == number)
+        return frame_begin[port][i];
+      seen++;
+    end
+    return -1;
+  endfunction
+
+  // Cycles for a bucket at RATE to regain the given cells
+  function automatic longint repay_cycles(int cells, int rate);
+    return (longint'(cells) * 65536 + rate - 1) / rate;
+  endfunction
+
+  // The credit at cycle from is at most DEPTH, 2 here, and each cell of the
+  // open frame that surely starts later debits one cell. The next frame, of
+  // more than two cells, needs a full bucket, so it cannot start before they
+  // are repaid. Cells up to word skip, or at the port by cycle surely, are
+  // not counted.
+  task automatic check_repaid(input int port, input int rate, input longint from, input longint surely,
+                              input int skip, input string label);
+    longint first;
+    longint earliest;
+    int count;
+    int owed;
+    int number;
+
+    count = tx_sof_total[port];
+    first = tx_sof_edge[port];
+    while (tx_eof_edge[port] < first)
+      step(1);
+    owed = 0;
+    number = 0;
+    foreach (cell_start[port][i]) begin
+      if (cell_start[port][i] < first || cell_start[port][i] > tx_eof_edge[port])
+        continue;
+      if (cell_start[port][i] > surely && 16 * number > skip)
+        owed++;
+      number++;
+    end
+    wait_start(port, count, 4000);
+    earliest = from + repay_cycles(owed, rate);
+    if (tx_sof_total[port] == count)
+      fail($sformatf("output %0d: no frame started after %s", port, label));
+    else if (tx_sof_edge[port] < earliest)
+      fail($sformatf("output %0d: frame started at cycle %0d after %s, its predecessor's last %0d cells are repaid at %0d",
+                     port, tx_sof_edge[port], label, owed, earliest));
+    else
+      $display("output %0d: after %s, %0d cells owed, next frame %0d cycles after they were repaid",
+               port, label, owed, tx_sof_edge[port] - earliest);
+  endtask
+
+  task automatic frame_pacing();
+    longint gap;
+    longint write_edge;
+    int count;
+
+    // Non-priority routes under a written reserve, which this revision ignores
+    reg_write(RESERVE, 32'h0000_01FF);
+    read_expect(RESERVE, 32'h0);
+    for (int o = 0; o < 8; o++) begin
+      reg_write(PACE_BASE + o, 32'h0);
+      priority_route(40 + o, 8'h01 << o, 0);
+    end
+    for (int o = 0; o < 8; o++) begin
+      frame_begin[o].delete();
+      frame_cells[o].delete();
+      track_cells[o] = 1;
+    end
+
+    // Frames of more cells than the bucket holds (R6), DEPTH 0 taking the
+    // credit to its floor of -33 cells
+    reg_write(PACE_BASE + 0, {1'b1, 9'h0, 6'd0, 16'h0400});
+    reg_write(PACE_BASE + 1, {1'b1, 9'h0, 6'd4, 16'h0800});
+    queue_frame(0, destination(40), 535);
+    queue_frame(0, destination(40), 535);
+    for (int n = 0; n < 3; n++)
+      queue_frame(2, destination(41), 200);
+
+    // Back-to-back frames at several rates
+    reg_write(PACE_BASE + 2, {1'b1, 9'h0, 6'd4, 16'h0800});
+    reg_write(PACE_BASE + 3, {1'b1, 9'h0, 6'd8, 16'h1000});
+    reg_write(PACE_BASE + 4, {1'b1, 9'h0, 6'd63, 16'h0155});
+    reg_write(PACE_BASE + 5, {1'b1, 9'h0, 6'd2, 16'h0300});
+    for (int n = 0; n < 6; n++) begin
+      queue_frame(1, destination(42), 40);
+      queue_frame(2, destination(43), 100);
+    end
+    queue_frame(3, destination(44), 535);
+    queue_frame(3, destination(44), 535);
+    for (int n = 0; n < 4; n++)
+      queue_frame(3, destination(45), 64);
+
+    // A rate written while a frame waits for credit
+    reg_write(PACE_BASE + 6, {1'b1, 9'h0, 6'd3, 16'h0100});
+    count = tx_sof_total[6];
+    queue_frame(1, destination(46), 300);
+    queue_frame(1, destination(46), 50);
+    wait_start(6, count, 2000);
+    while (tx_eof_edge[6] < tx_sof_edge[6])
+      step(1);
+    step(200);
+    if (tx_sof_total[6] != count + 1)
+      fail($sformatf("output 6: %0d frames started before the credit was repaid, expected 1", tx_sof_total[6] - count));
+    reg_write(PACE_BASE + 6, {1'b1, 9'h0, 6'd3, 16'h0200});
+    write_edge = ack_fall_edge;
+    wait_start(6, count + 1, 200);
+    if (tx_sof_total[6] != count + 2)
+      fail("output 6: the frame waiting for credit did not start after a PACE write refilled the bucket");
+    else
+      $display("output 6: frame waiting for credit started %0d cycles before the PACE write's acknowledge fell",
+               write_edge - tx_sof_edge[6]);
+    queue_frame(1, destination(46), 50);
+    queue_frame(1, destination(46), 50);
+    wait_quiet(20000);
+
+    // Start times that follow from the bucket
+    gap = frame_start(0, 1) - frame_start(0, 0);
+    if (gap < repay_cycles(34, 16'h0400) || gap > repay_cycles(34, 16'h0400) + 16)
+      fail($sformatf("output 0: 535-word frames started %0d cycles apart, the bucket asks for %0d to %0d",
+                     gap, repay_cycles(34, 16'h0400), repay_cycles(34, 16'h0400) + 16));
+    gap = frame_start(6, 2) - frame_start(6, 1);
+    if (gap < repay_cycles(4, 16'h0200) || gap > repay_cycles(4, 16'h0200) + 16)
+      fail($sformatf("output 6: frames started %0d cycles apart after the new rate, the bucket asks for %0d to %0d",
+                     gap, repay_cycles(4, 16'h0200), repay_cycles(4, 16'h0200) + 16));
+
+    // A PACE write inside a frame refills the bucket, and the frame's later
+    // cells are debited from the new credit
+    reg_write(PACE_BASE + 7, {1'b1, 9'h0, 6'd2, 16'h0400});
+    count = tx_sof_total[7];
+    queue_frame(0, destination(47), 535);
+    queue_frame(0, destination(47), 100);
+    wait_start(7, count, 2000);
+    while (tx_word_index[7] < 160)
+      step(1);
+    reg_write(PACE_BASE + 7, {1'b1, 9'h0, 6'd2, 16'h0400});
+    check_repaid(7, 16'h0400, req_rise_edge, pace_since[7] + 6, -1, "a PACE write inside the frame before");
+    wait_quiet(20000);
+
+    // A stall inside a frame lets the bucket fill and discard credit. The
+    // cells after the stall are still debited, apart from the 22 words that
+    // the reader may have run ahead of the port.
+    reg_write(PACE_BASE + 7, {1'b1, 9'h0, 6'd2, 16'h0800});
+    count = tx_sof_total[7];
+    queue_frame(3, destination(47), 535);
+    queue_frame(3, destination(47), 100);
+    wait_start(7, count, 2000);
+    while (tx_word_index[7] < 160)
+      step(1);
+    ready_mode[7] = READY_LOW;
+    step(600);
+    ready_mode[7] = READY_HIGH;
+    check_repaid(7, 16'h0800, edge_count, edge_count, tx_word_index[7] + 22, "a 600-cycle stall inside the frame before");
+    wait_quiet(20000);
+
+    // A frame of fewer cells than DEPTH that reaches an idle output starts on
+    // its own cell count. A 7-cell frame leaves about 1.4 of 8 cells, and the
+    // 2-cell frame after it arrives with about 3.
+    reg_write(PACE_BASE + 7, {1'b1, 9'h0, 6'd8, 16'h0100});
+    count = tx_sof_total[7];
+    queue_frame(3, destination(47), 100);
+    wait_start(7, count, 2000);
+    step(400);
+    queue_frame(3, destination(47), 30);
+    wait_start(7, count + 1, 2000);
+    gap = tx_sof_edge[7] - rx_end_edge[3];
+    if (tx_sof_total[7] != count + 2 || gap > 12 + 19)
+      fail($sformatf("output 7: a 2-cell frame with credit for it started %0d cycles after its last word in, limit %0d",
+                     gap, 12 + 19));
+    else
+      $display("output 7: a 2-cell frame under a part-full bucket started %0d cycles after its last word in", gap);
+    wait_quiet(20000);
+
+    // At RATE 0 the bucket never counts as full, so a frame of more cells
+    // than DEPTH waits on the reloaded credit for a PACE write with a rate
+    reg_write(PACE_BASE + 5, {1'b1, 9'h0, 6'd2, 16'h0000});
+    count = tx_sof_total[5];
+    queue_frame(2, destination(45), 100);
+    step(1000);
+    if (tx_sof_total[5] != count)
+      fail("output 5: a 7-cell frame started at RATE 0 on 2 cells of credit");
+    reg_write(PACE_BASE + 5, {1'b1, 9'h0, 6'd2, 16'h0800});
+    wait_start(5, count, 200);
+    if (tx_sof_total[5] != count + 1)
+      fail("output 5: the 7-cell frame waiting at RATE 0 did not start after a PACE write with a rate");
+    queue_frame(2, destination(45), 30);
+    wait_quiet(20000);
+
+    check_pacers(8'hFF);
+    $display("frame pacing: %0d frame starts and %0d cells checked against the bucket, the latest start %0d cycles after its credit",
+             model.board.bucket_starts, model.board.bucket_cells, model.board.start_wait_max);
+    if (model.board.bucket_starts < 20)
+      fail($sformatf("only %0d paced frame starts could be checked against the bucket", model.board.bucket_starts));
+    for (int o = 0; o < 8; o++) begin
+      reg_write(PACE_BASE + o, 32'h0);
+      track_cells[o] = 0;
+    end
   endtask
 
   // ==========================================================================
