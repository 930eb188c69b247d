// ============================================================================
// fourstate_tb.sv
// Four-state check of the output pins after reset
// ============================================================================

`timescale 1ns / 1ps

module fourstate_tb #(
    parameter VARIANT          = "A",
    parameter PHY_RESET_CYCLES = 250000,
    parameter SCRUB_WORDS      = 524288
);

    // ------------------------------------------------------------------------
    // Run options
    // ------------------------------------------------------------------------

    real   run_us        = 120.0;
    real   host_reset_us = 1.0;
    string stuck_pin     = "";
    string frame_path    = "";
    string image_path    = "";
    bit    no_preload    = 1'b0;

    initial begin
        void'($value$plusargs("run_us=%f", run_us));
        void'($value$plusargs("host_reset_us=%f", host_reset_us));
        void'($value$plusargs("stuck=%s", stuck_pin));
        void'($value$plusargs("frames=%s", frame_path));
        void'($value$plusargs("image=%s", image_path));
        no_preload = $test$plusargs("no_preload");
    end

    // ------------------------------------------------------------------------
    // Shortened waits
    // ------------------------------------------------------------------------

    // The PHY reset count and the scrub length are overridden here and
    // nowhere else. Both are passed in from run_fourstate.py.
    defparam dut.clock_reset.PHY_RESET_CYCLES = PHY_RESET_CYCLES;
    defparam dut.state_engine.SCRUB_WORDS     = SCRUB_WORDS;

    // ------------------------------------------------------------------------
    // Board clocks and idle inputs
    // ------------------------------------------------------------------------

    reg        clk_ref      = 1'b0;
    reg  [7:0] rgmii_rxc    = 8'd0;
    reg        host_reset_n = 1'b0;

    always #20.0 clk_ref = ~clk_ref;

    // Peer clocks at the case kit's offsets, -90 to +85 ppm, each with its
    // own start phase so that no two ports share edges.
    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : peer_clock
            localparam real HALF_NS = 4.0 / (1.0 + (-90.0 + 25.0 * p) * 1.0e-6);

            initial begin
                #(0.7 * p + 0.3);
                forever #(HALF_NS) rgmii_rxc[p] = ~rgmii_rxc[p];
            end
        end
    endgenerate

    // The host holds its reset line low while it boots, then the pull-up
    // takes it high.
    initial begin
        #(host_reset_us * 1000.0);
        host_reset_n = 1'b1;
    end

    reg  [31:0] rgmii_rxd    = 32'd0;
    reg  [7:0]  rgmii_rx_ctl = 8'd0;
    reg         spi_sck      = 1'b0;
    reg         spi_cs_n     = 1'b1;
    reg         spi_mosi     = 1'b0;
    wire [1:0]  phy_irq_n    = 2'b11;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    wire [7:0]  rgmii_txc;
    wire [31:0] rgmii_txd;
    wire [7:0]  rgmii_tx_ctl;
    wire [18:0] sram_a;
    wire [71:0] sram_dq;
    wire        sram_we_n;
    wire        sram_adv_ld_n;
    wire        sram_ce_n;
    wire        sram_oe_n;
    wire [1:0]  sram_clk;
    wire        spi_miso;
    wire        host_irq_n;
    wire [3:0]  status_led;
    wire        mdc;
    wire        mdio;
    wire [1:0]  phy_reset_n;

    // No pull-ups on spi_miso and mdio, so that an undriven pin reads Z
    hcfw_top #(
        .VARIANT (VARIANT)
    ) dut (
        .clk_ref       (clk_ref),
        .rgmii_rxc     (rgmii_rxc),
        .rgmii_rxd     (rgmii_rxd),
        .rgmii_rx_ctl  (rgmii_rx_ctl),
        .rgmii_txc     (rgmii_txc),
        .rgmii_txd     (rgmii_txd),
        .rgmii_tx_ctl  (rgmii_tx_ctl),
        .sram_a        (sram_a),
        .sram_dq       (sram_dq),
        .sram_we_n     (sram_we_n),
        .sram_adv_ld_n (sram_adv_ld_n),
        .sram_ce_n     (sram_ce_n),
        .sram_oe_n     (sram_oe_n),
        .sram_clk      (sram_clk),
        .spi_sck       (spi_sck),
        .spi_cs_n      (spi_cs_n),
        .spi_mosi      (spi_mosi),
        .spi_miso      (spi_miso),
        .host_irq_n    (host_irq_n),
        .host_reset_n  (host_reset_n),
        .status_led    (status_led),
        .mdc           (mdc),
        .mdio          (mdio),
        .phy_reset_n   (phy_reset_n),
        .phy_irq_n     (phy_irq_n)
    );

    zbt_sram sram (
        .sram_clk      (sram_clk),
        .sram_a        (sram_a),
        .sram_dq       (sram_dq),
        .sram_we_n     (sram_we_n),
        .sram_adv_ld_n (sram_adv_ld_n),
        .sram_ce_n     (sram_ce_n),
        .sram_oe_n     (sram_oe_n)
    );

    // ------------------------------------------------------------------------
    // Table preload
    // ------------------------------------------------------------------------

    // A shortened scrub clears words 0 to SCRUB_WORDS - 1 only. The words
    // above it get the zeros that the full scrub writes, so that a lookup of
    // any bucket reads what it would read on the device. +no_preload leaves
    // them unwritten, and the SRAM model then returns X for them.
    localparam integer TABLE_WORDS = 524288;

    integer preloaded = 0;

    initial begin : preload
        integer word;
        if (!no_preload)
            for (word = SCRUB_WORDS; word < TABLE_WORDS; word = word + 1) begin
                sram.device0.store(word, 36'd0);
                sram.device1.store(word, 36'd0);
                preloaded = preloaded + 1;
            end
    end

    // ------------------------------------------------------------------------
    // Domain releases
    // ------------------------------------------------------------------------

    // A domain counts as released from the first falling edge of its reset
    // net and stays so, since a later reset drives known values.
    reg      ref_up   = 1'b0;
    reg      tx_up    = 1'b0;
    reg      core_up  = 1'b0;
    reg      state_up = 1'b0;
    reg      phy_up   = 1'b0;
    realtime ref_at, tx_at, core_at, state_at, phy_at;
    integer  ref_cycles = 0;
    integer  phy_cycles = -1;

    always @(negedge dut.ref_rst)   if (!ref_up)   begin ref_up   = 1'b1; ref_at   = $realtime; end
    always @(negedge dut.tx_rst)    if (!tx_up)    begin tx_up    = 1'b1; tx_at    = $realtime; end
    always @(negedge dut.core_rst)  if (!core_up)  begin core_up  = 1'b1; core_at  = $realtime; end
    always @(negedge dut.state_rst) if (!state_up) begin state_up = 1'b1; state_at = $realtime; end

    // Rising clock edges from the ref release to the PHY reset release
    always @(posedge clk_ref) if (ref_up && !phy_up) ref_cycles = ref_cycles + 1;

    always @(posedge phy_reset_n[0])
        if (ref_up && !phy_up) begin
            phy_up     = 1'b1;
            phy_at     = $realtime;
            phy_cycles = ref_cycles;
        end

    // ------------------------------------------------------------------------
    // Host accesses
    // ------------------------------------------------------------------------

    // SPI mode 0 at 12.5 MHz. After the core release the host reads ID and
    // starts one MDIO write, so that spi_miso, mdc and mdio are driven. It
    // then loads and commits the rule image (variant B), and waits for the
    // ports and the end of the scrub before the peers send.
    localparam real SPI_HALF_NS = 40.0;

    localparam [15:0] REG_ID            = 16'h0000;
    localparam [15:0] REG_STATUS        = 16'h0002;
    localparam [15:0] REG_LOAD_CONTROL  = 16'h0010;
    localparam [15:0] REG_LOAD_DATA     = 16'h0011;
    localparam [15:0] REG_COMMIT        = 16'h0013;
    localparam [15:0] REG_COMMIT_STATUS = 16'h0014;
    localparam [15:0] REG_MDIO_COMMAND  = 16'h0200;
    localparam [15:0] REG_MDIO_STATUS   = 16'h0201;

    localparam [31:0] PORTS_UP    = 32'h00FF0000;
    localparam [31:0] SCRUB_BUSY  = 32'h00000004;
    localparam real   UP_LIMIT_NS = 3.0e6;

    reg [31:0] id_word       = 32'd0;
    reg [31:0] mdio_status   = 32'd0;
    reg [31:0] status_word   = 32'd0;
    reg [31:0] commit_status = 32'd0;
    reg        host_done     = 1'b0;
    reg        ports_ready   = 1'b0;
    reg        committed     = 1'b0;
    realtime   ready_at;

    reg [31:0] image_word [0:4095];
    integer    image_words = 0;

    task automatic spi_byte(input [7:0] out_value, output [7:0] in_value);
        integer n;
        for (n = 7; n >= 0; n = n - 1) begin
            spi_mosi = out_value[n];
            #(SPI_HALF_NS);
            spi_sck     = 1'b1;
            in_value[n] = spi_miso;
            #(SPI_HALF_NS);
            spi_sck = 1'b0;
        end
    endtask

    task automatic spi_end();
        #(SPI_HALF_NS);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #200.0;
    endtask

    task automatic spi_access(input [7:0] opcode, input [15:0] address, input [31:0] data,
                              output [31:0] word);
        reg [7:0] unused;
        reg [7:0] in_byte;
        integer   n;
        spi_cs_n = 1'b0;
        spi_byte(opcode, unused);
        spi_byte(address[15:8], unused);
        spi_byte(address[7:0], unused);
        if (opcode == 8'h03)
            spi_byte(8'h00, unused);
        for (n = 3; n >= 0; n = n - 1) begin
            spi_byte(data[8*n +: 8], in_byte);
            word = {word[23:0], in_byte};
        end
        spi_end();
    endtask

    // The whole image goes in one write transaction to LOAD_DATA, as the
    // register port takes it at the SPI limit.
    task automatic spi_load_image();
        reg [7:0]  unused;
        reg [31:0] ignored;
        integer    index;
        integer    n;
        spi_access(8'h02, REG_LOAD_CONTROL, 32'd1, ignored);
        spi_cs_n = 1'b0;
        spi_byte(8'h02, unused);
        spi_byte(REG_LOAD_DATA[15:8], unused);
        spi_byte(REG_LOAD_DATA[7:0], unused);
        for (index = 0; index < image_words; index = index + 1)
            for (n = 3; n >= 0; n = n - 1)
                spi_byte(image_word[index][8*n +: 8], unused);
        spi_end();
    endtask

    initial begin : read_image
        integer file;
        integer word;
        #0;
        if (image_path != "") begin
            file = $fopen(image_path, "r");
            if (file == 0)
                $fatal(1, "no rule image %s", image_path);
            while ($fscanf(file, " %h", word) == 1) begin
                image_word[image_words] = word;
                image_words = image_words + 1;
            end
            $fclose(file);
        end
    end

    initial begin : host
        reg [31:0] unused;
        realtime   deadline;
        wait (core_up === 1'b1);
        #2000.0;
        spi_access(8'h03, REG_ID, 32'd0, id_word);
        spi_access(8'h02, REG_MDIO_COMMAND, {2'b01, 5'd1, 5'd2, 4'd0, 16'h1234}, unused);
        #30000.0;
        spi_access(8'h03, REG_MDIO_STATUS, 32'd0, mdio_status);
        host_done = 1'b1;

        // Rule image, variant B
        if (image_words > 0) begin
            spi_load_image();
            spi_access(8'h02, REG_COMMIT, 32'd0, unused);
            spi_access(8'h03, REG_COMMIT_STATUS, 32'd0, commit_status);
            committed = commit_status[1:0] == 2'd2;
            $display("HOST image of %0d words loaded, COMMIT_STATUS %08h at %0.3f us",
                     image_words, commit_status, $realtime / 1000.0);
            $fflush();
        end

        // Ports up and scrub ended
        deadline = $realtime + UP_LIMIT_NS;
        do begin
            #(5000.0);
            spi_access(8'h03, REG_STATUS, 32'd0, status_word);
        end while ((status_word & (PORTS_UP | SCRUB_BUSY)) !== PORTS_UP &&
                   $realtime < deadline);
        ports_ready = (status_word & (PORTS_UP | SCRUB_BUSY)) === PORTS_UP && phy_up;
        ready_at    = $realtime;
        $display("HOST STATUS %08h at %0.3f us", status_word, ready_at / 1000.0);
        $fflush();
    end

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------

    // Each frame line gives ingress port, egress port, round and length,
    // then the bytes from the destination address to the FCS. Round 0
    // opens the connections, round 1 answers on them.
    localparam integer MAX_FRAMES = 16;
    localparam integer MAX_BYTES  = 1536;
    localparam real    ROUND_NS   = 20000.0;
    localparam real    DRAIN_NS   = 20000.0;
    localparam real    WAIT_NS    = 200000.0;

    integer    frame_count = 0;
    integer    frame_ingress [0:MAX_FRAMES-1];
    integer    frame_egress  [0:MAX_FRAMES-1];
    integer    frame_round   [0:MAX_FRAMES-1];
    integer    frame_length  [0:MAX_FRAMES-1];
    reg [7:0]  frame_byte    [0:MAX_FRAMES*MAX_BYTES-1];
    integer    expected      [0:7];
    integer    sent          [0:7];
    integer    received      [0:7];
    integer    mismatched    [0:7];
    reg        round_go      [0:1];
    reg        traffic_done  = 1'b0;

    initial begin : read_frames
        integer file;
        integer n;
        integer value;
        for (n = 0; n < 8; n = n + 1) begin
            expected[n]   = 0;
            sent[n]       = 0;
            received[n]   = 0;
            mismatched[n] = 0;
        end
        round_go[0] = 1'b0;
        round_go[1] = 1'b0;
        #0;
        if (frame_path != "") begin
            file = $fopen(frame_path, "r");
            if (file == 0)
                $fatal(1, "no frame file %s", frame_path);
            while ($fscanf(file, " F %d %d %d %d", frame_ingress[frame_count],
                           frame_egress[frame_count], frame_round[frame_count],
                           frame_length[frame_count]) == 4) begin
                if (frame_count == MAX_FRAMES || frame_length[frame_count] > MAX_BYTES)
                    $fatal(1, "frame file %s exceeds the testbench tables", frame_path);
                for (n = 0; n < frame_length[frame_count]; n = n + 1) begin
                    void'($fscanf(file, " %h", value));
                    frame_byte[frame_count * MAX_BYTES + n] = value[7:0];
                end
                expected[frame_egress[frame_count]] = expected[frame_egress[frame_count]] + 1;
                frame_count = frame_count + 1;
            end
            $fclose(file);
        end
    end

    initial begin : traffic
        realtime deadline;
        integer  n;
        integer  missing;
        wait (ready_at > 0.0);
        if (ports_ready && (committed || VARIANT == "A")) begin
            round_go[0] = 1'b1;
            #(ROUND_NS);
            round_go[1] = 1'b1;
            deadline = $realtime + WAIT_NS;
            do begin
                #(1000.0);
                missing = 0;
                for (n = 0; n < 8; n = n + 1)
                    if (received[n] < expected[n])
                        missing = missing + 1;
            end while (missing > 0 && $realtime < deadline);
        end
        #(DRAIN_NS);
        traffic_done = 1'b1;
    end

    // Each peer launches a nibble 2 ns after the edge before the one that
    // samples it, so every RXC edge is centred in its data.
    localparam real LAUNCH_NS = 2.0;
    localparam real SAMPLE_NS = 2.0;

    generate
        for (p = 0; p < 8; p = p + 1) begin : peer
            task automatic put(input [3:0] nibble, input bit valid);
                #(LAUNCH_NS);
                rgmii_rxd[4*p +: 4] = nibble;
                rgmii_rx_ctl[p]     = valid;
            endtask

            task automatic send(input integer index);
                integer n;
                reg [7:0] value;
                for (n = -8; n < frame_length[index]; n = n + 1) begin
                    value = n < -1 ? 8'h55 : n == -1 ? 8'hD5 : frame_byte[index * MAX_BYTES + n];
                    @(negedge rgmii_rxc[p]);
                    put(value[3:0], 1'b1);
                    @(posedge rgmii_rxc[p]);
                    put(value[7:4], 1'b1);
                end
                @(negedge rgmii_rxc[p]);
                put(4'd0, 1'b0);
                repeat (12) @(negedge rgmii_rxc[p]);
                sent[p] = sent[p] + 1;
            endtask

            initial begin : transmit
                integer round;
                integer index;
                for (round = 0; round < 2; round = round + 1) begin
                    wait (round_go[round] === 1'b1);
                    for (index = 0; index < frame_count; index = index + 1)
                        if (frame_ingress[index] == p && frame_round[index] == round)
                            send(index);
                end
            end

            // The receiving PHY samples 2 ns after each TXC edge, the low
            // nibble after the rising edge and the high nibble after the
            // falling edge.
            reg [3:0] low_nibble;
            reg       low_valid;
            reg       in_frame = 1'b0;
            reg [7:0] capture [0:MAX_BYTES+7];
            integer   captured = 0;

            always @(posedge rgmii_txc[p]) begin
                #(SAMPLE_NS);
                low_nibble = rgmii_txd[4*p +: 4];
                low_valid  = rgmii_tx_ctl[p];
            end

            always @(negedge rgmii_txc[p]) begin
                #(SAMPLE_NS);
                if (low_valid === 1'b1) begin
                    if (!in_frame) begin
                        in_frame = 1'b1;
                        captured = 0;
                    end
                    if (captured < MAX_BYTES + 8)
                        capture[captured] = {rgmii_txd[4*p +: 4], low_nibble};
                    captured = captured + 1;
                end else if (in_frame) begin
                    in_frame = 1'b0;
                    compare();
                end
            end

            // The k-th frame out of a port must be the k-th frame that the
            // frame file sends to it, preamble and SFD included.
            task automatic compare();
                integer index;
                integer order;
                integer n;
                bit     same;
                order = 0;
                same  = 1'b0;
                for (index = 0; index < frame_count; index = index + 1)
                    if (frame_egress[index] == p) begin
                        if (order == received[p]) begin
                            same = captured == frame_length[index] + 8;
                            for (n = 0; same && n < captured; n = n + 1)
                                same = capture[n] === (n < 7 ? 8'h55 : n == 7 ? 8'hD5 :
                                                       frame_byte[index * MAX_BYTES + n - 8]);
                        end
                        order = order + 1;
                    end
                received[p] = received[p] + 1;
                if (!same) begin
                    mismatched[p] = mismatched[p] + 1;
                    fail($sformatf("frame out of port %0d", p),
                         $sformatf("number %0d, %0d bytes, differs from the frame sent to it",
                                   received[p], captured));
                end
            endtask
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    integer errors          = 0;
    integer tx_transfers    = 0;
    integer sram_commands   = 0;
    integer sram_reads      = 0;
    integer lookup_reads    = 0;
    integer results         = 0;
    integer verdicts        = 0;
    integer miso_driven     = 0;
    integer mdio_driven     = 0;

    // Icarus 13 returns 1 from $isunknown for any argument other than a
    // plain variable, so the reduction form is used instead.
    function automatic bit unknown(input logic [127:0] value);
        return (^value) === 1'bx;
    endfunction

    task automatic fail(input string pin, input string what);
        errors = errors + 1;
        if (errors <= 20)
            $display("ERROR %s %s at %0.3f us", pin, what, $realtime / 1000.0);
    endtask

    // Every check runs 1 ps after the change that starts it, when the
    // continuous assignments of the same time step have settled.
    localparam real SETTLE_NS = 0.001;

    // Two-valued outputs
    always @(rgmii_txc or rgmii_tx_ctl or tx_up)
        if (tx_up) begin
            #(SETTLE_NS);
            if (unknown(rgmii_txc))    fail("rgmii_txc", $sformatf("is %b", rgmii_txc));
            if (unknown(rgmii_tx_ctl)) fail("rgmii_tx_ctl", $sformatf("is %b", rgmii_tx_ctl));
        end

    always @(sram_clk or sram_ce_n or sram_we_n or sram_adv_ld_n or sram_oe_n or state_up)
        if (state_up) begin
            #(SETTLE_NS);
            if (unknown({sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n}))
                fail("sram control", $sformatf("clk %b ce_n %b we_n %b adv_ld_n %b oe_n %b",
                                               sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n,
                                               sram_oe_n));
        end

    always @(host_irq_n or mdc or core_up)
        if (core_up) begin
            #(SETTLE_NS);
            if (unknown({host_irq_n, mdc}))
                fail("core outputs", $sformatf("host_irq_n %b mdc %b", host_irq_n, mdc));
        end

    always @(status_led or phy_reset_n or ref_up)
        if (ref_up) begin
            #(SETTLE_NS);
            if (unknown({status_led, phy_reset_n}))
                fail("ref outputs", $sformatf("status_led %b phy_reset_n %b", status_led,
                                              phy_reset_n));
        end

    // Tri-state pins: the enable is known, the pin is Z when off and 0 or 1
    // when on
    always @(spi_miso or dut.spi_miso_oe or core_up)
        if (core_up) begin
            #(SETTLE_NS);
            if (unknown(dut.spi_miso_oe))
                fail("spi_miso enable", $sformatf("is %b", dut.spi_miso_oe));
            else if (!dut.spi_miso_oe && spi_miso !== 1'bz)
                fail("spi_miso", $sformatf("is %b while released", spi_miso));
            else if (dut.spi_miso_oe && unknown(spi_miso))
                fail("spi_miso", $sformatf("is %b while driven", spi_miso));
        end

    always @(mdio or dut.mdio_oe or core_up)
        if (core_up) begin
            #(SETTLE_NS);
            if (unknown(dut.mdio_oe))
                fail("mdio enable", $sformatf("is %b", dut.mdio_oe));
            else if (!dut.mdio_oe && mdio !== 1'bz)
                fail("mdio", $sformatf("is %b while released", mdio));
            else if (dut.mdio_oe && unknown(mdio))
                fail("mdio", $sformatf("is %b while driven", mdio));
        end

    // Data and address while a transfer is on
    generate
        for (p = 0; p < 8; p = p + 1) begin : tx_data
            always @(rgmii_txd[4*p +: 4] or rgmii_tx_ctl[p])
                if (tx_up) begin
                    #(SETTLE_NS);
                    if (rgmii_tx_ctl[p] === 1'b1 && unknown(rgmii_txd[4*p +: 4]))
                        fail($sformatf("rgmii_txd port %0d", p),
                             $sformatf("is %b while TX_CTL is high", rgmii_txd[4*p +: 4]));
                end

            always @(posedge rgmii_txc[p])
                if (tx_up && rgmii_tx_ctl[p] === 1'b1)
                    tx_transfers = tx_transfers + 1;
        end
    endgenerate

    always @(posedge sram_clk[0])
        if (state_up && sram_ce_n === 1'b0) begin
            sram_commands = sram_commands + 1;
            if (unknown(sram_a))
                fail("sram_a", $sformatf("is %h on a command edge", sram_a));
        end

    // Read path: the word that leaves the capture registers, then what the
    // state engine makes of it. Each sample is the value that the edge
    // takes.
    always @(posedge dut.state_clk)
        if (state_up) begin
            if (unknown(dut.sram_read_valid))
                fail("sram read valid", "is unknown");
            else if (dut.sram_read_valid) begin
                sram_reads = sram_reads + 1;
                if (dut.state_engine.return_maint === 1'b0)
                    lookup_reads = lookup_reads + 1;
                if (unknown(dut.sram_read_data))
                    fail("sram read data", $sformatf("is %h", dut.sram_read_data));
            end
            if (unknown(dut.res_valid_state))
                fail("state result valid", "is unknown");
            else if (dut.res_valid_state) begin
                if (dut.res_ready_state === 1'b1)
                    results = results + 1;
                if (unknown(dut.res_data_state))
                    fail("state result", $sformatf("is %h", dut.res_data_state));
            end
            if (unknown({dut.live_entries_state, dut.stash_entries_state, dut.scrubbing_state}))
                fail("state status", $sformatf("live %h stash %h scrubbing %b",
                                               dut.live_entries_state, dut.stash_entries_state,
                                               dut.scrubbing_state));
            if (unknown({dut.sram_command_valid, dut.sram_command_write}))
                fail("sram command", "valid or write is unknown");
        end

    always @(posedge dut.core_clk)
        if (core_up) begin
            if (unknown(dut.ordered_valid))
                fail("verdict valid", "is unknown");
            else if (dut.ordered_valid) begin
                if (dut.ordered_ready === 1'b1)
                    verdicts = verdicts + 1;
                if (unknown(dut.ordered_data))
                    fail("verdict", $sformatf("is %h", dut.ordered_data));
            end
        end

    always @(posedge dut.core_clk)  if (dut.spi_miso_oe === 1'b1) miso_driven = miso_driven + 1;
    always @(posedge dut.core_clk)  if (dut.mdio_oe === 1'b1)     mdio_driven = mdio_driven + 1;

    // ------------------------------------------------------------------------
    // Planted fault
    // ------------------------------------------------------------------------

    // +stuck=<name> plants one fault, so that a run can show its check
    // failing: an X on a control output from 60 us, an X on one data pin
    // during a transfer or an SRAM read, TX_CTL of port 6 held low from
    // 60 us, or phy_reset_n[0] held low from 40 to 60 us.
    realtime fault_at;

    initial begin
        if (stuck_pin != "") begin
            // Icarus 13 matches a string case item wrongly, so the names are
            // compared one by one.
            if (stuck_pin == "rgmii_txd5") begin
                wait (rgmii_tx_ctl[5] === 1'b1);
                #(100.0);
                fault_at = $realtime;
                force dut.rgmii_txd[21] = 1'bx;
                #(8.0);
                release dut.rgmii_txd[21];
            end else if (stuck_pin == "sram_dq40") begin
                wait (ready_at > 0.0);
                wait (sram.device1.drive_enable === 1'b1);
                fault_at = $realtime;
                force sram_dq[40] = 1'bx;
                #(12.0);
                release sram_dq[40];
            end else if (stuck_pin == "phy_reset_n0") begin
                #(40.0 * 1000.0);
                fault_at = $realtime;
                force dut.phy_reset_n[0] = 1'b0;
                #(20.0 * 1000.0);
                release dut.phy_reset_n[0];
            end else begin
                #(60.0 * 1000.0);
                fault_at = $realtime;
                if (stuck_pin == "rgmii_tx_ctl3")
                    force dut.rgmii_tx_ctl[3] = 1'bx;
                else if (stuck_pin == "sram_we_n")
                    force dut.sram_we_n = 1'bx;
                else if (stuck_pin == "host_irq_n")
                    force dut.host_irq_n = 1'bx;
                else if (stuck_pin == "mdio_oe")
                    force dut.mdio_oe = 1'bx;
                else if (stuck_pin == "rgmii_tx_ctl6_low")
                    force dut.rgmii_tx_ctl[6] = 1'b0;
                else
                    $fatal(1, "no planted fault named %s", stuck_pin);
            end
            $display("FAULT %s planted at %0.3f us", stuck_pin, fault_at / 1000.0);
        end
    end

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    // The run ends when the traffic has drained, or at run_us
    reg ended = 1'b0;

    initial begin
        #(run_us * 1000.0);
        finish_run();
    end

    initial begin
        wait (traffic_done === 1'b1);
        finish_run();
    end

    task automatic finish_run();
        integer n;
        if (ended)
            return;
        ended = 1'b1;
        $display("TB VARIANT %s, PHY_RESET_CYCLES %0d, SCRUB_WORDS %0d, preloaded words %0d",
                 VARIANT, PHY_RESET_CYCLES, SCRUB_WORDS, preloaded);
        $display("RELEASE ref %0.3f us, tx %0.3f us, core %0.3f us, state %0.3f us",
                 ref_up ? ref_at / 1000.0 : -1.0, tx_up ? tx_at / 1000.0 : -1.0,
                 core_up ? core_at / 1000.0 : -1.0, state_up ? state_at / 1000.0 : -1.0);
        $display("PHY RESET released %0.3f us, %0d ref cycles after the ref release",
                 phy_up ? phy_at / 1000.0 : -1.0, phy_cycles);
        $display("ACTIVITY tx transfer edges %0d, SRAM commands %0d, SRAM words written %0d, %0d",
                 tx_transfers, sram_commands, sram.device0.written_words - preloaded,
                 sram.device1.written_words - preloaded);
        $display("ACTIVITY SRAM write cycles %0d, %0d, read cycles %0d, %0d",
                 sram.device0.write_count, sram.device1.write_count, sram.device0.read_count,
                 sram.device1.read_count);
        $display("ACTIVITY read words captured %0d, of lookups %0d, state results %0d, verdicts %0d",
                 sram_reads, lookup_reads, results, verdicts);
        $display("ACTIVITY spi_miso driven %0d cycles, mdio driven %0d cycles",
                 miso_driven, mdio_driven);
        $display("HOST ID %08h, MDIO_STATUS %08h, COMMIT_STATUS %08h, STATUS %08h, ready %0.3f us",
                 id_word, mdio_status, commit_status, status_word,
                 ports_ready ? ready_at / 1000.0 : -1.0);
        for (n = 0; n < 8; n = n + 1)
            $display("FRAMES port %0d sent %0d, out %0d of %0d, differing %0d",
                     n, sent[n], received[n], expected[n], mismatched[n]);
        if (!(ref_up && tx_up && core_up && state_up))
            fail("run", "ended before every output domain was released");
        if (!host_done)
            fail("run", "ended before the host accesses");
        else if (id_word !== 32'h48434657)
            fail("ID", $sformatf("read %08h", id_word));
        else if (mdio_status[31] !== 1'b0)
            fail("MDIO_STATUS", $sformatf("read %08h, frame not finished", mdio_status));
        if (!phy_up)
            fail("phy_reset_n", "not released");
        else if (phy_cycles != PHY_RESET_CYCLES + 1)
            fail("phy_reset_n", $sformatf("released %0d ref cycles after the ref release, not %0d",
                                          phy_cycles, PHY_RESET_CYCLES + 1));
        if (image_words > 0 && !committed)
            fail("COMMIT_STATUS", $sformatf("read %08h, image not committed", commit_status));
        if (!ports_ready)
            fail("run", "ended before the ports were up and the scrub had ended");
        if (frame_count == 0)
            fail("run", "no frames to send");
        for (n = 0; n < 8; n = n + 1)
            if (received[n] == 0 || received[n] != expected[n])
                fail($sformatf("port %0d", n), $sformatf("forwarded %0d frames of %0d",
                                                         received[n], expected[n]));
        $display("END %0.3f us, %0d pin errors", $realtime / 1000.0, errors);
        $finish;
    endtask

endmodule
