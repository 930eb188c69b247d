// ============================================================================
// tb_rx_port.sv
// Self-checking rx_port testbench with RGMII-ID pin timing
// ============================================================================

`timescale 1ns / 1ps

`include "hcfw_defs.vh"

module tb_rx_port;

    // ------------------------------------------------------------------------
    // Pin timing
    // ------------------------------------------------------------------------

    // The PHY launches each nibble 2 ns before the RXC edge that samples it,
    // give or take SKEW_NS (RGMII-ID, 1.2 ns setup and hold at the pins).
    // CLOCK_INSERTION_NS stands for the RXC delay through the primary clock
    // network of the device, which DEL_VALUE in rgmii_rx compensates.
    parameter real HALF_PERIOD_NS     = 4.0;
    parameter real CLOCK_SHIFT_NS     = 2.0;
    parameter real SKEW_NS            = 0.8;
    parameter real CLOCK_INSERTION_NS = 1.4;
    parameter      DEL_VALUE          = 56;
    parameter      SEED               = 1;

    // ------------------------------------------------------------------------
    // Expected data
    // ------------------------------------------------------------------------

    localparam MAX_CYCLES    = 65536;
    localparam MAX_FRAMES    = 1024;
    localparam MAX_BYTES     = 65536;
    localparam MAX_SNAPSHOTS = 64;

    reg [12:0]  stimulus  [0:MAX_CYCLES-1];
    reg [163:0] frames    [0:MAX_FRAMES-1];
    reg [7:0]   data      [0:MAX_BYTES-1];
    reg [195:0] snapshots [0:MAX_SNAPSHOTS-1];
    reg [31:0]  sizes     [0:3];

    integer cycle_count;
    integer frame_count;
    integer snapshot_count;

    string folder;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        if (!$value$plusargs("cases=%s", folder))
            folder = ".";
        sizes[0] = 32'hx;
        $readmemh({folder, "/sizes.hex"}, sizes);
        if ((^sizes[0]) === 1'bx || sizes[0] > MAX_CYCLES || sizes[1] > MAX_FRAMES ||
            sizes[2] > MAX_BYTES || sizes[3] > MAX_SNAPSHOTS) begin
            $display("FAIL: no usable test cases in %s", folder);
            $finish_and_return(1);
        end
        cycle_count    = sizes[0];
        frame_count    = sizes[1];
        snapshot_count = sizes[3];
        $readmemh({folder, "/stimulus.hex"}, stimulus, 0, cycle_count - 1);
        $readmemh({folder, "/frames.hex"}, frames, 0, frame_count - 1);
        $readmemh({folder, "/data.hex"}, data, 0, sizes[2] - 1);
        $readmemh({folder, "/counters.hex"}, snapshots, 0, snapshot_count - 1);
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg        rxc = 1'b0;
    reg        rx_clk = 1'b0;
    reg        rx_rst = 1'b1;
    reg  [3:0] rgmii_rxd = 4'd0;
    reg        rgmii_rx_ctl = 1'b0;
    reg        snapshot = 1'b0;
    reg        snapshot_clear = 1'b0;

    wire [7:0]             frame_data;
    wire                   frame_valid;
    wire                   frame_start;
    wire                   frame_end;
    wire                   frame_good;
    wire [2:0]             frame_status;
    wire [`HDR_WIDTH-1:0]  header;
    wire [6*32-1:0]        counters_held;

    rx_port #(
        .DEL_VALUE (DEL_VALUE)
    ) dut (
        .rx_clk         (rx_clk),
        .rx_rst         (rx_rst),
        .rgmii_rxd      (rgmii_rxd),
        .rgmii_rx_ctl   (rgmii_rx_ctl),
        .frame_data     (frame_data),
        .frame_valid    (frame_valid),
        .frame_start    (frame_start),
        .frame_end      (frame_end),
        .frame_good     (frame_good),
        .frame_status   (frame_status),
        .header         (header),
        .snapshot       (snapshot),
        .snapshot_clear (snapshot_clear),
        .counters_held  (counters_held)
    );

    always @(rxc)
        rx_clk <= #(CLOCK_INSERTION_NS) rxc;

    // ------------------------------------------------------------------------
    // Checker state
    // ------------------------------------------------------------------------

    integer errors        = 0;
    integer frames_seen   = 0;
    integer bytes_seen    = 0;
    integer frame_bytes   = 0;
    integer frame_base    = 0;
    integer snapshots_run = 0;
    reg     in_frame      = 1'b0;
    reg     stimulus_done = 1'b0;
    reg     snapshot_request = 1'b0;
    reg     snapshot_request_clear = 1'b0;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR at %0t: %s", $time, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // RGMII driver
    // ------------------------------------------------------------------------

    integer seed = SEED;

    function automatic real skew;
        integer draw;
        begin
            draw = $random(seed) % 1001;
            skew = SKEW_NS * draw / 1000.0;
        end
    endfunction

    task automatic drive_half(input [3:0] nibble, input control, input reset,
                              input edge_level);
        real shift;
        begin
            // Each half period starts 1 ns before the nominal launch time
            shift = skew();
            #(1.0 + shift);
            rgmii_rxd    = nibble;
            rgmii_rx_ctl = control;
            rx_rst       = reset;
            #(CLOCK_SHIFT_NS - shift);
            rxc = edge_level;
            #(HALF_PERIOD_NS - CLOCK_SHIFT_NS - 1.0);
        end
    endtask

    integer line;
    reg [12:0] word;

    initial begin
        #(20.0);
        repeat (8)
            drive_half(4'hD, 1'b0, 1'b1, ~rxc);
        for (line = 0; line < cycle_count; line = line + 1) begin
            word = stimulus[line];
            if (word[12]) begin
                snapshot_request       = 1'b1;
                snapshot_request_clear = word[11];
            end
            drive_half(word[3:0], word[9], word[10], 1'b1);
            drive_half(word[7:4], word[9] ^ word[8], word[10], 1'b0);
        end
        repeat (64)
            drive_half(4'hD, 1'b0, 1'b0, ~rxc);
        stimulus_done = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Snapshots
    // ------------------------------------------------------------------------

    reg [31:0] sums [0:5];
    reg [31:0] held_value;
    reg [31:0] expected_value;
    reg [3:0]  mode;
    integer    k;

    initial
        for (k = 0; k < 6; k = k + 1)
            sums[k] = 32'd0;

    always @(posedge rx_clk)
        if (snapshot_request) begin
            snapshot_request = 1'b0;
            #(0.5);
            snapshot       = 1'b1;
            snapshot_clear = snapshot_request_clear;
            @(posedge rx_clk);
            #(0.5);
            snapshot = 1'b0;
            repeat (3)
                @(posedge rx_clk);
            #(0.5);
            if (snapshots_run >= snapshot_count)
                fail("more snapshots than expected");
            else begin
                mode = snapshots[snapshots_run][195:192];
                for (k = 0; k < 6; k = k + 1) begin
                    held_value     = counters_held[32*k +: 32];
                    expected_value = snapshots[snapshots_run][32*k +: 32];
                    if (mode == 4'd1)
                        sums[k] = sums[k] + held_value;
                    else if (mode == 4'd2) begin
                        if (sums[k] + held_value !== expected_value)
                            fail($sformatf("snapshot %0d counter %0d: sum %0d, expected %0d",
                                           snapshots_run, k, sums[k] + held_value,
                                           expected_value));
                        sums[k] = 32'd0;
                    end else if (held_value !== expected_value)
                        fail($sformatf("snapshot %0d counter %0d: %0d, expected %0d",
                                       snapshots_run, k, held_value, expected_value));
                end
            end
            snapshots_run = snapshots_run + 1;
        end

    // ------------------------------------------------------------------------
    // Frame checks
    // ------------------------------------------------------------------------

    reg [163:0] expected;
    reg [2:0]   expected_status;
    reg [15:0]  expected_length;

    // A frame cut by rx_rst leaves without frame_end; its expected entry
    // carries status 7 and the bytes sent before the reset.
    always @(negedge rx_clk) begin
        if (rx_rst && in_frame) begin
            expected = frames[frames_seen];
            if (expected[162:160] != 3'd7)
                fail($sformatf("frame %0d cut by reset", frames_seen));
            in_frame    = 1'b0;
            bytes_seen  = bytes_seen + expected[159:144];
            frames_seen = frames_seen + 1;
        end

        if ((^{frame_valid, frame_start, frame_end, frame_good}) === 1'bx && !rx_rst)
            fail("unknown frame control");

        if (!frame_valid && (frame_start || frame_end))
            fail("frame_start or frame_end without frame_valid");

        if (frame_valid) begin
            if (frame_start) begin
                if (in_frame)
                    fail("frame_start inside a frame");
                in_frame    = 1'b1;
                frame_bytes = 0;
                frame_base  = bytes_seen;
            end else if (!in_frame)
                fail("frame_valid outside a frame");

            if (frames_seen >= frame_count)
                fail("more frame bytes than expected");
            else if (frame_data !== data[frame_base + frame_bytes])
                fail($sformatf("frame %0d byte %0d: %02x, expected %02x",
                               frames_seen, frame_bytes, frame_data,
                               data[frame_base + frame_bytes]));
            frame_bytes = frame_bytes + 1;

            if (frame_end) begin
                expected        = frames[frames_seen];
                expected_status = expected[162:160];
                expected_length = expected[159:144];
                if (expected_status == 3'd7)
                    fail($sformatf("frame %0d: frame_end after reset", frames_seen));
                if (frame_bytes != expected_length)
                    fail($sformatf("frame %0d: %0d bytes, expected %0d",
                                   frames_seen, frame_bytes, expected_length));
                if (frame_status !== expected_status)
                    fail($sformatf("frame %0d: status %0d, expected %0d",
                                   frames_seen, frame_status, expected_status));
                if (frame_good !== (expected_status == 3'd0))
                    fail($sformatf("frame %0d: frame_good %b", frames_seen, frame_good));
                if (expected_status == 3'd0 && header !== expected[143:0])
                    fail($sformatf("frame %0d: header %036x, expected %036x",
                                   frames_seen, header, expected[143:0]));
                in_frame    = 1'b0;
                bytes_seen  = bytes_seen + expected_length;
                frames_seen = frames_seen + 1;
            end
        end else if (in_frame)
            fail("gap inside a frame");

        if (!frame_end && frame_good)
            fail("frame_good outside frame_end");
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    integer violations;

    initial begin
        wait (stimulus_done);
        violations = dut.rgmii.lane[0].capture.violations +
                     dut.rgmii.lane[1].capture.violations +
                     dut.rgmii.lane[2].capture.violations +
                     dut.rgmii.lane[3].capture.violations +
                     dut.rgmii.lane[4].capture.violations;
        if (violations != 0 || frames_seen != frame_count || snapshots_run != snapshot_count)
            errors = errors + 1;
        $display("%0d of %0d frames, %0d of %0d snapshots, %0d IDDRX1F setup or hold violations, %0d errors",
                 frames_seen, frame_count, snapshots_run, snapshot_count, violations, errors);
        if (errors == 0) begin
            $display("PASS");
            $finish_and_return(0);
        end else begin
            $display("FAIL");
            $finish_and_return(1);
        end
    end

endmodule
