// ============================================================================
// sram_64x64.v
// Single-port 64x64 SRAM macro wrapper
// ============================================================================

module sram_64x64 (
    input         clk,
    input         memory_enable,
    input         write_enable,
    input         read_enable,
    input  [5:0]  address,
    input  [63:0] write_data,
    output [63:0] read_data
);

    // Write-through when both enables are high, A_DOUT holds the last read
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (memory_enable),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({6{1'b0}}),
        .A_BIST_DIN  ({64{1'b0}}),
        .A_BIST_BM   ({64{1'b0}})
    );

endmodule
