// ============================================================================
// sources_bad.v
// Synchronizers fed from logic and from a pin
// ============================================================================

module sources_bad (
    input  wire source_clk,
    input  wire target_clk,
    input  wire rst,
    input  wire pending_next,
    input  wire running_next,
    output wire or_level,
    output wire registered_level,
    output wire pin_pointer
);

    reg pending;
    reg running;
    reg level;

    always @(posedge source_clk) begin
        pending <= pending_next;
        running <= running_next;
        level   <= pending | running;
    end

    sync_bit or_sync (
        .clk (target_clk),
        .rst (rst),
        .d   (pending | running),
        .q   (or_level)
    );

    sync_bit level_sync (
        .clk (target_clk),
        .rst (rst),
        .d   (level),
        .q   (registered_level)
    );

    sync_bit rd_to_wr (
        .clk (target_clk),
        .rst (rst),
        .d   (pending_next),
        .q   (pin_pointer)
    );

endmodule
