// ============================================================================
// bank_select.v
// Slot owner select and write-through compare
// ============================================================================

module bank_select #(
    parameter WIDTH  = 64,
    parameter OFFSET = 0
) (
    input                clk,
    input                rst_n,
    input  [3:0]         slot,

    // Reader requests, one per output
    input  [7:0]         reader_enable,
    input  [7:0]         reader_upper,
    input  [63:0]        reader_cell,

    // Writer entries, index 2w+parity
    input  [7:0]         entry_pending,
    input  [63:0]        entry_tag,
    input  [8*WIDTH-1:0] entry_data,
    input  [3:0]         writer_parity,
    output [7:0]         entry_written,

    // Macro pins
    output               memory_enable,
    output               write_enable,
    output               read_enable,
    output [7:0]         address,
    output [WIDTH-1:0]   write_data
);

    // ------------------------------------------------------------------------
    // Owner of the next slot
    // ------------------------------------------------------------------------
    // The slot counter is free-running, so the owner of the next slot is
    // decoded here one cycle early into this bank's own one-hot registers.
    // That keeps the counter's fanout and the phase decode off the macro pins.
    localparam [3:0] RESET_PHASE = 4'd0 - OFFSET[3:0];

    wire [3:0] phase_next = slot + 4'd1 - OFFSET[3:0];

    reg [7:0] lower_owner;
    reg [7:0] upper_owner;
    reg [7:0] reader_owner;
    reg [3:0] writer_owner;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lower_owner  <= {7'd0, ~RESET_PHASE[3]} << RESET_PHASE[2:0];
            upper_owner  <= {7'd0,  RESET_PHASE[3]} << RESET_PHASE[2:0];
            reader_owner <= 8'd1 << RESET_PHASE[2:0];
            writer_owner <= 4'd1 << RESET_PHASE[2:1];
        end else begin
            lower_owner  <= {7'd0, ~phase_next[3]} << phase_next[2:0];
            upper_owner  <= {7'd0,  phase_next[3]} << phase_next[2:0];
            reader_owner <= 8'd1 << phase_next[2:0];
            writer_owner <= 4'd1 << phase_next[2:1];
        end
    end

    // ------------------------------------------------------------------------
    // Reader request of this slot
    // ------------------------------------------------------------------------
    wire [7:0] reader_hit = reader_enable & ((lower_owner & ~reader_upper) |
                                             (upper_owner &  reader_upper));
    wire       reader_read = |reader_hit;

    reg [7:0] reader_address;
    integer r;

    always @(*) begin
        reader_address = 8'd0;
        for (r = 0; r < 8; r = r + 1)
            reader_address = reader_address | (reader_cell[8*r +: 8] & {8{reader_owner[r]}});
    end

    // ------------------------------------------------------------------------
    // Entry select
    // ------------------------------------------------------------------------
    wire [7:0] writer_pick;
    wire [7:0] select;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_entry
            localparam [1:0] ENTRY_WRITER = i / 2;
            localparam       ENTRY_PARITY = i % 2;

            wire match = entry_pending[i] & (entry_tag[8*i +: 8] == reader_address);

            // The older cell of the owning writer goes first
            wire entry_older = ENTRY_PARITY[0] ^ writer_parity[ENTRY_WRITER];

            assign writer_pick[i] = entry_pending[i] & writer_owner[ENTRY_WRITER] &
                                    (entry_older | ~entry_pending[i ^ 1]);

            assign select[i] = reader_read ? match : writer_pick[i];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Address and write data
    // ------------------------------------------------------------------------
    reg [7:0]       pick_tag;
    reg [WIDTH-1:0] pick_data;
    integer k;

    always @(*) begin
        pick_tag  = 8'd0;
        pick_data = {WIDTH{1'b0}};
        for (k = 0; k < 8; k = k + 1) begin
            pick_tag  = pick_tag | (entry_tag[8*k +: 8] & {8{writer_pick[k]}});
            pick_data = pick_data | (entry_data[WIDTH*k +: WIDTH] & {WIDTH{select[k]}});
        end
    end

    assign write_enable  = |select;
    assign read_enable   = reader_read;
    assign memory_enable = write_enable | read_enable;
    assign address       = reader_read ? reader_address : pick_tag;
    assign write_data    = pick_data;
    assign entry_written = select;

endmodule
