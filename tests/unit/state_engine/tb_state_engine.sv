// ============================================================================
// tb_state_engine.sv
// Self-checking testbench of the state engine and SRAM port
// ============================================================================

`timescale 1ps/1ps
`include "hcfw_defs.vh"
`include "hcfw_result.vh"

module tb_state_engine;

    // The bank clock lags by the phase of the state PLL, 81 degrees.
    localparam integer PERIOD = 11111;
    localparam integer LAG    = 2500;

`ifdef NO_TURNAROUND
    localparam integer TURNAROUND = 0;
`else
    localparam integer TURNAROUND = 1;
`endif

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
    reg  [14:0]           idle_tcp       = 15'd6;
    reg  [14:0]           idle_embryonic = 15'd8;
    reg  [14:0]           idle_other     = 15'd1;
    reg  [14:0]           linger         = 15'd1;
    reg  [15:0]           limit_rate     = 16'd0;
    reg  [15:0]           limit_burst    = 16'd64;
    reg  [127:0]          hash_secret    = 128'h0123456789abcdef_fedcba9876543210;
    reg                   scrub_request  = 1'b0;
    wire                  scrubbing;
    wire [17:0]           live_entries;
    wire [4:0]            stash_entries;
    reg                   snapshot       = 1'b0;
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
    // Units under test and the bank model
    // ------------------------------------------------------------------------

    state_engine #(
        .HASH_OVERRIDE (1),
        .TURNAROUND    (TURNAROUND)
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
        .snapshot             (snapshot),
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

    integer failures   = 0;
    integer trace      = 0;
    integer break_case = 0;
    longint cycle_now  = 0;

    always @(posedge state_clk)
        cycle_now <= cycle_now + 1;

    task automatic fail(input string message);
        failures = failures + 1;
        $display("ERROR %0t: %s", $time, message);
    endtask

    // ------------------------------------------------------------------------
    // Reference model of the table
    // ------------------------------------------------------------------------

    // Entries are named by the id in key bits 95:64. With the hash override
    // the primary bucket is key[16:0] and the secondary key[48:32].
    localparam integer IDS     = 1024;
    localparam integer WHERE_P = 0;
    localparam integer WHERE_S = 1;
    localparam integer WHERE_X = 2;

    bit                  m_valid [IDS];
    bit [`KEY_WIDTH-1:0] m_key   [IDS];
    bit [2:0]            m_state [IDS];
    bit [14:0]           m_seen  [IDS];
    int                  m_where [IDS];
    bit                  m_way   [IDS];
    int                  touched [$];
    bit                  limiter_on = 1'b0;
    int                  m_tokens   = 0;

    localparam [3:0] SYN = 4'b1000;
    localparam [3:0] ACK = 4'b0100;
    localparam [3:0] FIN = 4'b0010;
    localparam [3:0] RST = 4'b0001;
    localparam [7:0] TCP = 8'd6;
    localparam [7:0] UDP = 8'd17;

    function automatic [`KEY_WIDTH-1:0] key_of(input int primary, input int secondary,
                                               input int id, input [7:0] protocol);
        key_of = {14'd0, protocol, id[31:0], 15'd0, secondary[16:0], 15'd0, primary[16:0]};
    endfunction

    function automatic int id_of(input [`KEY_WIDTH-1:0] key);
        return int'(key[95:64]);
    endfunction

    function automatic int primary_of(input [`KEY_WIDTH-1:0] key);
        return int'(key[16:0]);
    endfunction

    function automatic int secondary_of(input [`KEY_WIDTH-1:0] key);
        return key[48:32] == key[16:0] ? int'(key[48:32] ^ 17'd1) : int'(key[48:32]);
    endfunction

    function automatic [14:0] now_of(input int bucket);
        return dut.seconds - ((dut.phi < bucket[16:0]) ? 15'd1 : 15'd0);
    endfunction

    function automatic [14:0] idle_for(input [2:0] state);
        case (state)
            `TCP_OPEN:     return idle_other;
            `TCP_SYN_SENT: return idle_embryonic;
            `TCP_CLOSING:  return linger;
            default:       return idle_tcp;
        endcase
    endfunction

    function automatic int bucket_of(input int id);
        return m_where[id] == WHERE_S ? secondary_of(m_key[id]) : primary_of(m_key[id]);
    endfunction

    function automatic int occupant(input int bucket, input int way);
        for (int n = 0; n < IDS; n++)
            if (m_valid[n] && m_where[n] != WHERE_X && bucket_of(n) == bucket && m_way[n] == way)
                return n;
        return -1;
    endfunction

    function automatic int overflow_of(input int bucket);
        int count = 0;
        for (int n = 0; n < IDS; n++)
            if (m_valid[n] && m_where[n] == WHERE_S && primary_of(m_key[n]) == bucket)
                count++;
        return count;
    endfunction

    function automatic int free_way(input int bucket);
        if (occupant(bucket, 0) < 0) return 0;
        if (occupant(bucket, 1) < 0) return 1;
        return -1;
    endfunction

    function automatic int stash_count();
        int count = 0;
        for (int n = 0; n < IDS; n++)
            if (m_valid[n] && m_where[n] == WHERE_X)
                count++;
        return count;
    endfunction

    function automatic int live_count();
        int count = 0;
        for (int n = 0; n < IDS; n++)
            if (m_valid[n])
                count++;
        return count;
    endfunction

    task automatic touch(input [`KEY_WIDTH-1:0] key);
        int found_p = 0;
        int found_s = 0;
        foreach (touched[t]) begin
            if (touched[t] == primary_of(key))   found_p = 1;
            if (touched[t] == secondary_of(key)) found_s = 1;
        end
        if (!found_p) touched.push_back(primary_of(key));
        if (!found_s) touched.push_back(secondary_of(key));
    endtask

    task automatic model_clear();
        for (int n = 0; n < IDS; n++)
            m_valid[n] = 1'b0;
        touched.delete();
    endtask

    // Moves entry id to its other bucket, keeping its age
    task automatic model_relocate(input int id);
        int from_bucket = bucket_of(id);
        int to_bucket;
        m_valid[id] = 1'b0;
        m_where[id] = m_where[id] == WHERE_P ? WHERE_S : WHERE_P;
        to_bucket   = bucket_of(id);
        m_way[id]   = free_way(to_bucket) == 1;
        m_valid[id] = 1'b1;
        m_seen[id]  = now_of(to_bucket) - (now_of(from_bucket) - m_seen[id]);
    endtask

    // Writes stash entry id into P, else into S, keeping its age
    task automatic model_place(input int id);
        int p = primary_of(m_key[id]);
        int s = secondary_of(m_key[id]);
        if (free_way(p) >= 0) begin
            m_way[id]   = free_way(p) == 1;
            m_where[id] = WHERE_P;
        end else begin
            m_way[id]   = free_way(s) == 1;
            m_where[id] = WHERE_S;
            m_seen[id]  = now_of(s) - (now_of(p) - m_seen[id]);
        end
    endtask

    // Predicts the verdict of one lookup and applies it
    task automatic model_lookup(input [1:0] kind, input opener, input [3:0] flags,
                                input [`KEY_WIDTH-1:0] key,
                                output [1:0] egress, output [3:0] reason);
        int        id       = id_of(key);
        int        p        = primary_of(key);
        int        s        = secondary_of(key);
        bit        inner    = kind == `KIND_INSIDE;
        bit        found    = m_valid[id];
        bit [14:0] now_hit;
        bit        expired;
        bit [2:0]  state;
        bit [2:0]  next;
        bit [2:0]  open_state = key[`KEY_PROTOCOL] == TCP ? `TCP_SYN_SENT : `TCP_OPEN;
        bit        pass     = 1'b0;
        int        way;

        reason  = `REASON_NONE;
        state   = m_state[id];
        now_hit = (found && m_where[id] == WHERE_S) ? now_of(s) : now_of(p);
        expired = state == `TCP_UNUSED || state == 3'd7 ||
                  15'(now_hit - m_seen[id]) > idle_for(state);
        touch(key);

        if (found && !expired && flags[0] && state != `TCP_OPEN) begin
            pass       = 1'b1;
            m_valid[id] = 1'b0;
        end else if (found && !expired) begin
            pass = 1'b1;
            next = state;
            case (state)
                `TCP_SYN_SENT:    if (!inner && flags[2]) next = `TCP_ESTABLISHED;
                `TCP_ESTABLISHED: if (flags[1]) next = inner ? `TCP_FIN_IN : `TCP_FIN_OUT;
                `TCP_FIN_IN:      if (flags[1] && !inner) next = `TCP_CLOSING;
                `TCP_FIN_OUT:     if (flags[1] && inner) next = `TCP_CLOSING;
                default: ;
            endcase
            if (state != `TCP_CLOSING)
                m_seen[id] = now_hit;
            m_state[id] = next;
            if (m_where[id] == WHERE_S && free_way(p) >= 0) begin
                way         = free_way(p);
                m_seen[id]  = now_of(p) - (now_of(s) - m_seen[id]);
                m_where[id] = WHERE_P;
                m_way[id]   = way == 1;
            end
        end else if (inner && opener && limiter_on && m_tokens == 0) begin
            reason = `REASON_LIMITER;
        end else if (inner && opener) begin
            pass = 1'b1;
            if (limiter_on)
                m_tokens--;
            if (found) begin
                m_state[id] = open_state;
                m_seen[id]  = now_hit;
            end else begin
                m_key[id]   = key;
                m_state[id] = open_state;
                if (free_way(p) >= 0) begin
                    m_where[id] = WHERE_P;
                    m_way[id]   = free_way(p) == 1;
                    m_seen[id]  = now_of(p);
                    m_valid[id] = 1'b1;
                end else if (free_way(s) >= 0 && overflow_of(p) < 7) begin
                    m_where[id] = WHERE_S;
                    m_way[id]   = free_way(s) == 1;
                    m_seen[id]  = now_of(s);
                    m_valid[id] = 1'b1;
                end else if (stash_count() < 16) begin
                    m_where[id] = WHERE_X;
                    m_seen[id]  = now_of(p);
                    m_valid[id] = 1'b1;
                end else begin
                    reason = `REASON_TABLE_FULL;
                    if (limiter_on)
                        m_tokens++;
                end
            end
        end else if (inner) begin
            pass = 1'b1;
        end else begin
            reason = `REASON_NO_STATE;
        end
        egress = pass ? `EGRESS_DEFAULT : `EGRESS_DROP;
    endtask

    // Compares the bank, the stash and the counts with the model
    function automatic bit [71:0] bank_word(input int address);
        return bank.peek(address);
    endfunction

    task automatic check_model(input string where);
        int errors = 0;
        int bucket;
        int id;
        bit [71:0] state_word;
        bit [71:0] key_word;
        bit        found;
        foreach (touched[t]) begin
            bucket = touched[t];
            for (int way = 0; way < 2; way++) begin
                id         = occupant(bucket, way);
                state_word = bank_word({bucket[16:0], way[0], 1'b0});
                key_word   = bank_word({bucket[16:0], way[0], 1'b1});
                if (^state_word !== 1'b0) begin
                    errors++;
                    $display("       bucket %0d way %0d parity error", bucket, way);
                end
                if (id < 0) begin
                    if (state_word[`ENTRY_VALID] !== 1'b0) begin
                        errors++;
                        $display("       bucket %0d way %0d holds %h, expected free", bucket, way,
                                 state_word);
                    end
                end else if (state_word[`ENTRY_VALID] !== 1'b1 ||
                             state_word[`ENTRY_FINGERPRINT] !== m_key[id][46:0] ||
                             key_word[70:0] !== m_key[id][117:47] ||
                             state_word[`ENTRY_SECONDARY] !== (m_where[id] == WHERE_S) ||
                             state_word[`ENTRY_TCP_STATE] !== m_state[id] ||
                             state_word[`ENTRY_LAST_SEEN] !== m_seen[id]) begin
                    errors++;
                    $display("       bucket %0d way %0d holds %h, expected id %0d state %0d seen %0d",
                             bucket, way, state_word, id, m_state[id], m_seen[id]);
                end
            end
            state_word = bank_word({bucket[16:0], 2'b00});
            if (state_word[`ENTRY_OVERFLOW] !== 3'(overflow_of(bucket))) begin
                errors++;
                $display("       bucket %0d overflow %0d, expected %0d", bucket,
                         state_word[`ENTRY_OVERFLOW], overflow_of(bucket));
            end
        end
        for (int n = 0; n < IDS; n++)
            if (m_valid[n] && m_where[n] == WHERE_X) begin
                found = 1'b0;
                for (int x = 0; x < 16; x++)
                    if (dut.stash.valid[x] && dut.stash.key[x] == m_key[n]) begin
                        found = 1'b1;
                        if (dut.stash.state[x] != m_state[n] || dut.stash.seen[x] != m_seen[n]) begin
                            errors++;
                            $display("       stash entry %0d of id %0d state %0d seen %0d, expected %0d %0d",
                                     x, n, dut.stash.state[x], dut.stash.seen[x], m_state[n], m_seen[n]);
                        end
                    end
                if (!found) begin
                    errors++;
                    $display("       id %0d missing from the stash", n);
                end
            end
        if (stash_entries != 5'(stash_count()) || live_entries != 18'(live_count())) begin
            errors++;
            $display("       stash %0d live %0d, expected %0d and %0d", stash_entries,
                     live_entries, stash_count(), live_count());
        end
        if (errors != 0)
            fail({"table differs from the model after ", where});
    endtask

    // ------------------------------------------------------------------------
    // Requests and results
    // ------------------------------------------------------------------------

    bit [1:0]  expected_egress [32768];
    bit [3:0]  expected_reason [32768];
    bit        expected_open   [32768];
    longint    readable_at     [32768];
    longint    accepted_at     [32768];
    longint    answered_at     [32768];
    longint    release_at  = 0;
    int        outstanding = 0;
    int        results     = 0;
    bit [11:0] next_sequence [8];
    bit [11:0] due_sequence  [8];
    bit [2:0]  port = 3'd0;

    always @(posedge state_clk)
        if (!state_rst && req_valid && req_ready) begin
            accepted_at[req_data[`REQ_TAG]] = cycle_now;
            if (trace)
                $display("request %0t tag %h kind %0d", $time, req_data[`REQ_TAG],
                         req_data[`REQ_KIND]);
        end

    always @(posedge state_clk)
        if (!state_rst && res_valid && res_ready) begin : result_check
            bit [14:0] tag;
            tag = res_data[`VER_TAG];
            results++;
            answered_at[tag] = cycle_now;
            if (trace)
                $display("result %0t tag %h egress %0d reason %0d", $time, tag,
                         res_data[`VER_EGRESS], res_data[`VER_REASON]);
            if (!expected_open[tag])
                fail($sformatf("result for tag %h without a request", tag));
            else begin
                expected_open[tag] = 1'b0;
                outstanding--;
                if (tag[11:0] != due_sequence[tag[`TAG_PORT]])
                    fail($sformatf("result of tag %h out of order in its port", tag));
                due_sequence[tag[`TAG_PORT]] = tag[11:0] + 12'd1;
                if (res_data[`VER_EGRESS] != expected_egress[tag] ||
                    res_data[`VER_REASON] != expected_reason[tag])
                    fail($sformatf("tag %h egress %0d reason %0d, expected %0d %0d", tag,
                                   res_data[`VER_EGRESS], res_data[`VER_REASON],
                                   expected_egress[tag], expected_reason[tag]));
            end
        end

    task automatic cycle(input int count);
        repeat (count) @(posedge state_clk);
    endtask

    // Sends one request; the expected verdict comes from the model unless
    // given (a request during a scrub is answered without the table). A
    // request counts as readable from release_at when that is set, as if it
    // had waited in the request FIFO behind the requests sent before it.
    // The scrubbing output leaves through a register, one state cycle after
    // the engine starts answering without the table, so the prediction takes
    // the engine's own flags.
    wire answering_without_table = dut.scrub_pending | dut.scrub_running;

    task automatic send(input [1:0] kind, input opener, input [3:0] flags,
                        input [`KEY_WIDTH-1:0] key, output [14:0] tag);
        bit [1:0] egress;
        bit [3:0] reason;
        if (kind == `KIND_NONE) begin
            egress = `EGRESS_DEFAULT;
            reason = `REASON_NONE;
        end else if (answering_without_table) begin
            egress = kind == `KIND_INSIDE ? `EGRESS_DEFAULT : `EGRESS_DROP;
            reason = kind == `KIND_INSIDE ? `REASON_NONE : `REASON_STATE_RESET;
        end else
            model_lookup(kind, opener, flags, key, egress, reason);
        if (break_case == 1 && kind == `KIND_OUTSIDE && reason == `REASON_NO_STATE)
            reason = `REASON_NONE;
        tag = {port, next_sequence[port]};
        next_sequence[port]++;
        expected_egress[tag] = egress;
        expected_reason[tag] = reason;
        expected_open[tag]   = 1'b1;
        outstanding++;
        @(negedge state_clk);
        while (cycle_now < release_at)
            @(negedge state_clk);
        readable_at[tag]         = release_at != 0 ? release_at : cycle_now;
        req_data                 = {`REQ_WIDTH{1'b0}};
        req_data[`REQ_TAG]       = tag;
        req_data[`REQ_KIND]      = kind;
        req_data[`REQ_EGRESS]    = `EGRESS_DEFAULT;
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

    task automatic open_key(input [`KEY_WIDTH-1:0] key, input [3:0] flags);
        bit [14:0] tag;
        send(`KIND_INSIDE, 1'b1, flags, key, tag);
    endtask

    task automatic inside_frame(input [`KEY_WIDTH-1:0] key, input [3:0] flags);
        bit [14:0] tag;
        send(`KIND_INSIDE, 1'b0, flags, key, tag);
    endtask

    task automatic outside_frame(input [`KEY_WIDTH-1:0] key, input [3:0] flags);
        bit [14:0] tag;
        send(`KIND_OUTSIDE, 1'b0, flags, key, tag);
    endtask

    // Waits until every result is in and every slot and job is idle. The
    // maintenance unit looks at one stash entry every third cycle, so it is
    // idle only after a full turn of the stash without a job.
    task automatic drain(input string where);
        int guard = 0;
        int quiet = 0;
        while (quiet < 64 && guard < 200000) begin
            @(posedge state_clk);
            guard++;
            if (outstanding == 0 && dut.busy == 0 && dut.maintenance.phase == 0 &&
                dut.bank.queue_count == 0)
                quiet++;
            else
                quiet = 0;
        end
        if (guard >= 200000)
            fail({"engine did not drain in ", where});
    endtask

    task automatic wait_scrub();
        int guard = 0;
        while (scrubbing && guard < 700000) begin
            @(posedge state_clk);
            guard++;
        end
        if (scrubbing)
            fail("scrub did not finish");
        cycle(16);
    endtask

    // Advances the phase as fast as the sweep keeps pace with it
    task automatic advance_pulses(input int count);
        for (int n = 0; n < count; n++) begin
            while (dut.maintenance.sweep_bucket != dut.phi || dut.maintenance.phase != 0)
                @(posedge state_clk);
            #1 phase_pulse = 1'b1;
            @(posedge state_clk);
            #1 phase_pulse = 1'b0;
        end
        while (dut.maintenance.sweep_bucket != dut.phi || dut.maintenance.phase != 0)
            @(posedge state_clk);
    endtask

    task automatic reset_engine();
        #1 state_rst = 1'b1;
        cycle(8);
        for (int n = 0; n < 32768; n++)
            expected_open[n] = 1'b0;
        for (int n = 0; n < 8; n++)
            due_sequence[n] = next_sequence[n];
        outstanding = 0;
        model_clear();
        #1 state_rst = 1'b0;
    endtask

    function automatic [31:0] counter(input int n);
        return counters_held[32*n +: 32];
    endfunction

    task automatic take_snapshot();
        #1 snapshot = 1'b1;
        cycle(1);
        #1 snapshot = 1'b0;
        cycle(1);
    endtask

    // Fills buckets a and b with four entries whose alternates are a and b,
    // so a move search on the pair finds no room at either level.
    task automatic close_pair(input int a, input int b, input int first_id);
        open_key(key_of(a, b, first_id,     TCP), SYN);
        open_key(key_of(a, b, first_id + 1, TCP), SYN);
        open_key(key_of(b, a, first_id + 2, TCP), SYN);
        open_key(key_of(b, a, first_id + 3, TCP), SYN);
    endtask

    // ------------------------------------------------------------------------
    // Latency table
    // ------------------------------------------------------------------------

    string  class_name [$];
    longint class_cycles [$];

    task automatic measure(input string name, input [1:0] kind, input opener,
                           input [3:0] flags, input [`KEY_WIDTH-1:0] key);
        bit [14:0] tag;
        drain({"before ", name});
        send(kind, opener, flags, key, tag);
        drain(name);
        class_name.push_back(name);
        class_cycles.push_back(answered_at[tag] - accepted_at[tag]);
    endtask

    // Every frame of the burst and migration cases must be answered within
    // 65 state cycles of becoming readable (727 ns of the 2 us budget).
    localparam integer BUDGET = 65;

    function automatic longint latency_of(input int tag_value);
        return answered_at[tag_value] - readable_at[tag_value];
    endfunction

    task automatic check_budget(input string name, input int tags [$]);
        string  line = "";
        longint worst_frame = 0;
        foreach (tags[n]) begin
            line = {line, $sformatf(" %0d", latency_of(tags[n]))};
            if (latency_of(tags[n]) > worst_frame)
                worst_frame = latency_of(tags[n]);
        end
        $display("  %s: cycles per frame%s, worst %0d", name, line, worst_frame);
        if (worst_frame > BUDGET)
            fail($sformatf("%s: a frame took %0d cycles, budget %0d", name, worst_frame, BUDGET));
    endtask

    // Frames end together on every port and each lookup hits in S and moves
    // home (four writes each). The rule engines hand the requests over
    // per_wave at a time, gap state cycles apart.
    task automatic aligned_s_hits(input string name, input int base, input int first_id,
                                  input int frames, input int per_wave, input int gap);
        bit [`KEY_WIDTH-1:0] keys [8];
        int                  tags [$];
        bit [14:0]           sent;
        longint              start;
        int                  p;
        for (int n = 0; n < frames; n++) begin
            p = base + 4 * n;
            open_key(key_of(p, p + 1, first_id + 3 * n,     TCP), SYN);
            open_key(key_of(p, p + 1, first_id + 3 * n + 1, TCP), SYN);
            keys[n] = key_of(p, p + 2, first_id + 3 * n + 2, TCP);
            open_key(keys[n], SYN);
            outside_frame(key_of(p, p + 1, first_id + 3 * n + 1, TCP), RST);
        end
        drain({name, " set-up"});
        for (int n = 0; n < frames; n++)
            if (m_where[first_id + 3 * n + 2] != WHERE_S || free_way(base + 4 * n) != 1)
                fail({name, ": set-up did not leave the key in S with way 1 of P free"});
        start = cycle_now + 2;
        for (int n = 0; n < frames; n++) begin
            port       = n[2:0];
            release_at = start + (n / per_wave) * gap;
            send(`KIND_OUTSIDE, 1'b0, ACK, keys[n], sent);
            tags.push_back(sent);
        end
        release_at = 0;
        port       = 3'd0;
        drain(name);
        check_model(name);
        check_budget(name, tags);
    endtask

    // Frames end together on every port, and every lookup hits in S and
    // moves home. Each request is released in the state cycle in which it
    // becomes readable as built. Engine e takes its first header start[e]
    // core cycles after core edge 0 and each further one period cycles
    // later, and a request reaches the merge leave - 3 cycles after its
    // header. The merge is simulated as built: its pick is registered a
    // cycle ahead and searched from the engine after the one it serves, so
    // it serves a waiting engine in every cycle. The request FIFO is written
    // 3 core cycles after the merge serves, and the request is readable in
    // the third state cycle after the first state edge that follows the
    // write. Core edge 0 lies phase ns after a state edge. A phase pulse
    // sent pulse_at state cycles after that edge starts the sweep of an
    // empty bucket, whose search group meets the burst. The figure of a
    // request is the time from the start of its engine's first header to
    // its result.
    localparam real CORE_NS  = 10.0;
    localparam real STATE_NS = PERIOD / 1000.0;

    // Time from the start of an engine to the result of any of its lookups
    // that keeps the last byte in to the first byte out under 2 us. The
    // stages before the engine start and after the result take 516 ns with
    // every crossing at its routed delay bound.
    localparam real SPAN_BUDGET_NS = 1484.0;

    real   span_worst    = 0.0;
    string span_worst_at = "";
    int    cycles_worst  = 0;

    task automatic rule_spaced_burst(input int engines, input int headers, input int period,
                                     input int leave, input int none_slot, input int start [4],
                                     input real phase, input int pulse_at, input int base,
                                     input int first_id);
        bit [`KEY_WIDTH-1:0] targets [8];
        bit [`KEY_WIDTH-1:0] fillers [8];
        int                  ready_at [8];
        int                  written  [8];
        int                  popped   [4];
        int                  order    [$];
        bit [14:0]           tags     [8];
        bit                  valid    [4];
        int                  total = engines * headers;
        int                  served = 0;
        int                  pick = 0;
        bit                  pick_valid = 1'b0;
        int                  pick_now;
        bit                  pick_now_valid;
        int                  candidate;
        int                  index;
        int                  p;
        longint              origin;
        real                 span;

        // Set-up: two fillers in P, the key in S, then way 1 of P freed
        for (int n = 0; n < total; n++) begin
            if (n % headers == none_slot)
                continue;
            p = base + 4 * n;
            fillers[n] = key_of(p, p + 1, first_id + 3 * n, TCP);
            targets[n] = key_of(p, p + 2, first_id + 3 * n + 2, TCP);
            open_key(fillers[n], SYN);
            open_key(key_of(p, p + 1, first_id + 3 * n + 1, TCP), SYN);
            open_key(targets[n], SYN);
            outside_frame(key_of(p, p + 1, first_id + 3 * n + 1, TCP), RST);
        end
        drain("spaced burst set-up");
        for (int n = 0; n < total; n++)
            if (n % headers != none_slot &&
                (m_where[first_id + 3 * n + 2] != WHERE_S || free_way(base + 4 * n) < 0))
                fail("spaced burst: set-up did not leave the key in S with a way of P free");

        // Merge as built
        for (int e = 0; e < engines; e++) begin
            popped[e] = 0;
            for (int h = 0; h < headers; h++)
                ready_at[e * headers + h] = start[e] + h * period + leave - 3;
        end
        for (int c = 0; served < total && c < 1000; c++) begin
            for (int e = 0; e < engines; e++)
                valid[e] = popped[e] < headers && ready_at[e * headers + popped[e]] <= c;
            pick_now       = 0;
            pick_now_valid = 1'b0;
            for (int offset = engines - 1; offset >= 0; offset--) begin
                candidate = (pick + 1 + offset) % engines;
                if (valid[candidate]) begin
                    pick_now_valid = 1'b1;
                    pick_now       = candidate;
                end
            end
            if (pick_valid && valid[pick]) begin
                index          = pick * headers + popped[pick];
                written[index] = c + 3;
                popped[pick]++;
                order.push_back(index);
                served++;
            end
            pick       = pick_now;
            pick_valid = pick_now_valid;
        end

        // Requests in merge order, each released when readable
        origin = cycle_now + 4;
        if (pulse_at >= 0)
            fork
                begin
                    while (cycle_now < origin + pulse_at)
                        @(negedge state_clk);
                    phase_pulse = 1'b1;
                    @(negedge state_clk);
                    phase_pulse = 1'b0;
                end
            join_none
        foreach (order[k]) begin
            index = order[k];
            if (index % headers == none_slot)
                continue;
            port       = (headers == 2) ? 3'(2 * (index / 2) + index % 2)
                                        : 3'(4 * (index / 4) + (3 - none_slot + index % 4) % 4);
            release_at = origin + longint'($floor((phase + CORE_NS * written[index]) / STATE_NS))
                         + 2;
            send(`KIND_OUTSIDE, 1'b0, ACK, targets[index], tags[index]);
        end
        release_at = 0;
        port       = 3'd0;
        drain("spaced burst");
        advance_pulses(0);

        // Span of each lookup from the start of its engine
        for (int n = 0; n < total; n++) begin
            if (n % headers == none_slot)
                continue;
            span = STATE_NS * real'(answered_at[tags[n]] + 1 - origin) - phase
                   - CORE_NS * start[n / headers];
            if (span > span_worst) begin
                span_worst    = span;
                cycles_worst  = int'(latency_of(tags[n]));
                span_worst_at = $sformatf("header %0d of engine %0d, starts %0d %0d %0d %0d, phase %.2f ns, C slot %0d, pulse %0d",
                                          n % headers, n / headers, start[0], start[1],
                                          start[2], start[3], phase, none_slot, pulse_at);
            end
        end

        // Clean-up: the key and the first filler freed
        for (int n = 0; n < total; n++) begin
            if (n % headers == none_slot)
                continue;
            outside_frame(targets[n], RST);
            outside_frame(fillers[n], RST);
        end
        drain("spaced burst clean-up");
    endtask

    task automatic rule_spaced_sweep(input string name, input int engines, input int headers,
                                     input int period, input int leave, input int none_slots,
                                     input int base, input int first_id);
        int  start [4];
        real quiet_worst;
        span_worst    = 0.0;
        span_worst_at = "";
        advance_pulses(0);

        // Engine starts a core cycle apart, no maintenance work
        for (int slot = 0; slot < none_slots; slot++)
            for (int spread = 0; spread < (1 << engines); spread++)
                for (int step = 0; step < 10; step++) begin
                    for (int e = 0; e < 4; e++)
                        start[e] = (e < engines) ? (spread >> e) & 1 : 0;
                    rule_spaced_burst(engines, headers, period, leave,
                                      none_slots > 1 ? slot : -1, start,
                                      (real'(step) + 0.5) * (STATE_NS - CORE_NS), -1, base,
                                      first_id);
                end

        $display("  %s, no maintenance work: worst %.1f ns from the engine start to the result (%0d cycles from readable), %s",
                 name, span_worst, cycles_worst, span_worst_at);
        quiet_worst   = span_worst;
        span_worst    = 0.0;
        span_worst_at = "";

        // Aligned starts, a sweep search group at every fourth cycle
        for (int e = 0; e < 4; e++)
            start[e] = 0;
        for (int slot = 0; slot < none_slots; slot++)
            for (int pulse = 0; pulse <= 96; pulse += 4)
                for (int step = 0; step < 10; step += 5)
                    rule_spaced_burst(engines, headers, period, leave,
                                      none_slots > 1 ? slot : -1, start,
                                      (real'(step) + 0.5) * (STATE_NS - CORE_NS), pulse, base,
                                      first_id);
        check_model(name);
        $display("  %s, sweep search group: worst %.1f ns from the engine start to the result (%0d cycles from readable), %s",
                 name, span_worst, cycles_worst, span_worst_at);
        if (quiet_worst >= SPAN_BUDGET_NS || span_worst >= SPAN_BUDGET_NS)
            fail($sformatf("%s: %.1f ns from the engine start to the result, budget %.1f ns",
                           name, quiet_worst > span_worst ? quiet_worst : span_worst,
                           SPAN_BUDGET_NS));
    endtask

    // A key J lives in its S, which is the alternate of way 0 of the full P
    // of a stashed open. The migration relocates that way into J's S, and J
    // is sent offset cycles after the relocation step enters the engine.
    task automatic relocation_behind(input int base, input int first_id, input int offset,
                                     output bit [14:0] sent);
        bit [`KEY_WIDTH-1:0] key_j = key_of(base + 20, base + 10, first_id + 6, TCP);
        longint              step_at;
        open_key(key_of(base,      base + 10, first_id,     TCP), SYN);
        open_key(key_of(base,      base + 11, first_id + 1, TCP), SYN);
        open_key(key_of(base + 1,  base + 12, first_id + 2, TCP), SYN);
        open_key(key_of(base + 1,  base + 13, first_id + 3, TCP), SYN);
        open_key(key_of(base + 20, base + 21, first_id + 4, TCP), SYN);
        open_key(key_of(base + 20, base + 22, first_id + 5, TCP), SYN);
        open_key(key_j, SYN);
        drain("relocation set-up");
        if (m_where[first_id + 6] != WHERE_S)
            fail("relocation set-up did not place J in its S");
        advance_pulses(1);
        open_key(key_of(base, base + 1, first_id + 7, TCP), SYN);
        step_at = -1;
        for (int guard = 0; guard < 20000 && step_at < 0; guard++) begin
            @(negedge state_clk);
            if (dut.take_step && dut.maint_step_kind == 3'd4)
                step_at = cycle_now;
        end
        if (step_at < 0)
            fail("no relocation step for the S-hit case");
        release_at = step_at + offset;
        send(`KIND_OUTSIDE, 1'b0, ACK, key_j, sent);
        release_at = 0;
        drain("relocation");
        model_relocate(first_id);
        model_place(first_id + 7);
        check_model("relocation");
    endtask

    // Stashed opens arrive one per interval cycles while the phase advances
    // at the line rate of the bucket sweep (one bucket per 687 state cycles).
    // Each finds P and S full but room for a way of P in its alternate. At
    // line rate with LIMIT_RATE 0 about 200,000 opens per second go to the
    // stash, 1.5 per sweep period, so the drain must exceed two.
    localparam integer SWEEP_PERIOD = 687;

    bit     pulse_free   = 1'b0;
    int     stash_peak   = 0;
    int     placements   = 0;
    longint first_placed = 0;
    longint last_placed  = 0;
    bit     watch_stash  = 1'b0;
    int     stash_before = 0;
    int     sweep_lag    = 0;

    always @(posedge state_clk)
        if (watch_stash) begin
            if (int'(17'(dut.phi - dut.maintenance.sweep_bucket)) > sweep_lag)
                sweep_lag = int'(17'(dut.phi - dut.maintenance.sweep_bucket));
            if (stash_entries > stash_peak)
                stash_peak = stash_entries;
            if (stash_entries < stash_before) begin
                if (placements == 0)
                    first_placed = cycle_now;
                last_placed = cycle_now;
                placements += stash_before - stash_entries;
            end
            stash_before = stash_entries;
        end

    task automatic stash_drain(input int base, input int first_id, input int opens,
                               input int interval);
        longint start;
        real    per_period;
        for (int g = 0; g < opens; g++) begin
            open_key(key_of(base + 20 * g,     base + 20 * g + 10, first_id + 5 * g,     TCP), SYN);
            open_key(key_of(base + 20 * g,     base + 20 * g + 11, first_id + 5 * g + 1, TCP), SYN);
            open_key(key_of(base + 20 * g + 1, base + 20 * g + 12, first_id + 5 * g + 2, TCP), SYN);
            open_key(key_of(base + 20 * g + 1, base + 20 * g + 13, first_id + 5 * g + 3, TCP), SYN);
        end
        drain("stash drain set-up");
        advance_pulses(1);
        stash_peak   = 0;
        placements   = 0;
        stash_before = 0;
        sweep_lag    = 0;
        watch_stash  = 1'b1;
        pulse_free   = 1'b1;
        fork
            while (pulse_free) begin
                cycle(SWEEP_PERIOD - 1);
                #1 phase_pulse = 1'b1;
                cycle(1);
                #1 phase_pulse = 1'b0;
            end
        join_none
        start = cycle_now + 2;
        for (int g = 0; g < opens; g++) begin
            release_at = start + g * interval;
            open_key(key_of(base + 20 * g, base + 20 * g + 1, first_id + 5 * g + 4, TCP), SYN);
        end
        release_at = 0;
        for (int guard = 0; guard < 40 * SWEEP_PERIOD && stash_entries != 5'd0; guard++)
            cycle(1);
        pulse_free = 1'b0;
        cycle(2 * SWEEP_PERIOD);
        watch_stash = 1'b0;
        advance_pulses(0);
        drain("stash drain");
        for (int g = 0; g < opens; g++) begin
            model_relocate(first_id + 5 * g);
            model_place(first_id + 5 * g + 4);
        end
        check_model("stash drain");
        per_period = (placements - 1) * real'(SWEEP_PERIOD) /
                     real'(last_placed > first_placed ? last_placed - first_placed : 1);
        $display("  %0d stashed opens, one per %0d cycles: placed from cycle %0d to %0d after the first open",
                 opens, interval, first_placed - start, last_placed - start);
        $display("  drain %.2f entries per sweep period, stash peak %0d, sweep behind the phase by at most %0d",
                 per_period, stash_peak, sweep_lag);
        if (placements != opens)
            fail($sformatf("stash drain placed %0d of %0d entries", placements, opens));
        if (per_period < 2.0)
            fail("stash drained at less than two entries per sweep period");
        if (sweep_lag > 1)
            fail("the sweep fell behind the phase during the stash drain");
    endtask

    // Opens and RSTs of 64 keys as fast as the intake takes them keep the
    // bank saturated with reads. Every idle cycle right after a write is a
    // turnaround; write grouping must keep them to one per four writes.
    bit saturation     = 1'b0;
    bit after_write    = 1'b0;
    int bank_writes    = 0;
    int bank_reads     = 0;
    int bank_turns     = 0;
    int bank_cycles    = 0;

    always @(posedge state_clk)
        if (saturation) begin
            bank_cycles++;
            if (command_valid && command_write)
                bank_writes++;
            if (command_valid && !command_write)
                bank_reads++;
            if (!command_valid && after_write)
                bank_turns++;
            after_write = command_valid && command_write;
        end

    task automatic saturated_writes(input int base, input int first_id);
        saturation = 1'b1;
        for (int r = 0; r < 4; r++) begin
            for (int k = 0; k < 64; k++)
                open_key(key_of(base + 2 * k, base + 2 * k + 1, first_id + k, TCP), SYN);
            for (int k = 0; k < 64; k++)
                outside_frame(key_of(base + 2 * k, base + 2 * k + 1, first_id + k, TCP), RST);
        end
        saturation = 1'b0;
        drain("saturated writes");
        check_model("saturated writes");
        $display("  %0d cycles: %0d reads, %0d writes, %0d turnaround cycles (one per %.1f writes)",
                 bank_cycles, bank_reads, bank_writes, bank_turns,
                 real'(bank_writes) / real'(bank_turns > 0 ? bank_turns : 1));
        if (4 * bank_turns > bank_writes)
            fail("more than one turnaround cycle per four writes under a saturated read load");
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    bit [`KEY_WIDTH-1:0] k_a, k_b, k_c, k_x, k_y;
    bit [14:0]           tag;
    int                  moves_before;
    int                  expired_before;
    int                  full_before;
    int                  requests_before;
    int                  stash_index;
    int                  first_tag;
    int                  other_tag;
    int                  in_stash;
    int                  in_table;
    int                  frame_tags [$];

    initial begin
        if ($test$plusargs("trace"))
            trace = 1;
        if ($value$plusargs("break=%d", break_case))
            $display("deliberate wrong expectation in case %0d", break_case);
        model_clear();

        // ---- reset, a request in the first cycle after it, scrub
        $display("case reset and first request");
        cycle(10);
        #1 state_rst = 1'b0;
        if (!req_ready)
            fail("request refused in the first cycle after reset");
        k_a = key_of(10, 20, 1, UDP);
        open_key(k_a, 4'd0);
        outside_frame(k_a, 4'd0);
        drain("reset");
        wait_scrub();
        check_model("scrub");

        // The rule engine spacing cases run alone as unit.state_engine_latency
        if ($test$plusargs("rule_spacing_only")) begin
            $display("case frames ending together at the rule engine spacing");
            rule_spaced_sweep("variant B, eight lookups", 4, 2, 32, 42, 1, 6200, 860);
            rule_spaced_sweep("variant A, six lookups",   2, 4, 16, 26, 4, 6200, 860);
            finish_run();
        end

        // The full-second sweep cases run alone as unit.state_engine_second.
        // They take the limiter burst of 2 that the limiter case leaves set
        // when all cases run in one simulation.
        if ($test$plusargs("full_second_only")) begin
            limit_burst = 16'd2;
            // ---- a move search without room, the sweep going on, RST and expiry
            $display("case failed move search, RST of a stash entry, stash expiry");
            reset_engine();
            wait_scrub();
            advance_pulses(1);
            close_pair(2000, 2001, 500);
            drain("full set-up");
            take_snapshot();
            moves_before   = counter(3);
            expired_before = counter(4);
            k_x = key_of(2000, 2001, 510, UDP);
            k_y = key_of(2000, 2001, 511, TCP);
            open_key(k_x, 4'd0);
            drain("failed search");
            stash_index = -1;
            for (int x = 0; x < 16; x++)
                if (dut.stash.valid[x] && dut.stash.key[x] == k_x)
                    stash_index = x;
            if (stash_index < 0 || !dut.stash.retry[stash_index])
                fail("stash entry without the retry flag after a failed search");
            open_key(k_y, SYN);
            outside_frame(k_y, RST);
            outside_frame(k_y, ACK);
            drain("stash RST");
            check_model("stash RST");
            advance_pulses(131072 - 1);
            check_model("one second later");
            if (dut.maintenance.sweep_bucket != dut.phi)
                fail("the sweep stopped behind the phase");
            advance_pulses(2000 - int'(dut.phi));
            check_model("just before the expiry");
            advance_pulses(2);
            drain("stash expiry");
            m_valid[510] = 1'b0;
            check_model("stash expiry");
            take_snapshot();
            if (counter(3) != moves_before)
                fail("a failed search moved an entry");
            if (counter(4) != expired_before + 1)
                fail("stash expiry not counted once");

            // ---- a scrub with stash entries
            $display("case scrub with stash entries");
            open_key(k_x, 4'd0);
            open_key(k_y, SYN);
            drain("scrub set-up");
            check_model("scrub set-up");
            #1 scrub_request = 1'b1;
            cycle(1);
            #1 scrub_request = 1'b0;
            outside_frame(k_x, 4'd0);
            wait_scrub();
            drain("scrub");
            model_clear();
            check_model("scrub");
            outside_frame(k_x, 4'd0);
            drain("after the scrub");
            finish_run();
        end

`ifdef NO_TURNAROUND
        // ---- bank contention without the idle cycle after writes
        $display("case traffic without the turnaround cycle");
        for (int n = 0; n < 8; n++) begin
            open_key(key_of(100 + n, 200 + n, 10 + n, UDP), 4'd0);
            outside_frame(key_of(100 + n, 200 + n, 10 + n, UDP), 4'd0);
        end
        drain("contention traffic");
        $display("%0d SRAM model errors, %0d testbench errors", bank.error_count(), failures);

        // The data pins drive until the state edge that captures the read
        // data, so a lookup that meets the contention reads a corrupt word
        // and its verdict errors are expected here.
        if (bank.error_count() == 0) begin
            $display("FAIL: the SRAM model saw no contention without the turnaround cycle");
            $fatal(1, "contention check did not fire");
        end
        $display("PASS");
        $finish(0);
        forever @(posedge state_clk);
`endif

        // ---- latency of each request class on an idle bank
        $display("case latency per request class");
        close_pair(3010, 3011, 100);
        close_pair(3050, 3051, 110);
        drain("latency set-up");
        k_a = key_of(3000, 3001, 120, TCP);
        k_b = key_of(3010, 3012, 121, UDP);
        measure("open into P",          `KIND_INSIDE,  1'b1, SYN,     k_a);
        measure("P hit",                `KIND_OUTSIDE, 1'b0, SYN|ACK, k_a);
        measure("open into S",          `KIND_INSIDE,  1'b1, 4'd0,    k_b);
        measure("S hit",                `KIND_OUTSIDE, 1'b0, 4'd0,    k_b);
        measure("miss",                 `KIND_OUTSIDE, 1'b0, 4'd0,    key_of(3020, 3021, 122, UDP));
        measure("open into the stash",  `KIND_INSIDE,  1'b1, SYN,     key_of(3050, 3051, 123, TCP));
        measure("stash hit",            `KIND_OUTSIDE, 1'b0, SYN|ACK, key_of(3050, 3051, 123, TCP));
        measure("RST free",             `KIND_OUTSIDE, 1'b0, RST,     k_a);
        for (int n = 0; n < 15; n++)
            open_key(key_of(3050, 3051, 130 + n, UDP), 4'd0);
        drain("stash fill");
        if (stash_entries != 5'd16)
            fail($sformatf("stash holds %0d entries, expected 16", stash_entries));
        measure("stash full refusal",   `KIND_INSIDE,  1'b1, 4'd0,    key_of(3050, 3051, 150, UDP));
        measure("kind NONE",            `KIND_NONE,    1'b0, 4'd0,    key_of(3060, 3061, 151, UDP));
        check_model("latency");
        $display("  request class           cycles");
        for (int n = 0; n < class_name.size(); n++)
            $display("  %-22s %6d", class_name[n], class_cycles[n]);
        if (class_cycles[1] > 30)
            fail("P hit slower than 30 cycles");
        if (class_cycles[3] > 45)
            fail("S hit slower than 45 cycles");

        // ---- results in age order per ingress port, not across ports
        $display("case result order per port");
        first_tag = {port, next_sequence[port]};
        outside_frame(k_b, 4'd0);
        outside_frame(key_of(3010, 3011, 100, TCP), 4'd0);
        port = 3'd1;
        other_tag = {port, next_sequence[port]};
        outside_frame(key_of(3050, 3051, 110, TCP), 4'd0);
        port = 3'd0;
        drain("port order");
        if (answered_at[other_tag] >= answered_at[first_tag])
            fail("a result waited for an older slot of another port");

        // ---- kind NONE is counted nowhere
        take_snapshot();
        requests_before = counter(7);
        inside_frame(key_of(3060, 3061, 152, UDP), 4'd0);
        port = 3'd1;
        send(`KIND_NONE, 1'b0, 4'd0, key_of(3060, 3061, 153, UDP), tag);
        port = 3'd0;
        drain("kind NONE");
        take_snapshot();
        if (counter(7) != requests_before + 1)
            fail("kind NONE counted as a state request");

        // ---- a state reset with stash entries
        $display("case state reset with stash entries");
        reset_engine();
        if (stash_entries != 5'd0 || live_entries != 18'd0)
            fail("stash or live count not cleared by the state reset");
        outside_frame(key_of(3050, 3051, 123, TCP), ACK);
        drain("state reset");
        wait_scrub();
        check_model("state reset");

        // ---- back-to-back requests of one key
        $display("case back-to-back requests of one key");
        k_a = key_of(400, 401, 200, TCP);
        open_key(k_a, SYN);
        outside_frame(k_a, SYN | ACK);
        inside_frame(k_a, ACK);
        inside_frame(k_a, FIN | ACK);
        outside_frame(k_a, ACK);
        outside_frame(k_a, FIN | ACK);
        inside_frame(k_a, ACK);
        outside_frame(k_a, RST);
        outside_frame(k_a, ACK);
        open_key(k_a, SYN);
        drain("back-to-back");
        check_model("back-to-back");

        // ---- limiter: burst of two, one token per millisecond
        $display("case limiter");
        limit_rate  = 16'd1;
        limit_burst = 16'd2;
        cycle(8);
        limiter_on = 1'b1;
        m_tokens   = 2;
        for (int n = 0; n < 3; n++)
            open_key(key_of(600 + n, 700 + n, 220 + n, UDP), 4'd0);
        drain("limiter");
        #1 ms_pulse = 1'b1;
        cycle(1);
        #1 ms_pulse = 1'b0;
        cycle(4);
        m_tokens = 1;
        open_key(key_of(602, 702, 222, UDP), 4'd0);
        open_key(key_of(603, 703, 223, UDP), 4'd0);
        drain("limiter refill");
        take_snapshot();
        if (counter(2) != 32'd2)
            fail($sformatf("limiter refusals counted %0d, expected 2", counter(2)));
        limit_rate = 16'd0;
        limiter_on = 1'b0;
        cycle(4);
        check_model("limiter");

        // ---- frames of a stashed open arriving during its migration
        $display("case frames of a stash entry during its migration");
        advance_pulses(1);
        k_x = key_of(1000, 1001, 300, TCP);
        open_key(key_of(1000, 1010, 301, TCP), SYN);
        open_key(key_of(1000, 1011, 302, TCP), SYN);
        open_key(key_of(1001, 1012, 303, TCP), SYN);
        open_key(key_of(1001, 1013, 304, TCP), SYN);
        drain("migration set-up");
        take_snapshot();
        moves_before = counter(3);
        first_tag = {port, next_sequence[port]};
        open_key(k_x, SYN);
        // Frames of one connection from both sides at 64-byte line rate,
        // one per 60 state cycles from each side
        cycle(30);
        outside_frame(k_x, SYN | ACK);
        in_stash = 0;
        in_table = 0;
        for (int n = 0; n < 10; n++) begin
            cycle(30);
            inside_frame(k_x, ACK);
            cycle(30);
            outside_frame(k_x, ACK);
            if (stash_entries != 5'd0)
                in_stash++;
            else
                in_table++;
        end
        $display("  %0d frame pairs sent with the entry in the stash, %0d after its placement",
                 in_stash, in_table);
        if (in_stash == 0 || in_table == 0)
            fail("the frames did not overlap the migration");
        drain("migration");
        frame_tags.delete();
        for (int n = first_tag; n < {port, next_sequence[port]}; n++)
            frame_tags.push_back(n);
        model_relocate(301);
        model_place(300);
        check_model("migration");
        take_snapshot();
        if (counter(3) != moves_before + 1)
            fail("relocation step not counted once");
        check_budget("frames during the migration", frame_tags);

        // ---- a frame hitting in S behind a relocation step on its bucket
        $display("case S hit behind a relocation step");
        frame_tags.delete();
        for (int offset = 0; offset <= 30; offset += 2) begin
            relocation_behind(7000 + 40 * offset, 600 + 4 * offset, offset, tag);
            frame_tags.push_back(tag);
        end
        check_budget("S hit at offsets 0 to 30 after the relocation intake", frame_tags);

        // ---- frames ending together on every port, S hits with moves home
        // A segment engine takes 32 core cycles per header (28.8 state
        // cycles) and a link engine 16 (14.4); the gaps are rounded down.
        // Frames from C never reach the state engine, so variant A has six.
        $display("case frames ending together on every port, S hits with moves home");
        aligned_s_hits("eight lookups, four per 28 cycles", 6000, 800, 8, 4, 28);
        aligned_s_hits("six lookups, two per 14 cycles",    6100, 830, 6, 2, 14);

        // The same at the rule engine spacing as built, over every phase of
        // the core and state clocks and engine starts one core cycle apart,
        // runs under +rule_spacing_only. Variant B has four engines of two
        // lookup ports, and variant A two of four ports, one of them C
        // without a lookup.
        // ---- stashed opens faster than one per sweep period
        $display("case stashed opens faster than the sweep");
        stash_drain(9000, 900, 12, 100);

        // ---- writes under a saturated read load
        $display("case writes under a saturated read load");
        saturated_writes(11000, 960);

        // ---- age across a bucket second boundary after relocation and placement
        $display("case age across a bucket second boundary");
        reset_engine();
        wait_scrub();
        advance_pulses(1000);
        open_key(key_of(100, 110, 400, TCP), SYN);
        open_key(key_of(100, 110, 401, TCP), SYN);
        open_key(key_of(110, 100, 402, TCP), SYN);
        open_key(key_of(110, 100, 403, TCP), SYN);
        open_key(key_of(50000, 200, 404, TCP), SYN);
        open_key(key_of(50000, 201, 405, TCP), SYN);
        drain("boundary set-up");
        k_x = key_of(100, 50000, 406, TCP);
        open_key(k_x, SYN);
        drain("boundary migration");
        model_relocate(404);
        model_place(406);
        check_model("boundary migration");
        if (m_where[406] != WHERE_S || now_of(100) == now_of(50000))
            fail("the boundary case did not place across a second boundary");

        finish_run();
    end

    // ------------------------------------------------------------------------
    // Search wait
    // ------------------------------------------------------------------------

    // A search of the maintenance unit must be granted within
    // SEARCH_WAIT_BOUND cycles of asking for the bank, whatever the load:
    // SEARCH_WAIT of state_bank (96), one write burst of 64 writes, its
    // turnaround cycle and the registered overdue flag. A lower bound given
    // with -GSEARCH_WAIT_BOUND shows the check failing.
    parameter integer SEARCH_WAIT_BOUND = 162;

    int search_waited = 0;
    int search_wait_worst = 0;

    always @(posedge state_clk)
        if (state_rst || !dut.maint_search_want || dut.search_start) begin
            search_waited = 0;
        end else begin
            search_waited++;
            if (search_waited > search_wait_worst)
                search_wait_worst = search_waited;
            if (search_waited == SEARCH_WAIT_BOUND + 1)
                fail($sformatf("a search waited more than %0d cycles for the bank",
                               SEARCH_WAIT_BOUND));
        end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    task automatic finish_run();
        $display("%0d results checked, %0d SRAM model errors", results, bank.error_count());
        $display("longest wait of a search for the bank: %0d cycles", search_wait_worst);
        if (bank.error_count() != 0)
            fail("the SRAM model reported errors");
        if (failures == 0) begin
            $display("PASS");
            $finish(0);
        end else begin
            $display("FAIL (%0d errors)", failures);
            $fatal(1, "state engine unit test failed");
        end
        // Hold the caller: its block would otherwise go on with the next
        // case until its first wait and print after the verdict line.
        forever @(posedge state_clk);
    endtask

    initial begin
        #(PERIOD * 64'd40000000);
        $display("FAIL (time-out)");
        $fatal(1, "time-out");
    end

endmodule
