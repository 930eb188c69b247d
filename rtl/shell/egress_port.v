// ============================================================================
// egress_port.v
// Transmit port: merge, MAC, RGMII pins, counters
// ============================================================================

// counters_held: counter 7 tx_frames in [31:0], counter 8 tx_bytes (frame
// bytes from destination address through FCS) in [63:32]. Frames discarded
// while the port is down are counted by their ingress buffers, which the
// discard pulses reach.

module egress_port #(
    parameter MERGED = 0
) (
    input  wire          tx_clk,
    input  wire          tx_rst,
    input  wire          port_down,

    // Frames arrive whole from store-and-forward sources, so the first flag
    // is implied by the previous last flag and is not used.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire          direct_valid,
    output wire          direct_ready,
    input  wire [31:0]   direct_data,
    input  wire          direct_first,
    input  wire          direct_last,
    input  wire [2:0]    direct_bytes,

    input  wire          other_valid,
    output wire          other_ready,
    input  wire [31:0]   other_data,
    input  wire          other_first,
    input  wire          other_last,
    input  wire [2:0]    other_bytes,
    /* verilator lint_on UNUSEDSIGNAL */

    output wire [3:0]    rgmii_txd,
    output wire          rgmii_tx_ctl,
    output wire          rgmii_txc,

    input  wire          snapshot,
    input  wire          snapshot_clear,
    output wire [2*32-1:0] counters_held,

    output wire          direct_discard,
    output wire          other_discard
);

    // ------------------------------------------------------------------------
    // Source merge
    // ------------------------------------------------------------------------

    wire        merged_valid;
    wire        merged_ready;
    wire [31:0] merged_data;
    wire        merged_last;
    wire [2:0]  merged_bytes;

    egress_merge #(
        .MERGED (MERGED)
    ) merge (
        .clk            (tx_clk),
        .rst            (tx_rst),
        .port_down      (port_down),
        .direct_valid   (direct_valid),
        .direct_ready   (direct_ready),
        .direct_data    (direct_data),
        .direct_last    (direct_last),
        .direct_bytes   (direct_bytes),
        .other_valid    (other_valid),
        .other_ready    (other_ready),
        .other_data     (other_data),
        .other_last     (other_last),
        .other_bytes    (other_bytes),
        .out_valid      (merged_valid),
        .out_ready      (merged_ready),
        .out_data       (merged_data),
        .out_last       (merged_last),
        .out_bytes      (merged_bytes),
        .direct_discard (direct_discard),
        .other_discard  (other_discard)
    );

    // ------------------------------------------------------------------------
    // MAC and pins
    // ------------------------------------------------------------------------

    wire [7:0]  txd;
    wire        tx_en;
    wire        tx_er;
    wire        frame_sent;
    wire [10:0] frame_bytes;

    tx_mac mac (
        .clk         (tx_clk),
        .rst         (tx_rst),
        .in_valid    (merged_valid),
        .in_ready    (merged_ready),
        .in_data     (merged_data),
        .in_last     (merged_last),
        .in_bytes    (merged_bytes),
        .txd         (txd),
        .tx_en       (tx_en),
        .tx_er       (tx_er),
        .frame_sent  (frame_sent),
        .frame_bytes (frame_bytes)
    );

    rgmii_tx pins (
        .tx_clk       (tx_clk),
        .txd          (txd),
        .tx_en        (tx_en),
        .tx_er        (tx_er),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txc    (rgmii_txc)
    );

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    ingress_counter_bank #(
        .COUNT      (2),
        .STEP_WIDTH (11)
    ) counters (
        .clk            (tx_clk),
        .snapshot       (snapshot),
        .snapshot_clear (snapshot_clear),
        .steps          ({frame_sent ? frame_bytes : 11'd0, 10'd0, frame_sent}),
        .held           (counters_held)
    );

endmodule
