// ============================================================================
// state_engine.v
// Connection-state lookup pipeline over the SRAM bank
// ============================================================================

`include "hcfw_defs.vh"
`include "hcfw_result.vh"

// A request takes a free slot when it enters the hash. An age matrix keeps
// the order of the slots; the bank, the decision stage and the move requests
// serve the oldest slot first. A verdict leaves as soon as it is known and no
// older slot of the same ingress port still waits for its own. A
// slot reserves its primary P and secondary S when its hash arrives and waits
// until every older holder of either bucket has released it. A holder
// releases two cycles after its last write address, when the write data has
// reached the bank. Cells 0..3 of a slot are ways 0 and 1 of P and of S.
//
// SRAM_LATENCY must equal READ_LATENCY of sram_ctrl.

module state_engine #(
    parameter SRAM_LATENCY  = 7,
    parameter HASH_OVERRIDE = 0,
    parameter SCRUB_WORDS   = 524288
) (
    input  wire                   state_clk,
    input  wire                   state_rst,

    input  wire                   req_valid,
    output wire                   req_ready,
    // The rule index and hit bits of a request are not needed here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [`REQ_WIDTH-1:0]  req_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire                   res_valid,
    input  wire                   res_ready,
    output wire [`RES_WIDTH-1:0]  res_data,

    input  wire                   phase_pulse,
    input  wire                   ms_pulse,
    input  wire [14:0]            idle_tcp,
    input  wire [14:0]            idle_embryonic,
    input  wire [14:0]            idle_other,
    input  wire [14:0]            linger,
    input  wire [15:0]            limit_rate,
    input  wire [15:0]            limit_burst,
    input  wire [127:0]           hash_secret,
    input  wire                   scrub_request,
    output wire                   scrubbing,
    output wire [17:0]            live_entries,

    input  wire                   snapshot,
    input  wire                   snapshot_clear,
    output wire [8*32-1:0]        counters_held,

    output reg                    sram_command_valid,
    output reg                    sram_command_write,
    output reg  [18:0]            sram_command_address,
    output reg  [71:0]            sram_command_data,
    input  wire                   sram_read_valid,
    input  wire [71:0]            sram_read_data
);

    // ------------------------------------------------------------------------
    // Slot phases
    // ------------------------------------------------------------------------

    localparam FREE      = 4'd0;
    localparam HASHING   = 4'd1;
    localparam READ_P    = 4'd2;
    localparam KEY_P     = 4'd3;
    localparam READ_S    = 4'd4;
    localparam KEY_S     = 4'd5;
    localparam DECIDE    = 4'd6;
    localparam DECIDING  = 4'd7;
    localparam MOVE_WAIT = 4'd8;
    localparam WRITE     = 4'd9;
    localparam RELEASE   = 4'd10;
    localparam DONE      = 4'd11;

    localparam MAINT     = 3'd4;

    // ------------------------------------------------------------------------
    // Slot registers
    // ------------------------------------------------------------------------

    reg [3:0]             phase       [0:3];
    reg [`TAG_WIDTH-1:0]  tag         [0:3];
    reg [1:0]             kind        [0:3];
    reg [1:0]             egress      [0:3];
    reg [3:0]             reason_in   [0:3];
    reg [2:0]             flags       [0:3];
    reg [`KEY_WIDTH-1:0]  key         [0:3];
    reg [3:0]             key_parity;
    reg [16:0]            primary     [0:3];
    reg [16:0]            secondary   [0:3];
    reg [3:0]             wait_mask   [0:3];
    reg [2:0]             outstanding [0:3];
    reg [3:0]             res_reason  [0:3];
    reg [71:0]            word        [0:15];
    reg [3:0]             path;
    reg [3:0]             opener;
    reg [3:0]             wait_maint;
    reg [3:0]             read_s;
    reg [3:0]             move_tried;
    reg [3:0]             served;
    reg [3:0]             res_pass;
    reg [15:0]            fingerprint_match;
    reg [15:0]            intact;
    reg [15:0]            key_match;
    reg [15:0]            read_state;
    reg [15:0]            read_key;
    reg [15:0]            write_state;
    reg [15:0]            write_key;
    reg [15:0]            older;
    reg [15:0]            older_same_port;
    reg [3:0]             verdict;
    reg [3:0]             answered;

    reg [16:0]            phi;
    reg [14:0]            seconds;
    reg [127:0]           secret;
    reg                   scrub_pending;
    reg [17:0]            live_count;

    integer i, j, c;

    function holds;
        input [3:0] p;
        holds = p >= READ_P && p <= WRITE;
    endfunction

    function good;
        input [71:0] value;
        good = ~^value;
    endfunction

    // Bit 4i+j of the age matrix is set when slot i is older than slot j.
    function [3:0] oldest;
        input [3:0]  request;
        input [15:0] age;
        integer      x;
        integer      y;
        begin
            for (x = 0; x < 4; x = x + 1) begin
                oldest[x] = request[x];
                for (y = 0; y < 4; y = y + 1)
                    if (request[y] && age[4*y+x])
                        oldest[x] = 1'b0;
            end
        end
    endfunction

    // Slot 0 is the index when no other bit is set.
    /* verilator lint_off UNUSEDSIGNAL */
    function [1:0] index_of;
        input [3:0] one_hot;
        index_of = {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    function [14:0] now_of;
        input [16:0] b;
        now_of = seconds - ((phi < b) ? 15'd1 : 15'd0);
    endfunction

    // ------------------------------------------------------------------------
    // Maintenance unit wiring
    // ------------------------------------------------------------------------

    wire                  maint_scrubbing;
    wire                  maint_move_start;
    wire                  maint_move_active;
    wire [1:0]            maint_move_slot;
    wire                  maint_move_done;
    wire                  maint_hash_request;
    wire                  maint_hash_path;
    wire [`KEY_WIDTH-1:0] maint_hash_key;
    wire [16:0]           check_bucket;
    wire [2:0]            check_except;
    wire [5*17-1:0]       maint_reserved;
    wire [4:0]            maint_held;
    wire                  maint_releasing;
    wire                  maint_offer;
    wire                  maint_offer_write;
    wire [18:0]           maint_offer_address;
    wire [71:0]           maint_offer_data;
    wire [2:0]            maint_offer_cell;
    wire                  maint_offer_is_key;
    wire                  maint_moved;
    wire                  maint_expired;
    wire                  maint_live_decrement;

    // ------------------------------------------------------------------------
    // Request intake and hash
    // ------------------------------------------------------------------------

    wire                  accept      = req_valid & req_ready;

    // Only the port bits of the tag order the verdicts.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [`TAG_WIDTH-1:0] request_tag = req_data[`REQ_TAG];
    /* verilator lint_on UNUSEDSIGNAL */

    // Parity of the key word, kept per slot for its key writes
    /* verilator lint_off UNUSEDSIGNAL */
    wire [`KEY_WIDTH-1:0] request_key      = req_data[`REQ_KEY];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [70:0]           request_key_word = request_key[117:47];

    // The slot for the next request is chosen a cycle ahead, leaving out the
    // slot taken in this cycle; a slot freed now is seen a cycle later.
    wire [3:0] slot_free = {phase[3] == FREE, phase[2] == FREE,
                            phase[1] == FREE, phase[0] == FREE};
    wire [3:0] free_left = slot_free & ~(accept ? 4'd1 << tail : 4'd0);
    reg  [1:0] tail;
    reg  [3:0] tail_one_hot;
    reg        slot_ready;

    always @(posedge state_clk)
        if (state_rst) begin
            tail         <= 2'd0;
            tail_one_hot <= 4'b0001;
            slot_ready   <= 1'b1;
        end else begin
            tail         <= free_left[0] ? 2'd0 : free_left[1] ? 2'd1 :
                            free_left[2] ? 2'd2 : 2'd3;
            tail_one_hot <= free_left[0] ? 4'b0001 : free_left[1] ? 4'b0010 :
                            free_left[2] ? 4'b0100 : 4'b1000;
            slot_ready   <= free_left != 4'd0;
        end

    assign req_ready = slot_ready && !maint_hash_request;

    wire                  hash_valid;
    wire [16:0]           hash_primary;
    wire [16:0]           hash_secondary;
    wire [2:0]            hash_tag;

    connection_hash #(
        .TAG_WIDTH     (3),
        .HASH_OVERRIDE (HASH_OVERRIDE)
    ) hash (
        .clk           (state_clk),
        .rst           (state_rst),
        .secret        (secret),
        .in_valid      (accept | maint_hash_request),
        .in_path       (maint_hash_request ? maint_hash_path : req_data[`REQ_PATH]),
        .in_key        (maint_hash_request ? maint_hash_key  : req_data[`REQ_KEY]),
        .in_tag        (maint_hash_request ? MAINT : {1'b0, tail}),
        .out_valid     (hash_valid),
        .out_primary   (hash_primary),
        .out_secondary (hash_secondary),
        .out_tag       (hash_tag)
    );

    reg        alloc_valid;
    reg [1:0]  alloc_slot;
    reg [3:0]  alloc_one_hot;
    reg [16:0] alloc_primary;
    reg [16:0] alloc_secondary;
    reg        maint_hash_valid;
    reg [16:0] maint_hash_primary;
    reg [16:0] maint_hash_secondary;

    always @(posedge state_clk) begin
        alloc_slot           <= hash_tag[1:0];
        alloc_one_hot        <= 4'd1 << hash_tag[1:0];
        alloc_primary        <= hash_primary;
        alloc_secondary      <= hash_secondary;
        maint_hash_primary   <= hash_primary;
        maint_hash_secondary <= hash_secondary;
        if (state_rst) begin
            alloc_valid      <= 1'b0;
            maint_hash_valid <= 1'b0;
        end else begin
            alloc_valid      <= hash_valid & ~hash_tag[2];
            maint_hash_valid <= hash_valid &  hash_tag[2];
        end
    end

    // Requests allocated while a scrub is pending or running, and requests of
    // kind NONE, answer at once and never touch the bank.
    wire alloc_bypass = scrub_pending || maint_scrubbing ||
                        kind[alloc_slot] == `KIND_NONE;

    // ------------------------------------------------------------------------
    // Reservation checks
    // ------------------------------------------------------------------------

    reg [3:0] alloc_wait;
    reg       alloc_wait_maint;
    reg       check_now;
    integer   r;

    always @(*) begin
        for (r = 0; r < 4; r = r + 1)
            alloc_wait[r] = holds(phase[r]) &&
                            (primary[r]   == alloc_primary || primary[r]   == alloc_secondary ||
                             secondary[r] == alloc_primary || secondary[r] == alloc_secondary);
        alloc_wait_maint = 1'b0;
        for (r = 0; r < 5; r = r + 1)
            if (maint_held[r] && (maint_reserved[17*r +: 17] == alloc_primary ||
                                  maint_reserved[17*r +: 17] == alloc_secondary))
                alloc_wait_maint = 1'b1;
        if (maint_releasing)
            alloc_wait_maint = 1'b0;

        check_now = (alloc_valid &&
                     (alloc_primary == check_bucket || alloc_secondary == check_bucket)) ||
                    (hash_valid && !hash_tag[2] &&
                     (hash_primary == check_bucket || hash_secondary == check_bucket));
        for (r = 0; r < 4; r = r + 1)
            if (holds(phase[r]) && check_except != {1'b0, r[1:0]} &&
                (primary[r] == check_bucket || secondary[r] == check_bucket))
                check_now = 1'b1;
    end

    // The check is registered. It covers the slots holding now, the one
    // allocated now and the one the hash hands over now, which are all the
    // slots that can hold a bucket before a reservation made next cycle is
    // seen by the allocation. A result is used only while the bucket asked
    // for has not changed since.
    reg        check_reserved;

    always @(posedge state_clk)
        check_reserved <= check_now;

    // ------------------------------------------------------------------------
    // Bus offers and arbitration
    // ------------------------------------------------------------------------

    reg [3:0]  offer_next;
    reg [1:0]  offer_cell_next  [0:3];
    reg [3:0]  offer_key_next;
    reg [3:0]  offer_write_next;
    integer    o;
    integer    oc;

    always @(*) begin
        oc = 0;
        for (o = 0; o < 4; o = o + 1) begin
            offer_next[o]       = 1'b0;
            offer_cell_next[o]  = 2'd0;
            offer_key_next[o]   = 1'b0;
            offer_write_next[o] = 1'b0;
            if (wait_mask[o] == 4'd0 && !wait_maint[o]) begin
                if (phase[o] >= READ_P && phase[o] <= KEY_S) begin
                    for (oc = 3; oc >= 0; oc = oc - 1)
                        if (read_state[4*o+oc] || read_key[4*o+oc]) begin
                            offer_next[o]      = 1'b1;
                            offer_cell_next[o] = oc[1:0];
                            offer_key_next[o]  = ~read_state[4*o+oc];
                        end
                end else if (phase[o] == WRITE) begin
                    for (oc = 3; oc >= 0; oc = oc - 1)
                        if (write_state[4*o+oc] || write_key[4*o+oc]) begin
                            offer_next[o]       = 1'b1;
                            offer_cell_next[o]  = oc[1:0];
                            offer_key_next[o]   = write_key[4*o+oc];
                            offer_write_next[o] = 1'b1;
                        end
                end
            end
        end
    end

    // Offers are registered. A slot granted in one cycle offers nothing in
    // the next, when its registered offer still shows the access granted.
    reg [3:0]  offer;
    reg [1:0]  offer_cell  [0:3];
    reg [3:0]  offer_key;
    reg [3:0]  offer_write;
    wire [3:0] granted_slot;

    integer    oq;

    always @(posedge state_clk) begin
        for (oq = 0; oq < 4; oq = oq + 1)
            offer_cell[oq] <= offer_cell_next[oq];
        offer_key   <= offer_key_next;
        offer_write <= offer_write_next;
        if (state_rst)
            offer <= 4'd0;
        else
            offer <= offer_next & ~granted_slot;
    end

    // A read never follows a write in the next cycle: the bank starts driving
    // read data T_CLZ after the edge that samples the write data, before the
    // port can release the bus.
    reg        grant_valid_q;
    reg        grant_write_q;
    wire       turnaround = grant_valid_q & grant_write_q;
    wire [3:0] eligible   = offer & (offer_write | {4{~turnaround}});
    wire       maint_ready = maint_offer & (maint_offer_write | ~turnaround);

    // Slots take every cycle they want, oldest first. The maintenance unit
    // takes the cycles no slot wants. After fourteen cycles in which it
    // offered and lost, the next cycle is its turn and no slot is granted;
    // when a write before blocks its read, the turn ends in an idle cycle
    // and the unit wins the one after, so it waits at most fifteen cycles.
    reg [3:0] maint_lost;
    reg       maint_turn;
    wire [3:0] eligible_oldest = oldest(eligible, older);
    // No slot uses the bank during a scrub, which writes in every cycle.
    wire       grant_maint = maint_scrubbing ? maint_offer :
                             maint_turn      ? maint_ready :
                                               maint_ready && eligible == 4'd0;
    wire       grant_slot  = eligible != 4'd0 && !maint_scrubbing && !maint_turn;
    wire [1:0] win         = index_of(eligible_oldest);

    assign granted_slot = (maint_scrubbing || maint_turn) ? 4'd0 : eligible_oldest;

    // One-hot selection of the granted slot's offer
    reg [1:0] win_cell;
    reg       win_write;
    reg       win_key;
    integer   g;

    always @(*) begin
        win_cell  = 2'd0;
        win_write = 1'b0;
        win_key   = 1'b0;
        for (g = 0; g < 4; g = g + 1) begin
            win_cell  = win_cell  | (granted_slot[g] ? offer_cell[g] : 2'd0);
            win_write = win_write | (granted_slot[g] & offer_write[g]);
            win_key   = win_key   | (granted_slot[g] & offer_key[g]);
        end
    end

    always @(posedge state_clk)
        if (state_rst) begin
            maint_lost <= 4'd0;
            maint_turn <= 1'b0;
        end else if (grant_maint || !maint_offer) begin
            maint_lost <= 4'd0;
            maint_turn <= 1'b0;
        end else begin
            maint_lost <= maint_lost + (maint_turn ? 4'd0 : 4'd1);
            maint_turn <= maint_turn | (maint_lost == 4'd13);
        end


    // ------------------------------------------------------------------------
    // Bank command and read-return tags
    // ------------------------------------------------------------------------

    // The grant is registered first and the command a cycle later, so the
    // arbitration and the data selection take one cycle each. Reads and
    // writes pass the same stages, so the release distance is unchanged.
    reg        grant_maint_q;
    reg        grant_key_q;
    reg [1:0]  grant_slot_q;
    reg [2:0]  grant_cell_q;
    reg [18:0] maint_address_q;
    reg [71:0] maint_data_q;

    always @(posedge state_clk) begin
        grant_maint_q   <= grant_maint;
        grant_write_q   <= win_write | (grant_maint & maint_offer_write);
        grant_key_q     <= win_key   | (grant_maint & maint_offer_is_key);
        grant_slot_q    <= win;
        grant_cell_q    <= grant_maint ? maint_offer_cell : {1'b0, win_cell};
        maint_address_q <= maint_offer_address;
        maint_data_q    <= maint_offer_data;
        if (state_rst)
            grant_valid_q <= 1'b0;
        else
            grant_valid_q <= grant_slot | grant_maint;
    end

    wire [16:0] command_bucket = grant_cell_q[1] ? secondary[grant_slot_q] : primary[grant_slot_q];
    wire [70:0] command_key    = key[grant_slot_q][117:47];
    wire        command_parity = key_parity[grant_slot_q];

    localparam TAGS = SRAM_LATENCY + 1;

    reg [TAGS-1:0] tag_valid;
    reg [2:0]      tag_agent [0:TAGS-1];
    reg [2:0]      tag_cell  [0:TAGS-1];
    reg [TAGS-1:0] tag_key;
    integer        t;

    always @(posedge state_clk) begin
        sram_command_write   <= grant_write_q;
        sram_command_address <= grant_maint_q ? maint_address_q
                                              : {command_bucket, grant_cell_q[0], grant_key_q};
        sram_command_data    <= grant_maint_q ? maint_data_q :
                                grant_key_q   ? {command_parity, command_key}
                                              : word[{grant_slot_q, grant_cell_q[1:0]}];
        tag_agent[0]         <= grant_maint_q ? MAINT : {1'b0, grant_slot_q};
        tag_cell[0]          <= grant_cell_q;
        tag_key[0]           <= grant_key_q;
        for (t = 1; t < TAGS; t = t + 1) begin
            tag_agent[t] <= tag_agent[t-1];
            tag_cell[t]  <= tag_cell[t-1];
            tag_key[t]   <= tag_key[t-1];
        end
        if (state_rst) begin
            sram_command_valid <= 1'b0;
            tag_valid          <= {TAGS{1'b0}};
        end else begin
            sram_command_valid <= grant_valid_q;
            tag_valid          <= {tag_valid[TAGS-2:0], grant_valid_q & ~grant_write_q};
        end
    end

    wire        return_valid = tag_valid[TAGS-1] & sram_read_valid;
    wire [2:0]  return_agent = tag_agent[TAGS-1];
    wire [2:0]  return_cell  = tag_cell[TAGS-1];
    wire        return_key   = tag_key[TAGS-1];
    wire        return_slot  = return_valid && !return_agent[2];
    // The key and path of the returning slot are selected a cycle early.
    reg  [`KEY_WIDTH-1:0] return_request_key;
    reg                   return_path;

    always @(posedge state_clk) begin
        return_request_key <= key[tag_agent[TAGS-2][1:0]];
        return_path        <= path[tag_agent[TAGS-2][1:0]];
    end


    wire return_fingerprint = good(sram_read_data) && sram_read_data[`ENTRY_VALID] &&
                              sram_read_data[`ENTRY_PATH] == return_path &&
                              sram_read_data[`ENTRY_FINGERPRINT] == return_request_key[46:0];
    wire return_key_match   = good(sram_read_data) &&
                              sram_read_data[70:0] == return_request_key[117:47];

    // ------------------------------------------------------------------------
    // Decision pipeline: select, classify, compose
    // ------------------------------------------------------------------------

    // The selection is registered; the slot selected in one cycle is left
    // out of the next selection.
    reg [3:0] selected;
    reg [3:0] deciding;
    integer   d;

    always @(*)
        for (d = 0; d < 4; d = d + 1)
            deciding[d] = phase[d] == DECIDE && !selected[d];

    always @(posedge state_clk)
        if (state_rst)
            selected <= 4'd0;
        else
            selected <= oldest(deciding, older);

    wire       select_found = selected != 4'd0;
    wire [1:0] select_slot  = index_of(selected);

    reg                   d1_valid;
    reg [1:0]             d1_slot;
    reg [4*72-1:0]        d1_words;
    reg [3:0]             d1_fingerprint;
    reg [3:0]             d1_key_match;
    reg                   d1_read_s;
    reg [16:0]            d1_primary;
    reg [16:0]            d1_secondary;

    reg                   d2_valid;
    reg [1:0]             d2_slot;
    reg [4*72-1:0]        d2_words;
    reg [3:0]             d2_fingerprint;
    reg [3:0]             d2_key_match;
    reg                   d2_read_s;
    reg [14:0]            d2_now_p;
    reg [14:0]            d2_now_s;

    reg                   d3_valid;
    reg [1:0]             d3_slot;
    reg [4*72-1:0]        d3_words;
    reg                   d3_read_s;
    reg [3:0]             d3_match;
    reg [3:0]             d3_expired;
    reg [3:0]             d3_free;
    reg [14:0]            d3_now_p;
    reg [14:0]            d3_now_s;
    reg [1:0]             d3_kind;
    reg                   d3_opener;
    reg [2:0]             d3_flags;
    reg                   d3_path;
    reg [7:0]             d3_protocol;
    reg [46:0]            d3_fingerprint;
    reg                   d3_move_tried;

    function [14:0] idle_of;
        input [2:0] state;
        case (state)
            `TCP_OPEN:     idle_of = idle_other;
            `TCP_SYN_SENT: idle_of = idle_embryonic;
            `TCP_CLOSING:  idle_of = linger;
            default:       idle_of = idle_tcp;
        endcase
    endfunction

    reg [71:0] d2_word [0:3];
    integer    dc;
    integer    ec;

    always @(*)
        for (dc = 0; dc < 4; dc = dc + 1)
            d2_word[dc] = d2_words[72*dc +: 72];

    // Select, then bucket seconds, then classification, then composition:
    // each step is one register stage.
    always @(posedge state_clk) begin
        d1_slot        <= select_slot;
        d1_words       <= {word[{select_slot, 2'd3}], word[{select_slot, 2'd2}],
                           word[{select_slot, 2'd1}], word[{select_slot, 2'd0}]};
        d1_fingerprint <= fingerprint_match[4*select_slot +: 4];
        d1_key_match   <= key_match[4*select_slot +: 4];
        d1_read_s      <= read_s[select_slot];
        d1_primary     <= primary[select_slot];
        d1_secondary   <= secondary[select_slot];

        d2_slot        <= d1_slot;
        d2_words       <= d1_words;
        d2_fingerprint <= d1_fingerprint;
        d2_key_match   <= d1_key_match;
        d2_read_s      <= d1_read_s;
        d2_now_p       <= now_of(d1_primary);
        d2_now_s       <= now_of(d1_secondary);

        d3_slot        <= d2_slot;
        d3_words       <= d2_words;
        d3_read_s      <= d2_read_s;
        d3_now_p       <= d2_now_p;
        d3_now_s       <= d2_now_s;
        d3_kind        <= kind[d2_slot];
        d3_opener      <= opener[d2_slot];
        d3_flags       <= flags[d2_slot];
        d3_path        <= path[d2_slot];
        d3_protocol    <= key[d2_slot][`KEY_PROTOCOL];
        d3_fingerprint <= key[d2_slot][46:0];
        d3_move_tried  <= move_tried[d2_slot];
        for (ec = 0; ec < 4; ec = ec + 1) begin
            d3_match[ec]   <= d2_fingerprint[ec] && d2_key_match[ec] &&
                              (ec < 2 ? !d2_word[ec][`ENTRY_SECONDARY]
                                      : d2_read_s && d2_word[ec][`ENTRY_SECONDARY]);
            d3_free[ec]    <= good(d2_word[ec]) && !d2_word[ec][`ENTRY_VALID];
            d3_expired[ec] <= d2_word[ec][`ENTRY_TCP_STATE] == 3'd7 ||
                              (ec < 2 ? d2_now_p : d2_now_s) - d2_word[ec][`ENTRY_LAST_SEEN] >
                              idle_of(d2_word[ec][`ENTRY_TCP_STATE]);
        end

        if (state_rst) begin
            d1_valid <= 1'b0;
            d2_valid <= 1'b0;
            d3_valid <= 1'b0;
        end else begin
            d1_valid <= select_found;
            d2_valid <= d1_valid;
            d3_valid <= d2_valid;
        end
    end

    // One move job at a time: a move requested, waiting or running makes
    // the next opener that needs one a table-full refusal.
    wire                  move_busy;
    wire                  token_ok;
    wire [4*72-1:0]       decided_words;
    wire [3:0]            decided_write_state;
    wire [3:0]            decided_write_key;
    wire                  decided_pass;
    wire [3:0]            decided_reason;
    wire                  decided_move;
    wire                  event_open;
    wire                  event_refused_full;
    wire                  event_refused_limiter;
    wire                  event_closed;
    wire                  event_moved;
    wire                  live_increment;
    wire                  live_decrement;
    wire                  token_take;

    // The decision unit registers its classification and its decision; its
    // results belong to the slot of the decided stage.
    reg                   classified_valid;
    reg [1:0]             classified_slot;
    reg                   decided_valid;
    reg [1:0]             decided_slot;

    always @(posedge state_clk) begin
        classified_slot <= d3_slot;
        decided_slot    <= classified_slot;
        if (state_rst) begin
            classified_valid <= 1'b0;
            decided_valid    <= 1'b0;
        end else begin
            classified_valid <= d3_valid;
            decided_valid    <= classified_valid;
        end
    end

    state_decide decide (
        .clk                   (state_clk),
        .in_kind               (d3_kind),
        .in_opener             (d3_opener),
        .in_tcp_flags          (d3_flags),
        .in_path               (d3_path),
        .in_protocol           (d3_protocol),
        .in_fingerprint        (d3_fingerprint),
        .in_words              (d3_words),
        .in_read_s             (d3_read_s),
        .in_move_tried         (d3_move_tried),
        .in_match              (d3_match),
        .in_expired            (d3_expired),
        .in_free               (d3_free),
        .in_now_p              (d3_now_p),
        .in_now_s              (d3_now_s),
        .move_busy             (move_busy),
        .token_ok              (token_ok),
        .new_words             (decided_words),
        .write_state           (decided_write_state),
        .write_key             (decided_write_key),
        .pass                  (decided_pass),
        .reason                (decided_reason),
        .move_request          (decided_move),
        .event_open            (event_open),
        .event_refused_full    (event_refused_full),
        .event_refused_limiter (event_refused_limiter),
        .event_closed          (event_closed),
        .event_moved           (event_moved),
        .live_increment        (live_increment),
        .live_decrement        (live_decrement),
        .token_take            (token_take)
    );

    // Decision results are registered once more before they reach the slot.
    reg                   d4_valid;
    reg [1:0]             d4_slot;
    reg [4*72-1:0]        d4_words;
    reg [3:0]             d4_write_state;
    reg [3:0]             d4_write_key;
    reg                   d4_pass;
    reg [3:0]             d4_reason;
    reg                   d4_move;
    reg [3:0]             d4_one_hot;
    reg [3:0]             d4_next_phase;
    reg [6:0]             d4_events;

    always @(posedge state_clk) begin
        d4_slot        <= decided_slot;
        d4_one_hot     <= 4'd1 << decided_slot;
        d4_next_phase  <= decided_move ? MOVE_WAIT :
                          (decided_write_state != 4'd0 || decided_write_key != 4'd0) ?
                          WRITE : RELEASE;
        d4_words       <= decided_words;
        d4_write_state <= decided_write_state;
        d4_write_key   <= decided_write_key;
        d4_pass        <= decided_pass;
        d4_reason      <= decided_reason;
        d4_move        <= decided_move;
        d4_events      <= {live_increment, live_decrement, event_moved, event_closed,
                           event_refused_limiter, event_refused_full, event_open}
                          & {7{decided_valid}};
        if (state_rst)
            d4_valid <= 1'b0;
        else
            d4_valid <= decided_valid;
    end

    assign move_busy = maint_move_active || (d4_valid && d4_move) ||
                       (decided_valid && decided_move) ||
                       phase[0] == MOVE_WAIT || phase[1] == MOVE_WAIT ||
                       phase[2] == MOVE_WAIT || phase[3] == MOVE_WAIT;

    state_limiter limiter (
        .clk         (state_clk),
        .rst         (state_rst),
        .ms_pulse    (ms_pulse),
        .limit_rate  (limit_rate),
        .limit_burst (limit_burst),
        .take        (decided_valid & token_take),
        .token_ok    (token_ok)
    );

    // ------------------------------------------------------------------------
    // Move requests
    // ------------------------------------------------------------------------

    wire [3:0] move_waiting = {phase[3] == MOVE_WAIT && !served[3],
                               phase[2] == MOVE_WAIT && !served[2],
                               phase[1] == MOVE_WAIT && !served[1],
                               phase[0] == MOVE_WAIT && !served[0]};
    // The move request is registered; the slot whose job starts now is left
    // out of the next request.
    wire [3:0] move_left    = move_waiting & ~(maint_move_start ? 4'd1 << move_slot : 4'd0);
    wire [1:0] move_next    = index_of(oldest(move_left, older));
    reg        move_found;
    reg [1:0]  move_slot;
    reg [16:0] move_primary;
    reg [16:0] move_secondary;

    always @(posedge state_clk) begin
        move_slot      <= move_next;
        move_primary   <= primary[move_next];
        move_secondary <= secondary[move_next];
        if (state_rst)
            move_found <= 1'b0;
        else
            move_found <= move_left != 4'd0;
    end

    wire scrub_go = scrub_pending &&
                    !holds(phase[0]) && !holds(phase[1]) &&
                    !holds(phase[2]) && !holds(phase[3]);

    // ------------------------------------------------------------------------
    // Slot state
    // ------------------------------------------------------------------------

    reg  [15:0] step_fingerprint;
    reg  [15:0] step_hit;
    reg  [3:0]  p_free;
    reg  [3:0]  needs_s;
    integer     s;

    integer     sc;

    always @(*)
        for (s = 0; s < 4; s = s + 1) begin
            for (sc = 0; sc < 4; sc = sc + 1) begin
                step_fingerprint[4*s+sc] = fingerprint_match[4*s+sc] &&
                                           word[4*s+sc][`ENTRY_SECONDARY] == sc[1];
                step_hit[4*s+sc]         = step_fingerprint[4*s+sc] && key_match[4*s+sc];
            end
            p_free[s]  = (intact[4*s] && !word[4*s][`ENTRY_VALID]) ||
                         (intact[4*s+1] && !word[4*s+1][`ENTRY_VALID]);
            needs_s[s] = word[4*s][`ENTRY_OVERFLOW] != 3'd0 ||
                         (kind[s] == `KIND_INSIDE && opener[s] && !p_free[s]);
        end

    always @(posedge state_clk) begin
        if (state_rst) begin
            for (i = 0; i < 4; i = i + 1) begin
                phase[i]       <= FREE;
                wait_mask[i]   <= 4'd0;
                outstanding[i] <= 3'd0;
            end
            wait_maint  <= 4'd0;
            read_state  <= 16'd0;
            read_key    <= 16'd0;
            write_state <= 16'd0;
            write_key   <= 16'd0;
            served      <= 4'd0;
            verdict     <= 4'd0;
            answered    <= 4'd0;
        end else begin

            // intake
            for (i = 0; i < 4; i = i + 1)
                if (accept && tail_one_hot[i]) begin
                    phase[i]     <= HASHING;
                    tag[i]       <= req_data[`REQ_TAG];
                    kind[i]      <= req_data[`REQ_KIND];
                    egress[i]    <= req_data[`REQ_EGRESS];
                    reason_in[i] <= req_data[`REQ_REASON];
                    flags[i]     <= {req_data[`REQ_ACK], req_data[`REQ_FIN], req_data[`REQ_RST]};
                    path[i]      <= req_data[`REQ_PATH];
                    opener[i]    <= req_data[`REQ_OPENER];
                    key[i]       <= req_data[`REQ_KEY];
                    key_parity[i] <= ^request_key_word;
                    verdict[i]   <= 1'b0;
                    answered[i]  <= 1'b0;
                end
            if (accept) begin
                for (i = 0; i < 4; i = i + 1) begin
                    older[{i[1:0], tail}]           <= phase[i] != FREE && i[1:0] != tail;
                    older[{tail, i[1:0]}]           <= 1'b0;
                    older_same_port[{i[1:0], tail}] <= phase[i] != FREE && i[1:0] != tail &&
                                                       tag[i][`TAG_PORT] == request_tag[`TAG_PORT];
                    older_same_port[{tail, i[1:0]}] <= 1'b0;
                end
            end

            // bus grant
            for (i = 0; i < 4; i = i + 1)
                if (granted_slot[i]) begin
                    if (offer_write[i] && offer_key[i])
                        write_key[{i[1:0], offer_cell[i]}]   <= 1'b0;
                    else if (offer_write[i])
                        write_state[{i[1:0], offer_cell[i]}] <= 1'b0;
                    else if (offer_key[i])
                        read_key[{i[1:0], offer_cell[i]}]    <= 1'b0;
                    else
                        read_state[{i[1:0], offer_cell[i]}]  <= 1'b0;
                end

            // outstanding reads
            for (i = 0; i < 4; i = i + 1)
                outstanding[i] <= outstanding[i]
                    + ((granted_slot[i] && !offer_write[i]) ? 3'd1 : 3'd0)
                    - ((return_slot && return_agent[1:0] == i[1:0]) ? 3'd1 : 3'd0);

            // read return
            if (return_slot) begin
                if (return_key)
                    key_match[{return_agent[1:0], return_cell[1:0]}] <= return_key_match;
                else begin
                    word[{return_agent[1:0], return_cell[1:0]}]              <= sram_read_data;
                    intact[{return_agent[1:0], return_cell[1:0]}]            <= good(sram_read_data);
                    fingerprint_match[{return_agent[1:0], return_cell[1:0]}] <= return_fingerprint;
                end
            end

            // lookup steps after each read group
            for (i = 0; i < 4; i = i + 1) begin
                if (read_state[4*i +: 4] == 4'd0 && read_key[4*i +: 4] == 4'd0 &&
                    outstanding[i] == 3'd0) begin
                    case (phase[i])
                        READ_P:
                            if (step_fingerprint[4*i +: 2] != 2'd0) begin
                                read_key[4*i]   <= step_fingerprint[4*i];
                                read_key[4*i+1] <= step_fingerprint[4*i+1];
                                phase[i]        <= KEY_P;
                            end else if (needs_s[i]) begin
                                read_state[4*i+2] <= 1'b1;
                                read_state[4*i+3] <= 1'b1;
                                read_s[i]         <= 1'b1;
                                phase[i]          <= READ_S;
                            end else
                                phase[i] <= DECIDE;
                        KEY_P:
                            if (step_hit[4*i +: 2] != 2'd0)
                                phase[i] <= DECIDE;
                            else if (needs_s[i]) begin
                                read_state[4*i+2] <= 1'b1;
                                read_state[4*i+3] <= 1'b1;
                                read_s[i]         <= 1'b1;
                                phase[i]          <= READ_S;
                            end else
                                phase[i] <= DECIDE;
                        READ_S:
                            if (step_fingerprint[4*i+2 +: 2] != 2'd0) begin
                                read_key[4*i+2] <= step_fingerprint[4*i+2];
                                read_key[4*i+3] <= step_fingerprint[4*i+3];
                                phase[i]        <= KEY_S;
                            end else
                                phase[i] <= DECIDE;
                        KEY_S:
                            phase[i] <= DECIDE;
                        default: ;
                    endcase
                end
                // A slot releases the cycle after its last write was granted,
                // which leaves three cycles between that address and the
                // first read address of a waiting slot.
                if (phase[i] == WRITE && write_state[4*i +: 4] == 4'd0 &&
                    write_key[4*i +: 4] == 4'd0)
                    phase[i] <= RELEASE;
            end

            // decision
            for (i = 0; i < 4; i = i + 1)
                if (selected[i])
                    phase[i] <= DECIDING;
            if (d4_valid) begin
                for (c = 0; c < 4; c = c + 1)
                    word[{d4_slot, c[1:0]}] <= d4_words[72*c +: 72];
                intact[4*d4_slot +: 4]      <= intact[4*d4_slot +: 4] | d4_write_state;
                write_state[4*d4_slot +: 4] <= d4_write_state;
                write_key[4*d4_slot +: 4]   <= d4_write_key;
                if (!verdict[d4_slot]) begin
                    res_pass[d4_slot]       <= d4_pass;
                    res_reason[d4_slot]     <= d4_reason;
                    verdict[d4_slot]        <= 1'b1;
                end
                served[d4_slot]             <= 1'b0;
                for (i = 0; i < 4; i = i + 1)
                    if (d4_one_hot[i])
                        phase[i] <= d4_next_phase;
            end

            // moves
            if (maint_move_start)
                served[move_slot] <= 1'b1;
            if (maint_move_done) begin
                for (i = 0; i < 4; i = i + 1)
                    if (maint_move_slot == i[1:0])
                        phase[i] <= READ_P;
                read_state[4*maint_move_slot +: 4]           <= 4'b0011;
                fingerprint_match[4*maint_move_slot +: 4]    <= 4'd0;
                key_match[4*maint_move_slot +: 4]            <= 4'd0;
                read_s[maint_move_slot]                      <= 1'b0;
                move_tried[maint_move_slot]                  <= 1'b1;
            end

            // releases
            for (i = 0; i < 4; i = i + 1)
                if (phase[i] == RELEASE) begin
                    phase[i] <= DONE;
                    for (j = 0; j < 4; j = j + 1)
                        wait_mask[j][i] <= 1'b0;
                end
            if (maint_releasing)
                wait_maint <= 4'd0;

            // allocation
            if (alloc_valid) begin
                primary[alloc_slot]   <= alloc_primary;
                secondary[alloc_slot] <= alloc_secondary;
                if (alloc_bypass) begin
                    for (i = 0; i < 4; i = i + 1)
                        if (alloc_one_hot[i])
                            phase[i] <= DONE;
                    verdict[alloc_slot]    <= 1'b1;
                    res_pass[alloc_slot]   <= kind[alloc_slot] == `KIND_NONE ?
                                              reason_in[alloc_slot] == `REASON_NONE :
                                              kind[alloc_slot] == `KIND_INSIDE;
                    res_reason[alloc_slot] <= kind[alloc_slot] == `KIND_NONE ?
                                              reason_in[alloc_slot] :
                                              kind[alloc_slot] == `KIND_INSIDE ?
                                              `REASON_NONE : `REASON_STATE_RESET;
                end else begin
                    for (i = 0; i < 4; i = i + 1)
                        if (alloc_one_hot[i])
                            phase[i] <= READ_P;
                    wait_mask[alloc_slot]                 <= alloc_wait;
                    wait_maint[alloc_slot]                <= alloc_wait_maint;
                    read_state[4*alloc_slot +: 4]         <= 4'b0011;
                    read_key[4*alloc_slot +: 4]           <= 4'd0;
                    write_state[4*alloc_slot +: 4]        <= 4'd0;
                    write_key[4*alloc_slot +: 4]          <= 4'd0;
                    fingerprint_match[4*alloc_slot +: 4]  <= 4'd0;
                    key_match[4*alloc_slot +: 4]          <= 4'd0;
                    read_s[alloc_slot]                    <= 1'b0;
                    move_tried[alloc_slot]                <= 1'b0;
                end
            end

            // retirement
            for (i = 0; i < 4; i = i + 1)
                if (result_one_hot[i] && res_ready)
                    answered[i] <= 1'b1;
            for (i = 0; i < 4; i = i + 1)
                if (phase[i] == DONE && answered[i])
                    phase[i] <= FREE;
        end
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    // A verdict waits only for older slots of its own ingress port.
    reg  [3:0] result_ready;
    integer    rs;

    always @(*)
        for (rs = 0; rs < 4; rs = rs + 1)
            result_ready[rs] = verdict[rs] && !answered[rs] && phase[rs] != FREE &&
                               (older_same_port[4*0+rs] & phase[0] != FREE & !answered[0]) == 1'b0 &&
                               (older_same_port[4*1+rs] & phase[1] != FREE & !answered[1]) == 1'b0 &&
                               (older_same_port[4*2+rs] & phase[2] != FREE & !answered[2]) == 1'b0 &&
                               (older_same_port[4*3+rs] & phase[3] != FREE & !answered[3]) == 1'b0;

    wire [3:0] result_one_hot = oldest(result_ready, older);
    wire       result_found   = result_ready != 4'd0;
    wire [1:0] result_slot    = index_of(result_one_hot);
    wire [1:0] result_egress = res_pass[result_slot] ? egress[result_slot] : `EGRESS_DROP;

    assign res_valid = result_found;
    assign res_data  = {key[result_slot][103:0], tag[result_slot], result_egress,
                        res_reason[result_slot], 3'd0};

    // ------------------------------------------------------------------------
    // Time, scrub, live entries
    // ------------------------------------------------------------------------

    reg  scrubbing_before;

    always @(posedge state_clk)
        scrubbing_before <= maint_scrubbing & ~state_rst;

    wire scrub_start = maint_scrubbing & ~scrubbing_before;

    always @(posedge state_clk)
        if (state_rst) begin
            phi           <= 17'd0;
            seconds       <= 15'd0;
            scrub_pending <= 1'b1;
            live_count    <= 18'd0;
            secret        <= hash_secret;
        end else begin
            if (phase_pulse) begin
                phi <= phi + 17'd1;
                if (phi == 17'h1FFFF)
                    seconds <= seconds + 15'd1;
            end
            if (scrub_request)
                scrub_pending <= 1'b1;
            else if (scrub_start)
                scrub_pending <= 1'b0;
            if (scrub_start) begin
                secret     <= hash_secret;
                live_count <= 18'd0;
            end else begin
                live_count <= live_count
                              + (d4_events[6] ? 18'd1 : 18'd0)
                              - (d4_events[5] ? 18'd1 : 18'd0)
                              - (maint_live_decrement ? 18'd1 : 18'd0);
            end
        end

    assign scrubbing    = scrub_pending | maint_scrubbing;
    assign live_entries = live_count;

    // ------------------------------------------------------------------------
    // Maintenance unit
    // ------------------------------------------------------------------------

    state_maintenance #(
        .SCRUB_WORDS (SCRUB_WORDS)
    ) maintenance (
        .clk               (state_clk),
        .rst               (state_rst),
        .phi               (phi),
        .seconds           (seconds),
        .idle_tcp          (idle_tcp),
        .idle_embryonic    (idle_embryonic),
        .idle_other        (idle_other),
        .linger            (linger),
        .scrub_go          (scrub_go),
        .scrubbing         (maint_scrubbing),
        .sweep_enable      (!scrub_pending),
        .move_valid        (move_found),
        .move_slot_in      (move_slot),
        .move_primary_in   (move_primary),
        .move_secondary_in (move_secondary),
        .move_start        (maint_move_start),
        .move_active       (maint_move_active),
        .move_slot         (maint_move_slot),
        .move_done         (maint_move_done),
        .hash_request      (maint_hash_request),
        .hash_path         (maint_hash_path),
        .hash_key          (maint_hash_key),
        .hash_result_valid (maint_hash_valid),
        .hash_primary      (maint_hash_primary),
        .hash_secondary    (maint_hash_secondary),
        .check_bucket      (check_bucket),
        .check_except      (check_except),
        .check_reserved    (check_reserved),
        .reserved_bucket   (maint_reserved),
        .reserved_valid    (maint_held),
        .releasing         (maint_releasing),
        .offer_valid       (maint_offer),
        .offer_write       (maint_offer_write),
        .offer_address     (maint_offer_address),
        .offer_data        (maint_offer_data),
        .offer_cell        (maint_offer_cell),
        .offer_is_key      (maint_offer_is_key),
        .grant             (grant_maint),
        .return_valid      (return_valid & return_agent[2]),
        .return_cell       (return_cell),
        .return_is_key     (return_key),
        .return_data       (sram_read_data),
        .event_moved       (maint_moved),
        .event_expired     (maint_expired),
        .live_decrement    (maint_live_decrement)
    );

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    wire [1:0] count_open     = {1'b0, d4_events[0]};
    wire [1:0] count_full     = {1'b0, d4_events[1]};
    wire [1:0] count_limiter  = {1'b0, d4_events[2]};
    wire [1:0] count_moves    = {1'b0, d4_events[4]} + {1'b0, maint_moved};
    wire [1:0] count_expired  = {1'b0, maint_expired};
    wire [1:0] count_closed   = {1'b0, d4_events[3]};
    wire [1:0] count_scrubs   = {1'b0, scrub_start};
    wire [1:0] count_requests = {1'b0, accept};

    state_counters counters (
        .clk            (state_clk),
        .rst            (state_rst),
        .events         ({count_requests, count_scrubs, count_closed, count_expired,
                          count_moves, count_limiter, count_full, count_open}),
        .snapshot       (snapshot),
        .snapshot_clear (snapshot_clear),
        .counters_held  (counters_held)
    );

endmodule
