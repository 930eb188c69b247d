// ============================================================================
// state_engine.v
// Connection-state lookup pipeline over the SRAM bank
// ============================================================================

`include "hcfw_defs.vh"
`include "hcfw_result.vh"

// Lookups and maintenance steps share one table of in-flight slots. A slot
// reserves the primary P and secondary S of its key, waits for every older
// holder of either, reads P (and S when needed) as groups of four words,
// and hands the words to the decision pipeline. The verdict leaves before
// the write-back, in age order per ingress port. Per-slot request data
// lives in distributed RAM; phases, ages, reservations and buckets are
// flip-flops.
//
// SRAM_LATENCY must equal READ_LATENCY of sram_ctrl.

module state_engine #(
    parameter SRAM_LATENCY  = 7,
    parameter HASH_OVERRIDE = 0,
    parameter SCRUB_WORDS   = 524288,
    parameter SLOTS         = 16,
    parameter STASH_ENTRIES = 16,
    parameter TURNAROUND    = 1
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
    output wire [4:0]             stash_entries,

    input  wire                   snapshot,
    input  wire                   snapshot_clear,
    output wire [8*32-1:0]        counters_held,

    output wire                   sram_command_valid,
    output wire                   sram_command_write,
    output wire [18:0]            sram_command_address,
    output wire [71:0]            sram_command_data,
    input  wire                   sram_read_valid,
    input  wire [71:0]            sram_read_data
);

    localparam SB = $clog2(SLOTS);
    localparam XB = $clog2(STASH_ENTRIES);

    localparam KIND_INSIDE = 3'd1;

    integer i, j, a, r, w, x, e;

    function good;
        input [71:0] value;
        good = ~^value;
    endfunction

    // ------------------------------------------------------------------------
    // Time
    // ------------------------------------------------------------------------

    reg [16:0]  phi;
    reg [14:0]  seconds;

    always @(posedge state_clk)
        if (state_rst) begin
            phi     <= 17'd0;
            seconds <= 15'd0;
        end else if (phase_pulse) begin
            phi <= phi + 17'd1;
            if (phi == 17'h1FFFF)
                seconds <= seconds + 15'd1;
        end

    // ------------------------------------------------------------------------
    // Slot state
    // ------------------------------------------------------------------------

    reg [SLOTS-1:0] busy;
    reg [SLOTS-1:0] allocated;
    reg [SLOTS-1:0] holder;
    reg [SLOTS-1:0] want;
    reg [SLOTS-1:0] read_s;
    reg [SLOTS-1:0] verdict;
    reg [SLOTS-1:0] answered;
    reg [SLOTS-1:0] has_result;
    reg [SLOTS-1:0] pass;
    reg [SLOTS-1:0] stash_hit;
    reg [SLOTS-1:0] wait_mask     [0:SLOTS-1];
    reg [SLOTS-1:0] older         [0:SLOTS-1];
    reg [SLOTS-1:0] pending_older [0:SLOTS-1];
    reg [3:0]       reason        [0:SLOTS-1];
    reg [2:0]       port          [0:SLOTS-1];
    reg [2:0]       kind          [0:SLOTS-1];
    reg [16:0]      primary       [0:SLOTS-1];
    reg [16:0]      secondary     [0:SLOTS-1];
    reg [XB-1:0]    stash_slot    [0:SLOTS-1];

    // Request RAM, written at intake
    reg [`TAG_WIDTH-1:0] request_tag       [0:SLOTS-1];
    reg [1:0]            request_egress    [0:SLOTS-1];
    reg [2:0]            request_flags     [0:SLOTS-1];
    reg                  request_opener    [0:SLOTS-1];
    reg                  request_direction [0:SLOTS-1];
    reg                  request_path      [0:SLOTS-1];
    reg [`KEY_WIDTH-1:0] request_key       [0:SLOTS-1];

    // ------------------------------------------------------------------------
    // Maintenance, stash and scrub wiring
    // ------------------------------------------------------------------------

    wire                  maint_busy;
    wire                  maint_search_want;
    wire [16:0]           maint_search_bucket;
    wire                  maint_hash_request;
    wire [`KEY_WIDTH-1:0] maint_hash_key;
    wire                  maint_hash_path;
    wire                  maint_step_request;
    wire [2:0]            maint_step_kind;
    wire                  maint_step_direction;
    wire [`KEY_WIDTH-1:0] maint_step_key;
    wire                  maint_step_path;

    reg                   scrub_pending;
    reg                   scrub_running;
    wire                  bank_idle;
    wire                  scrub_done;
    reg [127:0]           secret;

    wire bypass = scrub_pending | scrub_running;

    // ------------------------------------------------------------------------
    // Intake
    // ------------------------------------------------------------------------

    // The slot for the next intake is chosen a cycle ahead from the slots
    // free now. Intakes are at least two cycles apart, so the choice made in
    // an intake cycle is never used, and the allocation of one slot ends
    // before that of the next begins.
    reg [SB-1:0] next_slot;
    reg          slot_available;
    reg          intake_gap;
    reg          none_full;

    wire is_none     = req_data[`REQ_KIND] == `KIND_NONE;
    wire take_hash   = maint_hash_request;
    wire intake_open = slot_available && !intake_gap && !take_hash;
    wire take_step   = intake_open && maint_step_request;
    wire take_lookup = intake_open && !maint_step_request && req_valid && !is_none;
    wire take_none   = req_valid && is_none && !none_full;
    wire intake      = take_step || take_lookup;

    assign req_ready = is_none ? !none_full : intake_open && !maint_step_request;

    wire [SLOTS-1:0] free_left = ~busy;

    reg [SB-1:0] lowest_free;
    integer      f;

    always @(*) begin
        lowest_free = {SB{1'b0}};
        for (f = SLOTS - 1; f >= 0; f = f - 1)
            if (free_left[f])
                lowest_free = f[SB-1:0];
    end

    always @(posedge state_clk)
        if (state_rst) begin
            next_slot      <= {SB{1'b0}};
            slot_available <= 1'b1;
            intake_gap     <= 1'b0;
        end else begin
            next_slot      <= lowest_free;
            slot_available <= free_left != {SLOTS{1'b0}};
            intake_gap     <= intake;
        end

    // Only the port bits of the tag order the verdicts.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [`TAG_WIDTH-1:0] in_tag  = req_data[`REQ_TAG];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [2:0]            in_port = in_tag[`TAG_PORT];

    // The request fields are registered and written to the request RAM and
    // the age matrices in the cycle after the intake, which keeps the intake
    // decision off their wide write enables. No reader needs them earlier.
    // A pending step blocks requests, so the step request alone selects
    // between step and request fields.
    reg                  entered;
    reg                  entered_lookup;
    reg [SB-1:0]         entered_slot;
    reg [`TAG_WIDTH-1:0] entered_tag;
    reg [1:0]            entered_egress;
    reg [2:0]            entered_flags;
    reg                  entered_opener;
    reg                  entered_direction;
    reg                  entered_path;
    reg [`KEY_WIDTH-1:0] entered_key;
    reg [2:0]            entered_port;
    reg [2:0]            entered_kind;

    always @(posedge state_clk) begin
        entered_slot      <= next_slot;
        entered_lookup    <= take_lookup;
        entered_tag       <= req_data[`REQ_TAG];
        entered_egress    <= req_data[`REQ_EGRESS];
        entered_flags     <= maint_step_request ? 3'd0 :
                             {req_data[`REQ_ACK], req_data[`REQ_FIN], req_data[`REQ_RST]};
        entered_opener    <= maint_step_request ? 1'b0 : req_data[`REQ_OPENER];
        entered_direction <= maint_step_request && maint_step_direction;
        entered_path      <= maint_step_request ? maint_step_path : req_data[`REQ_PATH];
        entered_key       <= maint_step_request ? maint_step_key  : req_data[`REQ_KEY];
        entered_port      <= in_port;
        entered_kind      <= maint_step_request ? maint_step_kind : {1'b0, req_data[`REQ_KIND]};
        entered           <= intake && !state_rst;
    end

    always @(posedge state_clk)
        if (entered) begin
            request_tag[entered_slot]       <= entered_tag;
            request_egress[entered_slot]    <= entered_egress;
            request_flags[entered_slot]     <= entered_flags;
            request_opener[entered_slot]    <= entered_opener;
            request_direction[entered_slot] <= entered_direction;
            request_path[entered_slot]      <= entered_path;
            request_key[entered_slot]       <= entered_key;
            port[entered_slot]              <= entered_port;
            kind[entered_slot]              <= entered_kind;
        end

    // ------------------------------------------------------------------------
    // Hash
    // ------------------------------------------------------------------------

    wire          hash_valid;
    wire [16:0]   hash_primary;
    wire [16:0]   hash_secondary;
    wire [SB:0]   hash_tag;

    connection_hash #(
        .TAG_WIDTH     (SB + 1),
        .HASH_OVERRIDE (HASH_OVERRIDE)
    ) hash (
        .clk           (state_clk),
        .rst           (state_rst),
        .secret        (secret),
        .in_valid      (take_hash | intake),
        .in_path       (take_hash ? maint_hash_path :
                        maint_step_request ? maint_step_path : req_data[`REQ_PATH]),
        .in_key        (take_hash ? maint_hash_key :
                        maint_step_request ? maint_step_key  : req_data[`REQ_KEY]),
        .in_tag        ({take_hash, next_slot}),
        .out_valid     (hash_valid),
        .out_primary   (hash_primary),
        .out_secondary (hash_secondary),
        .out_tag       (hash_tag)
    );

    reg          hashed_valid;
    reg          hashed_maint;
    reg [SB-1:0] hashed_slot;
    reg [16:0]   hashed_primary;
    reg [16:0]   hashed_secondary;

    always @(posedge state_clk) begin
        hashed_maint     <= hash_tag[SB];
        hashed_slot      <= hash_tag[SB-1:0];
        hashed_primary   <= hash_primary;
        hashed_secondary <= hash_secondary;
        hashed_valid     <= hash_valid & ~state_rst;
    end

    wire maint_hash_done = hashed_valid &  hashed_maint;
    wire allocate        = hashed_valid & ~hashed_maint;

    // ------------------------------------------------------------------------
    // Allocation: compare (A1), then wait mask (A2)
    // ------------------------------------------------------------------------

    reg [SLOTS-1:0] overlap;
    reg             a2_valid;
    reg [SB-1:0]    a2_slot;

    always @(posedge state_clk) begin
        for (a = 0; a < SLOTS; a = a + 1)
            overlap[a] <= primary[a]   == hashed_primary || primary[a]   == hashed_secondary ||
                          secondary[a] == hashed_primary || secondary[a] == hashed_secondary;
        a2_slot  <= hashed_slot;
        a2_valid <= allocate & ~state_rst;
        if (allocate) begin
            primary[hashed_slot]   <= hashed_primary;
            secondary[hashed_slot] <= hashed_secondary;
        end
    end

    wire a2_step = kind[a2_slot][2];

    // ------------------------------------------------------------------------
    // Bank arbitration of the slots
    // ------------------------------------------------------------------------

    // A granted slot clears its want flag at the end of the grant cycle; the
    // stale winner of the next cycle is harmless because the bank stays busy
    // with the group for three more cycles.
    reg [SLOTS-1:0] ready;
    reg [SLOTS-1:0] oldest_ready;
    reg [SLOTS-1:0] winner;
    reg             winner_valid;
    reg             waiting_any;

    always @(*) begin
        for (r = 0; r < SLOTS; r = r + 1)
            ready[r] = want[r] && wait_mask[r] == {SLOTS{1'b0}};
        for (r = 0; r < SLOTS; r = r + 1)
            oldest_ready[r] = ready[r] && (ready & older[r]) == {SLOTS{1'b0}};
    end

    always @(posedge state_clk) begin
        winner      <= oldest_ready;
        waiting_any <= 1'b0;
        for (w = 0; w < SLOTS; w = w + 1)
            if (holder[w] && wait_mask[w] != {SLOTS{1'b0}})
                waiting_any <= 1'b1;
        if (state_rst)
            winner_valid <= 1'b0;
        else
            winner_valid <= ready != {SLOTS{1'b0}};
    end

    reg [SB-1:0] winner_index;
    reg [16:0]   winner_bucket;
    reg          winner_s;

    always @(*) begin
        winner_index  = {SB{1'b0}};
        winner_bucket = 17'd0;
        winner_s      = 1'b0;
        for (x = 0; x < SLOTS; x = x + 1)
            if (winner[x]) begin
                winner_index  = winner_index  | x[SB-1:0];
                winner_bucket = winner_bucket | (read_s[x] ? secondary[x] : primary[x]);
                winner_s      = winner_s      | read_s[x];
            end
    end

    // ------------------------------------------------------------------------
    // Bank
    // ------------------------------------------------------------------------

    wire              slot_start;
    wire              search_start;
    wire              bank_release;
    wire [SB-1:0]     bank_release_slot;
    wire              return_valid;
    wire              return_maint;
    wire [SB-1:0]     return_slot;
    wire [1:0]        return_word;
    wire              return_group_s;
    wire [SB-1:0]     early_slot;

    wire              write_valid;
    wire [18:0]       write_address;
    wire [71:0]       write_data;
    wire [SB-1:0]     write_slot;
    wire              write_last;

    state_bank #(
        .SRAM_LATENCY (SRAM_LATENCY),
        .SLOT_BITS    (SB),
        .TURNAROUND   (TURNAROUND),
        .SCRUB_WORDS  (SCRUB_WORDS)
    ) bank (
        .clk             (state_clk),
        .rst             (state_rst),
        .push_valid      (write_valid),
        .push_address    (write_address),
        .push_data       (write_data),
        .push_slot       (write_slot),
        .push_last       (write_last),
        .slot_want       (winner_valid),
        .slot_index      (winner_index),
        .slot_bucket     (winner_bucket),
        .slot_group_s    (winner_s),
        .slot_start      (slot_start),
        .search_want     (maint_search_want),
        .search_bucket   (maint_search_bucket),
        .search_start    (search_start),
        .any_waiting     (waiting_any),
        .scrub_run       (scrub_running),
        .scrub_done      (scrub_done),
        .idle            (bank_idle),
        .release_valid   (bank_release),
        .release_slot    (bank_release_slot),
        .command_valid   (sram_command_valid),
        .command_write   (sram_command_write),
        .command_address (sram_command_address),
        .command_data    (sram_command_data),
        .read_valid      (sram_read_valid),
        .return_valid    (return_valid),
        .return_maint    (return_maint),
        .return_slot     (return_slot),
        .return_word     (return_word),
        .return_group_s  (return_group_s),
        .early_slot      (early_slot)
    );

    // ------------------------------------------------------------------------
    // Stash compare at the start of the first group
    // ------------------------------------------------------------------------

    reg                  probe_start;
    reg [SB-1:0]         probe_index;
    reg                  probe_valid;
    reg [SB-1:0]         probe_slot  [0:2];
    reg [`KEY_WIDTH-1:0] probe_key;
    reg                  probe_path;

    always @(posedge state_clk) begin
        probe_index   <= winner_index;
        probe_start   <= slot_start && !winner_s && !state_rst;
        probe_key     <= request_key[probe_index];
        probe_path    <= request_path[probe_index];
        probe_slot[0] <= probe_index;
        probe_slot[1] <= probe_slot[0];
        probe_slot[2] <= probe_slot[1];
        probe_valid   <= probe_start && !state_rst;
    end

    wire              compare_done;
    wire              compare_hit;
    wire [XB-1:0]     compare_index;

    // ------------------------------------------------------------------------
    // Read return: word flags and group collection
    // ------------------------------------------------------------------------

    reg [`KEY_WIDTH-1:0] return_key;
    reg                  return_path;

    always @(posedge state_clk) begin
        return_key  <= request_key[early_slot];
        return_path <= request_path[early_slot];
    end

    reg [71:0]   collected [0:3];
    reg [3:0]    word_good;
    reg [1:0]    word_valid;
    reg [1:0]    word_print;
    reg [1:0]    word_key;
    reg [1:0]    word_secondary;
    reg          group_done;
    reg          search_done;
    reg [SB-1:0] group_slot;
    reg          group_s;
    reg [16:0]   group_primary;
    reg [16:0]   group_secondary;
    reg          group_stash_hit;
    reg [XB-1:0] group_stash_slot;

    wire         return_way = return_word[1];

    // Parity, fingerprint and key compares of each word are registered
    // apart and joined when the group is complete.
    always @(posedge state_clk) begin
        if (return_valid) begin
            collected[return_word] <= sram_read_data;
            word_good[return_word] <= good(sram_read_data);
            if (!return_word[0]) begin
                word_valid[return_way]     <= sram_read_data[`ENTRY_VALID];
                word_print[return_way]     <= sram_read_data[`ENTRY_PATH] == return_path &&
                                              sram_read_data[`ENTRY_FINGERPRINT] == return_key[46:0];
                word_secondary[return_way] <= sram_read_data[`ENTRY_SECONDARY];
            end else
                word_key[return_way] <= sram_read_data[`ENTRY_KEY_HIGH] == return_key[117:47];
        end
        group_slot       <= return_slot;
        group_s          <= return_group_s;
        group_primary    <= primary[return_slot];
        group_secondary  <= secondary[return_slot];
        group_stash_hit  <= stash_hit[return_slot];
        group_stash_slot <= stash_slot[return_slot];
        group_done       <= return_valid && !return_maint && return_word == 2'd3 && !state_rst;
        search_done      <= return_valid &&  return_maint && return_word == 2'd3 && !state_rst;
    end

    wire [1:0] state_good = {word_good[2], word_good[0]};
    wire [1:0] key_good   = {word_good[3], word_good[1]};
    wire [1:0] group_match = state_good & key_good & word_valid & word_print & word_key;
    wire [1:0] word_free   = state_good & ~word_valid;

    // P image of a slot that goes on to read S: state words and way flags
    reg [71:0] image_word0 [0:SLOTS-1];
    reg [71:0] image_word1 [0:SLOTS-1];
    reg [5:0]  image_flags [0:SLOTS-1];

    always @(posedge state_clk)
        if (group_done && !group_s) begin
            image_word0[group_slot] <= collected[0];
            image_word1[group_slot] <= collected[2];
            image_flags[group_slot] <= {group_match, word_free, word_secondary};
        end

    // ------------------------------------------------------------------------
    // Decision input (D0)
    // ------------------------------------------------------------------------

    wire [71:0] image0 = image_word0[group_slot];
    wire [71:0] image1 = image_word1[group_slot];
    wire [5:0]  imagef = image_flags[group_slot];

    reg                  d0_valid;
    reg [SB-1:0]         d0_slot;
    reg                  d0_group_s;
    reg [2:0]            d0_kind;
    reg                  d0_direction;
    reg [2:0]            d0_flags;
    reg                  d0_opener;
    reg                  d0_path;
    reg [`KEY_WIDTH-1:0] d0_key;
    reg [16:0]           d0_primary;
    reg [16:0]           d0_secondary;
    reg [4*72-1:0]       d0_words;
    reg [3:0]            d0_match;
    reg [3:0]            d0_secondary_bit;
    reg [3:0]            d0_free;
    reg [14:0]           d0_now_p;
    reg [14:0]           d0_now_s;
    reg                  d0_stash_hit;
    reg [XB-1:0]         d0_stash_slot;
    reg [2:0]            d0_stash_state;
    reg [14:0]           d0_stash_seen;

    wire [2:0]           stash_read_state;
    wire [14:0]          stash_read_seen;

    always @(posedge state_clk) begin
        d0_slot          <= group_slot;
        d0_group_s       <= group_s;
        d0_kind          <= kind[group_slot];
        d0_direction     <= request_direction[group_slot];
        d0_flags         <= request_flags[group_slot];
        d0_opener        <= request_opener[group_slot];
        d0_path          <= request_path[group_slot];
        d0_key           <= request_key[group_slot];
        d0_primary       <= group_primary;
        d0_secondary     <= group_secondary;
        d0_now_p         <= seconds - ((phi < group_primary)   ? 15'd1 : 15'd0);
        d0_now_s         <= seconds - ((phi < group_secondary) ? 15'd1 : 15'd0);
        d0_stash_hit     <= group_stash_hit;
        d0_stash_slot    <= group_stash_slot;
        d0_stash_state   <= stash_read_state;
        d0_stash_seen    <= stash_read_seen;
        if (group_s) begin
            d0_words         <= {collected[2], collected[0], image1, image0};
            d0_match         <= {group_match, imagef[5:4]};
            d0_free          <= {word_free, imagef[3:2]};
            d0_secondary_bit <= {word_secondary, imagef[1:0]};
        end else begin
            d0_words         <= {144'd0, collected[2], collected[0]};
            d0_match         <= {2'b00, group_match};
            d0_free          <= {2'b00, word_free};
            d0_secondary_bit <= {2'b00, word_secondary};
        end
        d0_valid <= group_done && !state_rst;
    end

    // ------------------------------------------------------------------------
    // Decision pipeline
    // ------------------------------------------------------------------------

    wire              token_now;
    reg               token_ok;
    wire              stash_full;
    wire              need_s;
    wire [SB-1:0]     need_s_slot;
    wire              verdict_valid;
    wire [SB-1:0]     verdict_slot;
    wire              verdict_pass;
    wire [3:0]        verdict_reason;
    wire              step_done;
    wire              step_ok;
    wire              stash_update;
    wire              stash_free;
    wire [XB-1:0]     stash_index;
    wire              stash_insert;
    wire [2:0]        stash_state;
    wire [14:0]       stash_seen;
    wire [`KEY_WIDTH-1:0] stash_key;
    wire              stash_path;
    wire [16:0]       stash_primary;
    wire [16:0]       stash_secondary;
    wire              token_take;
    wire [7:0]        events;
    wire              decide_release;
    wire [SB-1:0]     decide_release_slot;

    state_decide #(
        .SLOT_BITS  (SB),
        .STASH_BITS (XB)
    ) decide (
        .clk              (state_clk),
        .rst              (state_rst),
        .idle_tcp         (idle_tcp),
        .idle_embryonic   (idle_embryonic),
        .idle_other       (idle_other),
        .linger           (linger),
        .in_valid         (d0_valid),
        .in_slot          (d0_slot),
        .in_group_s       (d0_group_s),
        .in_kind          (d0_kind),
        .in_direction     (d0_direction),
        .in_flags         (d0_flags),
        .in_opener        (d0_opener),
        .in_path          (d0_path),
        .in_key           (d0_key),
        .in_primary       (d0_primary),
        .in_secondary     (d0_secondary),
        .in_state_words   (d0_words),
        .in_match         (d0_match),
        .in_secondary_bit (d0_secondary_bit),
        .in_free          (d0_free),
        .in_now_p         (d0_now_p),
        .in_now_s         (d0_now_s),
        .in_stash_hit     (d0_stash_hit),
        .in_stash_index   (d0_stash_slot),
        .in_stash_state   (d0_stash_state),
        .in_stash_seen    (d0_stash_seen),
        .stash_full       (stash_full),
        .token_ok         (token_ok),
        .need_s           (need_s),
        .need_s_slot      (need_s_slot),
        .verdict_valid    (verdict_valid),
        .verdict_slot     (verdict_slot),
        .verdict_pass     (verdict_pass),
        .verdict_reason   (verdict_reason),
        .step_done        (step_done),
        .step_ok          (step_ok),
        .stash_update     (stash_update),
        .stash_free       (stash_free),
        .stash_index      (stash_index),
        .stash_insert     (stash_insert),
        .stash_state      (stash_state),
        .stash_seen       (stash_seen),
        .stash_key        (stash_key),
        .stash_path       (stash_path),
        .stash_primary    (stash_primary),
        .stash_secondary  (stash_secondary),
        .token_take       (token_take),
        .events           (events),
        .release_valid    (decide_release),
        .release_slot     (decide_release_slot),
        .write_valid      (write_valid),
        .write_address    (write_address),
        .write_data       (write_data),
        .write_slot       (write_slot),
        .write_last       (write_last)
    );

    state_limiter limiter (
        .clk         (state_clk),
        .rst         (state_rst),
        .ms_pulse    (ms_pulse),
        .limit_rate  (limit_rate),
        .limit_burst (limit_burst),
        .take        (token_take),
        .token_ok    (token_now)
    );

    // The token flag is registered once more. Decisions, which take the
    // tokens, are at least four cycles apart, so it is never stale.
    always @(posedge state_clk)
        token_ok <= token_now;

    // ------------------------------------------------------------------------
    // Stash
    // ------------------------------------------------------------------------

    wire [XB-1:0]         scan_index;
    wire                  scan_valid;
    wire [`KEY_WIDTH-1:0] scan_key;
    wire                  scan_path;
    wire [2:0]            scan_state;
    wire [14:0]           scan_seen;
    wire [16:0]           scan_primary;
    wire [16:0]           scan_secondary;
    wire                  scan_eligible;
    wire                  mark_primary;
    wire                  mark_secondary;
    wire                  set_retry;
    wire                  clear_retry;
    // The maintenance unit sees the scrub a cycle late, so the scrub starts
    // only once the unit has been told to stop.
    reg                   maint_enable;
    wire                  scrub_start = scrub_pending && !scrub_running && !maint_enable &&
                                        holder == {SLOTS{1'b0}} && !maint_busy && bank_idle;

    always @(posedge state_clk)
        maint_enable <= !bypass && !state_rst;

    state_stash #(
        .ENTRIES (STASH_ENTRIES),
        .INDEX   (XB)
    ) stash (
        .clk              (state_clk),
        .rst              (state_rst),
        .clear            (scrub_start),
        .compare_valid    (probe_valid),
        .compare_key      (probe_key),
        .compare_path     (probe_path),
        .compare_done     (compare_done),
        .compare_hit      (compare_hit),
        .compare_index    (compare_index),
        .read_index       (group_stash_slot),
        .read_state       (stash_read_state),
        .read_seen        (stash_read_seen),
        .update_valid     (stash_update),
        .update_index     (stash_index),
        .update_state     (stash_state),
        .update_seen      (stash_seen),
        .free_valid       (stash_free),
        .free_index       (stash_index),
        .insert_valid     (stash_insert),
        .insert_key       (stash_key),
        .insert_path      (stash_path),
        .insert_state     (stash_state),
        .insert_seen      (stash_seen),
        .insert_primary   (stash_primary),
        .insert_secondary (stash_secondary),
        .full             (stash_full),
        .occupancy        (stash_entries),
        .scan_index       (scan_index),
        .scan_valid       (scan_valid),
        .scan_key         (scan_key),
        .scan_path        (scan_path),
        .scan_state       (scan_state),
        .scan_seen        (scan_seen),
        .scan_primary     (scan_primary),
        .scan_secondary   (scan_secondary),
        .scan_eligible    (scan_eligible),
        .mark_primary     (mark_primary),
        .mark_secondary   (mark_secondary),
        .set_retry        (set_retry),
        .clear_retry      (clear_retry)
    );

    // ------------------------------------------------------------------------
    // Maintenance unit
    // ------------------------------------------------------------------------

    // A step that reaches its allocation during a scrub is answered as a
    // failed step, so the unit never waits for a step that never runs.
    wire bypass_step = a2_valid && bypass && a2_step;

    state_maintenance #(
        .STASH_BITS (XB)
    ) maintenance (
        .clk            (state_clk),
        .rst            (state_rst),
        .phi            (phi),
        .seconds        (seconds),
        .idle_tcp       (idle_tcp),
        .idle_embryonic (idle_embryonic),
        .idle_other     (idle_other),
        .linger         (linger),
        .enable         (maint_enable),
        .busy           (maint_busy),
        .search_want    (maint_search_want),
        .search_bucket  (maint_search_bucket),
        .search_start   (search_start),
        .search_done    (search_done),
        .search_words   ({collected[3], collected[2], collected[1], collected[0]}),
        .hash_request   (maint_hash_request),
        .hash_key       (maint_hash_key),
        .hash_path      (maint_hash_path),
        .hash_taken     (take_hash),
        .hash_done      (maint_hash_done),
        .hash_primary   (hashed_primary),
        .hash_secondary (hashed_secondary),
        .step_request   (maint_step_request),
        .step_kind      (maint_step_kind),
        .step_direction (maint_step_direction),
        .step_key       (maint_step_key),
        .step_path      (maint_step_path),
        .step_taken     (take_step),
        .step_done      (step_done | bypass_step),
        .step_ok        (step_ok & ~bypass_step),
        .scan_index     (scan_index),
        .scan_valid     (scan_valid),
        .scan_key       (scan_key),
        .scan_path      (scan_path),
        .scan_state     (scan_state),
        .scan_seen      (scan_seen),
        .scan_primary   (scan_primary),
        .scan_secondary (scan_secondary),
        .scan_eligible  (scan_eligible),
        .mark_primary   (mark_primary),
        .mark_secondary (mark_secondary),
        .set_retry      (set_retry),
        .clear_retry    (clear_retry)
    );

    // ------------------------------------------------------------------------
    // Result selection
    // ------------------------------------------------------------------------

    // A verdict waits only for older slots of its own ingress port. No
    // selection is made in the cycle of a load, whose slot is still shown
    // as eligible, so at most one result leaves every second cycle.
    reg              result_valid;
    reg [`RES_WIDTH-1:0] result_data;
    reg              select_valid;
    reg [SB-1:0]     select_slot;
    reg              none_valid;
    reg [`RES_WIDTH-1:0] none_data;

    wire             output_free = !result_valid || res_ready;
    wire             load_none   = output_free && none_valid;
    wire             load_slot   = output_free && !none_valid && select_valid;
    wire [SLOTS-1:0] answering   = load_slot ? ({{(SLOTS-1){1'b0}}, 1'b1} << select_slot)
                                             : {SLOTS{1'b0}};

    reg [SLOTS-1:0] eligible;
    reg [SB-1:0]    first_eligible;

    always @(*) begin
        for (e = 0; e < SLOTS; e = e + 1)
            eligible[e] = verdict[e] && !answered[e] && pending_older[e] == {SLOTS{1'b0}};
        first_eligible = {SB{1'b0}};
        for (e = SLOTS - 1; e >= 0; e = e - 1)
            if (eligible[e])
                first_eligible = e[SB-1:0];
    end

    always @(posedge state_clk) begin
        select_slot <= first_eligible;
        if (state_rst)
            select_valid <= 1'b0;
        else
            select_valid <= eligible != {SLOTS{1'b0}} && !load_slot;
    end

    wire [103:0]          select_key    = request_key[select_slot][103:0];
    wire [1:0]            select_egress = pass[select_slot] ? request_egress[select_slot]
                                                            : `EGRESS_DROP;

    wire [1:0] none_egress = req_data[`REQ_REASON] == `REASON_NONE ? req_data[`REQ_EGRESS]
                                                                  : `EGRESS_DROP;

    always @(posedge state_clk) begin
        if (take_none)
            none_data <= {req_data[103:0], req_data[`REQ_TAG], none_egress,
                          req_data[`REQ_REASON], 3'd0};
        if (load_none)
            result_data <= none_data;
        else if (load_slot)
            result_data <= {select_key, request_tag[select_slot], select_egress,
                            reason[select_slot], 3'd0};
        if (state_rst) begin
            none_valid   <= 1'b0;
            none_full    <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            if (take_none)
                none_valid <= 1'b1;
            else if (load_none)
                none_valid <= 1'b0;
            none_full <= (none_valid && !load_none) || take_none;
            if (load_none || load_slot)
                result_valid <= 1'b1;
            else if (res_ready)
                result_valid <= 1'b0;
        end
    end

    assign res_valid = result_valid;
    assign res_data  = result_data;

    // ------------------------------------------------------------------------
    // Slot flags
    // ------------------------------------------------------------------------

    wire [SLOTS-1:0] releasing =
        (bank_release   ? ({{(SLOTS-1){1'b0}}, 1'b1} << bank_release_slot)   : {SLOTS{1'b0}}) |
        (decide_release ? ({{(SLOTS-1){1'b0}}, 1'b1} << decide_release_slot) : {SLOTS{1'b0}});

    wire [SLOTS-1:0] retiring = busy & allocated & ~holder & answered;
    reg  [SLOTS-1:0] answered_before;

    always @(posedge state_clk) begin
        if (state_rst) begin
            busy       <= {SLOTS{1'b0}};
            allocated  <= {SLOTS{1'b0}};
            holder     <= {SLOTS{1'b0}};
            want       <= {SLOTS{1'b0}};
            read_s     <= {SLOTS{1'b0}};
            verdict    <= {SLOTS{1'b0}};
            answered   <= {SLOTS{1'b0}};
            has_result <= {SLOTS{1'b0}};
            answered_before <= {SLOTS{1'b0}};
            for (i = 0; i < SLOTS; i = i + 1) begin
                wait_mask[i]     <= {SLOTS{1'b0}};
                older[i]         <= {SLOTS{1'b0}};
                pending_older[i] <= {SLOTS{1'b0}};
            end
        end else begin

            // retirement and bank grant
            busy      <= busy & ~retiring;
            allocated <= allocated & ~retiring;
            verdict   <= verdict & ~retiring;
            read_s    <= read_s & ~retiring;
            if (slot_start)
                want <= want & ~winner;

            // intake
            // A slot leaves retirement with its flags clear, so the intake
            // only marks it busy.
            if (intake)
                busy[next_slot] <= 1'b1;

            // flags, age and port order of the slot taken in the cycle before
            if (entered) begin
                has_result[entered_slot] <= entered_lookup;
                for (i = 0; i < SLOTS; i = i + 1) begin
                    older[entered_slot][i]         <= busy[i] && !retiring[i] &&
                                                      i[SB-1:0] != entered_slot;
                    older[i][entered_slot]         <= 1'b0;
                    pending_older[i][entered_slot] <= 1'b0;
                    pending_older[entered_slot][i] <= entered_lookup && busy[i] && !retiring[i] &&
                                                      i[SB-1:0] != entered_slot &&
                                                      has_result[i] && !answered[i] &&
                                                      !answering[i] && port[i] == entered_port;
                end
            end

            // allocation
            if (a2_valid) begin
                allocated[a2_slot] <= 1'b1;
                if (bypass) begin
                    verdict[a2_slot] <= !a2_step;
                    pass[a2_slot]    <= kind[a2_slot] == KIND_INSIDE;
                    reason[a2_slot]  <= kind[a2_slot] == KIND_INSIDE ? `REASON_NONE
                                                                     : `REASON_STATE_RESET;
                end else begin
                    holder[a2_slot]    <= 1'b1;
                    want[a2_slot]      <= 1'b1;
                    wait_mask[a2_slot] <= overlap & holder & ~releasing;
                end
            end

            // stash compare result
            if (compare_done) begin
                stash_hit[probe_slot[2]]  <= compare_hit;
                stash_slot[probe_slot[2]] <= compare_index;
            end

            // second group
            if (need_s) begin
                want[need_s_slot]   <= 1'b1;
                read_s[need_s_slot] <= 1'b1;
            end

            // verdict
            if (verdict_valid) begin
                verdict[verdict_slot] <= 1'b1;
                pass[verdict_slot]    <= verdict_pass;
                reason[verdict_slot]  <= verdict_reason;
            end

            // release
            holder <= (holder & ~releasing) | ((a2_valid && !bypass) ?
                      ({{(SLOTS-1){1'b0}}, 1'b1} << a2_slot) : {SLOTS{1'b0}});
            for (i = 0; i < SLOTS; i = i + 1)
                for (j = 0; j < SLOTS; j = j + 1)
                    if (releasing[j] && !(a2_valid && a2_slot == i[SB-1:0]))
                        wait_mask[i][j] <= 1'b0;

            // answer
            answered <= answered | answering;
            if (entered)
                answered[entered_slot] <= !entered_lookup;
            // The columns of a slot answered in the cycle before are cleared
            // now, which keeps the output handshake off their enables.
            answered_before <= answering;
            for (i = 0; i < SLOTS; i = i + 1)
                for (j = 0; j < SLOTS; j = j + 1)
                    if (answered_before[j] && !(entered && entered_slot == i[SB-1:0]))
                        pending_older[i][j] <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Scrub and live entries
    // ------------------------------------------------------------------------

    reg [17:0] live_count;

    always @(posedge state_clk)
        if (state_rst) begin
            scrub_pending <= 1'b1;
            scrub_running <= 1'b0;
            live_count    <= 18'd0;
            secret        <= hash_secret;
        end else begin
            if (scrub_request)
                scrub_pending <= 1'b1;
            else if (scrub_start)
                scrub_pending <= 1'b0;
            if (scrub_start) begin
                scrub_running <= 1'b1;
                secret        <= hash_secret;
            end else if (scrub_done)
                scrub_running <= 1'b0;
            if (scrub_start)
                live_count <= 18'd0;
            else
                live_count <= live_count + (events[6] ? 18'd1 : 18'd0)
                                         - (events[7] ? 18'd1 : 18'd0);
        end

    assign scrubbing    = bypass;
    assign live_entries = live_count;

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    wire [1:0] count_open     = {1'b0, events[0]};
    wire [1:0] count_full     = {1'b0, events[1]};
    wire [1:0] count_limiter  = {1'b0, events[2]};
    wire [1:0] count_moves    = {1'b0, events[3]};
    wire [1:0] count_expired  = {1'b0, events[4]};
    wire [1:0] count_closed   = {1'b0, events[5]};
    wire [1:0] count_scrubs   = {1'b0, scrub_start};
    wire [1:0] count_requests = {1'b0, take_lookup};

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
