// ============================================================================
// hcfw_tb.sv
// Top-level testbench of hcfw_top, either variant
// ============================================================================

`timescale 1ns / 1ps

module hcfw_tb #(
    parameter VARIANT = "A"
);

    // ------------------------------------------------------------------------
    // Reference oscillator
    // ------------------------------------------------------------------------

    real ref_ppm    = 30.0;
    real limit_us   = 2000.0;
    real drain_us   = 40.0;
    real ref_next   = 0.0;
    reg  clk_ref    = 1'b0;
    string folder;

    initial begin
        void'($value$plusargs("ref_ppm=%f", ref_ppm));
        void'($value$plusargs("limit_us=%f", limit_us));
        void'($value$plusargs("drain_us=%f", drain_us));
        if (!$value$plusargs("case=%s", folder))
            folder = ".";
        tb_pkg::folder     = folder;
        tb_pkg::marks_file = $fopen({folder, "/marks.log"}, "w");
        forever begin
            ref_next = ref_next + 20.0 / (1.0 + ref_ppm * 1.0e-6);
            #(ref_next - $realtime);
            clk_ref = ~clk_ref;
        end
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    wire [7:0]  rgmii_rxc;
    wire [31:0] rgmii_rxd;
    wire [7:0]  rgmii_rx_ctl;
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

    wire        spi_sck;
    wire        spi_cs_n;
    wire        spi_mosi;
    wire        spi_miso;
    wire        host_irq_n;
    reg         host_reset_n = 1'b1;
    wire [3:0]  status_led;
    wire        mdc;
    wire        mdio;
    wire [1:0]  phy_reset_n;

    wire [1:0]  phy_irq_n = host.phy_irq_n;

    pullup (mdio);
    pullup (spi_miso);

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

    // ------------------------------------------------------------------------
    // Link partners
    // ------------------------------------------------------------------------

    wire [7:0] peer_done;

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : peer
            rgmii_peer #(
                .PORT (p)
            ) link (
                .rxc    (rgmii_rxc[p]),
                .rxd    (rgmii_rxd[4*p +: 4]),
                .rx_ctl (rgmii_rx_ctl[p]),
                .txc    (rgmii_txc[p]),
                .txd    (rgmii_txd[4*p +: 4]),
                .tx_ctl (rgmii_tx_ctl[p])
            );
            assign peer_done[p] = link.done;

            always @(negedge dut.rx_rst[p])
                tb_pkg::fire_trigger($sformatf("rx%0d", p));
        end
    endgenerate

    // ------------------------------------------------------------------------
    // SRAM bank, host and PHY management
    // ------------------------------------------------------------------------

    zbt_sram sram (
        .sram_clk      (sram_clk),
        .sram_a        (sram_a),
        .sram_dq       (sram_dq),
        .sram_we_n     (sram_we_n),
        .sram_adv_ld_n (sram_adv_ld_n),
        .sram_ce_n     (sram_ce_n),
        .sram_oe_n     (sram_oe_n)
    );

    spi_host host (
        .sck    (spi_sck),
        .cs_n   (spi_cs_n),
        .mosi   (spi_mosi),
        .miso   (spi_miso),
        .irq_n  (host_irq_n),
        .led    (status_led)
    );

    mdio_phy phy (
        .mdc  (mdc),
        .mdio (mdio)
    );

    // ------------------------------------------------------------------------
    // Reset release triggers
    // ------------------------------------------------------------------------

    // The first releases of ref and state are marked in every run, so a case
    // that predicts the time base can check its assumed origin. From a random
    // start state a reset net can fall at time 0, when it takes the value of
    // its synchronizer, so an edge at time 0 is no release.
    bit ref_marked   = 1'b0;
    bit state_marked = 1'b0;

    always @(negedge dut.ref_rst)
        if (!ref_marked && $realtime > 0.0) begin
            ref_marked = 1'b1;
            tb_pkg::set_mark("ref_release");
        end

    always @(negedge dut.state_rst)
        if (!state_marked && $realtime > 0.0) begin
            state_marked = 1'b1;
            tb_pkg::set_mark("state_release");
        end

    always @(negedge dut.tx_rst)    tb_pkg::fire_trigger("tx");
    always @(negedge dut.core_rst)  tb_pkg::fire_trigger("core");
    always @(negedge dut.state_rst) tb_pkg::fire_trigger("state");

    // ------------------------------------------------------------------------
    // Bounds of resets written to RESET
    // ------------------------------------------------------------------------

    // A reset of rx_n, tx or state written to RESET must hold every flip-flop
    // of its domain within RESET_HOLD_NS of the SCK rise that samples the last
    // bit of its word, and it must end within RESET_END_NS unless a later
    // word, an unlocked PLL, a port down or the ref reset holds it. A
    // flip-flop with a synchronous reset takes it one domain edge after the
    // fanout copy, or after rx_rst in an rx domain. The edge is taken one
    // slowest period after the assertion, because waiting on the clocks
    // themselves slowed every simulation by a tenth.
`ifndef HCFW_GATE
    localparam realtime RESET_HOLD_NS = 293.4;
    localparam realtime RESET_END_NS  = 995.7;

    // Domains 0 to 7 rx_n, 8 tx, 9 state
    wire [9:0] domain_rst   = {dut.state_rst_copy[0], dut.tx_rst_copy[0], dut.rx_rst};
    wire [9:0] domain_other = {dut.ref_rst | ~dut.clock_reset.lock_stable[1],
                               dut.ref_rst | ~dut.clock_reset.lock_stable[0],
                               {8{dut.ref_rst}} | ~dut.port_up_ref};

    for (genvar d = 0; d < 10; d = d + 1) begin : reset_bound
        localparam int      BIT    = d < 9 ? d : 10;
        localparam string   NAME   = d < 8 ? $sformatf("rx%0d", d) : d == 8 ? "tx" : "state";
        localparam realtime PERIOD = d < 9 ? 8.001 : 11.113;

        realtime requested = -1.0e9;
        realtime held      = -1.0e9;
        realtime released  = -1.0e9;
        realtime other_end = -1.0e9;

        always @(posedge domain_rst[d])
            held = $realtime + PERIOD;

        always @(negedge domain_rst[d])
            released = $realtime;

        always @(negedge domain_other[d])
            other_end = $realtime;

        always @(tb_pkg::reset_word_event)
            if (tb_pkg::reset_word_value[BIT]) begin
                requested = tb_pkg::reset_word_time;
                fork begin
                    automatic realtime start    = requested;
                    automatic bit      in_reset = domain_rst[d];

                    // A reset that runs on from before the word holds already
                    #(start + RESET_HOLD_NS - $realtime);
                    if (!(in_reset && released < start) &&
                        !(held >= start && held <= start + RESET_HOLD_NS))
                        $error("TB RESET BOUND %s: word at %0.3f ns, not held within %0.1f ns",
                               NAME, start, RESET_HOLD_NS);

                    #(start + RESET_END_NS - $realtime);
                    if (requested == start && domain_rst[d] && !domain_other[d] && other_end < start)
                        $error("TB RESET BOUND %s: word at %0.3f ns, not ended within %0.1f ns",
                               NAME, start, RESET_END_NS);
                end join_none
            end
    end
