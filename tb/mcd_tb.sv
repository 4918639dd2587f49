// ============================================================================
// mcd_tb.sv : self-checking top-level testbench of mcd
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Receive-lane stimulus
// ----------------------------------------------------------------------------

// Kept in a class so that the simulator builds the frame loop once rather
// than at every call site
class mcd_stimulus;
  logic [33:0]     words[4][$];
  int              gaps[4][$];
  int              serial;
  longint unsigned state;

  function new(longint unsigned seed);
    state = seed;
  endfunction

  function logic [31:0] random32();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[47:16];
  endfunction

  function int pick(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function void add_word(int lane, logic [31:0] data, bit sof, bit eof, int gap);
    words[lane].push_back({sof, eof, data});
    gaps[lane].push_back(gap);
  endfunction

  // Word 1 carries the lane and a serial number, so every frame differs
  function void add_frame(int lane, logic [23:0] target, int length, int gap_percent, int first_gap, int cell_gap);
    for (int i = 0; i < length; i++) begin
      logic [31:0] data;
      int gap;
      if (i == 0)
        data = {8'(random32()), target};
      else if (i == 1)
        data = {2'(lane), 6'h2A, 24'(serial)};
      else
        data = random32();
      gap = 0;
      if (i == 0)
        gap = first_gap;
      else if (cell_gap > 0 && i % 16 == 0)
        gap = cell_gap;
      else if (gap_percent > 0 && pick(0, 99) < gap_percent)
        gap = pick(1, 3);
      add_word(lane, data, i == 0, i == length - 1, gap);
    end
    serial++;
  endfunction

  function int size(int lane);
    return words[lane].size();
  endfunction
endclass

// ----------------------------------------------------------------------------
// Testbench
// ----------------------------------------------------------------------------

module mcd_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          FREE_CELLS      = 248;
  localparam int          LATENCY_MAX     = 12;
  localparam real         INTERVAL_MAX    = 16.0;
  localparam realtime     RESET_LENGTH    = 160.0;
  localparam int          ACK_EARLIEST    = 6;
  localparam int          ROUTE_ACK_EDGES = 7;
  localparam logic [31:0] ROUTE_BITS      = 32'hFFFF_C3FF;
  localparam logic [31:0] PACE_BITS       = 32'h803F_FFFF;
  localparam logic [9:0]  PACE_BASE       = 10'h040;
  localparam logic [9:0]  FREE_COUNT      = 10'h048;
  localparam logic [9:0]  RESERVE         = 10'h049;
  localparam logic [9:0]  RUNT_BASE       = 10'h050;

  localparam int READY_HIGH     = 0;
  localparam int READY_LOW      = 1;
  localparam int READY_RANDOM   = 2;
  localparam int READY_PERIODIC = 3;
  localparam int READY_CELL     = 4;

  // ==========================================================================
  // Ports of the block
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic [127:0] rx_data;
  logic [3:0]   rx_valid;
  logic [3:0]   rx_sof;
  logic [3:0]   rx_eof;
  wire  [3:0]   rx_ready;
  wire  [255:0] tx_data;
  wire  [7:0]   tx_valid;
  wire  [7:0]   tx_sof;
  wire  [7:0]   tx_eof;
  logic [7:0]   tx_ready;
  logic [143:0] xbus_in;
  wire  [143:0] xbus_out;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  mcd dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_data   (rx_data),
    .rx_valid  (rx_valid),
    .rx_sof    (rx_sof),
    .rx_eof    (rx_eof),
    .rx_ready  (rx_ready),
    .tx_data   (tx_data),
    .tx_valid  (tx_valid),
    .tx_sof    (tx_sof),
    .tx_eof    (tx_eof),
    .tx_ready  (tx_ready),
    .xbus_in   (xbus_in),
    .xbus_out  (xbus_out),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  mcd_model model (
    .clk      (clk),
    .rst_n    (rst_n),
    .rx_data  (rx_data),
    .rx_valid (rx_valid),
    .rx_sof   (rx_sof),
    .rx_eof   (rx_eof),
    .rx_ready (rx_ready),
    .tx_data  (tx_data),
    .tx_valid (tx_valid),
    .tx_sof   (tx_sof),
    .tx_eof   (tx_eof),
    .tx_ready (tx_ready)
  );

  // ==========================================================================
  // Run settings, random numbers and reporting
  // ==========================================================================

  string           test_name;
  int              seed;
  real             period_ns;
  real             reg_period_ns;
  real             reg_offset_ns;
  int              watchdog_cycles;
  int              errors;
  longint          edge_count;
  longint unsigned random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  // Uniform in low..high
  function automatic int pick(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", edge_count, text);
  endfunction

  // ==========================================================================
  // Monitor and drivers on the core clock
  // ==========================================================================

  mcd_stimulus stimulus;
  bit          presenting[4];
  bit          gap_loaded[4];
  int          gap_left[4];
  longint      rx_end_edge[4];
  int          rx_end_total[4];
  int          rx_word_total[4];
  longint      rx_stall[4];

  int          ready_mode[8];
  int          ready_percent[8];
  int          ready_phase[8];
  int          drop_at[8];
  int          drop_length[8];
  int          drop_left[8];
  int          tx_word_index[8];
  longint      tx_sof_edge[8];
  longint      tx_eof_edge[8];
  int          tx_sof_total[8];
  bit          track_cells[8];
  longint      cell_start[8][$];
  bit          watch_ready[4];
  logic [143:0] xbus_seen[2];
  logic [31:0] pace_value[8];
  longint      pace_since[8];

  always @(posedge clk) begin
    logic [3:0]   next_valid;
    logic [7:0]   next_ready;
    logic [143:0] bus;

    edge_count++;
    if (!rst_n)
      for (int o = 0; o < 8; o++)
        pace_value[o] = '0;

    // Crossing bus, two stages, no reset
    if (edge_count > 3 && xbus_out !== xbus_seen[1])
      fail($sformatf("xbus_out = %036h, expected %036h, xbus_in of two cycles earlier", xbus_out, xbus_seen[1]));
    xbus_seen[1] = xbus_seen[0];
    xbus_seen[0] = xbus_in;
    bus = {16'(random32()), random32(), random32(), random32(), random32()};
    xbus_in <= bus;

    // Receive lanes
    next_valid = rx_valid;
    for (int l = 0; l < 4; l++) begin
      if (rx_valid[l] && rx_ready[l]) begin
        rx_word_total[l]++;
        if (rx_eof[l]) begin
          rx_end_edge[l] = edge_count;
          rx_end_total[l]++;
        end
        void'(stimulus.words[l].pop_front());
        void'(stimulus.gaps[l].pop_front());
        presenting[l] = 0;
        gap_loaded[l] = 0;
      end
      if (rx_valid[l] && !rx_ready[l])
        rx_stall[l]++;
      else
        rx_stall[l] = 0;
      if (watch_ready[l] && rst_n && !rx_ready[l]) begin
        fail($sformatf("rx_ready[%0d] fell while it must stay high", l));
        watch_ready[l] = 0;
      end
      if (!presenting[l]) begin
        next_valid[l] = 1'b0;
        if (stimulus.size(l) > 0) begin
          if (!gap_loaded[l]) begin
            gap_left[l] = stimulus.gaps[l][0];
            gap_loaded[l] = 1;
          end
          if (gap_left[l] > 0) begin
            gap_left[l]--;
          end else begin
            next_valid[l] = 1'b1;
            presenting[l] = 1;
            rx_data[32*l +: 32] <= stimulus.words[l][0][31:0];
            rx_sof[l] <= stimulus.words[l][0][33];
            rx_eof[l] <= stimulus.words[l][0][32];
          end
        end
        if (!next_valid[l]) begin
          rx_data[32*l +: 32] <= random32();
          rx_sof[l] <= random32() % 2;
          rx_eof[l] <= random32() % 2;
        end
      end
    end
    rx_valid <= next_valid;

    // Transmit lanes
    for (int o = 0; o < 8; o++) begin
      if (tx_valid[o] && tx_ready[o]) begin
        if (tx_sof[o]) begin
          tx_word_index[o] = 0;
          tx_sof_edge[o] = edge_count;
          tx_sof_total[o]++;
        end
        if (track_cells[o] && tx_word_index[o] % 16 == 0)
          cell_start[o].push_back(edge_count);
        if (ready_mode[o] == READY_CELL && tx_word_index[o] % 16 == drop_at[o]) begin
          drop_left[o] = drop_length[o];
          drop_at[o] = (drop_at[o] + 5) % 15;
          drop_length[o] = drop_length[o] % 4 + 1;
        end
        if (tx_eof[o])
          tx_eof_edge[o] = edge_count;
        tx_word_index[o]++;
      end
      case (ready_mode[o])
        READY_LOW:      next_ready[o] = 1'b0;
        READY_RANDOM:   next_ready[o] = pick(0, 99) < ready_percent[o];
        READY_PERIODIC: next_ready[o] = (edge_count % 16) != ready_phase[o];
        READY_CELL: begin
          next_ready[o] = (drop_left[o] == 0);
          if (drop_left[o] > 0)
            drop_left[o]--;
        end
        default:        next_ready[o] = 1'b1;
      endcase
    end
    tx_ready <= rst_n ? next_ready : 8'h00;
  end

  // ==========================================================================
  // Register port monitor
  // ==========================================================================

  bit      reg_armed;
  int      port_reset_edges;
  int      port_release_edges;
  int      core_reset_edges;
  bit      ack_before;
  bit      req_before;
  bit      access_write;
  bit      bound_on;
  bit      ack_timed;
  int      ack_edges;
  int      ack_edges_max;
  int      ack_timed_total;
  int      core_release_edges;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_reset_edges++;
      port_release_edges = 0;
      if (port_reset_edges >= 2)
        reg_armed = 1;
      if (reg_armed && (reg_ack !== 1'b0 || reg_rdata !== 32'h0))
        fail($sformatf("reg_ack = %b, reg_rdata = %08h while reg_rst_n is low", reg_ack, reg_rdata));
    end else begin
      port_reset_edges = 0;
    end
    if (rst_n)
      core_reset_edges = 0;
    else
      core_reset_edges++;

    if (reg_armed && reg_rst_n) begin
      if (!reg_ack && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata = %08h while reg_ack is low", reg_rdata));
      if (reg_ack && access_write && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata = %08h on a write acknowledge", reg_rdata));
      if (reg_ack && !ack_before) begin
        if (!req_before)
          fail("reg_ack rose with reg_req low");
        // An acknowledge of an access executed just before the reset can still
        // surface through the two synchroniser flops and the port register
        if (core_reset_edges > 3)
          fail($sformatf("reg_ack rose %0d reg_clk edges into a core reset (reg_req %b)", core_reset_edges, req_before));
        // Two edges release the port domain, one registers reg_req and three
        // return the acknowledge, so no access can finish sooner
        if (port_release_edges < ACK_EARLIEST)
          fail($sformatf("reg_ack rose at reg_clk edge %0d after reg_rst_n rose, earliest %0d",
                         port_release_edges, ACK_EARLIEST));
      end
    end

    // Acknowledge bound. The reg_ack sampled here was set at the edge before,
    // edge ack_edges after the one that first sampled reg_req. The host may
    // already have dropped reg_req on seeing it.
    if (ack_timed) begin
      if (reg_rst_n && rst_n && reg_ack) begin
        ack_timed = 0;
        if (ack_edges > ack_edges_max)
          ack_edges_max = ack_edges;
      end else if (!reg_rst_n || !rst_n || !reg_req) begin
        ack_timed = 0;
      end else if (ack_edges >= ROUTE_ACK_EDGES) begin
        fail($sformatf("no reg_ack by reg_clk edge %0d after reg_req (reg_we %b, reg_addr %03h), limit %0d",
                       ack_edges, reg_we, reg_addr, ROUTE_ACK_EDGES));
        ack_timed = 0;
      end else begin
        ack_edges++;
      end
    end
    if (bound_on && reg_req && !req_before && reg_rst_n && port_release_edges >= 2 && core_release_edges >= 3) begin
      ack_timed = 1;
      ack_edges = 0;
      ack_timed_total++;
    end

    ack_before = reg_ack;
    req_before = reg_req;
    if (reg_rst_n && port_release_edges < 1000)
      port_release_edges++;
    if (!rst_n)
      core_release_edges = 0;
    else if (core_release_edges < 1000)
      core_release_edges++;
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  bit          port_busy;
  bit          request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic [31:0] request_value;
  bit          request_done;
  int          requests;
  int          served;
  realtime     req_rise_time;
  realtime     req_fall_time;
  longint      req_rise_edge;
  longint      ack_fall_edge;
  event        access_started;
  bit          route_written[64];
  logic [17:0] entry_tag[64];
  logic [7:0]  entry_mask[64];

  function automatic void access_begin(bit write, logic [9:0] address, logic [31:0] data);
    if (!write)
      return;
    if (address < 10'h040) begin
      model.board.route_write_begin(address, data);
      route_written[address] = 1;
    end
    if (address >= PACE_BASE && address < PACE_BASE + 8 && data[31])
      model.board.paced[address - PACE_BASE] = 1'b1;
  endfunction

  function automatic void access_end(bit write, logic [9:0] address, logic [31:0] data);
    int port;
    if (!write)
      return;
    if (address < 10'h040)
      model.board.route_write_end(address);
    if (address >= PACE_BASE && address < PACE_BASE + 8) begin
      port = address - PACE_BASE;
      pace_value[port] = data & PACE_BITS;
      model.board.paced[port] = data[31];
      pace_since[port] = edge_count;
    end
  endfunction

  // The host drives and samples on the falling edge of reg_clk, clear of the block's own edge
  task automatic host_access();
    int waited;
    bit write;
    logic [9:0] address;
    logic [31:0] data;
    write = request_write;
    address = request_address;
    data = request_data;
    request_done = 0;
    request_value = '0;
    @(negedge reg_clk);
    while (!reg_rst_n)
      @(negedge reg_clk);

    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : random32();
    reg_req = 1'b1;
    access_write = write;
    req_rise_time = $realtime;
    req_rise_edge = edge_count;
    access_begin(write, address, data);
    -> access_started;

    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n || reg_ack)
        break;
      waited++;
      if (waited > 400) begin
        fail($sformatf("no reg_ack for access to %03h", address));
        break;
      end
    end

    if (reg_rst_n && reg_ack) begin
      request_value = reg_rdata;
      request_done = 1;
      reg_req = 1'b0;
      req_fall_time = $realtime;
      access_end(write, address, data);
      waited = 0;
      forever begin
        @(negedge reg_clk);
        if (!reg_rst_n || !reg_ack)
          break;
        waited++;
        if (waited > 400) begin
          fail($sformatf("reg_ack stuck high after access to %03h", address));
          break;
        end
      end
      ack_fall_edge = edge_count;
    end else begin
      reg_req = 1'b0;
    end
    access_write = 0;
  endtask

  // Callers queue one access at a time for the agent below, which keeps the
  // simulator from copying the handshake into every call site
  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] value, output bit done);
    while (port_busy)
      @(negedge reg_clk);
    port_busy = 1;
    request_write = write;
    request_address = address;
    request_data = data;
    requests++;
    wait (served == requests);
    value = request_value;
    done = request_done;
    port_busy = 0;
  endtask

  initial begin
    requests = 0;
    served = 0;
    forever begin
      wait (requests != served);
      host_access();
      served = requests;
    end
  end

  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit done;
    reg_access(1, address, data, value, done);
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] value);
    bit done;
    reg_access(0, address, '0, value, done);
  endtask

  // Reads whose value follows from the writes alone
  function automatic bit predict(logic [9:0] address, output logic [31:0] value);
    value = '0;
    if (address < 10'h040) begin
      if (model.board.route_busy[address] || !route_written[address])
        return 0;
      value = model.board.route_read(address);
      return 1;
    end
    if (address >= PACE_BASE && address < PACE_BASE + 8) begin
      value = pace_value[address - PACE_BASE];
      return 1;
    end
    if (address == FREE_COUNT || (address >= RUNT_BASE && address < RUNT_BASE + 16))
      return 0;
    return 1;
  endfunction

  task automatic read_check(input logic [9:0] address);
    logic [31:0] value;
    logic [31:0] expected;
    bit known;
    reg_read(address, value);
    known = predict(address, expected);
    if (known && value !== expected)
      fail($sformatf("register %03h read %08h, expected %08h", address, value, expected));
    if (!known && address < 10'h040 && (value[13:10] !== 4'h0 || (!route_written[address] && value[9])))
      fail($sformatf("ROUTE[%0d] read %08h, reserved bits or VALID set", address, value));
    if (address == FREE_COUNT && (value > FREE_CELLS))
      fail($sformatf("FREE_COUNT read %0d, above %0d", value, FREE_CELLS));
  endtask

  task automatic read_expect(input logic [9:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("register %03h read %08h, expected %08h", address, value, expected));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  bit      req_at_release;
  realtime release_time;

  task automatic pulse_resets(input bit core, input bit port, input realtime length);
    if (core)
      rst_n = 1'b0;
    if (port) begin
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
    end
    #(length);
    req_at_release = reg_req;
    release_time = $realtime;
    if (core)
      rst_n = 1'b1;
    if (port)
      reg_rst_n = 1'b1;
  endtask

  // Each lane must show rx_ready once the core is out of reset
  task automatic wait_ready();
    bit [3:0] seen;
    seen = '0;
    for (int waited = 0; waited < 200 && seen != 4'hF; waited++) begin
      @(negedge clk);
      seen |= rx_ready;
    end
    if (seen != 4'hF)
      fail($sformatf("rx_ready = %h long after reset", rx_ready));
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  int  quiet_limit;
  int  quiet_requests;
  int  quiet_served;
  bit  traffic_on;
  int  generators;

  task automatic step(input int cycles);
    repeat (cycles)
      @(negedge clk);
  endtask

  task automatic align(input int phase);
    @(negedge clk);
    while (edge_count % 16 != phase)
      @(negedge clk);
  endtask

  function automatic logic [23:0] destination(int index);
    return {entry_tag[index], index[5:0]};
  endfunction

  function automatic logic [31:0] route_word(logic [17:0] tag, logic [7:0] mask, bit valid);
    return {tag, 4'h0, valid, 1'(random32()), mask};
  endfunction

  task automatic set_route(input int index, input logic [7:0] mask, input bit valid);
    entry_mask[index] = mask;
    reg_write(index, route_word(entry_tag[index], mask, valid));
  endtask

  task automatic new_route(input int index, input logic [7:0] mask);
    entry_tag[index] = random32();
    set_route(index, mask, 1);
  endtask

  task automatic queue_word(input int lane, input logic [31:0] data, input bit sof, input bit eof, input int gap);
    stimulus.add_word(lane, data, sof, eof, gap);
  endtask

  task automatic queue_frame(input int lane, input logic [23:0] target, input int length,
                             input int gap_percent = 0, input int first_gap = 0, input int cell_gap = 0);
    stimulus.add_frame(lane, target, length, gap_percent, first_gap, cell_gap);
  endtask

  function automatic bit lanes_empty();
    for (int l = 0; l < 4; l++)
      if (stimulus.size(l) > 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_lanes(input int limit);
    int waited;
    waited = 0;
    while (!lanes_empty()) begin
      step(8);
      waited += 8;
      if (waited > limit) begin
        fail("receive lanes did not drain");
        return;
      end
    end
  endtask

  task automatic settle();
    int waited;
    int calm;
    waited = 0;
    calm = 0;
    while (calm < 6) begin
      step(8);
      waited += 8;
      if (lanes_empty() && rx_valid == 4'h0 && model.board.pending() == 0)
        calm++;
      else
        calm = 0;
      if (waited > quiet_limit) begin
        fail($sformatf("traffic did not drain, %0d deliveries still owed", model.board.pending()));
        model.board.report_pending();
        return;
      end
    end
  endtask

  // Waits go through one process, for the same reason as register accesses
  task automatic wait_quiet(input int limit);
    quiet_limit = limit;
    quiet_requests++;
    wait (quiet_served == quiet_requests);
  endtask

  initial begin
    quiet_requests = 0;
    quiet_served = 0;
    forever begin
      wait (quiet_requests != quiet_served);
      settle();
      quiet_served = quiet_requests;
    end
  end

  function automatic void set_ready(int mode, int percent = 100);
    for (int o = 0; o < 8; o++) begin
      ready_mode[o] = mode;
      ready_percent[o] = percent;
    end
  endfunction

  // Frame lengths covering the boundary cases
  function automatic int frame_length(int number);
    int draw;
    case (number)
      0: return 7;
      1: return 16;
      2: return 17;
      3: return 535;
      4: return 536 + pick(0, 200);
      default: ;
    endcase
    draw = pick(0, 99);
    if (draw < 10)
      return 7;
    if (draw < 15)
      return 17;
    if (draw < 45)
      return pick(8, 64);
    if (draw < 80)
      return pick(65, 534);
    if (draw < 85)
      return 535;
    if (draw < 88)
      return pick(536, 800);
    return pick(18, 200);
  endfunction

  // Background traffic of one lane over a pool of route entries
  task automatic generator(input int lane, input int frames, input int first, input int count,
                           input int shortest, input int longest, input int gap_percent);
    generators++;
    for (int n = 0; n < frames && traffic_on; n++) begin
      while (stimulus.size(lane) > 64 && traffic_on)
        step(4);
      queue_frame(lane, destination(first + pick(0, count - 1)), pick(shortest, longest), gap_percent, pick(0, 4));
    end
    generators--;
  endtask

  task automatic start_traffic(input int frames, input int first, input int count,
                               input int shortest, input int longest, input int gap_percent);
    traffic_on = 1;
    for (int l = 0; l < 4; l++) begin
      automatic int lane = l;
      fork
        generator(lane, frames, first, count, shortest, longest, gap_percent);
      join_none
    end
    step(1);
  endtask

  task automatic finish_traffic(input int limit);
    int waited;
    waited = 0;
    while (generators > 0 && waited < limit) begin
      step(16);
      waited += 16;
    end
    traffic_on = 0;
    if (generators > 0)
      fail("traffic generators did not finish");
    wait_quiet(limit);
  endtask

  task automatic stop_traffic(input int limit);
    traffic_on = 0;
    while (generators > 0)
      step(4);
    wait_quiet(limit);
  endtask

  task automatic setup_pool(input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      logic [7:0] mask;
      mask = random32();
      if (mask == 8'h00)
        mask = 8'h81;
      new_route(i, mask);
    end
  endtask

  task automatic reprogram_pool(input int first, input int count);
    for (int i = first; i < first + count; i++)
      set_route(i, entry_mask[i], 1);
  endtask

  // Frames of one length back to back on a lane, rx_valid held high
  int streams;
  bit stream_on[4];

  task automatic frame_stream(input int lane, input logic [23:0] target, input int length);
    streams++;
    while (stream_on[lane]) begin
      if (stimulus.size(lane) < 16)
        queue_frame(lane, target, length);
      step(1);
    end
    streams--;
  endtask

  task automatic start_streams(input logic [3:0] lanes, input logic [23:0] target, input int length);
    for (int l = 0; l < 4; l++)
      if (lanes[l]) begin
        automatic int lane = l;
        stream_on[lane] = 1;
        fork
          frame_stream(lane, target, length);
        join_none
      end
    step(1);
  endtask

  task automatic stop_streams();
    for (int l = 0; l < 4; l++)
      stream_on[l] = 0;
    while (streams > 0)
      step(1);
  endtask

  // ==========================================================================
  // End-of-run checks
  // ==========================================================================

  task automatic check_counters();
    for (int kind = 0; kind < 4; kind++)
      for (int l = 0; l < 4; l++) begin
        logic [31:0] value;
        logic [15:0] expected;
        reg_read(RUNT_BASE + 4 * kind + l, value);
        expected = model.board.counter(kind, l);
        if (value !== {16'h0, expected})
          fail($sformatf("%s_COUNT[%0d] read %0d, expected %0d",
                         kind == 0 ? "RUNT" : kind == 1 ? "NOROUTE" : kind == 2 ? "TRUNC" : "STRAY",
                         l, value, expected));
      end
  endtask

  task automatic check_free();
    read_expect(FREE_COUNT, FREE_CELLS);
  endtask

  task automatic final_checks();
    model.board.final_check();
    check_counters();
    check_free();
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  function automatic real port_interval(int port);
    int count;
    int cells;
    count = model.board.port_end[port].size();
    if (count < 6)
      return -1.0;
    cells = 0;
    for (int i = 3; i <= count - 2; i++)
      cells += model.board.port_cells[port][i];
    return real'(model.board.port_end[port][count - 2] - model.board.port_end[port][2]) / real'(cells);
  endfunction

  function automatic real slowest_port(string load);
    real worst;
    string line;
    worst = 0.0;
    line = "";
    for (int p = 0; p < 12; p++) begin
      real interval;
      interval = port_interval(p);
      if (interval < 0.0)
        continue;
      line = {line, $sformatf(" %s%0d=%0.2f", p < 4 ? "rx" : "tx", p < 4 ? p : p - 4, interval)};
      if (interval > worst)
        worst = interval;
    end
    $display("load %s cycles per cell:%s", load, line);
    return worst;
  endfunction

  task automatic clear_port_figures();
    for (int p = 0; p < 12; p++) begin
      model.board.port_end[p].delete();
      model.board.port_cells[p].delete();
    end
  endtask

  task automatic run_workload();
    real worst;
    real load;

    set_ready(READY_HIGH);
    new_route(1, 8'hFF);
    for (int l = 0; l < 4; l++)
      new_route(2 + l, 8'h03 << (2 * l));

    // One input to all eight outputs
    clear_port_figures();
    for (int n = 0; n < 16; n++)
      queue_frame(0, destination(1), 512);
    wait_quiet(20000);
    worst = slowest_port("A");

    // Four inputs, each to two outputs
    clear_port_figures();
    for (int n = 0; n < 10; n++)
      for (int l = 0; l < 4; l++)
        queue_frame(l, destination(2 + l), 512);
    wait_quiet(20000);
    load = slowest_port("B");
    if (load > worst)
      worst = load;

    $display("FIGURE cell_interval_cycles %0.2f", worst);
    if (worst <= 0.0)
      fail("no steady-state window was measured");
    if (worst > INTERVAL_MAX)
      fail($sformatf("slowest port moves one cell every %0.2f cycles, limit %0.1f", worst, INTERVAL_MAX));
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================

  bit keep_port_busy;

  // Route reads and spare writes so that a register access is pending
  task automatic register_traffic(input int first, input int count);
    while (keep_port_busy) begin
      case (pick(0, 3))
        0: reg_write(63, route_word(random32(), random32(), 0));
        1: read_check(FREE_COUNT);
        2: read_check(PACE_BASE + pick(0, 7));
        default: read_check(first + pick(0, count - 1));
      endcase
    end
  endtask

  // Entry of lane l in a mapping family
  function automatic int family_entry(int family, int lane);
    return 8 + 4 * family + lane;
  endfunction

  task automatic program_families();
    for (int l = 0; l < 4; l++) begin
      new_route(family_entry(0, l), (8'h01 << l) | (8'h10 << l));
      new_route(family_entry(1, l), 8'h03 << (2 * l));
      new_route(family_entry(2, l), 8'h80 >> l);
      new_route(family_entry(3, l), 8'hFF);
    end
    for (int o = 0; o < 8; o++)
      new_route(24 + o, 8'h01 << o);
  endtask

  task automatic run_latency();
    int lengths[3] = '{7, 17, 100};
    int offsets[int];
    string line;

    set_ready(READY_HIGH);
    program_families();
    keep_port_busy = 1;
    fork
      register_traffic(8, 24);
    join_none

    // Single frames at every slot alignment
    for (int k = 0; k < 48; k++) begin
      wait_quiet(2000);
      align(k % 16);
      queue_frame(k % 4, destination(24 + (3 * k) % 8), lengths[k / 16]);
    end

    // Four lanes ending seven-word frames together
    for (int k = 0; k < 48; k++) begin
      wait_quiet(2000);
      align(k % 16);
      for (int l = 0; l < 4; l++)
        queue_frame(l, destination(family_entry(k / 16, l)), 7);
    end

    // A frame ending just after a 17-word frame left the same output
    for (int d = 1; d <= 6; d++)
      for (int a = 0; a < 16; a++) begin
        int first_lane;
        int second_lane;
        int port;
        int count;
        wait_quiet(2000);
        align(a);
        first_lane = a % 4;
        second_lane = (d % 2 == 1) ? first_lane : (first_lane + 1) % 4;
        port = (a + d) % 8;
        count = tx_sof_total[port];
        queue_frame(first_lane, destination(24 + port), 17);
        while (tx_sof_total[port] == count)
          @(negedge clk);
        step(d + 8);
        queue_frame(second_lane, destination(24 + port), 7);
        step(12);
        offsets[int'(rx_end_edge[second_lane] - tx_eof_edge[port])]++;
      end

    keep_port_busy = 0;
    wait_quiet(4000);
    line = "";
    foreach (offsets[d])
      line = {line, $sformatf(" %0d:%0d", d, offsets[d])};
    $display("follow-up frames by cycles after the last word left:%s", line);

    // Seven-word frames among runts, route reads taking lookup slots
    taken_slots();

    $display("FIGURE first_word_cycles %0d", model.board.latency_max);
    $display("latency measured on %0d frames at idle outputs", model.board.latency_count);
    if (model.board.latency_count == 0)
      fail("no frame met the idle-output condition");
  endtask

  // ==========================================================================
  // Lookup slots taken by route accesses
  // ==========================================================================

  bit     feeding;
  int     feeders;
  int     trial;
  int     offset;
  longint seventh_edge;
  int     seventh_held;
  int     seventh_total;
  int     held_by_offset[int];

  // Runts back to back keep the lane's lookup slot busy. In each trial one
  // seven-word frame goes in, its first word accepted at seventh_edge, to
  // outputs 2l and 2l + 1 in turn.
  task automatic slot_feeder(input int lane);
    int lengths[$];
    int placed;
    int count;
    bit held;
    longint left;

    feeders++;
    placed = -1;
    count = 0;
    held = 0;
    while (feeding || lengths.size() > 0) begin
      // Values seen here are those sampled at the next rising edge
      if (rx_valid[lane] && rx_eof[lane] && lengths.size() > 0) begin
        if (!rx_ready[lane] && lengths[0] == 7 && !held) begin
          held = 1;
          seventh_held++;
          held_by_offset[offset]++;
        end
        if (rx_ready[lane]) begin
          void'(lengths.pop_front());
          held = 0;
        end
      end

      if (feeding && rx_ready[lane] && stimulus.size(lane) <= 2) begin
        left = seventh_edge - (edge_count + stimulus.size(lane) + 1);
        if (placed != trial && seventh_edge > 0 && left == 0) begin
          queue_frame(lane, destination(24 + 2 * lane + count % 2), 7);
          lengths.push_back(7);
          seventh_total++;
          placed = trial;
          count++;
        end else begin
          int length;
          // A one-word frame has no lookup, so the count never leaves one
          if (seventh_edge > 0 && left > 0)
            length = (left == 3 || left == 5) ? 3 : 2;
          else
            length = pick(2, 3);
          queue_frame(lane, destination(40), length);
          lengths.push_back(length);
        end
      end
      step(1);
    end
    feeders--;
  endtask

  task automatic taken_slots();
    longint request_edge;
    logic [31:0] value;
    bit done;
    bit finished;
    int entry;
    string line;

    set_ready(READY_HIGH);
    seventh_held = 0;
    seventh_total = 0;
    seventh_edge = 0;
    trial = 0;
    feeding = 1;
    for (int l = 0; l < 4; l++) begin
      automatic int lane = l;
      fork
        slot_feeder(lane);
      join_none
    end
    step(60);

    // The access waits 12 cycles for a slot and then takes the next one. The
    // offsets of the frames from the request's reg_clk edge span that take
    // with a cycle to spare on either side.
    for (int n = 0; n < 96; n++) begin
      entry = 24 + pick(0, 7);
      finished = 0;
      fork
        begin
          reg_access(0, 10'(entry), '0, value, done);
          finished = 1;
        end
      join_none
      @(access_started);
      @(posedge reg_clk);
      request_edge = edge_count;
      step(1);
      trial = n;
      offset = 12 + n % 6;
      seventh_edge = request_edge + offset;
      wait (finished);
      seventh_edge = 0;
      if (!done)
        fail($sformatf("read of ROUTE[%0d] beside seven-word frames never acknowledged", entry));
      else if (value !== model.board.route_read(entry))
        fail($sformatf("ROUTE[%0d] read %08h beside seven-word frames, expected %08h",
                       entry, value, model.board.route_read(entry)));
      step(pick(10, 30));
    end

    feeding = 0;
    while (feeders > 0)
      step(1);
    wait_quiet(4000);
    model.board.retire_dropped();
    line = "";
    foreach (held_by_offset[d])
      line = {line, $sformatf(" %0d:%0d", d, held_by_offset[d])};
    $display("taken slots: %0d of %0d seven-word frames held, by offset%s", seventh_held, seventh_total, line);
    if (seventh_held == 0)
      fail("no seven-word frame was held for its lookup behind a taken slot");
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  task automatic route_changer(input int first, input int count);
    while (traffic_on) begin
      int index;
      int draw;
      step(pick(150, 500));
      if (!traffic_on)
        break;
      index = first + pick(0, count - 1);
      draw = pick(0, 9);
      if (draw == 0)
        set_route(index, entry_mask[index], 0);
      else if (draw == 1)
        new_route(index, random32() | 8'h01);
      else
        set_route(index, random32() | (8'h01 << pick(0, 7)), 1);
    end
  endtask

  task automatic ready_changer();
    while (traffic_on) begin
      for (int o = 0; o < 8; o++)
        ready_percent[o] = (o == 7) ? 100 : pick(30, 100);
      step(400);
    end
  endtask

  task automatic random_lane(input int lane, input int frames);
    int gap_percent;
    generators++;
    gap_percent = pick(0, 30);
    for (int n = 0; n < frames; n++) begin
      int draw;
      int length;
      while (stimulus.size(lane) > 64)
        step(4);
      draw = pick(0, 99);
      length = frame_length(n);
      if (draw < 3) begin
        queue_word(lane, random32(), 1'b0, random32() % 2, pick(0, 3));
      end else if (draw < 8) begin
        queue_frame(lane, destination(32 + pick(0, 7)), pick(1, 6), gap_percent, pick(0, 10));
      end else if (draw < 12) begin
        queue_frame(lane, {18'(random32()), 6'(40 + pick(0, 7))}, length, gap_percent, pick(0, 10));
      end else begin
        queue_frame(lane, destination(32 + pick(0, 7)), length, gap_percent, pick(0, 20));
      end
    end
    generators--;
  endtask

  task automatic run_random();
    int paced_first;

    setup_pool(32, 8);
    paced_first = pick(0, 6);
    for (int o = paced_first; o < paced_first + 2; o++)
      reg_write(PACE_BASE + o, {1'b1, 9'h0, 6'(pick(0, 8)), 16'(pick(16'h0800, 16'h1400))});
    set_ready(READY_RANDOM, 80);
    traffic_on = 1;
    fork
      route_changer(32, 8);
      ready_changer();
    join_none
    for (int l = 0; l < 4; l++) begin
      automatic int lane = l;
      fork
        random_lane(lane, 32);
      join_none
    end
    step(2);
    while (generators > 0)
      step(64);
    wait_lanes(40000);
    traffic_on = 0;
    set_ready(READY_HIGH);
    wait_quiet(40000);
  endtask

  // ==========================================================================
  // Runs: resets
  // ==========================================================================

  // Accepted values after a reset hit a write
  function automatic bit outcome_allowed(bit pace, logic [31:0] value, logic [31:0] previous, logic [31:0] written,
                                         bit core, bit port, bit request_high, bit request_near);
    logic [31:0] keep;
    logic [31:0] old_value;
    logic [31:0] new_value;
    keep = pace ? PACE_BITS : ROUTE_BITS;
    old_value = previous & keep;
    new_value = written & keep;
    if (core) begin
      // Core reset clears PACE and the route VALID bits
      logic [31:0] old_cleared;
      logic [31:0] new_cleared;
      old_cleared = pace ? 32'h0 : old_value & ~32'h200;
      new_cleared = pace ? 32'h0 : new_value & ~32'h200;
      if (port)
        return value == old_cleared || value == new_cleared;
      if (request_near)
        return value == new_value || value == new_cleared;
      return request_high ? value == new_value : value == new_cleared;
    end
    return value == old_value || value == new_value;
  endfunction

  task automatic reset_sweep(input bit core, input bit port, input int entry);
    logic [31:0] value;
    bit done;
    int span;
    int errors_before;

    // Length of one clean access
    new_route(entry, random32());
    reg_write(entry, route_word(entry_tag[entry], random32(), 1));
    span = int'(ack_fall_edge - req_rise_edge);
    $display("reset sweep (core %0d, port %0d) over %0d cycles of a write", core, port, span);
    read_check(entry);

    for (int offset = 0; offset <= span + 2; offset++) begin
      bit pace;
      logic [9:0] address;
      logic [31:0] previous;
      logic [31:0] written;
      logic [31:0] readback;
      bit near;
      bit read_done;

      errors_before = errors;
      pace = offset % 2 == 1;
      address = pace ? PACE_BASE + 5 : 10'(entry);
      if (pace) begin
        previous = pace_value[5];
        written = {1'(random32()), 9'(random32()), 6'(random32()), 16'(16'h0800 + random32() % 16'h0800)};
      end else begin
        previous = model.board.route_read(entry);
        written = route_word(random32(), random32(), 1);
      end

      fork
        reg_access(1, address, written, value, done);
        begin
          @(access_started);
          repeat (offset)
            @(posedge clk);
          #0.9;
          pulse_resets(core, port, RESET_LENGTH);
          reg_access(0, address, '0, readback, read_done);
        end
      join

      near = !req_at_release && (release_time - req_fall_time < reg_period_ns + 1.0);
      if (core && !port && !done)
        fail($sformatf("write to %03h never acknowledged across a core reset at offset %0d", address, offset));
      if (!read_done)
        fail($sformatf("read of %03h after the reset was not acknowledged", address));
      else if (!outcome_allowed(pace, readback, previous, written, core, port, req_at_release, near))
        fail($sformatf("reset at cycle %0d of a write to %03h: read %08h, old %08h, new %08h (core %0d, port %0d, reg_req at release %0d)",
                       offset, address, readback, previous, written, core, port, req_at_release));
      if (pace) begin
        pace_value[5] = readback;
        model.board.paced[5] = readback[31];
      end else begin
        model.board.route_set(entry, readback);
      end
      if (core)
        wait_ready();
      if (errors != errors_before)
        $display("reset sweep: errors above came from the reset at cycle %0d of the access", offset);
    end
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    logic [31:0] written;
    bit done;

    setup_pool(32, 8);
    set_ready(READY_RANDOM, 75);
    start_traffic(40, 32, 8, 7, 300, 10);
    step(1500);

    // Core reset in mid-traffic during a PACE write
    written = {1'b1, 9'h0, 6'd3, 16'h0C00};
    fork
      reg_access(1, PACE_BASE + 3, written, value, done);
      begin
        @(access_started);
        step(pick(2, 20));
        #1.1;
        pulse_resets(1, 0, RESET_LENGTH);
      end
    join
    if (!done)
      fail("PACE write across a core reset was not acknowledged");
    read_expect(PACE_BASE + 3, req_at_release ? written & PACE_BITS : 32'h0);
    pace_value[3] = req_at_release ? written & PACE_BITS : 32'h0;
    wait_ready();
    reprogram_pool(32, 8);
    step(1200);

    // Core reset alone, then an access in the first reg_clk cycle after it
    pulse_resets(1, 0, RESET_LENGTH);
    read_expect(32, model.board.route_read(32));
    if (model.board.route_read(32) & 32'h200)
      fail("model kept VALID across a core reset");
    read_expect(PACE_BASE + 3, 32'h0);
    pace_value[3] = 32'h0;
    wait_ready();
    reprogram_pool(32, 8);
    finish_traffic(60000);

    // Core reset swept over a register write
    traffic_on = 0;
    reset_sweep(1, 0, 60);

    // Traffic after the last reset
    reprogram_pool(32, 8);
    start_traffic(10, 32, 8, 7, 200, 10);
    finish_traffic(30000);
  endtask

  // Register-port reset at every core cycle of a route read. The read after
  // the reset must return the entry unchanged.
  task automatic port_reset_read_sweep(input int entry);
    logic [31:0] value;
    logic [31:0] readback;
    bit done;
    bit read_done;
    int span;

    new_route(entry, random32());
    reg_read(entry, value);
    span = int'(ack_fall_edge - req_rise_edge);
    $display("port reset sweep over %0d cycles of a route read", span);

    for (int offset = 0; offset <= span + 2; offset++) begin
      fork
        reg_access(0, 10'(entry), '0, value, done);
        begin
          @(access_started);
          repeat (offset)
            @(posedge clk);
          #0.9;
          pulse_resets(0, 1, RESET_LENGTH);
          reg_access(0, 10'(entry), '0, readback, read_done);
        end
      join
      if (done && value !== model.board.route_read(entry))
        fail($sformatf("ROUTE[%0d] read %08h before a port reset at cycle %0d, expected %08h",
                       entry, value, offset, model.board.route_read(entry)));
      if (!read_done)
        fail($sformatf("read of ROUTE[%0d] after a port reset at cycle %0d was not acknowledged", entry, offset));
      else if (readback !== model.board.route_read(entry))
        fail($sformatf("ROUTE[%0d] read %08h after a port reset at cycle %0d, expected %08h",
                       entry, readback, offset, model.board.route_read(entry)));
    end
  endtask

  // Register-port reset between the request's arrival at the core and the
  // capture of the command. The bench cannot see that cycle, so the reset
  // falls at each core cycle after the reg_clk edge that samples reg_req.
  task automatic port_reset_capture_sweep();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] readback;
    bit done;

    new_route(0, 8'h11);
    new_route(1, 8'h22);
    reg_write(PACE_BASE + 1, {1'b0, 9'h0, 6'd5, 16'h1234});
    for (int offset = 0; offset < 8; offset++) begin
      previous = pace_value[1];
      written = {1'b0, 9'(random32()), 6'(random32()), 16'(random32()) | 16'h0101};
      if ((written & PACE_BITS) == previous)
        written[15:0] = ~written[15:0];

      fork
        reg_access(1, PACE_BASE + 1, written, value, done);
        begin
          @(access_started);
          @(posedge reg_clk);
          repeat (offset)
            @(posedge clk);
          #0.9;
          pulse_resets(0, 1, RESET_LENGTH);
        end
      join

      reg_read(PACE_BASE + 1, readback);
      if (readback !== previous && readback !== (written & PACE_BITS))
        fail($sformatf("PACE[1] read %08h after a port reset %0d core cycles into a write, old %08h, new %08h",
                       readback, offset, previous, written & PACE_BITS));
      else if (done && readback !== (written & PACE_BITS))
        fail($sformatf("PACE[1] read %08h after its write was acknowledged, new %08h", readback, written & PACE_BITS));
      pace_value[1] = readback;
      read_check(0);
      read_check(1);
    end
    for (int i = 0; i < 64; i++)
      if (route_written[i])
        read_check(i);
  endtask

  // Register-port reset under a request that the host holds through the
  // release. A negative offset raises reg_req while reg_rst_n is low. Any
  // other offset raises it first, and the reset falls that many core cycles
  // after the reg_clk edge that samples it. The request starts the access
  // again after the release, so a write can execute twice, each time whole.
  task automatic port_reset_held_request(input bit write, input int offset, output int edges);
    logic [31:0] written;
    logic [31:0] expected;
    int waited;
    bit acked;

    expected = pace_value[1];
    written = {1'b0, 9'(random32()), 6'(random32()), 16'(random32())};
    if ((written & PACE_BITS) == expected)
      written[15:0] = ~written[15:0];
    if (write)
      expected = written & PACE_BITS;

    while (port_busy)
      @(negedge reg_clk);
    port_busy = 1;

    // Request and reset
    @(negedge reg_clk);
    if (offset < 0) begin
      reg_rst_n = 1'b0;
      @(negedge reg_clk);
    end
    reg_we = write;
    reg_addr = PACE_BASE + 1;
    reg_wdata = write ? written : random32();
    reg_req = 1'b1;
    access_write = write;
    if (offset >= 0) begin
      @(posedge reg_clk);
      repeat (offset)
        @(posedge clk);
      #0.9;
      if (reg_ack)
        fail($sformatf("reg_ack rose %0d core cycles after the reg_clk edge that sampled reg_req", offset));
      reg_rst_n = 1'b0;
    end
    #(RESET_LENGTH);
    reg_rst_n = 1'b1;

    // Acknowledge from the sixth edge after the release. The third edge
    // registers the request, so the acknowledge bound counts from there.
    edges = 0;
    acked = 0;
    while (!acked && edges < 3 + ROUTE_ACK_EDGES) begin
      @(posedge reg_clk);
      edges++;
      @(negedge reg_clk);
      acked = reg_ack;
    end
    if (!acked && bound_on)
      fail($sformatf("no reg_ack by reg_clk edge %0d after reg_rst_n rose under a held request (reg_we %b)",
                     edges, write));
    while (!acked && edges < 400) begin
      @(negedge reg_clk);
      edges++;
      acked = reg_ack;
    end
    if (!acked)
      fail($sformatf("reg_req held through a port reset never acknowledged (offset %0d)", offset));
    else if (edges < ACK_EARLIEST)
      fail($sformatf("reg_ack rose at reg_clk edge %0d after reg_rst_n rose under a held request, earliest %0d",
                     edges, ACK_EARLIEST));
    if (acked && !write && reg_rdata !== expected)
      fail($sformatf("PACE[1] read %08h under a request held through a port reset, expected %08h",
                     reg_rdata, expected));

    // Release the handshake
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < 400) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack)
      fail("reg_ack stuck high after a request held through a port reset");
    access_write = 0;
    port_busy = 0;

    // PACE[1] as the host last wrote it
    read_expect(PACE_BASE + 1, expected);
    pace_value[1] = expected;
  endtask

  task automatic held_request_resets();
    bit writes[7] = '{1, 0, 1, 1, 1, 1, 0};
    int offsets[7] = '{-1, -1, 0, 2, 4, 6, 8};
    int edges;
    int first;
    int last;

    first = 1000;
    last = 0;
    for (int n = 0; n < 7; n++) begin
      port_reset_held_request(writes[n], offsets[n], edges);
      first = edges < first ? edges : first;
      last = edges > last ? edges : last;
    end
    $display("port resets under a held request: reg_ack at reg_clk edges %0d to %0d after the release", first, last);

    // No other register took a write
    for (int o = 0; o < 8; o++)
      read_check(PACE_BASE + o);
    for (int i = 0; i < 64; i++)
      if (route_written[i])
        read_check(i);
  endtask

  task automatic run_reset_port();
    logic [31:0] value;
    bit done;

    setup_pool(32, 8);
    set_ready(READY_RANDOM, 75);
    start_traffic(400, 32, 8, 7, 300, 10);
    step(1000);

    // Register-port reset alone in mid-traffic during a read
    fork
      reg_access(0, RUNT_BASE, '0, value, done);
      begin
        @(access_started);
        step(pick(1, 30));
        #1.3;
        pulse_resets(0, 1, RESET_LENGTH);
        read_check(32);
      end
    join
    read_check(33);

    // Register-port reset alone with no access, then an access at once
    step(300);
    pulse_resets(0, 1, RESET_LENGTH);
    read_check(34);

    // Register-port reset swept over the capture of a PACE write
    port_reset_capture_sweep();

    // Register-port reset under a request held through the release
    held_request_resets();

    // Register-port reset swept over a write and over a route read, traffic running
    reset_sweep(0, 1, 60);
    port_reset_read_sweep(61);

    stop_traffic(80000);
    if (model.board.frames_lost != 0)
      fail($sformatf("%0d deliveries lost with only the register port reset", model.board.frames_lost));
  endtask

  task automatic run_reset_both();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    bit done;

    setup_pool(32, 8);
    set_ready(READY_RANDOM, 75);
    reg_write(PACE_BASE + 1, {1'b1, 9'h0, 6'd2, 16'h0800});
    start_traffic(40, 32, 8, 7, 300, 10);
    step(1500);

    // Both resets in mid-traffic during a route write
    new_route(61, 8'h0F);
    previous = model.board.route_read(61);
    written = route_word(random32(), 8'hF0, 1);
    fork
      reg_access(1, 61, written, value, done);
      begin
        @(access_started);
        step(pick(1, 30));
        #1.7;
        pulse_resets(1, 1, RESET_LENGTH);
        read_expect(32, model.board.route_read(32));
      end
    join
    reg_read(61, value);
    if (!outcome_allowed(0, value, previous, written, 1, 1, 0, 0))
      fail($sformatf("ROUTE[61] read %08h after both resets, old %08h, new %08h", value, previous, written));
    model.board.route_set(61, value);
    read_expect(PACE_BASE + 1, 32'h0);
    pace_value[1] = 32'h0;
    wait_ready();
    reprogram_pool(32, 8);
    finish_traffic(60000);

    // Both resets swept over a register write
    reset_sweep(1, 1, 60);

    reprogram_pool(32, 8);
    start_traffic(10, 32, 8, 7, 200, 10);
    finish_traffic(30000);
  endtask

  // ==========================================================================
  // Run: stale_link
  // ==========================================================================

  bit keep_readers_busy;
  int busy_lane;

  // Long frames from two other lanes to outputs 2w and 2w + 1, so that the
  // readers of writer w hold a phase each and read a link entry in every cell
  task automatic busy_readers();
    while (keep_readers_busy) begin
      for (int k = 0; k < 2; k++) begin
        int lane;
        lane = (busy_lane + 1 + k) % 4;
        if (stimulus.size(lane) < 400)
          queue_frame(lane, destination(24 + 2 * busy_lane + k), 300);
      end
      step(16);
    end
  endtask

  task automatic run_stale_link();
    int second_length[3] = '{7, 17, 33};

    set_ready(READY_HIGH);
    program_families();
    model.board.check_lane_order = 1;

    // Four lanes ending 17-word frames in one cycle
    for (int family = 0; family < 4; family++)
      for (int a = 0; a < 16; a++) begin
        if (family == 1)
          continue;
        wait_quiet(2000);
        align(a);
        for (int l = 0; l < 4; l++)
          queue_frame(l, destination(family_entry(family, l)), 17);
      end

    // A 17-word frame followed at once by another on lane 0
    for (int variant = 0; variant < 3; variant++)
      for (int a = 0; a < 16; a++) begin
        int first_entry;
        int second_entry;
        wait_quiet(2000);
        align(a);
        case (variant)
          0: begin first_entry = 26; second_entry = 26; end
          1: begin first_entry = 24; second_entry = 25; end
          default: begin first_entry = family_entry(3, 0); second_entry = family_entry(3, 1); end
        endcase
        queue_frame(0, destination(first_entry), 17);
        queue_frame(0, destination(second_entry), second_length[variant]);
      end

    // The same pair on each lane w with readers 2w and 2w + 1 busy. The
    // seven-word frame goes to an idle output, so the model holds it to the
    // first-word bound.
    for (int lane = 0; lane < 4; lane++) begin
      wait_quiet(8000);
      busy_lane = lane;
      keep_readers_busy = 1;
      fork
        busy_readers();
      join_none
      step(200);
      for (int a = 0; a < 16; a++) begin
        int port;
        int count;
        align(a);
        port = (2 * lane + 4 + a % 2) % 8;
        count = tx_sof_total[port];
        queue_frame(lane, destination(24 + (2 * lane + 2 + a % 2) % 8), 17);
        queue_frame(lane, destination(24 + port), 7);
        for (int waited = 0; waited < 400 && tx_sof_total[port] == count; waited++)
          step(1);
        if (tx_sof_total[port] == count)
          fail($sformatf("seven-word frame of lane %0d to output %0d never left", lane, port));
        step(20);
      end
      keep_readers_busy = 0;
    end
    wait_quiet(8000);
  endtask

  // ==========================================================================
  // Run: tx_stall
  // ==========================================================================

  task automatic run_tx_stall();
    int phase;

    program_families();

    // tx_ready low inside a cell on every output
    set_ready(READY_CELL);
    for (int o = 0; o < 8; o++) begin
      drop_at[o] = o;
      drop_length[o] = 1 + o % 4;
      drop_left[o] = 0;
    end
    for (int n = 0; n < 10; n++)
      for (int l = 0; l < 4; l++)
        queue_frame(l, destination(family_entry(n % 2 == 0 ? 1 : 3, l)), pick(16, 200));
    wait_quiet(30000);

    // One cell per 20 cycles, tx_ready low one cycle in 16
    set_ready(READY_HIGH);
    new_route(40, 8'h03);
    phase = pick(0, 15);
    ready_phase[0] = phase;
    ready_mode[0] = READY_PERIODIC;
    for (int n = 0; n < 10; n++)
      queue_frame(0, destination(40), 256, 0, 4, 4);
    while (rx_end_total[0] == 0)
      step(1);
    step(300);
    watch_ready[0] = 1;
    while (stimulus.words[0].size() > 0)
      step(1);
    watch_ready[0] = 0;
    wait_quiet(8000);
  endtask

  // ==========================================================================
  // Run: full_queue
  // ==========================================================================

  task automatic run_full_queue();
    int lengths[4] = '{7, 17, 100, 7};
    int senders[4] = '{1, 2, 3, 1};
    int filler_words = 40;

    set_ready(READY_HIGH);

    // Lane 0 fills the queue, because a block may keep the last entries for
    // lower lanes. The filling frames are longer than the transmit buffer, so
    // that a stalled output cannot pull further frames out of its queue.
    // Each one follows the last after a gap, so that the owed state is set up
    // before the lane is offered its next word.
    for (int round = 0; round < 4; round++) begin
      int full;
      int idle;
      int filler;
      int sender;
      int frames;
      int ends;
      int starts;
      longint latency;

      full = 2 * round;
      idle = (full + 5) % 8;
      filler = 0;
      sender = senders[round];
      new_route(30, 8'h01 << full);
      new_route(31, (8'h01 << full) | (8'h01 << idle));

      ready_mode[full] = READY_LOW;
      frames = 0;
      while (rx_stall[filler] < 64) begin
        if (stimulus.size(filler) == 0) begin
          queue_frame(filler, destination(30), filler_words, 0, 24);
          frames++;
          if (frames > 80) begin
            fail($sformatf("output %0d queue never filled", full));
            break;
          end
        end
        step(1);
      end
      $display("output %0d queue full after %0d frames from lane %0d", full, frames, filler);
      if (stimulus.size(filler) != filler_words)
        fail($sformatf("lane %0d took %0d words of a frame while it owed the full output %0d",
                       filler, filler_words - stimulus.size(filler), full));

      ends = rx_end_total[sender];
      starts = tx_sof_total[idle];
      queue_frame(sender, destination(31), lengths[round]);
      while (rx_end_total[sender] == ends)
        step(1);
      for (int waited = 0; waited < 200 && tx_sof_total[idle] == starts; waited++)
        step(1);
      latency = tx_sof_edge[idle] - rx_end_edge[sender];
      if (tx_sof_total[idle] == starts)
        fail($sformatf("frame to outputs %0d and %0d never reached output %0d", full, idle, idle));
      else if (latency > LATENCY_MAX)
        fail($sformatf("output %0d first word %0d cycles after the last word in, output %0d queue full, limit %0d",
                       idle, latency, full, LATENCY_MAX));
      else
        $display("output %0d first word after %0d cycles with output %0d full", idle, latency, full);

      // The sender owes the full output, so its next frame must wait
      new_route(32, 8'h01 << idle);
      queue_frame(sender, destination(32), 7);
      ends = rx_word_total[sender];
      step(100);
      if (rx_word_total[sender] != ends)
        fail($sformatf("lane %0d took %0d words while it still owed the full output %0d",
                       sender, rx_word_total[sender] - ends, full));
      ready_mode[full] = READY_HIGH;
      wait_quiet(8000);
    end

    shut_out();
  endtask

  // Lane 0 oversubscribes output 6, whose queue it keeps full. Lane 1's frame
  // to output 6 must still get in, and its frames behind it to output 3 too.
  task automatic shut_out();
    int shared_before;
    int own_before;
    int shared;
    int own;
    int ends;
    longint start;

    new_route(33, 8'h40);
    new_route(34, 8'h08);
    set_ready(READY_HIGH);
    start_streams(4'h1, destination(33), 7);
    step(500);

    shared_before = model.board.lane_delivered[1][6];
    own_before = model.board.lane_delivered[1][3];
    ends = rx_end_total[1];
    queue_frame(1, destination(33), 20);
    for (int n = 0; n < 8; n++)
      queue_frame(1, destination(34), 20);
    start = edge_count;
    shared = 0;
    own = 0;
    while (edge_count - start < 5000 && (shared < 1 || own < 8)) begin
      step(1);
      shared = model.board.lane_delivered[1][6] - shared_before;
      own = model.board.lane_delivered[1][3] - own_before;
    end
    if (shared < 1 || own < 8)
      fail($sformatf("lane 1 delivered %0d of its 9 frames in 5000 cycles (%0d of 8 at output 3) beside lane 0's stream to output 6, and completed %0d",
                     shared + own, own, rx_end_total[1] - ends));
    else
      $display("lane 1 delivered its 9 frames in %0d cycles beside lane 0's stream to output 6", edge_count - start);

    stop_streams();
    wait_quiet(8000);
  endtask

  // ==========================================================================
  // Route accesses behind busy lanes
  // ==========================================================================

  // PACE writes leave the output unpaced
  task automatic side_accesses(input int port);
    reg_write(PACE_BASE + port, {1'b0, 9'(random32()), 6'(random32()), 16'(random32())});
    read_check(PACE_BASE + port);
    read_check(RUNT_BASE + pick(0, 15));
  endtask

  // An access that never finished is taken into the model from a read
  task automatic resync_route(input int index);
    logic [31:0] value;
    reg_read(index, value);
    model.board.route_set(index, value);
  endtask

  // Short frames start at a given slot phase, and the access comes 300
  // cycles later
  task automatic start_busy(input logic [3:0] lanes, input int length, input int phase);
    longint start;
    wait_quiet(4000);
    model.board.retire_dropped();
    align(phase);
    start = edge_count;
    start_streams(lanes, destination(40), length);
    step(150);
    side_accesses(phase % 8);
    while (edge_count < start + 300)
      step(1);
  endtask

  task automatic route_write_behind(input logic [3:0] lanes, input int length, input int phase);
    logic [31:0] value;
    logic [31:0] written;
    bit done;

    start_busy(lanes, length, phase);
    written = route_word(entry_tag[12], (8'h01 << (phase % 8)) | (8'h80 >> (length + phase % 3)), 1);
    entry_mask[12] = written[7:0];
    reg_access(1, 12, written, value, done);
    read_check(RUNT_BASE);
    stop_streams();
    if (!done) begin
      fail($sformatf("write of ROUTE[12] behind %0d-word frames on lanes %b from slot phase %0d never acknowledged",
                     length, lanes, phase));
      wait_quiet(4000);
      resync_route(12);
    end
    queue_frame(phase % 4, destination(12), pick(7, 20));
  endtask

  task automatic route_read_behind(input int length, input int phase);
    logic [31:0] value;
    bit done;

    start_busy(4'hF, length, phase);
    reg_access(0, 12, '0, value, done);
    read_check(RUNT_BASE + pick(0, 15));
    stop_streams();
    if (!done)
      fail($sformatf("read of ROUTE[12] behind %0d-word frames on four lanes from slot phase %0d never acknowledged",
                     length, phase));
    else if (value !== model.board.route_read(12))
      fail($sformatf("ROUTE[12] read %08h behind %0d-word frames, expected %08h",
                     value, length, model.board.route_read(12)));
  endtask

  // Lookups come every fourth cycle, so fewer phases cover the longer frames
  // and the busier lanes
  task automatic route_access_behind();
    entry_tag[12] = random32();
    set_route(12, 8'hFF, 1);
    for (int phase = 0; phase < 16; phase++)
      route_write_behind(4'h1, 2, phase);
    for (int phase = 0; phase < 8; phase++)
      route_write_behind(4'h1, 4, phase);
    for (int phase = 0; phase < 4; phase++)
      route_write_behind(4'h3, 2, phase);
    for (int length = 2; length <= 4; length++)
      for (int phase = length; phase < 16; phase += 8)
        route_read_behind(length, phase);
    wait_quiet(8000);
  endtask

  // Lanes 1 to 3 fill the buffer towards stopped outputs. Lane 0 then takes
  // its two stock cells with a 33-word frame to the idle output 0 and waits
  // for a third, with the first word of the next frame behind it.
  task automatic route_write_full();
    logic [31:0] free;
    logic [31:0] value;
    bit done;
    int stalled;

    for (int l = 0; l < 4; l++)
      new_route(13 + l, 8'h01 << l);
    set_ready(READY_LOW);
    ready_mode[0] = READY_HIGH;
    for (int n = 0; n < 4; n++)
      for (int l = 1; l < 4; l++)
        queue_frame(l, destination(13 + l), 535);
    stalled = 0;
    for (int waited = 0; waited < 20000 && stalled < 200; waited++) begin
      step(1);
      if (rx_ready[3:1] == 3'b000 && rx_valid[3:1] == 3'b111)
        stalled++;
      else
        stalled = 0;
    end
    if (stalled < 200)
      fail("lanes 1 to 3 never stalled on a full buffer");
    reg_read(FREE_COUNT, free);
    if (free[8:0] !== 9'd0)
      fail($sformatf("FREE_COUNT = %0d with lanes 1 to 3 stalled on a full buffer", free[8:0]));

    // The 33-word frame's last word waits for a cell, so the first-word
    // bound of an idle output does not apply to it
    model.board.latency_limit = 0;
    queue_frame(0, destination(13), 33);
    queue_frame(0, destination(13), 10);
    for (int waited = 0; waited < 2000 && rx_stall[0] < 64; waited++)
      step(1);
    if (rx_stall[0] < 64)
      fail("lane 0 never waited for a cell");
    $display("buffer full, lane 0 waits for a cell with %0d words to send", stimulus.size(0));

    side_accesses(5);
    entry_tag[50] = random32();
    entry_mask[50] = 8'h21;
    reg_access(1, 50, route_word(entry_tag[50], 8'h21, 1), value, done);
    side_accesses(6);
    if (!done)
      fail("write of ROUTE[50] with lane 0 waiting for a cell never acknowledged");

    set_ready(READY_HIGH);
    wait_quiet(40000);
    model.board.latency_limit = LATENCY_MAX;
    if (!done)
      resync_route(50);
    queue_frame(0, destination(50), 40);
    wait_quiet(4000);
  endtask

  // ==========================================================================
  // Run: drops
  // ==========================================================================

  task automatic run_drops();
    set_ready(READY_HIGH);
    new_route(40, 8'h5A);
    entry_tag[41] = random32();
    set_route(41, 8'h0F, 0);
    entry_tag[42] = random32();
    set_route(42, 8'h00, 1);
    new_route(43, 8'h3C);
    new_route(44, 8'hFF);

    // Runts, no route, empty mask, over-length, strays
    for (int l = 0; l < 4; l++) begin
      for (int length = 1; length <= 6; length++) begin
        queue_frame(l, destination(40), length, 0, pick(0, 3));
        queue_frame(l, destination(41), length, 0, pick(0, 3));
      end
      queue_frame(l, destination(41), pick(7, 40));
      queue_frame(l, destination(42), pick(7, 40));
      queue_frame(l, {entry_tag[43] ^ 18'h00100, 6'd43}, pick(7, 40));
      queue_frame(l, destination(40), 7);
      for (int n = 0; n <= l; n++)
        queue_word(l, random32(), 1'b0, n % 2 == 1, pick(0, 3));
      queue_frame(l, destination(44), 535);
      queue_frame(l, destination(44), 536 + 100 * l);
      queue_frame(l, destination(41), 600);
      queue_frame(l, destination(40), 20);
    end
    // sof inside an open frame is an ordinary data word
    stimulus.words[2][stimulus.words[2].size() - 5][33] = 1'b1;
    wait_quiet(20000);
    final_checks();

    // More dropped frames than cells, at line rate
    step(20);
    for (int l = 0; l < 4; l++)
      for (int n = 0; n < 80; n++)
        queue_frame(l, destination(40), pick(1, 6));
    step(3);
    for (int l = 0; l < 4; l++)
      watch_ready[l] = 1;
    wait_lanes(4000);
    for (int l = 0; l < 4; l++)
      watch_ready[l] = 0;

    // Route accesses behind back-to-back runts
    route_access_behind();

    // Normal traffic must still pass
    for (int n = 0; n < 6; n++)
      for (int l = 0; l < 4; l++)
        queue_frame(l, destination(n % 2 == 0 ? 40 : 44), pick(7, 300));
    wait_quiet(20000);
  endtask

  // ==========================================================================
  // Run: buffer_full
  // ==========================================================================

  task automatic run_buffer_full();
    logic [31:0] free;
    int stalled;

    for (int l = 0; l < 4; l++)
      new_route(8 + l, (8'h03 << (2 * l)) | (8'h10 >> l));
    set_ready(READY_LOW);
    for (int n = 0; n < 8; n++)
      for (int l = 0; l < 4; l++)
        queue_frame(l, destination(8 + l), n % 3 == 2 ? pick(17, 300) : 535);

    stalled = 0;
    for (int waited = 0; waited < 20000 && stalled < 200; waited++) begin
      step(1);
      if (rx_ready == 4'h0 && rx_valid == 4'hF)
        stalled++;
      else
        stalled = 0;
    end
    if (stalled < 200)
      fail("the cell buffer never filled");
    reg_read(FREE_COUNT, free);
    $display("all receive lanes stalled, FREE_COUNT = %0d", free);
    if (free !== 32'h0)
      fail($sformatf("FREE_COUNT = %0d with every lane stalled on a full buffer", free));

    set_ready(READY_RANDOM, 70);
    wait_lanes(40000);
    set_ready(READY_HIGH);
    wait_quiet(40000);

    route_write_full();
    kept_routes();
  endtask

  // ==========================================================================
  // Routes kept for a waiting first word
  // ==========================================================================

  // Lanes fill the buffer with frames to stopped outputs, and a last frame of
  // lane 0 takes exactly the cells left, so every stock stays full
  task automatic fill_buffer();
    logic [31:0] free;
    int cells;

    for (int l = 0; l < 4; l++) begin
      queue_frame(l, destination(22 + l), 535);
      queue_frame(l, destination(22 + l), 384);
    end
    wait_lanes(4000);
    step(200);
    for (int attempt = 0; attempt < 4; attempt++) begin
      reg_read(FREE_COUNT, free);
      if (free[8:0] == 0)
        break;
      cells = (free[8:0] > 33) ? 33 : free[8:0];
      queue_frame(0, destination(22), 16 * cells);
      wait_lanes(1000);
      step(100);
    end
    reg_read(FREE_COUNT, free);
    if (free[8:0] !== 9'd0)
      fail($sformatf("FREE_COUNT = %0d after filling the buffer towards stopped outputs", free[8:0]));
  endtask

  // Each lane's 33-word frame needs a third cell for its last word, which
  // waits with the next frame's first word behind it. The next frames' masks
  // are complements in the two rounds, so every bit of a kept mask is set
  // once and clear once, and each frame goes to four outputs.
  task automatic kept_routes();
    logic [7:0] masks[4] = '{8'h5A, 8'h3C, 8'h69, 8'hC3};
    int lengths[4];
    int stalled;
    int waiting;

    for (int l = 0; l < 4; l++)
      new_route(22 + l, 8'h01 << (2 * l));
    for (int round = 0; round < 2; round++) begin
      wait_quiet(8000);
      set_ready(READY_LOW);
      for (int l = 0; l < 4; l++)
        new_route(17 + l, round == 0 ? masks[l] : ~masks[l]);
      fill_buffer();

      for (int l = 0; l < 4; l++) begin
        lengths[l] = pick(7, 16);
        queue_frame(l, destination(22 + l), 33);
        queue_frame(l, destination(17 + l), lengths[l]);
      end
      stalled = 0;
      for (int waited = 0; waited < 2000 && stalled < 100; waited++) begin
        step(1);
        if (rx_valid == 4'hF && rx_ready == 4'h0)
          stalled++;
        else
          stalled = 0;
      end
      waiting = 0;
      for (int l = 0; l < 4; l++)
        if (stalled >= 100 && stimulus.size(l) == lengths[l] - 1)
          waiting++;
        else
          fail($sformatf("lane %0d took %0d words of the frame behind its 33-word frame, all lanes stalled %0d cycles, expected 1",
                         l, lengths[l] - stimulus.size(l), stalled));
      $display("kept routes, round %0d: %0d lanes wait for a cell with the next first word behind the last", round, waiting);

      set_ready(READY_HIGH);
    end
    wait_quiet(20000);
  endtask

  // ==========================================================================
  // Run: registers_pacing
  // ==========================================================================

  // Cell starts of a paced output against its token bucket
  task automatic check_pacer(input int port, input bit need_rate);
    longint starts[$];
    real rate;
    real depth;
    int count;
    foreach (cell_start[port][i])
      if (cell_start[port][i] > pace_since[port])
        starts.push_back(cell_start[port][i]);
    count = starts.size();
    rate = real'(pace_value[port][15:0]) / 65536.0;
    depth = (pace_value[port][21:16] == 0) ? 1.0 : real'(pace_value[port][21:16]);
    if (count < 4) begin
      fail($sformatf("output %0d: only %0d paced cells seen", port, count));
      return;
    end
    for (int j = 1; j < count; j++)
      for (int i = 0; i < j; i++) begin
        real bound;
        bound = depth + rate * real'(starts[j] - starts[i] + 1);
        if (real'(j - i + 1) > bound + 0.001) begin
          fail($sformatf("output %0d: %0d cells started in cycles %0d to %0d, the bucket allows %0.2f",
                         port, j - i + 1, starts[i], starts[j], bound));
          return;
        end
      end
    if (need_rate) begin
      real span;
      span = real'(starts[count - 1] - starts[0]);
      if (real'(count - 1) < rate * span - 1.0)
        fail($sformatf("output %0d: %0d cells in %0.0f cycles, the rate asks for %0.1f",
                       port, count - 1, span, rate * span));
      $display("output %0d paced: %0d cells over %0.0f cycles, %0.2f cycles per cell at a set %0.2f",
               port, count, span, span / real'(count - 1), 1.0 / rate);
    end
  endtask

  task automatic check_pacers(input logic [7:0] bound, input logic [7:0] rate);
    for (int o = 0; o < 8; o++)
      if (bound[o])
        check_pacer(o, rate[o]);
  endtask

  task automatic run_registers_pacing();
    int entries[$];
    int unmapped[$];
    logic [31:0] value;
    int burst;

    set_ready(READY_HIGH);

    // Route entries and PACE read back without reserved bits
    entries = '{0, 63};
    for (int n = 0; n < 14; n++)
      entries.push_back(pick(1, 62));
    foreach (entries[i]) begin
      entry_tag[entries[i]] = random32();
      reg_write(entries[i], random32());
      read_check(entries[i]);
    end
    for (int o = 0; o < 8; o++) begin
      reg_write(PACE_BASE + o, random32());
      read_check(PACE_BASE + o);
    end
    for (int o = 0; o < 8; o++)
      reg_write(PACE_BASE + o, 32'h0);

    // Read-only, reserved and unmapped addresses
    check_free();
    reg_write(FREE_COUNT, 32'h0000_01FF);
    check_free();
    reg_write(RESERVE, 32'hFFFF_FFFF);
    read_expect(RESERVE, 32'h0);
    reg_write(RUNT_BASE, 32'h0000_1234);
    reg_write(RUNT_BASE + 15, 32'h0000_0077);
    check_counters();
    unmapped = '{10'h04A, 10'h04F, 10'h060, 10'h07F, 10'h080, 10'h100, 10'h140, 10'h148, 10'h200, 10'h3FF};
    for (int n = 0; n < 4; n++)
      unmapped.push_back(pick(10'h060, 10'h3FF));
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], random32());
      read_expect(unmapped[i], 32'h0);
    end
    read_check(0);
    read_check(63);
    read_check(PACE_BASE);
    read_check(PACE_BASE + 7);
    check_free();

    // Route writes racing lookups of the same entry
    entry_tag[5] = random32();
    set_route(5, 8'h0F, 1);
    traffic_on = 1;
    for (int l = 0; l < 4; l++) begin
      automatic int lane = l;
      fork
        begin
          generators++;
          while (traffic_on) begin
            while (stimulus.size(lane) > 32)
              step(2);
            queue_frame(lane, {entry_tag[5], 6'd5}, 7, 0, pick(0, 3));
          end
          generators--;
        end
      join_none
    end
    for (int n = 0; n < 16; n++) begin
      logic [17:0] tag;
      tag = entry_tag[5];
      case (n % 4)
        0: reg_write(5, route_word(tag, 8'hF0, 1));
        1: reg_write(5, route_word(tag, 8'h0F, 0));
        2: reg_write(5, route_word(tag, 8'hF0, 1));
        default: reg_write(5, route_word(tag ^ 18'h00400, 8'h0F, 1));
      endcase
      step(pick(0, 40));
      if (n % 4 == 3)
        reg_write(5, route_word(tag, 8'h0F, 1));
    end
    traffic_on = 0;
    while (generators > 0)
      step(4);
    wait_quiet(10000);
    final_checks();

    // Token-bucket pacers against their rates
    new_route(50, 8'h04);
    new_route(51, 8'h08);
    new_route(52, 8'h50);
    new_route(53, 8'h80);
    reg_write(PACE_BASE + 2, {1'b1, 9'h0, 6'd4, 16'h0A00});
    reg_write(PACE_BASE + 3, {1'b1, 9'h0, 6'd8, 16'h0400});
    reg_write(PACE_BASE + 4, {1'b0, 9'h0, 6'd0, 16'h0001});
    reg_write(PACE_BASE + 6, {1'b1, 9'h0, 6'd0, 16'h1000});
    reg_write(PACE_BASE + 7, {1'b1, 9'h0, 6'd2, 16'h0555});
    for (int o = 0; o < 8; o++) begin
      cell_start[o].delete();
      track_cells[o] = 1;
    end
    for (int n = 0; n < 3; n++) begin
      queue_frame(0, destination(50), 256);
      queue_frame(1, destination(51), 256);
    end
    for (int n = 0; n < 6; n++)
      queue_frame(2, destination(52), 512);
    queue_frame(3, destination(53), 512);
    queue_frame(3, destination(53), 256);
    step(2000);

    // A PACE write refills the bucket to DEPTH
    reg_write(PACE_BASE + 3, {1'b1, 9'h0, 6'd8, 16'h0400});
    step(8 * 16 + 32);
    burst = 0;
    foreach (cell_start[3][i])
      if (cell_start[3][i] >= req_rise_edge)
        burst++;
    if (burst < 8)
      fail($sformatf("output 3: %0d cells within %0d cycles of a PACE write with DEPTH 8", burst, 8 * 16 + 32));

    wait_quiet(20000);
    check_pacers(8'hCC, 8'hC4);

    // Second set on the other outputs, so that every pacer is enabled once
    for (int o = 0; o < 8; o++)
      reg_write(PACE_BASE + o, 32'h0);
    new_route(54, 8'h01);
    new_route(55, 8'h02);
    new_route(56, 8'h50);
    new_route(57, 8'h20);
    reg_write(PACE_BASE + 0, {1'b1, 9'h0, 6'd3, 16'h0800});
    reg_write(PACE_BASE + 1, {1'b1, 9'h0, 6'd6, 16'h0300});
    reg_write(PACE_BASE + 4, {1'b1, 9'h0, 6'd2, 16'h0600});
    reg_write(PACE_BASE + 5, {1'b1, 9'h0, 6'd2, 16'h0555});
    reg_write(PACE_BASE + 6, {1'b1, 9'h0, 6'd4, 16'h0400});
    for (int o = 0; o < 8; o++)
      cell_start[o].delete();
    for (int n = 0; n < 2; n++) begin
      queue_frame(0, destination(54), 256);
      queue_frame(2, destination(56), 256);
      queue_frame(3, destination(57), 256);
    end
    queue_frame(1, destination(55), 256);
    wait_quiet(20000);
    check_pacers(8'h73, 8'h71);
    for (int o = 0; o < 8; o++)
      track_cells[o] = 0;
  endtask

  // ==========================================================================
  // Clocks, reset, run selection
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.3;
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns))
      reg_period_ns = 40.0;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 20) ^ 64'(seed);
    for (int n = 0; n < 8; n++)
      void'(random32());
    stimulus = new(random_state ^ 64'h5851_F42D_4C95_7F2D);
    reg_offset_ns = 1.234 + 2.5 * (seed % 16);
    watchdog_cycles = 400000;

    clk = 1'b0;
    reg_clk = 1'b0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    rx_valid = '0;
    rx_data = '0;
    rx_sof = '0;
    rx_eof = '0;
    tx_ready = '0;
    xbus_in = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    edge_count = 0;
    generators = 0;
    streams = 0;
    traffic_on = 0;
    keep_port_busy = 0;
    keep_readers_busy = 0;
    busy_lane = 0;
    port_busy = 0;
    reg_armed = 0;
    port_reset_edges = 0;
    port_release_edges = 0;
    core_reset_edges = 0;
    ack_before = 0;
    req_before = 0;
    access_write = 0;
    ack_timed = 0;
    ack_edges = 0;
    ack_edges_max = 0;
    ack_timed_total = 0;
    core_release_edges = 0;
    // The acknowledge bound holds at the nominal clocks only
    bound_on = period_ns > 7.227 && period_ns < 7.373 && reg_period_ns > 39.6 && reg_period_ns < 40.4;
    for (int l = 0; l < 4; l++) begin
      presenting[l] = 0;
      gap_loaded[l] = 0;
      gap_left[l] = 0;
      rx_end_edge[l] = 0;
      rx_end_total[l] = 0;
      rx_word_total[l] = 0;
      rx_stall[l] = 0;
      watch_ready[l] = 0;
    end
    for (int o = 0; o < 8; o++) begin
      ready_mode[o] = READY_HIGH;
      ready_percent[o] = 100;
      ready_phase[o] = 0;
      drop_at[o] = 0;
      drop_length[o] = 1;
      drop_left[o] = 0;
      tx_word_index[o] = 0;
      tx_sof_edge[o] = 0;
      tx_eof_edge[o] = 0;
      tx_sof_total[o] = 0;
      track_cells[o] = 0;
      pace_value[o] = '0;
      pace_since[o] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      route_written[i] = 0;
      entry_tag[i] = '0;
      entry_mask[i] = '0;
    end
    xbus_seen[0] = '0;
    xbus_seen[1] = '0;

    $display("run %s seed %0d, clk %0.3f ns, reg_clk %0.3f ns", test_name, seed, period_ns, reg_period_ns);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(reg_offset_ns);
        forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
      end
      begin
        #(real'(watchdog_cycles) * period_ns);
        $display("ERROR watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Both resets at their minimum length from the power-up state
    #0.5;
    pulse_resets(1, 1, RESET_LENGTH);
    wait_ready();

    case (test_name)
      "workload":         run_workload();
      "latency":          run_latency();
      "random":           run_random();
      "reset_core":       run_reset_core();
      "reset_port":       run_reset_port();
      "reset_both":       run_reset_both();
      "stale_link":       run_stale_link();
      "tx_stall":         run_tx_stall();
      "full_queue":       run_full_queue();
      "drops":            run_drops();
      "buffer_full":      run_buffer_full();
      "registers_pacing": run_registers_pacing();
      default:            fail($sformatf("unknown run %s", test_name));
    endcase
    final_checks();

    $display("run %s: %0d cycles, %0d deliveries checked, %0d lost to core resets, %0d frames raced a route write",
             test_name, edge_count, model.board.delivered, model.board.frames_lost, model.board.raced);
    $display("run %s: %0d register accesses timed, slowest reg_ack at reg_clk edge %0d after reg_req, limit %0d",
             test_name, ack_timed_total, ack_edges_max, ROUTE_ACK_EDGES);
    $display("run %s: %0d bench and %0d model errors", test_name, errors, model.board.errors);
    if (errors == 0 && model.board.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
