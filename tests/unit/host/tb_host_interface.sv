// ============================================================================
// tb_host_interface.sv
// Self-checking testbench of the host interface
// ============================================================================

`timescale 1ns / 1ps

`include "hcfw_defs.vh"
`include "hcfw_result.vh"

module tb_host_interface;

    parameter VARIANT    = "A";
    parameter FLIP_GUARD = 64;

    localparam IS_A          = (VARIANT == "A");
    localparam IMAGE_WORDS   = IS_A ? 1541 : 3077;
    localparam RULES         = IS_A ? 256 : 512;
    localparam CHECK_LATENCY = 12;
    localparam READ_LATENCY  = 12;
    localparam SCK_HALF      = 40;

    // ------------------------------------------------------------------------
    // Register addresses and codes
    // ------------------------------------------------------------------------

    localparam [15:0] ID              = 16'h0000;
    localparam [15:0] VERSION         = 16'h0001;
    localparam [15:0] STATUS          = 16'h0002;
    localparam [15:0] RESET           = 16'h0003;
    localparam [15:0] IRQ_STATUS      = 16'h0004;
    localparam [15:0] IRQ_ENABLE      = 16'h0005;
    localparam [15:0] LOAD_CONTROL    = 16'h0010;
    localparam [15:0] LOAD_DATA       = 16'h0011;
    localparam [15:0] LOAD_STATUS     = 16'h0012;
    localparam [15:0] COMMIT          = 16'h0013;
    localparam [15:0] COMMIT_STATUS   = 16'h0014;
    localparam [15:0] ACTIVE_CRC      = 16'h0015;
    localparam [15:0] IDLE_TCP        = 16'h0020;
    localparam [15:0] HASH_SECRET0    = 16'h0026;
    localparam [15:0] TABLE_STATUS    = 16'h002B;
    localparam [15:0] DROP_LOG_STATUS = 16'h0030;
    localparam [15:0] DROP_LOG_DATA   = 16'h0031;
    localparam [15:0] COUNTER_CONTROL = 16'h0040;
    localparam [15:0] COUNTER_STATUS  = 16'h0041;
    localparam [15:0] MDIO_COMMAND    = 16'h0200;
    localparam [15:0] MDIO_STATUS     = 16'h0201;

    localparam [1:0] STATE_ACK  = 2'd2;
    localparam [1:0] STATE_NACK = 2'd3;

    // ------------------------------------------------------------------------
    // Checking
    // ------------------------------------------------------------------------

    integer errors = 0;
    integer checks = 0;
    string  plant  = "";

    task automatic check(input bit condition, input string message);
        checks++;
        if (!condition) begin
            errors++;
            $display("FAIL %0t: %s", $time, message);
        end
    endtask

    task automatic section(input string name);
        $display("---- %s (%0t)", name, $time);
    endtask

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg clk      = 1'b0;
    reg core_rst = 1'b1;

    always #5 clk = ~clk;

    reg  spi_sck  = 1'b0;
    reg  spi_cs_n = 1'b1;
    reg  spi_mosi = 1'b0;
    wire spi_miso;
    wire spi_miso_oe;
    wire host_irq_n;
    wire mdc;
    wire mdio_out;
    wire mdio_oe;
    wire mdio_in;

    wire [15:0]            lane_write_enable;
    wire [5:0]             lane_write_address;
    wire [`RULE_WIDTH-1:0] lane_write_data;
    wire [3:0]             lane_check_lane;
    wire [5:0]             lane_check_address;
    reg  [`RULE_WIDTH-1:0] lane_check_data;
    wire                   engines_enable;
    wire                   bank_select;
    wire                   rules_valid;
    wire [7:0]             default_forward_bank0;
    wire [7:0]             default_forward_bank1;

    wire [14:0]  idle_tcp;
    wire [14:0]  idle_embryonic;
    wire [14:0]  idle_other;
    wire [14:0]  linger;
    wire [15:0]  limit_rate;
    wire [15:0]  limit_burst;
    wire [127:0] hash_secret;
    wire         scrub_pulse;

    wire [7:0] rx_reset_request;
    wire       tx_reset_request;
    wire       core_reset_request;
    wire       state_reset_request;

    reg  [7:0]            port_up       = 8'hFF;
    wire [7:0]            port_up_core;
    reg                   scrubbing     = 1'b0;
    reg  [17:0]           live_entries  = 18'd1234;
    reg  [4:0]            stash_entries = 5'd0;
    reg  [1:0]            phy_irq_n     = 2'b11;
    wire                  snapshot_pulse;
    wire                  snapshot_clear;
    reg  [8*7*32-1:0]     rx_port_counters;
    reg  [8*7*32-1:0]     tx_port_counters;
    reg  [8*32-1:0]       global_counters;

    wire                  counter_read_left;
    wire [15:0]           counter_address_left;
    wire                  counter_valid_left;
    wire [31:0]           counter_data_left;
    wire                  counter_read_right;
    wire [15:0]           counter_address_right;
    wire                  counter_valid_right;
    wire [31:0]           counter_data_right;

    reg                   res_valid = 1'b0;
    wire                  res_ready;
    reg  [`RES_WIDTH-1:0] res_data  = 0;
    wire                  ver_valid;
    reg                   ver_ready = 1'b1;
    wire [`VER_WIDTH-1:0] ver_data;

    host_interface #(
        .VARIANT           (VARIANT),
        .FLIP_GUARD_CYCLES (FLIP_GUARD)
    ) dut (
        .core_clk              (clk),
        .core_rst              (core_rst),
        .spi_sck               (spi_sck),
        .spi_cs_n              (spi_cs_n),
        .spi_mosi              (spi_mosi),
        .spi_miso              (spi_miso),
        .spi_miso_oe           (spi_miso_oe),
        .host_irq_n            (host_irq_n),
        .mdc                   (mdc),
        .mdio_out              (mdio_out),
        .mdio_oe               (mdio_oe),
        .mdio_in               (mdio_in),
        .lane_write_enable     (lane_write_enable),
        .lane_write_address    (lane_write_address),
        .lane_write_data       (lane_write_data),
        .lane_check_lane       (lane_check_lane),
        .lane_check_address    (lane_check_address),
        .lane_check_data       (lane_check_data),
        .engines_enable        (engines_enable),
        .bank_select           (bank_select),
        .rules_valid           (rules_valid),
        .default_forward_bank0 (default_forward_bank0),
        .default_forward_bank1 (default_forward_bank1),
        .idle_tcp              (idle_tcp),
        .idle_embryonic        (idle_embryonic),
        .idle_other            (idle_other),
        .linger                (linger),
        .limit_rate            (limit_rate),
        .limit_burst           (limit_burst),
        .hash_secret           (hash_secret),
        .scrub_pulse           (scrub_pulse),
        .rx_reset_request      (rx_reset_request),
        .tx_reset_request      (tx_reset_request),
        .core_reset_request    (core_reset_request),
        .state_reset_request   (state_reset_request),
        .pll_lock              (2'b11),
        .scrubbing             (scrubbing),
        .live_entries          (live_entries),
        .stash_entries         (stash_entries),
        .rx_clock_good         (8'hFF),
        .port_up               (port_up_core),
        .phy_irq_n             (phy_irq_n),
        .snapshot_pulse        (snapshot_pulse),
        .snapshot_clear        (snapshot_clear),
        .global_counters       (global_counters),
        .counter_read          (counter_read_left),
        .counter_address       (counter_address_left),
        .counter_data_valid    (counter_valid_left),
        .counter_data          (counter_data_left),
        .res_valid             (res_valid),
        .res_ready             (res_ready),
        .res_data              (res_data),
        .ver_valid             (ver_valid),
        .ver_ready             (ver_ready),
        .ver_data              (ver_data)
    );

    // ------------------------------------------------------------------------
    // Port up synchronizers, reset with the core as in the top level
    // ------------------------------------------------------------------------

    genvar port_index;
    generate
        for (port_index = 0; port_index < 8; port_index++) begin : port_up_sync
            sync_bit sync (
                .clk (clk),
                .rst (core_rst),
                .d   (port_up[port_index]),
                .q   (port_up_core[port_index])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Register map alone, driven at its bus
    // ------------------------------------------------------------------------

    // The SPI port spaces a counter read far from the COUNTER_CONTROL write
    // that starts a snapshot, so only a bus driven directly can fetch a
    // counter word while the snapshot runs.
    reg         alone_write   = 1'b0;
    reg         alone_read    = 1'b0;
    reg  [15:0] alone_address = 16'd0;
    reg  [31:0] alone_data    = 32'd0;
    wire        alone_counter_read;

    host_regs #(
        .VARIANT (VARIANT)
    ) regs_alone (
        .clk                 (clk),
        .rst                 (core_rst),
        .bus_write           (alone_write),
        .bus_read            (alone_read),
        .bus_read_taken      (1'b0),
        .bus_address         (alone_address),
        .bus_write_data      (alone_data),
        .bus_read_data       (),
        .bus_address_fixed   (),
        .cs_rise             (1'b0),
        .host_irq_n          (),
        .load_start          (),
        .load_word_valid     (),
        .load_word           (),
        .commit_request      (),
        .commit_expected     (),
        .bytes_received      (16'd0),
        .length_reached      (1'b0),
        .crc_ok              (1'b0),
        .shadow_complete     (1'b0),
        .commit_state        (2'd0),
        .nack_code           (4'd0),
        .commit_count        (16'd0),
        .active_crc          (32'd0),
        .commit_done         (1'b0),
        .crc_failure         (1'b0),
        .rules_valid         (1'b0),
        .engines_enable      (1'b1),
        .bank_check_failed   (1'b0),
        .drop_log_word       (32'd0),
        .drop_log_fetch      (),
        .drop_log_advance    (),
        .drop_log_waiting    (9'd0),
        .drop_log_lost       (16'd0),
        .mdio_start          (),
        .mdio_op             (),
        .mdio_phy            (),
        .mdio_register       (),
        .mdio_write_data     (),
        .mdio_busy           (1'b0),
        .mdio_read_data      (16'd0),
        .idle_tcp            (),
        .idle_embryonic      (),
        .idle_other          (),
        .linger              (),
        .limit_rate          (),
        .limit_burst         (),
        .hash_secret         (),
        .scrub_pulse         (),
        .rx_reset_request    (),
        .tx_reset_request    (),
        .core_reset_request  (),
        .state_reset_request (),
        .pll_lock            (2'b11),
        .scrubbing           (1'b0),
        .live_entries        (18'd0),
        .stash_entries       (5'd0),
        .rx_clock_good       (8'hFF),
        .port_up             (8'hFF),
        .phy_irq_n           (2'b11),
        .snapshot_pulse      (),
        .snapshot_clear      (),
        .counter_read        (alone_counter_read),
        .counter_address     (),
        .counter_data_valid  (1'b0),
        .counter_data        (32'd0)
    );

    // Cycles from a bus fetch to the counter read request, and whether the
    // snapshot was done when the request left
    integer alone_cycle         = 0;
    integer alone_fetch_cycle   = 0;
    integer alone_request_cycle = 0;
    integer alone_requests      = 0;
    bit     alone_request_done  = 0;

    always @(posedge clk) begin
        alone_cycle++;
        if (alone_read)
            alone_fetch_cycle = alone_cycle;
        if (alone_counter_read) begin
            alone_request_cycle = alone_cycle;
            alone_request_done  = regs_alone.snapshot_done;
            alone_requests++;
        end
    end

    task automatic alone_access(input bit write, input [15:0] address, input [31:0] data);
        @(negedge clk);
        alone_address = address;
        alone_data    = data;
        alone_write   = write;
        alone_read    = ~write;
        @(negedge clk);
        alone_write   = 1'b0;
        alone_read    = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Port nodes of the counter read chain, wired as in the top level
    // ------------------------------------------------------------------------

    counter_read_node #(
        .KIND       ("PORTS"),
        .FIRST_PORT (0)
    ) counter_node_left (
        .clk            (clk),
        .rst            (core_rst),
        .read_in        (counter_read_left),
        .address_in     (counter_address_left),
        .read_out       (counter_read_right),
        .address_out    (counter_address_right),
        .data_valid_in  (counter_valid_right),
        .data_in        (counter_data_right),
        .data_valid_out (counter_valid_left),
        .data_out       (counter_data_left),
        .words          ({tx_port_counters[0 +: 4*7*32], rx_port_counters[0 +: 4*7*32]})
    );

    counter_read_node #(
        .KIND       ("PORTS"),
        .FIRST_PORT (4),
        .LAST       (1)
    ) counter_node_right (
        .clk            (clk),
        .rst            (core_rst),
        .read_in        (counter_read_right),
        .address_in     (counter_address_right),
        .read_out       (),
        .address_out    (),
        .data_valid_in  (1'b0),
        .data_in        (32'd0),
        .data_valid_out (counter_valid_right),
        .data_out       (counter_data_right),
        .words          ({tx_port_counters[4*7*32 +: 4*7*32], rx_port_counters[4*7*32 +: 4*7*32]})
    );

    // ------------------------------------------------------------------------
    // Lane RAM model with the read-back latency of the rule engines
    // ------------------------------------------------------------------------

    reg [`RULE_WIDTH-1:0] lane_ram [0:1023];
    reg [9:0]             check_index;
    reg [`RULE_WIDTH-1:0] check_stage [2:CHECK_LATENCY-1];
    integer               ram_index;
    integer               write_lane;
    integer               stage_index;

    initial
        for (ram_index = 0; ram_index < 1024; ram_index++)
            lane_ram[ram_index] = 0;

    always @(posedge clk) begin
        for (write_lane = 0; write_lane < 16; write_lane++)
            if (lane_write_enable[write_lane])
                lane_ram[{write_lane[3:0], lane_write_address}] <= lane_write_data;
        check_index     <= {lane_check_lane, lane_check_address};
        check_stage[2]  <= lane_ram[check_index];
        for (stage_index = 3; stage_index < CHECK_LATENCY; stage_index++)
            check_stage[stage_index] <= check_stage[stage_index-1];
        lane_check_data <= check_stage[CHECK_LATENCY-1];
    end

    // ------------------------------------------------------------------------
    // Lane write monitor
    // ------------------------------------------------------------------------

    reg [191:0] expected_lanes [0:511];
    integer     expect_index      = 0;
    bit         expect_lanes      = 0;
    integer     lane_writes       = 0;
    time        last_lane_write   = 0;
    time        first_write_after = 0;
    time        flip_time         = 0;
    reg         bank_last         = 1'b0;
    integer     lane_number;
    integer     monitor_lane;

    always @(posedge clk) begin
        if (bank_select !== bank_last) begin
            flip_time         = $time;
            first_write_after = 0;
        end
        bank_last <= bank_select;

        if (|lane_write_enable) begin
            lane_writes++;
            last_lane_write = $time;
            if (first_write_after == 0)
                first_write_after = $time;
            lane_number = 0;
            for (monitor_lane = 0; monitor_lane < 16; monitor_lane++)
                if (lane_write_enable[monitor_lane])
                    lane_number = monitor_lane;
            check((lane_write_enable & (lane_write_enable - 16'd1)) == 16'd0,
                  "lane write enable is not one-hot");
            check(lane_write_address[5] == ~bank_select, "lane write outside the shadow bank");
            check($time - flip_time > FLIP_GUARD * 10 || flip_time == 0,
                  $sformatf("lane write %0t after a flip, inside the guard", $time - flip_time));
            if (expect_lanes) begin
                check(lane_number == expected_lanes[expect_index][191:188] &&
                      lane_write_address[4:0] == expected_lanes[expect_index][184:180] &&
                      lane_write_data == expected_lanes[expect_index][179:0],
                      $sformatf("rule %0d written to lane %0d word %0d, expected lane %0d word %0d%s",
                                expect_index, lane_number, lane_write_address[4:0],
                                expected_lanes[expect_index][191:188],
                                expected_lanes[expect_index][184:180],
                                lane_write_data == expected_lanes[expect_index][179:0]
                                    ? "" : " with other data"));
                expect_index++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Continuous properties
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (spi_miso_oe !== ~spi_cs_n)
            check(0, "MISO enable differs from CS_N");
        if (!engines_enable && !core_rst && dut.loader.check_state > 3'd1 &&
            dut.loader.check_state < 3'd6 && lane_check_address[5] !== bank_select)
            check(0, "re-check reads the shadow bank");
        if (core_rst && res_ready !== 1'b0)
            check(0, "result FIFO read while in reset");
        if (dut.loader.rule_ends === 1'b1 && dut.loader.write_pending === 1'b1)
            check(0, "rule completed over a held write");
    end

    // ------------------------------------------------------------------------
    // SPI host
    // ------------------------------------------------------------------------

    reg [7:0] spi_out [0:16383];
    reg [7:0] spi_in  [0:16383];
    time      miso_changed = 0;
    bit       miso_timing  = 0;

    always @(spi_miso)
        miso_changed = $time;

    // The host samples MISO at each SCK rise and needs 20 ns of setup, which
    // leaves room for pad and board delays outside this model.
    task automatic spi_run(input integer length);
        integer i;
        integer b;
        spi_cs_n = 1'b0;
        #(SCK_HALF);
        for (i = 0; i < length; i++)
            for (b = 7; b >= 0; b--) begin
                spi_mosi = spi_out[i][b];
                #(SCK_HALF);
                spi_sck = 1'b1;
                spi_in[i][b] = spi_miso;
                if (miso_timing)
                    check($time - miso_changed >= 20, "MISO setup below 20 ns");
                #(SCK_HALF);
                spi_sck = 1'b0;
            end
        #(SCK_HALF);
        spi_cs_n = 1'b1;
        #(2 * SCK_HALF);
    endtask

    task automatic reg_write(input [15:0] address, input [31:0] data);
        spi_out[0] = 8'h02;
        {spi_out[1], spi_out[2]} = address;
        {spi_out[3], spi_out[4], spi_out[5], spi_out[6]} = data;
        spi_run(7);
    endtask

    task automatic reg_read(input [15:0] address, output [31:0] data);
        integer i;
        spi_out[0] = 8'h03;
        {spi_out[1], spi_out[2]} = address;
        for (i = 3; i < 8; i++)
            spi_out[i] = 8'h00;
        miso_timing = 1;
        spi_run(8);
        miso_timing = 0;
        data = {spi_in[4], spi_in[5], spi_in[6], spi_in[7]};
    endtask

    // Burst read of count words into burst[]
    reg [31:0] burst [0:63];

    task automatic reg_read_burst(input [15:0] address, input integer count);
        integer i;
        spi_out[0] = 8'h03;
        {spi_out[1], spi_out[2]} = address;
        for (i = 3; i < 4 + 4 * count; i++)
            spi_out[i] = 8'h00;
        miso_timing = 1;
        spi_run(4 + 4 * count);
        miso_timing = 0;
        for (i = 0; i < count; i++)
            burst[i] = {spi_in[4 + 4 * i], spi_in[5 + 4 * i], spi_in[6 + 4 * i], spi_in[7 + 4 * i]};
    endtask

    // ------------------------------------------------------------------------
    // Images
    // ------------------------------------------------------------------------

    string     vectors;
    reg [31:0] image [0:4095];

    task automatic open_image(input string name, input bit expect_placement);
        string path;
        path = $sformatf("%s/%s_%s.hex", vectors, VARIANT, name);
        $readmemh(path, image, 0, IMAGE_WORDS - 1);
        path = $sformatf("%s/%s_%s.lanes", vectors, VARIANT, name);
        $readmemh(path, expected_lanes, 0, RULES - 1);
        expect_index = 0;
        expect_lanes = expect_placement;
    endtask

    // Sends words first..last of the open image in one LOAD_DATA transaction
    task automatic send_words(input integer first, input integer last);
        integer i;
        spi_out[0] = 8'h02;
        {spi_out[1], spi_out[2]} = LOAD_DATA;
        for (i = first; i <= last; i++)
            {spi_out[3 + 4 * (i - first)], spi_out[4 + 4 * (i - first)],
             spi_out[5 + 4 * (i - first)], spi_out[6 + 4 * (i - first)]} = image[i];
        spi_run(3 + 4 * (last - first + 1));
    endtask

    task automatic load_image(input string name, input bit expect_placement);
        open_image(name, expect_placement);
        reg_write(LOAD_CONTROL, 32'd1);
        send_words(0, IMAGE_WORDS - 1);
        if (expect_placement)
            check(expect_index == RULES,
                  $sformatf("%s: %0d lane writes, expected %0d", name, expect_index, RULES));
        expect_lanes = 0;
    endtask

    task automatic commit(input [15:0] expected, output [31:0] status);
        reg_write(COMMIT, {16'd0, expected});
        reg_read(COMMIT_STATUS, status);
    endtask

    function automatic string describe(input [31:0] status);
        return $sformatf("state %0d code %0d count %0d", status[1:0], status[7:4], status[31:16]);
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    // The top level holds core_rst for a while on core_reset_request. This
    // model holds it 16 cycles.
    time request_time = 0;
    time cs_rise_time = 0;
    bit  auto_reset   = 1;

    always @(posedge spi_cs_n)
        cs_rise_time = $time;

    always @(posedge clk)
        if (core_reset_request && auto_reset) begin
            request_time = $time;
            core_rst <= 1'b1;
            repeat (16) @(posedge clk);
            core_rst <= 1'b0;
        end

    task automatic pulse_core_reset();
        @(posedge clk);
        core_rst <= 1'b1;
        repeat (16) @(posedge clk);
        core_rst <= 1'b0;
    endtask

    task automatic wait_recheck();
        integer cycles;
        cycles = 0;
        while (!engines_enable && cycles < 100000) begin
            @(posedge clk);
            cycles++;
        end
        check(engines_enable, "engines not enabled after the re-check");
    endtask

    // ------------------------------------------------------------------------
    // MDIO PHY model
    // ------------------------------------------------------------------------

    localparam [4:0] PHY_ADDRESS = 5'd1;

    reg [63:0] mdio_frame     = 0;
    integer    mdio_bits      = 0;
    reg        phy_drive      = 1'b0;
    reg        phy_bit        = 1'b1;
    reg [15:0] phy_register   = 16'h1234;
    reg [15:0] phy_written    = 16'h0000;
    time       mdc_last_rise  = 0;
    time       mdc_min_period = 1000000;

    reg [1:0] mdio_frame_op  = 2'b00;
    reg [4:0] mdio_frame_phy = 5'd0;

    assign mdio_in = phy_drive ? phy_bit : (mdio_oe ? mdio_out : 1'b1);

    // The PHY samples on each MDC rise. After the register address it
    // answers a read with the second turnaround bit and the data, each driven
    // 100 ns after a rising edge.
    always @(posedge mdc) begin
        if (mdc_last_rise != 0 && $time - mdc_last_rise < mdc_min_period)
            mdc_min_period = $time - mdc_last_rise;
        mdc_last_rise = $time;

        mdio_frame = {mdio_frame[62:0], mdio_in};
        mdio_bits++;

        if (mdio_bits == 46) begin
            mdio_frame_op  = mdio_frame[11:10];
            mdio_frame_phy = mdio_frame[9:5];
        end

        if (mdio_bits >= 47 && mdio_bits < 64 && mdio_frame_op == 2'b10 &&
            mdio_frame_phy == PHY_ADDRESS) begin
            #100;
            phy_drive = 1'b1;
            phy_bit   = (mdio_bits == 47) ? 1'b0 : phy_register[63 - mdio_bits];
        end else if (mdio_bits >= 64) begin
            #100;
            phy_drive = 1'b0;
        end
    end

    task automatic mdio_access(input [1:0] op, input [4:0] register, input [15:0] data,
                               output [31:0] status);
        integer polls;
        mdio_bits  = 0;
        mdio_frame = 0;
        reg_write(MDIO_COMMAND, {op, PHY_ADDRESS, register, 4'd0, data});
        polls = 0;
        status = 32'h80000000;
        while (status[31] && polls < 100) begin
            reg_read(MDIO_STATUS, status);
            polls++;
        end
        check(!status[31], "MDIO still busy");
    endtask

    // ------------------------------------------------------------------------
    // Result FIFO driver and verdict sink
    // ------------------------------------------------------------------------

    reg [`VER_WIDTH-1:0] expected_verdicts [0:1023];
    integer              verdicts_in  = 0;
    integer              verdicts_out = 0;

    always @(posedge clk)
        if (ver_valid && ver_ready) begin
            check(ver_data == expected_verdicts[verdicts_out],
                  $sformatf("verdict %0d is %h, expected %h", verdicts_out, ver_data,
                            expected_verdicts[verdicts_out]));
            verdicts_out++;
        end

    function automatic [`RES_WIDTH-1:0] result(input [2:0] port, input [11:0] seq,
                                               input [1:0] egress, input [3:0] reason);
        reg [`RES_WIDTH-1:0] value;
        value = 0;
        value[`RES_VERDICT]      = {port, seq, egress, reason, 3'd0};
        value[`RES_PROTOCOL]     = 8'd6;
        value[`RES_INSIDE_ADDR]  = 32'h0A000001;
        value[`RES_OUTSIDE_ADDR] = 32'hC6336407;
        value[`RES_INSIDE_PORT]  = 16'd1000;
        value[`RES_OUTSIDE_PORT] = 16'd2000;
        return value;
    endfunction

    task automatic push_result(input [`RES_WIDTH-1:0] value);
        @(negedge clk);
        res_data  = value;
        res_valid = 1'b1;
        expected_verdicts[verdicts_in] = value[`RES_VERDICT];
        verdicts_in++;
        @(posedge clk);
        while (!res_ready)
            @(posedge clk);
        @(negedge clk);
        res_valid = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Held counter model
    // ------------------------------------------------------------------------

    // Each snapshot pulse gives every held counter a new value, which carries
    // the snapshot number in bits 23:16, and records the clear level.
    integer p;
    integer i;
    integer snapshots      = 0;
    bit     clear_at_pulse = 0;
    integer model_port;
    integer model_index;

    function automatic [31:0] held_word(input [3:0] bank, input integer port, input integer index,
                                        input integer number);
        return {bank, 4'd0, number[7:0], port[7:0], index[7:0]};
    endfunction

    always @(posedge clk)
        if (snapshot_pulse) begin
            snapshots      <= snapshots + 1;
            clear_at_pulse <= snapshot_clear;
        end

    always @* begin
        for (model_port = 0; model_port < 8; model_port++)
            for (model_index = 0; model_index < 7; model_index++) begin
                rx_port_counters[(model_port * 7 + model_index) * 32 +: 32] =
                    held_word(4'hA, model_port, model_index, snapshots);
                tx_port_counters[(model_port * 7 + model_index) * 32 +: 32] =
                    held_word(4'hB, model_port, model_index, snapshots);
            end
        for (model_index = 0; model_index < 8; model_index++)
            global_counters[model_index * 32 +: 32] = held_word(4'hC, 0, model_index, snapshots);
    end

    // Port counter i of a port as the register map places it, for the rx and
    // tx indices only
    function automatic [31:0] expected_port_counter(input integer port, input integer index);
        integer tx_index;
        tx_index = (index == 13 && plant == "counter") ? 2 : index - 10;
        case (index)
            7, 8:       return held_word(4'hB, port, index - 7, snapshots);
            12, 13, 14: return held_word(4'hB, port, tx_index, snapshots);
            default:    return held_word(4'hA, port, index, snapshots);
        endcase
    endfunction

    function automatic bit verdict_index(input integer index);
        return index == 9 || index == 10 || index == 11 || index == 15;
    endfunction

    // ------------------------------------------------------------------------
    // Counter read latency
    // ------------------------------------------------------------------------

    // Core cycles from the fetch strobe of the SPI port to the load of a
    // counter word into the read data register
    integer cycle          = 0;
    integer fetch_cycle    = 0;
    integer read_latency   = -1;
    integer latency_misses = 0;

    always @(posedge clk) begin
        cycle++;
        if (dut.spi.bus_read)
            fetch_cycle = cycle;
        if (dut.regs.counter_data_valid && dut.regs.counter_selected) begin
            read_latency = cycle - fetch_cycle;
            if (read_latency != READ_LATENCY + (plant == "latency" ? 1 : 0))
                latency_misses++;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    reg [31:0] value;
    reg [31:0] status;
    reg [31:0] crc_full;
    reg [31:0] crc_basic;
    reg [7:0]  default_full;
    reg [7:0]  default_basic;
    reg        bank_before;
    integer    count;
    integer    writes_before;
    time       write_time;
    time       pulse_time;
    time       done_time;

    initial begin
        if (!$value$plusargs("vectors=%s", vectors)) begin
            $display("FAIL: +vectors=DIR not given");
            $fatal(1);
        end
        if (!$value$plusargs("plant=%s", plant))
            plant = "";
        $timeformat(-9, 0, " ns", 12);

        open_image("full", 0);
        crc_full     = image[IMAGE_WORDS - 1];
        default_full = image[2][31:24];
        open_image("basic", 0);
        crc_basic     = image[IMAGE_WORDS - 1];
        default_basic = image[2][31:24];

        repeat (20) @(posedge clk);
        core_rst <= 1'b0;
        repeat (20) @(posedge clk);

        // --------------------------------------------------------------------
        section("identification and configuration defaults");
        reg_read(ID, value);
        check(value == 32'h48434657, $sformatf("ID reads %h", value));
        reg_read(VERSION, value);
        check(value[7:0] == (IS_A ? 8'h0A : 8'h0B) && value[15:8] == 8'h01,
              $sformatf("VERSION reads %h", value));
        reg_read(COMMIT_STATUS, value);
        check(value == 32'd0, $sformatf("COMMIT_STATUS reads %h after configuration", value));
        check(!rules_valid && engines_enable, "configuration state of the rule side");
        reg_read(IDLE_TCP, value);
        check(value == 32'd3600, $sformatf("IDLE_TCP reads %0d", value));
        reg_write(IDLE_TCP, 32'd20000);
        reg_read(IDLE_TCP, value);
        check(value == 32'd16383 && idle_tcp == 15'd16383, "IDLE_TCP is not limited to 16383");
        reg_write(IRQ_ENABLE, 32'h1F);

        // --------------------------------------------------------------------
        section("load, lane placement and commit");
        load_image("full", 1);
        reg_read(LOAD_STATUS, value);
        check(value[15:0] == IMAGE_WORDS * 4 && value[16] && value[17] && value[18],
              $sformatf("LOAD_STATUS reads %h after a full load", value));
        commit(16'd0, status);
        check(status[1:0] == STATE_ACK && status[31:16] == 16'd1,
              $sformatf("first commit: %s", describe(status)));
        check(bank_select == 1'b1 && rules_valid, "first commit did not flip to bank 1");
        check(default_forward_bank1 == default_full, "default actions of bank 1");
        reg_read(ACTIVE_CRC, value);
        check(value == crc_full, $sformatf("ACTIVE_CRC reads %h, image CRC %h", value, crc_full));
        check(!host_irq_n, "commit done does not drive the interrupt pin");
        reg_read(IRQ_STATUS, value);
        check(value[0], "IRQ_STATUS commit done not set");
        reg_write(IRQ_STATUS, 32'h1);
        reg_read(IRQ_STATUS, value);
        check(!value[0] && host_irq_n, "IRQ_STATUS commit done not cleared by writing 1");

        // --------------------------------------------------------------------
        section("repeated commit after a lost ACK (model counterexample 3)");
        commit(16'd0, status);
        check(status[1:0] == STATE_NACK &&
              status[7:4] == (plant == "commit" ? `NACK_INCOMPLETE : `NACK_COUNT) &&
              status[31:16] == 16'd1,
              $sformatf("repeated commit: %s, expected NACK COUNT with count 1", describe(status)));
        check(bank_select == 1'b1, "repeated commit changed the bank");

        section("commit without a new load");
        commit(16'd1, status);
        check(status[1:0] == STATE_NACK && status[7:4] == `NACK_INCOMPLETE,
              $sformatf("commit without load: %s", describe(status)));

        // --------------------------------------------------------------------
        section("NACK codes");
        load_image("badcrc", 0);
        reg_read(LOAD_STATUS, value);
        check(value[16] && !value[17] && value[18], $sformatf("LOAD_STATUS %h for a bad CRC", value));
        commit(16'd1, status);
        check(status[1:0] == STATE_NACK && status[7:4] == `NACK_CRC,
              $sformatf("bad CRC: %s", describe(status)));

        load_image("variant", 0);
        commit(16'd1, status);
        check(status[7:4] == `NACK_VARIANT, $sformatf("wrong variant: %s", describe(status)));

        load_image("length", 0);
        commit(16'd1, status);
        check(status[7:4] == `NACK_LENGTH, $sformatf("wrong length: %s", describe(status)));

        load_image("format", 0);
        commit(16'd1, status);
        check(status[7:4] == `NACK_FORMAT, $sformatf("prefix 33: %s", describe(status)));

        load_image("magic", 0);
        commit(16'd1, status);
        check(status[7:4] == `NACK_FORMAT, $sformatf("bad magic: %s", describe(status)));
        check(bank_select == 1'b1 && rules_valid, "a NACK changed the active bank");
        reg_read(ACTIVE_CRC, value);
        check(value == crc_full, "a NACK changed ACTIVE_CRC");

        // --------------------------------------------------------------------
        section("second image and the flip guard (model counterexample 2)");
        load_image("basic", 1);
        commit(16'd1, status);
        check(status[1:0] == STATE_ACK && status[31:16] == 16'd2,
              $sformatf("second commit: %s", describe(status)));
        check(bank_select == 1'b0 && default_forward_bank0 == default_basic,
              "second commit did not flip to bank 0");

        // A load started at once after the flip must not write the former
        // active bank inside the guard. The monitor checks every write.
        writes_before = lane_writes;
        open_image("full", 0);
        reg_write(LOAD_CONTROL, 32'd1);
        send_words(0, 9);
        count = 0;
        while (lane_writes == writes_before && count < FLIP_GUARD + 100) begin
            @(posedge clk);
            count++;
        end
        check(lane_writes == writes_before + 1, "first rule after the flip not written");
        $display("     first lane write %0t after the flip, guard %0d cycles",
                 first_write_after - flip_time, FLIP_GUARD);
        check(first_write_after - flip_time > FLIP_GUARD * 10, "lane write inside the guard");

        // --------------------------------------------------------------------
        section("host core reset with committed rules, read in the first cycle after it");
        reg_write(RESET, 32'h200);
        check(request_time >= cs_rise_time && request_time != 0,
              "core reset request issued before CS_N rose");
        @(negedge core_rst);
        reg_read_burst(COMMIT_STATUS, 2);
        check(burst[0] == {16'd2, 16'd0}, $sformatf("COMMIT_STATUS after reset reads %h", burst[0]));
        check(burst[1] == crc_basic, $sformatf("ACTIVE_CRC after reset reads %h", burst[1]));
        check(!engines_enable, "engines enabled during the re-check");
        reg_read(LOAD_STATUS, value);
        check(value == 32'd0, $sformatf("LOAD_STATUS %h after a core reset", value));

        // A load may start during the re-check, because it writes only the
        // shadow bank.
        open_image("full", 1);
        reg_write(LOAD_CONTROL, 32'd1);
        check(!engines_enable, "re-check finished before the load started");
        send_words(0, IMAGE_WORDS - 1);
        check(expect_index == RULES, "load started during the re-check is incomplete");
        expect_lanes = 0;
        wait_recheck();
        check(bank_select == 1'b0 && rules_valid && default_forward_bank0 == default_basic,
              "committed rules lost by a core reset");
        reg_read(IRQ_STATUS, value);
        check(!value[1], "re-check of a good bank raised the CRC interrupt");

        // --------------------------------------------------------------------
        section("ACK lost in a core reset, commit repeated during the re-check (model counterexample 1)");
        auto_reset = 0;
        reg_write(COMMIT, 32'd2);
        pulse_core_reset();
        commit(16'd2, status);
        check(!engines_enable, "re-check finished before the repeated commit");
        check(status[1:0] == STATE_NACK && status[7:4] == `NACK_COUNT && status[31:16] == 16'd3,
              $sformatf("repeated commit during the re-check: %s", describe(status)));
        commit(16'd3, status);
        check(status[7:4] == `NACK_BUSY || engines_enable,
              $sformatf("commit during the re-check: %s", describe(status)));
        wait_recheck();
        check(bank_select == 1'b1 && rules_valid, "image 3 not active after the reset");

        // --------------------------------------------------------------------
        section("core reset in the middle of a load (model counterexample 4)");
        open_image("basic", 0);
        reg_write(LOAD_CONTROL, 32'd1);
        send_words(0, 99);
        pulse_core_reset();
        send_words(100, IMAGE_WORDS - 1);
        wait_recheck();
        reg_read(LOAD_STATUS, value);
        check(value[15:0] == 16'd0, $sformatf("words without a start counted: %h", value));
        commit(16'd3, status);
        check(status[1:0] == STATE_NACK && status[7:4] == `NACK_INCOMPLETE,
              $sformatf("commit after an interrupted load: %s", describe(status)));
        check(bank_select == 1'b1 && rules_valid, "interrupted load changed the active bank");

        // --------------------------------------------------------------------
        section("corrupted active bank fails the re-check");
        lane_ram[{4'd0, 1'b1, 5'd0}][`RULE_VALID] = ~lane_ram[{4'd0, 1'b1, 5'd0}][`RULE_VALID];
        pulse_core_reset();
        wait_recheck();
        check(!rules_valid, "corrupted bank still valid");
        repeat (4) @(posedge clk);
        check(bank_select == 1'b1, "failed re-check moved the bank select");
        check(!host_irq_n, "failed re-check does not drive the interrupt pin");
        reg_read(IRQ_STATUS, value);
        check(value[1], "IRQ_STATUS bank CRC failure not set");
        reg_read(STATUS, value);
        check(!value[3] && !value[4] && value[5], $sformatf("STATUS %h after a failed re-check", value));
        reg_read_burst(COMMIT_STATUS, 2);
        check(burst[0][31:16] == 16'd3 && burst[1] == crc_full,
              $sformatf("COMMIT_STATUS %h and ACTIVE_CRC %h after a failed re-check", burst[0], burst[1]));
        reg_write(IRQ_STATUS, 32'h2);

        // The failure stays visible through a later core reset, which has no
        // bank left to check.
        pulse_core_reset();
        wait_recheck();
        reg_read(STATUS, value);
        check(!value[3] && value[5], $sformatf("STATUS %h after a core reset that follows a failure", value));
        reg_read(IRQ_STATUS, value);
        check(!value[1], "a core reset after a failure raised the CRC interrupt again");

        load_image("basic", 1);
        commit(16'd3, status);
        check(status[1:0] == STATE_ACK && rules_valid && bank_select == 1'b0,
              $sformatf("reload after a failed re-check: %s", describe(status)));
        reg_read(STATUS, value);
        check(value[3] && !value[5], $sformatf("STATUS %h after the reload", value));
        auto_reset = 1;

        // --------------------------------------------------------------------
        section("reset request pulses");
        fork
            reg_write(RESET, 32'h505);
            begin
                count = 0;
                repeat (8000) begin
                    @(posedge clk);
                    if (rx_reset_request == 8'h05 && tx_reset_request && state_reset_request)
                        count++;
                end
            end
        join
        check(count == 1, $sformatf("rx, tx and state reset requests seen %0d times", count));

        // --------------------------------------------------------------------
        section("core reset in the middle of an SPI write");
        fork
            reg_write(16'h0022, 32'd77);
            begin
                #2000;
                pulse_core_reset();
            end
        join
        reg_read(16'h0022, value);
        check(value == 32'd60, $sformatf("IDLE_OTHER reads %0d after a write cut by a reset", value));
        wait_recheck();

        // --------------------------------------------------------------------
        section("configuration registers, scrub and status interrupts");
        reg_write(HASH_SECRET0 + 3, 32'hCAFEF00D);
        reg_read(HASH_SECRET0 + 3, value);
        check(value == 32'hCAFEF00D && hash_secret[127:96] == 32'hCAFEF00D, "HASH_SECRET3");
        fork
            reg_write(16'h002A, 32'd1);
            begin
                count = 0;
                repeat (8000) begin
                    @(posedge clk);
                    if (scrub_pulse)
                        count++;
                end
            end
        join
        check(count == 1, $sformatf("scrub pulse seen %0d times", count));
        reg_write(IRQ_STATUS, 32'h1F);
        @(negedge clk);
        port_up = 8'hFB;
        scrubbing = 1'b1;
        repeat (10) @(negedge clk);
        scrubbing = 1'b0;
        repeat (4) @(posedge clk);
        check(!host_irq_n, "port down and scrub done do not drive the interrupt pin");
        reg_read(IRQ_STATUS, value);
        check(value[2] && value[4], $sformatf("IRQ_STATUS reads %h after port down and scrub", value));
        reg_read(STATUS, value);
        check(value[23:16] == 8'hFB, $sformatf("STATUS reads %h", value));
        reg_write(IRQ_STATUS, 32'h14);
        reg_read(IRQ_STATUS, value);
        check(!value[2] && !value[4], "port down and scrub done not cleared");
        port_up = 8'hFF;
        repeat (6) @(posedge clk);
        reg_write(IRQ_STATUS, 32'h4);

        // --------------------------------------------------------------------
        section("core reset with every port up");
        pulse_core_reset();
        wait_recheck();
        reg_read(IRQ_STATUS, value);
        check(!value[2], $sformatf("IRQ_STATUS reads %h after a core reset with no port change", value));
        @(negedge clk);
        port_up = 8'h7F;
        repeat (6) @(posedge clk);
        reg_read(IRQ_STATUS, value);
        check(value[2], "port down after a core reset not seen");
        port_up = 8'hFF;
        repeat (6) @(posedge clk);
        reg_write(IRQ_STATUS, 32'h4);
        reg_read(IRQ_STATUS, value);
        check(!value[2], "port up change not cleared");

        // --------------------------------------------------------------------
        section("PHY interrupt pins");
        reg_write(IRQ_ENABLE, 32'h20);
        reg_write(IRQ_STATUS, 32'h3F);
        reg_read(STATUS, value);
        check(value[25:24] == 2'b00 && value[31:26] == 6'd0, $sformatf("STATUS reads %h with both pins high", value));
        reg_read(IRQ_STATUS, value);
        check(!value[5] && host_irq_n, $sformatf("IRQ_STATUS reads %h with both pins high", value));
        @(negedge clk);
        phy_irq_n = 2'b01;
        repeat (6) @(posedge clk);
        check(!host_irq_n, "right PHY interrupt does not drive the interrupt pin");
        reg_read(STATUS, value);
        check(value[25:24] == (plant == "phy" ? 2'b01 : 2'b10),
              $sformatf("STATUS reads %h with the right PHY interrupt low", value));
        reg_read(IRQ_STATUS, value);
        check(value[5], $sformatf("IRQ_STATUS reads %h after the right PHY interrupt fell", value));
        reg_write(IRQ_STATUS, 32'h20);
        reg_read(IRQ_STATUS, value);
        check(!value[5] && host_irq_n, "PHY interrupt not cleared while the pin stays low");
        @(negedge clk);
        phy_irq_n = 2'b00;
        repeat (6) @(posedge clk);
        reg_read(STATUS, value);
        check(value[25:24] == 2'b11, $sformatf("STATUS reads %h with both PHY interrupts low", value));
        reg_read(IRQ_STATUS, value);
        check(value[5] && !host_irq_n, "left PHY interrupt fall not seen");
        reg_write(IRQ_ENABLE, 32'h1F);
        repeat (4) @(posedge clk);
        check(host_irq_n, "IRQ_ENABLE bit 5 clear still drives the interrupt pin");
        reg_read(IRQ_ENABLE, value);
        check(value == 32'h1F, $sformatf("IRQ_ENABLE reads %h", value));
        @(negedge clk);
        phy_irq_n = 2'b11;
        repeat (6) @(posedge clk);
        reg_write(IRQ_STATUS, 32'h20);
        reg_read(IRQ_STATUS, value);
        check(!value[5], "rising PHY interrupt pins set IRQ_STATUS bit 5");

        // --------------------------------------------------------------------
        section("table status");
        live_entries  = 18'h2ABCD;
        stash_entries = 5'd19;
        reg_read(TABLE_STATUS, value);
        check(value == (plant == "table" ? {8'd0, 5'd19, 1'd0, 18'h2ABCD} : {7'd0, 5'd19, 2'd0, 18'h2ABCD}),
              $sformatf("TABLE_STATUS reads %h", value));
        live_entries  = 18'd0;
        stash_entries = 5'd31;
        reg_read(TABLE_STATUS, value);
        check(value == 32'h01F00000, $sformatf("TABLE_STATUS reads %h with a full stash", value));
        live_entries  = 18'd1234;
        stash_entries = 5'd0;

        // --------------------------------------------------------------------
        section("MDIO write and read");
        mdio_access(2'b01, 5'd4, 16'hBEEF, status);
        check(mdio_frame == {32'hFFFFFFFF, 2'b01, 2'b01, PHY_ADDRESS, 5'd4, 2'b10, 16'hBEEF},
              $sformatf("MDIO write frame %h", mdio_frame));
        mdio_access(2'b10, 5'd2, 16'h0000, status);
        check(status[15:0] == phy_register, $sformatf("MDIO read returned %h", status[15:0]));
        check(mdc_min_period >= 400, $sformatf("MDC period %0t below 400 ns", mdc_min_period));

        // --------------------------------------------------------------------
        section("verdicts, back-pressure and drop log");
        push_result(result(3'd0, 12'd1, `EGRESS_DEFAULT, `REASON_NONE));
        push_result(result(3'd1, 12'd2, `EGRESS_DROP, `REASON_NO_STATE));
        push_result(result(3'd0, 12'd3, `EGRESS_DROP, `REASON_RULE));
        push_result(result(3'd4, 12'd4, `EGRESS_DROP, `REASON_TABLE_FULL));
        push_result(result(3'd2, 12'd5, `EGRESS_DROP, `REASON_STATE_RESET));
        push_result(result(3'd3, 12'd6, `EGRESS_OTHER, `REASON_NONE));

        @(negedge clk);
        ver_ready = 1'b0;
        fork
            begin
                push_result(result(3'd5, 12'd7, `EGRESS_DEFAULT, `REASON_NONE));
                push_result(result(3'd5, 12'd8, `EGRESS_DEFAULT, `REASON_NONE));
            end
            begin
                repeat (50) @(posedge clk);
                check(!res_ready, "result taken while the verdict FIFO is full");
                @(negedge clk);
                ver_ready = 1'b1;
            end
        join
        repeat (10) @(posedge clk);
        check(verdicts_out == verdicts_in, $sformatf("%0d verdicts out of %0d", verdicts_out, verdicts_in));

        reg_read(DROP_LOG_STATUS, value);
        check(value == 32'd4, $sformatf("DROP_LOG_STATUS reads %h", value));
        reg_read(IRQ_STATUS, value);
        check(value[3], "drop log not empty not shown in IRQ_STATUS");
        reg_read_burst(DROP_LOG_DATA, 8);
        check(burst[0] == {4'd3, 1'b0, 3'd1, 12'd2, 4'd0, 8'd6},
              $sformatf("record 0 word 0 reads %h", burst[0]));
        check(burst[1] == 32'hC6336407 && burst[2] == 32'h0A000001 && burst[3] == {16'd2000, 16'd1000},
              "record 0 of an outside port is not in source and destination order");
        check(burst[4] == {4'd1, 1'b0, 3'd0, 12'd3, 4'd0, 8'd6} && burst[5] == 32'h0A000001 &&
              burst[6] == 32'hC6336407 && burst[7] == {16'd1000, 16'd2000},
              "record 1 of an inside port");
        reg_read(DROP_LOG_STATUS, value);
        check(value == 32'd2, $sformatf("DROP_LOG_STATUS reads %h after two records", value));

        // --------------------------------------------------------------------
        section("drop log read of an empty log while a record completes");
        reg_read_burst(DROP_LOG_DATA, 8);
        reg_read(DROP_LOG_STATUS, value);
        check(value == 32'd0, $sformatf("DROP_LOG_STATUS reads %h after the last records", value));

        // Word 0 is fetched 24 SCK periods after CS_N falls and shifted out
        // from the 33rd. The record completes in between.
        fork
            reg_read_burst(DROP_LOG_DATA, 4);
            begin
                #(29 * 2 * SCK_HALF);
                push_result(result(3'd5, 12'd11, `EGRESS_DROP, `REASON_NO_STATE));
            end
        join
        check(burst[0] == 32'd0, $sformatf("word fetched from the empty log reads %h", burst[0]));
        check(burst[1] == {4'd3, 1'b0, 3'd5, 12'd11, 4'd0, 8'd6} && burst[2] == 32'hC6336407 &&
              burst[3] == 32'h0A000001,
              $sformatf("record after an empty read starts %h %h %h", burst[1], burst[2], burst[3]));
        reg_read(DROP_LOG_STATUS, value);
        check(value == 32'd1, $sformatf("DROP_LOG_STATUS reads %h with one word left", value));
        reg_read(DROP_LOG_DATA, value);
        check(value == {16'd2000, 16'd1000}, $sformatf("last word of the record reads %h", value));
        reg_read(DROP_LOG_STATUS, value);
        check(value == 32'd0, $sformatf("DROP_LOG_STATUS reads %h after the record", value));

        // --------------------------------------------------------------------
        section("counter snapshot");
        fork
            reg_write(COUNTER_CONTROL, 32'h1);
            begin
                @(posedge dut.regs.write_counter);
                write_time = $time;
                @(posedge snapshot_pulse);
                pulse_time = $time;
                @(posedge dut.regs.snapshot_done);
                done_time = $time;
            end
        join
        check(done_time - pulse_time == 640,
              $sformatf("COUNTER_STATUS.done %0t after the pulse", done_time - pulse_time));
        check(done_time - write_time == 730,
              $sformatf("COUNTER_STATUS.done %0t after the write strobe", done_time - write_time));
        check(snapshots == 1 && !clear_at_pulse, "snapshot without clear not seen by the counters");
        reg_read(COUNTER_STATUS, value);
        check(value == 32'd1, "COUNTER_STATUS.done not set");
        reg_read_burst(16'h0100 + 16 * 5, 16);
        for (i = 0; i < 16; i++)
            if (!verdict_index(i))
                check(burst[i] == expected_port_counter(5, i),
                      $sformatf("port 5 counter %0d reads %h", i, burst[i]));
        check(burst[15] == 32'd2 && burst[9] == 32'd0, "port 5 verdict counters");
        reg_read_burst(16'h0100, 16);
        check(burst[9] == 32'd1 && burst[10] == 32'd0 && burst[15] == 32'd1, "port 0 verdict counters");
        reg_read_burst(16'h0110, 16);
        check(burst[10] == 32'd1, "port 1 drop_no_state");
        reg_read_burst(16'h0140, 16);
        check(burst[11] == 32'd1, "port 4 drop_refused");
        reg_read_burst(16'h0180, 8);
        for (i = 0; i < 8; i++)
            check(burst[i] == held_word(4'hC, 0, i, snapshots),
                  $sformatf("global counter %0d reads %h", i, burst[i]));
        reg_read_burst(16'h0190 + 2 * 7, 2);
        check(burst[0] == held_word(4'hB, 7, 5, snapshots) && burst[1] == held_word(4'hB, 7, 6, snapshots),
              "late and newer split of port 7");

        // --------------------------------------------------------------------
        section("every counter address through the read chain");
        for (p = 0; p < 8; p++) begin
            reg_read_burst(16'h0100 + 16 * p, 16);
            for (i = 0; i < 16; i++)
                if (!verdict_index(i))
                    check(burst[i] == expected_port_counter(p, i),
                          $sformatf("port %0d counter %0d reads %h", p, i, burst[i]));
        end
        reg_read_burst(16'h0180, 33);
        for (i = 0; i < 8; i++)
            check(burst[i] == held_word(4'hC, 0, i, snapshots),
                  $sformatf("global counter %0d reads %h", i, burst[i]));
        for (i = 8; i < 16; i++)
            check(burst[i] == 32'd0, $sformatf("unused address %h reads %h", 16'h0180 + i, burst[i]));
        for (p = 0; p < 8; p++)
            check(burst[16 + 2 * p] == held_word(4'hB, p, 5, snapshots) &&
                  burst[17 + 2 * p] == held_word(4'hB, p, 6, snapshots),
                  $sformatf("late and newer split of port %0d", p));
        check(burst[32] == 32'd0, $sformatf("unused address 01A0 reads %h", burst[32]));
        reg_read_burst(16'h01FF, 2);
        check(burst[0] == 32'd0 && burst[1] == 32'd0,
              $sformatf("01FF and MDIO_COMMAND read %h and %h", burst[0], burst[1]));
        check(latency_misses == 0 && read_latency == READ_LATENCY,
              $sformatf("counter read latency %0d cycles, %0d reads off %0d",
                        read_latency, latency_misses, READ_LATENCY));

        // --------------------------------------------------------------------
        section("snapshot with clear and held values");
        reg_write(COUNTER_CONTROL, 32'h3);
        repeat (100) @(posedge clk);
        check(snapshots == 2 && clear_at_pulse, "clear level not set at the snapshot pulse");
        reg_read(16'h0100 + 16 * 6 + 8, value);
        check(value == held_word(4'hB, 6, 1, 2), $sformatf("tx_bytes of port 6 reads %h", value));
        reg_write(COUNTER_CONTROL, 32'h1);
        repeat (100) @(posedge clk);
        check(snapshots == 3 && !clear_at_pulse, "clear level still set at a plain snapshot");
        reg_read(16'h0100 + 15, value);
        check(value == 32'd0, $sformatf("forwarded count %0d after snapshot with clear", value));
        reg_write(COUNTER_CONTROL, 32'h2);
        repeat (100) @(posedge clk);
        check(snapshots == 3, "a write without bit 0 took a snapshot");
        reg_read(16'h0100 + 16 * 3 + 2, value);
        check(value == held_word(4'hA, 3, 2, 3), $sformatf("held rx_fcs_errors of port 3 reads %h", value));
        reg_write(COUNTER_CONTROL, 32'h0);

        // --------------------------------------------------------------------
        section("counter read fetched while a snapshot runs");
        alone_access(0, 16'h0105, 32'd0);
        repeat (4) @(posedge clk);
        check(alone_requests == 1 && alone_request_cycle - alone_fetch_cycle == 2,
              $sformatf("counter request %0d cycles after a fetch without a snapshot",
                        alone_request_cycle - alone_fetch_cycle));
        alone_access(1, COUNTER_CONTROL, 32'd1);
        alone_access(0, 16'h0105, 32'd0);
        repeat (200) @(posedge clk);
        check(alone_requests == 2 && alone_request_done,
              $sformatf("%0d counter requests, the last %0d cycles after its fetch, snapshot done %0d",
                        alone_requests, alone_request_cycle - alone_fetch_cycle, alone_request_done));

        // --------------------------------------------------------------------
        section("drop log overflow");
        for (i = 0; i < 260; i++)
            push_result(result(3'd6, i[11:0], `EGRESS_DROP, `REASON_DEFAULT));
        repeat (10) @(posedge clk);
        reg_read(DROP_LOG_STATUS, value);
        check(value[8:0] == 9'd256 && value[31:16] == 16'd4,
              $sformatf("DROP_LOG_STATUS reads %h after overflow", value));

        // --------------------------------------------------------------------
        section("counters through a core reset");
        push_result(result(3'd0, 12'd9, `EGRESS_DEFAULT, `REASON_NONE));
        push_result(result(3'd0, 12'd10, `EGRESS_DROP, `REASON_RULE));
        phy_irq_n = 2'b10;
        pulse_core_reset();
        repeat (10) @(posedge clk);
        reg_write(COUNTER_CONTROL, 32'h1);
        repeat (100) @(posedge clk);
        reg_read_burst(16'h0100, 16);
        check(burst[15] == 32'd1 && burst[9] == 32'd1,
              $sformatf("forwarded %0d and drop_rule %0d after a core reset", burst[15], burst[9]));
        reg_read(IRQ_STATUS, value);
        check(value[5], "PHY interrupt low at the end of a core reset not seen falling");
        reg_read(STATUS, value);
        check(value[25:24] == 2'b01, $sformatf("STATUS reads %h after a core reset", value));
        phy_irq_n = 2'b11;

        // --------------------------------------------------------------------
        repeat (100) @(posedge clk);
        if (errors == 0)
            $display("PASS: %0d checks, variant %s, flip guard %0d", checks, VARIANT, FLIP_GUARD);
        else
            $display("FAIL: %0d of %0d checks failed, variant %s", errors, checks, VARIANT);
        if (errors != 0)
            $fatal(1);
        $finish;
    end

endmodule
