// ============================================================================
// rx_writer.v
// Receive lane writer: framing, admission, cell buffer
// ============================================================================

module rx_writer #(
    parameter LANE = 0
) (
    input             clk,
    input             rst_n,
    input             scan_en,
    input      [3:0]  slot,

    // Receive port
    input      [31:0] rx_data,
    input             rx_valid,
    input             rx_sof,
    input             rx_eof,
    output reg        rx_ready,

    // Route lookup
    output            lookup_valid,
    output     [5:0]  lookup_index,
    output     [17:0] lookup_tag,
    output            lookup_hold,
    input             result_valid,
    input             result_hit,
    input      [7:0]  result_mask,

    // Buffer manager transaction
    output reg        bind_valid,
    output reg [7:0]  bind_cell,
    output reg [3:0]  bind_count,
    output            stock_request,
    input             grant_valid,
    input      [7:0]  grant_cell,

    // Cell buffer, entry index parity*8+bank
    output     [1023:0] entry_data,
    output reg [15:0] entry_pending,
    output     [15:0] entry_tag,
    output            cell_parity,
    input      [15:0] entry_written,

    // Link entries, index parity
    output     [31:0] link_data,
    output reg [1:0]  link_pending,
    output     [15:0] link_tag,
    input      [1:0]  link_written,

    // Descriptors
    input      [7:0]  queue_room,
    output     [7:0]  enqueue,
    output     [23:0] descriptor,

    // Status events
    output reg        runt_event,
    output reg        noroute_event,
    output reg        trunc_event,
    output reg        stray_event
);

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] ADMIT   = 2'd1;
    localparam [1:0] STORE   = 2'd2;
    localparam [1:0] DISCARD = 2'd3;

    localparam [1:0] ROUTE_EMPTY = 2'd0;
    localparam [1:0] ROUTE_WAIT  = 2'd1;
    localparam [1:0] ROUTE_HAVE  = 2'd2;

    localparam [9:0] LAST_INDEX = 10'd534;

    // ------------------------------------------------------------------------
    // Input stage: port register and skid register
    // ------------------------------------------------------------------------
    reg        port_valid;
    reg        port_start;
    reg        port_eof;
    reg [31:0] port_data;
    reg        skid_valid;
    reg        skid_start;
    reg        skid_eof;
    reg [31:0] skid_data;
    reg        accept_open;

    wire accept       = rx_valid & rx_ready;
    wire accept_stray = accept & ~rx_sof & ~accept_open;
    wire accept_word  = accept & ~accept_stray;

    wire        head_valid = skid_valid | port_valid;
    wire [31:0] head_data  = skid_valid ? skid_data  : port_data;
    wire        head_start = skid_valid ? skid_start : port_start;
    wire        head_eof   = skid_valid ? skid_eof   : port_eof;

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------
    reg [1:0]  mode;
    reg [9:0]  word_index;
    reg        parity;
    reg [7:0]  cell_tag0;
    reg [7:0]  cell_tag1;
    reg [7:0]  head_cell;
    reg [1:0]  route_state;
    reg        route_hit;
    reg [7:0]  route_mask;
    reg        lookup_pending;
    reg [5:0]  saved_index;
    reg [17:0] saved_tag;
    reg [7:0]  stock0;
    reg [7:0]  stock1;
    reg [1:0]  stock_count;
    reg [7:0]  link_tag0;
    reg [7:0]  link_tag1;
    reg [15:0] link_word0;
    reg [15:0] link_word1;
    reg [7:0]  owed;
    reg [23:0] owed_descriptor;

    wire       owed_clear      = ~|owed;
    wire [7:0] current_cell    = parity ? cell_tag1 : cell_tag0;
    wire [7:0] pending_other   = parity ? entry_pending[7:0] : entry_pending[15:8];
    wire       link_busy       = link_pending[parity];
    wire       bind_free       = ~bind_valid | (slot[1:0] == LANE);
    wire       route_ready     = (route_state == ROUTE_HAVE);
    wire       start_ready     = (stock_count != 2'd0) & ~|pending_other;
    wire       cell_start      = (word_index[3:0] == 4'd0);
    wire       last_word       = head_eof | (word_index == LAST_INDEX);

    // ------------------------------------------------------------------------
    // Head word decode
    // ------------------------------------------------------------------------
    wire start_runt   = head_start & head_eof;
    wire start_frame  = head_start & ~head_eof;
    wire in_admit     = ~head_start & (mode == ADMIT);
    wire in_store     = ~head_start & (mode == STORE);
    wire admit_point  = in_admit & (word_index[2:0] == 3'd6);
    wire early_end    = in_admit & ~admit_point & head_eof;
    wire admit_ok     = admit_point & route_hit;
    wire admit_drop   = admit_point & ~route_hit;
    wire store_start  = in_store & cell_start;
    wire complete     = (admit_ok & head_eof) | (in_store & last_word);
    wire complete_parity = store_start ? ~parity : parity;

    reg can_move;

    always @(*) begin
        if (start_runt)
            can_move = 1'b1;
        else if (start_frame)
            can_move = start_ready;
        else if (admit_point)
            can_move = route_ready & (~route_hit | (bind_free & (~head_eof | ~link_busy)));
        else if (in_store)
            can_move = (~cell_start | (start_ready & ~link_busy & bind_free)) &
                       (~last_word | ~link_pending[complete_parity]);
        else
            can_move = 1'b1;
    end

    // Frames stay in lane order, so nothing moves while a descriptor is owed
    wire move = head_valid & owed_clear & can_move;

    wire drop       = move & (early_end | admit_drop);
    wire store      = move & (start_frame | (in_admit & ~early_end & ~admit_drop) | in_store);
    wire new_cell   = move & (start_frame | store_start);
    wire pop_stock  = move & (admit_ok | store_start);
    wire finish     = move & complete;

    wire       store_parity = (start_frame | store_start) ? ~parity : parity;
    wire [2:0] store_bank   = start_frame ? 3'd0 : word_index[3:1];
    wire       store_half   = ~start_frame & word_index[0];

    // ------------------------------------------------------------------------
    // Input stage update
    // ------------------------------------------------------------------------
    wire port_valid_next = accept_word | (port_valid & ~move);
    wire skid_valid_next = skid_valid ? (~move | port_valid) : (port_valid & ~move & accept_word);
    wire skid_load       = port_valid & (skid_valid ? move : (~move & accept_word));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid  <= 1'b0;
            port_start  <= 1'b0;
            port_eof    <= 1'b0;
            skid_valid  <= 1'b0;
            skid_start  <= 1'b0;
            skid_eof    <= 1'b0;
            accept_open <= 1'b0;
        end else begin
            port_valid <= port_valid_next;
            skid_valid <= skid_valid_next;

            if (accept)
                accept_open <= ~rx_eof & (accept_open | rx_sof);

            if (accept_word) begin
                port_start <= ~accept_open;
                port_eof   <= rx_eof;
            end

            if (skid_load) begin
                skid_start <= port_start;
                skid_eof   <= port_eof;
            end
        end
    end

    always @(posedge clk) begin
        if (accept_word)
            port_data <= rx_data;

        if (skid_load)
            skid_data <= port_data;
    end

    // ------------------------------------------------------------------------
    // Route lookup
    // ------------------------------------------------------------------------
    wire head_lookup = head_valid & start_frame & (route_state == ROUTE_EMPTY) & ~lookup_pending;
    wire issue       = lookup_valid & (slot[1:0] == LANE);
    wire route_clear = move & (early_end | admit_point);

    assign lookup_valid = lookup_pending | head_lookup;
    assign lookup_index = lookup_pending ? saved_index : head_data[5:0];
    assign lookup_tag   = lookup_pending ? saved_tag   : head_data[23:6];
    assign lookup_hold  = lookup_valid | (skid_valid & port_valid & port_start & ~port_eof);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            route_state    <= ROUTE_EMPTY;
            route_hit      <= 1'b0;
            route_mask     <= 8'd0;
            lookup_pending <= 1'b0;
            saved_index    <= 6'd0;
            saved_tag      <= 18'd0;
        end else begin
            if (route_clear) begin
                route_state    <= ROUTE_EMPTY;
                lookup_pending <= 1'b0;
            end else if (issue) begin
                route_state    <= ROUTE_WAIT;
                lookup_pending <= 1'b0;
            end else if (result_valid & (route_state == ROUTE_WAIT)) begin
                route_state    <= ROUTE_HAVE;
            end else if (move & start_frame & (route_state == ROUTE_EMPTY)) begin
                lookup_pending <= 1'b1;
            end

            if (result_valid & (route_state == ROUTE_WAIT)) begin
                route_hit  <= result_hit;
                route_mask <= result_mask;
            end

            if (move & start_frame) begin
                saved_index <= head_data[5:0];
                saved_tag   <= head_data[23:6];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame progress
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode       <= IDLE;
            word_index <= 10'd0;
            parity     <= 1'b0;
            cell_tag0  <= 8'd0;
            cell_tag1  <= 8'd0;
            head_cell  <= 8'd0;
        end else if (move) begin
            if (start_frame) begin
                mode       <= ADMIT;
                word_index <= 10'd1;
                head_cell  <= stock0;
            end else if (drop) begin
                mode       <= head_eof ? IDLE : DISCARD;
            end else if (finish) begin
                mode       <= head_eof ? IDLE : DISCARD;
            end else if (in_admit) begin
                mode       <= admit_point ? STORE : ADMIT;
                word_index <= word_index + 10'd1;
            end else if (in_store) begin
                word_index <= word_index + 10'd1;
            end else if (head_eof) begin
                mode       <= IDLE;
            end

            if (new_cell) begin
                parity <= ~parity;
                if (parity)
                    cell_tag0 <= stock0;
                else
                    cell_tag1 <= stock0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stock of granted cells
    // ------------------------------------------------------------------------
    assign stock_request = (stock_count != 2'd2);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stock0      <= 8'd0;
            stock1      <= 8'd0;
            stock_count <= 2'd0;
        end else begin
            case ({pop_stock, grant_valid})
                2'b01: begin
                    if (stock_count == 2'd0)
                        stock0 <= grant_cell;
                    else
                        stock1 <= grant_cell;
                    stock_count <= stock_count + 2'd1;
                end
                2'b10: begin
                    stock0      <= stock1;
                    stock_count <= stock_count - 2'd1;
                end
                2'b11: begin
                    if (stock_count == 2'd1)
                        stock0 <= grant_cell;
                    else begin
                        stock0 <= stock1;
                        stock1 <= grant_cell;
                    end
                end
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Bind request, taken in the lane's transaction slot
    // ------------------------------------------------------------------------
    wire [3:0] destinations = {3'd0, route_mask[0]} + {3'd0, route_mask[1]} +
                              {3'd0, route_mask[2]} + {3'd0, route_mask[3]} +
                              {3'd0, route_mask[4]} + {3'd0, route_mask[5]} +
                              {3'd0, route_mask[6]} + {3'd0, route_mask[7]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bind_valid <= 1'b0;
            bind_cell  <= 8'd0;
            bind_count <= 4'd0;
        end else if (pop_stock) begin
            bind_valid <= 1'b1;
            bind_cell  <= stock0;
            bind_count <= destinations;
        end else if (slot[1:0] == LANE) begin
            bind_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Cell buffer: two entries per bank, written by halves
    // ------------------------------------------------------------------------
    wire [15:0] entry_set;

    genvar e;
    generate
        for (e = 0; e < 16; e = e + 1) begin : g_entry
            localparam       ENTRY_PARITY = e / 8;
            localparam [2:0] ENTRY_BANK   = e % 8;

            wire target = store & (store_parity == ENTRY_PARITY[0]) & (store_bank == ENTRY_BANK);
            wire low_clk;
            wire high_clk;
            reg [31:0] low_half;
            reg [31:0] high_half;

            clock_gate u_low_gate (
                .clk       (clk),
                .enable    (target & ~store_half),
                .scan_en   (scan_en),
                .gated_clk (low_clk)
            );

            clock_gate u_high_gate (
                .clk       (clk),
                .enable    (target & store_half),
                .scan_en   (scan_en),
                .gated_clk (high_clk)
            );

            always @(posedge low_clk)
                low_half <= head_data;

            always @(posedge high_clk)
                high_half <= head_data;

            assign entry_data[64*e +: 64] = {high_half, low_half};
            assign entry_set[e]           = target & (store_half | complete);
        end
    endgenerate

    wire [15:0] entry_cancel = {{8{drop & parity}}, {8{drop & ~parity}}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            entry_pending <= 16'd0;
        else
            entry_pending <= (entry_pending & ~entry_written & ~entry_cancel) | entry_set;
    end

    assign entry_tag   = {cell_tag1, cell_tag0};
    assign cell_parity = parity;

    // ------------------------------------------------------------------------
    // Link entries
    // ------------------------------------------------------------------------
    wire [7:0] complete_cell  = store_start ? stock0 : current_cell;
    wire [4:0] cell_words     = {1'b0, word_index[3:0]} + 5'd1;
    wire [15:0] full_link     = {1'b0, 7'd64, stock0};
    wire [15:0] last_link     = {1'b0, cell_words, 2'b00, stock0};
    wire       link_previous  = move & store_start;
    wire [1:0] link_set;

    assign link_set[0] = (link_previous & ~parity) | (finish & ~complete_parity);
    assign link_set[1] = (link_previous & parity)  | (finish & complete_parity);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_pending <= 2'b00;
            link_tag0    <= 8'd0;
            link_tag1    <= 8'd0;
            link_word0   <= 16'd0;
            link_word1   <= 16'd0;
        end else begin
            link_pending <= (link_pending & ~link_written) | link_set;

            if (link_previous & ~parity) begin
                link_tag0  <= current_cell;
                link_word0 <= full_link;
            end else if (finish & ~complete_parity) begin
                link_tag0  <= complete_cell;
                link_word0 <= last_link;
            end

            if (link_previous & parity) begin
                link_tag1  <= current_cell;
                link_word1 <= full_link;
            end else if (finish & complete_parity) begin
                link_tag1  <= complete_cell;
                link_word1 <= last_link;
            end
        end
    end

    assign link_data = {link_word1, link_word0};
    assign link_tag  = {link_tag1, link_tag0};

    // ------------------------------------------------------------------------
    // Descriptor: head cell, length in words, cell count
    // ------------------------------------------------------------------------
    wire [23:0] fresh_descriptor = {word_index[9:4] + 6'd1, word_index + 10'd1, head_cell};
    wire [7:0]  offer = owed_clear ? ({8{finish}} & route_mask) : owed;
    wire [7:0]  owed_next = offer & ~queue_room;

    assign descriptor = owed_clear ? fresh_descriptor : owed_descriptor;
    assign enqueue    = offer & queue_room;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owed            <= 8'd0;
            owed_descriptor <= 24'd0;
        end else begin
            owed <= owed_next;
            if (owed_clear)
                owed_descriptor <= fresh_descriptor;
        end
    end

    // ------------------------------------------------------------------------
    // Ready and status events
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_ready      <= 1'b0;
            runt_event    <= 1'b0;
            noroute_event <= 1'b0;
            trunc_event   <= 1'b0;
            stray_event   <= 1'b0;
        end else begin
            rx_ready      <= ~(port_valid_next & skid_valid_next) & ~|owed_next;
            runt_event    <= move & (start_runt | early_end);
            noroute_event <= move & admit_drop;
            trunc_event   <= move & in_store & (word_index == LAST_INDEX) & ~head_eof;
            stray_event   <= accept_stray;
        end
    end

endmodule
