// ============================================================================
// pacer.v
// Token-bucket pacer, credit in 1/65536 cell
// ============================================================================

module pacer (
    input        clk,
    input        rst_n,
    input [15:0] rate,
    input [5:0]  depth,
    input        enable,
    input        load,
    input        start,
    output       ready
);

    localparam [22:0] ONE_CELL = 23'h010000;

    // Signed credit, negative only after a revision that debits whole frames
    reg [22:0] credit;

    wire [5:0]  depth_cells = (depth == 6'd0) ? 6'd1 : depth;
    wire [22:0] limit       = {1'b0, depth_cells, 16'd0};
    // Both outcomes are formed ahead of the late start decision
    wire [22:0] filled      = credit + {7'd0, rate};
    wire [22:0] spent       = filled - ONE_CELL;
    wire        filled_over = ~filled[22] & (filled > limit);
    wire        spent_over  = ~spent[22] & (spent > limit);
    wire [22:0] filled_next = filled_over ? limit : filled;
    wire [22:0] spent_next  = spent_over ? limit : spent;

    // One cell of credit, registered with the credit
    reg credit_ok;

    wire filled_ok = ~filled_next[22] & |filled_next[21:16];
    wire spent_ok  = ~spent_next[22] & |spent_next[21:16];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit    <= 23'd0;
            credit_ok <= 1'b0;
        end else if (load) begin
            credit    <= limit;
            credit_ok <= 1'b1;
        end else if (start & enable) begin
            credit    <= spent_next;
            credit_ok <= spent_ok;
        end else begin
            credit    <= filled_next;
            credit_ok <= filled_ok;
        end
    end

    assign ready = ~enable | credit_ok;

endmodule
