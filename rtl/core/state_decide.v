// ============================================================================
// state_decide.v
// Lookup decision: TCP tracking, placement and bucket updates
// ============================================================================

`include "hcfw_defs.vh"

// Cells 0 and 1 are ways 0 and 1 of the primary bucket P, cells 2 and 3 those
// of the secondary bucket S. Way 0 of a bucket also holds its overflow count,
// so every rewrite of a way-0 state word carries the count along.

module state_decide (
    input  wire [1:0]              kind,
    input  wire                    opener,
    input  wire [2:0]              tcp_flags,
    input  wire                    path,
    input  wire [7:0]              protocol,
    input  wire [46:0]             fingerprint,
    input  wire [4*72-1:0]         words,
    input  wire                    read_s,
    input  wire                    move_tried,
    input  wire [3:0]              match,
    input  wire [3:0]              expired,
    input  wire [3:0]              free,
    input  wire [14:0]             now_p,
    input  wire [14:0]             now_s,
    input  wire                    token_ok,

    output reg  [4*72-1:0]         new_words,
    output reg  [3:0]              write_state,
    output reg  [3:0]              write_key,
    output reg                     pass,
    output reg  [3:0]              reason,
    output reg                     move_request,
    output reg                     event_open,
    output reg                     event_refused_full,
    output reg                     event_refused_limiter,
    output reg                     event_closed,
    output reg                     event_moved,
    output reg                     live_increment,
    output reg                     live_decrement,
    output reg                     token_take
);

    // ------------------------------------------------------------------------
    // Word helpers
    // ------------------------------------------------------------------------

    function [71:0] sealed;
        input [70:0] body;
        sealed = {^body, body};
    endfunction

    function [71:0] empty_word;
        input [2:0] overflow;
        empty_word = sealed({21'd0, overflow, 47'd0});
    endfunction

    // Replaces the overflow field of a way-0 state word.
    function [71:0] with_overflow;
        input [70:0] value;
        input [2:0]  overflow;
        with_overflow = sealed((value[70:0] & ~({68'd0, 3'd7} << 47)) |
                               ({68'd0, overflow} << 47));
    endfunction

    // ------------------------------------------------------------------------
    // Classification
    // ------------------------------------------------------------------------

    wire        ack = tcp_flags[2];
    wire        fin = tcp_flags[1];
    wire        rst = tcp_flags[0];
    wire        from_inside  = kind == `KIND_INSIDE;
    wire        from_outside = kind == `KIND_OUTSIDE;
    wire        is_tcp  = protocol == 8'd6;

    wire [71:0] word [0:3];
    assign word[0] = words[71:0];
    assign word[1] = words[143:72];
    assign word[2] = words[215:144];
    assign word[3] = words[287:216];

    wire [2:0]  overflow_p = word[0][`ENTRY_OVERFLOW];
    wire [2:0]  overflow_s = word[2][`ENTRY_OVERFLOW];

    wire        found     = |match;
    wire [1:0]  hit_cell  = match[0] ? 2'd0 : match[1] ? 2'd1 : match[2] ? 2'd2 : 2'd3;
    wire        hit_in_s  = hit_cell[1];
    wire        live      = found & ~expired[hit_cell];
    wire [70:0] entry     = word[hit_cell][70:0];
    wire [2:0]  state     = entry[`ENTRY_TCP_STATE];
    wire [14:0] now_hit   = hit_in_s ? now_s : now_p;

    wire        p_has_free = free[0] | free[1];
    wire        p_free_way = ~free[0];
    wire [1:0]  p_cell     = {1'b0, p_free_way};
    wire        s_has_free = read_s & (free[2] | free[3]);
    wire        s_free_way = ~free[2];

    // ------------------------------------------------------------------------
    // TCP state of a live entry
    // ------------------------------------------------------------------------

    reg  [2:0]  next_state;

    always @(*) begin
        next_state = state;
        case (state)
            `TCP_SYN_SENT:
                if (from_outside && ack)
                    next_state = `TCP_ESTABLISHED;
            `TCP_ESTABLISHED:
                if (fin)
                    next_state = from_inside ? `TCP_FIN_IN : `TCP_FIN_OUT;
            `TCP_FIN_IN:
                if (fin && from_outside)
                    next_state = `TCP_CLOSING;
            `TCP_FIN_OUT:
                if (fin && from_inside)
                    next_state = `TCP_CLOSING;
            default:
                next_state = state;
        endcase
    end

    // A closing entry keeps its last-seen time, so its linger counts from
    // the second FIN and is not stretched by later frames.
    wire        tcp_entry  = state != `TCP_OPEN;
    wire        closes     = rst & tcp_entry;
    wire        refresh    = state != `TCP_CLOSING;
    wire [14:0] last_seen  = refresh ? now_hit : entry[`ENTRY_LAST_SEEN];
    wire [71:0] refreshed  = sealed({entry[70:69], next_state, last_seen, entry[50:0]});

    // Home copy of a secondary entry: last-seen translated to the clock of P.
    wire [14:0] home_seen  = now_p - (now_s - last_seen);

    // ------------------------------------------------------------------------
    // New entry
    // ------------------------------------------------------------------------

    wire [2:0]  open_state = is_tcp ? `TCP_SYN_SENT : `TCP_OPEN;

    function [71:0] opened;
        input [14:0] seen;
        input        secondary;
        input [2:0]  overflow;
        opened = sealed({1'b1, path, open_state, seen, secondary, overflow, fingerprint});
    endfunction

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------

    reg [71:0] updated [0:3];
    integer    c;

    always @(*) begin
        for (c = 0; c < 4; c = c + 1)
            updated[c] = word[c];
        write_state           = 4'd0;
        write_key             = 4'd0;
        pass                  = 1'b0;
        reason                = `REASON_NONE;
        move_request          = 1'b0;
        event_open            = 1'b0;
        event_refused_full    = 1'b0;
        event_refused_limiter = 1'b0;
        event_closed          = 1'b0;
        event_moved           = 1'b0;
        live_increment        = 1'b0;
        live_decrement        = 1'b0;
        token_take            = 1'b0;

        if (live && closes) begin
            // RST frees the entry; the frame itself passes
            pass                  = 1'b1;
            event_closed          = 1'b1;
            live_decrement        = 1'b1;
            updated[hit_cell]        = empty_word(hit_cell[0] ? 3'd0 : entry[`ENTRY_OVERFLOW]);
            write_state[hit_cell] = 1'b1;
            if (hit_in_s) begin
                updated[0]        = with_overflow(updated[0][70:0], overflow_p - 3'd1);
                write_state[0] = 1'b1;
            end

        end else if (live) begin
            pass = 1'b1;
            if (next_state == `TCP_CLOSING && state != `TCP_CLOSING)
                event_closed = 1'b1;
            if (hit_in_s && p_has_free) begin
                // move home into the free way of P
                event_moved                 = 1'b1;
                updated[hit_cell]     = empty_word(hit_cell[0] ? 3'd0 : overflow_s);
                write_state[hit_cell] = 1'b1;
                updated[0]            = with_overflow(updated[0][70:0], overflow_p - 3'd1);
                write_state[0]        = 1'b1;
                updated[p_cell]       = sealed({refreshed[70:66], home_seen, 1'b0,
                                                p_free_way ? 3'd0 : overflow_p - 3'd1,
                                                refreshed[46:0]});
                write_state[p_cell]   = 1'b1;
                write_key[p_cell]     = 1'b1;
            end else if (next_state != state ||
                         (refresh && now_hit != entry[`ENTRY_LAST_SEEN])) begin
                updated[hit_cell]     = refreshed;
                write_state[hit_cell] = 1'b1;
            end

        end else if (from_inside && opener) begin
            if (!token_ok) begin
                reason                = `REASON_LIMITER;
                event_refused_limiter = 1'b1;
            end else if (found) begin
                // reopen an expired entry in place
                pass                  = 1'b1;
                event_open            = 1'b1;
                token_take            = 1'b1;
                updated[hit_cell]     = opened(now_hit, hit_in_s, entry[`ENTRY_OVERFLOW]);
                write_state[hit_cell] = 1'b1;
            end else if (p_has_free) begin
                pass                  = 1'b1;
                event_open            = 1'b1;
                token_take            = 1'b1;
                live_increment        = 1'b1;
                updated[p_cell]       = opened(now_p, 1'b0, p_free_way ? 3'd0 : overflow_p);
                write_state[p_cell]   = 1'b1;
                write_key[p_cell]     = 1'b1;
            end else if (s_has_free && overflow_p != 3'd7) begin
                pass                           = 1'b1;
                event_open                     = 1'b1;
                token_take                     = 1'b1;
                live_increment                 = 1'b1;
                updated[{1'b1, s_free_way}]       = opened(now_s, 1'b1,
                                                        s_free_way ? 3'd0 : overflow_s);
                write_state[{1'b1, s_free_way}] = 1'b1;
                write_key[{1'b1, s_free_way}]   = 1'b1;
                updated[0]                        = with_overflow(updated[0][70:0], overflow_p + 3'd1);
                write_state[0]                 = 1'b1;
            end else if (!move_tried) begin
                move_request = 1'b1;
            end else begin
                reason             = `REASON_TABLE_FULL;
                event_refused_full = 1'b1;
            end

        end else if (from_inside) begin
            pass = 1'b1;

        end else begin
            reason = `REASON_NO_STATE;
        end

        new_words = {updated[3], updated[2], updated[1], updated[0]};
    end

endmodule
