// ============================================================================
// tx_scheduler.v
// Output scheduler: queue, cell reader, pacer, transmit port
// ============================================================================

module tx_scheduler #(
    parameter OUTPUT      = 0,
    parameter QUEUE_DEPTH = 8,
    parameter TX_ENTRIES  = 10
) (
    input             clk,
    input             rst_n,
    input             scan_en,
    input      [3:0]  slot,

    // Descriptors from the four writers
    input      [3:0]  offer,
    input      [95:0] descriptor,
    output     [3:0]  room,

    // Pacing
    input      [15:0] pace_rate,
    input      [5:0]  pace_depth,
    input             pace_enable,
    input             pace_load,

    // Bank and link reads
    output reg        read_enable,
    output reg        read_upper,
    output reg [7:0]  read_cell,
    input      [511:0] bank_data,
    input      [7:0]  link_successor,

    // Release of read-out cells
    output            release_valid,
    output     [7:0]  release_cell,

    // Transmit port
    output     [31:0] tx_data,
    output            tx_valid,
    output            tx_sof,
    output            tx_eof,
    input             tx_ready
);

    localparam [3:0] HOME = OUTPUT;

    // ------------------------------------------------------------------------
    // Descriptor queue
    // ------------------------------------------------------------------------
    wire        front_valid;
    wire [23:0] front;
    wire        pop;

    // Each writer checks the same room for what it still owes
    wire [3:0] enqueue = offer & room;
    wire [3:0] waiting = offer & ~room;

    descriptor_queue #(
        .DEPTH (QUEUE_DEPTH),
        .WIDTH (24)
    ) u_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .enqueue     (enqueue),
        .waiting     (waiting),
        .data        (descriptor),
        .pop         (pop),
        .front_valid (front_valid),
        .front       (front),
        .room        (room)
    );

    wire [7:0] front_head   = front[7:0];
    wire [9:0] front_length = front[17:8];
    wire [5:0] front_count  = front[23:18];
    wire [2:0] front_last   = front_length[0] ? front_length[3:1] : front_length[3:1] - 3'd1;

    // ------------------------------------------------------------------------
    // Reader state
    // ------------------------------------------------------------------------
    reg       active;
    reg       phase_upper;
    reg [7:0] reader_cell;
    reg [5:0] cells_left;
    reg [2:0] bank_pointer;
    reg [2:0] last_bank;
    reg       last_single;
    reg       first_word;
    reg       await_link;

    wire pace_ready;
    wire tx_room;
    reg  release_room;

    // ------------------------------------------------------------------------
    // Phase and offset of the next slot
    // ------------------------------------------------------------------------
    // Registered one cycle ahead from slot + 2. An idle reader takes the home
    // phase that reaches bank 0 within 8 slots.
    localparam [3:0] FIRST_WAIT = HOME - 4'd1;

    reg       home_upper;
    reg       home_slot;
    reg [3:0] active_offset;

    wire [3:0] slot_ahead   = slot + 4'd2;
    wire [3:0] wait_ahead   = HOME - slot_ahead;
    wire [3:0] lower_ahead  = slot_ahead - {1'b0, HOME[2:0]};
    wire       upper_ahead  = (pop & ~active) ? home_upper : phase_upper;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            home_upper    <= FIRST_WAIT[3];
            home_slot     <= (HOME[2:0] == 3'd1);
            active_offset <= 4'd0;
        end else begin
            home_upper    <= wait_ahead[3];
            home_slot     <= (slot_ahead[2:0] == HOME[2:0]);
            active_offset <= {lower_ahead[3] ^ upper_ahead, lower_ahead[2:0]};
        end
    end

    wire       upper        = active ? phase_upper : home_upper;
    wire [3:0] offset       = active ? active_offset : 4'd0;

    // ------------------------------------------------------------------------
    // Read decision for the next slot
    // ------------------------------------------------------------------------
    // A frame taken from idle can only read bank 0 in this cycle, so the
    // arriving descriptor reaches the address register but not the
    // end-of-cell logic.
    wire       last_cell    = (cells_left == 6'd1);
    wire [2:0] cell_end     = last_cell ? last_bank : 3'd7;
    wire       cell_begin   = ~active | (bank_pointer == 3'd0);
    wire       bank_slot    = active ? (~active_offset[0] & (active_offset[3:1] == bank_pointer)) : home_slot;
    wire [7:0] use_cell     = active ? (await_link ? link_successor : reader_cell) : front_head;
    wire       use_first    = ~active | first_word;

    wire read_ready = bank_slot & tx_room & (~cell_begin | (pace_ready & release_room));
    wire data_read  = (active | front_valid) & read_ready;
    wire cell_done  = active & read_ready & (bank_pointer == cell_end);
    wire frame_done = cell_done & last_cell;
    wire link_read  = active & (offset == 4'd13) & (bank_pointer == 3'd7) & ~last_cell;
    wire link_take  = active & await_link & (offset == 4'd0);

    assign pop = front_valid & (~active | frame_done);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active       <= 1'b0;
            phase_upper  <= 1'b0;
            reader_cell         <= 8'd0;
            cells_left   <= 6'd0;
            bank_pointer <= 3'd0;
            last_bank    <= 3'd0;
            last_single  <= 1'b0;
            first_word   <= 1'b0;
            await_link   <= 1'b0;
        end else begin
            if (pop) begin
                active       <= 1'b1;
                reader_cell         <= front_head;
                cells_left   <= front_count;
                last_bank    <= front_last;
                last_single  <= front_length[0];
                bank_pointer <= {2'b00, ~active & data_read};
                first_word   <= active | ~data_read;
                await_link   <= 1'b0;
                if (!active)
                    phase_upper <= home_upper;
            end else if (frame_done) begin
                active       <= 1'b0;
            end else if (cell_done) begin
                bank_pointer <= 3'd0;
                cells_left   <= cells_left - 6'd1;
                await_link   <= 1'b1;
                first_word   <= 1'b0;
            end else if (data_read) begin
                bank_pointer <= bank_pointer + 3'd1;
                first_word   <= 1'b0;
            end

            // The successor reaches the link capture register two slots after
            // its read. A one-bank last cell can end the frame in that slot.
            if (link_take & ~pop) begin
                reader_cell       <= link_successor;
                await_link <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bank address register and read pipeline
    // ------------------------------------------------------------------------
    reg       issue_data;
    reg [2:0] issue_bank;
    reg       issue_sof;
    reg       issue_eof;
    reg       issue_single;
    reg       flight_data;
    reg [2:0] flight_bank;
    reg       flight_sof;
    reg       flight_eof;
    reg       flight_single;
    reg       arrive_data;
    reg [7:0] arrive_bank;
    reg       arrive_sof;
    reg       arrive_eof;
    reg       arrive_single;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable   <= 1'b0;
            read_upper    <= 1'b0;
            read_cell     <= 8'd0;
            issue_data    <= 1'b0;
            issue_bank    <= 3'd0;
            issue_sof     <= 1'b0;
            issue_eof     <= 1'b0;
            issue_single  <= 1'b0;
            flight_data   <= 1'b0;
            flight_bank   <= 3'd0;
            flight_sof    <= 1'b0;
            flight_eof    <= 1'b0;
            flight_single <= 1'b0;
            arrive_data   <= 1'b0;
            arrive_bank   <= 8'd0;
            arrive_sof    <= 1'b0;
            arrive_eof    <= 1'b0;
            arrive_single <= 1'b0;
        end else begin
            read_enable   <= data_read | link_read;
            read_upper    <= upper;
            read_cell     <= use_cell;
            issue_data    <= data_read;
            issue_bank    <= offset[3:1];
            issue_sof     <= use_first;
            issue_eof     <= frame_done;
            issue_single  <= frame_done & last_single;
            flight_data   <= issue_data;
            flight_bank   <= issue_bank;
            flight_sof    <= issue_sof;
            flight_eof    <= issue_eof;
            flight_single <= issue_single;
            arrive_data   <= flight_data;
            arrive_bank   <= 8'd1 << flight_bank;
            arrive_sof    <= flight_sof;
            arrive_eof    <= flight_eof;
            arrive_single <= flight_single;
        end
    end

    // Read crossbar leg
    reg [63:0] arrive_word;
    integer b;

    always @(*) begin
        arrive_word = 64'd0;
        for (b = 0; b < 8; b = b + 1)
            arrive_word = arrive_word | (bank_data[64*b +: 64] & {64{arrive_bank[b]}});
    end

    // ------------------------------------------------------------------------
    // Release list, one release in each slot with t mod 8 = OUTPUT - 1
    // ------------------------------------------------------------------------
    reg [7:0] release_entry0;
    reg [7:0] release_entry1;
    reg [7:0] release_entry2;
    reg [7:0] release_entry3;
    reg [1:0] release_write;
    reg [1:0] release_read;
    reg [2:0] release_count;

    wire       release_push       = cell_done;
    wire       release_pop        = release_valid & (slot[2:0] == HOME[2:0] - 3'd1);
    wire [2:0] release_count_next = release_count + {2'd0, release_push} - {2'd0, release_pop};

    assign release_valid = (release_count != 3'd0);
    assign release_cell  = (release_read == 2'd0) ? release_entry0 :
                           (release_read == 2'd1) ? release_entry1 :
                           (release_read == 2'd2) ? release_entry2 : release_entry3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_entry0 <= 8'd0;
            release_entry1 <= 8'd0;
            release_entry2 <= 8'd0;
            release_entry3 <= 8'd0;
            release_write  <= 2'd0;
            release_read   <= 2'd0;
            release_count  <= 3'd0;
            release_room   <= 1'b1;
        end else begin
            if (release_push) begin
                case (release_write)
                    2'd0: release_entry0 <= use_cell;
                    2'd1: release_entry1 <= use_cell;
                    2'd2: release_entry2 <= use_cell;
                    default: release_entry3 <= use_cell;
                endcase
                release_write <= release_write + 2'd1;
            end

            if (release_pop)
                release_read <= release_read + 2'd1;

            release_count <= release_count_next;
            release_room  <= (release_count_next != 3'd4);
        end
    end

    // ------------------------------------------------------------------------
    // Pacer and transmit stage
    // ------------------------------------------------------------------------
    pacer u_pacer (
        .clk    (clk),
        .rst_n  (rst_n),
        .rate   (pace_rate),
        .depth  (pace_depth),
        .enable (pace_enable),
        .load   (pace_load),
        .start  (data_read & cell_begin),
        .ready  (pace_ready)
    );

    transmit_buffer #(
        .ENTRIES (TX_ENTRIES)
    ) u_transmit (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .reserve         (data_read),
        .room            (tx_room),
        .incoming_valid  (arrive_data),
        .incoming_data   (arrive_word),
        .incoming_sof    (arrive_sof),
        .incoming_eof    (arrive_eof),
        .incoming_single (arrive_single),
        .tx_data         (tx_data),
        .tx_valid        (tx_valid),
        .tx_sof          (tx_sof),
        .tx_eof          (tx_eof),
        .tx_ready        (tx_ready)
    );

endmodule
