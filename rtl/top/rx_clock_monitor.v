// ============================================================================
// rx_clock_monitor.v
// RX clock presence and frequency check per port
// ============================================================================

// Each RX clock drives a free-running divider whose bit 4 changes every 16 RX
// cycles (128 ns at 125 MHz, over three ref cycles), so every change is seen
// through a two-flop synchronizer. A port is marked down when no change is
// seen for ABSENT_CYCLES (20 us) or when a window of WINDOW_CYCLES (81.92 us,
// 640 changes at 125 MHz) counts outside WINDOW_MIN..WINDOW_MAX. It is marked
// up again after GOOD_CYCLES (1 ms) with neither condition. The window limits
// are wide (62.5 to 187.5 MHz) so that they reject a 25 or 2.5 MHz clock of a
// PHY linked at a lower speed, while a gap shorter than 20 us never fails a
// window on its own.

module rx_clock_monitor #(
    parameter ABSENT_CYCLES = 500,
    parameter GOOD_CYCLES   = 25000,
    parameter WINDOW_CYCLES = 2048,
    parameter WINDOW_MIN    = 320,
    parameter WINDOW_MAX    = 960
) (
    input  wire       clk_ref,
    input  wire       ref_rst,
    input  wire [7:0] rx_clk,
    output reg  [7:0] clock_good,
    output reg  [7:0] port_up
);

    // ------------------------------------------------------------------------
    // Measurement window, shared by all ports
    // ------------------------------------------------------------------------

    reg  [11:0] window_count;
    wire        window_end = (window_count == WINDOW_CYCLES[11:0] - 1'b1);

    always @(posedge clk_ref or posedge ref_rst)
        if (ref_rst)
            window_count <= 12'd0;
        else if (window_end)
            window_count <= 12'd0;
        else
            window_count <= window_count + 1'b1;

    // ------------------------------------------------------------------------
    // Per port
    // ------------------------------------------------------------------------

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : port

            // The divider runs through rx_n resets, which this monitor causes
            /* verilator lint_off PROCASSINIT */
            reg [4:0] divider = 5'd0;
            /* verilator lint_on PROCASSINIT */

            always @(posedge rx_clk[i])
                divider <= divider + 1'b1;

            wire toggle_ref;
            reg  toggle_last;

            sync_bit #(.STAGES(2)) sync_toggle (
                .clk (clk_ref),
                .rst (ref_rst),
                .d   (divider[4]),
                .q   (toggle_ref)
            );

            wire change = toggle_ref ^ toggle_last;

            reg  [8:0]  gap_count;
            reg  [9:0]  change_count;
            reg  [14:0] good_count;
            reg         absent;
            reg         window_bad;

            wire change_count_next_ok = (change_count + {9'd0, change} >= WINDOW_MIN[9:0]) &&
                                        (change_count + {9'd0, change} <= WINDOW_MAX[9:0]);

            always @(posedge clk_ref or posedge ref_rst)
                if (ref_rst) begin
                    toggle_last   <= 1'b0;
                    gap_count     <= 9'd0;
                    absent        <= 1'b1;
                    change_count  <= 10'd0;
                    window_bad    <= 1'b1;
                    good_count    <= 15'd0;
                    clock_good[i] <= 1'b0;
                    port_up[i]    <= 1'b0;
                end else begin
                    toggle_last <= toggle_ref;

                    // Gap since the last change
                    if (change) begin
                        gap_count <= 9'd0;
                        absent    <= 1'b0;
                    end else if (gap_count != ABSENT_CYCLES[8:0]) begin
                        gap_count <= gap_count + 1'b1;
                    end else begin
                        absent    <= 1'b1;
                    end

                    // Changes per window
                    if (window_end) begin
                        change_count <= 10'd0;
                        window_bad   <= ~change_count_next_ok;
                    end else if (change && change_count != 10'h3FF) begin
                        change_count <= change_count + 1'b1;
                    end

                    // Up after GOOD_CYCLES without either fault
                    clock_good[i] <= ~absent & ~window_bad;
                    if (absent || window_bad) begin
                        good_count <= 15'd0;
                        port_up[i] <= 1'b0;
                    end else if (good_count != GOOD_CYCLES[14:0]) begin
                        good_count <= good_count + 1'b1;
                    end else begin
                        port_up[i] <= 1'b1;
                    end
                end
        end
    endgenerate

endmodule
