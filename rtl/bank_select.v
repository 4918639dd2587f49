// ============================================================================
// bank_select.v
// Slot owner select and write-through compare
// ============================================================================

module bank_select #(
    parameter WIDTH  = 64,
    parameter OFFSET = 0
) (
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
    // Phase owning this slot
    // ------------------------------------------------------------------------
    wire [3:0] phase = slot - OFFSET[3:0];
    wire [2:0] reader = phase[2:0];
    wire [1:0] writer = phase[2:1];

    wire       reader_read    = reader_enable[reader] & (reader_upper[reader] == phase[3]);
    wire [7:0] reader_address = reader_cell[8*reader +: 8];

    // ------------------------------------------------------------------------
    // Entry select
    // ------------------------------------------------------------------------
    wire older_parity  = ~writer_parity[writer];
    wire older_pending = entry_pending[2*writer + older_parity];

    wire [7:0] writer_pick;
    wire [7:0] select;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_entry
            wire match = entry_pending[i] & (entry_tag[8*i +: 8] == reader_address);

            // The older cell of the owning writer goes first
            localparam [1:0] ENTRY_WRITER = i / 2;
            localparam       ENTRY_PARITY = i % 2;

            assign writer_pick[i] = entry_pending[i] & (writer == ENTRY_WRITER) &
                                    ((older_parity == ENTRY_PARITY[0]) | ~older_pending);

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
