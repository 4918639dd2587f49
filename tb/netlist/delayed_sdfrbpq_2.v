// ============================================================================
// delayed_sdfrbpq_2.v
// Kit scan flop with a delayed output
// ============================================================================

`timescale 1ns/10ps

// Icarus evaluates the kit's zero-delay flops and the clock gates in the same
// time step, so a flop behind a gate or a clock buffer would take the new value
// of its neighbour. The 0.1 ns on Q moves every flop output past all clock
// edges of that step.
module delayed_sdfrbpq_2 (
    output Q,
    input  CLK,
    input  D,
    input  RESET_B,
    input  SCD,
    input  SCE
);

    wire cell_q;

    sg13g2_sdfrbpq_2 u_cell (
        .Q       (cell_q),
        .CLK     (CLK),
        .D       (D),
        .RESET_B (RESET_B),
        .SCD     (SCD),
        .SCE     (SCE)
    );

    assign #0.1 Q = cell_q;

endmodule
