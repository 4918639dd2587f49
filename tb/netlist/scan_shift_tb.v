// ============================================================================
// scan_shift_tb.v
// Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

    localparam HALF_PERIOD     = 20.0;
    localparam REGISTER_PHASE  = 10.0;
    localparam CORE_DOMAIN     = 0;
    localparam REGISTER_DOMAIN = 1;

    reg          clk;
    reg          rst_n;
    reg  [127:0] rx_data;
    reg  [3:0]   rx_valid;
    reg  [3:0]   rx_sof;
    reg  [3:0]   rx_eof;
    wire [3:0]   rx_ready;
    wire [255:0] tx_data;
    wire [7:0]   tx_valid;
    wire [7:0]   tx_sof;
    wire [7:0]   tx_eof;
    reg  [7:0]   tx_ready;
    reg  [143:0] xbus_in;
    wire [143:0] xbus_out;
    reg          reg_clk;
    reg          reg_rst_n;
    reg          reg_req;
    reg          reg_we;
    reg  [9:0]   reg_addr;
    reg  [31:0]  reg_wdata;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    reg          scan_en;
    reg          test_mode;
    reg  [7:0]   scan_in;
    wire [7:0]   scan_out;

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

    // ------------------------------------------------------------------------
    // Chain description
    // ------------------------------------------------------------------------
    integer chain_count  [0:7];
    integer chain_domain [0:7];
    integer chain_input  [0:7];
    integer chain_output [0:7];
    integer order_errors [0:7];

    `include "scan_chains.vh"

    reg pattern  [0:CHAINS*SHIFTS-1];
    reg observed [0:CHAINS*SHIFTS-1];

    // ------------------------------------------------------------------------
    // Shift step of one domain
    // ------------------------------------------------------------------------
    // Called with the clock low, half a period before the rising edge
    task automatic exchange(input integer domain, input integer cycle);
        integer chain;
        begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (chain_domain[chain] == domain) begin
                    observed[chain*SHIFTS + cycle] = scan_out[chain_output[chain]];
                    scan_in[chain_input[chain]] = pattern[chain*SHIFTS + cycle];
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Flop order
    // ------------------------------------------------------------------------
    // After shift cycle order_cycle the flop at a position holds the bit
    // shifted in that many cycles before. The order is read after each of the
    // last ORDER_SNAPSHOTS cycles: one snapshot misses a swapped pair whenever
    // the pair holds equal bits (half the time), eight miss it only when nine
    // bits in a row of the pattern are equal.
    localparam ORDER_SNAPSHOTS = 8;
    integer order_cycle;

    task automatic order_bit(input integer chain, input integer position, input value);
        begin
            if (value !== pattern[chain*SHIFTS + order_cycle - position]) begin
                if (order_errors[chain] < 3) begin
                    $display("chain %0d: flop %0d holds %b, expected %b after cycle %0d", chain, position, value,
                             pattern[chain*SHIFTS + order_cycle - position], order_cycle);
                end
                order_errors[chain] = order_errors[chain] + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Stream compare
    // ------------------------------------------------------------------------
    // Smallest delay from scan_in to scan_out that fits the whole stream
    function automatic integer measured_length(input integer chain);
        integer delay;
        integer cycle;
        reg     fits;
        begin
            measured_length = -1;
            for (delay = 1; delay < SHIFTS - 64 && measured_length < 0; delay = delay + 1) begin
                fits = 1'b1;
                for (cycle = delay; cycle < SHIFTS && fits; cycle = cycle + 1) begin
                    if (observed[chain*SHIFTS + cycle] !== pattern[chain*SHIFTS + cycle - delay]) begin
                        fits = 1'b0;
                    end
                end
                if (fits) begin
                    measured_length = delay;
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    integer      chain;
    integer      cycle;
    integer      core_cycle;
    integer      register_cycle;
    integer      length;
    integer      mismatches;
    integer      unknown;
    integer      failed;
    reg   [30:0] lfsr;
    string       reason;
    string       result;

    initial begin
        clk = 1'b0;
        reg_clk = 1'b0;
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        rx_data = 128'd0;
        rx_valid = 4'd0;
        rx_sof = 4'd0;
        rx_eof = 4'd0;
        tx_ready = 8'hff;
        xbus_in = 144'd0;
        reg_req = 1'b0;
        reg_we = 1'b0;
        reg_addr = 10'd0;
        reg_wdata = 32'd0;
        scan_en = 1'b1;
        test_mode = 1'b1;
        scan_in = 8'd0;

        describe_chains;

        // PRBS31, seeded apart for every chain
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lfsr = 31'h5a5a_1234 ^ (31'h0101_0101 * (chain + 1));
            for (cycle = 0; cycle < SHIFTS; cycle = cycle + 1) begin
                lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
                pattern[chain*SHIFTS + cycle] = lfsr[0];
            end
            order_errors[chain] = 0;
        end

        // Both domains shift at the same time, reg_clk a quarter period late
        fork
            begin : core_shift
                for (core_cycle = 0; core_cycle < SHIFTS - ORDER_SNAPSHOTS; core_cycle = core_cycle + 1) begin
                    exchange(CORE_DOMAIN, core_cycle);
                    #(HALF_PERIOD) clk = 1'b1;
                    #(HALF_PERIOD) clk = 1'b0;
                end
            end
            begin : register_shift
                #(REGISTER_PHASE);
                for (register_cycle = 0; register_cycle < SHIFTS - ORDER_SNAPSHOTS; register_cycle = register_cycle + 1) begin
                    exchange(REGISTER_DOMAIN, register_cycle);
                    #(HALF_PERIOD) reg_clk = 1'b1;
                    #(HALF_PERIOD) reg_clk = 1'b0;
                end
            end
        join

        // The last cycles one at a time in both domains, the order read after each
        for (order_cycle = SHIFTS - ORDER_SNAPSHOTS; order_cycle < SHIFTS; order_cycle = order_cycle + 1) begin
            fork
                begin
                    exchange(CORE_DOMAIN, order_cycle);
                    #(HALF_PERIOD) clk = 1'b1;
                    #(HALF_PERIOD) clk = 1'b0;
                end
                begin
                    #(REGISTER_PHASE);
                    exchange(REGISTER_DOMAIN, order_cycle);
                    #(HALF_PERIOD) reg_clk = 1'b1;
                    #(HALF_PERIOD) reg_clk = 1'b0;
                end
            join
            #(HALF_PERIOD);
            check_order;
        end

        // Results
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            mismatches = 0;
            unknown = 0;
            for (cycle = chain_count[chain]; cycle < SHIFTS; cycle = cycle + 1) begin
                if (observed[chain*SHIFTS + cycle] !== 1'b0 && observed[chain*SHIFTS + cycle] !== 1'b1) begin
                    unknown = unknown + 1;
                end else if (observed[chain*SHIFTS + cycle] !== pattern[chain*SHIFTS + cycle - chain_count[chain]]) begin
                    mismatches = mismatches + 1;
                end
            end
            length = measured_length(chain);

            if (unknown != 0) begin
                reason = "unknown";
            end else if (length != chain_count[chain]) begin
                reason = "length";
            end else if (mismatches != 0) begin
                reason = "data";
            end else if (order_errors[chain] != 0) begin
                reason = "order";
            end else begin
                reason = "";
            end
            if (reason != "") begin
                failed = failed + 1;
                result = {"FAIL ", reason};
            end else begin
                result = "PASS";
            end

            $display("chain %0d  %0s  flops %4d  measured %4d  compared %4d  mismatches %4d  unknown %4d  order errors %4d  %0s",
                     chain, chain_domain[chain] == CORE_DOMAIN ? "clk" : "reg_clk", chain_count[chain], length,
                     SHIFTS - chain_count[chain], mismatches, unknown, order_errors[chain],
                     result);
        end

        if (failed == 0) begin
            $display("scan_shift: PASS %0d of %0d chains", CHAINS, CHAINS);
        end else begin
            $display("scan_shift: FAIL %0d of %0d chains", failed, CHAINS);
        end
        $finish;
    end

    // Time-out
    initial begin
        #(4.0 * HALF_PERIOD * (SHIFTS + 100));
        $display("scan_shift: FAIL time-out in the testbench");
        $finish;
    end

endmodule
