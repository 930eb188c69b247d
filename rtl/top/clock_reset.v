// ============================================================================
// clock_reset.v
// Per-domain reset generation from locks, pin and requests
// ============================================================================

// Every domain reset is asserted asynchronously and released synchronously to
// its own clock. The ref domain keeps a hold per domain and drops it when the
// causes are gone:
//   configuration or host_reset_n low     every domain, PHY resets for 10 ms
//   PLL0 LOCK low or not yet stable       tx and core
//   PLL1 LOCK low or not yet stable       state
//   register port request                 the requested domain alone
//   RX clock monitor port down            rx_n alone
// The *_global_rst outputs follow configuration and host_reset_n only. They
// reset the toggle flops of pulse crossings, which must not flip on a reset of
// one domain alone because the far side would see a false pulse.

module clock_reset #(
    parameter POWER_ON_CYCLES     = 16,
    parameter LOCK_HOLD_CYCLES    = 1024,
    parameter REQUEST_HOLD_CYCLES = 16,
    parameter PHY_RESET_CYCLES    = 250000
) (
    input  wire       clk_ref,
    input  wire       host_reset_n,
    input  wire       tx_clk,
    input  wire       core_clk,
    input  wire       state_clk,
    input  wire [7:0] rx_clk,

    input  wire       pll_tx_core_locked,
    input  wire       pll_state_locked,

    input  wire [7:0] rx_reset_request,
    input  wire       tx_reset_request,
    input  wire       core_reset_request,
    input  wire       state_reset_request,

    input  wire [7:0] rx_port_down,

    output wire       ref_rst,
    output wire       tx_rst,
    output wire       core_rst,
    output wire       state_rst,
    output wire [7:0] rx_rst,

    output wire       tx_global_rst,
    output wire       core_global_rst,
    output wire       state_global_rst,
    output wire [7:0] rx_global_rst,

    output wire [1:0] locked_ref,
    output reg  [1:0] phy_reset_n
);

    // ------------------------------------------------------------------------
    // Configuration and host reset pin
    // ------------------------------------------------------------------------

    // The counter takes its zero from the bitstream, as nothing can reset it
    /* verilator lint_off PROCASSINIT */
    reg [4:0] power_on_count = 5'd0;
    /* verilator lint_on PROCASSINIT */
    wire      power_on       = (power_on_count != POWER_ON_CYCLES[4:0]);

    always @(posedge clk_ref)
        if (power_on)
            power_on_count <= power_on_count + 1'b1;

    wire host_reset_ref;

    sync_bit #(.STAGES(2)) sync_host_reset (
        .clk (clk_ref),
        .rst (1'b0),
        .d   (~host_reset_n),
        .q   (host_reset_ref)
    );

    reset_sync sync_ref_reset (
        .clk     (clk_ref),
        .rst_in  (power_on | host_reset_ref),
        .rst_out (ref_rst)
    );

    // ------------------------------------------------------------------------
    // PLL locks
    // ------------------------------------------------------------------------

    wire [1:0] pll_locked = {pll_state_locked, pll_tx_core_locked};
    reg  [1:0] lock_stable;

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : lock_filter
            reg [10:0] stable_count;

            sync_bit #(.STAGES(2)) sync_lock (
                .clk (clk_ref),
                .rst (ref_rst),
                .d   (pll_locked[i]),
                .q   (locked_ref[i])
            );

            always @(posedge clk_ref or posedge ref_rst)
                if (ref_rst) begin
                    stable_count   <= 11'd0;
                    lock_stable[i] <= 1'b0;
                end else if (!locked_ref[i]) begin
                    stable_count   <= 11'd0;
                    lock_stable[i] <= 1'b0;
                end else if (stable_count != LOCK_HOLD_CYCLES[10:0]) begin
                    stable_count   <= stable_count + 1'b1;
                end else begin
                    lock_stable[i] <= 1'b1;
                end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Register port requests, core to ref
    // ------------------------------------------------------------------------

    // Targets 0-7 rx_n, 8 tx, 9 core, 10 state
    wire [10:0] request_core = {state_reset_request, core_reset_request, tx_reset_request,
                                rx_reset_request};
    wire [10:0] request_ref;
    reg  [10:0] request_hold;

    generate
        for (i = 0; i < 11; i = i + 1) begin : request
            reg [4:0] hold_count;

            sync_pulse crossing (
                .src_clk   (core_clk),
                .src_rst   (core_global_rst),
                .pulse_in  (request_core[i]),
                .dst_clk   (clk_ref),
                .dst_rst   (ref_rst),
                .pulse_out (request_ref[i])
            );

            always @(posedge clk_ref or posedge ref_rst)
                if (ref_rst) begin
                    hold_count      <= 5'd0;
                    request_hold[i] <= 1'b0;
                end else if (request_ref[i]) begin
                    hold_count      <= REQUEST_HOLD_CYCLES[4:0];
                    request_hold[i] <= 1'b1;
                end else if (hold_count != 5'd0) begin
                    hold_count      <= hold_count - 1'b1;
                end else begin
                    request_hold[i] <= 1'b0;
                end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Domain holds, ref domain
    // ------------------------------------------------------------------------

    reg       tx_hold;
    reg       core_hold;
    reg       state_hold;
    reg [7:0] rx_hold;

    always @(posedge clk_ref or posedge ref_rst)
        if (ref_rst) begin
            tx_hold    <= 1'b1;
            core_hold  <= 1'b1;
            state_hold <= 1'b1;
            rx_hold    <= 8'hFF;
        end else begin
            tx_hold    <= ~lock_stable[0] | request_hold[8];
            core_hold  <= ~lock_stable[0] | request_hold[9];
            state_hold <= ~lock_stable[1] | request_hold[10];
            rx_hold    <= request_hold[7:0] | rx_port_down;
        end

    // ------------------------------------------------------------------------
    // Domain resets
    // ------------------------------------------------------------------------

    // LOCK enters directly so that a lost lock resets at once, ahead of the hold
    reset_sync sync_tx_reset (
        .clk     (tx_clk),
        .rst_in  (tx_hold | ~pll_tx_core_locked),
        .rst_out (tx_rst)
    );

    reset_sync sync_core_reset (
        .clk     (core_clk),
        .rst_in  (core_hold | ~pll_tx_core_locked),
        .rst_out (core_rst)
    );

    reset_sync sync_state_reset (
        .clk     (state_clk),
        .rst_in  (state_hold | ~pll_state_locked),
        .rst_out (state_rst)
    );

    reset_sync sync_tx_global (
        .clk     (tx_clk),
        .rst_in  (ref_rst),
        .rst_out (tx_global_rst)
    );

    reset_sync sync_core_global (
        .clk     (core_clk),
        .rst_in  (ref_rst),
        .rst_out (core_global_rst)
    );

    reset_sync sync_state_global (
        .clk     (state_clk),
        .rst_in  (ref_rst),
        .rst_out (state_global_rst)
    );

    generate
        for (i = 0; i < 8; i = i + 1) begin : rx_reset
            reset_sync sync_rx_reset (
                .clk     (rx_clk[i]),
                .rst_in  (rx_hold[i]),
                .rst_out (rx_rst[i])
            );

            reset_sync sync_rx_global (
                .clk     (rx_clk[i]),
                .rst_in  (ref_rst),
                .rst_out (rx_global_rst[i])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // PHY resets
    // ------------------------------------------------------------------------

    reg [17:0] phy_count;

    // Configuration value equal to the reset value
    initial phy_reset_n = 2'b00;

    always @(posedge clk_ref or posedge ref_rst)
        if (ref_rst) begin
            phy_count   <= 18'd0;
            phy_reset_n <= 2'b00;
        end else if (phy_count != PHY_RESET_CYCLES[17:0]) begin
            phy_count   <= phy_count + 1'b1;
        end else begin
            phy_reset_n <= 2'b11;
        end

endmodule
