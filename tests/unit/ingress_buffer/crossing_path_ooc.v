// ============================================================================
// crossing_path_ooc.v
// Ingress buffer with its header and verdict FIFOs, timed alone
// ============================================================================

// The header FIFO and the verdict FIFO with its port decode are connected as
// in hcfw_top, so the handshakes that start at their synchronizers are timed
// in one netlist with the buffer's write and read sides.

`include "hcfw_defs.vh"

module crossing_path_ooc (
    input  wire                  rx_clk,
    input  wire                  rx_rst,
    input  wire [7:0]            frame_data,
    input  wire                  frame_valid,
    input  wire                  frame_start,
    input  wire                  frame_end,
    input  wire                  frame_good,
    input  wire [`HDR_WIDTH-1:0] header,

    input  wire                  core_clk,
    input  wire                  core_rst,
    output wire                  core_hdr_valid,
    input  wire                  core_hdr_ready,
    output wire [`HDR_WIDTH-1:0] core_hdr_data,
    input  wire                  ver_valid,
    output wire                  ver_ready,
    input  wire [`VER_WIDTH-1:0] ver_data,

    input  wire                  tx_clk,
    input  wire                  tx_rst,
    output wire                  default_valid,
    input  wire                  default_ready,
    output wire [31:0]           default_data,
    output wire                  default_first,
    output wire                  default_last,
    output wire [2:0]            default_bytes,
    output wire                  other_valid,
    input  wire                  other_ready,
    output wire [31:0]           other_data,
    output wire                  other_first,
    output wire                  other_last,
    output wire [2:0]            other_bytes,

    input  wire                  rx_snapshot,
    input  wire                  tx_snapshot,
    input  wire                  snapshot_clear,
    output wire [32-1:0]         rx_counters_held,
    output wire [5*32-1:0]       tx_counters_held
);

    // ------------------------------------------------------------------------
    // Verdict FIFO and port decode
    // ------------------------------------------------------------------------

    wire                  verdict_fifo_valid;
    wire [`VER_WIDTH-1:0] verdict_tx;

    async_fifo #(
        .WIDTH      (`VER_WIDTH),
        .DEPTH_LOG2 (4)
    ) verdict_fifo (
        .wr_clk   (core_clk),
        .wr_rst   (core_rst),
        .wr_valid (ver_valid),
        .wr_ready (ver_ready),
        .wr_data  (ver_data),
        .rd_clk   (tx_clk),
        .rd_rst   (tx_rst),
        .rd_valid (verdict_fifo_valid),
        .rd_ready (1'b1),
        .rd_data  (verdict_tx)
    );

    wire verdict_valid = verdict_fifo_valid && (verdict_tx[`VER_PORT] == 3'd0);

    // ------------------------------------------------------------------------
    // Buffer and header FIFO
    // ------------------------------------------------------------------------

    wire                  hdr_valid;
    wire                  hdr_ready;
    wire [`HDR_WIDTH-1:0] hdr_data;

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
        .verdict          (verdict_tx),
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
        .default_discard  (1'b0),
        .other_discard    (1'b0),
        .rx_snapshot      (rx_snapshot),
        .tx_snapshot      (tx_snapshot),
        .snapshot_clear   (snapshot_clear),
        .rx_counters_held (rx_counters_held),
        .tx_counters_held (tx_counters_held)
    );

    async_fifo #(
        .WIDTH      (`HDR_WIDTH),
        .DEPTH_LOG2 (4)
    ) header_fifo (
        .wr_clk   (rx_clk),
        .wr_rst   (rx_rst),
        .wr_valid (hdr_valid),
        .wr_ready (hdr_ready),
        .wr_data  (hdr_data),
        .rd_clk   (core_clk),
        .rd_rst   (core_rst),
        .rd_valid (core_hdr_valid),
        .rd_ready (core_hdr_ready),
        .rd_data  (core_hdr_data)
    );

endmodule
