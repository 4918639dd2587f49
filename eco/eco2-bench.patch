--- a/tb/mcd_model.sv
+++ b/tb/mcd_model.sv
@@ -24,6 +24,13 @@
   longint      end_cycle;
   bit          truncated;
   bit          complete;
+  longint      admit_cycle;
+  longint      cell_rx[$];
+  int          reserve_state;
+  int          free_low;
+  int          free_high;
+  int          sent[8];
+  longint      cell_tx[8][$];
 
   function new();
     accepted = 0;
@@ -33,6 +40,12 @@
     idle_at_end = '0;
     truncated = 0;
     complete = 0;
+    admit_cycle = 0;
+    reserve_state = -1;
+    free_low = 0;
+    free_high = 0;
+    for (int o = 0; o < 8; o++)
+      sent[o] = 0;
   endfunction
 endclass
 
@@ -47,6 +60,10 @@
   localparam int ADMIT       = 0;
   localparam int RUNT        = 1;
   localparam int NO_ROUTE    = 2;
+  localparam int UNDECIDED   = -1;
+  localparam int ADMITTED    = 0;
+  localparam int DROPPED     = 1;
+  localparam int EITHER      = 2;
   localparam int EXCLUDED    = 0;
   localparam int REQUIRED    = 1;
   localparam int OPTIONAL    = 2;
@@ -56,6 +73,11 @@
   localparam longint ONE_CELL    = 65536;
   localparam int     RELOAD_LAG  = 6;
   localparam int     START_SLACK = 19;
+  localparam int     FREE_CELLS  = 248;
+  localparam int     DECIDE_LAG  = 4;
+  localparam int     BIND_LAG    = 8;
+  localparam int     RELEASE_LAG = 24;
+  localparam int     READ_AHEAD  = 24;
   localparam logic [31:0] ROUTE_BITS = 32'hFFFF_C3FF;
 
   // Settings from the bench
@@ -133,6 +155,18 @@
   int          bucket_cells;
   int          start_wait_max;
 
+  // Free-cell reserve, and the frames that can hold cells or still await
+  // their admission decision
+  int          reserve_value;
+  int          reserve_previous;
+  bit          reserve_busy;
+  longint      reserve_settled;
+  int          anchor_free;
+  longint      anchor_cycle;
+  mcd_frame    holders[$];
+  mcd_frame    deciding[$];
+  int          reserve_counts[3];
+
   function new();
     paced = '0;
     check_lane_order = 0;
@@ -194,6 +228,14 @@
     bucket_starts = 0;
     bucket_cells = 0;
     start_wait_max = 0;
+    reserve_value = 0;
+    reserve_previous = 0;
+    reserve_busy = 0;
+    reserve_settled = -1000;
+    anchor_free = -1;
+    anchor_cycle = 0;
+    for (int k = 0; k < 3; k++)
+      reserve_counts[k] = 0;
   endfunction
 
   // --------------------------------------------------------------------------
@@ -209,8 +251,12 @@
   endfunction
 
   function string describe(mcd_frame frame);
