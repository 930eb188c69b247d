// ============================================================================
// fourstate_tb.sv
// Four-state check of the output pins after reset
// ============================================================================

`timescale 1ns / 1ps

module fourstate_tb #(
    parameter VARIANT = "A"
);

    // ------------------------------------------------------------------------
    // Run options
    // ------------------------------------------------------------------------

    real run_us        = 120.0;
    real host_reset_us = 1.0;
    string stuck_pin   = "";

    initial begin
        void'($value$plusargs("run_us=%f", run_us));
        void'($value$plusargs("host_reset_us=%f", host_reset_us));
        void'($value$plusargs("stuck=%s", stuck_pin));
    end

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

    wire [31:0] rgmii_rxd    = 32'd0;
    wire [7:0]  rgmii_rx_ctl = 8'd0;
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
    // Planted fault
    // ------------------------------------------------------------------------

    // +stuck=<pin> forces an X onto one control output after its domain's
    // release, so a run can show that the check catches it.
    initial begin
        if (stuck_pin != "") begin
            #(60.0 * 1000.0);
            $display("FAULT forcing X on %s at %0.3f us", stuck_pin, $realtime / 1000.0);
            // Icarus 13 matches a string case item wrongly, so the names are
            // compared one by one.
            if (stuck_pin == "rgmii_tx_ctl3")
                force dut.rgmii_tx_ctl[3] = 1'bx;
            else if (stuck_pin == "sram_we_n")
                force dut.sram_we_n = 1'bx;
            else if (stuck_pin == "host_irq_n")
                force dut.host_irq_n = 1'bx;
            else if (stuck_pin == "mdio_oe")
                force dut.mdio_oe = 1'bx;
            else
                $fatal(1, "no planted fault named %s", stuck_pin);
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
    realtime ref_at, tx_at, core_at, state_at;

    always @(negedge dut.ref_rst)   if (!ref_up)   begin ref_up   = 1'b1; ref_at   = $realtime; end
    always @(negedge dut.tx_rst)    if (!tx_up)    begin tx_up    = 1'b1; tx_at    = $realtime; end
    always @(negedge dut.core_rst)  if (!core_up)  begin core_up  = 1'b1; core_at  = $realtime; end
    always @(negedge dut.state_rst) if (!state_up) begin state_up = 1'b1; state_at = $realtime; end

    // ------------------------------------------------------------------------
    // Host accesses
    // ------------------------------------------------------------------------

    // SPI mode 0 at 12.5 MHz. After the core release the host reads ID and
    // starts one MDIO write, so that spi_miso, mdc and mdio are driven.
    localparam real SPI_HALF_NS = 40.0;

    reg [31:0] id_word     = 32'd0;
    reg [31:0] mdio_status = 32'd0;
    reg        host_done   = 1'b0;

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
        #(SPI_HALF_NS);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #200.0;
    endtask

    initial begin : host
        reg [31:0] unused;
        wait (core_up === 1'b1);
        #2000.0;
        spi_access(8'h03, 16'h0000, 32'd0, id_word);
        spi_access(8'h02, 16'h0200, {2'b01, 5'd1, 5'd2, 4'd0, 16'h1234}, unused);
        #30000.0;
        spi_access(8'h03, 16'h0201, 32'd0, mdio_status);
        host_done = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    integer errors         = 0;
    integer tx_transfers   = 0;
    integer sram_commands  = 0;
    integer miso_driven    = 0;
    integer mdio_driven    = 0;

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

    always @(posedge dut.core_clk)  if (dut.spi_miso_oe === 1'b1) miso_driven = miso_driven + 1;
    always @(posedge dut.core_clk)  if (dut.mdio_oe === 1'b1)     mdio_driven = mdio_driven + 1;

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    initial begin
        #(run_us * 1000.0);
        $display("TB VARIANT %s", VARIANT);
        $display("RELEASE ref %0.3f us, tx %0.3f us, core %0.3f us, state %0.3f us",
                 ref_up ? ref_at / 1000.0 : -1.0, tx_up ? tx_at / 1000.0 : -1.0,
                 core_up ? core_at / 1000.0 : -1.0, state_up ? state_at / 1000.0 : -1.0);
        $display("ACTIVITY tx transfer edges %0d, SRAM commands %0d, SRAM words written %0d, %0d",
                 tx_transfers, sram_commands, sram.device0.written_words,
                 sram.device1.written_words);
        $display("ACTIVITY spi_miso driven %0d cycles, mdio driven %0d cycles",
                 miso_driven, mdio_driven);
        $display("HOST ID %08h, MDIO_STATUS %08h", id_word, mdio_status);
        if (!(ref_up && tx_up && core_up && state_up))
            fail("run", "ended before every output domain was released");
        if (!host_done)
            fail("run", "ended before the host accesses");
        else if (id_word !== 32'h48434657)
            fail("ID", $sformatf("read %08h", id_word));
        else if (mdio_status[31] !== 1'b0)
            fail("MDIO_STATUS", $sformatf("read %08h, frame not finished", mdio_status));
        $display("END %0.3f us, %0d pin errors", $realtime / 1000.0, errors);
        $finish;
    end

endmodule
