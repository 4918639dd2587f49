// ============================================================================
// reg_port.v
// Register port, clock crossing and register file
// ============================================================================

module reg_port (
    // Core side
    input             clk,
    input             rst_n,
    input             scan_en,

    // Register clock side, reset already synchronised
    input             reg_clk,
    input             reg_rst_n,
    input             core_rst_n_at_port,
    input             reg_req,
    input             reg_we,
    input      [9:0]  reg_addr,
    input      [31:0] reg_wdata,
    output reg        reg_ack,
    output reg [31:0] reg_rdata,

    // Route table access
    output            route_request,
    output            route_write,
    output     [5:0]  route_index,
    output     [31:0] route_wdata,
    input             route_grant,
    input             route_rdata_valid,
    input      [31:0] route_rdata,

    // Status
    input      [8:0]  free_count,
    input      [15:0] events,

    // Pacing registers
    output     [127:0] pace_rate,
    output     [47:0]  pace_depth,
    output     [7:0]   pace_enable,
    output reg [7:0]   pace_load
);

    // ========================================================================
    // Register clock domain
    // ========================================================================
    reg        request_held;
    reg        write_held;
    reg [9:0]  address_held;
    reg [31:0] wdata_held;
    wire       acknowledge_sync;
    reg        acknowledge;
    reg [31:0] rdata_core;

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n)
            request_held <= 1'b0;
        else
            request_held <= reg_req;
    end

    // The command loads only with the rising request and has no reset, so
    // it stays as the host sent it while the core can still capture it, a
    // register-port reset included.
    wire command_load = reg_rst_n & reg_req & ~request_held;
    wire held_clk;

    clock_gate u_held_gate (
        .clk       (reg_clk),
        .enable    (command_load),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    always @(posedge held_clk) begin
        write_held   <= reg_we;
        address_held <= reg_addr;
        wdata_held   <= reg_wdata;
    end

    // Acknowledge side
    // A core reset also clears it, so that reg_ack stays low while the core
    // that would execute the access is in reset.
    wire acknowledge_rst_n = reg_rst_n & core_rst_n_at_port;

    always @(posedge reg_clk or negedge acknowledge_rst_n) begin
        if (!acknowledge_rst_n) begin
            reg_ack   <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack   <= acknowledge_sync;
            reg_rdata <= acknowledge_sync ? rdata_core : 32'd0;
        end
    end

    sync_cell u_ack_sync (
        .clk   (reg_clk),
        .rst_n (acknowledge_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    // ========================================================================
    // Core clock domain
    // ========================================================================
    wire request_sync;

    sync_cell u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_held),
        .q     (request_sync)
    );

    localparam [1:0] IDLE       = 2'd0;
    localparam [1:0] EXECUTE    = 2'd1;
    localparam [1:0] ROUTE_READ = 2'd2;
    localparam [1:0] DONE       = 2'd3;

    reg [1:0] state;

    // ------------------------------------------------------------------------
    // Command register, loaded once the request is seen
    // ------------------------------------------------------------------------
    wire       capture = (state == IDLE) & request_sync;
    wire       command_clk;
    reg        command_write;
    reg [9:0]  command_address;
    reg [31:0] command_wdata;

    clock_gate u_command_gate (
        .clk       (clk),
        .enable    (capture),
        .scan_en   (scan_en),
        .gated_clk (command_clk)
    );

    // Loaded before request_sync rises and kept until it falls
    always @(posedge command_clk) begin
        command_write   <= write_held;
        command_address <= address_held;
        command_wdata   <= wdata_held;
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------
    wire is_route   = (command_address[9:6] == 4'd0);
    wire is_pace    = (command_address[9:3] == 7'b0001000);
    wire is_free    = (command_address == 10'h048);
    wire is_counter = (command_address[9:4] == 6'b000101);

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------
    wire executing = (state == EXECUTE) & request_sync;
    wire local_now = executing & ~is_route;
    wire pace_now  = local_now & command_write & is_pace;

    assign route_request = executing & is_route;
    assign route_write   = command_write;
    assign route_index   = command_address[5:0];
    assign route_wdata   = command_wdata;

    reg [31:0] local_rdata;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
            rdata_core  <= 32'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (request_sync)
                        state <= EXECUTE;
                end
                EXECUTE: begin
                    if (!request_sync) begin
                        state <= IDLE;
                    end else if (!is_route) begin
                        state       <= DONE;
                        acknowledge <= 1'b1;
                        rdata_core  <= command_write ? 32'd0 : local_rdata;
                    end else if (route_grant & command_write) begin
                        state       <= DONE;
                        acknowledge <= 1'b1;
                        rdata_core  <= 32'd0;
                    end else if (route_grant) begin
                        state <= ROUTE_READ;
                    end
                end
                ROUTE_READ: begin
                    if (route_rdata_valid) begin
                        state       <= request_sync ? DONE : IDLE;
                        acknowledge <= request_sync;
                        rdata_core  <= route_rdata;
                    end
                end
                default: begin
                    if (!request_sync) begin
                        state       <= IDLE;
                        acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Pacing registers: RATE, DEPTH, ENABLE
    // ------------------------------------------------------------------------
    wire [8*23-1:0] pace_fields;

    genvar o;
    generate
        for (o = 0; o < 8; o = o + 1) begin : g_pace
            localparam [2:0] INDEX = o;

            wire       write_here = pace_now & (command_address[2:0] == INDEX);
            wire       pace_clk;
            reg [22:0] fields;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (write_here),
                .scan_en   (scan_en),
                .gated_clk (pace_clk)
            );

            always @(posedge pace_clk or negedge rst_n) begin
                if (!rst_n)
                    fields <= 23'd0;
                else
                    fields <= {command_wdata[31], command_wdata[21:0]};
            end

            assign pace_fields[23*o +: 23] = fields;
            assign pace_rate[16*o +: 16]   = fields[15:0];
            assign pace_depth[6*o +: 6]    = fields[21:16];
            assign pace_enable[o]          = fields[22];
        end
    endgenerate

    // The pacer reloads its credit a cycle after the write, from the new depth
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pace_load <= 8'd0;
        else
            pace_load <= {8{pace_now}} & (8'd1 << command_address[2:0]);
    end

    // ------------------------------------------------------------------------
    // Status counters: RUNT, NOROUTE, TRUNC, STRAY per lane
    // ------------------------------------------------------------------------
    wire [255:0] counters;

    genvar n;
    generate
        for (n = 0; n < 16; n = n + 1) begin : g_counter
            wire       counter_clk;
            reg [15:0] value;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (events[n]),
                .scan_en   (scan_en),
                .gated_clk (counter_clk)
            );

            always @(posedge counter_clk or negedge rst_n) begin
                if (!rst_n)
                    value <= 16'd0;
                else
                    value <= value + 16'd1;
            end

            assign counters[16*n +: 16] = value;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Local read data
    // ------------------------------------------------------------------------
    wire [22:0] pace_selected = pace_fields[23*command_address[2:0] +: 23];

    always @(*) begin
        if (is_pace)
            local_rdata = {pace_selected[22], 9'd0, pace_selected[21:0]};
        else if (is_free)
            local_rdata = {23'd0, free_count};
        else if (is_counter)
            local_rdata = {16'd0, counters[16*command_address[3:0] +: 16]};
        else
            local_rdata = 32'd0;
    end

    // ========================================================================
    // Checks
    // ========================================================================
    // Held command steady from the request's arrival to its capture
    reg        write_at_arrival;
    reg [9:0]  address_at_arrival;
    reg [31:0] wdata_at_arrival;

    always @(posedge clk) begin
        if (capture && rst_n)
            assert (write_held == write_at_arrival && address_held == address_at_arrival &&
                    wdata_held == wdata_at_arrival);
        write_at_arrival   <= write_held;
        address_at_arrival <= address_held;
        wdata_at_arrival   <= wdata_held;
    end

endmodule