-    return $sformatf("frame %0d (lane %0d, %0d words, rx cycles %0d to %0d)",
+    string text;
+    text = $sformatf("frame %0d (lane %0d, %0d words, rx cycles %0d to %0d)",
                      frame.id, frame.lane, frame.words.size(), frame.start_cycle, frame.end_cycle);
+    if (frame.reserve_state > ADMITTED)
+      text = {text, $sformatf(" with %0d to %0d cells free at admission", frame.free_low, frame.free_high)};
+    return text;
   endfunction
 
   // --------------------------------------------------------------------------
@@ -350,16 +396,24 @@
   endfunction
 
   function void complete_frame(mcd_frame frame, bit truncated);
-    logic [7:0] union_mask;
-    logic [23:0] destination;
-    destination = frame.words[0][23:0];
     frame.complete = 1;
     frame.truncated = truncated;
     frame.end_cycle = cycle;
+    for (int o = 0; o < 8; o++)
+      frame.idle_at_end[o] = queued(o) == 0 && !tx_open[o];
+    if (frame.reserve_state != UNDECIDED || frame.words.size() < MIN_WORDS)
+      enqueue_frame(frame);
+  endfunction
+
+  function void enqueue_frame(mcd_frame frame);
+    logic [7:0] union_mask;
+    logic [23:0] destination;
+    destination = frame.words[0][23:0];
     for (int j = 0; j < 2; j++) begin
       frame.outcome[j] = route_outcome(frame.route[j], destination, frame.words.size());
       frame.mask[j] = frame.route[j][7:0];
     end
+    apply_reserve(frame);
     if (frame.choices == 2 && frame.outcome[0] == frame.outcome[1] && reach(frame, 0) == reach(frame, 1))
       frame.choices = 1;
     if (frame.choices == 1) begin
@@ -369,20 +423,17 @@
       frame.decision = 0;
     end else begin
       frame.decision = -1;
-      raced++;
+      if (frame.route[0] != frame.route[1])
+        raced++;
     end
 
     union_mask = reach(frame, 0) | reach(frame, 1);
-    for (int o = 0; o < 8; o++) begin
-      if (union_mask[o]) begin
-        if (queued(o) == 0 && !tx_open[o])
-          frame.idle_at_end[o] = 1;
+    for (int o = 0; o < 8; o++)
+      if (union_mask[o])
         expected[o][frame.lane].push_back(frame);
-      end
-    end
 
     if (frame.decision == 0 && frame.outcome[0] == ADMIT) begin
-      port_end[frame.lane].push_back(cycle);
+      port_end[frame.lane].push_back(frame.end_cycle);
       port_cells[frame.lane].push_back((frame.words.size() + 15) / 16);
     end
   endfunction
@@ -408,6 +459,10 @@
     frame.accepted++;
     if (!frame.complete) begin
       frame.words.push_back(data);
+      if (frame.words.size() % 16 == 1)
+        frame.cell_rx.push_back(cycle);
+      if (frame.words.size() == MIN_WORDS)
+        admission_begin(frame);
       if (eof || frame.words.size() == MAX_WORDS)
         complete_frame(frame, !eof);
     end
@@ -416,6 +471,199 @@
   endfunction
 
   // --------------------------------------------------------------------------
+  // Free-cell reserve
+  // --------------------------------------------------------------------------
+
+  function void reserve_write_begin(logic [31:0] value);
+    reserve_previous = reserve_value;
+    reserve_value = 8 * value[4:0];
+    reserve_busy = 1;
+  endfunction
+
+  function void reserve_write_end();
+    reserve_busy = 0;
+    reserve_settled = cycle;
+  endfunction
+
+  // Either value holds from the request until the acknowledge is seen
+  function void reserve_range(mcd_frame frame, output int low, output int high);
+    low = reserve_value;
+    high = reserve_value;
+    if (reserve_busy || reserve_settled >= frame.start_cycle - 1) begin
+      if (reserve_previous < low)
+        low = reserve_previous;
+      if (reserve_previous > high)
+        high = reserve_previous;
+    end
+  endfunction
+
+  // A free count read while nothing moves fixes the cells held by the frames
+  // received so far. Until the bench lets go, only later frames are counted.
+  function void anchor(int free_cells);
+    anchor_free = free_cells;
+    anchor_cycle = cycle;
+  endfunction
+
+  function bit routed(mcd_frame frame, int choice);
+    return route_outcome(frame.route[choice], frame.words[0][23:0], MIN_WORDS) == ADMIT;
+  endfunction
+
+  function bit may_hold(mcd_frame frame);
+    for (int j = 0; j < frame.choices; j++)
+      if (routed(frame, j) && (frame.route[j][8] || frame.reserve_state != DROPPED))
+        return 1;
+    return 0;
+  endfunction
+
+  function bit must_hold(mcd_frame frame);
+    for (int j = 0; j < frame.choices; j++)
+      if (!routed(frame, j) || (!frame.route[j][8] && frame.reserve_state != ADMITTED))
+        return 0;
+    return 1;
+  endfunction
+
+  function int cell_last_word(mcd_frame frame, int number);
+    int last;
+    last = 16 * number + 15;
+    if (frame.complete && last > frame.words.size() - 1)
+      last = frame.words.size() - 1;
+    return last;
+  endfunction
+
+  // First frame of its lane still to leave this output
+  function bit next_at(mcd_frame frame, int port);
+    foreach (expected[port][frame.lane][i])
+      if (status(expected[port][frame.lane][i], port) != EXCLUDED)
+        return expected[port][frame.lane][i] == frame;
+    return 0;
+  endfunction
+
+  // A reader can run READ_AHEAD words ahead of its port, and a release reaches
+  // the free count within RELEASE_LAG cycles of the cell's last word leaving
+  function bit released_surely(mcd_frame frame, int number, logic [7:0] outputs, longint at);
+    bit released;
+    released = outputs != 8'h00;
+    for (int o = 0; o < 8; o++)
+      if (outputs[o] && (frame.cell_tx[o].size() <= number || frame.cell_tx[o][number] + RELEASE_LAG > at))
+        released = 0;
+    return released;
+  endfunction
+
+  function bit released_possibly(mcd_frame frame, int number, logic [7:0] outputs);
+    bit released;
+    released = frame.complete;
+    for (int o = 0; o < 8; o++) begin
+      if (outputs[o] && frame.sent[o] > 0 && frame.sent[o] + READ_AHEAD <= cell_last_word(frame, number))
+        released = 0;
+      if (outputs[o] && frame.sent[o] == 0 && (!next_at(frame, o) || cell_last_word(frame, number) >= READ_AHEAD))
+        released = 0;
+    end
+    return released;
+  endfunction
+
+  // Free count bounds over the cycles from early to now, leaving out one
+  // frame. The helpers are called outside the conditions, because Verilator
+  // 5.046 otherwise folded one of the counts to zero.
+  function void free_range(mcd_frame skip, longint early, bit anchored, output int low, output int high);
+    int used_low;
+    int used_high;
+    mcd_frame kept[$];
+    used_low = 0;
+    used_high = 0;
+    foreach (holders[i]) begin
+      mcd_frame frame;
+      logic [7:0] any_outputs;
+      logic [7:0] all_outputs;
+      bit sure;
+      bit counted;
+      frame = holders[i];
+      any_outputs = 8'h00;
+      all_outputs = 8'hFF;
+      for (int j = 0; j < frame.choices; j++)
+        if (routed(frame, j)) begin
+          any_outputs |= frame.route[j][7:0];
+          all_outputs &= frame.route[j][7:0];
+        end
+      sure = must_hold(frame);
+      if (may_hold(frame) && !(frame.complete && released_surely(frame, frame.cell_rx.size() - 1, any_outputs, cycle)))
+        kept.push_back(frame);
+      counted = may_hold(frame) && frame != skip && !(anchored && frame.start_cycle < anchor_cycle);
+      foreach (frame.cell_rx[k]) begin
+        longint bound_at;
+        bit gone;
+        bit maybe_gone;
+        bound_at = (k == 0) ? frame.admit_cycle : frame.cell_rx[k];
+        gone = released_surely(frame, k, any_outputs, early);
+        maybe_gone = released_possibly(frame, k, all_outputs);
+        if (counted && !gone)
+          used_high++;
+        if (counted && sure && bound_at + BIND_LAG <= early && !maybe_gone)
+          used_low++;
+      end
+    end
+    holders = kept;
+    low = (anchored ? anchor_free : FREE_CELLS) - used_high;
+    high = (anchored ? anchor_free : FREE_CELLS) - used_low;
+  endfunction
+
+  function void free_now(output int low, output int high);
+    free_range(null, cycle, 0, low, high);
+  endfunction
+
+  function void admission_begin(mcd_frame frame);
+    frame.admit_cycle = cycle;
+    holders.push_back(frame);
+    if (reserve_value == 0 && !reserve_busy && reserve_settled < frame.start_cycle - 1) begin
+      frame.reserve_state = ADMITTED;
+      return;
+    end
+    deciding.push_back(frame);
+  endfunction
+
+  // Below the reserve a lookup finds a route without PRIORITY invalid, so
+  // the frame is dropped and counted as one without a route
+  function void admission_decide(mcd_frame frame);
+    int reserve_low;
+    int reserve_high;
+    free_range(frame, frame.start_cycle - 1, anchor_free >= 0, frame.free_low, frame.free_high);
+    reserve_range(frame, reserve_low, reserve_high);
+    if (frame.free_high < reserve_low)
+      frame.reserve_state = DROPPED;
+    else if (frame.free_low >= reserve_high)
+      frame.reserve_state = ADMITTED;
+    else
+      frame.reserve_state = EITHER;
+    if (frame.complete)
+      enqueue_frame(frame);
+  endfunction
+
+  function void apply_reserve(mcd_frame frame);
+    bit exposed;
+    exposed = 0;
+    for (int j = 0; j < 2; j++)
+      if (frame.outcome[j] == ADMIT && !frame.route[j][8])
+        exposed = 1;
+    if (!exposed || frame.words.size() < MIN_WORDS)
+      return;
+    reserve_counts[frame.reserve_state]++;
+    if (frame.reserve_state == DROPPED) begin
+      for (int j = 0; j < 2; j++)
+        if (frame.outcome[j] == ADMIT && !frame.route[j][8])
+          frame.outcome[j] = NO_ROUTE;
+    end else if (frame.reserve_state == EITHER) begin
+      if (frame.choices == 2)
+        fail($sformatf("%s met a route write and the reserve at once, which the model does not follow", describe(frame)));
+      frame.choices = 2;
+      frame.outcome[1] = NO_ROUTE;
+    end
+  endfunction
+
+  function void decide_admissions();
+    while (deciding.size() > 0 && cycle >= deciding[0].admit_cycle + DECIDE_LAG)
+      admission_decide(deciding.pop_front());
+  endfunction
+
+  // --------------------------------------------------------------------------
   // Frame pacing
   // --------------------------------------------------------------------------
 
@@ -708,8 +956,15 @@
     if (!broken[port])
       filter_candidates(port, word, data, eof);
     // Word 1 carries the lane and serial, so one frame is left
-    if (word == 1 && !broken[port] && candidate_lane[port].size() == 1)
-      bucket_start(port, expected[port][candidate_lane[port][0]][candidate_index[port][0]]);
+    if (word >= 1 && !broken[port] && candidate_lane[port].size() == 1) begin
+      mcd_frame frame;
+      frame = expected[port][candidate_lane[port][0]][candidate_index[port][0]];
+      if (word == 1)
+        bucket_start(port, frame);
+      frame.sent[port] = word + 1;
+      if (word % 16 == 15 || eof)
+        frame.cell_tx[port].push_back(cycle);
+    end
     if (eof) begin
       last_end[port] = cycle;
       if (!broken[port])
@@ -754,6 +1009,12 @@
       route_previous[i][9] = 1'b0;
     end
     paced = '0;
+    holders.delete();
+    deciding.delete();
+    reserve_value = 0;
+    reserve_previous = 0;
+    reserve_busy = 0;
+    anchor_free = -1;
   endfunction
 
   // --------------------------------------------------------------------------
@@ -779,6 +1040,7 @@
       end
     end else if (armed) begin
       in_reset = 0;
+      decide_admissions();
 
       for (int o = 0; o < 8; o++) begin
         logic [33:0] word;
@@ -830,6 +1092,23 @@
     return count;
   endfunction
 
+  // Deliveries owed at some outputs, and admissions still to be decided
+  function int owed(logic [7:0] outputs);
+    int count;
+    count = deciding.size();
+    for (int o = 0; o < 8; o++) begin
+      if (!outputs[o])
+        continue;
+      if (tx_open[o])
+        count++;
+      for (int l = 0; l < 4; l++)
+        foreach (expected[o][l][i])
+          if (status(expected[o][l][i], o) == REQUIRED)
+            count++;
+    end
+    return count;
+  endfunction
+
   function void report_pending();
     for (int o = 0; o < 8; o++) begin
       if (tx_open[o])
--- a/tb/mcd_tb.sv
+++ b/tb/mcd_tb.sv
@@ -454,6 +454,8 @@
   function automatic void access_begin(bit write, logic [9:0] address, logic [31:0] data);
     if (!write)
       return;
+    if (address == FREE_COUNT)
+      model.board.reserve_write_begin(data >> 24);
     if (address < 10'h040) begin
       model.board.route_write_begin(address, data);
       route_written[address] = 1;
@@ -469,6 +471,8 @@
     int port;
     if (!write)
       return;
+    if (address == FREE_COUNT)
+      model.board.reserve_write_end();
     if (address < 10'h040)
       model.board.route_write_end(address);
     if (address >= PACE_BASE && address < PACE_BASE + 8) begin
@@ -607,8 +611,10 @@
       fail($sformatf("register %03h read %08h, expected %08h", address, value, expected));
     if (!known && address < 10'h040 && (value[13:10] !== 4'h0 || (!route_written[address] && value[9])))
       fail($sformatf("ROUTE[%0d] read %08h, reserved bits or VALID set", address, value));
-    if (address == FREE_COUNT && (value > FREE_CELLS))
-      fail($sformatf("FREE_COUNT read %0d, above %0d", value, FREE_CELLS));
+    if (address == FREE_COUNT && value[8:0] > FREE_CELLS)
+      fail($sformatf("FREE_COUNT read %0d, above %0d", value[8:0], FREE_CELLS));
+    if (address == FREE_COUNT && value[31:9] !== reserve_field(0)[31:9])
+      fail($sformatf("FREE_COUNT read %08h, RESERVE is %0d", value, model.board.reserve_value / 8));
   endtask
 
   task automatic read_expect(input logic [9:0] address, input logic [31:0] expected);
@@ -914,8 +920,13 @@
       end
   endtask
 
+  // FREE_COUNT word with RESERVE in bits 28:24
+  function automatic logic [31:0] reserve_field(int free);
+    return {3'h0, 5'(model.board.reserve_value / 8), 15'h0, 9'(free)};
+  endfunction
+
   task automatic check_free();
-    read_expect(FREE_COUNT, FREE_CELLS);
+    read_expect(FREE_COUNT, reserve_field(FREE_CELLS));
   endtask
 
   task automatic final_checks();
@@ -1446,6 +1457,13 @@
     traffic_on = 0;
     reset_sweep(1, 0, 60);
 
+    // A core reset clears RESERVE, which the traffic below then finds at 0
+    reserve_write(31);
+    read_expect(FREE_COUNT, 32'h1F00_00F8);
+    pulse_resets(1, 0, RESET_LENGTH);
+    wait_ready();
+    check_free();
+
     // Traffic after the last reset
     reprogram_pool(32, 8);
     start_traffic(10, 32, 8, 7, 200, 10);
@@ -2180,6 +2198,162 @@
       for (int l = 0; l < 4; l++)
         queue_frame(l, destination(n % 2 == 0 ? 40 : 44), pick(7, 300));
     wait_quiet(20000);
+    final_checks();
+
+    run_reserve();
+  endtask
+
+  // ==========================================================================
+  // Free-cell reserve
+  // ==========================================================================
+
+  // Lanes idle and nothing owed at the running outputs, so that the free
+  // count stays where it is
+  task automatic hold_still(input logic [7:0] stalled);
+    int waited;
+    waited = 0;
+    while (!lanes_empty() || rx_valid != 4'h0 || model.board.owed(~stalled) != 0) begin
+      step(8);
+      waited += 8;
+      if (waited > 8000) begin
+        fail("traffic to the running outputs did not drain");
+        model.board.report_pending();
+        return;
+      end
+    end
+    step(64);
+  endtask
+
+  task automatic check_free_still(output int free);
+    logic [31:0] value;
+    int low;
+    int high;
+    reg_read(FREE_COUNT, value);
+    model.board.free_now(low, high);
+    free = value[8:0];
+    if (value[31:9] !== reserve_field(0)[31:9])
+      fail($sformatf("FREE_COUNT read %08h, RESERVE is %0d", value, model.board.reserve_value / 8));
+    if (free < low || free > high)
+      fail($sformatf("FREE_COUNT read %0d, the frames held leave %0d to %0d", free, low, high));
+  endtask
+
+  // Decisions that the model could make, against those the case needs
+  task automatic expect_decisions(input string label, input int counts[3], input int admitted, input int dropped);
+    int fresh[3];
+    for (int k = 0; k < 3; k++)
+      fresh[k] = model.board.reserve_counts[k] - counts[k];
+    $display("reserve, %s: %0d admitted, %0d dropped, %0d either way", label, fresh[0], fresh[1], fresh[2]);
+    if (fresh[0] != admitted || fresh[1] != dropped || fresh[2] != 0)
+      fail($sformatf("reserve, %s: the model decided %0d admitted, %0d dropped and %0d either way, the case needs %0d and %0d",
+                     label, fresh[0], fresh[1], fresh[2], admitted, dropped));
+  endtask
+
+  // Other bits of the word are random, and FREE_COUNT ignores them
+  task automatic reserve_write(input int units);
+    logic [31:0] noise;
+    noise = random32();
+    reg_write(FREE_COUNT, (noise & 32'hE0FF_FFFF) | (32'(units) << 24));
+  endtask
+
+  task automatic run_reserve();
+    int free;
+    int still;
+    int counts[3];
+    longint words;
+    int values[7] = '{22, 31, 29, 0, 31, 15, 0};
+
+    priority_route(48, 8'h80, 0);
+    priority_route(49, 8'h01, 0);
+    priority_route(50, 8'h01, 1);
+    priority_route(51, 8'h07, 0);
+    priority_route(52, 8'h0E, 1);
+    set_ready(READY_HIGH);
+    ready_mode[7] = READY_LOW;
+    hold_still(8'h80);
+    check_free_still(free);
+
+    // Crossing between frames. Output 7 holds 535-word frames, and the fourth
+    // lookup finds about 146 cells free under a reserve of 152.
+    counts = model.board.reserve_counts;
+    reserve_write(19);
+    for (int n = 0; n < 5; n++)
+      queue_frame(0, destination(48), 535);
+    hold_still(8'h80);
+    expect_decisions("crossing between frames", counts, 3, 2);
+    check_free_still(free);
+    $display("reserve 152: five 535-word frames to a stalled output leave %0d cells free", free);
+
+    // At the reserve, with the free count fixed by the read. RESERVE counts
+    // eight cells, so the free count lies from 8 x RESERVE to 7 cells above.
+    model.board.anchor(free);
+    counts = model.board.reserve_counts;
+    reserve_write(free / 8);
+    queue_frame(1, destination(49), 40);
+    hold_still(8'h80);
+    reserve_write(free / 8 + 1);
+    watch_ready[2] = 1;
+    queue_frame(2, destination(49), 40);
+    queue_frame(2, destination(51), 100);
+    queue_frame(2, destination(49), 600);
+    wait_lanes(4000);
+    step(4);
+    watch_ready[2] = 0;
+    queue_frame(3, destination(50), 100);
+    hold_still(8'h80);
+    queue_frame(3, destination(52), 100);
+    hold_still(8'h80);
+    expect_decisions("at the reserve", counts, 1, 3);
+    check_free_still(still);
+    if (still != free)
+      fail($sformatf("FREE_COUNT read %0d after frames dropped at the reserve, %0d before", still, free));
+
+    // Crossing inside a frame (R11). Frames admitted above the reserve finish
+    // below it, the next frame without PRIORITY is dropped.
+    model.board.anchor(free);
+    counts = model.board.reserve_counts;
+    reserve_write((free - 20) / 8);
+    words = rx_word_total[0];
+    queue_frame(0, destination(48), 535);
+    queue_frame(3, destination(49), 400);
+    while (rx_word_total[0] - words < 320)
+      step(1);
+    watch_ready[1] = 1;
+    queue_frame(1, destination(49), 60);
+    queue_frame(2, destination(50), 60);
+    wait_lanes(4000);
+    step(4);
+    watch_ready[1] = 0;
+    hold_still(8'h80);
+    expect_decisions("crossing inside a frame", counts, 2, 1);
+    check_free_still(still);
+    $display("reserve %0d: %0d cells free after a 535-word frame crossed it", 8 * ((free - 20) / 8), still);
+
+    // Free count rising past the reserve between frames
+    model.board.anchor(-1);
+    ready_mode[7] = READY_HIGH;
+    wait_quiet(20000);
+    check_free();
+    counts = model.board.reserve_counts;
+    queue_frame(1, destination(49), 60);
+    wait_quiet(4000);
+    expect_decisions("free count back above it", counts, 1, 0);
+
+    // Reserve written in traffic, over routes with and without PRIORITY
+    counts = model.board.reserve_counts;
+    setup_pool(56, 8);
+    set_ready(READY_RANDOM, 85);
+    start_traffic(40, 56, 8, 7, 300, 10);
+    foreach (values[i]) begin
+      step(pick(300, 700));
+      reserve_write(values[i]);
+    end
+    finish_traffic(40000);
+    set_ready(READY_HIGH);
+    for (int k = 0; k < 3; k++)
+      counts[k] = model.board.reserve_counts[k] - counts[k];
+    $display("reserve written in traffic: %0d admitted, %0d dropped, %0d either way", counts[0], counts[1], counts[2]);
+    if (counts[1] == 0)
+      fail("no frame was dropped under a reserve written in traffic");
   endtask
 
   // ==========================================================================
@@ -2208,6 +2382,7 @@
     if (stalled < 200)
       fail("the cell buffer never filled");
     reg_read(FREE_COUNT, free);
+    free = free[8:0];
     $display("all receive lanes stalled, FREE_COUNT = %0d", free);
     if (free !== 32'h0)
       fail($sformatf("FREE_COUNT = %0d with every lane stalled on a full buffer", free));
@@ -2381,6 +2556,20 @@
     check_free();
     reg_write(RESERVE, 32'hFFFF_FFFF);
     read_expect(RESERVE, 32'h0);
+    check_free();
+
+    // RESERVE in bits 28:24 of FREE_COUNT, written alone
+    reg_write(FREE_COUNT, 32'hFFFF_FFFF);
+    read_expect(FREE_COUNT, 32'h1F00_00F8);
+    reg_write(FREE_COUNT, 32'h0A00_0000);
+    read_expect(FREE_COUNT, 32'h0A00_00F8);
+    reg_write(RESERVE, 32'hFFFF_FFFF);
+    read_expect(RESERVE, 32'h0);
+    read_expect(FREE_COUNT, 32'h0A00_00F8);
+    reg_write(FREE_COUNT, 32'hF5FF_FFFF);
+    read_expect(FREE_COUNT, 32'h1500_00F8);
+    reg_write(FREE_COUNT, 32'hE0FF_FFFF);
+    check_free();
     reg_write(RUNT_BASE, 32'h0000_1234);
     reg_write(RUNT_BASE + 15, 32'h0000_0077);
     check_counters();
