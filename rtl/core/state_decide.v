// ============================================================================
// state_decide.v
// Decision pipeline: classify, decide, compose, serialize writes
// ============================================================================

`include "hcfw_defs.vh"

// Ways are numbered j = 0..3: ways 0 and 1 of the primary bucket P, then
// ways 0 and 1 of the secondary bucket S. Way 0 of a bucket also holds the
// bucket's overflow count, so every rewrite of a way-0 state word carries
// the count along. The engine launches decisions at least four cycles
// apart, which the serializer relies on.

module state_decide #(
    parameter SLOT_BITS  = 4,
    parameter STASH_BITS = 4
) (
    input  wire                   clk,
    input  wire                   rst,

    input  wire [14:0]            idle_tcp,
    input  wire [14:0]            idle_embryonic,
    input  wire [14:0]            idle_other,
    input  wire [14:0]            linger,

    input  wire                   in_valid,
    input  wire [SLOT_BITS-1:0]   in_slot,
    input  wire [2:0]             in_kind,
    input  wire                   in_direction,
    input  wire [2:0]             in_flags,
    input  wire                   in_opener,
    input  wire                   in_path,
    input  wire [`KEY_WIDTH-1:0]  in_key,
    input  wire [16:0]            in_primary,
    input  wire [16:0]            in_secondary,
    input  wire [4*72-1:0]        in_state_words,
    input  wire [3:0]             in_match,
    input  wire [3:0]             in_secondary_bit,
    input  wire [3:0]             in_free,
    input  wire [14:0]            in_now_p,
    input  wire [14:0]            in_now_s,
    input  wire                   in_stash_hit,
    input  wire [STASH_BITS-1:0]  in_stash_index,
    input  wire [2:0]             in_stash_state,
    input  wire [14:0]            in_stash_seen,
    input  wire                   stash_full,
    input  wire                   token_ok,

    output reg                    verdict_valid,
    output reg  [SLOT_BITS-1:0]   verdict_slot,
    output reg                    verdict_pass,
    output reg  [3:0]             verdict_reason,
    output reg                    step_done,
    output reg                    step_ok,

    output reg                    stash_update,
    output reg                    stash_free,
    output reg  [STASH_BITS-1:0]  stash_index,
    output reg                    stash_insert,
    output reg  [2:0]             stash_state,
    output reg  [14:0]            stash_seen,
    output reg  [`KEY_WIDTH-1:0]  stash_key,
    output reg                    stash_path,
    output reg  [16:0]            stash_primary,
    output reg  [16:0]            stash_secondary,

    output reg                    token_take,
    output reg  [7:0]             events,

    output reg  [(1<<SLOT_BITS)-1:0] release_mask,
    output reg                    write_valid,
    output reg  [18:0]            write_address,
    output reg  [71:0]            write_data,
    output reg  [SLOT_BITS-1:0]   write_slot,
    output reg                    write_last
);

    // ------------------------------------------------------------------------
    // Slot kinds and events
    // ------------------------------------------------------------------------

    localparam KIND_INSIDE     = 3'd1;
    localparam KIND_OUTSIDE    = 3'd2;
    localparam KIND_RELOCATE   = 3'd4;
    localparam KIND_PLACE      = 3'd5;
    localparam KIND_FREE       = 3'd6;
    localparam KIND_STASH_FREE = 3'd7;

    localparam EVENT_OPEN      = 0;
    localparam EVENT_FULL      = 1;
    localparam EVENT_LIMITER   = 2;
    localparam EVENT_MOVED     = 3;
    localparam EVENT_EXPIRED   = 4;
    localparam EVENT_CLOSED    = 5;
    localparam EVENT_LIVE_UP   = 6;
    localparam EVENT_LIVE_DOWN = 7;

    function [14:0] idle_of;
        input [2:0] state;
        case (state)
            `TCP_OPEN:     idle_of = idle_other;
            `TCP_SYN_SENT: idle_of = idle_embryonic;
            `TCP_CLOSING:  idle_of = linger;
            default:       idle_of = idle_tcp;
        endcase
    endfunction

    function [71:0] sealed;
        input [70:0] body;
        sealed = {^body, body};
    endfunction

    // ------------------------------------------------------------------------
    // Classification (D1)
    // ------------------------------------------------------------------------

    wire        in_ack     = in_flags[2];
    wire        in_fin     = in_flags[1];
    wire        in_rst     = in_flags[0];
    wire        in_inside  = in_kind == KIND_INSIDE;
    wire        in_outside = in_kind == KIND_OUTSIDE;

    wire [71:0] in_word [0:3];
    assign in_word[0] = in_state_words[71:0];
    assign in_word[1] = in_state_words[143:72];
    assign in_word[2] = in_state_words[215:144];
    assign in_word[3] = in_state_words[287:216];

    // A P-way hit needs secondary bit 0, an S-way hit secondary bit 1.
    wire [3:0]  in_hit      = in_match & {in_secondary_bit[3:2], ~in_secondary_bit[1:0]};
    wire        in_hit_any  = in_hit != 4'd0;
    wire [1:0]  in_hit_way  = in_hit[0] ? 2'd0 : in_hit[1] ? 2'd1 : in_hit[2] ? 2'd2 : 2'd3;
    wire [70:0] in_hit_word = in_word[in_hit_way][70:0];
    wire        in_in_stash = !in_hit_any && in_stash_hit;
    wire [2:0]  in_state    = in_in_stash ? in_stash_state : in_hit_word[`ENTRY_TCP_STATE];
    wire [14:0] in_seen     = in_in_stash ? in_stash_seen  : in_hit_word[`ENTRY_LAST_SEEN];
    wire [14:0] in_now_hit  = (in_hit_any && in_hit_way[1]) ? in_now_s : in_now_p;
    wire [2:0]  in_overflow = in_word[0][`ENTRY_OVERFLOW];
    wire [14:0] in_skew     = in_now_p - in_now_s;

    // Expiry of every way and of the stash entry in parallel, selected after
    function expired;
        input [14:0] now;
        input [2:0]  state;
        input [14:0] seen;
        reg   [14:0] age;
        begin
            age     = now - seen;
            expired = state == `TCP_UNUSED || state == 3'd7 || age > idle_of(state);
        end
    endfunction

    wire [3:0] in_way_expired;
    genvar     n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : way_expiry
            assign in_way_expired[n] = expired(n < 2 ? in_now_p : in_now_s,
                                               in_word[n][`ENTRY_TCP_STATE],
                                               in_word[n][`ENTRY_LAST_SEEN]);
        end
    endgenerate

    wire in_stash_expired = expired(in_now_p, in_stash_state, in_stash_seen);

    // Next TCP state and change flag of every way and of the stash entry in
    // parallel, selected after
    function [2:0] next_of;
        input [2:0] state;
        begin
            next_of = state;
            case (state)
                `TCP_SYN_SENT:
                    if (in_outside && in_ack)
                        next_of = `TCP_ESTABLISHED;
                `TCP_ESTABLISHED:
                    if (in_fin)
                        next_of = in_inside ? `TCP_FIN_IN : `TCP_FIN_OUT;
                `TCP_FIN_IN:
                    if (in_fin && in_outside)
                        next_of = `TCP_CLOSING;
                `TCP_FIN_OUT:
                    if (in_fin && in_inside)
                        next_of = `TCP_CLOSING;
                default:
                    next_of = state;
            endcase
        end
    endfunction

    function changes;
        input [14:0] now;
        input [2:0]  state;
        input [14:0] seen;
        changes = next_of(state) != state || (state != `TCP_CLOSING && now != seen);
    endfunction

    wire [2:0] in_way_next [0:3];
    wire [3:0] in_way_changes;

    generate
        for (n = 0; n < 4; n = n + 1) begin : way_next
            assign in_way_next[n]    = next_of(in_word[n][`ENTRY_TCP_STATE]);
            assign in_way_changes[n] = changes(n < 2 ? in_now_p : in_now_s,
                                               in_word[n][`ENTRY_TCP_STATE],
                                               in_word[n][`ENTRY_LAST_SEEN]);
        end
    endgenerate

    wire [2:0] in_next_state = in_in_stash ? next_of(in_stash_state) : in_way_next[in_hit_way];
    wire       in_changed    = in_in_stash ? changes(in_now_p, in_stash_state, in_stash_seen)
                                           : in_way_changes[in_hit_way];

    // A closing entry keeps its last-seen time, so its linger counts from
    // the second FIN and is not stretched by later frames.
    wire        in_refresh  = in_state != `TCP_CLOSING;
    wire [14:0] in_new_seen = in_refresh ? in_now_hit : in_seen;

    wire        in_p_room   = in_free[0] | in_free[1];

    reg                  c_valid;
    reg [SLOT_BITS-1:0]  c_slot;
    reg [2:0]            c_kind;
    reg                  c_direction;
    reg                  c_inside;
    reg                  c_opener;
    reg                  c_rst;
    reg                  c_path;
    reg [`KEY_WIDTH-1:0] c_key;
    reg [16:0]           c_primary;
    reg [16:0]           c_secondary;
    reg                  c_table;
    reg                  c_stash;
    reg [1:0]            c_way;
    reg [52:0]           c_hit_word;
    reg [70:0]           c_p_word;
    reg [2:0]            c_s_overflow;
    reg [3:0]            c_way_expired;
    reg                  c_stash_expired;
    reg [2:0]            c_state;
    reg [2:0]            c_next_state;
    reg [14:0]           c_seen;
    reg [14:0]           c_new_seen;
    reg                  c_changed;
    reg                  c_refresh;
    reg                  c_p_room;
    reg                  c_p_way;
    reg                  c_s_room;
    reg                  c_s_way;
    reg                  c_overflow_full;
    reg [14:0]           c_now_p;
    reg [14:0]           c_now_s;
    reg [14:0]           c_now_hit;
    reg [14:0]           c_seen_to_p;
    reg [14:0]           c_seen_to_s;
    reg [STASH_BITS-1:0] c_stash_index;
    reg                  c_tcp;

    always @(posedge clk) begin
        c_slot          <= in_slot;
        c_kind          <= in_kind;
        c_direction     <= in_direction;
        c_inside        <= in_inside;
        c_opener        <= in_opener;
        c_rst           <= in_rst;
        c_path          <= in_path;
        c_key           <= in_key;
        c_primary       <= in_primary;
        c_secondary     <= in_secondary;
        c_table         <= in_hit_any;
        c_stash         <= in_in_stash;
        c_way           <= in_hit_way;
        c_hit_word      <= {in_hit_word[70:69], in_hit_word[50:0]};
        c_p_word        <= in_word[0][70:0];
        c_s_overflow    <= in_word[2][`ENTRY_OVERFLOW];
        c_way_expired   <= in_way_expired;
        c_stash_expired <= in_stash_expired;
        c_state         <= in_state;
        c_next_state    <= in_next_state;
        c_seen          <= in_seen;
        c_new_seen      <= in_new_seen;
        c_changed       <= in_changed;
        c_refresh       <= in_refresh;
        c_p_room        <= in_p_room;
        c_p_way         <= ~in_free[0];
        c_s_room        <= in_free[2] | in_free[3];
        c_s_way         <= ~in_free[2];
        c_overflow_full <= in_overflow == 3'd7;
        c_now_p         <= in_now_p;
        c_now_s         <= in_now_s;
        c_now_hit       <= in_now_hit;
        c_seen_to_p     <= in_seen + in_skew;
        c_seen_to_s     <= in_seen - in_skew;
        c_stash_index   <= in_stash_index;
        c_tcp           <= in_key[`KEY_PROTOCOL] == 8'd6;
        if (rst)
            c_valid <= 1'b0;
        else
            c_valid <= in_valid;
    end

    // ------------------------------------------------------------------------
    // Decision (D2)
    // ------------------------------------------------------------------------

    // The expiry of the hit way is selected here, a stage after its compare
    wire       c_expired   = c_stash ? c_stash_expired : c_way_expired[c_way];
    wire       c_found     = c_table | c_stash;
    wire       c_live      = c_found & !c_expired;
    wire       c_closes    = c_rst && c_state != `TCP_OPEN;
    wire [2:0] c_open_state = c_tcp ? `TCP_SYN_SENT : `TCP_OPEN;

    reg        a_pass;
    reg [3:0]  a_reason;
    reg        a_ok;
    reg        a_update;
    reg [2:0]  a_update_state;
    reg [14:0] a_update_seen;
    reg        a_free;
    reg        a_entry;
    reg [1:0]  a_entry_way;
    reg [2:0]  a_entry_state;
    reg [14:0] a_entry_seen;
    reg        a_overflow_up;
    reg        a_overflow_down;
    reg        a_stash_update;
    reg        a_stash_free;
    reg        a_stash_insert;
    reg        a_take;
    reg [7:0]  a_events;

    always @(*) begin
        a_pass          = 1'b0;
        a_reason        = `REASON_NONE;
        a_ok            = 1'b0;
        a_update        = 1'b0;
        a_update_state  = c_next_state;
        a_update_seen   = c_new_seen;
        a_free          = 1'b0;
        a_entry         = 1'b0;
        a_entry_way     = {1'b0, c_p_way};
        a_entry_state   = c_open_state;
        a_entry_seen    = c_now_p;
        a_overflow_up   = 1'b0;
        a_overflow_down = 1'b0;
        a_stash_update  = 1'b0;
        a_stash_free    = 1'b0;
        a_stash_insert  = 1'b0;
        a_take          = 1'b0;
        a_events        = 8'd0;

        case (c_kind)
            KIND_INSIDE, KIND_OUTSIDE:
                if (c_live && c_closes) begin
                    // RST frees the entry, and the frame itself passes
                    a_pass                   = 1'b1;
                    a_events[EVENT_CLOSED]   = 1'b1;
                    a_events[EVENT_LIVE_DOWN] = 1'b1;
                    a_free                   = c_table;
                    a_overflow_down          = c_table && c_way[1];
                    a_stash_free             = c_stash;

                end else if (c_live) begin
                    a_pass = 1'b1;
                    if (c_next_state == `TCP_CLOSING && c_state != `TCP_CLOSING)
                        a_events[EVENT_CLOSED] = 1'b1;
                    if (c_table && c_way[1] && c_p_room) begin
                        // home into the free way of P
                        a_free                 = 1'b1;
                        a_entry                = 1'b1;
                        a_entry_state          = c_next_state;
                        a_entry_seen           = c_refresh ? c_now_p : c_seen_to_p;
                        a_overflow_down        = 1'b1;
                        a_events[EVENT_MOVED]  = 1'b1;
                    end else if (c_changed) begin
                        a_update       = c_table;
                        a_stash_update = c_stash;
                    end

                end else if (c_inside && c_opener) begin
                    if (!token_ok) begin
                        a_reason                 = `REASON_LIMITER;
                        a_events[EVENT_LIMITER]  = 1'b1;
                    end else if (c_found) begin
                        // an expired entry of the key is opened again in place
                        a_pass                 = 1'b1;
                        a_take                 = 1'b1;
                        a_events[EVENT_OPEN]   = 1'b1;
                        a_update               = c_table;
                        a_stash_update         = c_stash;
                        a_update_state         = c_open_state;
                        a_update_seen          = c_now_hit;
                    end else if (c_p_room) begin
                        a_pass                   = 1'b1;
                        a_take                   = 1'b1;
                        a_events[EVENT_OPEN]     = 1'b1;
                        a_events[EVENT_LIVE_UP]  = 1'b1;
                        a_entry                  = 1'b1;
                    end else if (c_s_room && !c_overflow_full) begin
                        a_pass                   = 1'b1;
                        a_take                   = 1'b1;
                        a_events[EVENT_OPEN]     = 1'b1;
                        a_events[EVENT_LIVE_UP]  = 1'b1;
                        a_entry                  = 1'b1;
                        a_entry_way              = {1'b1, c_s_way};
                        a_entry_seen             = c_now_s;
                        a_overflow_up            = 1'b1;
                    end else if (!stash_full) begin
                        a_pass                   = 1'b1;
                        a_take                   = 1'b1;
                        a_events[EVENT_OPEN]     = 1'b1;
                        a_events[EVENT_LIVE_UP]  = 1'b1;
                        a_stash_insert           = 1'b1;
                    end else begin
                        // A refused open forwards its frame without an entry.
                        a_pass                   = 1'b1;
                        a_reason                 = `REASON_TABLE_FULL;
                        a_events[EVENT_FULL]     = 1'b1;
                    end

                end else if (c_inside) begin
                    a_pass = 1'b1;

                end else begin
                    a_reason = `REASON_NO_STATE;
                end

            KIND_RELOCATE:
                if (!c_direction) begin
                    a_ok = c_table && !c_way[1] && c_s_room && !c_overflow_full;
                    a_entry_way   = {1'b1, c_s_way};
                    a_entry_state = c_state;
                    a_entry_seen  = c_seen_to_s;
                    a_free        = a_ok;
                    a_entry       = a_ok;
                    a_overflow_up = a_ok;
                    a_events[EVENT_MOVED] = a_ok;
                end else begin
                    a_ok = c_table && c_way[1] && c_p_room;
                    a_entry_state   = c_state;
                    a_entry_seen    = c_seen_to_p;
                    a_free          = a_ok;
                    a_entry         = a_ok;
                    a_overflow_down = a_ok;
                    a_events[EVENT_MOVED] = a_ok;
                end

            KIND_PLACE: begin
                a_entry_state = c_state;
                if (c_stash && c_p_room) begin
                    a_ok           = 1'b1;
                    a_entry        = 1'b1;
                    a_entry_seen   = c_seen;
                    a_stash_free   = 1'b1;
                end else if (c_stash && c_s_room && !c_overflow_full) begin
                    a_ok           = 1'b1;
                    a_entry        = 1'b1;
                    a_entry_way    = {1'b1, c_s_way};
                    a_entry_seen   = c_seen_to_s;
                    a_overflow_up  = 1'b1;
                    a_stash_free   = 1'b1;
                end
            end

            KIND_FREE: begin
                a_ok            = c_table && c_expired;
                a_free          = a_ok;
                a_overflow_down = a_ok && c_way[1];
                a_events[EVENT_EXPIRED]   = a_ok;
                a_events[EVENT_LIVE_DOWN] = a_ok;
            end

            KIND_STASH_FREE: begin
                a_ok         = c_stash && c_expired;
                a_stash_free = a_ok;
                a_events[EVENT_EXPIRED]   = a_ok;
                a_events[EVENT_LIVE_DOWN] = a_ok;
            end

            default: ;
        endcase
    end

    // ------------------------------------------------------------------------
    // Decision registers
    // ------------------------------------------------------------------------

    reg                  d_valid;
    reg [SLOT_BITS-1:0]  d_slot;
    reg                  d_update;
    reg [2:0]            d_update_state;
    reg [14:0]           d_update_seen;
    reg                  d_free;
    reg [1:0]            d_way;
    reg                  d_entry;
    reg [1:0]            d_entry_way;
    reg [2:0]            d_entry_state;
    reg [14:0]           d_entry_seen;
    reg                  d_overflow_up;
    reg                  d_overflow_down;
    reg [52:0]           d_hit_word;
    reg [70:0]           d_p_word;
    reg [2:0]            d_s_overflow;
    reg                  d_path;
    reg [`KEY_WIDTH-1:0] d_key;
    reg [16:0]           d_primary;
    reg [16:0]           d_secondary;

    always @(posedge clk) begin
        d_slot          <= c_slot;
        d_update        <= a_update;
        d_update_state  <= a_update_state;
        d_update_seen   <= a_update_seen;
        d_free          <= a_free;
        d_way           <= c_way;
        d_entry         <= a_entry;
        d_entry_way     <= a_entry_way;
        d_entry_state   <= a_entry_state;
        d_entry_seen    <= a_entry_seen;
        d_overflow_up   <= a_overflow_up;
        d_overflow_down <= a_overflow_down;
        d_hit_word      <= c_hit_word;
        d_p_word        <= c_p_word;
        d_s_overflow    <= c_s_overflow;
        d_path          <= c_path;
        d_key           <= c_key;
        d_primary       <= c_primary;
        d_secondary     <= c_secondary;

        verdict_slot    <= c_slot;
        verdict_pass    <= a_pass;
        verdict_reason  <= a_reason;
        step_ok         <= a_ok;

        stash_index     <= c_stash_index;
        stash_state     <= a_stash_insert ? c_open_state : a_update_state;
        stash_seen      <= a_stash_insert ? c_now_p : a_update_seen;
        stash_key       <= c_key;
        stash_path      <= c_path;
        stash_primary   <= c_primary;
        stash_secondary <= c_secondary;

        if (rst) begin
            d_valid       <= 1'b0;
            verdict_valid <= 1'b0;
            step_done     <= 1'b0;
            stash_update  <= 1'b0;
            stash_free    <= 1'b0;
            stash_insert  <= 1'b0;
            token_take    <= 1'b0;
            events        <= 8'd0;
        end else begin
            d_valid       <= c_valid;
            verdict_valid <= c_valid && !c_kind[2];
            step_done     <= c_valid &&  c_kind[2];
            stash_update  <= c_valid && a_stash_update;
            stash_free    <= c_valid && a_stash_free;
            stash_insert  <= c_valid && a_stash_insert;
            token_take    <= c_valid && a_take;
            events        <= c_valid ? a_events : 8'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Composition of the changed words (D3)
    // ------------------------------------------------------------------------

    wire [2:0] d_p_overflow = d_p_word[`ENTRY_OVERFLOW];

    function [2:0] overflow_of;
        input [1:0] way;
        input [2:0] p_overflow;
        input [2:0] s_overflow;
        overflow_of = way == 2'd0 ? p_overflow : way == 2'd2 ? s_overflow : 3'd0;
    endfunction

    reg [70:0] body  [0:3];
    reg [3:0]  dirty_state;
    reg [3:0]  dirty_key;
    integer    w;

    always @(*) begin
        body[0] = d_p_word;
        for (w = 1; w < 4; w = w + 1)
            body[w] = 71'd0;
        dirty_state = 4'd0;
        dirty_key   = 4'd0;

        if (d_update) begin
            body[d_way] = {d_hit_word[52:51], d_update_state, d_update_seen, d_hit_word[50:0]};
            dirty_state[d_way] = 1'b1;
        end

        if (d_free) begin
            body[d_way] = {21'd0, overflow_of(d_way, d_p_overflow, d_s_overflow), 47'd0};
            dirty_state[d_way] = 1'b1;
        end

        if (d_entry) begin
            body[d_entry_way] = {1'b1, d_path, d_entry_state, d_entry_seen, d_entry_way[1],
                                 overflow_of(d_entry_way, d_p_overflow, d_s_overflow),
                                 d_key[46:0]};
            dirty_state[d_entry_way] = 1'b1;
            dirty_key[d_entry_way]   = 1'b1;
        end

        if (d_overflow_up || d_overflow_down) begin
            body[0][`ENTRY_OVERFLOW] = d_overflow_up ? d_p_overflow + 3'd1 : d_p_overflow - 3'd1;
            dirty_state[0] = 1'b1;
        end
    end

    reg                 e_valid;
    reg [70:0]          e_body [0:3];
    reg [3:0]           e_dirty_state;
    reg [3:0]           e_dirty_key;
    reg [70:0]          e_key;
    reg [SLOT_BITS-1:0] e_slot;
    reg [16:0]          e_primary;
    reg [16:0]          e_secondary;
    integer             r;

    always @(posedge clk) begin
        for (r = 0; r < 4; r = r + 1)
            e_body[r] <= body[r];
        e_dirty_state <= dirty_state;
        e_dirty_key   <= dirty_key;
        e_key         <= d_key[117:47];
        e_slot        <= d_slot;
        e_primary     <= d_primary;
        e_secondary   <= d_secondary;
        e_valid       <= d_valid & ~rst;
    end

    // ------------------------------------------------------------------------
    // Write serializer
    // ------------------------------------------------------------------------

    // Parity is added when the serializer is loaded. Key words go first, so
    // a valid state word always has its key word in the bank when a search
    // reads it.
    reg [71:0]          state_word [0:3];
    reg [71:0]          key_word;
    reg [7:0]           pending;
    reg [SLOT_BITS-1:0] pending_slot;
    reg [16:0]          pending_primary;
    reg [16:0]          pending_secondary;
    integer             q;

    wire [7:0] next_one  = pending & ~(pending - 8'd1);
    wire [2:0] next_cell = next_one[0] ? 3'd0 : next_one[1] ? 3'd1 : next_one[2] ? 3'd2 :
                           next_one[3] ? 3'd3 : next_one[4] ? 3'd4 : next_one[5] ? 3'd5 :
                           next_one[6] ? 3'd6 : 3'd7;
    wire [1:0] next_way  = next_cell[1:0];

    always @(posedge clk) begin
        if (e_valid) begin
            for (q = 0; q < 4; q = q + 1)
                state_word[q] <= sealed(e_body[q]);
            key_word          <= sealed(e_key);
            pending_slot      <= e_slot;
            pending_primary   <= e_primary;
            pending_secondary <= e_secondary;
        end

        write_data    <= next_cell[2] ? state_word[next_way] : key_word;
        write_address <= {next_way[1] ? pending_secondary : pending_primary,
                          next_way[0], ~next_cell[2]};
        write_slot    <= pending_slot;
        write_last    <= pending == next_one;

        if (rst) begin
            pending       <= 8'd0;
            write_valid   <= 1'b0;
            release_mask  <= {(1<<SLOT_BITS){1'b0}};
        end else begin
            pending       <= e_valid ? {e_dirty_state, e_dirty_key} : pending & ~next_one;
            write_valid   <= pending != 8'd0;
            release_mask  <= (e_valid && e_dirty_state == 4'd0) ?
                             {{((1<<SLOT_BITS)-1){1'b0}}, 1'b1} << e_slot : {(1<<SLOT_BITS){1'b0}};
        end
    end

    // The serializer must be empty when the next decision arrives.
    // synthesis translate_off
    always @(posedge clk)
        if (!rst && e_valid && (pending & ~next_one) != 8'd0)
            $error("state_decide: decision overruns the write serializer");
    // synthesis translate_on

endmodule
