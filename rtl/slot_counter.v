// ============================================================================
// slot_counter.v
// Free-running slot counter, modulo 16
// ============================================================================

module slot_counter (
    input            clk,
    input            rst_n,
    output reg [3:0] slot
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            slot <= 4'd0;
        else
            slot <= slot + 4'd1;
    end

endmodule
