// ============================================================================
// mcd.v
// ARINC 818 multicast distributor, top level
// ============================================================================

module mcd #(
    parameter QUEUE_DEPTH = 8
) (
    input          clk,
    input          rst_n,

    input  [127:0] rx_data,
    input  [3:0]   rx_valid,
    input  [3:0]   rx_sof,
    input  [3:0]   rx_eof,
    output [3:0]   rx_ready,

    output [255:0] tx_data,
    output [7:0]   tx_valid,
    output [7:0]   tx_sof,
    output [7:0]   tx_eof,
    input  [7:0]   tx_ready,

    input  [143:0] xbus_in,
    output [143:0] xbus_out,

    input          reg_clk,
    input          reg_rst_n,
    input          reg_req,
    input          reg_we,
    input  [9:0]   reg_addr,
    input  [31:0]  reg_wdata,
    output         reg_ack,
    output [31:0]  reg_rdata,

    input          scan_en,
    input          test_mode,
    input  [7:0]   scan_in,
    output [7:0]   scan_out
);

    // Chains are stitched by the flow
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Resets and slot counter
    // ------------------------------------------------------------------------
    wire       core_rst_n;
    wire       register_rst_n;
    wire       core_rst_n_at_port;
    wire [3:0] slot;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_register_reset (
        .clk       (reg_clk),
        .rst_n     (reg_rst_n),
        .test_mode (test_mode),
        .rst_n_out (register_rst_n)
    );

    // Core reset seen in the register clock domain
    reset_sync u_core_reset_at_port (
        .clk       (reg_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n_at_port)
    );

    slot_counter u_slot (
        .clk   (clk),
        .rst_n (core_rst_n),
        .slot  (slot)
    );

    // ------------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------------
    wire [3:0]    lookup_valid;
    wire [23:0]   lookup_index;
    wire [71:0]   lookup_tag;
    wire [3:0]    lookup_before;
    wire          lookup_mark;
    wire          slot_taken;
    wire [3:0]    result_valid;
    wire          result_hit;
    wire [7:0]    result_mask;

    wire [3:0]    bind_valid;
    wire [31:0]   bind_cell;
    wire [15:0]   bind_count;
    wire [3:0]    stock_request;
    wire [3:0]    grant_valid;
    wire [7:0]    grant_cell;

    wire [4095:0] writer_data;
    wire [63:0]   writer_pending;
    wire [63:0]   writer_tag;
    wire [3:0]    writer_parity;
    wire [63:0]   writer_written;
    wire [127:0]  link_data;
    wire [7:0]    link_pending;
    wire [63:0]   link_tag;
    wire [7:0]    link_written;

    wire [31:0]   offer;
    wire [95:0]   descriptor;
    wire [31:0]   queue_room;

    wire [7:0]    read_enable;
    wire [7:0]    read_upper;
    wire [63:0]   read_cell;
    wire [511:0]  bank_data;
    wire [7:0]    link_successor;
    wire [7:0]    release_valid;
    wire [63:0]   release_cell;

    wire          route_request;
    wire          route_write;
    wire [5:0]    route_index;
    wire [31:0]   route_wdata;
    wire          route_grant;
    wire          route_rdata_valid;
    wire [31:0]   route_rdata;
    wire [8:0]    free_count;
    wire [15:0]   events;
    wire [127:0]  pace_rate;
    wire [47:0]   pace_depth;
    wire [7:0]    pace_enable;
    wire [7:0]    pace_load;

    // ------------------------------------------------------------------------
    // Writers
    // ------------------------------------------------------------------------
    genvar w;
    generate
        for (w = 0; w < 4; w = w + 1) begin : g_writer
            wire [7:0] room;
            genvar o;
            for (o = 0; o < 8; o = o + 1) begin : g_room
                assign room[o] = queue_room[4*o + w];
            end

            rx_writer #(
                .LANE (w)
            ) u_writer (
                .clk           (clk),
                .rst_n         (core_rst_n),
                .scan_en       (scan_en),
                .slot          (slot),
                .rx_data       (rx_data[32*w +: 32]),
                .rx_valid      (rx_valid[w]),
                .rx_sof        (rx_sof[w]),
                .rx_eof        (rx_eof[w]),
                .rx_ready      (rx_ready[w]),
                .lookup_valid  (lookup_valid[w]),
                .lookup_index  (lookup_index[6*w +: 6]),
                .lookup_tag    (lookup_tag[18*w +: 18]),
                .lookup_before (lookup_before[w]),
                .lookup_mark   (lookup_mark),
                .slot_taken    (slot_taken),
                .result_valid  (result_valid[w]),
                .result_hit    (result_hit),
                .result_mask   (result_mask),
                .bind_valid    (bind_valid[w]),
                .bind_cell     (bind_cell[8*w +: 8]),
                .bind_count    (bind_count[4*w +: 4]),
                .stock_request (stock_request[w]),
                .grant_valid   (grant_valid[w]),
                .grant_cell    (grant_cell),
                .entry_data    (writer_data[1024*w +: 1024]),
                .entry_pending (writer_pending[16*w +: 16]),
                .entry_tag     (writer_tag[16*w +: 16]),
                .cell_parity   (writer_parity[w]),
                .entry_written (writer_written[16*w +: 16]),
                .link_data     (link_data[32*w +: 32]),
                .link_pending  (link_pending[2*w +: 2]),
                .link_tag      (link_tag[16*w +: 16]),
                .link_written  (link_written[2*w +: 2]),
                .queue_room    (room),
                .offer         (offer[8*w +: 8]),
                .descriptor    (descriptor[24*w +: 24]),
                .runt_event    (events[w]),
                .noroute_event (events[4 + w]),
                .trunc_event   (events[8 + w]),
                .stray_event   (events[12 + w])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Data banks, entries ordered 2*writer+parity
    // ------------------------------------------------------------------------
    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            wire [7:0]   pending;
            wire [511:0] data;
            wire [7:0]   written;
            genvar e;
            for (e = 0; e < 8; e = e + 1) begin : g_entry
                localparam WRITER = e / 2;
                localparam PARITY = e % 2;
                assign pending[e]       = writer_pending[16*WRITER + 8*PARITY + b];
                assign data[64*e +: 64] = writer_data[1024*WRITER + 64*(8*PARITY + b) +: 64];
                assign writer_written[16*WRITER + 8*PARITY + b] = written[e];
            end

            data_bank #(
                .BANK (b)
            ) u_bank (
                .clk           (clk),
                .rst_n         (core_rst_n),
                .slot          (slot),
                .reader_enable (read_enable),
                .reader_upper  (read_upper),
                .reader_cell   (read_cell),
                .entry_pending (pending),
                .entry_tag     (writer_tag),
                .entry_data    (data),
                .writer_parity (writer_parity),
                .entry_written (written),
                .read_data     (bank_data[64*b +: 64])
            );
        end
    endgenerate

    link_bank u_link (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .slot          (slot),
        .reader_enable (read_enable),
        .reader_upper  (read_upper),
        .reader_cell   (read_cell),
        .entry_pending (link_pending),
        .entry_tag     (link_tag),
        .entry_data    (link_data),
        .writer_parity (writer_parity),
        .entry_written (link_written),
        .successor     (link_successor)
    );

    // ------------------------------------------------------------------------
    // Buffer manager and route table
    // ------------------------------------------------------------------------
    buffer_manager u_buffer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .slot          (slot),
        .bind_valid    (bind_valid),
        .bind_cell     (bind_cell),
        .bind_count    (bind_count),
        .stock_request (stock_request),
        .grant_valid   (grant_valid),
        .grant_cell    (grant_cell),
        .release_valid (release_valid),
        .release_cell  (release_cell),
        .free_count    (free_count)
    );

    route_table u_route (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .slot                 (slot),
        .lookup_valid         (lookup_valid),
        .lookup_index         (lookup_index),
        .lookup_tag           (lookup_tag),
        .lookup_before        (lookup_before),
        .lookup_mark          (lookup_mark),
        .slot_taken           (slot_taken),
        .result_valid         (result_valid),
        .result_hit           (result_hit),
        .result_mask          (result_mask),
        .register_request     (route_request),
        .register_write       (route_write),
        .register_index       (route_index),
        .register_wdata       (route_wdata),
        .register_grant       (route_grant),
        .register_rdata_valid (route_rdata_valid),
        .register_rdata       (route_rdata)
    );

    // ------------------------------------------------------------------------
    // Output schedulers
    // ------------------------------------------------------------------------
    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_output
            wire [3:0] arriving;
            genvar l;
            for (l = 0; l < 4; l = l + 1) begin : g_lane
                assign arriving[l] = offer[8*l + s];
            end

            tx_scheduler #(
                .OUTPUT      (s),
                .QUEUE_DEPTH (QUEUE_DEPTH),
                .TX_ENTRIES  (10)
            ) u_scheduler (
                .clk            (clk),
                .rst_n          (core_rst_n),
                .scan_en        (scan_en),
                .slot           (slot),
                .offer          (arriving),
                .descriptor     (descriptor),
                .room           (queue_room[4*s +: 4]),
                .pace_rate      (pace_rate[16*s +: 16]),
                .pace_depth     (pace_depth[6*s +: 6]),
                .pace_enable    (pace_enable[s]),
                .pace_load      (pace_load[s]),
                .read_enable    (read_enable[s]),
                .read_upper     (read_upper[s]),
                .read_cell      (read_cell[8*s +: 8]),
                .bank_data      (bank_data),
                .link_successor (link_successor),
                .release_valid  (release_valid[s]),
                .release_cell   (release_cell[8*s +: 8]),
                .tx_data        (tx_data[32*s +: 32]),
                .tx_valid       (tx_valid[s]),
                .tx_sof         (tx_sof[s]),
                .tx_eof         (tx_eof[s]),
                .tx_ready       (tx_ready[s])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Register port and crossing bus
    // ------------------------------------------------------------------------
    reg_port u_registers (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .reg_clk           (reg_clk),
        .reg_rst_n         (register_rst_n),
        .core_rst_n_at_port (core_rst_n_at_port),
        .reg_req           (reg_req),
        .reg_we            (reg_we),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .route_request     (route_request),
        .route_write       (route_write),
        .route_index       (route_index),
        .route_wdata       (route_wdata),
        .route_grant       (route_grant),
        .route_rdata_valid (route_rdata_valid),
        .route_rdata       (route_rdata),
        .free_count        (free_count),
        .events            (events),
        .pace_rate         (pace_rate),
        .pace_depth        (pace_depth),
        .pace_enable       (pace_enable),
        .pace_load         (pace_load)
    );

    xbus_pipe u_xbus (
        .clk      (clk),
        .xbus_in  (xbus_in),
        .xbus_out (xbus_out)
    );

endmodule
