// ============================================================================
// start_bad.v
// Configured state and an output read from unset flip-flops
// ============================================================================

module start_bad (
    input  wire       clk,
    input  wire       rst_in,
    input  wire       accept_next,
    output reg        led,
    output wire [7:0] total_out
);

    wire rst;

    reset_sync sync_reset (
        .clk     (clk),
        .rst_in  (rst_in),
        .rst_out (rst)
    );

    reg       accept;
    reg       known;
    reg [7:0] total;

    initial begin
        total = 8'd0;
        known = 1'b0;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            accept <= 1'b0;
            known  <= 1'b0;
            led    <= 1'b0;
        end else begin
            accept <= accept_next;
            known  <= accept_next;
            led    <= accept;
        end

    always @(posedge clk) begin
        if (accept)
            total <= total + 8'd1;
        if (known)
            total <= total + 8'd2;
    end

    assign total_out = total;

endmodule
