// ============================================================================
// verdict_order.v
// Core-side verdicts and per-port verdict order
// ============================================================================

`include "hcfw_defs.vh"
`include "hcfw_result.vh"

module verdict_order #(
    parameter DEPTH_LOG2 = 5
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   state_flush,

    input  wire [7:0]             hdr_valid,
    input  wire [7:0]             hdr_ready,
    output wire [7:0]             hdr_admit,

    input  wire                   req_valid,
    output wire                   req_ready,
    input  wire [`REQ_WIDTH-1:0]  req_data,

    output wire                   lookup_valid,
    input  wire                   lookup_ready,
    output wire [`REQ_WIDTH-1:0]  lookup_data,

    // The key in a result is not used, because the entry store holds the
    // same key from the request.
    input  wire                   res_valid,
    output wire                   res_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [`RES_WIDTH-1:0]  res_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output wire                   verdict_valid,
    input  wire                   verdict_ready,
    output wire [`RES_WIDTH-1:0]  verdict_data
);

    // Entry: seq, egress, reason, then protocol, addresses and ports
    localparam DEPTH        = 1 << DEPTH_LOG2;
    localparam POINTER      = DEPTH_LOG2 + 1;
    localparam LOG_KEY      = 104;
    localparam ENTRY_WIDTH  = 12 + 2 + 4 + LOG_KEY;

    localparam [5:0]         RETIRED       = {`EGRESS_DROP, `REASON_STATE_RESET};
    localparam [POINTER-1:0] QUEUE_FULL    = DEPTH;

    genvar p;

    // ------------------------------------------------------------------------
    // Request intake
    // ------------------------------------------------------------------------

    // A request is taken into a holding register before it is judged, with
    // its port decoded, and a spare register catches the one that arrives
    // while the held request waits. The ready of the rule engines is then a
    // register, and the port and kind fields reach the queue write enables
    // from registers only.
    reg                   held_valid;
    reg [`REQ_WIDTH-1:0]  held_data;
    reg [7:0]             held_port_select;
    reg                   held_lookup;
    reg                   spare_valid;
    reg [`REQ_WIDTH-1:0]  spare_data;

    wire accept;
    wire held_free  = ~held_valid | accept;
    wire [`REQ_WIDTH-1:0] intake_data = spare_valid ? spare_data : req_data;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [14:0]           intake_tag  = intake_data[`REQ_TAG];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [2:0]            intake_port = intake_tag[14:12];

    assign req_ready = ~spare_valid;

    always @(posedge clk or posedge rst)
        if (rst) begin
            held_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (held_free)
                held_valid <= spare_valid | req_valid;
            if (held_free)
                spare_valid <= 1'b0;
            else if (req_valid && !spare_valid)
                spare_valid <= 1'b1;
        end

    always @(posedge clk) begin
        if (held_free) begin
            held_data        <= intake_data;
            held_port_select <= 8'd1 << intake_port;
            held_lookup      <= (intake_data[`REQ_KIND] != `KIND_NONE);
        end
        if (!spare_valid)
            spare_data <= req_data;
    end

    // ------------------------------------------------------------------------
    // Request acceptance
    // ------------------------------------------------------------------------

    // A state reset blocks acceptance from the first flush cycle until every
    // waiting lookup has been retired, so a lookup created after the flush
    // never shares a port's lookup FIFO with one retired by it.
    wire [7:0] room;
    wire [7:0] waiting;
    reg        draining;
    wire       retire_mode = state_flush | draining;

    wire [14:0]            req_tag    = held_data[`REQ_TAG];
    wire [2:0]             req_port   = req_tag[14:12];
    wire [11:0]            req_seq    = req_tag[11:0];
    wire                   req_lookup = held_lookup;
    // The drop log takes neither the VLAN nor the link of the key
    /* verilator lint_off UNUSEDSIGNAL */
    wire [`KEY_WIDTH-1:0]  req_key    = held_data[`REQ_KEY];
    /* verilator lint_on UNUSEDSIGNAL */

    wire       req_open    = ~rst & ~retire_mode & held_valid;
    wire       req_pass    = ~req_lookup | lookup_ready;
    wire [7:0] accept_port = held_port_select & room & {8{req_open & req_pass}};

    assign lookup_valid = req_open & req_lookup & (|(held_port_select & room));
    assign lookup_data  = held_data;
    assign accept       = |accept_port;

    // ------------------------------------------------------------------------
    // Entry store
    // ------------------------------------------------------------------------

    // Every request leaves its tag, its own verdict and the drop-log key here.
    // A lookup's verdict fields are replaced at the head by its answer.
    wire [8*DEPTH_LOG2-1:0] write_index;
    wire [8*DEPTH_LOG2-1:0] head_index;
    reg  [2:0]              grant_port;
    wire                    issue;

    wire [LOG_KEY-1:0] req_log_key = {req_key[`KEY_PROTOCOL],
                                      req_key[`KEY_INSIDE_ADDR], req_key[`KEY_OUTSIDE_ADDR],
                                      req_key[`KEY_INSIDE_PORT], req_key[`KEY_OUTSIDE_PORT]};

    // A read and a write never meet at one address: the head read is an
    // occupied entry and the write fills a free one. The attribute spares
    // the collision bypass that synthesis would add otherwise.
    (* no_rw_check *)
    reg [ENTRY_WIDTH-1:0] entry_ram [0:8*DEPTH-1];
    reg [ENTRY_WIDTH-1:0] entry_read;

    always @(posedge clk)
        if (accept)
            entry_ram[{req_port, write_index[req_port*DEPTH_LOG2 +: DEPTH_LOG2]}] <=
                {req_seq, held_data[`REQ_EGRESS], held_data[`REQ_REASON], req_log_key};

    always @(posedge clk)
        if (issue)
            entry_read <= entry_ram[{grant_port, head_index[grant_port*DEPTH_LOG2 +: DEPTH_LOG2]}];

    // ------------------------------------------------------------------------
    // Result capture
    // ------------------------------------------------------------------------

    // A result is held one cycle and then fills the oldest waiting lookup of
    // its port if the tags agree. A result without such a lookup comes from
    // before a core reset and is discarded.
    reg        hold_valid;
    reg [2:0]  hold_port;
    reg [11:0] hold_seq;
    reg [5:0]  hold_verdict;

    wire hold_apply = hold_valid & ~retire_mode;

    assign res_ready = ~rst & ~state_flush & (~hold_valid | hold_apply);

    /* verilator lint_off UNUSEDSIGNAL */
    wire [`VER_WIDTH-1:0] res_verdict = res_data[`RES_VERDICT];
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or posedge rst)
        if (rst)
            hold_valid <= 1'b0;
        else if (state_flush)
            hold_valid <= 1'b0;
        else if (res_ready)
            hold_valid <= res_valid;

    always @(posedge clk)
        if (res_valid && res_ready) begin
            hold_port    <= res_verdict[`VER_PORT];
            hold_seq     <= res_verdict[`VER_SEQ];
            hold_verdict <= {res_verdict[`VER_EGRESS], res_verdict[`VER_REASON]};
        end

    // ------------------------------------------------------------------------
    // Port queues
    // ------------------------------------------------------------------------

    // The order queue holds every request of the port in tag order. The
    // lookup FIFO holds its lookups with three pointers: written at
    // acceptance, filled by a result or a retirement, read at the head.
    wire [7:0]     head_ready;
    wire [7:0]     head_lookup;
    wire [8*6-1:0] head_verdict;
    reg  [7:0]     grant;
    reg  [7:0]     lookup_seen;
    reg  [7:0]     issued_last;

    generate
        for (p = 0; p < 8; p = p + 1) begin : port
            localparam [2:0] PORT_ID = p;

            reg [POINTER-1:0] order_write;
            reg [POINTER-1:0] order_read;
            reg [POINTER-1:0] lookup_write;
            reg [POINTER-1:0] lookup_fill;
            reg [POINTER-1:0] lookup_read;
            reg [POINTER-1:0] credits;
            reg               admit;
            reg               full;

            reg               is_lookup      [0:DEPTH-1];
            reg [11:0]        lookup_seq     [0:DEPTH-1];
            reg [5:0]         lookup_verdict [0:DEPTH-1];

            wire accept_here = accept_port[p];
            wire issue_here  = issue & grant[p];
            wire taken       = hdr_valid[p] & admit & hdr_ready[p];

            wire head_is_lookup = is_lookup[order_read[DEPTH_LOG2-1:0]];
            wire answered       = (lookup_read != lookup_fill);

            // Fill
            wire expected    = (lookup_seq[lookup_fill[DEPTH_LOG2-1:0]] == hold_seq);
            wire fill_result = hold_apply & (hold_port == PORT_ID) & waiting[p] & expected;
            wire fill_retire = retire_mode & waiting[p];
            wire fill        = fill_result | fill_retire;

            assign waiting[p]     = (lookup_fill != lookup_write);
            assign room[p]        = ~full;
            assign head_ready[p]  = (order_write != order_read) & (~head_is_lookup | answered);
            assign head_lookup[p] = head_is_lookup;
            assign hdr_admit[p]   = admit;

            assign write_index[p*DEPTH_LOG2 +: DEPTH_LOG2] = order_write[DEPTH_LOG2-1:0];
            assign head_index[p*DEPTH_LOG2 +: DEPTH_LOG2]  = order_read[DEPTH_LOG2-1:0];
            assign head_verdict[p*6 +: 6] = lookup_verdict[lookup_read[DEPTH_LOG2-1:0]];

            wire last_room = (order_write - order_read) == QUEUE_FULL - 1'b1;

            // Header credits, returned one cycle after the entry leaves
            wire [POINTER-1:0] credits_next = credits - {{(POINTER-1){1'b0}}, taken}
                                                      + {{(POINTER-1){1'b0}}, issued_last[p]};

            always @(posedge clk or posedge rst)
                if (rst) begin
                    order_write  <= {POINTER{1'b0}};
                    order_read   <= {POINTER{1'b0}};
                    lookup_write <= {POINTER{1'b0}};
                    lookup_fill  <= {POINTER{1'b0}};
                    lookup_read  <= {POINTER{1'b0}};
                    credits      <= QUEUE_FULL;
                    admit        <= 1'b1;
                    full         <= 1'b0;
                end else begin
                    if (accept_here)
                        order_write <= order_write + 1'b1;
                    if (accept_here && req_lookup)
                        lookup_write <= lookup_write + 1'b1;
                    if (fill)
                        lookup_fill <= lookup_fill + 1'b1;
                    if (issue_here) begin
                        order_read <= order_read + 1'b1;
                        if (lookup_seen[p])
                            lookup_read <= lookup_read + 1'b1;
                    end
                    if (issue_here)
                        full <= 1'b0;
                    else if (accept_here && last_room)
                        full <= 1'b1;
                    credits <= credits_next;
                    admit   <= (credits_next != {POINTER{1'b0}});
                end

            always @(posedge clk) begin
                if (accept_here)
                    is_lookup[order_write[DEPTH_LOG2-1:0]] <= req_lookup;
                if (accept_here && req_lookup)
                    lookup_seq[lookup_write[DEPTH_LOG2-1:0]] <= req_seq;
                if (fill)
                    lookup_verdict[lookup_fill[DEPTH_LOG2-1:0]] <= fill_retire ? RETIRED
                                                                               : hold_verdict;
            end
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst)
            draining <= 1'b0;
        else
            draining <= state_flush | (draining & (|waiting));

    // ------------------------------------------------------------------------
    // Head arbitration
    // ------------------------------------------------------------------------

    // Head readiness is registered and the grant is chosen one cycle ahead of
    // its issue, so both can be stale. Only an issue takes readiness away, so
    // the port granted now and the port issued last are left out of the next
    // choice. The issue also waits for room in the output queue, judged from
    // registered counts, so the sequencer's ready never reaches the queue
    // pointers. Two issues in three cycles is the steady rate.
    reg  [7:0] ready_seen;
    reg  [7:0] after_grant;
    reg        grant_valid;
    reg        out_room;
    reg        read_valid;
    reg  [1:0] out_count;

    assign issue = grant_valid & out_room;

    wire [7:0] eligible = ready_seen & ~issued_last & ~grant;
    wire [7:0] upper    = eligible & after_grant;

    // The lowest port is found in both sets side by side and chosen after,
    // which keeps the OR of the upper set off the front of the search.
    function [7:0] first_set;
        input [7:0] bits;
        integer     k;
        reg         seen;
        begin
            seen = 1'b0;
            for (k = 0; k < 8; k = k + 1) begin
                first_set[k] = bits[k] & ~seen;
                seen         = seen | bits[k];
            end
        end
    endfunction

    function [2:0] index_of;
        input [7:0] one_hot;
        integer     k;
        begin
            index_of = 3'd0;
            for (k = 0; k < 8; k = k + 1)
                if (one_hot[k])
                    index_of = index_of | k[2:0];
        end
    endfunction

    wire [7:0] lowest_upper = first_set(upper);
    wire [7:0] lowest_all   = first_set(eligible);
    wire       any_upper    = |upper;
    wire [7:0] lowest       = any_upper ? lowest_upper : lowest_all;
    wire [2:0] lowest_port  = any_upper ? index_of(lowest_upper) : index_of(lowest_all);

    always @(posedge clk or posedge rst)
        if (rst) begin
            ready_seen  <= 8'd0;
            lookup_seen <= 8'd0;
            issued_last <= 8'd0;
            after_grant <= 8'hFF;
            grant       <= 8'd0;
            grant_port  <= 3'd0;
            grant_valid <= 1'b0;
        end else begin
            ready_seen  <= head_ready;
            lookup_seen <= head_lookup;
            issued_last <= issue ? grant : 8'd0;
            grant       <= lowest;
            grant_port  <= lowest_port;
            grant_valid <= |eligible;
            if (issue)
                after_grant <= ~(grant | (grant - 8'd1));
        end

    // ------------------------------------------------------------------------
    // Verdict output
    // ------------------------------------------------------------------------

    reg [2:0] read_port;
    reg       read_lookup;
    reg [5:0] read_verdict;

    always @(posedge clk or posedge rst)
        if (rst)
            read_valid <= 1'b0;
        else
            read_valid <= issue;

    always @(posedge clk)
        if (issue) begin
            read_port    <= grant_port;
            read_lookup  <= lookup_seen[grant_port];
            read_verdict <= head_verdict[grant_port*6 +: 6];
        end

    wire [11:0]        read_seq     = entry_read[ENTRY_WIDTH-1 -: 12];
    wire [5:0]         read_own     = entry_read[LOG_KEY +: 6];
    wire [5:0]         read_final   = read_lookup ? read_verdict : read_own;
    wire [LOG_KEY-1:0] read_log_key = entry_read[LOG_KEY-1:0];

    reg [`RES_WIDTH-1:0] pushed;
    always @(*) begin
        pushed                = {`RES_WIDTH{1'b0}};
        pushed[`RES_KEY]      = read_log_key;
        pushed[`RES_VERDICT]  = {read_port, read_seq, read_final, 3'd0};
    end

    // Two-entry output queue
    reg                  out_valid_0;
    reg                  out_valid_1;
    reg [`RES_WIDTH-1:0] out_data_0;
    reg [`RES_WIDTH-1:0] out_data_1;

    wire       pop            = out_valid_0 & verdict_ready;
    wire [1:0] out_count_next = out_count + {1'b0, read_valid} - {1'b0, pop};

    assign verdict_valid = out_valid_0;
    assign verdict_data  = out_data_0;

    always @(posedge clk or posedge rst)
        if (rst) begin
            out_valid_0 <= 1'b0;
            out_valid_1 <= 1'b0;
            out_count   <= 2'd0;
            out_room    <= 1'b1;
        end else begin
            if (pop) begin
                out_valid_0 <= out_valid_1 | read_valid;
                out_valid_1 <= out_valid_1 & read_valid;
            end else if (!out_valid_0) begin
                out_valid_0 <= read_valid;
            end else if (!out_valid_1) begin
                out_valid_1 <= read_valid;
            end
            out_count <= out_count_next;
            out_room  <= ({1'b0, issue} + out_count_next < 2'd2);
        end

    always @(posedge clk)
        if (pop) begin
            out_data_0 <= out_valid_1 ? out_data_1 : pushed;
            out_data_1 <= pushed;
        end else if (!out_valid_0) begin
            out_data_0 <= pushed;
        end else if (!out_valid_1) begin
            out_data_1 <= pushed;
        end

endmodule
