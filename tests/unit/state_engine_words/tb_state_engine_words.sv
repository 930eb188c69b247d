// ============================================================================
// tb_state_engine_words.sv
// State engine read groups and bank words per lookup
// ============================================================================

`timescale 1ps/1ps
`include "hcfw_defs.vh"
`include "hcfw_result.vh"

module tb_state_engine_words;

    // The bank clock lags by the phase of the state PLL, 81 degrees.
    localparam integer PERIOD = 11111;
    localparam integer LAG    = 2500;

    // ------------------------------------------------------------------------
    // Clocks and configuration
    // ------------------------------------------------------------------------

    reg          state_clk        = 1'b0;
    reg          sram_clk_shifted = 1'b0;
    reg          state_rst        = 1'b1;

    always #(PERIOD / 2) state_clk = ~state_clk;

    always @(posedge state_clk) begin
        #(LAG);
        sram_clk_shifted = 1'b1;
    end

    always @(negedge state_clk) begin
        #(LAG);
        sram_clk_shifted = 1'b0;
    end

    reg                   req_valid      = 1'b0;
    wire                  req_ready;
    reg  [`REQ_WIDTH-1:0] req_data       = {`REQ_WIDTH{1'b0}};
    wire                  res_valid;
    reg                   res_ready      = 1'b1;
    wire [`RES_WIDTH-1:0] res_data;

    reg                   phase_pulse    = 1'b0;
    reg                   ms_pulse       = 1'b0;
    reg  [14:0]           idle_tcp       = 15'd3600;
    reg  [14:0]           idle_embryonic = 15'd30;
    reg  [14:0]           idle_other     = 15'd60;
    reg  [14:0]           linger         = 15'd2;
    reg  [15:0]           limit_rate     = 16'd0;
    reg  [15:0]           limit_burst    = 16'd64;
    reg  [127:0]          hash_secret    = 128'd0;
    reg                   scrub_request  = 1'b0;
    wire                  scrubbing;
    wire [17:0]           live_entries;
    wire [4:0]            stash_entries;
    wire [8*32-1:0]       counters_held;

    wire                  command_valid;
    wire                  command_write;
    wire [18:0]           command_address;
    wire [71:0]           command_data;
    wire                  read_valid;
    wire [71:0]           read_data;

    wire [18:0]           sram_a;
    wire [71:0]           sram_dq;
    wire                  sram_we_n;
    wire                  sram_adv_ld_n;
    wire                  sram_ce_n;
    wire                  sram_oe_n;
    wire [1:0]            sram_clk;

    // ------------------------------------------------------------------------
    // Unit under test and the bank model
    // ------------------------------------------------------------------------

    state_engine #(
        .HASH_OVERRIDE (1)
    ) dut (
        .state_clk            (state_clk),
        .state_rst            (state_rst),
        .req_valid            (req_valid),
        .req_ready            (req_ready),
        .req_data             (req_data),
        .res_valid            (res_valid),
        .res_ready            (res_ready),
        .res_data             (res_data),
        .phase_pulse          (phase_pulse),
        .ms_pulse             (ms_pulse),
        .idle_tcp             (idle_tcp),
        .idle_embryonic       (idle_embryonic),
        .idle_other           (idle_other),
        .linger               (linger),
        .limit_rate           (limit_rate),
        .limit_burst          (limit_burst),
        .hash_secret          (hash_secret),
        .scrub_request        (scrub_request),
        .scrubbing            (scrubbing),
        .live_entries         (live_entries),
        .stash_entries        (stash_entries),
        .snapshot             (1'b0),
        .snapshot_clear       (1'b0),
        .counters_held        (counters_held),
        .sram_command_valid   (command_valid),
        .sram_command_write   (command_write),
        .sram_command_address (command_address),
        .sram_command_data    (command_data),
        .sram_read_valid      (read_valid),
        .sram_read_data       (read_data)
    );

    sram_ctrl ctrl (
        .state_clk        (state_clk),
        .state_rst        (state_rst),
        .sram_clk_shifted (sram_clk_shifted),
        .command_valid    (command_valid),
        .command_write    (command_write),
        .command_address  (command_address),
        .command_data     (command_data),
        .read_valid       (read_valid),
        .read_data        (read_data),
        .sram_a           (sram_a),
        .sram_dq          (sram_dq),
        .sram_we_n        (sram_we_n),
        .sram_adv_ld_n    (sram_adv_ld_n),
        .sram_ce_n        (sram_ce_n),
        .sram_oe_n        (sram_oe_n),
        .sram_clk         (sram_clk)
    );

    zbt_sram bank (
        .sram_clk      (sram_clk),
        .sram_a        (sram_a),
        .sram_dq       (sram_dq),
        .sram_we_n     (sram_we_n),
        .sram_adv_ld_n (sram_adv_ld_n),
        .sram_ce_n     (sram_ce_n),
        .sram_oe_n     (sram_oe_n)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    localparam integer CHECKS = 5;

    int     errors [1:CHECKS];
    int     break_check = 0;
    longint cycle_now   = 0;

    always @(posedge state_clk)
        cycle_now <= cycle_now + 1;

    // Only the first reports of each check are printed in full.
    task automatic fail(input int check, input string message);
        errors[check]++;
        if (errors[check] <= 12)
            $display("ERROR check %0d: %s", check, message);
    endtask

    // ------------------------------------------------------------------------
    // Bank access log
    // ------------------------------------------------------------------------

    localparam [1:0] BUS_IDLE  = 2'd0;
    localparam [1:0] BUS_READ  = 2'd1;
    localparam [1:0] BUS_WRITE = 2'd2;

    bit        logging         = 1'b0;
    integer    log_file        = 0;
    longint    last_command_at = 0;
    longint    log_cycle   [$];
    bit        log_write   [$];
    bit [18:0] log_address [$];
    bit [1:0]  bus_at      [longint];

    always @(posedge state_clk)
        if (!state_rst) begin
            if (command_valid)
                last_command_at = cycle_now;
            if (logging) begin
                bus_at[cycle_now] = !command_valid ? BUS_IDLE : command_write ? BUS_WRITE : BUS_READ;
                if (command_valid) begin
                    log_cycle.push_back(cycle_now);
                    log_write.push_back(command_write);
                    log_address.push_back(command_address);
                    if (log_file != 0)
                        $fdisplay(log_file, "%9d  %s  %05h  bucket %6d  way %0d  %s word", cycle_now,
                                  command_write ? "write" : "read ", command_address,
                                  command_address[18:2], command_address[1],
                                  command_address[0] ? "key  " : "state");
                end
            end
        end

    // Writes entering the bank's write queue and the search requests of the
    // maintenance unit, stamped like the log
    longint    push_cycle   [$];
    bit        search_at    [longint];
    int        searches     = 0;
    int        steps        = 0;

    always @(posedge state_clk)
        if (!state_rst && logging) begin
            if (dut.bank.push_valid)
                push_cycle.push_back(cycle_now);
            if (dut.maintenance.search_want)
                search_at[cycle_now] = 1'b1;
            if (dut.search_start)
                searches++;
            if (dut.take_step)
                steps++;
        end

    task automatic log_start(input string title);
        log_cycle.delete();
        log_write.delete();
        log_address.delete();
        bus_at.delete();
        push_cycle.delete();
        search_at.delete();
        searches = 0;
        steps    = 0;
        if (log_file != 0)
            $fdisplay(log_file, "# %s", title);
        logging = 1'b1;
    endtask

    task automatic log_stop();
        logging = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Table model
    // ------------------------------------------------------------------------

    // With the hash override the primary bucket is key[16:0] and the
    // secondary key[48:32], so keys of one P and one S share a fingerprint
    // and differ in the id of key bits 95:64 only.
    localparam [7:0] TCP = 8'd6;
    localparam [7:0] UDP = 8'd17;

    localparam [3:0] SYN = 4'b1000;
    localparam [3:0] ACK = 4'b0100;
    localparam [3:0] FIN = 4'b0010;
    localparam [3:0] RST = 4'b0001;

    // No phase pulse is given after the state reset, so phi = 0 and the
    // second is 0: every bucket above 0 is still in second 32,767.
    localparam [14:0] NOW  = 15'h7FFF;
    localparam [14:0] PAST = 15'h7FFE;

    bit [71:0]           m_word [int];
    bit                  staged [int];
    bit                  staging = 1'b0;
    bit [`KEY_WIDTH-1:0] x_key   [$];
    bit                  x_path  [$];
    bit [2:0]            x_state [$];
    bit [14:0]           x_seen  [$];
    int                  predicted_writes = 0;

    function automatic [`KEY_WIDTH-1:0] key_of(input int primary, input int secondary,
                                               input int id, input [7:0] protocol);
        key_of = {14'd0, protocol, id[31:0], 15'd0, secondary[16:0], 15'd0, primary[16:0]};
    endfunction

    function automatic int primary_of(input [`KEY_WIDTH-1:0] key);
        return int'(key[16:0]);
    endfunction

    function automatic int secondary_of(input [`KEY_WIDTH-1:0] key);
        return key[48:32] == key[16:0] ? int'(key[48:32] ^ 17'd1) : int'(key[48:32]);
    endfunction

    function automatic int address_of(input int bucket, input int way, input int word);
        return int'({bucket[16:0], way[0], word[0]});
    endfunction

    function automatic [71:0] with_parity(input [71:0] value);
        value[71] = ^value[70:0];
        return value;
    endfunction

    function automatic [71:0] word_at(input int address);
        return m_word.exists(address) ? m_word[address] : 72'd0;
    endfunction

    // Words written while staging are loaded into the bank by preload
    task automatic store(input int address, input [71:0] value);
        m_word[address] = value;
        if (staging)
            staged[address] = 1'b1;
    endtask

    function automatic [14:0] now_of(input int bucket);
        return bucket == 0 ? 15'd0 : NOW;
    endfunction

    function automatic [14:0] idle_for(input [2:0] state);
        case (state)
            `TCP_OPEN:     return idle_other;
            `TCP_SYN_SENT: return idle_embryonic;
            `TCP_CLOSING:  return linger;
            default:       return idle_tcp;
        endcase
    endfunction

    function automatic [2:0] overflow_of(input int bucket);
        bit [71:0] word = word_at(address_of(bucket, 0, 0));
        return word[`ENTRY_OVERFLOW];
    endfunction

    task automatic set_overflow(input int bucket, input int count);
        bit [71:0] word = word_at(address_of(bucket, 0, 0));
        word[`ENTRY_OVERFLOW] = count[2:0];
        store(address_of(bucket, 0, 0), with_parity(word));
    endtask

    // Writes an entry into one way, keeping the overflow count of way 0
    task automatic place(input int bucket, input int way, input [`KEY_WIDTH-1:0] key,
                         input path, input [2:0] state, input [14:0] seen, input secondary);
        bit [71:0] word = 72'd0;
        word[`ENTRY_VALID]       = 1'b1;
        word[`ENTRY_PATH]        = path;
        word[`ENTRY_TCP_STATE]   = state;
        word[`ENTRY_LAST_SEEN]   = seen;
        word[`ENTRY_SECONDARY]   = secondary;
        word[`ENTRY_OVERFLOW]    = way == 0 ? overflow_of(bucket) : 3'd0;
        word[`ENTRY_FINGERPRINT] = key[46:0];
        store(address_of(bucket, way, 0), with_parity(word));
        store(address_of(bucket, way, 1), with_parity({1'b0, key[117:47]}));
    endtask

    task automatic free(input int bucket, input int way);
        bit [71:0] word = 72'd0;
        word[`ENTRY_OVERFLOW] = way == 0 ? overflow_of(bucket) : 3'd0;
        store(address_of(bucket, way, 0), with_parity(word));
    endtask

    function automatic bit good(input [71:0] word);
        return ^word == 1'b0;
    endfunction

    function automatic bit occupied(input int bucket, input int way);
        bit [71:0] word = word_at(address_of(bucket, way, 0));
        return !good(word) || word[`ENTRY_VALID];
    endfunction

    function automatic int free_way(input int bucket);
        if (!occupied(bucket, 0)) return 0;
        if (!occupied(bucket, 1)) return 1;
        return -1;
    endfunction

    // Ways whose state word makes them candidates for the key
    function automatic [1:0] candidates(input int bucket, input [`KEY_WIDTH-1:0] key,
                                        input path, input secondary);
        bit [71:0] word;
        for (int way = 0; way < 2; way++) begin
            word = word_at(address_of(bucket, way, 0));
            candidates[way] = good(word) && word[`ENTRY_VALID] && word[`ENTRY_PATH] == path &&
                              word[`ENTRY_FINGERPRINT] == key[46:0] &&
                              word[`ENTRY_SECONDARY] == secondary;
        end
    endfunction

    function automatic int hit_way(input int bucket, input [1:0] candidate,
                                   input [`KEY_WIDTH-1:0] key);
        bit [71:0] word;
        for (int way = 0; way < 2; way++) begin
            word = word_at(address_of(bucket, way, 1));
            if (candidate[way] && good(word) && word[70:0] == key[117:47])
                return way;
        end
        return -1;
    endfunction

    function automatic int stash_index(input [`KEY_WIDTH-1:0] key, input path);
        foreach (x_key[x])
            if (x_key[x] == key && x_path[x] == path)
                return x;
        return -1;
    endfunction

    // Loads the staged words of the model into the bank
    task automatic preload();
        bit [71:0] value;
        foreach (staged[address]) begin
            value = m_word[address];
            bank.device0.store(address, value[35:0]);
            bank.device1.store(address, value[71:36]);
        end
        staged.delete();
        staging = 1'b0;
    endtask

    // Predicts one lookup from the words of the model and applies it
    task automatic predict(input [1:0] kind, input opener, input [3:0] flags, input path,
                           input [`KEY_WIDTH-1:0] key, input [1:0] egress_in,
                           output [1:0] egress, output [3:0] reason, output [1:0] cand_p,
                           output bit read_s, output [1:0] cand_s, output bit in_stash);
        int        p     = primary_of(key);
        int        s     = secondary_of(key);
        bit        inner = kind == `KIND_INSIDE;
        int        x     = stash_index(key, path);
        int        way_p = -1;
        int        way_s = -1;
        int        bucket;
        int        way;
        bit [71:0] word;
        bit [2:0]  state;
        bit [2:0]  next;
        bit [14:0] seen;
        bit [14:0] now_hit;
        bit        found;
        bit        pass = 1'b0;
        bit [2:0]  open_state = key[`KEY_PROTOCOL] == TCP ? `TCP_SYN_SENT : `TCP_OPEN;

        reason   = `REASON_NONE;
        in_stash = x >= 0;
        cand_p   = candidates(p, key, path, 1'b0);
        cand_s   = 2'b00;
        read_s   = 1'b0;
        if (!in_stash)
            way_p = hit_way(p, cand_p, key);
        if (!in_stash && way_p < 0 &&
            (overflow_of(p) != 0 || (inner && opener && free_way(p) < 0))) begin
            read_s = 1'b1;
            cand_s = candidates(s, key, path, 1'b1);
            way_s  = hit_way(s, cand_s, key);
        end

        found  = in_stash || way_p >= 0 || way_s >= 0;
        bucket = way_s >= 0 ? s : p;
        way    = way_s >= 0 ? way_s : way_p;
        if (in_stash) begin
            state = x_state[x];
            seen  = x_seen[x];
        end else if (found) begin
            word  = word_at(address_of(bucket, way, 0));
            state = word[`ENTRY_TCP_STATE];
            seen  = word[`ENTRY_LAST_SEEN];
        end
        now_hit = now_of(in_stash ? p : bucket);

        if (found && (state == `TCP_UNUSED || state == 3'd7 ||
                      15'(now_hit - seen) > idle_for(state))) begin
            // Expired and not yet swept: treated as absent, an opener
            // opens it again in place
            if (inner && opener) begin
                pass = 1'b1;
                if (in_stash) begin
                    x_state[x] = open_state;
                    x_seen[x]  = now_hit;
                end else begin
                    word = word_at(address_of(bucket, way, 0));
                    word[`ENTRY_TCP_STATE] = open_state;
                    word[`ENTRY_LAST_SEEN] = now_hit;
                    m_word[address_of(bucket, way, 0)] = with_parity(word);
                    predicted_writes++;
                end
            end else if (inner)
                pass = 1'b1;
            else
                reason = `REASON_NO_STATE;
        end else if (found && flags[0] && state != `TCP_OPEN) begin
            pass = 1'b1;
            if (in_stash) begin
                x_key.delete(x);
                x_path.delete(x);
                x_state.delete(x);
                x_seen.delete(x);
            end else begin
                free(bucket, way);
                predicted_writes++;
                if (way_s >= 0) begin
                    set_overflow(p, overflow_of(p) - 1);
                    predicted_writes++;
                end
            end
        end else if (found) begin
            pass = 1'b1;
            next = state;
            case (state)
                `TCP_SYN_SENT:    if (!inner && flags[2]) next = `TCP_ESTABLISHED;
                `TCP_ESTABLISHED: if (flags[1]) next = inner ? `TCP_FIN_IN : `TCP_FIN_OUT;
                `TCP_FIN_IN:      if (flags[1] && !inner) next = `TCP_CLOSING;
                `TCP_FIN_OUT:     if (flags[1] && inner) next = `TCP_CLOSING;
                default: ;
            endcase
            if (in_stash) begin
                x_state[x] = next;
                if (state != `TCP_CLOSING)
                    x_seen[x] = now_hit;
            end else if (way_s >= 0 && free_way(p) >= 0) begin
                // Move home: key and state into P, S invalid, count of P down
                if (free_way(p) == 1)
                    predicted_writes++;
                place(p, free_way(p), key, path, next,
                      state != `TCP_CLOSING ? now_of(p) : 15'(now_of(p) - (now_hit - seen)),
                      1'b0);
                set_overflow(p, overflow_of(p) - 1);
                free(s, way_s);
                predicted_writes += 3;
            end else if (next != state || (state != `TCP_CLOSING && seen != now_hit)) begin
                word = word_at(address_of(bucket, way, 0));
                word[`ENTRY_TCP_STATE] = next;
                if (state != `TCP_CLOSING)
                    word[`ENTRY_LAST_SEEN] = now_hit;
                m_word[address_of(bucket, way, 0)] = with_parity(word);
                predicted_writes++;
            end
        end else if (inner && opener) begin
            pass = 1'b1;
            if (free_way(p) >= 0) begin
                place(p, free_way(p), key, path, open_state, now_of(p), 1'b0);
                predicted_writes += 2;
            end else if (free_way(s) >= 0 && overflow_of(p) < 7) begin
                place(s, free_way(s), key, path, open_state, now_of(s), 1'b1);
                set_overflow(p, overflow_of(p) + 1);
                predicted_writes += 3;
            end else if (x_key.size() < 16) begin
                x_key.push_back(key);
                x_path.push_back(path);
                x_state.push_back(open_state);
                x_seen.push_back(now_of(p));
            end else
                reason = `REASON_TABLE_FULL;
        end else if (inner)
            pass = 1'b1;
        else
            reason = `REASON_NO_STATE;

        egress = pass ? egress_in : `EGRESS_DROP;
    endtask

    // Compares the bank with the model: every valid way in full, the
    // overflow count of way 0 and the parity of every state word
    task automatic check_table(input string where);
        int        bad = 0;
        int        buckets [int];
        bit [71:0] want;
        bit [71:0] have;
        bit [71:0] want_key;
        bit [71:0] have_key;
        foreach (m_word[address])
            buckets[address >> 2] = 1;
        foreach (buckets[bucket])
            for (int way = 0; way < 2; way++) begin
                want     = word_at(address_of(bucket, way, 0));
                have     = bank.peek(address_of(bucket, way, 0));
                want_key = word_at(address_of(bucket, way, 1));
                have_key = bank.peek(address_of(bucket, way, 1));
                if (!good(want) || want[`ENTRY_VALID]) begin
                    if (have !== want || (good(want) && have_key !== want_key)) begin
                        bad++;
                        if (bad <= 4)
                            $display("  bucket %0d way %0d holds %h %h, expected %h %h", bucket,
                                     way, have, have_key, want, want_key);
                    end
                end else if (have[`ENTRY_VALID] !== 1'b0 || ^have !== 1'b0 ||
                             (way == 0 && have[`ENTRY_OVERFLOW] !== want[`ENTRY_OVERFLOW])) begin
                    bad++;
                    if (bad <= 4)
                        $display("  bucket %0d way %0d holds %h, expected a free way with count %0d",
                                 bucket, way, have, want[`ENTRY_OVERFLOW]);
                end
            end
        if (stash_entries != 5'(x_key.size())) begin
            bad++;
            $display("  stash holds %0d entries, expected %0d", stash_entries, x_key.size());
        end
        if (bad != 0)
            fail(5, $sformatf("%0d words differ from the model of the table after %s", bad, where));
    endtask

    // ------------------------------------------------------------------------
    // Requests and results
    // ------------------------------------------------------------------------

    localparam integer REQUESTS = 2048;

    bit [1:0]            expected_egress [32768];
    bit [3:0]            expected_reason [32768];
    bit [103:0]          expected_key    [32768];
    bit                  expected_open   [32768];
    int                  request_of      [32768];
    longint              accepted_at     [32768];
    longint              answered_at     [32768];
    bit [11:0]           next_sequence   [8];
    bit [11:0]           due_sequence    [8];
    int                  outstanding = 0;
    int                  results     = 0;
    bit                  broken_result = 1'b0;

    string               r_name    [REQUESTS];
    bit [14:0]           r_tag     [REQUESTS];
    int                  r_p       [REQUESTS];
    int                  r_s       [REQUESTS];
    bit [1:0]            r_cand_p  [REQUESTS];
    bit [1:0]            r_cand_s  [REQUESTS];
    bit                  r_read_s  [REQUESTS];
    bit                  r_stash   [REQUESTS];
    bit                  r_tracked [REQUESTS];
    bit                  r_s_free  [REQUESTS];
    longint              r_ready   [REQUESTS];
    int                  requests    = 0;
    int                  burst_first = 0;
    longint              release_at  = 0;

    always @(posedge state_clk)
        if (!state_rst && req_valid && req_ready)
            accepted_at[req_data[`REQ_TAG]] = cycle_now;

    always @(posedge state_clk)
        if (!state_rst && res_valid && res_ready) begin : result_check
            bit [14:0] tag;
            tag = res_data[`VER_TAG];
            results++;
            answered_at[tag] = cycle_now;
            if (!expected_open[tag])
                fail(5, $sformatf("result for tag %h without a request", tag));
            else begin
                expected_open[tag] = 1'b0;
                outstanding--;
                if (tag[11:0] != due_sequence[tag[`TAG_PORT]])
                    fail(5, $sformatf("result of tag %h out of order in its port", tag));
                due_sequence[tag[`TAG_PORT]] = tag[11:0] + 12'd1;
                if (res_data[`VER_EGRESS] != expected_egress[tag] ||
                    res_data[`VER_REASON] != expected_reason[tag] || res_data[2:0] != 3'd0)
                    fail(5, $sformatf("%s (tag %h): egress %0d reason %0d, expected %0d %0d",
                                      r_name[request_of[tag]], tag, res_data[`VER_EGRESS],
                                      res_data[`VER_REASON], expected_egress[tag],
                                      expected_reason[tag]));
                if (res_data[`RES_KEY] != expected_key[tag])
                    fail(5, $sformatf("%s (tag %h): key fields of the result differ from the request",
                                      r_name[request_of[tag]], tag));
            end
        end

    task automatic cycle(input int count);
        repeat (count) @(posedge state_clk);
    endtask

    // Sends one lookup and returns its request number. Two requests that
    // share a bucket in one burst leave the younger's first group untracked,
    // and its S group too when S is shared: it may wait for the older
    // holder, so it never counts as a waiting read group.
    task automatic send(input string name, input [2:0] port, input [1:0] kind, input opener,
                        input [3:0] flags, input path, input [`KEY_WIDTH-1:0] key,
                        input [1:0] egress_in, output int r);
        bit [1:0]  egress;
        bit [3:0]  reason;
        bit [14:0] tag;
        r = requests++;
        predict(kind, opener, flags, path, key, egress_in, egress, reason,
                r_cand_p[r], r_read_s[r], r_cand_s[r], r_stash[r]);
        if (break_check == 5 && !broken_result && reason == `REASON_NO_STATE) begin
            reason        = `REASON_NONE;
            broken_result = 1'b1;
        end
        tag = {port, next_sequence[port]};
        next_sequence[port]++;
        r_name[r]    = name;
        r_tag[r]     = tag;
        r_p[r]       = primary_of(key);
        r_s[r]       = secondary_of(key);
        r_tracked[r] = 1'b1;
        r_s_free[r]  = 1'b1;
        for (int o = burst_first; o < r; o++) begin
            if (r_p[o] == r_p[r] || r_p[o] == r_s[r] || r_s[o] == r_p[r] || r_s[o] == r_s[r])
                r_tracked[r] = 1'b0;
            if (r_p[o] == r_s[r] || r_s[o] == r_s[r])
                r_s_free[r] = 1'b0;
        end
        request_of[tag]      = r;
        expected_egress[tag] = egress;
        expected_reason[tag] = reason;
        expected_key[tag]    = key[103:0];
        expected_open[tag]   = 1'b1;
        outstanding++;
        @(negedge state_clk);
        while (cycle_now < release_at)
            @(negedge state_clk);
        r_ready[r]               = cycle_now;
        req_data                 = {`REQ_WIDTH{1'b0}};
        req_data[`REQ_TAG]       = tag;
        req_data[`REQ_KIND]      = kind;
        req_data[`REQ_EGRESS]    = egress_in;
        req_data[`REQ_PATH]      = path;
        req_data[`REQ_TCP_FLAGS] = flags;
        req_data[`REQ_OPENER]    = opener;
        req_data[`REQ_KEY]       = key;
        req_valid                = 1'b1;
        #1;
        while (!req_ready) begin
            @(negedge state_clk);
            #1;
        end
        @(posedge state_clk);
        #1;
        req_valid = 1'b0;
    endtask

    // Waits for every result and then for a bank without a command for 200
    // cycles, which covers the write bursts and any maintenance search.
    task automatic drain(input string where);
        int guard = 0;
        while ((outstanding != 0 || cycle_now - last_command_at < 200) && guard < 200000) begin
            @(posedge state_clk);
            guard++;
        end
        if (guard >= 200000)
            fail(5, {"engine did not drain after ", where});
    endtask

    // ------------------------------------------------------------------------
    // Group analysis of the log
    // ------------------------------------------------------------------------

    localparam integer GROUP_NONE  = 0;
    localparam integer GROUP_FULL  = 1;
    localparam integer GROUP_SHORT = 2;
    localparam integer GROUP_BAD   = 3;

    // Word order of a full group as address bits {way, word}
    bit [1:0] full_order [4] = '{2'b00, 2'b10, 2'b01, 2'b11};

    // Reads of one bucket in a window, taken apart into a full group, or a
    // short group and its key group. A full group in another word order is
    // reported as full and not ordered.
    task automatic classify(input int bucket, input longint from, input longint upto,
                            output int kind, output bit ordered, output longint start,
                            output longint short_end, output longint key_start,
                            output bit [1:0] key_ways, output int words);
        longint    at    [$];
        bit [1:0]  which [$];
        bit [3:0]  seen  = 4'd0;
        bit        run   = 1'b1;
        foreach (log_cycle[n])
            if (!log_write[n] && int'(log_address[n][18:2]) == bucket &&
                log_cycle[n] > from && log_cycle[n] <= upto) begin
                at.push_back(log_cycle[n]);
                which.push_back(log_address[n][1:0]);
            end
        words     = at.size();
        key_ways  = 2'b00;
        ordered   = 1'b1;
        start     = words > 0 ? at[0] : -1;
        short_end = -1;
        key_start = -1;
        kind      = GROUP_BAD;
        if (words == 0) begin
            kind = GROUP_NONE;
            return;
        end
        if (words == 4) begin
            for (int n = 0; n < 4; n++) begin
                seen[which[n]] = 1'b1;
                if (at[n] != at[0] + n)
                    run = 1'b0;
                if (which[n] != full_order[n])
                    ordered = 1'b0;
            end
            if (run && seen == 4'hF) begin
                kind     = GROUP_FULL;
                key_ways = 2'b11;
                return;
            end
            ordered = 1'b1;
        end
        if (words < 2 || words > 4 || which[0] != 2'b00 || which[1] != 2'b10 || at[1] != at[0] + 1)
            return;
        short_end = at[1];
        if (words == 2) begin
            kind = GROUP_SHORT;
            return;
        end
        for (int n = 2; n < words; n++) begin
            if (which[n][0] != 1'b1 || key_ways[which[n][1]])
                return;
            key_ways[which[n][1]] = 1'b1;
        end
        if (words == 4 && at[3] != at[2] + 1)
            return;
        key_start = at[2];
        kind      = GROUP_SHORT;
    endtask

    function automatic string pad(input string text, input int width);
        string padded = text;
        while (padded.len() < width)
            padded = {padded, " "};
        return padded;
    endfunction

    function automatic string kind_name(input int kind);
        case (kind)
            GROUP_NONE:  return "none";
            GROUP_FULL:  return "full";
            GROUP_SHORT: return "short";
            default:     return "bad";
        endcase
    endfunction

    // Figures of the last analysed burst
    int     burst_reads      = 0;
    int     burst_writes     = 0;
    int     burst_idle       = 0;
    int     burst_turns      = 0;
    int     burst_cycles     = 0;
    int     burst_short      = 0;
    int     burst_full       = 0;
    int     burst_loaded     = 0;
    int     burst_idle_waits = 0;
    int     burst_unordered  = 0;
    int     words_short_all  = 0;
    int     words_four       = 0;
    int     pairs_checked    = 0;
    int     request_words    [REQUESTS];
    int     request_words_p  [REQUESTS];
    int     request_kind_p   [REQUESTS];
    bit     request_loaded   [REQUESTS];
    int     request_waited   [REQUESTS];

    // Groups of P (side 0) and S (side 1) of every request in the log
    int     g_kind      [REQUESTS][2];
    longint g_start     [REQUESTS][2];
    longint g_short_end [REQUESTS][2];
    longint g_key_start [REQUESTS][2];
    longint g_last      [REQUESTS][2];

    // Cycles from the request FIFO write to the first read of P and from
    // the last read of P to the first read of S, both on the idle bank, and
    // the fewest cycles from a short group's last state word to its key
    // group, taken from the first loaded burst
    longint intake_cycles = -1;
    longint s_cycles      = -1;
    longint key_cycles    = -1;

    // Work that can wait at the start of a group
    localparam integer WAIT_FIRST  = 1;
    localparam integer WAIT_KEYS   = 2;
    localparam integer WAIT_S      = 4;
    localparam integer WAIT_WRITES = 8;
    localparam integer WAIT_SEARCH = 16;
    localparam integer WAIT_READS  = WAIT_FIRST | WAIT_KEYS | WAIT_S;

    function automatic string waited_names(input int mask);
        string names = "";
        if (mask & WAIT_FIRST)  names = {names, names == "" ? "" : ", ", "first group"};
        if (mask & WAIT_KEYS)   names = {names, names == "" ? "" : ", ", "key group"};
        if (mask & WAIT_S)      names = {names, names == "" ? "" : ", ", "S group"};
        if (mask & WAIT_WRITES) names = {names, names == "" ? "" : ", ", "write burst"};
        if (mask & WAIT_SEARCH) names = {names, names == "" ? "" : ", ", "search group"};
        return names;
    endfunction

    // A write burst is due when the queue holds four writes or its oldest
    // write has waited 32 cycles. The queue is counted from pushes two
    // cycles before the arbiter's choice, one cycle of margin beyond its
    // registered flags, so a late push never makes a false report.
    function automatic bit writes_due(input longint at);
        int pushed = 0;
        int issued = 0;
        foreach (push_cycle[n])
            if (push_cycle[n] <= at - 3)
                pushed++;
        foreach (log_cycle[n])
            if (log_write[n] && log_cycle[n] <= at - 1)
                issued++;
        if (pushed - issued >= 4)
            return 1'b1;
        return pushed > issued && at - 3 - push_cycle[issued] >= 32;
    endfunction

    // Work other than request r waiting at cycle at. A read group waits from
    // one cycle after the earliest cycle it could start, its latency
    // measured where nothing else competes, so the arbiter's registered view
    // never makes a false report. Lead is that cycle for first groups.
    function automatic int waiting_at(input int first, input int last, input int r,
                                      input longint at, input longint lead);
        int mask = 0;
        for (int m = first; m <= last; m++) begin
            if (m == r)
                continue;
            if (r_tracked[m] && accepted_at[r_tag[m]] + lead <= at &&
                (g_start[m][0] < 0 || g_start[m][0] > at))
                mask |= WAIT_FIRST;
            for (int side = 0; side < 2; side++)
                if (key_cycles >= 0 && g_key_start[m][side] >= 0 &&
                    (side == 0 || r_s_free[m]) &&
                    g_short_end[m][side] + key_cycles + 1 <= at && g_key_start[m][side] > at)
                    mask |= WAIT_KEYS;
            if (r_read_s[m] && r_s_free[m] && g_last[m][0] >= 0 &&
                g_last[m][0] + s_cycles + 1 <= at && (g_start[m][1] < 0 || g_start[m][1] > at))
                mask |= WAIT_S;
        end
        if (r >= 0 && writes_due(at))
            mask |= WAIT_WRITES;
        if (search_at.exists(at - 1) && search_at.exists(at - 2))
            mask |= WAIT_SEARCH;
        return mask;
    endfunction

    // Checks every group of the requests first to last: its pattern, its
    // key words, its length against the waiting groups, and the bucket
    // untouched by writes between a short group and its key group
    task automatic analyse_groups(input int check, input int first, input int last);
        int       kind;
        bit       ordered;
        longint   start, short_end, key_start;
        bit [1:0] key_ways;
        bit [1:0] expected_ways;
        int       words;
        int       bucket;
        longint   from;
        longint   window_end;
        int       waited;

        // Groups of every request, for the waiting rule
        for (int r = first; r <= last; r++)
            for (int side = 0; side < 2; side++) begin
                g_kind[r][side]      = GROUP_NONE;
                g_start[r][side]     = -1;
                g_short_end[r][side] = -1;
                g_key_start[r][side] = -1;
                g_last[r][side]      = -1;
                if (side == 1 && !r_read_s[r])
                    continue;
                bucket = side == 0 ? r_p[r] : r_s[r];
                from   = accepted_at[r_tag[r]];
                for (int o = first; o < r; o++)
                    if (r_p[o] == bucket || r_s[o] == bucket)
                        from = answered_at[r_tag[o]] > from ? answered_at[r_tag[o]] : from;
                classify(bucket, from, answered_at[r_tag[r]], kind, ordered, start, short_end,
                         key_start, key_ways, words);
                g_kind[r][side]      = kind;
                g_start[r][side]     = start;
                g_short_end[r][side] = short_end;
                g_key_start[r][side] = key_start;
                if (kind == GROUP_FULL)
                    g_last[r][side] = start + 3;
                else if (kind == GROUP_SHORT)
                    g_last[r][side] = key_start >= 0 ? key_start + $countones(key_ways) - 1 : short_end;
            end

        // Key-group latency from the first loaded burst
        if (key_cycles < 0) begin
            for (int r = first; r <= last; r++)
                for (int side = 0; side < 2; side++)
                    if (g_key_start[r][side] >= 0 &&
                        (key_cycles < 0 || g_key_start[r][side] - g_short_end[r][side] < key_cycles))
                        key_cycles = g_key_start[r][side] - g_short_end[r][side];
            if (key_cycles < 0)
                fail(check, "no key group after a short group, so waiting key groups are unknown");
            else
                $display("  last state word of a short group to its key group: %0d cycles at least",
                         key_cycles);
        end

        for (int r = first; r <= last; r++) begin
            request_words[r]  = 0;
            request_loaded[r] = 1'b0;
            request_waited[r] = 0;
            for (int side = 0; side < 2; side++) begin
                if (side == 1 && !r_read_s[r]) begin
                    bucket = r_s[r];
                    from   = accepted_at[r_tag[r]];
                    classify(bucket, from, answered_at[r_tag[r]], kind, ordered, start,
                             short_end, key_start, key_ways, words);
                    if (kind != GROUP_NONE)
                        fail(check, $sformatf("%s read %0d words of its S, which it does not need",
                                              r_name[r], words));
                    continue;
                end
                bucket = side == 0 ? r_p[r] : r_s[r];
                from   = accepted_at[r_tag[r]];
                for (int o = first; o < r; o++)
                    if (r_p[o] == bucket || r_s[o] == bucket)
                        from = answered_at[r_tag[o]] > from ? answered_at[r_tag[o]] : from;
                classify(bucket, from, answered_at[r_tag[r]], kind, ordered, start, short_end,
                         key_start, key_ways, words);
                request_words[r] += words;
                if (side == 0) begin
                    request_kind_p[r]  = kind;
                    request_words_p[r] = words;
                end
                expected_ways = side == 0 ? (r_stash[r] ? 2'b00 : r_cand_p[r]) : r_cand_s[r];
                if (break_check == 2 && check == 2)
                    expected_ways = expected_ways ^ 2'b10;
                words_short_all += 2 + $countones(expected_ways);
                words_four      += 4;
                if (kind == GROUP_NONE || kind == GROUP_BAD) begin
                    fail(check, $sformatf("%s: the reads of bucket %0d form no read group (%0d words)",
                                          r_name[r], bucket, words));
                    continue;
                end
                if (kind == GROUP_FULL)
                    burst_full++;
                else
                    burst_short++;
                if (!ordered)
                    burst_unordered++;
                if (kind == GROUP_SHORT && key_ways != expected_ways)
                    fail(check, $sformatf("%s: key group of bucket %0d reads ways %b, candidates %b",
                                          r_name[r], bucket, key_ways, expected_ways));
                waited = waiting_at(first, last, r, start, intake_cycles + 1);
                if (waited != 0) begin
                    burst_loaded++;
                    if (side == 0) begin
                        request_loaded[r] = 1'b1;
                        request_waited[r] = waited;
                    end
                    if (side == 0 && kind != GROUP_SHORT)
                        fail(check, $sformatf("%s: group of bucket %0d at cycle %0d read four words while other work waited (%s)",
                                              r_name[r], bucket, start, waited_names(waited)));
                end

                // A group of S is never shortened
                if (side == 1 && kind != GROUP_FULL)
                    fail(check, $sformatf("%s: group of S bucket %0d at cycle %0d is %s, expected four words",
                                          r_name[r], bucket, start, kind_name(kind)));

                // Writes between the short group and its key group
                if (kind == GROUP_SHORT && key_start >= 0) begin
                    pairs_checked++;
                    window_end = break_check == 3 ? answered_at[r_tag[r]] + 24 : key_start;
                    foreach (log_cycle[n])
                        if (log_write[n] && int'(log_address[n][18:2]) == bucket &&
                            log_cycle[n] > short_end && log_cycle[n] < window_end)
                            fail(3, $sformatf("%s: write to bucket %0d at cycle %0d between its short group and its key group",
                                              r_name[r], bucket, log_cycle[n]));
                end
            end
        end
    endtask

    // Bank use from the first request to the last access, and idle cycles
    // while a tracked read group is wanted
    task automatic bank_figures(input int check, input int first, input int last);
        longint from = r_ready[first];
        longint upto = log_cycle.size() > 0 ? log_cycle[log_cycle.size() - 1] : from;
        bit [1:0] now_bus;
        bit [1:0] before_bus;
        burst_reads      = 0;
        burst_writes     = 0;
        burst_idle       = 0;
        burst_turns      = 0;
        burst_idle_waits = 0;
        burst_cycles     = int'(upto - from + 1);
        for (longint t = from; t <= upto; t++) begin
            now_bus    = bus_at.exists(t) ? bus_at[t] : BUS_IDLE;
            before_bus = bus_at.exists(t - 1) ? bus_at[t - 1] : BUS_IDLE;
            if (now_bus == BUS_READ)
                burst_reads++;
            else if (now_bus == BUS_WRITE)
                burst_writes++;
            else begin
                burst_idle++;
                if (before_bus == BUS_WRITE)
                    burst_turns++;
                if (break_check == 4 ? (waiting_at(first, last, -1, t, 0) & WAIT_READS) != 0 :
                    before_bus != BUS_WRITE &&
                    (waiting_at(first, last, -1, t, intake_cycles + 1) & WAIT_READS) != 0) begin
                    burst_idle_waits++;
                    fail(check, $sformatf("bank idle at cycle %0d while a read group was wanted", t));
                end
            end
        end
    endtask

    task automatic clear_figures();
        burst_unordered = 0;
        burst_short     = 0;
        burst_full      = 0;
        burst_loaded    = 0;
        words_short_all = 0;
        words_four      = 0;
    endtask

    // ------------------------------------------------------------------------
    // Check 1: single lookups on an idle bank
    // ------------------------------------------------------------------------

    string  class_name   [$];
    longint class_cycles [$];

    task automatic idle_lookup(input string name, input int kind, input opener,
                               input [3:0] flags, input [`KEY_WIDTH-1:0] key,
                               input bit measured, input bit expect_s);
        int       r;
        int       group_kind;
        bit       ordered;
        longint   start, short_end, key_start;
        bit [1:0] key_ways;
        int       words;
        longint   p_last = -1;
        drain({"before ", name});
        log_start(name);
        clear_figures();
        burst_first = requests;
        send(name, 3'd0, kind[1:0], opener, flags, 1'b0, key,
             kind == `KIND_INSIDE ? `EGRESS_OTHER : `EGRESS_DEFAULT, r);
        drain(name);
        log_stop();
        if (r_read_s[r] != expect_s)
            fail(1, $sformatf("%s: set-up error, the model %s S", name,
                              r_read_s[r] ? "reads" : "does not read"));
        for (int side = 0; side < 2; side++) begin
            classify(side == 0 ? r_p[r] : r_s[r], accepted_at[r_tag[r]], answered_at[r_tag[r]],
                     group_kind, ordered, start, short_end, key_start, key_ways, words);
            if (side == 0 && start >= 0 && name == "hit in P")
                intake_cycles = start - accepted_at[r_tag[r]];
            if (side == 0 && group_kind == GROUP_FULL)
                p_last = start + 3;
            if (side == 1 && start >= 0 && p_last >= 0 && name == "hit in S")
                s_cycles = start - p_last;
            if (side == 1 && !r_read_s[r]) begin
                if (group_kind != GROUP_NONE)
                    fail(1, $sformatf("%s: %0d reads of S, which it does not need", name, words));
            end else if (group_kind != GROUP_FULL || !ordered)
                fail(1, $sformatf("%s: %s%s group of %0d words in bucket %0d, expected state 0, state 1, key 0, key 1",
                                  name, ordered ? "" : "unordered ", kind_name(group_kind), words,
                                  side == 0 ? r_p[r] : r_s[r]));
        end
        if (measured) begin
            class_name.push_back(name);
            class_cycles.push_back(answered_at[r_tag[r]] - accepted_at[r_tag[r]]);
        end
    endtask

    task automatic check_idle_bank();
        int p_hit;
        int s_hit;
        $display("check 1: single lookups on an idle bank");

        // Set-up of one bucket group per class
        staging = 1'b1;
        place(1000, 0, key_of(1000, 1002, 1, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        place(1010, 0, key_of(1010, 1014, 3, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        place(1010, 1, key_of(1010, 1015, 4, TCP), 1'b0, `TCP_ESTABLISHED, PAST, 1'b0);
        set_overflow(1010, 1);
        place(1012, 0, key_of(1010, 1012, 2, UDP), 1'b0, `TCP_OPEN, PAST, 1'b1);
        place(1040, 0, key_of(1040, 1044, 8, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        place(1040, 1, key_of(1040, 1045, 9, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        place(1050, 0, key_of(1050, 1051, 11, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        place(1050, 1, key_of(1050, 1051, 12, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        place(1051, 0, key_of(1051, 1050, 13, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        place(1051, 1, key_of(1051, 1050, 14, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        place(1060, 0, key_of(1060, 1064, 16, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        place(1060, 1, key_of(1060, 1062, 15, TCP), 1'b0, `TCP_ESTABLISHED, PAST, 1'b0);
        preload();

        idle_lookup("hit in P",            `KIND_OUTSIDE, 1'b0, 4'd0, key_of(1000, 1002, 1, UDP), 1, 0);
        idle_lookup("hit in S",            `KIND_OUTSIDE, 1'b0, 4'd0, key_of(1010, 1012, 2, UDP), 1, 1);
        idle_lookup("miss, count of P 0",  `KIND_OUTSIDE, 1'b0, 4'd0, key_of(1020, 1022, 5, UDP), 0, 0);
        idle_lookup("miss placed in P",    `KIND_INSIDE,  1'b1, 4'd0, key_of(1030, 1032, 6, UDP), 1, 0);
        idle_lookup("open into S",         `KIND_INSIDE,  1'b1, 4'd0, key_of(1040, 1042, 7, UDP), 1, 1);
        idle_lookup("open into the stash", `KIND_INSIDE,  1'b1, 4'd0, key_of(1050, 1051, 10, UDP), 0, 1);
        idle_lookup("hit in the stash",    `KIND_OUTSIDE, 1'b0, 4'd0, key_of(1050, 1051, 10, UDP), 1, 0);
        idle_lookup("RST free",            `KIND_OUTSIDE, 1'b0, RST,  key_of(1060, 1062, 15, TCP), 1, 0);
        check_table("the idle-bank lookups");

        $display("  request class           cycles");
        p_hit = -1;
        s_hit = -1;
        for (int n = 0; n < class_name.size(); n++) begin
            $display("  %s %6d", pad(class_name[n], 22), class_cycles[n]);
            if (class_name[n] == "hit in P") p_hit = n;
            if (class_name[n] == "hit in S") s_hit = n;
        end
        $display("  request FIFO read to first read of P: %0d cycles", intake_cycles);
        $display("  last read of P to first read of S:     %0d cycles", s_cycles);
        if (p_hit < 0 || s_hit < 0 || intake_cycles < 0 || s_cycles < 0)
            fail(1, "no latency figure for a hit in P or in S");
        else begin
            if (class_cycles[p_hit] > (break_check == 1 ? 20 : 30))
                fail(1, $sformatf("hit in P took %0d cycles, limit 30", class_cycles[p_hit]));
            if (class_cycles[s_hit] > 45)
                fail(1, $sformatf("hit in S took %0d cycles, limit 45", class_cycles[s_hit]));
        end
    endtask

    // ------------------------------------------------------------------------
    // Check 2: lookups ready together on a loaded bank
    // ------------------------------------------------------------------------

    string setup_name     [$];
    int    setup_request  [$];
    int    setup_expected [$];

    task automatic setup_lookup(input string name, input [2:0] port, input [1:0] kind,
                                input [3:0] flags, input path, input [`KEY_WIDTH-1:0] key,
                                input int expected_words);
        int r;
        send(name, port, kind, kind == `KIND_INSIDE && key[`KEY_PROTOCOL] == UDP, flags, path,
             key, kind == `KIND_INSIDE ? `EGRESS_OTHER : `EGRESS_DEFAULT, r);
        if (expected_words > 0) begin
            setup_name.push_back(name);
            setup_request.push_back(r);
            setup_expected.push_back(expected_words);
        end
    endtask

    task automatic check_loaded_bank();
        bit [71:0] word;
        int        r;
        int        first;
        $display("check 2: lookups ready together on a loaded bank");

        // Buckets of the set-ups, ten apart
        staging = 1'b1;
        place(2000, 0, key_of(2000, 2002, 100, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        place(2020, 0, key_of(2020, 2022, 101, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        place(2020, 1, key_of(2020, 2024, 102, TCP), 1'b0, `TCP_ESTABLISHED, PAST, 1'b0);
        place(2030, 0, key_of(2030, 2034, 103, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        place(2030, 1, key_of(2030, 2032, 104, TCP), 1'b0, `TCP_ESTABLISHED, PAST, 1'b0);
        place(2040, 0, key_of(2040, 2042, 105, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        place(2040, 1, key_of(2040, 2042, 106, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        place(2050, 1, key_of(2050, 2052, 107, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        place(2060, 0, key_of(2060, 2064, 108, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        place(2060, 1, key_of(2060, 2065, 109, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        place(2080, 0, key_of(2080, 2082, 110, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        place(2080, 1, key_of(2080, 2082, 111, UDP), 1'b1, `TCP_OPEN, PAST, 1'b0);
        place(2090, 0, key_of(2090, 2092, 112, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        place(2090, 1, key_of(2090, 2094, 113, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        word = m_word[address_of(2090, 0, 0)];
        store(address_of(2090, 0, 0), {~word[71], word[70:0]});
        place(2100, 0, key_of(2100, 2102, 114, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        place(2100, 1, key_of(2100, 2102, 115, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        place(2110, 0, key_of(2110, 2114, 116, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        place(2110, 1, key_of(2110, 2115, 117, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        set_overflow(2110, 1);
        place(2112, 0, key_of(2112, 2116, 118, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        place(2112, 1, key_of(2110, 2112, 119, UDP), 1'b0, `TCP_OPEN, PAST, 1'b1);
        place(2120, 0, key_of(2120, 2122, 120, TCP), 1'b0, `TCP_SYN_SENT, PAST, 1'b0);
        place(2120, 1, key_of(2120, 2124, 121, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        place(2130, 0, key_of(2130, 2132, 122, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        place(2140, 0, key_of(2140, 2142, 123, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        place(2150, 0, key_of(2150, 2152, 124, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        place(2200, 0, key_of(2200, 2204, 130, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
        place(2200, 1, key_of(2200, 2202, 131, TCP), 1'b0, `TCP_SYN_SENT, PAST, 1'b0);
        for (int n = 0; n < 4; n++)
            place(2210 + 10 * n, n % 2, key_of(2210 + 10 * n, 2212 + 10 * n, 132 + n, UDP), 1'b0,
                  `TCP_OPEN, PAST, 1'b0);
        for (int n = 0; n < 6; n++)
            place(2300 + 10 * n, 0, key_of(2300 + 10 * n, 2302 + 10 * n, 140 + n, UDP), 1'b0,
                  `TCP_OPEN, PAST, 1'b0);
        drain("loaded set-up");
        preload();

        // Different buckets, sent back to back in two bursts. Intakes are two
        // cycles apart and a short group takes two, so the leads' key groups
        // must build a queue before the first set-up, and a burst longer
        // than the 16 slots lets the bank run dry at its end.
        for (int half = 0; half < 2; half++) begin
            log_start(half == 0 ? "lookups on different buckets, first half" :
                                  "lookups on different buckets, second half");
            if (half == 0)
                clear_figures();
            burst_first = requests;
            first       = requests;
            setup_lookup("lead, hit",  0, `KIND_OUTSIDE, 4'd0, 0, key_of(2000, 2002, 100, UDP), 0);
            setup_lookup("lead, miss", 1, `KIND_OUTSIDE, 4'd0, 0, key_of(2010, 2012, 199, UDP), 0);
            for (int n = 0; n < 6; n++)
                setup_lookup("lead, hit", 3'(2 + n), `KIND_OUTSIDE, 4'd0, 0,
                             key_of(2300 + 10 * n, 2302 + 10 * n, 140 + n, UDP), 0);
            if (half == 0) begin
                setup_lookup("hit in S, no candidate in P",       4, `KIND_OUTSIDE, 4'd0, 0, key_of(2110, 2112, 119, UDP), 2);
                setup_lookup("hit, other way other fingerprint",  2, `KIND_OUTSIDE, 4'd0, 0, key_of(2020, 2022, 101, UDP), 3);
                setup_lookup("hit in way 1, way 0 other",         3, `KIND_INSIDE,  ACK,  0, key_of(2030, 2032, 104, TCP), 3);
                setup_lookup("hit, other way same fingerprint",   4, `KIND_OUTSIDE, 4'd0, 0, key_of(2040, 2042, 106, UDP), 4);
                setup_lookup("hit, other way free",               5, `KIND_INSIDE,  4'd0, 0, key_of(2050, 2052, 107, UDP), 3);
                setup_lookup("miss, no candidate, bucket full",   6, `KIND_OUTSIDE, 4'd0, 0, key_of(2060, 2062, 198, UDP), 2);
            end else begin
                setup_lookup("miss, no candidate, bucket empty",  7, `KIND_OUTSIDE, 4'd0, 0, key_of(2070, 2072, 197, UDP), 2);
                setup_lookup("hit, other way same print, path 1", 0, `KIND_OUTSIDE, 4'd0, 0, key_of(2080, 2082, 110, UDP), 3);
                setup_lookup("own state word with bad parity",    1, `KIND_OUTSIDE, 4'd0, 0, key_of(2090, 2092, 112, UDP), 2);
                setup_lookup("hit in the stash",                  2, `KIND_OUTSIDE, 4'd0, 0, key_of(1050, 1051, 10, UDP), 2);
                setup_lookup("miss, two candidates of other keys",3, `KIND_OUTSIDE, 4'd0, 0, key_of(2100, 2102, 196, UDP), 4);
                setup_lookup("hit, SYN_SENT to ESTABLISHED",      5, `KIND_OUTSIDE, SYN | ACK, 0, key_of(2120, 2122, 120, TCP), 3);
            end
            setup_lookup("trail, hit", 6, `KIND_OUTSIDE, 4'd0, 0, key_of(2130, 2132, 122, UDP), 0);
            setup_lookup("trail, hit", 7, `KIND_OUTSIDE, 4'd0, 0, key_of(2140, 2142, 123, UDP), 0);
            setup_lookup("trail, hit", 0, `KIND_OUTSIDE, 4'd0, 0, key_of(2150, 2152, 124, UDP), 0);
            drain("lookups on different buckets");
            log_stop();
            analyse_groups(2, first, requests - 1);
            $display("  maintenance: %0d searches, %0d steps", searches, steps);
        end

        // One connection's frames between lookups of other buckets
        log_start("frames of one connection");
        burst_first = requests;
        first       = requests;
        setup_lookup("connection, SYN|ACK from outside", 1, `KIND_OUTSIDE, SYN | ACK, 0, key_of(2200, 2202, 131, TCP), 0);
        setup_lookup("other bucket",                     2, `KIND_OUTSIDE, 4'd0, 0, key_of(2210, 2212, 132, UDP), 0);
        setup_lookup("connection, ACK from inside",      3, `KIND_INSIDE,  ACK,  0, key_of(2200, 2202, 131, TCP), 0);
        setup_lookup("other bucket",                     4, `KIND_OUTSIDE, 4'd0, 0, key_of(2220, 2222, 133, UDP), 0);
        setup_lookup("connection, FIN from inside",      3, `KIND_INSIDE,  FIN | ACK, 0, key_of(2200, 2202, 131, TCP), 0);
        setup_lookup("other bucket",                     5, `KIND_OUTSIDE, 4'd0, 0, key_of(2230, 2232, 134, UDP), 0);
        setup_lookup("connection, FIN from outside",     1, `KIND_OUTSIDE, FIN | ACK, 0, key_of(2200, 2202, 131, TCP), 0);
        setup_lookup("other bucket",                     6, `KIND_OUTSIDE, 4'd0, 0, key_of(2240, 2242, 135, UDP), 0);
        drain("frames of one connection");
        log_stop();
        analyse_groups(2, first, requests - 1);
        check_table("the loaded-bank lookups");

        $display("  set-up                              words of P  expected  all words  group of P");
        foreach (setup_name[n]) begin
            r = setup_request[n];
            $display("  %s %10d  %8d  %9d  %s%s%s", pad(setup_name[n], 35), request_words_p[r],
                     setup_expected[n], request_words[r], kind_name(request_kind_p[r]),
                     request_loaded[r] ? ", waiting: " : "", waited_names(request_waited[r]));
            if (!request_loaded[r])
                fail(2, $sformatf("%s: no other work waited at its start, so the set-up is not loaded",
                                  setup_name[n]));
            else if (request_words_p[r] != setup_expected[n] + (break_check == 2 ? 1 : 0))
                fail(2, $sformatf("%s: %0d words of P, expected %0d", setup_name[n],
                                  request_words_p[r], setup_expected[n]));
        end
        $display("  %0d groups started while other work waited, %0d short and %0d full groups, %0d full out of order",
                 burst_loaded, burst_short, burst_full, burst_unordered);
        if (burst_unordered != 0)
            fail(2, $sformatf("%0d full groups not in the order state 0, state 1, key 0, key 1",
                              burst_unordered));
        if (burst_loaded == 0)
            fail(2, "no group started while other work waited");
    endtask

    // ------------------------------------------------------------------------
    // Check 4: peak mix at the request rate of variant B
    // ------------------------------------------------------------------------

    // Eight ports at 1,488,244 frames per second give 11,905,952 lookups per
    // second, 7.5585 state cycles each at 89.991 MHz. The four segment engines
    // issue in phase, so four requests arrive together every 30.234 cycles.
    localparam integer LOOKUPS     = 256;
    localparam real    WAVE_CYCLES = 30.234;

    int unsigned lcg = 32'd20261222;

    function automatic int unsigned next_random();
        lcg = lcg * 32'd1664525 + 32'd1013904223;
        return lcg >> 8;
    endfunction

    task automatic check_peak_mix();
        bit [`KEY_WIDTH-1:0] keys   [LOOKUPS];
        bit [1:0]            kinds  [LOOKUPS];
        bit [3:0]            flags  [LOOKUPS];
        bit                  opener [LOOKUPS];
        int unsigned         pick;
        int                  p;
        int                  id;
        int                  own;
        int                  in_s = 0;
        int                  moves = 0;
        int                  first;
        int                  r;
        int                  writes_before;
        longint              start;
        bit [7:0]            protocol;
        bit [2:0]            state;
        $display("check 4: peak mix at the request rate of variant B");

        // Table: 79% hits in P and 21% in S, a third of those with room in P
        // for a move home, every other way of a touched bucket occupied at
        // random, and every entry one second old so each hit writes its
        // state word
        staging = 1'b1;
        for (int n = 0; n < LOOKUPS; n++) begin
            pick     = next_random();
            p        = 10000 + 4 * n;
            id       = 1000 + 8 * n;
            own      = pick[0];
            protocol = pick[1] ? TCP : UDP;
            state    = pick[1] ? `TCP_ESTABLISHED : `TCP_OPEN;
            keys[n]  = key_of(p, p + 2, id, protocol);
            kinds[n] = pick[2] ? `KIND_INSIDE : `KIND_OUTSIDE;
            flags[n] = pick[1] ? ACK : 4'd0;
            opener[n] = pick[2] && !pick[1];
            if ((pick >> 8) % 1000 < 209) begin
                in_s++;
                place(p + 2, own, keys[n], 1'b0, state, PAST, 1'b1);
                if (pick[3])
                    place(p + 2, 1 - own, key_of(p + 2, p + 3, id + 1, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
                place(p, 0, key_of(p, p + 1, id + 2, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
                if ((pick >> 4) % 3 != 0)
                    place(p, 1, key_of(p, p + 3, id + 3, TCP), 1'b0, `TCP_ESTABLISHED, PAST, 1'b0);
                else
                    moves++;
                set_overflow(p, 1);
            end else begin
                place(p, own, keys[n], 1'b0, state, PAST, 1'b0);
                if (pick[3])
                    place(p, 1 - own, key_of(p, p + 1, id + 1, UDP), 1'b0, `TCP_OPEN, PAST, 1'b0);
            end
        end
        drain("peak set-up");
        preload();

        log_start("peak mix");
        clear_figures();
        burst_first   = requests;
        first         = requests;
        writes_before = predicted_writes;
        start         = cycle_now + 2;
        for (int n = 0; n < LOOKUPS; n++) begin
            release_at = start + longint'($floor((n / 4) * WAVE_CYCLES));
            send("peak lookup", 3'(n % 8), kinds[n], opener[n], flags[n], 1'b0, keys[n],
                 kinds[n] == `KIND_INSIDE ? `EGRESS_OTHER : `EGRESS_DEFAULT, r);
        end
        release_at = 0;
        drain("peak mix");
        log_stop();
        analyse_groups(4, first, requests - 1);
        bank_figures(4, first, requests - 1);
        check_table("the peak mix");

        $display("  %0d lookups in waves of four every %.3f cycles, %0d hits in S (%0d with a move home)",
                 LOOKUPS, WAVE_CYCLES, in_s, moves);
        $display("  total cycles      %8d", burst_cycles);
        $display("  reads             %8d  %6.3f per lookup", burst_reads, real'(burst_reads) / LOOKUPS);
        $display("  writes            %8d  %6.3f per lookup", burst_writes, real'(burst_writes) / LOOKUPS);
        $display("  idle cycles       %8d  %0d after a write, %0d otherwise while a read group was wanted",
                 burst_idle, burst_turns, burst_idle_waits);
        $display("  words per lookup  %8.3f  (every group short %.3f, four-word groups %.3f)",
                 real'(burst_reads + burst_writes) / LOOKUPS,
                 real'(words_short_all + predicted_writes - writes_before) / LOOKUPS,
                 real'(words_four + predicted_writes - writes_before) / LOOKUPS);
        $display("  bank busy         %8.1f%%", 100.0 * (burst_reads + burst_writes) / burst_cycles);
        $display("  groups            %8d short, %0d full (%0d out of order), %0d started while other work waited",
                 burst_short, burst_full, burst_unordered, burst_loaded);
        $display("  maintenance       %8d searches, %0d steps", searches, steps);
        if (burst_unordered != 0)
            fail(4, $sformatf("%0d full groups not in the order state 0, state 1, key 0, key 1",
                              burst_unordered));
        if (burst_writes != predicted_writes - writes_before)
            fail(4, $sformatf("%0d writes, the model gives %0d", burst_writes,
                              predicted_writes - writes_before));
        if (burst_writes < LOOKUPS)
            fail(4, "fewer writes than lookups: the mix does not write every state word");
        if (burst_loaded == 0)
            fail(4, "no group started while other work waited: the load is not reached");
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    string titles [1:CHECKS] = '{
        "idle bank: full groups in order, latency",
        "loaded bank: short groups and key words of candidates",
        "no write between a short group and its key group",
        "peak mix at variant B's request rate",
        "results and table against the model"
    };
    string bank_log;
    int    failed = 0;

    initial begin
        if ($value$plusargs("break=%d", break_check))
            $display("deliberate wrong expectation in check %0d", break_check);
        if ($value$plusargs("bank_log=%s", bank_log)) begin
            log_file = $fopen(bank_log, "w");
            $fdisplay(log_file, "# cycle    access address bucket       way  kind");
        end

        // Reset and the scrub of the state reset
        cycle(10);
        #1 state_rst = 1'b0;
        for (int guard = 0; guard < 1000 && !scrubbing; guard++)
            cycle(1);
        if (!scrubbing)
            fail(5, "no scrub after the state reset");
        while (scrubbing)
            cycle(1);
        drain("the scrub");

        check_idle_bank();
        if (intake_cycles < 0 || s_cycles < 0) begin
            fail(2, "no intake or S figure from check 1, so the waiting groups are unknown");
            fail(4, "no intake or S figure from check 1, so the waiting groups are unknown");
        end else begin
            check_loaded_bank();
            check_peak_mix();
        end
        if (pairs_checked == 0)
            fail(3, "no short group with a key group in the log");
        $display("check 3: %0d short groups with a key group checked for writes between them",
                 pairs_checked);
        $display("check 5: %0d results checked, %0d SRAM model errors", results, bank.error_count());
        if (bank.error_count() != 0)
            fail(5, "the SRAM model reported errors");
        if (log_file != 0)
            $fclose(log_file);

        for (int c = 1; c <= CHECKS; c++) begin
            $display("%s check %0d %s (%0d errors)", errors[c] == 0 ? "PASS" : "FAIL", c, titles[c],
                     errors[c]);
            if (errors[c] != 0)
                failed++;
        end
        if (failed == 0) begin
            $display("PASS");
            $finish(0);
        end else begin
            $display("FAIL (%0d of %0d checks)", failed, CHECKS);
            $fatal(1, "state engine read group test failed");
        end
    end

    initial begin
        #(PERIOD * 64'd3000000);
        $display("FAIL (time-out)");
        $fatal(1, "time-out");
    end

endmodule
