// ============================================================================
// four_state_tb.v
// Known control outputs after reset from all-X
// ============================================================================

`timescale 1ns/10ps

module four_state_tb;

    localparam CORE_HALF_PERIOD     = 3.65;
    localparam REGISTER_HALF_PERIOD = 20.0;
    localparam RESET_LENGTH         = 160.0;
    localparam SETTLE               = 160.0;
    localparam IDLE_CYCLES          = 200;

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
    // Clocks
    // ------------------------------------------------------------------------
    initial begin
        clk = 1'b0;
        forever #(CORE_HALF_PERIOD) clk = ~clk;
    end

    initial begin
        reg_clk = 1'b0;
        forever #(REGISTER_HALF_PERIOD) reg_clk = ~reg_clk;
    end

    // ------------------------------------------------------------------------
    // Output report
    // ------------------------------------------------------------------------
    integer failed;

    function automatic integer unknown_bits(input [255:0] value, input integer width);
        integer bit_index;
        begin
            unknown_bits = 0;
            for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
                if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
                    unknown_bits = unknown_bits + 1;
                end
            end
        end
    endfunction

    task automatic control(input string point, input string name, input [255:0] value, input integer width);
        integer unknown;
        integer bit_index;
        string  bits;
        begin
            unknown = unknown_bits(value, width);
            if (unknown != 0) begin
                failed = failed + 1;
            end
            bits = "";
            for (bit_index = width - 1; bit_index >= 0; bit_index = bit_index - 1) begin
                bits = {bits, $sformatf("%b", value[bit_index])};
            end
            $display("%0s  %0s  %0d bits  unknown %0d  value %0s  %0s", point, name, width, unknown, bits,
                     unknown == 0 ? "PASS" : "FAIL");
        end
    endtask

    task automatic data(input string point, input string name, input [255:0] value, input integer width);
        begin
            $display("%0s  %0s  %0d bits  unknown %0d  data, not checked", point, name, width,
                     unknown_bits(value, width));
        end
    endtask

    task automatic report(input string point);
        begin
            control(point, "rx_ready", rx_ready, 4);
            control(point, "tx_valid", tx_valid, 8);
            control(point, "tx_sof", tx_sof, 8);
            control(point, "tx_eof", tx_eof, 8);
            control(point, "reg_ack", reg_ack, 1);
            control(point, "scan_out", scan_out, 8);
            data(point, "tx_data", tx_data, 256);
            data(point, "xbus_out", xbus_out[143:0], 144);
            data(point, "reg_rdata", reg_rdata, 32);
        end
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    // No register is initialised, so every flop and SRAM word starts at X
    initial begin
        failed = 0;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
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
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 8'd0;

        // Minimum reset of both domains
        #(RESET_LENGTH);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;

        #(SETTLE);
        report("after reset");

        #(2.0 * CORE_HALF_PERIOD * IDLE_CYCLES);
        report("after idle");

        if (failed == 0) begin
            $display("four_state: PASS");
        end else begin
            $display("four_state: FAIL %0d outputs with unknown bits", failed);
        end
        $finish;
    end

endmodule