`endif

    // ------------------------------------------------------------------------
    // Simulation hooks
    // ------------------------------------------------------------------------

    // +fast_tick holds the phase pulse of the time base asserted, so the
    // phase advances every reference cycle and a second lasts 131,072
    // reference cycles. The millisecond pulse keeps its rate.
    // +hash_pair=P,S gives every key the primary bucket P and the secondary
    // bucket S. Both forces hold values that never change: Verilator 5.046
    // reads a net forced to a changing expression one update late.
    integer hash_primary   = 0;
    integer hash_secondary = 0;
    string  hash_pair;

    // The netlist build (HCFW_GATE) has no such nets, so it refuses both and
    // the rule flip.
    initial begin
`ifndef HCFW_GATE
        if ($test$plusargs("fast_tick"))
            force dut.time_base.phase_pulse_ref = 1'b1;
        if ($value$plusargs("hash_pair=%s", hash_pair)) begin
            if ($sscanf(hash_pair, "%d,%d", hash_primary, hash_secondary) != 2)
                $fatal(1, "+hash_pair needs two bucket numbers, got %s", hash_pair);
            force dut.state_engine.hash.primary   = hash_primary[16:0];
            force dut.state_engine.hash.secondary = hash_secondary[16:0];
        end
`else
        if ($test$plusargs("fast_tick") || $test$plusargs("hash_pair"))
            $fatal(1, "+fast_tick and +hash_pair reach RTL nets, not in the netlist build");
`endif
    end

    // Script command F: bit B of word W of the active bank of rule lane L
    // (the loader's lane numbering) is inverted, so that the check after a
    // later core reset fails.
    localparam FLIP_LANES = (VARIANT == "A") ? 8 : 4;

    event rule_flip_now;

