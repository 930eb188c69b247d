// ============================================================================
// tb_state_engine.sv
// Self-checking testbench of the state engine and SRAM port
// ============================================================================

`timescale 1ps/1ps
`include "hcfw_defs.vh"
`include "hcfw_result.vh"

module tb_state_engine;

    // The bank clock lags by the phase of the state PLL, 90 degrees.
    localparam integer PERIOD = 11111;
    localparam integer LAG    = 2778;

    // ------------------------------------------------------------------------
    // Clocks and configuration
    // ------------------------------------------------------------------------

    reg          state_clk = 1'b0;
    reg          sram_clk_shifted = 1'b0;
    reg          state_rst = 1'b1;

    always #(PERIOD / 2) state_clk = ~state_clk;
    always @(posedge state_clk) begin
        #(LAG);
        sram_clk_shifted = 1'b1;
    end

    always @(negedge state_clk) begin
        #(LAG);
        sram_clk_shifted = 1'b0;
    end

    reg          req_valid = 1'b0;
    wire         req_ready;
    reg  [`REQ_WIDTH-1:0] req_data = {`REQ_WIDTH{1'b0}};
    wire         res_valid;
    reg          res_ready = 1'b1;
    wire [`RES_WIDTH-1:0] res_data;

    reg          phase_pulse = 1'b0;
    reg          ms_pulse = 1'b0;
    reg  [14:0]  idle_tcp = 15'd6;
    reg  [14:0]  idle_embryonic = 15'd4;
    reg  [14:0]  idle_other = 15'd1;
    reg  [14:0]  linger = 15'd1;
    reg  [15:0]  limit_rate = 16'd0;
    reg  [15:0]  limit_burst = 16'd64;
    reg  [127:0] hash_secret = 128'h0123456789abcdef_fedcba9876543210;
    reg          scrub_request = 1'b0;
    wire         scrubbing;
    wire [17:0]  live_entries;
    reg          snapshot = 1'b0;
    wire [8*32-1:0] counters_held;

    wire         command_valid;
    wire         command_write;
    wire [18:0]  command_address;
    wire [71:0]  command_data;
    wire         read_valid;
    wire [71:0]  read_data;

    wire [18:0]  sram_a;
    wire [71:0]  sram_dq;
    wire         sram_we_n;
    wire         sram_adv_ld_n;
    wire         sram_ce_n;
    wire         sram_oe_n;
    wire [1:0]   sram_clk;
    wire         bank_driving;

    // ------------------------------------------------------------------------
    // Units under test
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

    zbt_bank_model bank (
        .clk      (sram_clk[0]),
        .address  (sram_a),
        .dq       (sram_dq),
        .we_n     (sram_we_n),
        .adv_ld_n (sram_adv_ld_n),
        .ce_n     (sram_ce_n),
        .oe_n     (sram_oe_n),
        .driving  (bank_driving)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    integer failures = 0;
    integer contention = 0;
    integer break_case = 0;
    integer trace = 0;

    task fail(input [8*80-1:0] message);
        begin
            failures = failures + 1;
            $display("ERROR %0t: %0s", $time, message);
        end
    endtask

    always @(bank_driving or ctrl.drive)
        if (bank_driving && (|ctrl.drive))
            contention <= contention + 1;

    // ------------------------------------------------------------------------
    // Expected results, in request order per ingress port
    // ------------------------------------------------------------------------

    reg [14:0] expected_tag    [0:255];
    reg [1:0]  expected_egress [0:255];
    reg [3:0]  expected_reason [0:255];
    reg        expected_either [0:255];
    reg        expected_done   [0:255];
    integer    expected_head = 0;
    integer    expected_tail = 0;
    integer    results = 0;
    reg [14:0] next_tag = 15'd0;
    reg [2:0]  next_port = 3'd0;
    integer    arrival [0:32767];
    time       arrival_time [0:32767];
    time       move_done_time = 0;
    integer    e;
    integer    match;

    always @(posedge state_clk)
        if (!state_rst && res_valid && res_ready) begin
            results = results + 1;
            arrival[res_data[`VER_TAG]]      = results;
            arrival_time[res_data[`VER_TAG]] = $time;
            if (trace) $display("result %0t tag %0d egress %0d reason %0d", $time, res_data[`VER_TAG], res_data[`VER_EGRESS], res_data[`VER_REASON]);
            match = -1;
            for (e = expected_head; e < expected_tail; e = e + 1)
                if (match < 0 && !expected_done[e % 256] &&
                    expected_tag[e % 256][`TAG_PORT] == res_data[`VER_PORT])
                    match = e;
            if (match < 0) begin
                fail("result without request");
            end else begin
                if (res_data[`VER_TAG] != expected_tag[match % 256])
                    fail("result out of order within its port");
                else if (expected_either[match % 256] ?
                         !(res_data[`VER_REASON] == `REASON_STATE_RESET ||
                           (res_data[`VER_EGRESS] == expected_egress[match % 256] &&
                            res_data[`VER_REASON] == expected_reason[match % 256])) :
                         (res_data[`VER_EGRESS] != expected_egress[match % 256] ||
                          res_data[`VER_REASON] != expected_reason[match % 256])) begin
                    $display("       tag %0d egress %0d reason %0d, expected egress %0d reason %0d",
                             res_data[`VER_TAG], res_data[`VER_EGRESS], res_data[`VER_REASON],
                             expected_egress[match % 256], expected_reason[match % 256]);
                    fail("wrong verdict");
                end
                expected_done[match % 256] = 1'b1;
                while (expected_head < expected_tail && expected_done[expected_head % 256])
                    expected_head = expected_head + 1;
            end
        end

    // ------------------------------------------------------------------------
    // Bank arbitration monitors
    // ------------------------------------------------------------------------

    always @(posedge state_clk)
        if (dut.maint_move_done)
            move_done_time = $time;

    integer maint_waiting = 0;
    reg     wrote_last    = 1'b0;

    always @(posedge state_clk)
        if (state_rst) begin
            maint_waiting = 0;
            wrote_last    = 1'b0;
        end else begin
            if (dut.maint_offer && !dut.grant_maint)
                maint_waiting = maint_waiting + 1;
            else
                maint_waiting = 0;
            if (maint_waiting > 15)
                fail("maintenance unit waited more than 15 cycles for the bank");
            if (dut.grant_maint && dut.eligible != 4'd0 && !dut.maint_turn)
                fail("maintenance unit took a cycle a slot wanted");
            if (command_valid && !command_write && wrote_last)
                fail("read issued in the cycle after a write");
            wrote_last = command_valid && command_write;
        end

    // ------------------------------------------------------------------------
    // Stimulus helpers
    // ------------------------------------------------------------------------

    localparam [3:0] SYN = 4'b1000;
    localparam [3:0] ACK = 4'b0100;
    localparam [3:0] FIN = 4'b0010;
    localparam [3:0] RST = 4'b0001;
    localparam [7:0] TCP = 8'd6;
    localparam [7:0] UDP = 8'd17;

    // With the hash override the primary bucket is key[16:0] and the
    // secondary bucket key[48:32]; key[95:64] tells keys of one pair apart.
    function [`KEY_WIDTH-1:0] key_of(input [16:0] primary, input [16:0] secondary,
                                     input [31:0] distinct, input [7:0] protocol);
        key_of = {14'd0, protocol, distinct, 15'd0, secondary, 15'd0, primary};
    endfunction

    task cycle(input integer count);
        repeat (count) @(posedge state_clk);
    endtask

    task request(input [1:0] kind, input opener, input [3:0] flags,
                 input [`KEY_WIDTH-1:0] key, input [1:0] egress, input [3:0] reason,
                 input either);
        begin
            @(negedge state_clk);
            req_data                = {`REQ_WIDTH{1'b0}};
            req_data[`REQ_TAG]       = {next_port, next_tag[11:0]};
            req_data[`REQ_KIND]      = kind;
            req_data[`REQ_EGRESS]    = `EGRESS_DEFAULT;
            req_data[`REQ_TCP_FLAGS] = flags;
            req_data[`REQ_OPENER]    = opener;
            req_data[`REQ_KEY]       = key;
            expected_tag[expected_tail[7:0]]    = {next_port, next_tag[11:0]};
            expected_done[expected_tail[7:0]]   = 1'b0;
            expected_egress[expected_tail[7:0]] = egress;
            expected_reason[expected_tail[7:0]] = reason;
            expected_either[expected_tail[7:0]] = either;
            expected_tail = expected_tail + 1;
            if (trace) $display("request %0t tag %0d kind %0d", $time, next_tag, kind);
            next_tag      = next_tag + 15'd1;
            req_valid     = 1'b1;
            while (!req_ready) @(negedge state_clk);
            @(posedge state_clk);
            #1;
            req_valid = 1'b0;
        end
    endtask

    task open_key(input [`KEY_WIDTH-1:0] key, input [3:0] flags);
        request(`KIND_INSIDE, 1'b1, flags, key, `EGRESS_DEFAULT, `REASON_NONE, 1'b0);
    endtask

    task inside_frame(input [`KEY_WIDTH-1:0] key, input [3:0] flags);
        request(`KIND_INSIDE, 1'b0, flags, key, `EGRESS_DEFAULT, `REASON_NONE, 1'b0);
    endtask

    task outside_pass(input [`KEY_WIDTH-1:0] key, input [3:0] flags);
        request(`KIND_OUTSIDE, 1'b0, flags, key, `EGRESS_DEFAULT, `REASON_NONE, 1'b0);
    endtask

    task outside_drop(input [`KEY_WIDTH-1:0] key, input [3:0] reason);
        request(`KIND_OUTSIDE, 1'b0, 4'd0, key, `EGRESS_DROP, reason, 1'b0);
    endtask

    task open_refused(input [`KEY_WIDTH-1:0] key, input [3:0] reason);
        request(`KIND_INSIDE, 1'b1, 4'd0, key, `EGRESS_DROP, reason, 1'b0);
    endtask

    task drain;
        integer guard;
        begin
            guard = 0;
            while ((expected_head != expected_tail ||
                    dut.phase[0] != 4'd0 || dut.phase[1] != 4'd0 ||
                    dut.phase[2] != 4'd0 || dut.phase[3] != 4'd0 ||
                    (dut.maintenance.job != 2'd0 && !scrubbing)) && guard < 20000) begin
                @(posedge state_clk);
                guard = guard + 1;
            end
            if (guard >= 20000)
                fail("engine did not drain");
            cycle(4);
        end
    endtask

    // State word of a way, as stored in the bank
    function [71:0] state_word(input [16:0] b, input w);
        state_word = bank.memory[{b, w, 1'b0}];
    endfunction

    function [70:0] key_word(input [16:0] b, input w);
        key_word = bank.memory[{b, w, 1'b1}][70:0];
    endfunction

    task expect_entry(input [16:0] b, input w, input [`KEY_WIDTH-1:0] key,
                      input secondary, input [2:0] tcp_state);
        reg [71:0] s;
        begin
            s = state_word(b, w);
            if (!s[`ENTRY_VALID] || s[`ENTRY_FINGERPRINT] != key[46:0] ||
                key_word(b, w) != key[117:47] || s[`ENTRY_SECONDARY] != secondary ||
                s[`ENTRY_TCP_STATE] != tcp_state || ^s != 1'b0) begin
                $display("       bucket %0d way %0d word %h", b, w, s);
                fail("entry not as expected");
            end
        end
    endtask

    task expect_free(input [16:0] b, input w);
        reg [71:0] s;
        begin
            s = state_word(b, w);
            if (s[`ENTRY_VALID] !== 1'b0) begin
                $display("       bucket %0d way %0d word %h", b, w, s);
                fail("way not free");
            end
        end
    endtask

    task expect_overflow(input [16:0] b, input [2:0] expected);
        reg [71:0] s;
        begin
            s = state_word(b, 1'b0);
            if (s[`ENTRY_OVERFLOW] !== expected) begin
                $display("       bucket %0d overflow %0d, expected %0d", b,
                         s[`ENTRY_OVERFLOW], expected);
                fail("overflow count wrong");
            end
        end
    endtask

    task expect_live(input [17:0] expected);
        begin
            if (live_entries != expected) begin
                $display("       live %0d, expected %0d", live_entries, expected);
                fail("live entries wrong");
            end
        end
    endtask

    // Advances the phase counter as fast as the sweep keeps pace with it,
    // which is how the engine runs at 686 cycles per bucket.
    task advance_pulses(input integer count);
        integer pulses;
        begin
            for (pulses = 0; pulses < count; pulses = pulses + 1) begin
                while (dut.maintenance.sweep_pointer != dut.phi ||
                       dut.maintenance.job != 2'd0)
                    @(posedge state_clk);
                #1 phase_pulse = 1'b1;
                @(posedge state_clk);
                #1 phase_pulse = 1'b0;
            end
        end
    endtask

    task wait_scrub;
        integer guard;
        begin
            guard = 0;
            while (scrubbing && guard < 600000) begin
                @(posedge state_clk);
                guard = guard + 1;
            end
            if (scrubbing)
                fail("scrub did not finish");
            cycle(16);
        end
    endtask

    task reset_engine;
        begin
            #1;
            state_rst = 1'b1;
            cycle(8);
            expected_head = 0;
            expected_tail = 0;
            #1;
            state_rst = 1'b0;
        end
    endtask

    function [31:0] counter(input integer n);
        counter = counters_held[32*n +: 32];
    endfunction

    task take_snapshot;
        begin
            #1 snapshot = 1'b1;
            cycle(1);
            #1 snapshot = 1'b0;
            cycle(1);
        end
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    reg [`KEY_WIDTH-1:0] k1, k2, k3, k4, k5, x, y1, y2;
    reg [`KEY_WIDTH-1:0] a1, a2, b1, b2, c1, c2, d1, d2;
    reg [`KEY_WIDTH-1:0] e1, e2, f1, f2, g1, g2, h1, h2;
    integer n;
    integer writes_before;

    initial begin
        if ($test$plusargs("trace"))
            trace = 1;
        if ($value$plusargs("break=%d", break_case))
            $display("deliberate wrong expectation in case %0d", break_case);

        // ---- reset, and a request in the first cycle after it
        cycle(10);
        k1 = key_of(17'd10, 17'd20, 32'd1, UDP);
        #1 state_rst = 1'b0;
        writes_before = bank.writes;
        if (!req_ready)
            fail("request refused in the first cycle after reset");
        open_key(k1, 4'd0);
        outside_drop(k1, `REASON_STATE_RESET);
        drain;
        wait_scrub;
        if (bank.writes - writes_before < 524288) begin
            $display("       %0d writes", bank.writes - writes_before);
            fail("scrub wrote fewer than 512K words");
        end
        expect_live(18'd0);

        // ---- open, hit, refresh
        $display("case open, hit, refresh");
        k2 = key_of(17'd10, 17'd20, 32'd2, UDP);
        open_key(k1, 4'd0);
        drain;
        expect_entry(17'd10, 1'b0, k1, 1'b0, `TCP_OPEN);
        expect_live(18'd1);
        outside_pass(k1, 4'd0);
        if (break_case == 1)
            outside_pass(k2, 4'd0);
        else
            outside_drop(k2, `REASON_NO_STATE);
        inside_frame(k2, ACK);
        open_key(k1, 4'd0);
        drain;
        expect_live(18'd1);

        // ---- TCP transitions
        $display("case TCP transitions");
        k3 = key_of(17'd30, 17'd40, 32'd3, TCP);
        open_key(k3, SYN);
        drain;
        expect_entry(17'd30, 1'b0, k3, 1'b0, `TCP_SYN_SENT);
        outside_pass(k3, SYN | ACK);
        drain;
        expect_entry(17'd30, 1'b0, k3, 1'b0, `TCP_ESTABLISHED);
        inside_frame(k3, FIN | ACK);
        drain;
        expect_entry(17'd30, 1'b0, k3, 1'b0, `TCP_FIN_IN);
        outside_pass(k3, FIN | ACK);
        drain;
        expect_entry(17'd30, 1'b0, k3, 1'b0, `TCP_CLOSING);
        outside_pass(k3, ACK);
        drain;

        // ---- RST frees at once
        $display("case RST close");
        k4 = key_of(17'd50, 17'd60, 32'd4, TCP);
        open_key(k4, SYN);
        outside_pass(k4, SYN | ACK);
        drain;
        expect_live(18'd3);
        outside_pass(k4, RST);
        drain;
        expect_free(17'd50, 1'b0);
        expect_live(18'd2);
        outside_drop(k4, `REASON_NO_STATE);
        drain;

        // ---- back-to-back frames of one connection
        $display("case back-to-back requests of one key");
        k5 = key_of(17'd70, 17'd80, 32'd5, TCP);
        open_key(k5, SYN);
        outside_pass(k5, SYN | ACK);
        inside_frame(k5, ACK);
        inside_frame(k5, FIN | ACK);
        outside_pass(k5, ACK);
        drain;
        expect_entry(17'd70, 1'b0, k5, 1'b0, `TCP_FIN_IN);

        // ---- move of level one, with the next frame waiting behind it
        $display("case move of level one and move home");
        a1 = key_of(17'd100, 17'd101, 32'd11, TCP);
        a2 = key_of(17'd100, 17'd102, 32'd12, TCP);
        b1 = key_of(17'd200, 17'd201, 32'd13, TCP);
        b2 = key_of(17'd200, 17'd202, 32'd14, TCP);
        x  = key_of(17'd100, 17'd200, 32'd15, TCP);
        open_key(a1, SYN);
        open_key(a2, SYN);
        open_key(b1, SYN);
        open_key(b2, SYN);
        drain;
        open_key(x, SYN);
        outside_pass(x, SYN | ACK);
        drain;
        expect_entry(17'd101, 1'b0, a1, 1'b1, `TCP_SYN_SENT);
        expect_overflow(17'd100, 3'd1);
        expect_entry(17'd100, 1'b0, x, 1'b0, `TCP_ESTABLISHED);
        outside_pass(a1, SYN | ACK);
        outside_pass(x, RST);
        drain;
        expect_free(17'd100, 1'b0);
        outside_pass(a1, ACK);
        drain;
        expect_entry(17'd100, 1'b0, a1, 1'b0, `TCP_ESTABLISHED);
        expect_overflow(17'd100, 3'd0);
        expect_free(17'd101, 1'b0);

        // ---- move of level two
        $display("case move of level two");
        c1 = key_of(17'd300, 17'd301, 32'd21, UDP);
        c2 = key_of(17'd300, 17'd302, 32'd22, UDP);
        d1 = key_of(17'd400, 17'd401, 32'd23, UDP);
        d2 = key_of(17'd400, 17'd402, 32'd24, UDP);
        e1 = key_of(17'd301, 17'd311, 32'd25, UDP);
        e2 = key_of(17'd301, 17'd312, 32'd26, UDP);
        f1 = key_of(17'd302, 17'd321, 32'd27, UDP);
        f2 = key_of(17'd302, 17'd322, 32'd28, UDP);
        g1 = key_of(17'd401, 17'd331, 32'd29, UDP);
        g2 = key_of(17'd401, 17'd332, 32'd30, UDP);
        h1 = key_of(17'd402, 17'd341, 32'd31, UDP);
        h2 = key_of(17'd402, 17'd342, 32'd32, UDP);
        open_key(c1, 4'd0); open_key(c2, 4'd0); open_key(d1, 4'd0); open_key(d2, 4'd0);
        open_key(e1, 4'd0); open_key(e2, 4'd0); open_key(f1, 4'd0); open_key(f2, 4'd0);
        open_key(g1, 4'd0); open_key(g2, 4'd0); open_key(h1, 4'd0); open_key(h2, 4'd0);
        drain;
        x = key_of(17'd300, 17'd400, 32'd33, UDP);
        open_key(x, 4'd0);
        outside_pass(x, 4'd0);
        drain;
        expect_entry(17'd311, 1'b0, e1, 1'b1, `TCP_OPEN);
        expect_overflow(17'd301, 3'd1);
        expect_entry(17'd301, 1'b0, c1, 1'b1, `TCP_OPEN);
        expect_overflow(17'd300, 3'd1);
        expect_entry(17'd300, 1'b0, x, 1'b0, `TCP_OPEN);
        outside_pass(e1, 4'd0);
        outside_pass(c1, 4'd0);
        drain;

        // ---- table full
        $display("case table full");
        for (n = 0; n < 4; n = n + 1)
            open_key(key_of(17'd800, 17'd900, 32'd40 + n, UDP), 4'd0);
        drain;
        expect_overflow(17'd800, 3'd2);
        take_snapshot;
        n = counter(1);
        open_key(key_of(17'd800, 17'd900, 32'd44, UDP), 4'd0);
        drain;
        expect_overflow(17'd800, 3'd2);
        take_snapshot;
        if (counter(1) != n + 1)
            fail("table-full refusal not counted");

        // ---- verdict before the move, one move job at a time, port order
        $display("case verdict before the move, second move refused, port order");
        for (n = 0; n < 2; n = n + 1) begin
            open_key(key_of(17'd1100, 17'd1101 + n, 32'd100 + n, UDP), 4'd0);
            open_key(key_of(17'd1200, 17'd1201 + n, 32'd102 + n, UDP), 4'd0);
            open_key(key_of(17'd1300, 17'd1301 + n, 32'd104 + n, UDP), 4'd0);
            open_key(key_of(17'd1400, 17'd1401 + n, 32'd106 + n, UDP), 4'd0);
        end
        drain;
        take_snapshot;
        n = counter(1);
        x  = key_of(17'd1100, 17'd1200, 32'd110, UDP);
        y1 = key_of(17'd1300, 17'd1400, 32'd111, UDP);
        open_key(x, 4'd0);
        open_key(y1, 4'd0);
        next_port = 3'd1;
        outside_pass(x, 4'd0);
        next_port = 3'd2;
        outside_drop(key_of(17'd1500, 17'd1501, 32'd112, UDP), `REASON_NO_STATE);
        next_port = 3'd0;
        drain;
        if (arrival[expected_tag[(expected_tail - 1) % 256]] >
            arrival[expected_tag[(expected_tail - 2) % 256]])
            fail("verdict of another port waited for an older slot");
        if (arrival_time[expected_tag[(expected_tail - 4) % 256]] > move_done_time)
            fail("opener verdict waited for its move job");
        expect_entry(17'd1100, 1'b0, x, 1'b0, `TCP_OPEN);
        expect_overflow(17'd1100, 3'd1);
        expect_overflow(17'd1300, 3'd0);
        expect_overflow(17'd1400, 3'd0);
        take_snapshot;
        if (counter(1) != n + 1)
            fail("refusal during a move job not counted once");

        // ---- crossing primary and secondary buckets
        $display("case crossing buckets");
        y1 = key_of(17'd500, 17'd501, 32'd51, UDP);
        y2 = key_of(17'd501, 17'd500, 32'd52, UDP);
        open_key(y1, 4'd0);
        open_key(y2, 4'd0);
        outside_pass(y1, 4'd0);
        outside_pass(y2, 4'd0);
        open_key(y1, 4'd0);
        outside_pass(y2, 4'd0);
        drain;
        expect_entry(17'd500, 1'b0, y1, 1'b0, `TCP_OPEN);
        expect_entry(17'd501, 1'b0, y2, 1'b0, `TCP_OPEN);

        // ---- model counterexample: saturated overflow, room in S
        $display("case saturated overflow count with room in the secondary");
        b1 = key_of(17'd700, 17'd701, 32'd61, TCP);
        b2 = key_of(17'd700, 17'd702, 32'd62, TCP);
        y1 = key_of(17'd700, 17'd600, 32'd63, TCP);
        y2 = key_of(17'd600, 17'd603, 32'd64, TCP);
        open_key(b1, SYN);
        open_key(b2, SYN);
        drain;
        open_key(y1, SYN);
        open_key(y2, SYN);
        drain;
        expect_entry(17'd600, 1'b0, y1, 1'b1, `TCP_SYN_SENT);
        for (n = 0; n < 7; n = n + 1)
            open_key(key_of(17'd600, 17'd611 + n, 32'd70 + n, TCP), SYN);
        drain;
        expect_overflow(17'd600, 3'd7);
        outside_pass(b1, RST);
        drain;
        x = key_of(17'd600, 17'd700, 32'd80, TCP);
        open_key(x, SYN);
        outside_pass(y1, ACK);
        drain;
        expect_entry(17'd600, 1'b0, x, 1'b0, `TCP_SYN_SENT);
        expect_entry(17'd700, 1'b0, y1, 1'b0, `TCP_ESTABLISHED);
        expect_overflow(17'd700, 3'd0);
        expect_overflow(17'd600, 3'd7);

        // ---- limiter
        $display("case limiter");
        limit_rate  = 16'd1;
        limit_burst = 16'd2;
        cycle(2);
        open_key(key_of(17'd900 + 17'd100, 17'd1001, 32'd90, UDP), 4'd0);
        open_key(key_of(17'd900 + 17'd101, 17'd1001, 32'd91, UDP), 4'd0);
        open_refused(key_of(17'd900 + 17'd102, 17'd1001, 32'd92, UDP), `REASON_LIMITER);
        drain;
        #1 ms_pulse = 1'b1;
        cycle(1);
        #1 ms_pulse = 1'b0;
        open_key(key_of(17'd900 + 17'd102, 17'd1001, 32'd92, UDP), 4'd0);
        drain;
        limit_rate = 16'd0;

        // ---- expiry by the sweep and FIN linger
        $display("case expiry by the sweep and FIN linger");
        take_snapshot;
        n = counter(4);
        advance_pulses(2 * 131072 + 4096);
        drain;
        expect_free(17'd10, 1'b0);
        expect_free(17'd30, 1'b0);
        expect_free(17'd311, 1'b0);
        expect_overflow(17'd301, 3'd0);
        outside_drop(k1, `REASON_NO_STATE);
        drain;
        take_snapshot;
        if (counter(4) <= n)
            fail("sweep expired nothing");
        if (counter(0) == 32'd0 || counter(3) == 32'd0 || counter(1) == 32'd0 ||
            counter(2) == 32'd0 || counter(5) == 32'd0 || counter(7) == 32'd0)
            fail("a global counter did not count");

        // ---- scrub in mid-traffic
        $display("case scrub in mid-traffic");
        open_key(k1, 4'd0);
        drain;
        request(`KIND_OUTSIDE, 1'b0, 4'd0, k1, `EGRESS_DEFAULT, `REASON_NONE, 1'b1);
        #1 scrub_request = 1'b1;
        request(`KIND_OUTSIDE, 1'b0, 4'd0, k1, `EGRESS_DEFAULT, `REASON_NONE, 1'b1);
        #1 scrub_request = 1'b0;
        for (n = 0; n < 6; n = n + 1)
            outside_drop(k1, `REASON_STATE_RESET);
        drain;
        wait_scrub;
        expect_live(18'd0);
        outside_drop(k1, `REASON_NO_STATE);
        open_key(k1, 4'd0);
        outside_pass(k1, 4'd0);
        drain;

        // ---- state reset in mid-traffic, then a request in its first cycle
        $display("case state reset in mid-traffic");
        for (n = 0; n < 3; n = n + 1)
            outside_pass(k1, 4'd0);
        reset_engine;
        if (!req_ready)
            fail("request refused in the first cycle after reset");
        request(`KIND_INSIDE, 1'b1, 4'd0, k1, `EGRESS_DEFAULT, `REASON_NONE, 1'b0);
        outside_drop(k1, `REASON_STATE_RESET);
        drain;
        wait_scrub;
        open_key(k1, 4'd0);
        outside_pass(k1, 4'd0);
        drain;

        // ---- verdict
        if (bank.hazards != 0)
            fail("read of a word whose write data was in flight");
        if (contention != 0)
            fail("data bus driven by both sides");
        $display("%0d results checked, %0d bank writes", results, bank.writes);
        if (failures == 0) begin
            $display("PASS");
            $finish(0);
        end else begin
            $display("FAIL (%0d errors)", failures);
            $fatal(1, "state engine unit test failed");
        end
    end

    initial begin
        #(PERIOD * 64'd20000000);
        $display("FAIL (time-out)");
        $fatal(1, "time-out");
    end

endmodule
