// ============================================================================
// tx_path_ooc.v
// Ingress buffer feeding a merged egress port, timed alone
// ============================================================================

// Both streams of one buffer feed one merged egress port, so the handshakes
// between the read side, the merge and the TX MAC are timed as one netlist.
// In the device the two streams of a merged egress come from two buffers.

`include "hcfw_defs.vh"

module tx_path_ooc (
    input  wire                  rx_clk,
    input  wire                  rx_rst,
    input  wire [7:0]            frame_data,
    input  wire                  frame_valid,
    input  wire                  frame_start,
    input  wire                  frame_end,
    input  wire                  frame_good,
    input  wire [`HDR_WIDTH-1:0] header,

    output wire                  hdr_valid,
    input  wire                  hdr_ready,
    output wire [`HDR_WIDTH-1:0] hdr_data,

    input  wire                  tx_clk,
    input  wire                  tx_rst,
    input  wire                  port_down,
    input  wire                  verdict_valid,
    input  wire [`VER_WIDTH-1:0] verdict,

    output wire [3:0]            rgmii_txd,
    output wire                  rgmii_tx_ctl,
    output wire                  rgmii_txc,

    input  wire                  rx_snapshot,
    input  wire                  tx_snapshot,
    input  wire                  snapshot_clear,
    output wire [32-1:0]         rx_counters_held,
    output wire [5*32-1:0]       tx_counters_held,
    output wire [2*32-1:0]       egress_counters_held
);

    wire        default_valid;
    wire        default_ready;
    wire [31:0] default_data;
    wire        default_first;
    wire        default_last;
    wire [2:0]  default_bytes;

    wire        other_valid;
    wire        other_ready;
    wire [31:0] other_data;
    wire        other_first;
    wire        other_last;
    wire [2:0]  other_bytes;

    wire        direct_discard;
    wire        other_discard;

    ingress_buffer #(
        .PORT   (0),
        .BYPASS (1)
    ) ingress (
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
        .default_discard  (direct_discard),
        .other_discard    (other_discard),
        .rx_snapshot      (rx_snapshot),
        .tx_snapshot      (tx_snapshot),
        .snapshot_clear   (snapshot_clear),
        .rx_counters_held (rx_counters_held),
        .tx_counters_held (tx_counters_held)
    );

    egress_port #(
        .MERGED (1)
    ) egress (
        .tx_clk         (tx_clk),
        .tx_rst         (tx_rst),
        .port_down      (port_down),
        .direct_valid   (default_valid),
        .direct_ready   (default_ready),
        .direct_data    (default_data),
        .direct_first   (default_first),
        .direct_last    (default_last),
        .direct_bytes   (default_bytes),
        .other_valid    (other_valid),
        .other_ready    (other_ready),
        .other_data     (other_data),
        .other_first    (other_first),
        .other_last     (other_last),
        .other_bytes    (other_bytes),
        .rgmii_txd      (rgmii_txd),
        .rgmii_tx_ctl   (rgmii_tx_ctl),
        .rgmii_txc      (rgmii_txc),
        .snapshot       (tx_snapshot),
        .snapshot_clear (snapshot_clear),
        .counters_held  (egress_counters_held),
        .direct_discard (direct_discard),
        .other_discard  (other_discard)
    );

endmodule
