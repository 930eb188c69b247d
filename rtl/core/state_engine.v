// ============================================================================
// state_engine.v
// Connection-state lookup pipeline over the SRAM bank
// ============================================================================

`include "hcfw_defs.vh"
`include "hcfw_result.vh"

// Lookups and maintenance steps share one table of in-flight slots. A slot
// reserves the primary P and secondary S of its key and waits for the older
// holders of each bucket before reading it. A lookup reads P (and S when
// needed) state words first, as a group of four words or, when the bank
// has other work waiting, as its two state words followed by a key group of
// the candidate ways. A step reads both buckets as one group of eight. The
// state words and way flags of every slot are kept until the decision
// pipeline takes the slot. The verdict leaves before the write-back, in age
// order per ingress port. Per-slot request data lives in distributed RAM;
// phases, ages, reservations and buckets are flip-flops.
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
    reg [SLOTS-1:0] keys_group;
    reg [1:0]       keys_ways     [0:SLOTS-1];
    reg [SLOTS-1:0] wait_p        [0:SLOTS-1];
    reg [SLOTS-1:0] clear_p;
    reg [SLOTS-1:0] clear_s;
    reg [SLOTS-1:0] wait_s        [0:SLOTS-1];
    reg [SLOTS-1:0] older         [0:SLOTS-1];
    reg [SLOTS-1:0] pending_older [0:SLOTS-1];
    reg [3:0]       reason        [0:SLOTS-1];
    reg [2:0]       port          [0:SLOTS-1];
    reg [2:0]       kind          [0:SLOTS-1];
    reg [16:0]      primary       [0:SLOTS-1];
    reg [16:0]      secondary     [0:SLOTS-1];
    reg [16:0]      bucket_now    [0:SLOTS-1];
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

    reg [SLOTS-1:0] overlap_p;
    reg [SLOTS-1:0] overlap_s;
    reg             a2_valid;
    reg [SB-1:0]    a2_slot;

    always @(posedge state_clk) begin
        for (a = 0; a < SLOTS; a = a + 1) begin
            overlap_p[a] <= primary[a] == hashed_primary   || secondary[a] == hashed_primary;
            overlap_s[a] <= primary[a] == hashed_secondary || secondary[a] == hashed_secondary;
        end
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

    // A granted slot clears its want flag at the end of the grant cycle, so
    // the winner for the next cycle is chosen without it. A one-word key
    // group frees the bank in that cycle. The ready set of the winner's
    // cycle is kept, and another slot in it shortens the winner's group.
    reg [SLOTS-1:0] ready;
    reg [SLOTS-1:0] ready_left;
    reg [SLOTS-1:0] oldest_ready;
    reg [SLOTS-1:0] oldest_left;
    reg [SLOTS-1:0] ready_seen;
    reg [SLOTS-1:0] winner;
    reg             winner_valid;
    reg             waiting_next;

    // A slot waits apart for the older holders of its P and of its S. A
    // lookup reads P once the holders of P have released; only its S group
    // and a step's group of eight wait for the holders of S as well. No
    // decision on P words alone writes S, and every change to the entry or
    // stash entry of a key is made under a reservation of both its buckets.
    always @(*) begin
        waiting_next = 1'b0;
        for (w = 0; w < SLOTS; w = w + 1)
            if (holder[w] && (wait_p[w] | wait_s[w]) != {SLOTS{1'b0}})
                waiting_next = 1'b1;
        for (r = 0; r < SLOTS; r = r + 1)
            ready[r] = want[r] && clear_p[r] && ((has_result[r] && !read_s[r]) || clear_s[r]);
        ready_left = ready & ~winner;
        for (r = 0; r < SLOTS; r = r + 1) begin
            oldest_ready[r] = ready[r]      && (ready      & older[r]) == {SLOTS{1'b0}};
            oldest_left[r]  = ready_left[r] && (ready_left & older[r]) == {SLOTS{1'b0}};
        end
    end

    wire slot_start;
    wire winner_more = (ready_seen & ~winner) != {SLOTS{1'b0}};

    // Both ready reductions are made ahead of the grant, so the grant, which
    // arrives last from the bank's write arbitration, only selects between
    // them.
    wire ready_any = ready      != {SLOTS{1'b0}};
    wire left_any  = ready_left != {SLOTS{1'b0}};

    always @(posedge state_clk) begin
        winner      <= slot_start ? oldest_left : oldest_ready;
        ready_seen  <= slot_start ? ready_left  : ready;
        if (state_rst)
            winner_valid <= 1'b0;
        else
            winner_valid <= slot_start ? left_any : ready_any;
    end

    // A step (a slot without a result) reads P and S as one group of eight.
    // A key group reads the key words of the ways named in keys_ways.
    reg [SB-1:0] winner_index;
    reg [16:0]   winner_bucket;
    reg [16:0]   winner_secondary;
    reg          winner_s;
    reg          winner_pair;
    reg          winner_keys;
    reg [1:0]    winner_ways;

    always @(*) begin
        winner_index     = {SB{1'b0}};
        winner_bucket    = 17'd0;
        winner_secondary = 17'd0;
        winner_s         = 1'b0;
        winner_pair      = 1'b0;
        winner_keys      = 1'b0;
        winner_ways      = 2'b00;
        for (x = 0; x < SLOTS; x = x + 1)
            if (winner[x]) begin
                winner_index     = winner_index     | x[SB-1:0];
                winner_bucket    = winner_bucket    | bucket_now[x];
                winner_secondary = winner_secondary | secondary[x];
                winner_s         = winner_s         | read_s[x];
                winner_pair      = winner_pair      | (!has_result[x] && !read_s[x]);
                winner_keys      = winner_keys      | keys_group[x];
                winner_ways      = winner_ways      | keys_ways[x];
            end
    end

    // ------------------------------------------------------------------------
    // Bank
    // ------------------------------------------------------------------------

    wire              search_start;
    wire [SLOTS-1:0]  bank_release;
    wire              return_valid;
    wire              return_maint;
    wire [SB-1:0]     return_slot;
    wire [1:0]        return_word;
    wire              return_group_s;
    wire              return_end;
    wire              return_last;
    wire              return_short;
    wire              return_keys;
    wire [1:0]        return_ways;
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
        .slot_secondary  (winner_secondary),
        .slot_group_s    (winner_s),
        .slot_pair       (winner_pair),
        .slot_keys       (winner_keys),
        .slot_ways       (winner_ways),
        .slot_more       (winner_more),
        .slot_start      (slot_start),
        .search_want     (maint_search_want),
        .search_bucket   (maint_search_bucket),
        .search_start    (search_start),
        .any_waiting_next (waiting_next),
        .scrub_run       (scrub_running),
        .scrub_done      (scrub_done),
        .idle            (bank_idle),
        .release_mask    (bank_release),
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
        .return_end      (return_end),
        .return_last     (return_last),
        .return_short    (return_short),
        .return_keys     (return_keys),
        .return_ways     (return_ways),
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
        probe_start   <= slot_start && !winner_s && !winner_keys && !state_rst;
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
    // Read return: word flags and bucket images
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
    reg          bucket_end;
    reg          bucket_last;
    reg          bucket_short;
    reg          bucket_keys;
    reg [1:0]    bucket_ways;
    reg          search_done;
    reg [SB-1:0] group_slot;
    reg          group_s;
    reg [16:0]   group_primary;
    reg [16:0]   group_secondary;
    reg          group_stash_hit;
    reg [XB-1:0] group_stash_slot;

    wire         return_way = return_word[1];

    // Parity, fingerprint and key compares of each word are registered
    // apart and joined when the bucket is complete.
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
        bucket_end       <= return_valid && !return_maint && return_end && !state_rst;
        bucket_last      <= return_last;
        bucket_short     <= return_short;
        bucket_keys      <= return_keys;
        bucket_ways      <= return_ways;
        search_done      <= return_valid && return_maint && return_last && !state_rst;
    end

    // State words of both buckets of every slot, written as they return
    reg [70:0] image_p0 [0:SLOTS-1];
    reg [70:0] image_p1 [0:SLOTS-1];
    reg [70:0] image_s0 [0:SLOTS-1];
    reg [70:0] image_s1 [0:SLOTS-1];

    wire image_write = return_valid && !return_maint && !return_word[0];

    // Overflow count of P not zero
    reg        overflow_p [0:SLOTS-1];

    always @(posedge state_clk) begin
        if (image_write && !return_group_s && !return_way)
            image_p0[return_slot] <= sram_read_data[70:0];
        if (image_write && !return_group_s && !return_way)
            overflow_p[return_slot] <= sram_read_data[`ENTRY_OVERFLOW] != 3'd0;
        if (image_write && !return_group_s &&  return_way)
            image_p1[return_slot] <= sram_read_data[70:0];
        if (image_write &&  return_group_s && !return_way)
            image_s0[return_slot] <= sram_read_data[70:0];
        if (image_write &&  return_group_s &&  return_way)
            image_s1[return_slot] <= sram_read_data[70:0];
    end

    // Way flags of each bucket of every slot: match, free, secondary bit.
    // Between a short group and its key group the match bits hold the ways
    // whose state word is good and valid with the fingerprint and path of
    // the key.
    reg [5:0] flags_p [0:SLOTS-1];
    reg [5:0] flags_s [0:SLOTS-1];

    // The flags, the overflow bit and the opener flag of the returning slot
    // are read a cycle ahead, beside group_slot, which keeps the slot RAM
    // reads off the S request. A slot has one group in flight, so no write
    // of its flags falls between this read and their use. The overflow bit
    // is taken from the bank when its own state word returns in this cycle.
    reg [5:0] flags_held;
    reg       p_overflow;
    reg       p_opener;

    always @(posedge state_clk) begin
        flags_held <= return_group_s ? flags_s[return_slot] : flags_p[return_slot];
        p_overflow <= (image_write && !return_group_s && !return_way) ?
                      sram_read_data[`ENTRY_OVERFLOW] != 3'd0 : overflow_p[return_slot];
        p_opener   <= kind[return_slot] == KIND_INSIDE && request_opener[return_slot];
    end

    wire [1:0] state_good   = {word_good[2], word_good[0]};
    wire [1:0] key_good     = {word_good[3], word_good[1]};
    wire [1:0] read_print   = state_good & word_valid & word_print;
    wire [1:0] read_fits    = read_print & (group_s ? word_secondary : ~word_secondary);
    wire [1:0] way_print    = bucket_keys ? flags_held[5:4] : read_print;
    wire [1:0] way_free     = bucket_keys ? flags_held[3:2] : state_good & ~word_valid;
    wire [1:0] way_second   = bucket_keys ? flags_held[1:0] : word_secondary;
    wire [1:0] way_fits     = way_print & (group_s ? way_second : ~way_second);
    wire [1:0] keys_read    = bucket_keys ? way_fits : bucket_short ? 2'b00 : 2'b11;
    wire [1:0] way_match    = way_print & key_good & word_key & keys_read;
    wire       keys_next    = bucket_short && read_fits != 2'b00 && !group_stash_hit;
    wire [5:0] bucket_flags = {keys_next ? read_print : way_match, way_free, way_second};

    always @(posedge state_clk)
        if (bucket_end) begin
            if (group_s)
                flags_s[group_slot] <= bucket_flags;
            else
                flags_p[group_slot] <= bucket_flags;
        end

    always @(posedge state_clk)
        if (bucket_end && keys_next)
            keys_ways[group_slot] <= read_fits;

    // A lookup reads S too when P neither hits nor holds the key in the
    // stash and either an overflow entry may live in S or an inside opener
    // finds no room in P. The S group is requested here, without a
    // decision. Steps complete with both buckets read.
    wire [1:0]  keys_now    = bucket_keys ? bucket_ways : bucket_short ? 2'b00 : read_fits;
    wire        p_hit       = (keys_now & key_good & word_key) != 2'b00;
    wire        s_next      = !group_s && !p_hit && !group_stash_hit &&
                              (p_overflow || (p_opener && way_free == 2'b00));

    wire keys_request   = bucket_end && keys_next;
    wire s_request      = bucket_end && bucket_last && !keys_next && s_next;
    wire group_complete = bucket_end && bucket_last && !keys_next && !s_next;

    // Bucket of the next read group of each slot, P until its S group is
    // requested. The S bucket is written a cycle after the request, which
    // keeps the request off the write enables. The arbiter reads it no
    // earlier, because the want flag set by the request is registered and
    // the winner chosen from it is registered again.
    reg          s_requested;
    reg [SB-1:0] s_requested_slot;
    reg [16:0]   s_requested_bucket;

    always @(posedge state_clk) begin
        s_requested        <= s_request;
        s_requested_slot   <= group_slot;
        s_requested_bucket <= group_secondary;
        if (s_requested)
            bucket_now[s_requested_slot] <= s_requested_bucket;
        if (allocate)
            bucket_now[hashed_slot] <= hashed_primary;
    end

    // ------------------------------------------------------------------------
    // Decision launch
    // ------------------------------------------------------------------------

    // The decision pipeline takes a slot at most every fourth cycle, which
    // its write serializer, the stash insert and the limiter token rely on.
    // A complete slot launches at once when the pipeline is free and no
    // other slot waits. Otherwise it joins the pending set, whose oldest
    // slot is chosen and then staged, a register stage each, before launch.
    // The launch of a staged slot and the slot that D0 reads are registered
    // from the gate state a cycle ahead, which keeps the gate off the wide
    // read address of the slot RAMs.
    reg [SLOTS-1:0] decide_pending;
    reg [SLOTS-1:0] oldest_pending;
    reg [SB-1:0]    oldest_index;
    reg [1:0]       decide_hold;
    reg             chosen_valid;
    reg [SB-1:0]    chosen_slot;
    reg             staged_valid;
    reg [SB-1:0]    staged_slot;
    reg             staged_s;
    reg [16:0]      staged_primary;
    reg [16:0]      staged_secondary;
    reg             staged_stash_hit;
    reg [XB-1:0]    staged_stash_slot;
    reg             launch_staged;
    reg [SB-1:0]    launch_slot;
    integer         v;

    always @(*) begin
        oldest_index = {SB{1'b0}};
        for (v = 0; v < SLOTS; v = v + 1) begin
            oldest_pending[v] = decide_pending[v] &&
                                (decide_pending & older[v]) == {SLOTS{1'b0}};
            if (oldest_pending[v])
                oldest_index = oldest_index | v[SB-1:0];
        end
    end

    wire any_pending   = decide_pending != {SLOTS{1'b0}};
    wire gate_free     = decide_hold == 2'd0;
    wire stage_load    = chosen_valid && (!staged_valid || launch_staged);
    wire choose_load   = any_pending && (!chosen_valid || stage_load);
    wire launch_direct = group_complete && gate_free && !staged_valid && !chosen_valid &&
                         !any_pending;
    wire launch        = launch_staged || launch_direct;

    // A staged slot launches when the hold has run out. A slot chosen while
    // the gate is free is staged and launched in the next cycle, because a
    // chosen slot keeps every direct launch out.
    wire launch_next = (decide_hold == 2'd1 && (staged_valid || chosen_valid)) ||
                       (gate_free && !staged_valid && chosen_valid);

    always @(posedge state_clk) begin
        if (choose_load)
            chosen_slot <= oldest_index;
        if (stage_load) begin
            staged_slot       <= chosen_slot;
            staged_s          <= read_s[chosen_slot] || !has_result[chosen_slot];
            staged_primary    <= primary[chosen_slot];
            staged_secondary  <= secondary[chosen_slot];
            staged_stash_hit  <= stash_hit[chosen_slot];
            staged_stash_slot <= stash_slot[chosen_slot];
        end
        launch_slot <= !launch_next ? return_slot : stage_load ? chosen_slot : staged_slot;
        if (state_rst) begin
            decide_pending <= {SLOTS{1'b0}};
            decide_hold    <= 2'd0;
            chosen_valid   <= 1'b0;
            staged_valid   <= 1'b0;
            launch_staged  <= 1'b0;
        end else begin
            decide_pending <= (decide_pending & ~(choose_load ? oldest_pending : {SLOTS{1'b0}})) |
                              ((group_complete && !launch_direct) ?
                               ({{(SLOTS-1){1'b0}}, 1'b1} << group_slot) : {SLOTS{1'b0}});
            if (launch)
                decide_hold <= 2'd3;
            else if (!gate_free)
                decide_hold <= decide_hold - 2'd1;
            if (choose_load)
                chosen_valid <= 1'b1;
            else if (stage_load)
                chosen_valid <= 1'b0;
            if (stage_load)
                staged_valid <= 1'b1;
            else if (launch_staged)
                staged_valid <= 1'b0;
            launch_staged <= launch_next;
        end
    end

    // synthesis translate_off
    always @(posedge state_clk)
        if (!state_rst && launch_staged != (staged_valid && gate_free))
            $error("state_engine: staged launch out of step with the decision gate");

    always @(posedge state_clk) begin
        if (!state_rst && bucket_end &&
            (flags_held != (group_s ? flags_s[group_slot] : flags_p[group_slot]) ||
             p_opener != (kind[group_slot] == KIND_INSIDE && request_opener[group_slot]) ||
             (!group_s && p_overflow != overflow_p[group_slot])))
            $error("state_engine: flags of slot %0d read ahead differ at its group end", group_slot);
        if (!state_rst && s_requested && winner_valid && winner[s_requested_slot])
            $error("state_engine: slot %0d granted before its S bucket is written", s_requested_slot);
    end
    // synthesis translate_on

    wire          launch_s          = launch_staged ? staged_s          : group_s;
    wire [16:0]   launch_primary    = launch_staged ? staged_primary    : group_primary;
    wire [16:0]   launch_secondary  = launch_staged ? staged_secondary  : group_secondary;
    wire          launch_stash_hit  = launch_staged ? staged_stash_hit  : group_stash_hit;
    wire [XB-1:0] launch_stash_slot = launch_staged ? staged_stash_slot : group_stash_slot;
    wire [5:0]    staged_flags      = staged_s ? flags_s[launch_slot] : flags_p[launch_slot];
    wire [5:0]    launch_flags      = launch_staged ? staged_flags : {way_match, way_free, way_second};
    wire [5:0]    launch_flags_p    = flags_p[launch_slot];

    // ------------------------------------------------------------------------
    // Decision input (D0)
    // ------------------------------------------------------------------------

    reg                  d0_valid;
    reg [SB-1:0]         d0_slot;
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
        d0_slot          <= launch_slot;
        d0_kind          <= kind[launch_slot];
        d0_direction     <= request_direction[launch_slot];
        d0_flags         <= request_flags[launch_slot];
        d0_opener        <= request_opener[launch_slot];
        d0_path          <= request_path[launch_slot];
        d0_key           <= request_key[launch_slot];
        d0_primary       <= launch_primary;
        d0_secondary     <= launch_secondary;
        d0_now_p         <= seconds - ((phi < launch_primary)   ? 15'd1 : 15'd0);
        d0_now_s         <= seconds - ((phi < launch_secondary) ? 15'd1 : 15'd0);
        d0_stash_hit     <= launch_stash_hit;
        d0_stash_slot    <= launch_stash_slot;
        d0_stash_state   <= stash_read_state;
        d0_stash_seen    <= stash_read_seen;
        if (launch_s) begin
            d0_words         <= {1'b0, image_s1[launch_slot], 1'b0, image_s0[launch_slot],
                                 1'b0, image_p1[launch_slot], 1'b0, image_p0[launch_slot]};
            d0_match         <= {launch_flags[5:4], launch_flags_p[5:4]};
            d0_free          <= {launch_flags[3:2], launch_flags_p[3:2]};
            d0_secondary_bit <= {launch_flags[1:0], launch_flags_p[1:0]};
        end else begin
            d0_words         <= {144'd0, 1'b0, image_p1[launch_slot], 1'b0, image_p0[launch_slot]};
            d0_match         <= {2'b00, launch_flags[5:4]};
            d0_free          <= {2'b00, launch_flags[3:2]};
            d0_secondary_bit <= {2'b00, launch_flags[1:0]};
        end
        d0_valid <= launch && !state_rst;
    end

    // ------------------------------------------------------------------------
    // Decision pipeline
    // ------------------------------------------------------------------------

    wire              token_now;
    reg               token_ok;
    wire              stash_full;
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
    wire [SLOTS-1:0]  decide_release;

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
        .release_mask     (decide_release),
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
    // only once the unit has been told to stop. The start is registered to
    // keep the holder and bank flags off the wide clear and counter enables.
    // While a scrub is pending no slot becomes a holder and no job, read or
    // write begins, so the conditions still hold a cycle later.
    reg                   maint_enable;
    reg                   scrub_start;

    always @(posedge state_clk)
        maint_enable <= !bypass && !state_rst;

    always @(posedge state_clk)
        scrub_start <= !state_rst && scrub_pending && !scrub_running && !scrub_start &&
                       !maint_enable && holder == {SLOTS{1'b0}} && !maint_busy && bank_idle;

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
        .read_index       (launch_stash_slot),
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

    wire [SLOTS-1:0] releasing = bank_release | decide_release;

    wire [SLOTS-1:0] retiring = busy & allocated & ~holder & answered;
    reg  [SLOTS-1:0] answered_before;

    // Empty wait masks, updated beside the masks so that the ready flags
    // need no reduction of a mask
    wire [SLOTS-1:0] entering_p = overlap_p & holder & ~releasing;
    wire [SLOTS-1:0] entering_s = overlap_s & holder & ~releasing;
    integer          c;

    always @(posedge state_clk)
        if (state_rst) begin
            clear_p <= {SLOTS{1'b1}};
            clear_s <= {SLOTS{1'b1}};
        end else
            for (c = 0; c < SLOTS; c = c + 1)
                if (a2_valid && a2_slot == c[SB-1:0]) begin
                    if (!bypass) begin
                        clear_p[c] <= entering_p == {SLOTS{1'b0}};
                        clear_s[c] <= entering_s == {SLOTS{1'b0}};
                    end
                end else begin
                    clear_p[c] <= (wait_p[c] & ~releasing) == {SLOTS{1'b0}};
                    clear_s[c] <= (wait_s[c] & ~releasing) == {SLOTS{1'b0}};
                end

    // synthesis translate_off
    always @(posedge state_clk)
        for (c = 0; c < SLOTS; c = c + 1)
            if (!state_rst && (clear_p[c] != (wait_p[c] == {SLOTS{1'b0}}) ||
                               clear_s[c] != (wait_s[c] == {SLOTS{1'b0}})))
                $error("state_engine: wait flags of slot %0d out of step with its masks", c);
    // synthesis translate_on

    always @(posedge state_clk) begin
        if (state_rst) begin
            busy       <= {SLOTS{1'b0}};
            allocated  <= {SLOTS{1'b0}};
            holder     <= {SLOTS{1'b0}};
            want       <= {SLOTS{1'b0}};
            keys_group <= {SLOTS{1'b0}};
            read_s     <= {SLOTS{1'b0}};
            verdict    <= {SLOTS{1'b0}};
            answered   <= {SLOTS{1'b0}};
            has_result <= {SLOTS{1'b0}};
            answered_before <= {SLOTS{1'b0}};
            for (i = 0; i < SLOTS; i = i + 1) begin
                wait_p[i]        <= {SLOTS{1'b0}};
                wait_s[i]        <= {SLOTS{1'b0}};
                older[i]         <= {SLOTS{1'b0}};
                pending_older[i] <= {SLOTS{1'b0}};
            end
        end else begin

            // retirement and bank grant
            busy      <= busy & ~retiring;
            allocated <= allocated & ~retiring;
            verdict   <= verdict & ~retiring;
            read_s    <= read_s & ~retiring;
            if (slot_start) begin
                want       <= want & ~winner;
                keys_group <= keys_group & ~winner;
            end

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
                    wait_p[a2_slot]    <= entering_p;
                    wait_s[a2_slot]    <= entering_s;
                end
            end

            // stash compare result
            if (compare_done) begin
                stash_hit[probe_slot[2]]  <= compare_hit;
                stash_slot[probe_slot[2]] <= compare_index;
            end

            // key group after a short group
            if (keys_request) begin
                want[group_slot]       <= 1'b1;
                keys_group[group_slot] <= 1'b1;
            end

            // S group
            if (s_request) begin
                want[group_slot]   <= 1'b1;
                read_s[group_slot] <= 1'b1;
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
                    if (releasing[j] && !(a2_valid && a2_slot == i[SB-1:0])) begin
                        wait_p[i][j] <= 1'b0;
                        wait_s[i][j] <= 1'b0;
                    end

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

    // The level leaves for the core from one flip-flop, because pending and
    // running swap in one edge at a scrub start and their OR can glitch.
    reg scrubbing_level;

    always @(posedge state_clk)
        scrubbing_level <= bypass;

    assign scrubbing    = scrubbing_level;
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
