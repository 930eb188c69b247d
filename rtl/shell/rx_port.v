// ============================================================================
// rx_port.v
// One receive port: RGMII, MAC, parser and counters
// ============================================================================

`include "hcfw_defs.vh"

module rx_port #(
    parameter DEL_VALUE = 56
) (
    input  wire                  rx_clk,
    input  wire                  rx_rst,
    input  wire [3:0]            rgmii_rxd,
    input  wire                  rgmii_rx_ctl,

    output wire [7:0]            frame_data,
    output wire                  frame_valid,
    output wire                  frame_start,
    output wire                  frame_end,
    output wire                  frame_good,
    output wire [2:0]            frame_status,
    output wire [`HDR_WIDTH-1:0] header,

    input  wire                  snapshot,
    input  wire                  snapshot_clear,
    output wire [6*32-1:0]       counters_held
);

    // ------------------------------------------------------------------------
    // Receive chain
    // ------------------------------------------------------------------------

    wire [7:0] rx_data;
    wire       rx_dv;
    wire       rx_er;

    rgmii_rx #(
        .DEL_VALUE (DEL_VALUE)
    ) rgmii (
        .rx_clk       (rx_clk),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rx_data      (rx_data),
        .rx_dv        (rx_dv),
        .rx_er        (rx_er)
    );

    wire [7:0]  mac_data;
    wire        mac_valid;
    wire        mac_start;
    wire        mac_end;
    wire [2:0]  mac_status;
    wire [10:0] mac_length;

    rx_mac mac (
        .rx_clk       (rx_clk),
        .rx_rst       (rx_rst),
        .rx_data      (rx_data),
        .rx_dv        (rx_dv),
        .rx_er        (rx_er),
        .frame_data   (mac_data),
        .frame_valid  (mac_valid),
        .frame_start  (mac_start),
        .frame_end    (mac_end),
        .frame_status (mac_status),
        .frame_length (mac_length)
    );

    wire [10:0] frame_length;

    header_parser parser (
        .rx_clk       (rx_clk),
        .rx_rst       (rx_rst),
        .in_data      (mac_data),
        .in_valid     (mac_valid),
        .in_start     (mac_start),
        .in_end       (mac_end),
        .in_status    (mac_status),
        .in_length    (mac_length),
        .frame_data   (frame_data),
        .frame_valid  (frame_valid),
        .frame_start  (frame_start),
        .frame_end    (frame_end),
        .frame_good   (frame_good),
        .frame_status (frame_status),
        .frame_length (frame_length),
        .header       (header)
    );

    // ------------------------------------------------------------------------
    // Counter events
    // ------------------------------------------------------------------------

    localparam [2:0] STATUS_GOOD   = 3'd0;
    localparam [2:0] STATUS_FCS    = 3'd1;
    localparam [2:0] STATUS_SYMBOL = 3'd2;
    localparam [2:0] STATUS_LENGTH = 3'd3;
    localparam [2:0] STATUS_HEADER = 3'd4;

    // The events need no reset because the parser holds frame_end low during
    // rx_rst. Counting pauses in rx_rst, so no event sampled before the
    // parser came out of reset can reach a counter.
    reg        event_good;
    reg [10:0] event_bytes;
    reg        event_fcs;
    reg        event_symbol;
    reg        event_length;
    reg        event_not_ip;

    initial begin
        event_good   = 1'b0;
        event_bytes  = 11'd0;
        event_fcs    = 1'b0;
        event_symbol = 1'b0;
        event_length = 1'b0;
        event_not_ip = 1'b0;
    end

    always @(posedge rx_clk) begin
        event_good   <= frame_end & (frame_status == STATUS_GOOD);
        event_bytes  <= (frame_end && frame_status == STATUS_GOOD) ? frame_length : 11'd0;
        event_fcs    <= frame_end & (frame_status == STATUS_FCS);
        event_symbol <= frame_end & (frame_status == STATUS_SYMBOL);
        event_length <= frame_end & (frame_status == STATUS_LENGTH);
        event_not_ip <= frame_end & (frame_status == STATUS_HEADER);
    end

    wire [6*11-1:0] events = {
        10'd0, event_not_ip,
        10'd0, event_length,
        10'd0, event_symbol,
        10'd0, event_fcs,
        event_bytes,
        10'd0, event_good
    };

    // The pause is a local copy of rx_rst, set with it and cleared on the
    // first edge after its release. The reset net then reaches only its set
    // input instead of the counter adders. The events are still zero in the
    // added cycle, because the parser was in reset when they were sampled.
    reg counting_paused;

    initial counting_paused = 1'b1;

    always @(posedge rx_clk or posedge rx_rst)
        if (rx_rst)
            counting_paused <= 1'b1;
        else
            counting_paused <= 1'b0;

    wire [6*11-1:0] increments = counting_paused ? {6*11{1'b0}} : events;

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // Counters keep their values through rx_rst, so a lost RX clock or a port
    // reset never loses counts. They start at zero at configuration and are
    // cleared only by a snapshot with snapshot_clear. An event in the cycle
    // of the snapshot lands in the new interval, so none is lost.
    genvar i;
    generate
        for (i = 0; i < 6; i = i + 1) begin : counter
            reg  [31:0] live;
            reg  [31:0] held;
            wire [31:0] increment = {21'd0, increments[11*i +: 11]};

            initial begin
                live = 32'd0;
                held = 32'd0;
            end

            always @(posedge rx_clk)
                if (snapshot) begin
                    held <= live;
                    live <= (snapshot_clear ? 32'd0 : live) + increment;
                end else
                    live <= live + increment;

            assign counters_held[32*i +: 32] = held;
        end
    endgenerate

endmodule