`ifndef HCFW_GATE
    always @(tb_pkg::rule_flip_request) begin
        $display("TB RULE FLIP lane %0d word %0d bit %0d bank %0d at %0.3f ns",
                 tb_pkg::flip_lane, tb_pkg::flip_word, tb_pkg::flip_bit, dut.bank_select,
                 $realtime);
        -> rule_flip_now;
    end

    for (genvar l = 0; l < 16; l = l + 1) begin : flip
        always @(rule_flip_now)
            if (tb_pkg::flip_lane == l)
                dut.rule_engines.engine[l / FLIP_LANES].search.lane[l % FLIP_LANES].comparator
                    .memory[{dut.bank_select, tb_pkg::flip_word[4:0]}][tb_pkg::flip_bit] ^= 1'b1;
    end
`else
    always @(tb_pkg::rule_flip_request)
        $fatal(1, "the rule flip reaches a lane RAM, not in the netlist build");
`endif

    // ------------------------------------------------------------------------
    // RAM contents at configuration
    // ------------------------------------------------------------------------

    // The device loads every block RAM and LUT RAM of the RTL with zeros at
    // configuration, since no memory of the design has an initial value. A
    // run with +verilator+rand+reset+2 starts them random like the flip-flops,
    // so they are cleared here at time 0. Arrays that synthesis builds from
    // flip-flops (the state engine's slot and tag arrays, the queue heads)
    // keep their random start.
`define HCFW_TB_CLEAR(array) for (int i = 0; i < $size(array); i++) array[i] = '0

`ifndef HCFW_GATE
    for (genvar p = 0; p < 8; p = p + 1) begin : clear_port
        initial begin
            `HCFW_TB_CLEAR(dut.port[p].header_fifo.memory);
            `HCFW_TB_CLEAR(dut.port[p].ingress_buffer.desc_fifo.memory);
            `HCFW_TB_CLEAR(dut.port[p].ingress_buffer.free_fifo.memory);
            `HCFW_TB_CLEAR(dut.port[p].ingress_buffer.frame_ram.byte_lane[0].memory);
            `HCFW_TB_CLEAR(dut.port[p].ingress_buffer.frame_ram.byte_lane[1].memory);
            `HCFW_TB_CLEAR(dut.port[p].ingress_buffer.frame_ram.byte_lane[2].memory);
            `HCFW_TB_CLEAR(dut.port[p].ingress_buffer.frame_ram.byte_lane[3].memory);
            `HCFW_TB_CLEAR(dut.port[p].ingress_buffer.read_side.table_memory);
            `HCFW_TB_CLEAR(dut.port[p].ingress_buffer.read_side.verdict_store.single.memory);
        end

        for (genvar b = 0; b < 8; b = b + 1) begin : clear_bank
            initial begin
                `HCFW_TB_CLEAR(dut.port[p].ingress_buffer.read_side.default_queue.banked
                               .bank[b].memory);
                `HCFW_TB_CLEAR(dut.port[p].ingress_buffer.read_side.other_queue.banked
                               .bank[b].memory);
            end
        end
    end

    for (genvar l = 0; l < 16; l = l + 1) begin : clear_lane
        initial
            `HCFW_TB_CLEAR(dut.rule_engines.engine[l / FLIP_LANES].search.lane[l % FLIP_LANES]
                           .comparator.memory);
    end

    initial begin
        `HCFW_TB_CLEAR(dut.request_fifo.memory);
        `HCFW_TB_CLEAR(dut.result_fifo.memory);
        `HCFW_TB_CLEAR(dut.verdict_fifo.memory);
        `HCFW_TB_CLEAR(dut.verdict_order.entry_ram);
        `HCFW_TB_CLEAR(dut.host_interface.log.memory);
    end
`endif

`undef HCFW_TB_CLEAR

    // Script command B: the four words of a bucket as the SRAM model holds
    // them, for the script to log
    always @(tb_pkg::bucket_request)
        for (int w = 0; w < 4; w++)
            tb_pkg::bucket_words[w] = sram.peek({tb_pkg::bucket_number[16:0], w[1:0]});

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    initial $display("TB VARIANT %s", VARIANT);

    initial begin
        wait (host.finished && &peer_done);
        #(drain_us * 1000.0);
        $display("TB END %0.3f ns, SRAM words written %0d, %0d",
                 $realtime, sram.device0.written_words, sram.device1.written_words);
        $finish;
    end

    // The limit is checked every 10 us, so a fork of a snapshot run can take
    // the limit of its case (tb_pkg::snapshot_serve).
    initial forever begin
        #(10000.0);
        if ($realtime >= limit_us * 1000.0) begin
            $display("TB LIMIT %0.3f us reached", limit_us);
            $fatal(1, "simulated time limit reached");
        end
    end

    always @(tb_pkg::refolder) begin
        limit_us = tb_pkg::case_limit_us;
        drain_us = tb_pkg::case_drain_us;
    end

endmodule
