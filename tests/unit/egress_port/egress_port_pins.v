// ============================================================================
// egress_port_pins.v
// Egress port on device pins with a counting frame source
// ============================================================================

// Places the ODDRX1F cells of rgmii_tx next to the port 0 transmit pins. The
// source sends 64-byte frames of counter words without a pause.

module egress_port_pins (
    input  wire       clk_in,
    input  wire       rst_in,
    output wire [3:0] rgmii_txd,
    output wire       rgmii_tx_ctl,
    output wire       rgmii_txc
);

    reg  [31:0] word_count;
    reg  [3:0]  word_index;
    wire        ready;

    always @(posedge clk_in or posedge rst_in)
        if (rst_in) begin
            word_count <= 32'd0;
            word_index <= 4'd0;
        end else if (ready) begin
            word_count <= word_count + 32'd1;
            word_index <= word_index + 4'd1;
        end

    egress_port #(
        .MERGED (1)
    ) port (
        .tx_clk         (clk_in),
        .tx_rst         (rst_in),
        .port_down      (1'b0),
        .direct_valid   (1'b1),
        .direct_ready   (ready),
        .direct_data    (word_count),
        .direct_first   (word_index == 4'd0),
        .direct_last    (word_index == 4'd15),
        .direct_bytes   (3'd4),
        .other_valid    (1'b0),
        .other_ready    (),
        .other_data     (32'd0),
        .other_first    (1'b0),
        .other_last     (1'b0),
        .other_bytes    (3'd4),
        .rgmii_txd      (rgmii_txd),
        .rgmii_tx_ctl   (rgmii_tx_ctl),
        .rgmii_txc      (rgmii_txc),
        .snapshot       (1'b0),
        .snapshot_clear (1'b0),
        .counters_held  (),
        .direct_discard (),
        .other_discard  ()
    );

endmodule
