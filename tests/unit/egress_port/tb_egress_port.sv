// ============================================================================
// tb_egress_port.sv
// Self-checking testbench of the transmit port
// ============================================================================

`timescale 1ps/1fs

module tb_egress_port;

    localparam MAX_FRAMES = 65536;

    // tx cycles from a frame offered to an idle port to its first byte after
    // the SFD at the PHY
    parameter FIRST_BYTE_CYCLES = 15;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // tx is the board oscillator, source the clock of the peer that feeds
    // the port through an ingress buffer.
    real tx_half     = 4000.0;
    real source_half = 4000.0;

    reg tx_clk     = 1'b0;
    reg source_clk = 1'b0;

    always #(tx_half) tx_clk = ~tx_clk;

    initial begin
        #777.7;
        forever #(source_half) source_clk = ~source_clk;
    end

    task automatic set_ppm(input real source_ppm, input real tx_ppm);
        begin
            source_half = 4000.0 / (1.0 + source_ppm * 1.0e-6);
            tx_half     = 4000.0 / (1.0 + tx_ppm * 1.0e-6);
        end
    endtask

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg         tx_rst = 1'b1;
    reg         port_down = 1'b0;
    wire        direct_valid;
    wire        direct_ready;
    wire [31:0] direct_data;
    wire        direct_first;
    wire        direct_last;
    wire [2:0]  direct_bytes;
    wire        other_valid;
    wire        other_ready;
    wire [31:0] other_data;
    wire        other_first;
    wire        other_last;
    wire [2:0]  other_bytes;
    wire [3:0]  rgmii_txd;
    wire        rgmii_tx_ctl;
    wire        rgmii_txc;
    reg         snapshot = 1'b0;
    wire [63:0] counters_held;
    wire        direct_discard;
    wire        other_discard;

    egress_port #(
        .MERGED (1)
    ) dut (
        .tx_clk         (tx_clk),
        .tx_rst         (tx_rst),
        .port_down      (port_down),
        .direct_valid   (direct_valid),
        .direct_ready   (direct_ready),
        .direct_data    (direct_data),
        .direct_first   (direct_first),
        .direct_last    (direct_last),
        .direct_bytes   (direct_bytes),
        .other_valid    (other_valid),
        .other_ready    (other_ready),
        .other_data     (other_data),
        .other_first    (other_first),
        .other_last     (other_last),
        .other_bytes    (other_bytes),
        .rgmii_txd      (rgmii_txd),
        .rgmii_tx_ctl   (rgmii_tx_ctl),
        .rgmii_txc      (rgmii_txc),
        .snapshot       (snapshot),
        .snapshot_clear (1'b0),
        .counters_held  (counters_held),
        .direct_discard (direct_discard),
        .other_discard  (other_discard)
    );

    // ------------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------------

    integer errors = 0;
    integer wrong_expectation = 0;

    task automatic fail(input [8*80-1:0] message);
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
                payload_byte = (id * 13 + index) & 8'hFF;
        end
    endfunction

    integer frame_length [0:MAX_FRAMES-1];
    integer frame_source [0:MAX_FRAMES-1];

    // Frames in the order the port took them; discarded ones are marked.
    integer taken_id      [0:MAX_FRAMES-1];
    integer taken_discard [0:MAX_FRAMES-1];
    integer taken_count = 0;
    integer wire_index  = 0;

    // ------------------------------------------------------------------------
    // Sources
    // ------------------------------------------------------------------------

    // Each source is a queue of whole frames, as an ingress buffer stream
    // presents them: one frame at a time, words on demand.
    integer direct_queue [0:MAX_FRAMES-1];
    integer other_queue  [0:MAX_FRAMES-1];
    integer direct_head = 0;
    integer direct_tail = 0;
    integer other_head  = 0;
    integer other_tail  = 0;
    integer direct_word = 0;
    integer other_word  = 0;
    integer direct_backlog_max = 0;

    function automatic [31:0] frame_word(input integer id, input integer word);
        integer i;
        reg [31:0] value;
        begin
            value = 32'd0;
            for (i = 0; i < 4; i = i + 1)
                if (4 * word + i < frame_length[id])
                    value[31 - 8 * i -: 8] = payload_byte(id, 4 * word + i);
            frame_word = value;
        end
    endfunction

    function automatic integer frame_words(input integer id);
        begin
            frame_words = (frame_length[id] + 3) / 4;
        end
    endfunction

    function automatic [2:0] last_bytes(input integer id);
        begin
            last_bytes = (frame_length[id] % 4 == 0) ? 3'd4 : frame_length[id] % 4;
        end
    endfunction

    wire [31:0] direct_id = direct_queue[direct_head];
    wire [31:0] other_id  = other_queue[other_head];

    assign direct_valid = (direct_head != direct_tail) && !tx_rst;
    assign direct_data  = frame_word(direct_id, direct_word);
    assign direct_first = (direct_word == 0);
    assign direct_last  = (direct_word == frame_words(direct_id) - 1);
    assign direct_bytes = direct_last ? last_bytes(direct_id) : 3'd4;

    assign other_valid = (other_head != other_tail) && !tx_rst;
    assign other_data  = frame_word(other_id, other_word);
    assign other_first = (other_word == 0);
    assign other_last  = (other_word == frame_words(other_id) - 1);
    assign other_bytes = other_last ? last_bytes(other_id) : 3'd4;

    task automatic queue_direct(input integer id, input integer length);
        begin
            frame_length[id] = length;
            frame_source[id] = 0;
            direct_queue[direct_tail % MAX_FRAMES] = id;
            direct_tail = direct_tail + 1;
        end
    endtask

    task automatic queue_other(input integer id, input integer length);
        begin
            frame_length[id] = length;
            frame_source[id] = 1;
            other_queue[other_tail % MAX_FRAMES] = id;
            other_tail = other_tail + 1;
        end
    endtask

    // A tx reset abandons the frame in progress, as the ingress buffer does.
    always @(posedge tx_clk) begin
        if (tx_rst) begin
            if (direct_word != 0) begin
                direct_word = 0;
                direct_head = direct_head + 1;
            end
            if (other_word != 0) begin
                other_word = 0;
                other_head = other_head + 1;
            end
        end else begin
            if (direct_valid && direct_ready) begin
                if (direct_first) begin
                    taken_id[taken_count]      = direct_id;
                    taken_discard[taken_count] = port_down;
                    taken_count = taken_count + 1;
                end
                if (direct_last) begin
                    direct_word = 0;
                    direct_head = direct_head + 1;
                end else
                    direct_word = direct_word + 1;
            end
            if (other_valid && other_ready) begin
                if (other_first) begin
                    taken_id[taken_count]      = other_id;
                    taken_discard[taken_count] = port_down;
                    taken_count = taken_count + 1;
                end
                if (other_last) begin
                    other_word = 0;
                    other_head = other_head + 1;
                end else
                    other_word = other_word + 1;
            end
            if (direct_tail - direct_head > direct_backlog_max)
                direct_backlog_max = direct_tail - direct_head;
        end
    end

    // ------------------------------------------------------------------------
    // Line decoder
    // ------------------------------------------------------------------------

    // The PHY in RGMII-ID mode delays TXC by 2 ns, so each edge is sampled
    // 2 ns after TXC switches.
    reg [3:0] low_nibble;
    reg       low_enable;
    reg       line_enable = 1'b0;
    reg       line_error  = 1'b0;
    reg [7:0] line_byte;
    reg       line_strobe = 1'b0;

    always @(posedge rgmii_txc) begin
        #2000;
        low_nibble = rgmii_txd;
        low_enable = rgmii_tx_ctl;
    end

    always @(negedge rgmii_txc) begin
        #2000;
        line_byte   = {rgmii_txd, low_nibble};
        line_enable = low_enable;
        line_error  = low_enable ^ rgmii_tx_ctl;
        line_strobe = ~line_strobe;
    end

    integer tx_count         = 0;
    integer offer_cycle      = 0;
    integer first_byte_cycle = 0;
    integer frame_bytes_seen = 0;
    integer gap_bytes        = 1000;
    integer gap_of_frame     = 0;
    integer in_frame         = 0;
    integer frames_on_wire   = 0;
    integer bytes_on_wire    = 0;
    integer truncated        = 0;
    integer gaps_short       = 0;
    integer gaps_normal      = 0;
    integer gaps_below_11    = 0;
    integer expect_truncation = 0;
    integer check_short_gaps  = 0;
    integer check_long_gaps   = 0;
    reg [7:0] captured [0:2047];

    task automatic end_of_frame;
        integer id;
        integer i;
        integer length;
        begin
            length = frame_bytes_seen - 8;
            while (wire_index < taken_count && taken_discard[wire_index])
                wire_index = wire_index + 1;
            if (wire_index >= taken_count) begin
                fail("frame on the wire that the port never took");
            end else begin
                id = taken_id[wire_index];
                wire_index = wire_index + 1;
                if (length != frame_length[id]) begin
                    if (expect_truncation && length < frame_length[id]) begin
                        truncated = truncated + 1;
                        expect_truncation = 0;
                    end else
                        fail("frame length on the wire");
                end else begin
                    for (i = 0; i < 8; i = i + 1)
                        if (captured[i] != ((i == 7) ? 8'hD5 : 8'h55)) begin
                            fail("preamble or SFD");
                            i = 8;
                        end
                    for (i = 0; i < length; i = i + 1)
                        if (captured[i + 8] != payload_byte(id, i)) begin
                            fail("frame byte on the wire");
                            i = length;
                        end
                    frames_on_wire = frames_on_wire + 1;
                    bytes_on_wire  = bytes_on_wire + length;
                end
            end
        end
    endtask

    always @(line_strobe) begin
        if (line_error)
            fail("TX_ER on the wire");
        if (line_enable) begin
            if (!in_frame) begin
                in_frame         = 1;
                frame_bytes_seen = 0;
                gap_of_frame     = gap_bytes;
                if (gap_bytes < 11)
                    gaps_below_11 = gaps_below_11 + 1;
                else if (gap_bytes == 11)
                    gaps_short = gaps_short + 1;
                else if (gap_bytes < 100)
                    gaps_normal = gaps_normal + 1;
                if (check_short_gaps && gap_bytes != 11 && gap_bytes < 100)
                    fail("gap not shortened while the source has a backlog");
                if (check_long_gaps && gap_bytes < 12)
                    fail("gap shortened without a backlog");
            end
            if (frame_bytes_seen == 8)
                first_byte_cycle = tx_count;
            if (frame_bytes_seen < 2048 + 8)
                captured[frame_bytes_seen] = line_byte;
            frame_bytes_seen = frame_bytes_seen + 1;
        end else begin
            if (in_frame) begin
                in_frame  = 0;
                gap_bytes = 0;
                end_of_frame;
            end
            gap_bytes = gap_bytes + 1;
        end
    end

    always @(posedge tx_clk)
        if (tx_rst && (direct_ready || other_ready))
            fail("ready while the port is in reset");

    always @(posedge tx_clk)
        tx_count <= tx_count + 1;

    // Discard pulses, one per frame taken while the port is down
    integer direct_discards = 0;
    integer other_discards  = 0;

    always @(posedge tx_clk) begin
        if (direct_discard)
            direct_discards = direct_discards + 1;
        if (other_discard)
            other_discards = other_discards + 1;
    end

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    task automatic wait_idle(input integer cycles);
        integer quiet;
        begin
            quiet = 0;
            while (quiet < cycles) begin
                @(posedge tx_clk);
                if (direct_head == direct_tail && other_head == other_tail && !in_frame)
                    quiet = quiet + 1;
                else
                    quiet = 0;
            end
        end
    endtask

    task automatic read_counters(output integer frames, output integer bytes);
        begin
            @(posedge tx_clk);
            snapshot <= 1'b1;
            @(posedge tx_clk);
            snapshot <= 1'b0;
            @(posedge tx_clk);
            frames = counters_held[31:0];
            bytes  = counters_held[63:32];
        end
    endtask

    // Frames of 64 bytes arrive at line rate in the source clock, one every
    // 84 byte times, while the port sends them in its own clock.
    task automatic drift_run(input real source_ppm, input real tx_ppm, input integer count,
                             input integer first_id, input [8*16-1:0] name);
        integer i;
        integer short_before;
        integer normal_before;
        integer wire_before;
        real    expected_short;
        real    measured_short;
        begin
            set_ppm(source_ppm, tx_ppm);
            repeat (10) @(posedge tx_clk);
            short_before       = gaps_short;
            normal_before      = gaps_normal;
            wire_before        = frames_on_wire;
            direct_backlog_max = 0;
            for (i = 0; i < count; i = i + 1) begin
                queue_direct(first_id + i, 64);
                repeat (84) @(posedge source_clk);
            end
            wait_idle(50);
            expected_short = count * (source_ppm - tx_ppm) * 1.0e-6 * 84.0;
            measured_short = gaps_short - short_before;
            $display("%0s: source %0.0f ppm, tx %0.0f ppm, %0d frames sent, %0d on the wire, %0d gaps of 11 bytes (%0.1f expected), %0d of 12, peak backlog %0d frames",
                     name, source_ppm, tx_ppm, count, frames_on_wire - wire_before,
                     gaps_short - short_before, expected_short, gaps_normal - normal_before,
                     direct_backlog_max);
            if (frames_on_wire - wire_before != count)
                fail("frames lost in the drift run");
            if (direct_backlog_max > 2)
                fail("backlog grows in the drift run");
            if (measured_short < expected_short * 0.9 - 2.0 ||
                measured_short > expected_short * 1.1 + 2.0)
                fail("number of short gaps off the clock difference");
        end
    endtask

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    integer i;
    integer id;
    integer count_frames;
    integer count_bytes;
    integer want_frames;
    integer want_bytes;
    integer order_errors;

    initial begin
        if ($test$plusargs("wrong_expectation"))
            wrong_expectation = 1;

        repeat (5) @(posedge tx_clk);
        tx_rst <= 1'b0;
        repeat (20) @(posedge tx_clk);

        // ---- Framing and gap without backlog --------------------------------

        check_long_gaps = 1;
        for (i = 0; i < 6; i = i + 1) begin
            @(posedge tx_clk);
            offer_cycle = tx_count;
            queue_direct(1 + i, 64 + 97 * i);
            wait_idle(30);
            if (first_byte_cycle - offer_cycle != FIRST_BYTE_CYCLES) begin
                $display("ERROR offer to first byte after the SFD: %0d tx cycles, expected %0d",
                         first_byte_cycle - offer_cycle, FIRST_BYTE_CYCLES);
                errors = errors + 1;
            end
        end
        $display("offer to first byte after the SFD on an idle port: %0d tx cycles",
                 first_byte_cycle - offer_cycle);
        check_long_gaps = 0;
        if (frames_on_wire != 6)
            fail("framing frames missing");

        // ---- Back-to-back frames: gap shortened ------------------------------

        for (i = 0; i < 8; i = i + 1)
            queue_direct(10 + i, 64 + i);
        @(posedge tx_clk);
        wait (taken_count >= 8);
        check_short_gaps = 1;
        wait_idle(30);
        check_short_gaps = 0;
        if (gaps_short < 6)
            fail("no short gaps with a backlog");

        // ---- Merge alternation ----------------------------------------------

        // Both sources hold five frames; the port alternates whole frames and
        // a frame never waits for more than one frame of the other source.
        for (i = 0; i < 5; i = i + 1) begin
            queue_direct(100 + i, 64 + 200 * i);
            queue_other(200 + i, 1500 - 100 * i);
        end
        wait_idle(30);

        // The last frame before was direct, so the bypass source goes first.
        order_errors = 0;
        for (i = 0; i < 10; i = i + 1)
            if (taken_id[taken_count - 10 + i] != ((i % 2 == wrong_expectation) ? 200 + i / 2 : 100 + i / 2))
                order_errors = order_errors + 1;
        if (order_errors != 0)
            fail("merge did not alternate");
        $display("merge order: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                 taken_id[taken_count - 10], taken_id[taken_count - 9], taken_id[taken_count - 8],
                 taken_id[taken_count - 7], taken_id[taken_count - 6], taken_id[taken_count - 5],
                 taken_id[taken_count - 4], taken_id[taken_count - 3], taken_id[taken_count - 2],
                 taken_id[taken_count - 1]);

        // Only one source waiting: its frames follow each other directly.
        for (i = 0; i < 3; i = i + 1)
            queue_other(300 + i, 100);
        wait_idle(30);
        for (i = taken_count - 3; i < taken_count; i = i + 1)
            if (taken_id[i] != 300 + i - (taken_count - 3))
                fail("single source not served in order");

        // ---- Port down ------------------------------------------------------

        // A frame on the wire when the port goes down finishes; frames taken
        // while it is down are discarded whole.
        queue_direct(400, 1000);
        wait (in_frame);
        port_down <= 1'b1;
        queue_direct(401, 200);
        queue_other(402, 300);
        queue_direct(403, 64);
        repeat (3000) @(posedge tx_clk);
        if (!(direct_head == direct_tail && other_head == other_tail))
            fail("frames not taken while the port is down");
        port_down <= 1'b0;
        queue_direct(404, 128);
        wait_idle(30);
        for (i = 0; i < taken_count; i = i + 1)
            if ((taken_id[i] == 401 || taken_id[i] == 402 || taken_id[i] == 403) && !taken_discard[i])
                fail("frame not discarded while the port is down");
        $display("discard pulses while down: direct %0d, bypass %0d", direct_discards, other_discards);
        if (direct_discards != 2 || other_discards != 1)
            fail("discard pulses differ from the frames discarded");

        // ---- tx reset in mid-frame ------------------------------------------

        queue_direct(500, 1500);
        queue_direct(501, 200);
        wait (in_frame);
        repeat (300) @(posedge tx_clk);
        expect_truncation = 1;
        tx_rst <= 1'b1;
        repeat (4) @(posedge tx_clk);
        tx_rst <= 1'b0;
        // Frame 501 is offered in the first cycle after the reset; the port
        // takes it after a full gap.
        @(negedge tx_clk);
        if (!direct_valid || direct_ready)
            fail("first cycle after tx reset: frame not offered or taken before the gap");
        wait_idle(30);
        if (truncated != 1)
            fail("frame cut by tx reset not seen as truncated");
        if (gap_of_frame < 12)
            fail("gap after tx reset shorter than 12 bytes");

        // ---- Counters -------------------------------------------------------

        read_counters(count_frames, count_bytes);
        $display("counters: tx_frames %0d, tx_bytes %0d; on the wire %0d frames, %0d bytes",
                 count_frames, count_bytes, frames_on_wire, bytes_on_wire);
        if (count_frames != frames_on_wire || count_bytes != bytes_on_wire)
            fail("tx counters differ from the wire");

        // ---- Clock drift ----------------------------------------------------

        // A peer 100 ppm fast against a board oscillator 100 ppm slow leaves
        // a surplus of 200 ppm of 84 bytes per frame, about 298 frames/s. The
        // second run uses 2,500 ppm each way to show the mechanism at a
        // higher rate.
        drift_run(100.0, -100.0, 30000, 10000, "drift 200 ppm");
        drift_run(2500.0, -2500.0, 5000, 40000, "drift 5000 ppm");

        if (gaps_below_11 != 0)
            fail("gap shorter than 11 bytes");
        if (direct_discards != 2 || other_discards != 1)
            fail("discard pulse while the port is up");

        // ---- End ------------------------------------------------------------

        if (errors == 0) begin
            $display("PASS");
            $finish;
        end else begin
            $display("FAIL: %0d errors", errors);
            $fatal(1);
        end
    end

    initial begin
        #(64'd400_000_000_000);
        $display("FAIL: time-out");
        $fatal(1);
    end

endmodule
