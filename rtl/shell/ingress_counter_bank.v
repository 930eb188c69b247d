// ============================================================================
// ingress_counter_bank.v
// Wrapping 32-bit event counters with snapshot hold registers
// ============================================================================

// Counters keep their values through every domain reset and start at zero at
// configuration. An event in the cycle before the snapshot lands in the new
// interval.

module ingress_counter_bank #(
    parameter COUNT      = 1,
    parameter STEP_WIDTH = 1
) (
    input  wire                        clk,
    input  wire                        snapshot,
    input  wire                        snapshot_clear,
    input  wire [COUNT*STEP_WIDTH-1:0] steps,
    output wire [COUNT*32-1:0]         held
);

    genvar i;
    generate
        for (i = 0; i < COUNT; i = i + 1) begin : counter
            reg  [31:0]           live;
            reg  [31:0]           hold;
            reg  [STEP_WIDTH-1:0] step_in;
            wire [31:0]           step = {{(32-STEP_WIDTH){1'b0}}, step_in};

            initial begin
                live    = 32'd0;
                hold    = 32'd0;
                step_in = {STEP_WIDTH{1'b0}};
            end

            // Steps are registered so that the event logic and the carry
            // chain fall in separate cycles.
            always @(posedge clk)
                step_in <= steps[STEP_WIDTH*i +: STEP_WIDTH];

            always @(posedge clk)
                if (snapshot) begin
                    hold <= live;
                    live <= (snapshot_clear ? 32'd0 : live) + step;
                end else
                    live <= live + step;

            assign held[32*i +: 32] = hold;
        end
    endgenerate

endmodule
