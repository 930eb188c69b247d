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

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : counter
            always @(posedge clk)
                if (rst)
                    live[n] <= 32'd0;
                else if (snapshot && snapshot_clear)
                    live[n] <= {30'd0, events[2*n +: 2]};
                else
                    live[n] <= live[n] + {30'd0, events[2*n +: 2]};

            always @(posedge clk)
                if (rst)
                    held[n] <= 32'd0;
                else if (snapshot)
                    held[n] <= live[n];

            assign counters_held[32*n +: 32] = held[n];
        end
    endgenerate

endmodule
