// ============================================================================
// state_decide.v
// Lookup decision: TCP tracking, placement and bucket updates
// ============================================================================

`include "hcfw_defs.vh"

// Cells 0 and 1 are ways 0 and 1 of the primary bucket P, cells 2 and 3 those
// of the secondary bucket S. Way 0 of a bucket also holds its overflow count,
// so every rewrite of a way-0 state word carries the count along. The
// classification is registered, so a decision leaves one cycle after its
// inputs.

module state_decide (
    input  wire                    clk,
    input  wire [1:0]              in_kind,
    input  wire                    in_opener,
    input  wire [2:0]              in_tcp_flags,
    input  wire                    in_path,
    input  wire [7:0]              in_protocol,
    input  wire [46:0]             in_fingerprint,
    input  wire [4*72-1:0]         in_words,
    input  wire                    in_read_s,
    input  wire                    in_move_tried,
    input  wire [3:0]              in_match,
    input  wire [3:0]              in_expired,
    input  wire [3:0]              in_free,
    input  wire [14:0]             in_now_p,
    input  wire [14:0]             in_now_s,
    input  wire                    move_busy,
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
    // Classification, one register stage
    // ------------------------------------------------------------------------

    wire        in_ack          = in_tcp_flags[2];
    wire        in_fin          = in_tcp_flags[1];
    wire        in_from_inside  = in_kind == `KIND_INSIDE;
    wire        in_from_outside = in_kind == `KIND_OUTSIDE;

    wire [71:0] in_word [0:3];
    assign in_word[0] = in_words[71:0];
    assign in_word[1] = in_words[143:72];
    assign in_word[2] = in_words[215:144];
    assign in_word[3] = in_words[287:216];

    wire [1:0]  in_hit_cell = in_match[0] ? 2'd0 : in_match[1] ? 2'd1 :
                              in_match[2] ? 2'd2 : 2'd3;
    wire [70:0] in_entry    = in_word[in_hit_cell][70:0];
    wire [2:0]  in_state    = in_entry[`ENTRY_TCP_STATE];
    wire [14:0] in_now_hit  = in_hit_cell[1] ? in_now_s : in_now_p;

    reg  [2:0]  in_next_state;

    always @(*) begin
        in_next_state = in_state;
        case (in_state)
            `TCP_SYN_SENT:
                if (in_from_outside && in_ack)
                    in_next_state = `TCP_ESTABLISHED;
            `TCP_ESTABLISHED:
                if (in_fin)
                    in_next_state = in_from_inside ? `TCP_FIN_IN : `TCP_FIN_OUT;
            `TCP_FIN_IN:
                if (in_fin && in_from_outside)
                    in_next_state = `TCP_CLOSING;
            `TCP_FIN_OUT:
                if (in_fin && in_from_inside)
                    in_next_state = `TCP_CLOSING;
            default:
                in_next_state = in_state;
        endcase
    end

    // A closing entry keeps its last-seen time, so its linger counts from
    // the second FIN and is not stretched by later frames.
    wire        in_refresh   = in_state != `TCP_CLOSING;
    wire [14:0] in_last_seen = in_refresh ? in_now_hit : in_entry[`ENTRY_LAST_SEEN];

    reg         from_inside;
    reg         opener;
    reg         path;
    reg         is_tcp;
    reg  [46:0] fingerprint;
    reg         move_tried;
    reg  [71:0] word [0:3];
    reg         found;
    reg  [1:0]  hit_cell;
    reg         live;
    reg         closes;
    // State and last seen of the entry have registers of their own.
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [70:0] entry;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [2:0]  state;
    reg  [2:0]  next_state;
    reg  [14:0] now_hit;
    reg  [14:0] now_p;
    reg  [14:0] now_s;
    reg         changed;
    reg  [14:0] last_seen;
    reg  [14:0] home_seen;
    reg         p_has_free;
    reg         p_free_way;
    reg         s_has_free;
    reg         s_free_way;
    integer     k;

    always @(posedge clk) begin
        from_inside <= in_from_inside;
        opener      <= in_opener;
        path        <= in_path;
        is_tcp      <= in_protocol == 8'd6;
        fingerprint <= in_fingerprint;
        move_tried  <= in_move_tried;
        for (k = 0; k < 4; k = k + 1)
            word[k] <= in_word[k];
        found       <= in_match != 4'd0;
        hit_cell    <= in_hit_cell;
        live        <= in_match != 4'd0 && !in_expired[in_hit_cell];
        closes      <= in_tcp_flags[0] && in_state != `TCP_OPEN;
        entry       <= in_entry;
        state       <= in_state;
        next_state  <= in_next_state;
        now_hit     <= in_now_hit;
        now_p       <= in_now_p;
        now_s       <= in_now_s;
        changed     <= in_next_state != in_state ||
                       (in_refresh && in_now_hit != in_entry[`ENTRY_LAST_SEEN]);
        last_seen   <= in_last_seen;
        home_seen   <= in_now_p - (in_now_s - in_last_seen);
        p_has_free  <= in_free[0] | in_free[1];
        p_free_way  <= ~in_free[0];
        s_has_free  <= in_read_s & (in_free[2] | in_free[3]);
        s_free_way  <= ~in_free[2];
    end

    wire        hit_in_s   = hit_cell[1];
    wire [1:0]  p_cell     = {1'b0, p_free_way};
    wire [2:0]  overflow_p = word[0][`ENTRY_OVERFLOW];
    wire [2:0]  overflow_s = word[2][`ENTRY_OVERFLOW];
    wire [71:0] refreshed  = sealed({entry[70:69], next_state, last_seen, entry[50:0]});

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
            end else if (changed) begin
                updated[hit_cell]     = refreshed;
                write_state[hit_cell] = 1'b1;
            end

        end else if (from_inside && opener) begin
            if (!token_ok && !move_tried) begin
                reason                = `REASON_LIMITER;
                event_refused_limiter = 1'b1;
            end else if (found) begin
                // reopen an expired entry in place
                pass                  = 1'b1;
                event_open            = 1'b1;
                token_take            = !move_tried;
                updated[hit_cell]     = opened(now_hit, hit_in_s, entry[`ENTRY_OVERFLOW]);
                write_state[hit_cell] = 1'b1;
            end else if (p_has_free) begin
                pass                  = 1'b1;
                event_open            = 1'b1;
                token_take            = !move_tried;
                live_increment        = 1'b1;
                updated[p_cell]       = opened(now_p, 1'b0, p_free_way ? 3'd0 : overflow_p);
                write_state[p_cell]   = 1'b1;
                write_key[p_cell]     = 1'b1;
            end else if (s_has_free && overflow_p != 3'd7) begin
                pass                           = 1'b1;
                event_open                     = 1'b1;
                token_take                     = !move_tried;
                live_increment                 = 1'b1;
                updated[{1'b1, s_free_way}]       = opened(now_s, 1'b1,
                                                        s_free_way ? 3'd0 : overflow_s);
                write_state[{1'b1, s_free_way}] = 1'b1;
                write_key[{1'b1, s_free_way}]   = 1'b1;
                updated[0]                        = with_overflow(updated[0][70:0], overflow_p + 3'd1);
                write_state[0]                 = 1'b1;
            end else if (!move_tried && !move_busy) begin
                // The frame passes now; the slot places the entry after the
                // move job, and the token is spent with the verdict.
                pass         = 1'b1;
                token_take   = 1'b1;
                move_request = 1'b1;
            end else begin
                // A table-full refusal forwards the frame without an entry.
                pass               = 1'b1;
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
