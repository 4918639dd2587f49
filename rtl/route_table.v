// ============================================================================
// route_table.v
// Route SRAM with per-lane lookup slots
// ============================================================================

module route_table (
    input             clk,
    input             rst_n,
    input      [3:0]  slot,

    // Lane lookups, lane slot[1:0]
    input      [3:0]  lookup_valid,
    input      [23:0] lookup_index,
    input      [71:0] lookup_tag,
    input      [3:0]  lookup_before,
    output            lookup_mark,
    output reg        slot_taken,
    output     [3:0]  result_valid,
    output            result_hit,
    output     [7:0]  result_mask,

    // Register port access
    input             register_request,
    input             register_write,
    input      [5:0]  register_index,
    input      [31:0] register_wdata,
    output            register_grant,
    output            register_rdata_valid,
    output     [31:0] register_rdata
);

    // ------------------------------------------------------------------------
    // Slot owner
    // ------------------------------------------------------------------------
    wire [1:0] lane        = slot[1:0];
    wire       lane_lookup = lookup_valid[lane];

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------
    // A route write first marks the first words that the writers hold, and
    // waits until their lookups are issued, so that those frames see the old
    // entry. Later first words do not hold it up.
    localparam [3:0] TAKE_AFTER = 4'd12;

    reg        request_seen;
    reg  [3:0] refused;

    assign lookup_mark = register_request & ~request_seen & register_write;

    wire register_ready = register_request & request_seen & (~register_write | ~|lookup_before);

    // An access refused for TAKE_AFTER cycles takes the next slot. Lanes with
    // frames of seven words or more leave a slot free within that time, so
    // only short frames lose a lookup slot to it. The take is registered, to
    // keep the writers' lookup issue off the register port's paths.
    assign register_grant = register_ready & (~lane_lookup | slot_taken);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
            refused      <= 4'd0;
            slot_taken   <= 1'b0;
        end else begin
            request_seen <= register_request & ~register_grant;
            slot_taken   <= register_ready & ~register_grant & (refused == TAKE_AFTER - 4'd1);
            if (~register_ready | register_grant)
                refused <= 4'd0;
            else
                refused <= refused + 4'd1;
        end
    end

    wire       write_now   = register_grant & register_write;
    wire       read_now    = register_grant & ~register_write;
    wire       lookup_now  = lane_lookup & ~slot_taken;
    wire [5:0] address     = lookup_now ? lookup_index[6*lane +: 6] : register_index;

    // ------------------------------------------------------------------------
    // VALID bits, cleared by core reset
    // ------------------------------------------------------------------------
    reg [63:0] valid_bits;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid_bits <= 64'd0;
        else if (write_now)
            valid_bits[register_index] <= register_wdata[9];
    end

    // ------------------------------------------------------------------------
    // Route SRAM, fields in the lower word
    // ------------------------------------------------------------------------
    wire [63:0] macro_data;

    sram_64x64 u_memory (
        .clk           (clk),
        .memory_enable (lookup_now | register_grant),
        .write_enable  (write_now),
        .read_enable   (lookup_now | read_now),
        .address       (address),
        .write_data    ({32'd0, register_wdata[31:14], 5'd0, register_wdata[8:0]}),
        .read_data     (macro_data)
    );

    // ------------------------------------------------------------------------
    // Request pipeline beside the macro
    // ------------------------------------------------------------------------
    reg [3:0]  issue_lane;
    reg [17:0] issue_tag;
    reg        issue_valid_bit;
    reg        issue_read;
    reg [3:0]  return_lane;
    reg [17:0] return_tag;
    reg        return_valid_bit;
    reg        return_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_lane       <= 4'd0;
            issue_read       <= 1'b0;
            issue_valid_bit  <= 1'b0;
            return_lane      <= 4'd0;
            return_read      <= 1'b0;
            return_valid_bit <= 1'b0;
        end else begin
            issue_lane       <= {4{lookup_now}} & (4'b0001 << lane);
            issue_read       <= read_now;
            issue_valid_bit  <= lookup_now ? valid_bits[lookup_index[6*lane +: 6]] : valid_bits[register_index];
            return_lane      <= issue_lane;
            return_read      <= issue_read;
            return_valid_bit <= issue_valid_bit;
        end
    end

    always @(posedge clk) begin
        issue_tag  <= lookup_tag[18*lane +: 18];
        return_tag <= issue_tag;
    end

    // Capture at the macro pins
    reg [17:0] capture_tag;
    reg [8:0]  capture_fields;

    always @(posedge clk) begin
        capture_tag    <= macro_data[31:14];
        capture_fields <= macro_data[8:0];
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    assign result_valid = return_lane;
    assign result_mask  = capture_fields[7:0];
    assign result_hit   = return_valid_bit & (capture_tag == return_tag) & |capture_fields[7:0];

    assign register_rdata_valid = return_read;
    assign register_rdata       = {capture_tag, 4'd0, return_valid_bit, capture_fields};

endmodule
