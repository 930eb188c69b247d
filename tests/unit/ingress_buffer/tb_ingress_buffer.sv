// ============================================================================
// tb_ingress_buffer.sv
// Self-checking testbench of the ingress frame buffer
// ============================================================================

`timescale 1ps/1fs
`include "hcfw_defs.vh"

module tb_ingress_buffer;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // The rx clock runs 100 ppm fast and the tx clock 100 ppm slow, the worst
    // case for the buffer.
    parameter real RX_PPM = 100.0;
    parameter real TX_PPM = -100.0;

    localparam real RX_HALF = 4000.0 / (1.0 + RX_PPM * 1.0e-6);
    localparam real TX_HALF = 4000.0 / (1.0 + TX_PPM * 1.0e-6);

    localparam MAX_ID = 8192;

    // Verdict to first word on an idle stream, over the four phases of the
    // table fetch rotation
    parameter FIRST_WORD_MIN = 16;
    parameter FIRST_WORD_MAX = 19;

    reg rx_clk = 1'b0;
    reg tx_clk = 1'b0;

    always #(RX_HALF) rx_clk = ~rx_clk;

    initial begin
        #1234.5;
        forever #(TX_HALF) tx_clk = ~tx_clk;
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg                   rx_rst = 1'b1;
    reg                   tx_rst = 1'b1;
    reg  [7:0]            frame_data = 8'd0;
    reg                   frame_valid = 1'b0;
    reg                   frame_start = 1'b0;
    reg                   frame_end = 1'b0;
    reg                   frame_good = 1'b0;
    reg  [`HDR_WIDTH-1:0] header = 0;
    wire                  hdr_valid;
    reg                   hdr_ready = 1'b1;
    wire [`HDR_WIDTH-1:0] hdr_data;
    reg                   verdict_valid;
    reg  [`VER_WIDTH-1:0] verdict;
    wire                  default_valid;
    wire                  default_ready;
    wire [31:0]           default_data;
    wire                  default_first;
    wire                  default_last;
    wire [2:0]            default_bytes;
    wire                  other_valid;
    wire                  other_ready;
    wire [31:0]           other_data;
    wire                  other_first;
    wire                  other_last;
    wire [2:0]            other_bytes;
    reg                   default_discard = 1'b0;
    reg                   other_discard   = 1'b0;
    reg                   rx_snapshot = 1'b0;
    reg                   tx_snapshot = 1'b0;
    wire [31:0]           rx_counters_held;
    wire [5*32-1:0]       tx_counters_held;

    ingress_buffer #(
        .PORT (0)
    ) dut (
        .rx_clk           (rx_clk),
        .rx_rst           (rx_rst),
        .frame_data       (frame_data),
        .frame_valid      (frame_valid),
        .frame_start      (frame_start),
        .frame_end        (frame_end),
        .frame_good       (frame_good),
        .header           (header),
        .hdr_valid        (hdr_valid),
        .hdr_ready        (hdr_ready),
        .hdr_data         (hdr_data),
        .tx_clk           (tx_clk),
        .tx_rst           (tx_rst),
        .verdict_valid    (verdict_valid),
        .verdict          (verdict),
        .default_valid    (default_valid),
        .default_ready    (default_ready),
        .default_data     (default_data),
        .default_first    (default_first),
        .default_last     (default_last),
        .default_bytes    (default_bytes),
        .other_valid      (other_valid),
        .other_ready      (other_ready),
        .other_data       (other_data),
        .other_first      (other_first),
        .other_last       (other_last),
        .other_bytes      (other_bytes),
        .default_discard  (default_discard),
        .other_discard    (other_discard),
        .rx_snapshot      (rx_snapshot),
        .tx_snapshot      (tx_snapshot),
        .snapshot_clear   (1'b0),
        .rx_counters_held (rx_counters_held),
        .tx_counters_held (tx_counters_held)
    );

    // ------------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------------

    localparam EXPECT_NONE    = 0;
    localparam EXPECT_DEFAULT = 1;
    localparam EXPECT_OTHER   = 2;
    localparam EXPECT_GONE    = 3;
    localparam EXPECT_MAYBE   = 4;   // other stream or bypass drop

    localparam PLAN_NORMAL = 0;
    localparam PLAN_NONE   = 1;
    localparam PLAN_DELAY  = 2;

    integer errors = 0;
    integer wrong_expectation = 0;

    integer frame_length   [0:MAX_ID];
    integer frame_expect   [0:MAX_ID];
    integer plan_mode      [0:MAX_ID];
    integer plan_egress    [0:MAX_ID];
    integer plan_delay     [0:MAX_ID];
    integer delivered      [0:MAX_ID];
    integer committed_seq  [0:MAX_ID];
    integer deliver_cycle  [0:MAX_ID];

    integer tx_cycle = 0;
    integer rx_cycle = 0;
    integer expected_seq = 0;
    integer verdict_latency = 100;

    always @(posedge tx_clk) tx_cycle <= tx_cycle + 1;
    always @(posedge rx_clk) rx_cycle <= rx_cycle + 1;

    task automatic fail(input [8*96-1:0] message);
        begin
            errors = errors + 1;
            $display("ERROR %0t: %0s", $time, message);
        end
    endtask

    function automatic [7:0] payload_byte(input integer id, input integer index);
        begin
            if (index < 4)
                payload_byte = id >> (8 * (3 - index));
            else
                payload_byte = (id * 7 + index) & 8'hFF;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Receive stimulus
    // ------------------------------------------------------------------------

    task automatic rx_frame(input integer id, input integer length, input integer good,
                            input integer gap);
        begin
            rx_frame_from(id, length, good, gap, 0, 0);
        end
    endtask

    // Drives the first bytes of a frame and stops without a frame end.
    task automatic rx_frame_cut(input integer id, input integer length, input integer cut);
        integer i;
        begin
            frame_length[id] = length;
            for (i = 0; i < cut; i = i + 1) begin
                @(posedge rx_clk);
                frame_valid <= 1'b1;
                frame_start <= (i == 0);
                frame_end   <= 1'b0;
                frame_good  <= 1'b0;
                frame_data  <= payload_byte(id, i);
            end
            @(posedge rx_clk);
        end
    endtask

    // Drives bytes first_byte.. of a frame; with release set, rx_rst falls in
    // the cycle of the first byte.
    task automatic rx_frame_from(input integer id, input integer length, input integer good,
                                 input integer gap, input integer first_byte,
                                 input integer release_reset);
        integer i;
        begin
            frame_length[id] = length;
            for (i = first_byte; i < length; i = i + 1) begin
                @(posedge rx_clk);
                if (release_reset && i == first_byte)
                    rx_rst <= 1'b0;
                frame_valid <= 1'b1;
                frame_start <= (i == 0);
                frame_end   <= (i == length - 1);
                frame_good  <= (i == length - 1) ? good[0] : 1'b0;
                frame_data  <= payload_byte(id, i);
                header      <= 0;
                if (i == length - 1) begin
                    header[`HDR_SRC_ADDR]  <= id;
                    header[`HDR_DST_ADDR]  <= ~id;
                    header[`HDR_PROTOCOL]  <= 8'd17;
                    header[`HDR_SRC_PORT]  <= id[15:0] ^ 16'h5A5A;
                end
            end
            @(posedge rx_clk);
            frame_valid <= 1'b0;
            frame_start <= 1'b0;
            frame_end   <= 1'b0;
            frame_good  <= 1'b0;
            repeat (gap - 1) @(posedge rx_clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // Header port
    // ------------------------------------------------------------------------

    integer header_count = 0;
    integer header_id    [0:MAX_ID];
    integer header_cycle [0:MAX_ID];

    // The header is released in the rx cycle after its good frame end.
    reg good_end_before = 1'b0;

    always @(posedge rx_clk) begin
        good_end_before <= frame_valid && frame_end && frame_good;
        if ((rx_rst || dut.write_reset) && hdr_valid)
            fail("hdr_valid during reset");
        if (hdr_valid && hdr_ready) begin
            if (!good_end_before)
                fail("header released outside the cycle after a good frame end");
            if (hdr_data[`HDR_PORT] != 3'd0)
                fail("header port field");
            if (hdr_data[`HDR_SEQ] != expected_seq[11:0])
                fail("header seq not consecutive");
            if (hdr_data[`HDR_DST_ADDR] != ~hdr_data[`HDR_SRC_ADDR] ||
                hdr_data[`HDR_PROTOCOL] != 8'd17)
                fail("header fields changed");
            committed_seq[hdr_data[`HDR_SRC_ADDR]] = expected_seq % 4096;
            expected_seq = expected_seq + 1;
            header_id[header_count]    = hdr_data[`HDR_SRC_ADDR];
            header_cycle[header_count] = tx_cycle;
            header_count = header_count + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Verdict source
    // ------------------------------------------------------------------------

    // Verdicts leave in frame order, as from the core. An injected verdict
    // takes the cycle; a source verdict that collides with it is sent again.
    integer verdict_next   = 0;
    reg     source_valid   = 1'b0;
    reg [`VER_WIDTH-1:0] source_verdict = 0;
    reg     inject_valid   = 1'b0;
    reg [`VER_WIDTH-1:0] inject_verdict = 0;
    integer verdict_drive_cycle = 0;
    integer verdict_cycle [0:MAX_ID];

    always @(*) begin
        verdict_valid = source_valid | inject_valid;
        verdict       = inject_valid ? inject_verdict : source_verdict;
    end

    function automatic [`VER_WIDTH-1:0] make_verdict(input integer seq, input integer egress);
        reg [`VER_WIDTH-1:0] value;
        begin
            value = 0;
            value[`VER_PORT]   = 3'd0;
            value[`VER_SEQ]    = seq[11:0];
            value[`VER_EGRESS] = egress[1:0];
            make_verdict = value;
        end
    endfunction

    always @(posedge tx_clk) begin : verdict_source
        integer id;
        integer due;
        source_valid <= 1'b0;
        if (source_valid && inject_valid)
            verdict_next <= verdict_next - 1;
        else if (verdict_next < header_count) begin
            id  = header_id[verdict_next];
            due = header_cycle[verdict_next] +
                  ((plan_mode[id] == PLAN_DELAY) ? plan_delay[id] : verdict_latency);
            if (plan_mode[id] == PLAN_NONE)
                verdict_next <= verdict_next + 1;
            else if (tx_cycle >= due) begin
                source_valid        <= 1'b1;
                source_verdict      <= make_verdict(committed_seq[id], plan_egress[id]);
                verdict_drive_cycle <= tx_cycle;
                verdict_cycle[id]   <= tx_cycle;
                verdict_next        <= verdict_next + 1;
            end
        end
    end

    task automatic inject(input integer seq, input integer egress);
        begin
            inject_port(0, seq, egress);
        end
    endtask

    task automatic inject_port(input integer port, input integer seq, input integer egress);
        begin
            inject_full(port, seq, egress, `REASON_NONE);
        end
    endtask

    task automatic inject_full(input integer port, input integer seq, input integer egress,
                               input integer reason);
        reg [`VER_WIDTH-1:0] value;
        begin
            value = make_verdict(seq, egress);
            value[`VER_PORT]   = port[2:0];
            value[`VER_REASON] = reason[3:0];
            @(posedge tx_clk);
            inject_verdict <= value;
            inject_valid   <= 1'b1;
            @(posedge tx_clk);
            inject_valid   <= 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Egress models
    // ------------------------------------------------------------------------

    // Modes: 0 always ready, 1 stalled, 2 one port at line rate (one byte per
    // cycle, 8 preamble bytes, gap of 11 when a frame waits, else 12), 3 the
    // merged U port: whole 2,000-byte C frames at line rate alternating with
    // frames of this stream.
    localparam MODE_READY   = 0;
    localparam MODE_STALLED = 1;
    localparam MODE_LINE    = 2;
    localparam MODE_MERGED  = 3;

    integer default_mode = MODE_READY;
    integer other_mode   = MODE_READY;

    integer default_timer = 0;
    integer other_timer   = 0;
    integer merged_state  = 0;
    integer merged_timer  = 0;
    integer merged_c_frames = 0;

    assign default_ready = (default_mode == MODE_READY) ||
                           (default_mode == MODE_LINE && default_timer == 0);
    assign other_ready   = (other_mode == MODE_READY) ||
                           (other_mode == MODE_LINE && other_timer == 0) ||
                           (other_mode == MODE_MERGED && merged_state == 1 && other_timer == 0);

    function automatic integer pace(input first, input last, input [2:0] bytes);
        begin
            pace = (first ? 8 : 0) + bytes + (last ? 11 : 0) - 1;
        end
    endfunction

    always @(posedge tx_clk or posedge tx_rst)
        if (tx_rst) begin
            default_timer = 0;
            other_timer   = 0;
            merged_state  = 0;
            merged_timer  = 2020;
        end else begin
            if (default_timer > 0)
                default_timer = default_timer - 1;
            else if (default_valid && default_ready)
                default_timer = pace(default_first, default_last, default_bytes);

            if (other_timer > 0)
                other_timer = other_timer - 1;
            else if (other_valid && other_ready) begin
                other_timer = pace(other_first, other_last, other_bytes);
                if (other_last && other_mode == MODE_MERGED)
                    merged_state = 2;
            end

            if (other_mode == MODE_MERGED)
                case (merged_state)
                    0: if (merged_timer > 0)
                           merged_timer = merged_timer - 1;
                       else begin
                           merged_c_frames = merged_c_frames + 1;
                           if (other_valid)
                               merged_state = 1;
                           else
                               merged_timer = 2020;
                       end
                    2: if (other_timer == 0) begin
                           merged_state = 0;
                           merged_timer = 2020;
                       end
                    default: ;
                endcase
        end

    // ------------------------------------------------------------------------
    // Stream monitors
    // ------------------------------------------------------------------------

    integer default_words = 0;
    integer other_words   = 0;
    integer default_last_id = -1;
    integer other_last_id   = -1;
    reg [7:0] default_frame [0:2047];
    reg [7:0] other_frame   [0:2047];

    task automatic check_frame(input integer stream, input integer count);
        integer id;
        integer i;
        reg [7:0] value;
        begin
            if (stream == EXPECT_DEFAULT)
                id = {default_frame[0], default_frame[1], default_frame[2], default_frame[3]};
            else
                id = {other_frame[0], other_frame[1], other_frame[2], other_frame[3]};
            if (id < 0 || id > MAX_ID) begin
                fail("frame with unknown id");
            end else begin
                if (count != frame_length[id])
                    fail("frame length differs");
                for (i = 4; i < count; i = i + 1) begin
                    value = (stream == EXPECT_DEFAULT) ? default_frame[i] : other_frame[i];
                    if (value != payload_byte(id, i)) begin
                        fail("frame content differs");
                        i = count;
                    end
                end
                if ($test$plusargs("debug"))
                    $display("%0t delivered %0d on %0d length %0d", $time, id, stream, count);
                if (delivered[id] != 0)
                    fail("frame delivered twice");
                delivered[id]     = stream;
                deliver_cycle[id] = tx_cycle;
                if (stream == EXPECT_DEFAULT) begin
                    if (id <= default_last_id)
                        fail("default stream out of order");
                    default_last_id = id;
                end else begin
                    if (id <= other_last_id)
                        fail("other stream out of order");
                    other_last_id = id;
                end
            end
        end
    endtask

    integer first_word_cycle [0:MAX_ID];

    always @(posedge tx_clk) begin : default_monitor
        integer i;
        if (tx_rst) begin
            if (default_valid)
                fail("default_valid during tx reset");
            default_words = 0;
        end else if (default_valid && default_ready) begin
            if (default_first != (default_words == 0))
                fail("default first flag");
            if (default_words == 0 && default_data <= MAX_ID)
                first_word_cycle[default_data] = tx_cycle;
            if (!default_last && default_bytes != 3'd4)
                fail("default bytes on inner word");
            for (i = 0; i < 4; i = i + 1)
                default_frame[4 * default_words + i] = default_data[31 - 8 * i -: 8];
            default_words = default_words + 1;
            if (default_last) begin
                check_frame(EXPECT_DEFAULT, 4 * (default_words - 1) + default_bytes);
                default_words = 0;
            end
        end
    end

    always @(posedge tx_clk) begin : other_monitor
        integer i;
        if (tx_rst) begin
            if (other_valid)
                fail("other_valid during tx reset");
            other_words = 0;
        end else if (other_valid && other_ready) begin
            if (other_first != (other_words == 0))
                fail("other first flag");
            if (!other_last && other_bytes != 3'd4)
                fail("other bytes on inner word");
            for (i = 0; i < 4; i = i + 1)
                other_frame[4 * other_words + i] = other_data[31 - 8 * i -: 8];
            other_words = other_words + 1;
            if (other_last) begin
                check_frame(EXPECT_OTHER, 4 * (other_words - 1) + other_bytes);
                other_words = 0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    integer count_rx_full  = 0;
    integer count_late_all = 0;
    integer count_bypass   = 0;
    integer count_flush    = 0;
    integer count_late     = 0;
    integer count_newer    = 0;

    integer want_rx_full  = 0;
    integer want_bypass   = 0;
    integer want_flush    = 0;
    integer want_late     = 0;
    integer want_newer    = 0;

    task automatic snapshot;
        begin
            @(posedge rx_clk);
            rx_snapshot <= 1'b1;
            @(posedge rx_clk);
            rx_snapshot <= 1'b0;
            @(posedge tx_clk);
            tx_snapshot <= 1'b1;
            @(posedge tx_clk);
            tx_snapshot <= 1'b0;
            repeat (2) @(posedge tx_clk);
            count_rx_full  = rx_counters_held;
            count_late_all = tx_counters_held[31:0];
            count_bypass   = tx_counters_held[63:32];
            count_flush    = tx_counters_held[95:64];
            count_late     = tx_counters_held[127:96];
            count_newer    = tx_counters_held[159:128];
        end
    endtask

    task automatic check_counters(input [8*24-1:0] phase);
        begin
            snapshot;
            $display("%0s counters: rx_buffer_full %0d, drop_late %0d (late %0d, newer %0d), bypass_full %0d, drop_reset %0d",
                     phase, count_rx_full, count_late_all, count_late, count_newer,
                     count_bypass, count_flush);
            if (count_rx_full !== want_rx_full)          fail("rx_buffer_full counter");
            if (count_late !== want_late)                fail("late counter");
            if (count_newer !== want_newer)              fail("newer counter");
            if (count_late_all !== want_late + want_newer) fail("drop_late counter");
            if (count_bypass !== want_bypass)            fail("bypass_full counter");
            if (count_flush !== want_flush)              fail("drop_reset counter");
        end
    endtask

    // ------------------------------------------------------------------------
    // Outcome checks
    // ------------------------------------------------------------------------

    task automatic expect_frame(input integer id, input integer outcome, input integer mode,
                                input integer egress);
        begin
            frame_expect[id] = outcome;
            plan_mode[id]    = mode;
            plan_egress[id]  = egress;
        end
    endtask

    task automatic check_outcomes(input integer first_id, input integer last_id,
                                  input [8*24-1:0] phase);
        integer id;
        integer missing;
        begin
            missing = 0;
            for (id = first_id; id <= last_id; id = id + 1)
                case (frame_expect[id])
                    EXPECT_DEFAULT: if (delivered[id] != EXPECT_DEFAULT) begin
                        $display("ERROR %0s: frame %0d not delivered on default", phase, id);
                        errors = errors + 1;
                    end
                    EXPECT_OTHER: if (delivered[id] != EXPECT_OTHER) begin
                        $display("ERROR %0s: frame %0d not delivered on other", phase, id);
                        errors = errors + 1;
                    end
                    EXPECT_GONE: if (delivered[id] != 0) begin
                        $display("ERROR %0s: frame %0d delivered but expected dropped", phase, id);
                        errors = errors + 1;
                    end
                    EXPECT_MAYBE: begin
                        if (delivered[id] == EXPECT_DEFAULT) begin
                            $display("ERROR %0s: bypass frame %0d on default", phase, id);
                            errors = errors + 1;
                        end
                        if (delivered[id] == 0)
                            missing = missing + 1;
                    end
                    default: ;
                endcase
            want_bypass = want_bypass + missing;
        end
    endtask

    task automatic settle(input integer cycles);
        begin
            repeat (cycles) @(posedge tx_clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // Probes
    // ------------------------------------------------------------------------

    integer max_occupancy = 0;
    integer desc_cycle    = 0;
    integer late_gap_min  = 1 << 30;
    integer late_gap_max  = 0;

    always @(posedge tx_clk) begin
        if (dut.read_side.running && dut.read_side.occupancy > max_occupancy)
            max_occupancy = dut.read_side.occupancy;
        if (dut.read_side.take_desc && dut.read_side.tail_index == dut.read_side.pair_index)
            desc_cycle = tx_cycle;
        if (dut.read_side.unpaired != dut.read_side.tail_index - dut.read_side.pair_index ||
            dut.read_side.unpaired_any != (dut.read_side.tail_index != dut.read_side.pair_index))
            fail("unpaired count apart from the distance of the tail and pair indices");
        if (dut.read_side.pair_late) begin
            if (tx_cycle - desc_cycle < late_gap_min) late_gap_min = tx_cycle - desc_cycle;
            if (tx_cycle - desc_cycle > late_gap_max) late_gap_max = tx_cycle - desc_cycle;
        end
    end

    // ------------------------------------------------------------------------
    // Fill-level traffic
    // ------------------------------------------------------------------------

    task automatic fill_level_run(input integer first_id, input integer short_frames);
        integer id;
        integer bypass_sent;
        integer p_sent;
        integer next_bypass;
        integer end_cycle;
        integer remaining;
        integer length;
        integer seed;
        integer bypass_before;
        begin
            default_mode    = MODE_LINE;
            other_mode      = MODE_MERGED;
            verdict_latency = 200;
            seed            = 7;
            bypass_sent     = 0;
            p_sent          = 0;
            id              = first_id;
            next_bypass     = rx_cycle;
            end_cycle       = rx_cycle + 1500 * 80;
            max_occupancy   = 0;
            merged_c_frames = 0;
            bypass_before   = want_bypass;
            while (rx_cycle < end_cycle) begin
                if (rx_cycle >= next_bypass) begin
                    expect_frame(id, EXPECT_MAYBE, PLAN_NORMAL, `EGRESS_OTHER);
                    rx_frame(id, 64, 1, 20);
                    bypass_sent = bypass_sent + 1;
                    next_bypass = next_bypass + 1500;
                end else begin
                    remaining = next_bypass - rx_cycle - 20;
                    length    = short_frames ? 64 : 64 + ($unsigned($random(seed)) % 1455);
                    if (length > remaining)
                        length = remaining;
                    if (length < 64)
                        length = 64;
                    expect_frame(id, EXPECT_DEFAULT, PLAN_NORMAL, `EGRESS_DEFAULT);
                    rx_frame(id, length, 1, 20);
                    p_sent = p_sent + 1;
                end
                id = id + 1;
            end
            settle(6000);
            check_outcomes(first_id, id - 1, "fill level");
            $display("fill level: %0d P frames and %0d bypass frames sent, %0d bypass frames dropped, %0d C frames on U, peak occupancy %0d words",
                     p_sent, bypass_sent, want_bypass - bypass_before, merged_c_frames, max_occupancy);
            if (want_bypass == bypass_before)
                fail("fill level never reached");
            check_counters("fill level");
        end
    endtask

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    integer id;
    integer start_cycle;
    integer latency_cycles;
    integer latency_min;
    integer latency_max;
    integer reset_end_cycle;
    integer headers_before;

    initial begin
        if ($test$plusargs("wrong_expectation"))
            wrong_expectation = 1;

        for (id = 0; id <= MAX_ID; id = id + 1) begin
            frame_length[id]  = 0;
            frame_expect[id]  = EXPECT_NONE;
            plan_mode[id]     = PLAN_NORMAL;
            plan_egress[id]   = `EGRESS_DEFAULT;
            plan_delay[id]    = 0;
            delivered[id]     = 0;
            committed_seq[id] = 0;
            deliver_cycle[id] = 0;
            verdict_cycle[id] = 0;
            first_word_cycle[id] = 0;
        end

        repeat (10) @(posedge rx_clk);
        rx_rst = 1'b0;
        repeat (3) @(posedge tx_clk);
        tx_rst = 1'b0;
        repeat (40) @(posedge tx_clk);

        // ---- Pairing outcomes ----------------------------------------------

        expect_frame(1, EXPECT_DEFAULT, PLAN_NORMAL, `EGRESS_DEFAULT);
        expect_frame(2, EXPECT_OTHER,   PLAN_NORMAL, `EGRESS_OTHER);
        expect_frame(3, EXPECT_GONE,    PLAN_NORMAL, `EGRESS_DROP);
        expect_frame(4, EXPECT_DEFAULT, PLAN_NORMAL, `EGRESS_DEFAULT);

        rx_frame(1, 64, 1, 20);
        wait (verdict_next == 1);
        start_cycle = verdict_drive_cycle;
        wait (default_valid);
        latency_cycles = tx_cycle - start_cycle;
        $display("verdict to first word on an idle stream: %0d tx cycles", latency_cycles);
        rx_frame(2, 100, 1, 20);
        rx_frame(3, 64, 1, 20);
        rx_frame(4, 127, 1, 20);
        settle(400);

        // newer verdict: frame 5 gets none, frame 6 gets its own
        expect_frame(5, EXPECT_GONE,    PLAN_NONE,   `EGRESS_DEFAULT);
        expect_frame(6, EXPECT_DEFAULT, PLAN_NORMAL, `EGRESS_DEFAULT);
        rx_frame(5, 80, 1, 20);
        rx_frame(6, 81, 1, 20);
        want_newer = want_newer + 1;
        settle(400);

        // older verdict: a stale verdict arrives before frame 7's own
        expect_frame(7, EXPECT_DEFAULT, PLAN_DELAY, `EGRESS_DEFAULT);
        plan_delay[7] = 400;
        rx_frame(7, 90, 1, 20);
        settle(50);
        inject(committed_seq[7] - 3, `EGRESS_OTHER);
        settle(600);

        // late: frame 8 never gets a verdict, frame 9 just in time
        expect_frame(8, EXPECT_GONE, PLAN_NONE, `EGRESS_DEFAULT);
        rx_frame(8, 64, 1, 20);
        want_late = want_late + 1;
        settle(2700);
        expect_frame(9, EXPECT_DEFAULT, PLAN_DELAY, `EGRESS_DEFAULT);
        plan_delay[9] = 2400;
        rx_frame(9, 64, 1, 20);
        settle(2700);

        // late verdict arriving after its frame was dropped, then a new frame
        expect_frame(10, EXPECT_GONE,    PLAN_NONE,   `EGRESS_DEFAULT);
        expect_frame(11, EXPECT_DEFAULT, PLAN_NORMAL, `EGRESS_OTHER);
        plan_egress[11] = `EGRESS_DEFAULT;
        rx_frame(10, 64, 1, 20);
        want_late = want_late + 1;
        settle(2700);
        inject(committed_seq[10], `EGRESS_DEFAULT);
        settle(50);
        rx_frame(11, 64, 1, 20);
        settle(400);

        // A verdict of another port with the same seq is ignored.
        expect_frame(12, EXPECT_DEFAULT, PLAN_DELAY, `EGRESS_DEFAULT);
        plan_delay[12] = 400;
        rx_frame(12, 70, 1, 20);
        settle(50);
        inject_port(3, committed_seq[12], `EGRESS_OTHER);
        settle(600);

        // A STATE_RESET drop counts as drop_reset, a NO_STATE drop does not
        expect_frame(13, EXPECT_GONE, PLAN_NONE, `EGRESS_DROP);
        expect_frame(14, EXPECT_GONE, PLAN_NONE, `EGRESS_DROP);
        rx_frame(13, 64, 1, 20);
        rx_frame(14, 64, 1, 20);
        settle(50);
        inject_full(0, committed_seq[13], `EGRESS_DROP, `REASON_STATE_RESET);
        inject_full(0, committed_seq[14], `EGRESS_DROP, `REASON_NO_STATE);
        want_flush = want_flush + 1;
        settle(400);

        if (late_gap_min < 2500 || late_gap_max > 2510) begin
            $display("ERROR late drop %0d..%0d tx cycles after the descriptor", late_gap_min, late_gap_max);
            errors = errors + 1;
        end else
            $display("late drop %0d..%0d tx cycles after the descriptor", late_gap_min, late_gap_max);

        if (wrong_expectation)
            frame_expect[6] = EXPECT_GONE;
        check_outcomes(1, 14, "pairing");
        check_counters("pairing");

        // ---- Two streams ----------------------------------------------------

        default_mode = MODE_LINE;
        other_mode   = MODE_LINE;

        expect_frame(20, EXPECT_DEFAULT, PLAN_NORMAL, `EGRESS_DEFAULT);
        expect_frame(21, EXPECT_OTHER,   PLAN_NORMAL, `EGRESS_OTHER);
        rx_frame(20, 2000, 1, 20);
        rx_frame(21, 64, 1, 20);
        settle(2600);
        if (!(deliver_cycle[21] != 0 && deliver_cycle[20] != 0 && deliver_cycle[21] < deliver_cycle[20] - 1500))
            fail("bypass frame waited behind the default frame");
        $display("bypass behind default: bypass out at %0d, default out at %0d",
                 deliver_cycle[21], deliver_cycle[20]);

        expect_frame(22, EXPECT_OTHER,   PLAN_NORMAL, `EGRESS_OTHER);
        expect_frame(23, EXPECT_DEFAULT, PLAN_NORMAL, `EGRESS_DEFAULT);
        rx_frame(22, 2000, 1, 20);
        rx_frame(23, 64, 1, 20);
        settle(2600);
        if (!(deliver_cycle[23] != 0 && deliver_cycle[22] != 0 && deliver_cycle[23] < deliver_cycle[22] - 1500))
            fail("default frame waited behind the bypass frame");
        $display("default behind bypass: default out at %0d, bypass out at %0d",
                 deliver_cycle[23], deliver_cycle[22]);

        check_outcomes(20, 23, "two streams");
        check_counters("two streams");

        // ---- Buffer full, header back-pressure, bad frame -------------------

        default_mode = MODE_STALLED;
        other_mode   = MODE_STALLED;
        for (id = 30; id <= 33; id = id + 1) begin
            expect_frame(id, EXPECT_DEFAULT, PLAN_NORMAL, `EGRESS_DEFAULT);
            rx_frame(id, 2000, 1, 20);
        end
        expect_frame(34, EXPECT_GONE, PLAN_NORMAL, `EGRESS_DEFAULT);
        rx_frame(34, 2000, 1, 20);
        for (id = 35; id <= 37; id = id + 1) begin
            expect_frame(id, EXPECT_DEFAULT, PLAN_NORMAL, `EGRESS_DEFAULT);
            rx_frame(id, 64, 1, 20);
        end
        expect_frame(38, EXPECT_GONE, PLAN_NORMAL, `EGRESS_DEFAULT);
        rx_frame(38, 61, 1, 20);
        want_rx_full = want_rx_full + 2;
        settle(300);
        default_mode = MODE_READY;
        other_mode   = MODE_READY;
        settle(3000);

        expect_frame(39, EXPECT_GONE,    PLAN_NORMAL, `EGRESS_DEFAULT);
        expect_frame(40, EXPECT_DEFAULT, PLAN_NORMAL, `EGRESS_DEFAULT);
        rx_frame(39, 300, 0, 20);
        rx_frame(40, 300, 1, 20);

        expect_frame(41, EXPECT_GONE,    PLAN_NORMAL, `EGRESS_DEFAULT);
        expect_frame(42, EXPECT_DEFAULT, PLAN_NORMAL, `EGRESS_DEFAULT);
        hdr_ready = 1'b0;
        rx_frame(41, 200, 1, 20);
        hdr_ready = 1'b1;
        want_rx_full = want_rx_full + 1;
        rx_frame(42, 200, 1, 20);
        settle(600);

        check_outcomes(30, 42, "buffer full");
        check_counters("buffer full");

        // ---- Bypass fill level ----------------------------------------------

        // Port T: one 64-byte BYPASS frame every 12 us, the rest of the line
        // filled with frames to P, first of random length, then of 64 bytes.
        // The P stream leaves at line rate, the bypass stream through U
        // alternating with C's 2,000-byte frames.
        fill_level_run(100, 0);
        fill_level_run(2000, 1);

        // ---- rx reset in mid-frame ------------------------------------------

        default_mode    = MODE_LINE;
        other_mode      = MODE_READY;
        verdict_latency = 100;
        expect_frame(5000, EXPECT_DEFAULT, PLAN_NORMAL, `EGRESS_DEFAULT);
        expect_frame(5001, EXPECT_GONE,    PLAN_NORMAL, `EGRESS_DEFAULT);
        expect_frame(5002, EXPECT_GONE,    PLAN_NORMAL, `EGRESS_DEFAULT);
        expect_frame(5003, EXPECT_GONE,    PLAN_NORMAL, `EGRESS_DEFAULT);
        expect_frame(5004, EXPECT_DEFAULT, PLAN_NORMAL, `EGRESS_DEFAULT);
        rx_frame(5000, 2000, 1, 20);
        rx_frame(5001, 500, 1, 20);
        want_flush = want_flush + 1;

        // Frame 5002 is cut by an rx reset; frame 5003 starts in the first cycle
        // after the reset ends and must be ignored while the buffer flushes,
        // and counted as a reset drop.
        rx_frame_cut(5002, 400, 200);
        rx_rst      <= 1'b1;
        frame_valid <= 1'b0;
        repeat (8) @(posedge rx_clk);
        reset_end_cycle = rx_cycle;
        rx_frame_from(5003, 100, 1, 20, 0, 1);
        want_flush = want_flush + 1;
        wait (dut.write_side.running);
        $display("rx reset: write side running %0d rx cycles after the reset ended",
                 rx_cycle - reset_end_cycle);
        repeat (5) @(posedge rx_clk);
        rx_frame(5004, 100, 1, 20);
        settle(3000);
        if (!dut.write_side.running)
            fail("write side not running after rx reset");
        check_outcomes(5000, 5004, "rx reset");
        check_counters("rx reset");

        // ---- tx reset in mid-frame ------------------------------------------

        expect_frame(5010, EXPECT_GONE,    PLAN_NORMAL, `EGRESS_DEFAULT);
        expect_frame(5011, EXPECT_GONE,    PLAN_NORMAL, `EGRESS_DEFAULT);
        expect_frame(5012, EXPECT_GONE,    PLAN_NORMAL, `EGRESS_DEFAULT);
        expect_frame(5013, EXPECT_DEFAULT, PLAN_NORMAL, `EGRESS_DEFAULT);
        rx_frame(5010, 2000, 1, 20);
        rx_frame(5011, 500, 1, 20);
        want_flush = want_flush + 3;

        // Frame 5010 is on the default stream and 5011 waits behind it when the
        // tx reset comes; 5012 is in reception and counts as a reset drop at
        // its end. A verdict and a ready stream meet the first cycle after the
        // reset ends.
        fork
            rx_frame(5012, 5000, 1, 20);
            begin
                repeat (100) @(posedge tx_clk);
                if (!dut.read_side.default_sending)
                    fail("frame 5010 not in transmission before the tx reset");
                tx_rst <= 1'b1;
                repeat (6) @(posedge tx_clk);
                tx_rst         <= 1'b0;
                inject_verdict <= make_verdict(committed_seq[5011], `EGRESS_DEFAULT);
                inject_valid   <= 1'b1;
                @(negedge tx_clk);
                if (default_valid || other_valid)
                    fail("stream valid in the first cycle after tx reset");
                @(posedge tx_clk);
                inject_valid <= 1'b0;
            end
        join
        settle(100);
        rx_frame(5013, 100, 1, 20);
        settle(3000);
        check_outcomes(5010, 5013, "tx reset");
        check_counters("tx reset");

        // ---- Descriptor lost in a flush -------------------------------------

        // The tx reset comes at the first tx edge after frame 5020 commits,
        // while its descriptor is still in the descriptor FIFO.
        expect_frame(5020, EXPECT_GONE,    PLAN_NONE,   `EGRESS_DEFAULT);
        expect_frame(5021, EXPECT_DEFAULT, PLAN_NORMAL, `EGRESS_DEFAULT);
        headers_before = header_count;
        fork
            rx_frame(5020, 64, 1, 20);
            begin
                wait (header_count == headers_before + 1);
                @(posedge tx_clk);
                if (dut.desc_at_tx_valid)
                    fail("descriptor of frame 5020 left the FIFO before the tx reset");
                tx_rst <= 1'b1;
                repeat (6) @(posedge tx_clk);
                tx_rst <= 1'b0;
            end
        join
        want_flush = want_flush + 1;
        settle(100);
        rx_frame(5021, 64, 1, 20);
        settle(3000);
        check_outcomes(5020, 5021, "lost descriptor");
        check_counters("lost descriptor");

        // ---- rx reset between frame end and commit --------------------------

        // rx_rst rises in the cycle in which frame 5030 would commit, so the
        // frame is discarded and counted as a reset drop.
        expect_frame(5030, EXPECT_GONE,    PLAN_NORMAL, `EGRESS_DEFAULT);
        expect_frame(5031, EXPECT_DEFAULT, PLAN_NORMAL, `EGRESS_DEFAULT);
        headers_before = header_count;
        fork
            rx_frame(5030, 64, 1, 20);
            begin
                wait (frame_valid && frame_end);
                @(posedge rx_clk);
                rx_rst <= 1'b1;
                repeat (8) @(posedge rx_clk);
                rx_rst <= 1'b0;
            end
        join
        want_flush = want_flush + 1;
        wait (dut.write_side.running);
        repeat (5) @(posedge rx_clk);
        if (header_count != headers_before)
            fail("frame 5030 committed through an rx reset");
        rx_frame(5031, 64, 1, 20);
        settle(3000);
        check_outcomes(5030, 5031, "commit cut by a reset");
        check_counters("commit cut by a reset");

        // ---- Verdict to first word ------------------------------------------

        // Single frames on an idle stream, spaced so that their verdicts meet
        // every phase of the table fetch rotation
        latency_min = 1 << 30;
        latency_max = 0;
        for (id = 6000; id < 6008; id = id + 1) begin
            expect_frame(id, EXPECT_DEFAULT, PLAN_NORMAL, `EGRESS_DEFAULT);
            rx_frame(id, 64, 1, 20);
            settle(300 + id % 8);
            latency_cycles = first_word_cycle[id] - verdict_cycle[id];
            if (latency_cycles < latency_min)
                latency_min = latency_cycles;
            if (latency_cycles > latency_max)
                latency_max = latency_cycles;
        end
        if (latency_min < FIRST_WORD_MIN || latency_max > FIRST_WORD_MAX) begin
            $display("ERROR verdict to first word %0d..%0d tx cycles, expected %0d..%0d",
                     latency_min, latency_max, FIRST_WORD_MIN, FIRST_WORD_MAX);
            errors = errors + 1;
        end else
            $display("verdict to first word, 8 idle frames: %0d..%0d tx cycles",
                     latency_min, latency_max);
        check_outcomes(6000, 6007, "first word latency");

        // ---- Discards at a down egress --------------------------------------

        // Each egress port pulses once per frame it discards while down, and
        // the two egress ports of a buffer's streams can pulse together.
        @(posedge tx_clk);
        default_discard <= 1'b1;
        @(posedge tx_clk);
        default_discard <= 1'b0;
        other_discard   <= 1'b1;
        @(posedge tx_clk);
        default_discard <= 1'b1;
        @(posedge tx_clk);
        default_discard <= 1'b0;
        other_discard   <= 1'b0;
        want_flush = want_flush + 4;
        check_counters("egress down");

        // ---- End ------------------------------------------------------------

        if (errors == 0) begin
            $display("PASS");
            $finish;
        end else begin
            $display("FAIL: %0d errors", errors);
            $fatal(1);
        end
    end

    // ------------------------------------------------------------------------
    // Watchdogs
    // ------------------------------------------------------------------------

    // A faulty buffer can stall after its first error, so the run stops once
    // the step that found it has printed its errors.
    always @(errors)
        if (errors != 0) begin
            $display("FAIL: %0d errors, stopped at %0t", errors, $time);
            $fatal(1);
        end

    // The passing run ends at 2.49 ms of simulated time.
    initial begin
        #(64'd5_000_000_000);
        $display("FAIL: time-out");
        $fatal(1);
    end

endmodule
