// ============================================================================
// bus_sync.v
// Quasi-static bus crossing by request and acknowledge
// ============================================================================

// The source holds a copy of its bus and flips request; the destination
// takes the copy when it sees request differ from its acknowledge, then
// returns the new acknowledge, after which the source takes a fresh copy.
// The copy is stable from two destination cycles before it is read until the
// acknowledge returns, so its bits need no synchronizer. The loop runs all
// the time, so the destination follows every change within about eight cycles
// of the slower clock. The source side is reset by the global reset only, so
// the handshake survives a reset of the source domain, and a destination
// reset loads RESET_VALUE until the next copy arrives. A word changed and
// changed back within one loop can be missed.

module bus_sync #(
    parameter             WIDTH       = 8,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             src_clk,
    input  wire             src_global_rst,
    input  wire [WIDTH-1:0] src_data,

    input  wire             dst_clk,
    input  wire             dst_rst,
    output reg  [WIDTH-1:0] dst_data,
    output reg              dst_update
);

    // ------------------------------------------------------------------------
    // Source side
    // ------------------------------------------------------------------------

    reg  [WIDTH-1:0] held;
    reg              request;
    reg              acknowledge;
    wire             acknowledge_src;

    sync_bit #(.STAGES(2)) sync_acknowledge (
        .clk (src_clk),
        .rst (src_global_rst),
        .d   (acknowledge),
        .q   (acknowledge_src)
    );

    always @(posedge src_clk)
        if (acknowledge_src == request)
            held <= src_data;

    always @(posedge src_clk or posedge src_global_rst)
        if (src_global_rst)
            request <= 1'b0;
        else if (acknowledge_src == request)
            request <= ~request;

    // ------------------------------------------------------------------------
    // Destination side
    // ------------------------------------------------------------------------

    wire request_dst;

    sync_bit #(.STAGES(2)) sync_request (
        .clk (dst_clk),
        .rst (dst_rst),
        .d   (request),
        .q   (request_dst)
    );

    always @(posedge dst_clk or posedge dst_rst)
        if (dst_rst) begin
            acknowledge <= 1'b0;
            dst_data    <= RESET_VALUE;
            dst_update  <= 1'b0;
        end else if (request_dst != acknowledge) begin
            acknowledge <= request_dst;
            dst_data    <= held;
            dst_update  <= 1'b1;
        end else begin
            dst_update  <= 1'b0;
        end

endmodule
