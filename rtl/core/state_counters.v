// ============================================================================
// state_counters.v
// Global state counters with snapshot hold registers
// ============================================================================

module state_counters (
    input  wire            clk,
    input  wire            rst,
    input  wire [15:0]     events,
    input  wire            snapshot,
    input  wire            snapshot_clear,
    output wire [8*32-1:0] counters_held
);

    reg [31:0] live [0:7];
    reg [31:0] held [0:7];

    // Counters start at zero at configuration and survive a state reset,
    // which only stops counting while it lasts.
    integer i;
    initial
        for (i = 0; i < 8; i = i + 1) begin
            live[i] = 32'd0;
            held[i] = 32'd0;
        end

    // Events are registered before the adders, so the request count from the
    // lookup FIFO and the carry chains fall in separate cycles. An event in
    // the cycle before a snapshot lands in the new interval.
    reg [15:0] events_in;

    initial events_in = 16'd0;

    always @(posedge clk)
        events_in <= rst ? 16'd0 : events;

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : counter
            wire [31:0] increment = {30'd0, events_in[2*n +: 2]};

            always @(posedge clk)
                if (snapshot && snapshot_clear)
                    live[n] <= increment;
                else
                    live[n] <= live[n] + increment;

            always @(posedge clk)
                if (snapshot)
                    held[n] <= live[n];

            assign counters_held[32*n +: 32] = held[n];
        end
    endgenerate

endmodule
