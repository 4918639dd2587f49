// ============================================================================
// mcd_model.sv : frame-level reference model and scoreboard
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Frame record
// ----------------------------------------------------------------------------

class mcd_frame;
  int          id;
  int          lane;
  logic [31:0] words[$];
  int          accepted;
  int          choices;
  logic [31:0] route[2];
  int          outcome[2];
  logic [7:0]  mask[2];
  int          decision;
  logic [7:0]  received;
  logic [7:0]  idle_at_end;
  longint      start_cycle;
  longint      end_cycle;
  bit          truncated;
  bit          complete;

  function new();
    accepted = 0;
    choices = 1;
    decision = -1;
    received = '0;
    idle_at_end = '0;
    truncated = 0;
    complete = 0;
  endfunction
endclass

// ----------------------------------------------------------------------------
// Scoreboard
// ----------------------------------------------------------------------------

// The checking lives in a class so that the simulator compiles each step once
// instead of copying it into every caller
class mcd_scoreboard;

  localparam int ADMIT       = 0;
  localparam int RUNT        = 1;
  localparam int NO_ROUTE    = 2;
  localparam int EXCLUDED    = 0;
  localparam int REQUIRED    = 1;
  localparam int OPTIONAL    = 2;
  localparam int MIN_WORDS   = 7;
  localparam int MAX_WORDS   = 535;
  localparam int GAP_AFTER_STALL = 32;
  localparam logic [31:0] ROUTE_BITS = 32'hFFFF_C3FF;

  // Settings from the bench
  logic [7:0] paced;
  bit         check_lane_order;
  int         latency_limit;

  // Counts and figures
  longint     cycle;
  int         errors;
  int         delivered;
  int         frames_lost;
  int         raced;
  int         lane_delivered[4][8];
  int         latency_max;
  int         latency_count;
  // Ports 0-3 receive, 4-11 transmit. The arrays have 16 entries because the
  // simulator (Verilator 5.046) drops push_back on a queue in an array whose index it bound-checks.
  longint     port_end[16][$];
  int         port_cells[16][$];

  // Receive side
  mcd_frame   records[$];
  mcd_frame   current[4];
  bit         open[4];
  int         stray[4];
  int         runts_retired[4];
  int         noroute_retired[4];
  int         next_id;
  bit         armed;
  bit         in_reset;
  int         reset_edges;

  // Route table as the block should hold it
  logic [31:0] route_value[64];
  logic [31:0] route_previous[64];
  bit          route_busy[64];
  realtime     route_settled[64];

  // Transmit side
  mcd_frame    expected[8][4][$];
  bit          tx_open[8];
  bit          broken[8];
  logic [31:0] tx_words[8][$];
  int          candidate_lane[8][$];
  int          candidate_index[8][$];
  longint      first_cycle[8];
  longint      last_low[8];
  longint      low_before_first[8];
  bit          gap_open[8];
  longint      gap_start[8];
  bit          held_valid[8];
  bit          held_ready[8];
  logic [33:0] held_word[8];

  function new();
    paced = '0;
    check_lane_order = 0;
    latency_limit = 12;
    cycle = 0;
    errors = 0;
    delivered = 0;
    frames_lost = 0;
    raced = 0;
    for (int l = 0; l < 4; l++)
      for (int o = 0; o < 8; o++)
        lane_delivered[l][o] = 0;
    latency_max = 0;
    latency_count = 0;
    next_id = 0;
    armed = 0;
    in_reset = 0;
    reset_edges = 0;
    for (int i = 0; i < 64; i++) begin
      route_value[i] = '0;
      route_previous[i] = '0;
      route_busy[i] = 0;
      route_settled[i] = 0;
    end
    for (int l = 0; l < 4; l++) begin
      open[l] = 0;
      stray[l] = 0;
      runts_retired[l] = 0;
      noroute_retired[l] = 0;
      current[l] = null;
    end
    for (int o = 0; o < 8; o++) begin
      tx_open[o] = 0;
      broken[o] = 0;
      first_cycle[o] = 0;
      last_low[o] = -1000;
      low_before_first[o] = -1000;
      gap_open[o] = 0;
      gap_start[o] = 0;
      held_valid[o] = 0;
      held_ready[o] = 0;
      held_word[o] = '0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  function void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
    if (errors == 40)
      $display("ERROR further errors not printed");
  endfunction

  function string describe(mcd_frame frame);
    return $sformatf("frame %0d (lane %0d, %0d words, rx cycles %0d to %0d)",
                     frame.id, frame.lane, frame.words.size(), frame.start_cycle, frame.end_cycle);
  endfunction

  // --------------------------------------------------------------------------
  // Route table
  // --------------------------------------------------------------------------

  function void route_set(int index, logic [31:0] value);
    route_value[index] = value & ROUTE_BITS;
    route_previous[index] = value & ROUTE_BITS;
    route_busy[index] = 0;
  endfunction

  function void route_write_begin(int index, logic [31:0] value);
    route_previous[index] = route_value[index];
    route_value[index] = value & ROUTE_BITS;
    route_busy[index] = 1;
  endfunction

  function void route_write_end(int index);
    route_busy[index] = 0;
    route_settled[index] = $realtime;
  endfunction

  function logic [31:0] route_read(int index);
    return route_value[index];
  endfunction

  function int route_outcome(logic [31:0] entry, logic [23:0] destination, int length);
    if (length < MIN_WORDS)
      return RUNT;
    if (!entry[9] || entry[31:14] != destination[23:6] || entry[7:0] == 8'h00)
      return NO_ROUTE;
    return ADMIT;
  endfunction

  // --------------------------------------------------------------------------
  // Frame state helpers
  // --------------------------------------------------------------------------

  function logic [7:0] reach(mcd_frame frame, int choice);
    return (frame.outcome[choice] == ADMIT) ? frame.mask[choice] : 8'h00;
  endfunction

  function bit reaches(mcd_frame frame, int choice, int port);
    logic [7:0] outputs;
    outputs = reach(frame, choice);
    return outputs[port];
  endfunction

  function int status(mcd_frame frame, int port);
    bit first;
    bit second;
    if (frame.decision >= 0)
      return reaches(frame, frame.decision, port) ? REQUIRED : EXCLUDED;
    first = reaches(frame, 0, port);
    second = reaches(frame, 1, port);
    if (first && second)
      return REQUIRED;
    if (!first && !second)
      return EXCLUDED;
    return OPTIONAL;
  endfunction

  function bit may_drop(mcd_frame frame);
    for (int j = 0; j < frame.choices; j++)
      if (reach(frame, j) == 8'h00)
        return 1;
    return 0;
  endfunction

  function void decide(mcd_frame frame, int choice, int port);
    if (frame.decision >= 0 && frame.decision != choice)
      fail($sformatf("output %0d: %s reached outputs that fit neither the old route %08h nor the new one %08h",
                     port, describe(frame), frame.route[0], frame.route[1]));
    else
      frame.decision = choice;
  endfunction

  // Frame seen at an output
  function void decide_present(mcd_frame frame, int port);
    bit first;
    bit second;
    if (frame.decision >= 0) begin
      if (!reaches(frame, frame.decision, port))
        fail($sformatf("output %0d: %s arrived, its route excludes this output", port, describe(frame)));
      return;
    end
    first = reaches(frame, 0, port);
    second = reaches(frame, 1, port);
    if (first && !second)
      decide(frame, 0, port);
    if (second && !first)
      decide(frame, 1, port);
  endfunction

  // Frame passed over at an output
  function void decide_absent(mcd_frame frame, int port);
    bit first;
    bit second;
    if (frame.decision >= 0) begin
      if (reaches(frame, frame.decision, port))
        fail($sformatf("output %0d: %s was passed over by a later frame of its lane", port, describe(frame)));
      return;
    end
    first = reaches(frame, 0, port);
    second = reaches(frame, 1, port);
    if (first && !second)
      decide(frame, 1, port);
    if (second && !first)
      decide(frame, 0, port);
  endfunction

  function int queued(int port);
    int count;
    count = 0;
    for (int l = 0; l < 4; l++)
      foreach (expected[port][l][i])
        if (status(expected[port][l][i], port) != EXCLUDED)
          count++;
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Receive ports
  // --------------------------------------------------------------------------

  function void lookup(mcd_frame frame, logic [23:0] destination);
    int index;
    index = destination[5:0];
    frame.route[0] = route_value[index];
    frame.route[1] = route_value[index];
    frame.choices = 1;
    if (route_busy[index] || route_settled[index] == $realtime) begin
      frame.route[0] = route_previous[index];
      frame.choices = 2;
    end
  endfunction

  function void complete_frame(mcd_frame frame, bit truncated);
    logic [7:0] union_mask;
    logic [23:0] destination;
    destination = frame.words[0][23:0];
    frame.complete = 1;
    frame.truncated = truncated;
    frame.end_cycle = cycle;
    for (int j = 0; j < 2; j++) begin
      frame.outcome[j] = route_outcome(frame.route[j], destination, frame.words.size());
      frame.mask[j] = frame.route[j][7:0];
    end
    if (frame.choices == 2 && frame.outcome[0] == frame.outcome[1] && reach(frame, 0) == reach(frame, 1))
      frame.choices = 1;
    if (frame.choices == 1) begin
      frame.outcome[0] = frame.outcome[1];
      frame.mask[0] = frame.mask[1];
      frame.route[0] = frame.route[1];
      frame.decision = 0;
    end else begin
      frame.decision = -1;
      raced++;
    end

    union_mask = reach(frame, 0) | reach(frame, 1);
    for (int o = 0; o < 8; o++) begin
      if (union_mask[o]) begin
        if (queued(o) == 0 && !tx_open[o])
          frame.idle_at_end[o] = 1;
        expected[o][frame.lane].push_back(frame);
      end
    end

    if (frame.decision == 0 && frame.outcome[0] == ADMIT) begin
      port_end[frame.lane].push_back(cycle);
      port_cells[frame.lane].push_back((frame.words.size() + 15) / 16);
    end
  endfunction

  function void take_word(int lane, logic [31:0] data, bit sof, bit eof);
    mcd_frame frame;
    if (!open[lane]) begin
      if (!sof) begin
        stray[lane]++;
        return;
      end
      frame = new;
      frame.id = next_id++;
      frame.lane = lane;
      frame.start_cycle = cycle;
      lookup(frame, data[23:0]);
      records.push_back(frame);
      current[lane] = frame;
      open[lane] = 1;
    end

    frame = current[lane];
    frame.accepted++;
    if (!frame.complete) begin
      frame.words.push_back(data);
      if (eof || frame.words.size() == MAX_WORDS)
        complete_frame(frame, !eof);
    end
    if (eof)
      open[lane] = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Transmit ports
  // --------------------------------------------------------------------------

  function void gather_candidates(int port);
    candidate_lane[port].delete();
    candidate_index[port].delete();
    for (int l = 0; l < 4; l++) begin
      while (expected[port][l].size() > 0 && status(expected[port][l][0], port) == EXCLUDED)
        void'(expected[port][l].pop_front());
      for (int i = 0; i < expected[port][l].size(); i++) begin
        int state;
        state = status(expected[port][l][i], port);
        if (state == EXCLUDED)
          continue;
        candidate_lane[port].push_back(l);
        candidate_index[port].push_back(i);
        if (state == REQUIRED)
          break;
      end
    end
  endfunction

  function string expectation(int port, int word);
    string text;
    text = "";
    for (int c = 0; c < candidate_lane[port].size() && c < 3; c++) begin
      mcd_frame frame;
      frame = expected[port][candidate_lane[port][c]][candidate_index[port][c]];
      if (word < frame.words.size())
        text = {text, $sformatf(" %08h of %s;", frame.words[word], describe(frame))};
      else
        text = {text, $sformatf(" end after %0d words of %s;", frame.words.size(), describe(frame))};
    end
    if (candidate_lane[port].size() == 0)
      text = " no frame queued for this output";
    return text;
  endfunction

  function void filter_candidates(int port, int word, logic [31:0] data, bit last);
    int lanes[$];
    int indices[$];
    for (int c = 0; c < candidate_lane[port].size(); c++) begin
      mcd_frame frame;
      frame = expected[port][candidate_lane[port][c]][candidate_index[port][c]];
      if (word >= frame.words.size() || frame.words[word] !== data)
        continue;
      if (last && frame.words.size() != word + 1)
        continue;
      lanes.push_back(candidate_lane[port][c]);
      indices.push_back(candidate_index[port][c]);
    end
    if (lanes.size() == 0) begin
      if (last)
        fail($sformatf("output %0d word %0d: got %08h with tx_eof, expected%s",
                       port, word, data, expectation(port, word)));
      else
        fail($sformatf("output %0d word %0d: got %08h, expected%s",
                       port, word, data, expectation(port, word)));
      broken[port] = 1;
    end
    candidate_lane[port] = lanes;
    candidate_index[port] = indices;
  endfunction

  function void check_order(int port, mcd_frame frame);
    for (int l = 0; l < 4; l++) begin
      if (l == frame.lane)
        continue;
      foreach (expected[port][l][i]) begin
        mcd_frame other;
        other = expected[port][l][i];
        if (status(other, port) != REQUIRED)
          continue;
        if (other.end_cycle < frame.end_cycle || (other.end_cycle == frame.end_cycle && l < frame.lane))
          fail($sformatf("output %0d: %s left before %s, which completed first or in the same cycle on a lower lane",
                         port, describe(frame), describe(other)));
        break;
      end
    end
  endfunction

  function void finish_frame(int port);
    int best;
    int lane;
    int index;
    mcd_frame frame;
    int latency;

    best = 0;
    for (int c = 1; c < candidate_lane[port].size(); c++) begin
      mcd_frame challenger;
      mcd_frame holder;
      challenger = expected[port][candidate_lane[port][c]][candidate_index[port][c]];
      holder = expected[port][candidate_lane[port][best]][candidate_index[port][best]];
      if (challenger.end_cycle < holder.end_cycle)
        best = c;
    end
    lane = candidate_lane[port][best];
    index = candidate_index[port][best];
    frame = expected[port][lane][index];

    for (int i = 0; i < index; i++)
      decide_absent(expected[port][lane][i], port);
    for (int i = 0; i <= index; i++)
      void'(expected[port][lane].pop_front());
    decide_present(frame, port);
    if (check_lane_order)
      check_order(port, frame);
    frame.received[port] = 1;
    delivered++;
    lane_delivered[frame.lane][port]++;

    if (frame.idle_at_end[port] && !paced[port] && low_before_first[port] < frame.end_cycle) begin
      latency = int'(first_cycle[port] - frame.end_cycle);
      latency_count++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency_limit > 0 && latency > latency_limit)
        fail($sformatf("output %0d: first word %0d cycles after the last word in, limit %0d, %s",
                       port, latency, latency_limit, describe(frame)));
    end

    port_end[4 + port].push_back(cycle);
    port_cells[4 + port].push_back((frame.words.size() + 15) / 16);
  endfunction

  function void take_output(int port, logic [31:0] data, bit sof, bit eof);
    int word;
    if (!tx_open[port]) begin
      if (!sof) begin
        fail($sformatf("output %0d: word %08h without tx_sof outside a frame", port, data));
        return;
      end
      tx_open[port] = 1;
      tx_words[port].delete();
      first_cycle[port] = cycle;
      low_before_first[port] = last_low[port];
      if (!broken[port]) begin
        gather_candidates(port);
        if (candidate_lane[port].size() == 0) begin
          fail($sformatf("output %0d: frame starting %08h, no frame is due here", port, data));
          broken[port] = 1;
        end
      end
    end else if (sof) begin
      fail($sformatf("output %0d word %0d: tx_sof inside a frame", port, tx_words[port].size()));
    end

    word = tx_words[port].size();
    tx_words[port].push_back(data);

    if (gap_open[port]) begin
      bit pause;
      bit stalled;
      pause = paced[port] && (word % 16 == 0);
      stalled = gap_start[port] - last_low[port] <= GAP_AFTER_STALL;
      if (!pause && !stalled)
        fail($sformatf("output %0d word %0d: tx_valid fell for %0d cycles inside a frame with no pacing or stall to explain it",
                       port, word, cycle - gap_start[port]));
      gap_open[port] = 0;
    end

    if (!broken[port])
      filter_candidates(port, word, data, eof);
    if (eof) begin
      if (!broken[port])
        finish_frame(port);
      tx_open[port] = 0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  function void flush();
    foreach (records[i])
      if (records[i].complete)
        for (int o = 0; o < 8; o++)
          if (status(records[i], o) == REQUIRED && !records[i].received[o])
            frames_lost++;
    records.delete();
    for (int o = 0; o < 8; o++) begin
      for (int l = 0; l < 4; l++)
        expected[o][l].delete();
      tx_open[o] = 0;
      broken[o] = 0;
      gap_open[o] = 0;
      held_valid[o] = 0;
      candidate_lane[o].delete();
      candidate_index[o].delete();
    end
    for (int l = 0; l < 4; l++) begin
      open[l] = 0;
      stray[l] = 0;
      runts_retired[l] = 0;
      noroute_retired[l] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      route_value[i][9] = 1'b0;
      route_previous[i][9] = 1'b0;
    end
    paced = '0;
  endfunction

  // --------------------------------------------------------------------------
  // Clock edge
  // --------------------------------------------------------------------------

  function void clock_edge(logic rst_n, logic [127:0] rx_data, logic [3:0] rx_valid, logic [3:0] rx_sof,
                           logic [3:0] rx_eof, logic [3:0] rx_ready, logic [255:0] tx_data, logic [7:0] tx_valid,
                           logic [7:0] tx_sof, logic [7:0] tx_eof, logic [7:0] tx_ready);
    cycle++;
    if (!rst_n) begin
      if (!in_reset)
        flush();
      in_reset = 1;
      reset_edges++;
      if (reset_edges >= 2)
        armed = 1;
      if (armed) begin
        if (rx_ready !== 4'h0)
          fail($sformatf("rx_ready = %h while rst_n is low", rx_ready));
        if (tx_valid !== 8'h00)
          fail($sformatf("tx_valid = %h while rst_n is low", tx_valid));
      end
    end else if (armed) begin
      in_reset = 0;

      for (int o = 0; o < 8; o++) begin
        logic [33:0] word;
        word = {tx_sof[o], tx_eof[o], tx_data[32*o +: 32]};
        if (held_valid[o] && !held_ready[o] && (!tx_valid[o] || word !== held_word[o]))
          fail($sformatf("output %0d: tx_valid/tx_data/tx_sof/tx_eof changed while tx_ready was low (held %09h, now valid %b %09h)",
                         o, held_word[o], tx_valid[o], word));
        if (!tx_ready[o])
          last_low[o] = cycle;
        if (tx_open[o] && !tx_valid[o] && !gap_open[o]) begin
          gap_open[o] = 1;
          gap_start[o] = cycle;
        end
        if (tx_valid[o] && tx_ready[o])
          take_output(o, tx_data[32*o +: 32], tx_sof[o], tx_eof[o]);
        held_valid[o] = tx_valid[o];
        held_ready[o] = tx_ready[o];
        held_word[o] = word;
      end

      for (int l = 0; l < 4; l++)
        if (rx_valid[l] && rx_ready[l])
          take_word(l, rx_data[32*l +: 32], rx_sof[l], rx_eof[l]);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Queries for the bench
  // --------------------------------------------------------------------------

  // Deliveries still owed, with frames that must show somewhere
  function int pending();
    int count;
    count = 0;
    for (int o = 0; o < 8; o++) begin
      if (tx_open[o])
        count++;
      for (int l = 0; l < 4; l++)
        foreach (expected[o][l][i])
          if (status(expected[o][l][i], o) == REQUIRED)
            count++;
    end
    foreach (records[i])
      if (records[i].complete && records[i].decision < 0 && records[i].received == 8'h00 && !may_drop(records[i]))
        count++;
    return count;
  endfunction

  function void report_pending();
    for (int o = 0; o < 8; o++) begin
      if (tx_open[o])
        $display("  output %0d: frame open, %0d words sent", o, tx_words[o].size());
      for (int l = 0; l < 4; l++)
        foreach (expected[o][l][i])
          if (status(expected[o][l][i], o) == REQUIRED) begin
            $display("  output %0d: owes %s and %0d more from lane %0d",
                     o, describe(expected[o][l][i]), expected[o][l].size() - i - 1, l);
            break;
          end
    end
  endfunction

  // Settle every frame against what the outputs received
  function void final_check();
    for (int o = 0; o < 8; o++)
      if (tx_open[o])
        fail($sformatf("output %0d: frame still open at the end, %0d words sent", o, tx_words[o].size()));
    foreach (records[i]) begin
      mcd_frame frame;
      frame = records[i];
      if (!frame.complete)
        continue;
      if (frame.decision < 0) begin
        for (int j = 0; j < frame.choices; j++)
          if (reach(frame, j) == frame.received) begin
            frame.decision = j;
            break;
          end
        if (frame.decision < 0)
          fail($sformatf("%s reached outputs %08b, expected %08b (old route) or %08b (new route)",
                         describe(frame), frame.received, reach(frame, 0), reach(frame, 1)));
      end else if (reach(frame, frame.decision) != frame.received) begin
        fail($sformatf("%s reached outputs %08b, expected %08b",
                       describe(frame), frame.received, reach(frame, frame.decision)));
      end
    end
  endfunction

  // Frames decided to reach no output are kept as counts only, so that long
  // runs of runts do not slow every later search of the records
  function void retire_dropped();
    mcd_frame kept[$];
    foreach (records[i]) begin
      mcd_frame frame;
      frame = records[i];
      if (!frame.complete || frame.decision < 0 || reach(frame, frame.decision) != 8'h00 || frame.received != 8'h00)
        kept.push_back(frame);
      else if (frame.outcome[frame.decision] == RUNT)
        runts_retired[frame.lane]++;
      else if (frame.outcome[frame.decision] == NO_ROUTE)
        noroute_retired[frame.lane]++;
      else
        kept.push_back(frame);
    end
    records = kept;
  endfunction

  // Counter values after final_check: 0 runt, 1 no route, 2 truncated, 3 stray
  function logic [15:0] counter(int kind, int lane);
    int count;
    count = 0;
    if (kind == 3)
      return stray[lane][15:0];
    if (kind == 0)
      count = runts_retired[lane];
    if (kind == 1)
      count = noroute_retired[lane];
    foreach (records[i]) begin
      mcd_frame frame;
      int outcome;
      frame = records[i];
      if (!frame.complete || frame.lane != lane || frame.decision < 0)
        continue;
      outcome = frame.outcome[frame.decision];
      if (kind == 0 && outcome == RUNT)
        count++;
      if (kind == 1 && outcome == NO_ROUTE)
        count++;
      if (kind == 2 && outcome == ADMIT && frame.truncated)
        count++;
    end
    return count[15:0];
  endfunction

endclass

// ----------------------------------------------------------------------------
// Model
// ----------------------------------------------------------------------------

module mcd_model (
  input logic         clk,
  input logic         rst_n,
  input logic [127:0] rx_data,
  input logic [3:0]   rx_valid,
  input logic [3:0]   rx_sof,
  input logic [3:0]   rx_eof,
  input logic [3:0]   rx_ready,
  input logic [255:0] tx_data,
  input logic [7:0]   tx_valid,
  input logic [7:0]   tx_sof,
  input logic [7:0]   tx_eof,
  input logic [7:0]   tx_ready
);

  mcd_scoreboard board;

  initial
    board = new;

  always @(posedge clk)
    board.clock_edge(rst_n, rx_data, rx_valid, rx_sof, rx_eof, rx_ready, tx_data, tx_valid, tx_sof, tx_eof, tx_ready);

endmodule
