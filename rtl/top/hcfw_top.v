// ============================================================================
// hcfw_top.v
// Eight-port stateful firewall, device top level
// ============================================================================

`include "hcfw_defs.vh"
`include "hcfw_result.vh"

module hcfw_top #(
    parameter VARIANT = "A"
) (
    // Reference clock
    input  wire        clk_ref,

    // RGMII, four bits per port
    input  wire [7:0]  rgmii_rxc,
    input  wire [31:0] rgmii_rxd,
    input  wire [7:0]  rgmii_rx_ctl,
    output wire [7:0]  rgmii_txc,
    output wire [31:0] rgmii_txd,
    output wire [7:0]  rgmii_tx_ctl,

    // Connection table SRAM
    output wire [18:0] sram_a,
    inout  wire [71:0] sram_dq,
    output wire        sram_we_n,
    output wire        sram_adv_ld_n,
    output wire        sram_ce_n,
    output wire        sram_oe_n,
    output wire [1:0]  sram_clk,

    // Host
    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        host_irq_n,
    input  wire        host_reset_n,
    output reg  [3:0]  status_led,

    // PHY management
    output wire        mdc,
    inout  wire        mdio,
    output wire [1:0]  phy_reset_n,
    input  wire [1:0]  phy_irq_n
);

    localparam VARIANT_B = (VARIANT == "B");

    // ------------------------------------------------------------------------
    // Variant check
    // ------------------------------------------------------------------------

    // An unknown variant names a module that does not exist, so elaboration
    // stops with the parameter in the message.
    generate
        if (VARIANT != "A" && VARIANT != "B") begin : variant_check
            hcfw_top_VARIANT_must_be_A_or_B invalid_variant ();
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    wire       tx_clk;
    wire       core_clk;
    wire       state_clk;
    wire       sram_clk_shifted;
    wire       pll_tx_core_locked;
    wire       pll_state_locked;
    wire [7:0] rx_clk = rgmii_rxc;

    pll_tx_core pll_tx_core (
        .clk_ref  (clk_ref),
        .tx_clk   (tx_clk),
        .core_clk (core_clk),
        .locked   (pll_tx_core_locked)
    );

    pll_state pll_state (
        .clk_ref          (clk_ref),
        .state_clk        (state_clk),
        .sram_clk_shifted (sram_clk_shifted),
        .locked           (pll_state_locked)
    );

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire       ref_rst;
    wire       tx_rst;
    wire       core_rst;
    wire       state_rst;
    wire [7:0] rx_rst;
    wire       tx_global_rst;
    wire       core_global_rst;
    wire       state_global_rst;
    wire [7:0] rx_global_rst;
    wire [1:0] locked_ref;

    wire [7:0] rx_reset_request;
    wire       tx_reset_request;
    wire       core_reset_request;
    wire       state_reset_request;

    wire [7:0] clock_good_ref;
    wire [7:0] port_up_ref;

    clock_reset clock_reset (
        .clk_ref             (clk_ref),
        .host_reset_n        (host_reset_n),
        .tx_clk              (tx_clk),
        .core_clk            (core_clk),
        .state_clk           (state_clk),
        .rx_clk              (rx_clk),
        .pll_tx_core_locked  (pll_tx_core_locked),
        .pll_state_locked    (pll_state_locked),
        .rx_reset_request    (rx_reset_request),
        .tx_reset_request    (tx_reset_request),
        .core_reset_request  (core_reset_request),
        .state_reset_request (state_reset_request),
        .rx_port_down        (~port_up_ref),
        .ref_rst             (ref_rst),
        .tx_rst              (tx_rst),
        .core_rst            (core_rst),
        .state_rst           (state_rst),
        .rx_rst              (rx_rst),
        .tx_global_rst       (tx_global_rst),
        .core_global_rst     (core_global_rst),
        .state_global_rst    (state_global_rst),
        .rx_global_rst       (rx_global_rst),
        .locked_ref          (locked_ref),
        .phy_reset_n         (phy_reset_n)
    );

    rx_clock_monitor rx_clock_monitor (
        .clk_ref    (clk_ref),
        .ref_rst    (ref_rst),
        .rx_clk     (rx_clk),
        .clock_good (clock_good_ref),
        .port_up    (port_up_ref)
    );

    // ------------------------------------------------------------------------
    // Time base
    // ------------------------------------------------------------------------

    wire phase_pulse;
    wire ms_pulse;
    wire ms_pulse_ref;

    time_base time_base (
        .clk_ref          (clk_ref),
        .ref_rst          (ref_rst),
        .state_clk        (state_clk),
        .state_global_rst (state_global_rst),
        .phase_pulse      (phase_pulse),
        .ms_pulse         (ms_pulse),
        .ms_pulse_ref     (ms_pulse_ref)
    );

    // ------------------------------------------------------------------------
    // Counter snapshot, core to every counting domain
    // ------------------------------------------------------------------------

    wire       snapshot_pulse;
    wire       snapshot_clear;
    wire [7:0] rx_snapshot;
    wire [7:0] rx_snapshot_clear;
    wire       tx_snapshot;
    wire       tx_snapshot_clear;
    wire       state_snapshot;
    wire       state_snapshot_clear;

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : rx_snapshot_sync
            sync_pulse snapshot (
                .src_clk   (core_clk),
                .src_rst   (core_global_rst),
                .pulse_in  (snapshot_pulse),
                .dst_clk   (rx_clk[p]),
                .dst_rst   (rx_global_rst[p]),
                .pulse_out (rx_snapshot[p])
            );

            sync_bit clear (
                .clk (rx_clk[p]),
                .rst (rx_global_rst[p]),
                .d   (snapshot_clear),
                .q   (rx_snapshot_clear[p])
            );
        end
    endgenerate

    sync_pulse tx_snapshot_sync (
        .src_clk   (core_clk),
        .src_rst   (core_global_rst),
        .pulse_in  (snapshot_pulse),
        .dst_clk   (tx_clk),
        .dst_rst   (tx_global_rst),
        .pulse_out (tx_snapshot)
    );

    sync_bit tx_snapshot_clear_sync (
        .clk (tx_clk),
        .rst (tx_global_rst),
        .d   (snapshot_clear),
        .q   (tx_snapshot_clear)
    );

    sync_pulse state_snapshot_sync (
        .src_clk   (core_clk),
        .src_rst   (core_global_rst),
        .pulse_in  (snapshot_pulse),
        .dst_clk   (state_clk),
        .dst_rst   (state_global_rst),
        .pulse_out (state_snapshot)
    );

    sync_bit state_snapshot_clear_sync (
        .clk (state_clk),
        .rst (state_global_rst),
        .d   (snapshot_clear),
        .q   (state_snapshot_clear)
    );

    // ------------------------------------------------------------------------
    // Fanout copies of the domain resets and the tx snapshot
    // ------------------------------------------------------------------------

    // The tx reset and snapshot reach all eight ports on both sides of the
    // die, and the core and state resets reach every unit of their domain.
    // Each unit takes a registered copy, so no single net carries thousands of
    // loads across the die. Every consumer of a domain takes a copy, so all of
    // them still see the reset or the snapshot in the same cycle.
    localparam TX_INGRESS  = 0;
    localparam TX_EGRESS   = 8;
    localparam TX_VERDICT  = 16;
    localparam TX_COPIES   = 17;

    localparam CORE_RULES        = 0;
    localparam CORE_ORDER        = 1;
    localparam CORE_HOST         = 2;
    localparam CORE_NODE_LEFT    = 3;
    localparam CORE_NODE_RIGHT   = 4;
    localparam CORE_HEADER_LEFT  = 5;
    localparam CORE_HEADER_RIGHT = 6;
    localparam CORE_CROSSING     = 7;
    localparam CORE_COPIES       = 8;

    localparam STATE_ENGINE   = 0;
    localparam STATE_SRAM     = 1;
    localparam STATE_CROSSING = 2;
    localparam STATE_FLUSH    = 3;
    localparam STATE_COPIES   = 4;

    wire [TX_COPIES-1:0]    tx_rst_copy;
    wire [TX_VERDICT-1:0]   tx_snapshot_copy;
    wire [TX_VERDICT-1:0]   tx_snapshot_clear_copy;
    wire [CORE_COPIES-1:0]  core_rst_copy;
    wire [STATE_COPIES-1:0] state_rst_copy;

    fanout_copies #(
        .COPIES  (TX_COPIES),
        .INITIAL (1'b1)
    ) tx_reset_copies (
        .clk (tx_clk),
        .d   (tx_rst),
        .q   (tx_rst_copy)
    );

    fanout_copies #(
        .COPIES (TX_VERDICT)
    ) tx_snapshot_copies (
        .clk (tx_clk),
        .d   (tx_snapshot),
        .q   (tx_snapshot_copy)
    );

    fanout_copies #(
        .COPIES (TX_VERDICT)
    ) tx_snapshot_clear_copies (
        .clk (tx_clk),
        .d   (tx_snapshot_clear),
        .q   (tx_snapshot_clear_copy)
    );

    fanout_copies #(
        .COPIES  (CORE_COPIES),
        .INITIAL (1'b1)
    ) core_reset_copies (
        .clk (core_clk),
        .d   (core_rst),
        .q   (core_rst_copy)
    );

    fanout_copies #(
        .COPIES  (STATE_COPIES),
        .INITIAL (1'b1)
    ) state_reset_copies (
        .clk (state_clk),
        .d   (state_rst),
        .q   (state_rst_copy)
    );

    // ------------------------------------------------------------------------
    // Ports: receive, ingress buffer, header FIFO
    // ------------------------------------------------------------------------

    wire [8*`HDR_WIDTH-1:0] core_hdr_data;
    wire [7:0]              core_hdr_valid;
    wire [7:0]              core_hdr_ready;

    wire [7:0]              verdict_valid_tx;
    wire [`VER_WIDTH-1:0]   verdict_tx;
    wire [8*`VER_WIDTH-1:0] verdict_port_tx;

    wire [7:0]              default_valid;
    wire [7:0]              default_ready;
    wire [8*32-1:0]         default_data;
    wire [7:0]              default_first;
    wire [7:0]              default_last;
    wire [8*3-1:0]          default_bytes;
    wire [7:0]              other_valid;
    wire [7:0]              other_ready;
    wire [8*32-1:0]         other_data;
    wire [7:0]              other_first;
    wire [7:0]              other_last;
    wire [8*3-1:0]          other_bytes;
    wire [7:0]              default_discard;
    wire [7:0]              other_discard;

    wire [8*7*32-1:0]       rx_port_counters;
    wire [8*7*32-1:0]       tx_port_counters;

    generate
        for (p = 0; p < 8; p = p + 1) begin : port
            localparam BYPASS = (!VARIANT_B && (p % 4) < 2) ? 1 : 0;

            wire [7:0]              frame_data;
            wire                    frame_valid;
            wire                    frame_start;
            wire                    frame_end;
            wire                    frame_good;
            wire [`HDR_WIDTH-1:0]   frame_header;
            wire [6*32-1:0]         rx_counters_held;
            wire [32-1:0]           buffer_rx_counters_held;
            wire [5*32-1:0]         buffer_tx_counters_held;

            wire                    hdr_valid;
            wire                    hdr_ready;
            wire [`HDR_WIDTH-1:0]   hdr_data;

            rx_port rx_port (
                .rx_clk         (rx_clk[p]),
                .rx_rst         (rx_rst[p]),
                .rgmii_rxd      (rgmii_rxd[4*p +: 4]),
                .rgmii_rx_ctl   (rgmii_rx_ctl[p]),
                .frame_data     (frame_data),
                .frame_valid    (frame_valid),
                .frame_start    (frame_start),
                .frame_end      (frame_end),
                .frame_good     (frame_good),
                .frame_status   (),
                .header         (frame_header),
                .snapshot       (rx_snapshot[p]),
                .snapshot_clear (rx_snapshot_clear[p]),
                .counters_held  (rx_counters_held)
            );

            ingress_buffer #(
                .PORT   (p),
                .BYPASS (BYPASS)
            ) ingress_buffer (
                .rx_clk           (rx_clk[p]),
                .rx_rst           (rx_rst[p]),
                .frame_data       (frame_data),
                .frame_valid      (frame_valid),
                .frame_start      (frame_start),
                .frame_end        (frame_end),
                .frame_good       (frame_good),
                .header           (frame_header),
                .hdr_valid        (hdr_valid),
                .hdr_ready        (hdr_ready),
                .hdr_data         (hdr_data),
                .tx_clk           (tx_clk),
                .tx_rst           (tx_rst_copy[TX_INGRESS + p]),
                .verdict_valid    (verdict_valid_tx[p]),
                .verdict          (verdict_port_tx[`VER_WIDTH*p +: `VER_WIDTH]),
                .default_valid    (default_valid[p]),
                .default_ready    (default_ready[p]),
                .default_data     (default_data[32*p +: 32]),
                .default_first    (default_first[p]),
                .default_last     (default_last[p]),
                .default_bytes    (default_bytes[3*p +: 3]),
                .other_valid      (other_valid[p]),
                .other_ready      (other_ready[p]),
                .other_data       (other_data[32*p +: 32]),
                .other_first      (other_first[p]),
                .other_last       (other_last[p]),
                .other_bytes      (other_bytes[3*p +: 3]),
                .default_discard  (default_discard[p]),
                .other_discard    (other_discard[p]),
                .rx_snapshot      (rx_snapshot[p]),
                .tx_snapshot      (tx_snapshot_copy[TX_INGRESS + p]),
                .snapshot_clear   (tx_snapshot_clear_copy[TX_INGRESS + p]),
                .rx_counters_held (buffer_rx_counters_held),
                .tx_counters_held (buffer_tx_counters_held)
            );

            async_fifo #(
                .WIDTH      (`HDR_WIDTH),
                .DEPTH_LOG2 (4)
            ) header_fifo (
                .wr_clk   (rx_clk[p]),
                .wr_rst   (rx_rst[p]),
                .wr_valid (hdr_valid),
                .wr_ready (hdr_ready),
                .wr_data  (hdr_data),
                .rd_clk   (core_clk),
                .rd_rst   (core_rst_copy[p < 4 ? CORE_HEADER_LEFT : CORE_HEADER_RIGHT]),
                .rd_valid (core_hdr_valid[p]),
                .rd_ready (core_hdr_ready[p]),
                .rd_data  (core_hdr_data[`HDR_WIDTH*p +: `HDR_WIDTH])
            );

            // Port counters 0-6 and the ingress share of the egress counters
            assign rx_port_counters[7*32*p +: 7*32] = {buffer_rx_counters_held, rx_counters_held};
            assign tx_port_counters[7*32*p + 2*32 +: 5*32] = buffer_tx_counters_held;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Ports: egress
    // ------------------------------------------------------------------------

    // Egress p sends the default stream of its partner (A: p^2, B: p^1). In A
    // the egress of T also sends U's bypass stream and the egress of U sends
    // T's; a stream that no egress takes is drained.
    wire [7:0] port_down_tx;
    wire [7:0] other_ready_from_egress;
    wire [7:0] other_discard_from_egress;

    generate
        for (p = 0; p < 8; p = p + 1) begin : egress
            localparam PARTNER = VARIANT_B ? (p ^ 1) : (p ^ 2);
            localparam MERGED  = (!VARIANT_B && (p % 4) < 2) ? 1 : 0;
            localparam OTHER   = p ^ 1;

            wire [2*32-1:0] counters_held;

            sync_bit #(.RESET_VALUE(1'b1)) port_down_sync (
                .clk (tx_clk),
                .rst (tx_rst_copy[TX_EGRESS + p]),
                .d   (~port_up_ref[p]),
                .q   (port_down_tx[p])
            );

            egress_port #(
                .MERGED (MERGED)
            ) egress_port (
                .tx_clk         (tx_clk),
                .tx_rst         (tx_rst_copy[TX_EGRESS + p]),
                .port_down      (port_down_tx[p]),
                .direct_valid   (default_valid[PARTNER]),
                .direct_ready   (default_ready[PARTNER]),
                .direct_data    (default_data[32*PARTNER +: 32]),
                .direct_first   (default_first[PARTNER]),
                .direct_last    (default_last[PARTNER]),
                .direct_bytes   (default_bytes[3*PARTNER +: 3]),
                .other_valid    (MERGED ? other_valid[OTHER] : 1'b0),
                .other_ready    (other_ready_from_egress[p]),
                .other_data     (other_data[32*OTHER +: 32]),
                .other_first    (other_first[OTHER]),
                .other_last     (other_last[OTHER]),
                .other_bytes    (other_bytes[3*OTHER +: 3]),
                .rgmii_txd      (rgmii_txd[4*p +: 4]),
                .rgmii_tx_ctl   (rgmii_tx_ctl[p]),
                .rgmii_txc      (rgmii_txc[p]),
                .snapshot       (tx_snapshot_copy[TX_EGRESS + p]),
                .snapshot_clear (tx_snapshot_clear_copy[TX_EGRESS + p]),
                .counters_held  (counters_held),
                .direct_discard (default_discard[PARTNER]),
                .other_discard  (other_discard_from_egress[p])
            );

            assign other_ready[OTHER]   = MERGED ? other_ready_from_egress[p]   : 1'b1;
            assign other_discard[OTHER] = MERGED ? other_discard_from_egress[p] : 1'b0;
            assign tx_port_counters[7*32*p +: 2*32] = counters_held;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Verdicts, core to tx, split by port
    // ------------------------------------------------------------------------

    wire                  ver_valid;
    wire                  ver_ready;
    wire [`VER_WIDTH-1:0] ver_data;
    wire                  verdict_fifo_valid;

    async_fifo #(
        .WIDTH      (`VER_WIDTH),
        .DEPTH_LOG2 (4)
    ) verdict_fifo (
        .wr_clk   (core_clk),
        .wr_rst   (core_rst_copy[CORE_CROSSING]),
        .wr_valid (ver_valid),
        .wr_ready (ver_ready),
        .wr_data  (ver_data),
        .rd_clk   (tx_clk),
        .rd_rst   (tx_rst_copy[TX_VERDICT]),
        .rd_valid (verdict_fifo_valid),
        .rd_ready (1'b1),
        .rd_data  (verdict_tx)
    );

    // Each port takes its verdicts from a register of its own, which the
    // placer puts between the FIFO and the port, because the path from the
    // FIFO's synchronizers through the port decode crossed the die in one
    // tx cycle. Synthesis keeps every data_fanout_copy (flow/synth.tcl).
    generate
        for (p = 0; p < 8; p = p + 1) begin : verdict_split
            localparam [2:0] PORT_ID = p;

            reg                  copy_valid;
            reg [`VER_WIDTH-1:0] data_fanout_copy;

            initial copy_valid = 1'b0;

            always @(posedge tx_clk or posedge tx_rst_copy[TX_VERDICT])
                if (tx_rst_copy[TX_VERDICT])
                    copy_valid <= 1'b0;
                else
                    copy_valid <= verdict_fifo_valid && (verdict_tx[`VER_PORT] == PORT_ID);

            always @(posedge tx_clk)
                data_fanout_copy <= verdict_tx;

            assign verdict_valid_tx[p]                         = copy_valid;
            assign verdict_port_tx[`VER_WIDTH*p +: `VER_WIDTH] = data_fanout_copy;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Rule engines and request FIFO, core to state
    // ------------------------------------------------------------------------

    wire [15:0]             lane_write_enable;
    wire [5:0]              lane_write_address;
    wire [`RULE_WIDTH-1:0]  lane_write_data;
    wire [3:0]              lane_check_lane;
    wire [5:0]              lane_check_address;
    wire [`RULE_WIDTH-1:0]  lane_check_data;
    wire                    engines_enable;
    wire                    bank_select;
    wire                    rules_valid;
    wire [7:0]              default_forward_bank0;
    wire [7:0]              default_forward_bank1;

    wire                    core_req_valid;
    wire                    core_req_ready;
    wire [`REQ_WIDTH-1:0]   core_req_data;
    wire [7:0]              header_admit;

    rule_engines #(
        .VARIANT (VARIANT)
    ) rule_engines (
        .core_clk              (core_clk),
        .core_rst              (core_rst_copy[CORE_RULES]),
        .hdr_valid             (core_hdr_valid & header_admit),
        .hdr_ready             (core_hdr_ready),
        .hdr_data              (core_hdr_data),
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
        .req_valid             (core_req_valid),
        .req_ready             (core_req_ready),
        .req_data              (core_req_data)
    );

    // Only lookups cross to the state engine. verdict_order answers kind NONE.
    wire                    lookup_valid;
    wire                    lookup_ready;
    wire [`REQ_WIDTH-1:0]   lookup_data;
    wire                    state_req_valid;
    wire                    state_req_ready;
    wire [`REQ_WIDTH-1:0]   state_req_data;

    async_fifo #(
        .WIDTH      (`REQ_WIDTH),
        .DEPTH_LOG2 (4)
    ) request_fifo (
        .wr_clk   (core_clk),
        .wr_rst   (core_rst_copy[CORE_CROSSING]),
        .wr_valid (lookup_valid),
        .wr_ready (lookup_ready),
        .wr_data  (lookup_data),
        .rd_clk   (state_clk),
        .rd_rst   (state_rst_copy[STATE_CROSSING]),
        .rd_valid (state_req_valid),
        .rd_ready (state_req_ready),
        .rd_data  (state_req_data)
    );

    // ------------------------------------------------------------------------
    // Configuration, core to state
    // ------------------------------------------------------------------------

    wire [14:0]  idle_tcp;
    wire [14:0]  idle_embryonic;
    wire [14:0]  idle_other;
    wire [14:0]  linger;
    wire [15:0]  limit_rate;
    wire [15:0]  limit_burst;
    wire [127:0] hash_secret;
    wire         scrub_pulse;

    wire [14:0]  idle_tcp_state;
    wire [14:0]  idle_embryonic_state;
    wire [14:0]  idle_other_state;
    wire [14:0]  linger_state;
    wire [15:0]  limit_rate_state;
    wire [15:0]  limit_burst_state;
    wire [127:0] hash_secret_state;
    wire         scrub_request_state;

    config_crossing config_crossing (
        .core_clk             (core_clk),
        .core_global_rst      (core_global_rst),
        .idle_tcp             (idle_tcp),
        .idle_embryonic       (idle_embryonic),
        .idle_other           (idle_other),
        .linger               (linger),
        .limit_rate           (limit_rate),
        .limit_burst          (limit_burst),
        .hash_secret          (hash_secret),
        .scrub_pulse          (scrub_pulse),
        .state_clk            (state_clk),
        .state_global_rst     (state_global_rst),
        .state_rst            (state_rst_copy[STATE_CROSSING]),
        .idle_tcp_state       (idle_tcp_state),
        .idle_embryonic_state (idle_embryonic_state),
        .idle_other_state     (idle_other_state),
        .linger_state         (linger_state),
        .limit_rate_state     (limit_rate_state),
        .limit_burst_state    (limit_burst_state),
        .hash_secret_state    (hash_secret_state),
        .scrub_request_state  (scrub_request_state)
    );

    // ------------------------------------------------------------------------
    // State engine, SRAM controller, result FIFO state to core
    // ------------------------------------------------------------------------

    wire                   res_valid_state;
    wire                   res_ready_state;
    wire [`RES_WIDTH-1:0]  res_data_state;
    wire                   scrubbing_state;
    wire [17:0]            live_entries_state;
    wire [4:0]             stash_entries_state;
    wire [8*32-1:0]        global_counters;

    wire                   sram_command_valid;
    wire                   sram_command_write;
    wire [18:0]            sram_command_address;
    wire [71:0]            sram_command_data;
    wire                   sram_read_valid;
    wire [71:0]            sram_read_data;

    state_engine state_engine (
        .state_clk            (state_clk),
        .state_rst            (state_rst_copy[STATE_ENGINE]),
        .req_valid            (state_req_valid),
        .req_ready            (state_req_ready),
        .req_data             (state_req_data),
        .res_valid            (res_valid_state),
        .res_ready            (res_ready_state),
        .res_data             (res_data_state),
        .phase_pulse          (phase_pulse),
        .ms_pulse             (ms_pulse),
        .idle_tcp             (idle_tcp_state),
        .idle_embryonic       (idle_embryonic_state),
        .idle_other           (idle_other_state),
        .linger               (linger_state),
        .limit_rate           (limit_rate_state),
        .limit_burst          (limit_burst_state),
        .hash_secret          (hash_secret_state),
        .scrub_request        (scrub_request_state),
        .scrubbing            (scrubbing_state),
        .live_entries         (live_entries_state),
        .stash_entries        (stash_entries_state),
        .snapshot             (state_snapshot),
        .snapshot_clear       (state_snapshot_clear),
        .counters_held        (global_counters),
        .sram_command_valid   (sram_command_valid),
        .sram_command_write   (sram_command_write),
        .sram_command_address (sram_command_address),
        .sram_command_data    (sram_command_data),
        .sram_read_valid      (sram_read_valid),
        .sram_read_data       (sram_read_data)
    );

    sram_ctrl sram_ctrl (
        .state_clk            (state_clk),
        .state_rst            (state_rst_copy[STATE_SRAM]),
        .sram_clk_shifted     (sram_clk_shifted),
        .command_valid        (sram_command_valid),
        .command_write        (sram_command_write),
        .command_address      (sram_command_address),
        .command_data         (sram_command_data),
        .read_valid           (sram_read_valid),
        .read_data            (sram_read_data),
        .sram_a               (sram_a),
        .sram_dq              (sram_dq),
        .sram_we_n            (sram_we_n),
        .sram_adv_ld_n        (sram_adv_ld_n),
        .sram_ce_n            (sram_ce_n),
        .sram_oe_n            (sram_oe_n),
        .sram_clk             (sram_clk)
    );

    wire                   res_valid_core;
    wire                   res_ready_core;
    wire [`RES_WIDTH-1:0]  res_data_core;

    async_fifo #(
        .WIDTH      (`RES_WIDTH),
        .DEPTH_LOG2 (4)
    ) result_fifo (
        .wr_clk   (state_clk),
        .wr_rst   (state_rst_copy[STATE_CROSSING]),
        .wr_valid (res_valid_state),
        .wr_ready (res_ready_state),
        .wr_data  (res_data_state),
        .rd_clk   (core_clk),
        .rd_rst   (core_rst_copy[CORE_CROSSING]),
        .rd_valid (res_valid_core),
        .rd_ready (res_ready_core),
        .rd_data  (res_data_core)
    );

    // ------------------------------------------------------------------------
    // Verdict order, core
    // ------------------------------------------------------------------------

    // The state reset reaches verdict_order through a level synchronizer,
    // because it is sampled as data there. It follows the core sides of both
    // crossing FIFOs into reset within three cycles, when nothing crosses,
    // and out of it within a cycle of them. Lookups still waiting meanwhile
    // are answered DROP with reason STATE_RESET.
    wire                   state_flush_core;
    wire                   ordered_valid;
    wire                   ordered_ready;
    wire [`RES_WIDTH-1:0]  ordered_data;

    sync_bit #(.STAGES(3)) state_flush_sync (
        .clk (core_clk),
        .rst (core_rst_copy[CORE_CROSSING]),
        .d   (state_rst_copy[STATE_FLUSH]),
        .q   (state_flush_core)
    );

    verdict_order verdict_order (
        .clk           (core_clk),
        .rst           (core_rst_copy[CORE_ORDER]),
        .state_flush   (state_flush_core),
        .hdr_valid     (core_hdr_valid),
        .hdr_ready     (core_hdr_ready),
        .hdr_admit     (header_admit),
        .req_valid     (core_req_valid),
        .req_ready     (core_req_ready),
        .req_data      (core_req_data),
        .lookup_valid  (lookup_valid),
        .lookup_ready  (lookup_ready),
        .lookup_data   (lookup_data),
        .res_valid     (res_valid_core),
        .res_ready     (res_ready_core),
        .res_data      (res_data_core),
        .verdict_valid (ordered_valid),
        .verdict_ready (ordered_ready),
        .verdict_data  (ordered_data)
    );

    // ------------------------------------------------------------------------
    // Status into core
    // ------------------------------------------------------------------------

    wire [1:0]  pll_lock_core;
    wire [7:0]  clock_good_core;
    wire [7:0]  port_up_core;
    wire        scrubbing_core;
    wire [17:0] live_entries_core;
    wire [4:0]  stash_entries_core;

    sync_bit pll_tx_core_lock_sync (
        .clk (core_clk),
        .rst (core_rst_copy[CORE_CROSSING]),
        .d   (pll_tx_core_locked),
        .q   (pll_lock_core[0])
    );

    sync_bit pll_state_lock_sync (
        .clk (core_clk),
        .rst (core_rst_copy[CORE_CROSSING]),
        .d   (pll_state_locked),
        .q   (pll_lock_core[1])
    );

    generate
        for (p = 0; p < 8; p = p + 1) begin : status_sync
            sync_bit clock_good (
                .clk (core_clk),
                .rst (core_rst_copy[CORE_CROSSING]),
                .d   (clock_good_ref[p]),
                .q   (clock_good_core[p])
            );

            sync_bit port_up (
                .clk (core_clk),
                .rst (core_rst_copy[CORE_CROSSING]),
                .d   (port_up_ref[p]),
                .q   (port_up_core[p])
            );
        end
    endgenerate

    sync_bit scrubbing_sync (
        .clk (core_clk),
        .rst (core_rst_copy[CORE_CROSSING]),
        .d   (scrubbing_state),
        .q   (scrubbing_core)
    );

    bus_sync #(
        .WIDTH (18)
    ) live_entries_sync (
        .src_clk        (state_clk),
        .src_global_rst (state_global_rst),
        .src_data       (live_entries_state),
        .dst_clk        (core_clk),
        .dst_rst        (core_rst_copy[CORE_CROSSING]),
        .dst_data       (live_entries_core),
        .dst_update     ()
    );

    bus_sync #(
        .WIDTH (5)
    ) stash_entries_sync (
        .src_clk        (state_clk),
        .src_global_rst (state_global_rst),
        .src_data       (stash_entries_state),
        .dst_clk        (core_clk),
        .dst_rst        (core_rst_copy[CORE_CROSSING]),
        .dst_data       (stash_entries_core),
        .dst_update     ()
    );

    // ------------------------------------------------------------------------
    // Host interface
    // ------------------------------------------------------------------------

    wire spi_miso_data;
    wire spi_miso_oe;
    wire mdio_out;
    wire mdio_oe;

    wire        counter_read_left;
    wire [15:0] counter_address_left;
    wire        counter_valid_left;
    wire [31:0] counter_data_left;

    host_interface #(
        .VARIANT (VARIANT)
    ) host_interface (
        .core_clk              (core_clk),
        .core_rst              (core_rst_copy[CORE_HOST]),
        .spi_sck               (spi_sck),
        .spi_cs_n              (spi_cs_n),
        .spi_mosi              (spi_mosi),
        .spi_miso              (spi_miso_data),
        .spi_miso_oe           (spi_miso_oe),
        .host_irq_n            (host_irq_n),
        .mdc                   (mdc),
        .mdio_out              (mdio_out),
        .mdio_oe               (mdio_oe),
        .mdio_in               (mdio),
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
        .pll_lock              (pll_lock_core),
        .scrubbing             (scrubbing_core),
        .live_entries          (live_entries_core),
        .stash_entries         (stash_entries_core),
        .rx_clock_good         (clock_good_core),
        .port_up               (port_up_core),
        .phy_irq_n             (phy_irq_n),
        .snapshot_pulse        (snapshot_pulse),
        .snapshot_clear        (snapshot_clear),
        .global_counters       (global_counters),
        .counter_read          (counter_read_left),
        .counter_address       (counter_address_left),
        .counter_data_valid    (counter_valid_left),
        .counter_data          (counter_data_left),
        .res_valid             (ordered_valid),
        .res_ready             (ordered_ready),
        .res_data              (ordered_data),
        .ver_valid             (ver_valid),
        .ver_ready             (ver_ready),
        .ver_data              (ver_data)
    );

    assign spi_miso = spi_miso_oe ? spi_miso_data : 1'bz;
    assign mdio     = mdio_oe     ? mdio_out      : 1'bz;

    // ------------------------------------------------------------------------
    // Counter read chain, port nodes
    // ------------------------------------------------------------------------

    // Each node sits beside the held counters of four ports and registers the
    // address and the data, so a host read never crosses the die in one cycle.
    wire        counter_read_right;
    wire [15:0] counter_address_right;
    wire        counter_valid_right;
    wire [31:0] counter_data_right;

    counter_read_node #(
        .KIND       ("PORTS"),
        .FIRST_PORT (0)
    ) counter_node_left (
        .clk            (core_clk),
        .rst            (core_rst_copy[CORE_NODE_LEFT]),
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
        .clk            (core_clk),
        .rst            (core_rst_copy[CORE_NODE_RIGHT]),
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
    // Status LEDs
    // ------------------------------------------------------------------------

    // 0 both PLLs locked, 1 rules from a committed image, 2 every port up,
    // 3 heartbeat at 1 Hz
    reg [8:0] heartbeat_count;
    reg       heartbeat;
    wire      rules_valid_ref;

    sync_bit rules_valid_sync (
        .clk (clk_ref),
        .rst (ref_rst),
        .d   (rules_valid),
        .q   (rules_valid_ref)
    );

    // Configuration value equal to the reset value
    initial status_led = 4'b0000;

    always @(posedge clk_ref or posedge ref_rst)
        if (ref_rst) begin
            heartbeat_count <= 9'd0;
            heartbeat       <= 1'b0;
            status_led      <= 4'b0000;
        end else begin
            if (ms_pulse_ref) begin
                if (heartbeat_count == 9'd499) begin
                    heartbeat_count <= 9'd0;
                    heartbeat       <= ~heartbeat;
                end else begin
                    heartbeat_count <= heartbeat_count + 1'b1;
                end
            end
            status_led      <= {heartbeat, &port_up_ref, rules_valid_ref, &locked_ref};
        end

endmodule
