// ============================================================================
// config_crossing.v
// Host configuration copy from core to state
// ============================================================================

module config_crossing (
    input  wire         core_clk,
    input  wire         core_global_rst,
    input  wire [14:0]  idle_tcp,
    input  wire [14:0]  idle_embryonic,
    input  wire [14:0]  idle_other,
    input  wire [14:0]  linger,
    input  wire [15:0]  limit_rate,
    input  wire [15:0]  limit_burst,
    input  wire [127:0] hash_secret,
    input  wire         scrub_pulse,

    input  wire         state_clk,
    input  wire         state_global_rst,
    input  wire         state_rst,
    output wire [14:0]  idle_tcp_state,
    output wire [14:0]  idle_embryonic_state,
    output wire [14:0]  idle_other_state,
    output wire [14:0]  linger_state,
    output wire [15:0]  limit_rate_state,
    output wire [15:0]  limit_burst_state,
    output wire [127:0] hash_secret_state,
    output reg          scrub_request_state
);

    // ------------------------------------------------------------------------
    // Scrub toggle, core
    // ------------------------------------------------------------------------

    // The scrub request travels in the same word as the secret, so the state
    // domain never starts a scrub with a secret older than the request.
    reg scrub_toggle;

    always @(posedge core_clk or posedge core_global_rst)
        if (core_global_rst)
            scrub_toggle <= 1'b0;
        else if (scrub_pulse)
            scrub_toggle <= ~scrub_toggle;

    // ------------------------------------------------------------------------
    // Bus copy
    // ------------------------------------------------------------------------

    // The state side takes the global reset, like the source side, so the
    // copy keeps following the host registers through a state reset. The
    // scrub that the reset starts then latches the host's secret, and the
    // limiter fills to the host's LIMIT_BURST. After a global reset the state
    // reset is held 1,024 ref cycles longer, and copies arrive meanwhile.
    localparam CONFIG_WIDTH = 1 + 128 + 2*16 + 4*15;
    localparam [CONFIG_WIDTH-1:0] CONFIG_RESET = {1'b0, 128'd0, 16'd64, 16'd0,
                                                  15'd2, 15'd60, 15'd30, 15'd3600};

    wire [CONFIG_WIDTH-1:0] config_state;
    wire                    config_update;

    bus_sync #(
        .WIDTH       (CONFIG_WIDTH),
        .RESET_VALUE (CONFIG_RESET)
    ) config_sync (
        .src_clk        (core_clk),
        .src_global_rst (core_global_rst),
        .src_data       ({scrub_toggle, hash_secret, limit_burst, limit_rate,
                          linger, idle_other, idle_embryonic, idle_tcp}),
        .dst_clk        (state_clk),
        .dst_rst        (state_global_rst),
        .dst_data       (config_state),
        .dst_update     (config_update)
    );

    assign idle_tcp_state       = config_state[14:0];
    assign idle_embryonic_state = config_state[29:15];
    assign idle_other_state     = config_state[44:30];
    assign linger_state         = config_state[59:45];
    assign limit_rate_state     = config_state[75:60];
    assign limit_burst_state    = config_state[91:76];
    assign hash_secret_state    = config_state[219:92];

    wire scrub_toggle_state = config_state[220];

    // ------------------------------------------------------------------------
    // Scrub request, state
    // ------------------------------------------------------------------------

    // The first word after a state reset only sets the reference, because
    // the reset itself starts a scrub, which also serves a SCRUB write made
    // during the reset.
    reg scrub_reference;
    reg scrub_primed;

    always @(posedge state_clk or posedge state_rst)
        if (state_rst) begin
            scrub_reference     <= 1'b0;
            scrub_primed        <= 1'b0;
            scrub_request_state <= 1'b0;
        end else begin
            scrub_request_state <= 1'b0;
            if (config_update) begin
                scrub_reference <= scrub_toggle_state;
                scrub_primed    <= 1'b1;
                if (scrub_primed && scrub_toggle_state != scrub_reference)
                    scrub_request_state <= 1'b1;
            end
        end

endmodule
