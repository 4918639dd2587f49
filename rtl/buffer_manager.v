// ============================================================================
// buffer_manager.v
// Free-cell map, free count and reference counts
// ============================================================================

module buffer_manager (
    input            clk,
    input            rst_n,
    input  [3:0]     slot,

    // Writer transactions, writer slot[1:0]
    input  [3:0]     bind_valid,
    input  [31:0]    bind_cell,
    input  [15:0]    bind_count,
    input  [3:0]     stock_request,
    output [3:0]     grant_valid,
    output [7:0]     grant_cell,

    // Reader releases, reader slot[2:0] + 1
    input  [7:0]     release_valid,
    input  [63:0]    release_cell,

    output reg [8:0] free_count
);

    // ------------------------------------------------------------------------
    // Transaction owners of this cycle
    // ------------------------------------------------------------------------
    wire [1:0] writer = slot[1:0];
    wire [2:0] reader = slot[2:0] + 3'd1;

    wire       bind_active    = bind_valid[writer];
    wire [7:0] bind_target    = bind_cell[8*writer +: 8];
    wire [3:0] bind_value     = bind_count[4*writer +: 4];

    wire [255:0] free_map;
    wire [255:0] count_one;

    // ------------------------------------------------------------------------
    // Release and bind registers
    // ------------------------------------------------------------------------
    // Reader r hands over its release in the slots with t mod 8 = r - 1, and
    // it is applied from a split one-hot register in the next cycle. That
    // keeps the read-out path off the reference counts, and the test for the
    // last reference becomes an AND-OR of the per-cell count flags.
    //
    // A bind is applied one cycle late as well. Its cell is read out many
    // cycles later, so no release of the same cell can meet it.
    reg [15:0] release_high;
    reg [15:0] release_low;
    reg [15:0] bind_high;
    reg [15:0] bind_low;
    reg [3:0]  bind_set;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_high <= 16'd0;
            release_low  <= 16'd0;
            bind_high    <= 16'd0;
            bind_low     <= 16'd0;
            bind_set     <= 4'd0;
        end else begin
            release_high <= {15'd0, release_valid[reader]} << release_cell[8*reader+4 +: 4];
            release_low  <= 16'd1 << release_cell[8*reader +: 4];
            bind_high    <= {15'd0, bind_active} << bind_target[7:4];
            bind_low     <= 16'd1 << bind_target[3:0];
            bind_set     <= bind_value;
        end
    end

    // ------------------------------------------------------------------------
    // Last reference of the released cell
    // ------------------------------------------------------------------------
    wire [15:0] group_last;

    genvar h;
    generate
        for (h = 0; h < 16; h = h + 1) begin : g_last
            assign group_last[h] = release_high[h] & |(release_low & count_one[16*h +: 16]);
        end
    endgenerate

    wire release_frees = |group_last;

    // ------------------------------------------------------------------------
    // Grant: lowest free cell, found in groups of sixteen
    // ------------------------------------------------------------------------
    function [4:0] first_set;
        input [15:0] bits;
        integer n;
        begin
            first_set = 5'd0;
            for (n = 15; n >= 0; n = n - 1)
                if (bits[n])
                    first_set = {1'b1, n[3:0]};
        end
    endfunction

    wire [15:0] group_free;

    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_group
            assign group_free[g] = |free_map[16*g +: 16];
        end
    endgenerate

    wire [4:0]  group_first = first_set(group_free);
    wire [15:0] group_map   = free_map[16*group_first[3:0] +: 16];
    wire [4:0]  cell_first  = first_set(group_map);

    wire grant_active = stock_request[writer] & group_first[4];

    assign grant_cell  = {group_first[3:0], cell_first[3:0]};
    assign grant_valid = {4{grant_active}} & (4'b0001 << writer);

    // ------------------------------------------------------------------------
    // Per-cell state, one decoder for each transaction
    // ------------------------------------------------------------------------
    wire [15:0] grant_high   = {15'd0, grant_active} << grant_cell[7:4];
    wire [15:0] grant_low    = 16'd1 << grant_cell[3:0];

    genvar c;
    generate
        for (c = 0; c < 256; c = c + 1) begin : g_cell
            reg [3:0] count;
            reg       free;
            wire      bind_here    = bind_high[c / 16] & bind_low[c % 16];
            wire      release_here = release_high[c / 16] & release_low[c % 16];
            wire      grant_here   = grant_high[c / 16] & grant_low[c % 16];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    count <= 4'd0;
                else if (bind_here)
                    count <= bind_set;
                else if (release_here)
                    count <= count - 4'd1;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    free <= 1'b1;
                else if (grant_here)
                    free <= 1'b0;
                else if (release_here & count_one[c])
                    free <= 1'b1;
            end

            assign count_one[c] = (count == 4'd1);
            assign free_map[c]  = free;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Free count
    // ------------------------------------------------------------------------
    // Both neighbours are formed ahead, so the late release test only
    // steers the last multiplexer.
    wire [8:0] free_count_up   = free_count + 9'd1;
    wire [8:0] free_count_down = free_count - 9'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            free_count <= 9'd256;
        else if (release_frees)
            free_count <= grant_active ? free_count : free_count_up;
        else if (grant_active)
            free_count <= free_count_down;
    end

endmodule
