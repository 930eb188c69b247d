// ============================================================================
// rx_port_pins.v
// rx_port on device pins for an I/O packing run
// ============================================================================

// The outputs are folded into four pins so that one port fits the package.

module rx_port_pins (
    input  wire       rxc,
    input  wire       rst,
    input  wire [3:0] rxd,
    input  wire       rx_ctl,
    input  wire       snapshot,
    output reg  [3:0] folded
);

    wire [7:0]   frame_data;
    wire         frame_valid;
    wire         frame_start;
    wire         frame_end;
    wire         frame_good;
    wire [2:0]   frame_status;
    wire [143:0] header;
    wire [191:0] counters_held;

    rx_port port (
        .rx_clk         (rxc),
        .rx_rst         (rst),
        .rgmii_rxd      (rxd),
        .rgmii_rx_ctl   (rx_ctl),
        .frame_data     (frame_data),
        .frame_valid    (frame_valid),
        .frame_start    (frame_start),
        .frame_end      (frame_end),
        .frame_good     (frame_good),
        .frame_status   (frame_status),
        .header         (header),
        .snapshot       (snapshot),
        .snapshot_clear (1'b0),
        .counters_held  (counters_held)
    );

    always @(posedge rxc)
        folded <= {^frame_data ^ frame_valid,
                   ^header ^ frame_start,
                   ^counters_held ^ frame_end,
                   ^frame_status ^ frame_good};

endmodule
