// ============================================================================
// xbus_pipe.v
// Crossing bus, two core-clock stages
// ============================================================================

module xbus_pipe (
    input          clk,
    input  [143:0] xbus_in,
    output [143:0] xbus_out
);

    // The bus belongs to the chip and runs through both resets
    reg [143:0] north_stage;
    reg [143:0] south_stage;

    always @(posedge clk) begin
        north_stage <= xbus_in;
        south_stage <= north_stage;
    end

    assign xbus_out = south_stage;

endmodule
