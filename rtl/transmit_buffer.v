// ============================================================================
// transmit_buffer.v
// Transmit entries and transmit port register
// ============================================================================

module transmit_buffer #(
    parameter ENTRIES = 10
) (
    input             clk,
    input             rst_n,
    input             scan_en,

    // Bank reads issued and arriving
    input             reserve,
    output reg        room,
    input             incoming_valid,
    input      [63:0] incoming_data,
    input             incoming_sof,
    input             incoming_eof,
    input             incoming_single,

    // Transmit port
    output reg [31:0] tx_data,
    output reg        tx_valid,
    output reg        tx_sof,
    output reg        tx_eof,
    input             tx_ready
);

    localparam [3:0] LAST  = ENTRIES - 1;
    localparam [3:0] COUNT = ENTRIES;

    reg [ENTRIES-1:0] write_select;
    reg [3:0]         read_pointer;
    reg [3:0] count;
    reg [3:0] reserved;
    reg       head_half;

    wire [64*ENTRIES-1:0] entry_data;
    wire [ENTRIES-1:0]    entry_sof;
    wire [ENTRIES-1:0]    entry_eof;
    wire [ENTRIES-1:0]    entry_single;

    // ------------------------------------------------------------------------
    // Next half-word for the port register
    // ------------------------------------------------------------------------
    wire        empty         = (count == 4'd0);
    wire [63:0] source_data   = empty ? incoming_data   : entry_data[64*read_pointer +: 64];
    wire        source_sof    = empty ? incoming_sof    : entry_sof[read_pointer];
    wire        source_eof    = empty ? incoming_eof    : entry_eof[read_pointer];
    wire        source_single = empty ? incoming_single : entry_single[read_pointer];
    wire        source_half   = ~empty & head_half;
    wire        source_valid  = ~empty | incoming_valid;
    wire        half_last     = source_half | source_single;

    // tx_ready reaches only this stage's next state
    wire load     = source_valid & (~tx_valid | tx_ready);
    wire consumed = load & half_last;
    wire pop      = consumed & ~empty;
    wire write    = incoming_valid & ~(consumed & empty);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_valid <= 1'b0;
            tx_sof   <= 1'b0;
            tx_eof   <= 1'b0;
        end else if (load) begin
            tx_valid <= 1'b1;
            tx_sof   <= source_sof & ~source_half;
            tx_eof   <= source_eof & half_last;
        end else if (tx_ready) begin
            tx_valid <= 1'b0;
        end
    end

    // Port data register
    wire port_clk;

    clock_gate u_port_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (port_clk)
    );

    always @(posedge port_clk or negedge rst_n) begin
        if (!rst_n)
            tx_data <= 32'd0;
        else
            tx_data <= source_half ? source_data[63:32] : source_data[31:0];
    end

    // ------------------------------------------------------------------------
    // Entries, clock gated
    // ------------------------------------------------------------------------
    // Arriving data is written into the entry at the write pointer even when
    // it goes straight to the port register. The pointer then stays, so the
    // entry is still free, and tx_ready stays off the gate enables.
    genvar i;
    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
            wire       entry_clk;
            reg [63:0] data;
            reg        sof;
            reg        eof;
            reg        single;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (incoming_valid & write_select[i]),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                data   <= incoming_data;
                sof    <= incoming_sof;
                eof    <= incoming_eof;
                single <= incoming_single;
            end

            assign entry_data[64*i +: 64] = data;
            assign entry_sof[i]           = sof;
            assign entry_eof[i]           = eof;
            assign entry_single[i]        = single;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pointers, occupancy and reservations
    // ------------------------------------------------------------------------
    wire [3:0] reserved_next = reserved + {3'd0, reserve} - {3'd0, consumed};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_select  <= {{(ENTRIES-1){1'b0}}, 1'b1};
            read_pointer  <= 4'd0;
            count         <= 4'd0;
            reserved      <= 4'd0;
            head_half     <= 1'b0;
            room          <= 1'b1;
        end else begin
            if (write)
                write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};

            if (pop)
                read_pointer <= (read_pointer == LAST) ? 4'd0 : read_pointer + 4'd1;

            count    <= count + {3'd0, write} - {3'd0, pop};
            reserved <= reserved_next;
            room     <= (reserved_next != COUNT);

            if (load)
                head_half <= ~half_last;
        end
    end


endmodule
