// ============================================================================
// state_decide.v
// Lookup decision: TCP tracking, placement and bucket updates
// ============================================================================

`include "hcfw_defs.vh"

// Cells 0 and 1 are ways 0 and 1 of the primary bucket P, cells 2 and 3 those
// of the secondary bucket S. Way 0 of a bucket also holds its overflow count,
// so every rewrite of a way-0 state word carries the count along. The
// classification and the decision are registered: the decision and its
// events leave two cycles after the inputs, and the new words are composed
// from the registered decision in the cycle they leave.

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
    reg  [70:0] entry;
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

    // ------------------------------------------------------------------------
    // Decision, one register stage
    // ------------------------------------------------------------------------

    localparam ACT_NONE    = 3'd0;
    localparam ACT_CLOSE   = 3'd1;
    localparam ACT_REFRESH = 3'd2;
    localparam ACT_HOME    = 3'd3;
    localparam ACT_REOPEN  = 3'd4;
    localparam ACT_OPEN_P  = 3'd5;
    localparam ACT_OPEN_S  = 3'd6;

    reg [2:0]  act;
    reg [3:0]  act_write_state;
    reg [3:0]  act_write_key;
    reg        act_pass;
    reg [3:0]  act_reason;
    reg        act_move;
    reg [6:0]  act_events;
    reg        act_take;

    always @(*) begin
        act             = ACT_NONE;
        act_write_state = 4'd0;
        act_write_key   = 4'd0;
        act_pass        = 1'b0;
        act_reason      = `REASON_NONE;
        act_move        = 1'b0;
        act_events      = 7'd0;
        act_take        = 1'b0;

        // events: live increment, live decrement, moved, closed, limiter,
        // table full, open
        if (live && closes) begin
            // RST frees the entry; the frame itself passes
            act                       = ACT_CLOSE;
            act_pass                  = 1'b1;
            act_events                = 7'b0101000;
            act_write_state[hit_cell] = 1'b1;
            if (hit_in_s)
                act_write_state[0] = 1'b1;

        end else if (live) begin
            act_pass = 1'b1;
            if (next_state == `TCP_CLOSING && state != `TCP_CLOSING)
                act_events[3] = 1'b1;
            if (hit_in_s && p_has_free) begin
                // move home into the free way of P
                act                       = ACT_HOME;
                act_events[4]             = 1'b1;
                act_write_state[hit_cell] = 1'b1;
                act_write_state[0]        = 1'b1;
                act_write_state[p_cell]   = 1'b1;
                act_write_key[p_cell]     = 1'b1;
            end else if (changed) begin
                act                       = ACT_REFRESH;
                act_write_state[hit_cell] = 1'b1;
            end

        end else if (from_inside && opener) begin
            if (!token_ok && !move_tried) begin
                act_reason = `REASON_LIMITER;
                act_events = 7'b0000100;
            end else if (found) begin
                // reopen an expired entry in place
                act                       = ACT_REOPEN;
                act_pass                  = 1'b1;
                act_events                = 7'b0000001;
                act_take                  = !move_tried;
                act_write_state[hit_cell] = 1'b1;
            end else if (p_has_free) begin
                act                     = ACT_OPEN_P;
                act_pass                = 1'b1;
                act_events              = 7'b1000001;
                act_take                = !move_tried;
                act_write_state[p_cell] = 1'b1;
                act_write_key[p_cell]   = 1'b1;
            end else if (s_has_free && overflow_p != 3'd7) begin
                act                                 = ACT_OPEN_S;
                act_pass                            = 1'b1;
                act_events                          = 7'b1000001;
                act_take                            = !move_tried;
                act_write_state[{1'b1, s_free_way}] = 1'b1;
                act_write_key[{1'b1, s_free_way}]   = 1'b1;
                act_write_state[0]                  = 1'b1;
            end else if (!move_tried && !move_busy) begin
                // The frame passes now; the slot places the entry after the
                // move job, and the token is spent with the verdict.
                act_pass = 1'b1;
                act_take = 1'b1;
                act_move = 1'b1;
            end else begin
                // A table-full refusal forwards the frame without an entry.
                act_pass   = 1'b1;
                act_events = 7'b0000010;
            end

        end else if (from_inside) begin
            act_pass = 1'b1;

        end else begin
            act_reason = `REASON_NO_STATE;
        end
    end

    reg [2:0]  c_act;
    reg [71:0] c_word [0:3];
    reg [1:0]  c_hit_cell;
    // State and last seen of the entry have registers of their own.
    /* verilator lint_off UNUSEDSIGNAL */
    reg [70:0] c_entry;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [2:0]  c_next_state;
    reg [14:0] c_last_seen;
    reg [14:0] c_home_seen;
    reg [14:0] c_now_hit;
    reg [14:0] c_now_p;
    reg [14:0] c_now_s;
    reg        c_p_free_way;
    reg        c_s_free_way;
    reg        c_path;
    reg [2:0]  c_open_state;
    reg [46:0] c_fingerprint;
    integer    m;

    always @(posedge clk) begin
        c_act         <= act;
        for (m = 0; m < 4; m = m + 1)
            c_word[m] <= word[m];
        c_hit_cell    <= hit_cell;
        c_entry       <= entry;
        c_next_state  <= next_state;
        c_last_seen   <= last_seen;
        c_home_seen   <= home_seen;
        c_now_hit     <= now_hit;
        c_now_p       <= now_p;
        c_now_s       <= now_s;
        c_p_free_way  <= p_free_way;
        c_s_free_way  <= s_free_way;
        c_path        <= path;
        c_open_state  <= is_tcp ? `TCP_SYN_SENT : `TCP_OPEN;
        c_fingerprint <= fingerprint;

        write_state           <= act_write_state;
        write_key             <= act_write_key;
        pass                  <= act_pass;
        reason                <= act_reason;
        move_request          <= act_move;
        token_take            <= act_take;
        live_increment        <= act_events[6];
        live_decrement        <= act_events[5];
        event_moved           <= act_events[4];
        event_closed          <= act_events[3];
        event_refused_limiter <= act_events[2];
        event_refused_full    <= act_events[1];
        event_open            <= act_events[0];
    end

    // ------------------------------------------------------------------------
    // Composition of the new words
    // ------------------------------------------------------------------------

    wire [2:0]  c_overflow_p = c_word[0][`ENTRY_OVERFLOW];
    wire [2:0]  c_overflow_s = c_word[2][`ENTRY_OVERFLOW];
    wire [1:0]  c_p_cell     = {1'b0, c_p_free_way};
    wire [71:0] refreshed    = sealed({c_entry[70:69], c_next_state, c_last_seen, c_entry[50:0]});

    function [71:0] opened;
        input [14:0] seen;
        input        secondary;
        input [2:0]  overflow;
        opened = sealed({1'b1, c_path, c_open_state, seen, secondary, overflow, c_fingerprint});
    endfunction

    reg [71:0] updated [0:3];
    integer    c;

    always @(*) begin
        for (c = 0; c < 4; c = c + 1)
            updated[c] = c_word[c];
        case (c_act)
            ACT_CLOSE: begin
                updated[c_hit_cell] = empty_word(c_hit_cell[0] ? 3'd0 : c_entry[`ENTRY_OVERFLOW]);
                if (c_hit_cell[1])
                    updated[0] = with_overflow(updated[0][70:0], c_overflow_p - 3'd1);
            end
            ACT_HOME: begin
                updated[c_hit_cell] = empty_word(c_hit_cell[0] ? 3'd0 : c_overflow_s);
                updated[0]          = with_overflow(updated[0][70:0], c_overflow_p - 3'd1);
                updated[c_p_cell]   = sealed({refreshed[70:66], c_home_seen, 1'b0,
                                              c_p_free_way ? 3'd0 : c_overflow_p - 3'd1,
                                              refreshed[46:0]});
            end
            ACT_REFRESH:
                updated[c_hit_cell] = refreshed;
            ACT_REOPEN:
                updated[c_hit_cell] = opened(c_now_hit, c_hit_cell[1], c_entry[`ENTRY_OVERFLOW]);
            ACT_OPEN_P:
                updated[c_p_cell] = opened(c_now_p, 1'b0, c_p_free_way ? 3'd0 : c_overflow_p);
            ACT_OPEN_S: begin
                updated[{1'b1, c_s_free_way}] = opened(c_now_s, 1'b1,
                                                       c_s_free_way ? 3'd0 : c_overflow_s);
                updated[0] = with_overflow(updated[0][70:0], c_overflow_p + 3'd1);
            end
            default: ;
        endcase
        new_words = {updated[3], updated[2], updated[1], updated[0]};
    end

endmodule
