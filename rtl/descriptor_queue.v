// ============================================================================
// descriptor_queue.v
// Frame descriptor queue, four entries per cycle
// ============================================================================

module descriptor_queue #(
    parameter DEPTH = 8,
    parameter WIDTH = 24
) (
    input                clk,
    input                rst_n,
    input                scan_en,
    input  [3:0]         enqueue,
    input  [3:0]         waiting,
    input  [4*WIDTH-1:0] data,
    input                pop,
    output               front_valid,
    output [WIDTH-1:0]   front,
    output reg [3:0]     room
);

    // DEPTH must be a multiple of four, from 8 to 32
    localparam [5:0] SIZE = DEPTH;

    reg [4:0] write_pointer;
    reg [4:0] read_pointer;
    reg [5:0] count;

    // ------------------------------------------------------------------------
    // Rank of each lane among this cycle's entries, lane order
    // ------------------------------------------------------------------------
    wire [1:0] rank1 = {1'b0, enqueue[0]};
    wire [1:0] rank2 = {1'b0, enqueue[0]} + {1'b0, enqueue[1]};
    wire [1:0] rank3 = {1'b0, enqueue[0]} + {1'b0, enqueue[1]} + {1'b0, enqueue[2]};
    wire [2:0] added = {2'b00, enqueue[0]} + {2'b00, enqueue[1]} +
                       {2'b00, enqueue[2]} + {2'b00, enqueue[3]};

    function [4:0] wrap;
        input [5:0] position;
        begin
            if (position >= SIZE)
                wrap = position[4:0] - SIZE[4:0];
            else
                wrap = position[4:0];
        end
    endfunction

    wire [4:0] target0 = write_pointer;
    wire [4:0] target1 = wrap({1'b0, write_pointer} + {4'd0, rank1});
    wire [4:0] target2 = wrap({1'b0, write_pointer} + {4'd0, rank2});
    wire [4:0] target3 = wrap({1'b0, write_pointer} + {4'd0, rank3});

    // ------------------------------------------------------------------------
    // Column buses: an entry takes the lane whose target shares its column
    // ------------------------------------------------------------------------
    wire [4*WIDTH-1:0] column;

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_column
            localparam [1:0] COLUMN = c;
            assign column[WIDTH*c +: WIDTH] =
                ({WIDTH{enqueue[0] & (target0[1:0] == COLUMN)}} & data[0       +: WIDTH]) |
                ({WIDTH{enqueue[1] & (target1[1:0] == COLUMN)}} & data[WIDTH   +: WIDTH]) |
                ({WIDTH{enqueue[2] & (target2[1:0] == COLUMN)}} & data[2*WIDTH +: WIDTH]) |
                ({WIDTH{enqueue[3] & (target3[1:0] == COLUMN)}} & data[3*WIDTH +: WIDTH]);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Entries, clock gated
    // ------------------------------------------------------------------------
    wire [DEPTH*WIDTH-1:0] entries;

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            localparam [4:0] INDEX = i;

            wire write = (enqueue[0] & (target0 == INDEX)) |
                         (enqueue[1] & (target1 == INDEX)) |
                         (enqueue[2] & (target2 == INDEX)) |
                         (enqueue[3] & (target3 == INDEX));
            wire entry_clk;
            reg [WIDTH-1:0] entry;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (write),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk)
                entry <= column[WIDTH*(i % 4) +: WIDTH];

            assign entries[WIDTH*i +: WIDTH] = entry;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Front: head entry, or the first arriving one when empty
    // ------------------------------------------------------------------------
    wire             empty = (count == 6'd0);
    reg [WIDTH-1:0]  arriving;

    always @(*) begin
        if (enqueue[0])
            arriving = data[0 +: WIDTH];
        else if (enqueue[1])
            arriving = data[WIDTH +: WIDTH];
        else if (enqueue[2])
            arriving = data[2*WIDTH +: WIDTH];
        else
            arriving = data[3*WIDTH +: WIDTH];
    end

    assign front_valid = ~empty | (|enqueue);
    assign front       = empty ? arriving : entries[WIDTH*read_pointer +: WIDTH];

    // ------------------------------------------------------------------------
    // Turns of owed frames
    // ------------------------------------------------------------------------
    // While lanes wait with owed frames, they enter one at a time in turn and
    // the other lanes get no room, so that a busy lane cannot take every entry
    // that the output frees.
    reg        turn_valid;
    reg  [1:0] turn;

    wire       turn_keep   = turn_valid & ~enqueue[turn];
    wire [7:0] waiting_two = {waiting, waiting} >> (turn + 2'd1);
    wire [1:0] turn_step   = waiting_two[0] ? 2'd0 : waiting_two[1] ? 2'd1 :
                             waiting_two[2] ? 2'd2 : 2'd3;
    wire       turn_next_valid = turn_keep | (|waiting);
    wire [1:0] turn_next       = turn_keep ? turn : turn + 2'd1 + turn_step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn_valid <= 1'b0;
            turn       <= 2'd0;
        end else begin
            turn_valid <= turn_next_valid;
            turn       <= turn_next;
        end
    end

    // ------------------------------------------------------------------------
    // Pointers, count and room
    // ------------------------------------------------------------------------
    // Room leaves out this cycle's pop, which keeps the pop off the path
    // into the writers. The entry freed by a pop shows one cycle later.
    wire [5:0] count_added = count + {3'd0, added};
    wire [5:0] free_next   = SIZE - count_added;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 5'd0;
            read_pointer  <= 5'd0;
            count         <= 6'd0;
            room          <= 4'b1111;
        end else begin
            write_pointer <= wrap({1'b0, write_pointer} + {3'd0, added});
            if (pop)
                read_pointer <= wrap({1'b0, read_pointer} + 6'd1);
            // The pop arrives late, so it only selects between two counts
            count <= pop ? count_added - 6'd1 : count_added;
            room  <= turn_next_valid ? {4{free_next > 6'd0}} & (4'b0001 << turn_next) :
                     {free_next > 6'd3, free_next > 6'd2, free_next > 6'd1, free_next > 6'd0};
        end
    end

endmodule
