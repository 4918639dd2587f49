// ============================================================================
// reset_sync.v
// Reset synchroniser with test-mode bypass
// ============================================================================

module reset_sync (
    input  clk,
    input  rst_n,
    input  test_mode,
    output rst_n_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan shift drives every flop's reset straight from the pin
    assign rst_n_out = test_mode ? rst_n : stage2;

endmodule
