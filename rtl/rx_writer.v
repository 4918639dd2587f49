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
    output            lookup_before,
    input             lookup_mark,
    input             slot_taken,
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
    output reg [7:0]  offer,
    output reg [23:0] descriptor,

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
    reg  [1:0] next_state;
    reg        next_hit;
    reg  [7:0] next_mask;
    reg [5:0]  saved_index;
    reg [17:0] saved_tag;
    reg [7:0]  stock0;
    reg [7:0]  stock1;
    reg [1:0]  stock_count;
    reg [7:0]  link_tag0;
    reg [7:0]  link_tag1;
    reg [7:0]  link_successor0;
    reg [7:0]  link_successor1;
    reg        move_ready;
    reg        index_last;
    reg        index_before_last;

    wire [7:0] current_cell    = parity ? cell_tag1 : cell_tag0;
    wire       cell_start      = (word_index[3:0] == 4'd0);
    wire       last_word       = head_eof | index_last;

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

    // Frames stay in lane order, so nothing moves while a descriptor is owed.
    // The move decision is taken one cycle ahead into move_ready, which keeps
    // the offer to the schedulers a flop output.
    wire move = head_valid & move_ready;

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

    wire port_clk;
    wire skid_clk;

    clock_gate u_port_gate (
        .clk       (clk),
        .enable    (accept_word),
        .scan_en   (scan_en),
        .gated_clk (port_clk)
    );

    clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (skid_load),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always @(posedge port_clk)
        port_data <= rx_data;

    always @(posedge skid_clk)
        skid_data <= port_data;

    // ------------------------------------------------------------------------
    // Route lookup
    // ------------------------------------------------------------------------
    // A first word held behind the head word is looked up early into the
    // next-frame route, so that a route write never waits for a head word
    // that waits for a cell.
    wire next_first  = skid_valid & port_valid & port_start & ~port_eof;
    wire head_lookup = head_valid & start_frame & (route_state == ROUTE_EMPTY) & ~lookup_pending &
                       (next_state == ROUTE_EMPTY);
    wire main_lookup = lookup_pending | head_lookup;
    wire next_wanted = next_first & (next_state == ROUTE_EMPTY);
    wire next_lookup = next_wanted & ~main_lookup;
    wire issue       = lookup_valid & (slot[1:0] == LANE) & ~slot_taken;
    wire issue_main  = issue & main_lookup;
    wire issue_next  = issue & ~main_lookup;
    wire route_clear = move & (early_end | admit_point);
    wire take_next   = move & start_frame & (next_state != ROUTE_EMPTY);

    wire [31:0] lookup_word = (skid_valid & skid_start & ~skid_eof) ? skid_data : port_data;

    assign lookup_valid = main_lookup | next_lookup;
    assign lookup_index = lookup_pending ? saved_index : lookup_word[5:0];
    assign lookup_tag   = lookup_pending ? saved_tag   : lookup_word[23:6];

    wire       route_result    = result_valid & (route_state == ROUTE_WAIT);
    wire       next_result     = result_valid & (next_state == ROUTE_WAIT);
    reg  [1:0] route_state_next;
    reg        lookup_pending_next;
    reg  [1:0] next_state_next;

    always @(*) begin
        route_state_next    = route_state;
        lookup_pending_next = lookup_pending;
        if (route_clear) begin
            route_state_next    = ROUTE_EMPTY;
            lookup_pending_next = 1'b0;
        end else if (take_next) begin
            route_state_next    = next_result ? ROUTE_HAVE : next_state;
        end else if (issue_main) begin
            route_state_next    = ROUTE_WAIT;
            lookup_pending_next = 1'b0;
        end else if (route_result) begin
            route_state_next    = ROUTE_HAVE;
        end else if (move & start_frame & (route_state == ROUTE_EMPTY)) begin
            lookup_pending_next = 1'b1;
        end
    end

    always @(*) begin
        next_state_next = next_state;
        if (take_next)
            next_state_next = ROUTE_EMPTY;
        else if (issue_next)
            next_state_next = ROUTE_WAIT;
        else if (next_result)
            next_state_next = ROUTE_HAVE;
    end

    wire       next_hit_next   = next_result ? result_hit  : next_hit;
    wire [7:0] next_mask_next  = next_result ? result_mask : next_mask;
    wire       route_hit_step  = route_result ? result_hit  : route_hit;
    wire [7:0] route_mask_step = route_result ? result_mask : route_mask;
    wire       route_hit_next  = take_next ? next_hit_next  : route_hit_step;
    wire [7:0] route_mask_next = take_next ? next_mask_next : route_mask_step;

    // The move decision and the offer read the route as if no next-frame
    // route were taken, since the word after a first word never completes or
    // admits a frame. This keeps the take off their paths.
    wire       route_step_have = ~route_clear & ~issue_main & (route_result | (route_state == ROUTE_HAVE));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            route_state    <= ROUTE_EMPTY;
            route_hit      <= 1'b0;
            route_mask     <= 8'd0;
            lookup_pending <= 1'b0;
            saved_index    <= 6'd0;
            saved_tag      <= 18'd0;
            next_state     <= ROUTE_EMPTY;
            next_hit       <= 1'b0;
            next_mask      <= 8'd0;
        end else begin
            route_state    <= route_state_next;
            lookup_pending <= lookup_pending_next;
            route_hit      <= route_hit_next;
            route_mask     <= route_mask_next;
            next_state     <= next_state_next;
            next_hit       <= next_hit_next;
            next_mask      <= next_mask_next;

            if (move & start_frame) begin
                saved_index <= head_data[5:0];
                saved_tag   <= head_data[23:6];
            end
        end
    end

    // First words held when a route write arrives, counted down as their
    // lookups issue or their frames end before the lookup
    reg  [1:0] before_count;
    wire [1:0] held_first = {1'b0, main_lookup} + {1'b0, next_wanted};
    wire       lookup_gone = issue | (route_clear & lookup_pending);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            before_count <= 2'd0;
        else if (lookup_mark)
            before_count <= held_first - {1'b0, lookup_gone};
        else if (lookup_gone & (before_count != 2'd0))
            before_count <= before_count - 2'd1;
    end

    assign lookup_before = (before_count != 2'd0);

    // ------------------------------------------------------------------------
    // Frame progress
    // ------------------------------------------------------------------------
    reg [1:0] mode_next;
    reg [9:0] word_index_next;
    reg [7:0] head_cell_next;

    always @(*) begin
        mode_next       = mode;
        word_index_next = word_index;
        head_cell_next  = head_cell;
        if (move) begin
            if (start_frame) begin
                mode_next       = ADMIT;
                word_index_next = 10'd1;
                head_cell_next  = stock0;
            end else if (drop | finish) begin
                mode_next       = head_eof ? IDLE : DISCARD;
            end else if (in_admit) begin
                mode_next       = admit_point ? STORE : ADMIT;
                word_index_next = word_index + 10'd1;
            end else if (in_store) begin
                word_index_next = word_index + 10'd1;
            end else if (head_eof) begin
                mode_next       = IDLE;
            end
        end
    end

    wire parity_next = parity ^ new_cell;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode       <= IDLE;
            word_index <= 10'd0;
            parity     <= 1'b0;
            cell_tag0  <= 8'd0;
            cell_tag1  <= 8'd0;
            head_cell  <= 8'd0;
            index_last        <= 1'b0;
            index_before_last <= 1'b0;
        end else begin
            mode       <= mode_next;
            word_index <= word_index_next;
            index_last        <= (word_index_next == LAST_INDEX);
            index_before_last <= (word_index_next == LAST_INDEX - 10'd1);
            head_cell  <= head_cell_next;
            parity     <= parity_next;

            if (new_cell & parity)
                cell_tag0 <= stock0;

            if (new_cell & ~parity)
                cell_tag1 <= stock0;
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

    wire bind_valid_next = pop_stock | (bind_valid & (slot[1:0] != LANE));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bind_valid <= 1'b0;
            bind_cell  <= 8'd0;
            bind_count <= 4'd0;
        end else begin
            bind_valid <= bind_valid_next;
            if (pop_stock) begin
                bind_cell  <= stock0;
                bind_count <= destinations;
            end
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
    // Only a cell-starting word inside a frame sets an entry, for the cell it
    // ends. The last cell of a frame gets none because no reader reads it, so
    // a frame's last word never waits for a link slot.
    wire       link_previous = move & store_start;
    wire [1:0] link_set      = {link_previous & parity, link_previous & ~parity};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_pending    <= 2'b00;
            link_tag0       <= 8'd0;
            link_tag1       <= 8'd0;
            link_successor0 <= 8'd0;
            link_successor1 <= 8'd0;
        end else begin
            link_pending <= (link_pending & ~link_written) | link_set;

            if (link_set[0]) begin
                link_tag0       <= current_cell;
                link_successor0 <= stock0;
            end

            if (link_set[1]) begin
                link_tag1       <= current_cell;
                link_successor1 <= stock0;
            end
        end
    end

    // Every entry written is for a full cell
    assign link_data = {1'b0, 7'd64, link_successor1, 1'b0, 7'd64, link_successor0};
    assign link_tag  = {link_tag1, link_tag0};

    // ------------------------------------------------------------------------
    // Move decision for the next cycle
    // ------------------------------------------------------------------------
    function move_allowed;
        input       start;
        input       eof;
        input [1:0] state;
        input       index_admit;
        input       index_cell;
        input       cell_parity_in;
        input       stock_ready;
        input [15:0] pending;
        input [1:0] links;
        input       bind_ready;
        input       have_route;
        input       hit;
        reg in_admit_at;
        reg in_store_at;
        reg admit_at;
        reg starts_cell;
        reg entries_free;
        reg link_free;
        begin
            in_admit_at  = ~start & (state == ADMIT);
            in_store_at  = ~start & (state == STORE);
            admit_at     = in_admit_at & index_admit;
            starts_cell  = index_cell;
            entries_free = stock_ready & ~|(cell_parity_in ? pending[7:0] : pending[15:8]);
            link_free    = ~links[cell_parity_in];

            if (start & eof)
                move_allowed = 1'b1;
            else if (start)
                move_allowed = entries_free;
            else if (admit_at)
                move_allowed = have_route & (~hit | bind_ready);
            else if (in_store_at)
                move_allowed = ~starts_cell | (entries_free & link_free & bind_ready);
            else
                move_allowed = 1'b1;
        end
    endfunction

    function frame_complete;
        input       start;
        input       eof;
        input [1:0] state;
        input       index_admit;
        input       index_end;
        input       hit;
        begin
            frame_complete = (~start & (state == ADMIT) & index_admit & hit & eof) |
                             (~start & (state == STORE) & (eof | index_end));
        end
    endfunction

    // Written entries and granted cells of this cycle are left out, which
    // only delays a move by a cycle and keeps the bank selects and the
    // buffer manager off this path.
    wire [15:0] pending_after = (entry_pending & ~entry_cancel) | entry_set;
    wire [1:0]  links_after   = link_pending | link_set;
    wire        stock_after   = pop_stock ? (stock_count == 2'd2) : (stock_count != 2'd0);
    wire [1:0]  slot_next     = slot[1:0] + 2'd1;
    wire        bind_ready    = ~bind_valid_next | (slot_next[1:0] == LANE);
    wire        route_after   = route_step_have;

    // Next word index tests, taken from the current index and the registered
    // end tests, to keep the index increment off the offer path
    wire index_step       = move & (in_admit | in_store) & ~drop & ~finish;
    wire index_hold       = ~(move & start_frame) & ~index_step;
    wire next_index_admit = index_step ? (word_index[2:0] == 3'd5) :
                                         index_hold & (word_index[2:0] == 3'd6);
    wire next_index_cell  = index_step ? (word_index[3:0] == 4'd15) :
                                         index_hold & (word_index[3:0] == 4'd0);
    wire next_index_end   = index_step ? index_before_last : index_hold & index_last;

    // Next head word, either already held or arriving from the pins. The pin
    // flags only steer the last multiplexers, because they arrive late.
    wire held_valid      = skid_valid ? (~move | port_valid) : (port_valid & ~move);
    wire held_start      = (skid_valid & ~move) ? skid_start : port_start;
    wire held_eof        = (skid_valid & ~move) ? skid_eof   : port_eof;
    wire head_from_pins  = accept_word & ~held_valid;

    wire held_allowed = move_allowed(held_start, held_eof, mode_next, next_index_admit, next_index_cell,
                                     parity_next, stock_after, pending_after, links_after,
                                     bind_ready, route_after, route_hit_step);
    wire last_allowed = move_allowed(~accept_open, 1'b1, mode_next, next_index_admit, next_index_cell,
                                     parity_next, stock_after, pending_after, links_after,
                                     bind_ready, route_after, route_hit_step);
    wire more_allowed = move_allowed(~accept_open, 1'b0, mode_next, next_index_admit, next_index_cell,
                                     parity_next, stock_after, pending_after, links_after,
                                     bind_ready, route_after, route_hit_step);
    wire held_complete = frame_complete(held_start, held_eof, mode_next, next_index_admit,
                                        next_index_end, route_hit_step);
    wire last_complete = frame_complete(~accept_open, 1'b1, mode_next, next_index_admit,
                                        next_index_end, route_hit_step);
    wire more_complete = frame_complete(~accept_open, 1'b0, mode_next, next_index_admit,
                                        next_index_end, route_hit_step);

    wire pins_allowed  = rx_eof ? last_allowed  : more_allowed;
    wire pins_complete = rx_eof ? last_complete : more_complete;

    wire [7:0] owed_next       = offer & ~queue_room;
    wire       move_ready_next = ~|owed_next & (head_from_pins ? pins_allowed : held_allowed);

    // The valid pin only gates the finished case of a word from the pins
    wire finish_held = held_valid & held_allowed & held_complete;
    wire finish_pins = pins_allowed & pins_complete;
    wire finish_next = ~|owed_next & (finish_held | (accept_word & ~held_valid & finish_pins));

    // ------------------------------------------------------------------------
    // Descriptor offer: head cell, length in words, cell count
    // ------------------------------------------------------------------------
    // The offer goes out in the cycle in which the last word moves and stays
    // for the outputs that had no room.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            move_ready <= 1'b0;
            offer      <= 8'd0;
            descriptor <= 24'd0;
        end else begin
            move_ready <= move_ready_next;
            offer      <= owed_next | ({8{finish_next}} & route_mask_step);
            // Loaded whenever nothing is owed, so the pins stay off its enable
            if (~|owed_next)
                descriptor <= {word_index_next[9:4] + 6'd1, word_index_next + 10'd1, head_cell_next};
        end
    end

    // ------------------------------------------------------------------------
    // Ready and status events
    // ------------------------------------------------------------------------
    // The seventh word is accepted only once the frame's lookup has issued,
    // which keeps the first-word latency when a register access took the
    // lane's lookup slot.
    reg  [2:0] frame_words;
    wire       open_next   = accept ? ~rx_eof & (accept_open | rx_sof) : accept_open;
    wire [2:0] words_next  = ~accept_word ? frame_words :
                             ~accept_open ? 3'd1 :
                             (frame_words == 3'd7) ? 3'd7 : frame_words + 3'd1;
    wire       hold_seventh = open_next & (words_next == 3'd6) & (route_state == ROUTE_EMPTY);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            frame_words <= 3'd0;
        else
            frame_words <= words_next;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_ready      <= 1'b0;
            runt_event    <= 1'b0;
            noroute_event <= 1'b0;
            trunc_event   <= 1'b0;
            stray_event   <= 1'b0;
        end else begin
            rx_ready      <= ~(port_valid_next & skid_valid_next) & ~|owed_next & ~hold_seventh;
            runt_event    <= move & (start_runt | early_end);
            noroute_event <= move & admit_drop;
            trunc_event   <= move & in_store & index_last & ~head_eof;
            stray_event   <= accept_stray;
        end
    end

endmodule
