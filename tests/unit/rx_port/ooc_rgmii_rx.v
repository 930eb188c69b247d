// ============================================================================
// ooc_rgmii_rx.v
// Fabric stand-in for rgmii_rx in out-of-context runs
// ============================================================================

// nextpnr places DELAYG and IDDRX1F only next to a device pin, which an
// out-of-context run has none of. This module takes the place of
// rtl/shell/rgmii_rx.v there, with fabric flip-flops in the same pipeline
// positions, so the rest of rx_port is placed and timed unchanged.

module rgmii_rx #(
    parameter DEL_VALUE = 56
) (
    input  wire       rx_clk,
    input  wire [3:0] rgmii_rxd,
    input  wire       rgmii_rx_ctl,
    output reg  [7:0] rx_data,
    output reg        rx_dv,
    output reg        rx_er
);

    wire [4:0] pad_in = {rgmii_rx_ctl, rgmii_rxd};

    reg [4:0] rise_sample;
    reg [4:0] fall_sample;
    reg [4:0] rise;
    reg [4:0] fall;

    always @(negedge rx_clk)
        fall_sample <= pad_in;

    always @(posedge rx_clk) begin
        rise_sample <= pad_in;
        rise        <= rise_sample;
        fall        <= fall_sample;
        rx_data     <= {fall[3:0], rise[3:0]};
        rx_dv       <= rise[4];
        rx_er       <= rise[4] ^ fall[4];
    end

endmodule
