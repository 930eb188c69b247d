// ============================================================================
// egress_merge.v
// Whole-frame alternation of direct and bypass sources
// ============================================================================

module egress_merge #(
    parameter MERGED = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        port_down,

    input  wire        direct_valid,
    output wire        direct_ready,
    input  wire [31:0] direct_data,
    input  wire        direct_last,
    input  wire [2:0]  direct_bytes,

    input  wire        other_valid,
    output wire        other_ready,
    input  wire [31:0] other_data,
    input  wire        other_last,
    input  wire [2:0]  other_bytes,

    output wire        out_valid,
    input  wire        out_ready,
    output wire [31:0] out_data,
    output wire        out_last,
    output wire [2:0]  out_bytes
);

    // ------------------------------------------------------------------------
    // Source selection
    // ------------------------------------------------------------------------

    // Between frames the source is chosen every cycle; it is locked when the
    // first word is taken. With both sources waiting, the one not served last
    // goes next, so a frame waits for at most one frame of the other source.
    reg  locked;
    reg  locked_other;
    reg  locked_discard;
    reg  served_other;

    wire other_enabled = (MERGED != 0);
    wire other_waiting = other_enabled & other_valid;
    wire pick_other    = other_waiting & (~direct_valid | ~served_other);
    wire select_other  = locked ? locked_other : pick_other;

    // Frames that start while the port is down are taken and discarded whole.
    wire discard = locked ? locked_discard : port_down;

    wire        source_valid = select_other ? other_valid : direct_valid;
    wire [31:0] source_data  = select_other ? other_data  : direct_data;
    wire        source_last  = select_other ? other_last  : direct_last;
    wire [2:0]  source_bytes = select_other ? other_bytes : direct_bytes;
    wire        source_ready = discard | out_ready;

    assign out_valid = source_valid & ~discard;
    assign out_data  = source_data;
    assign out_last  = source_last;
    assign out_bytes = source_bytes;

    // No word is taken while the port is in reset, even when discarding.
    assign direct_ready = ~rst & ~select_other & source_ready;
    assign other_ready  = ~rst & other_enabled & select_other & source_ready;

    wire take = source_valid & source_ready;

    always @(posedge clk or posedge rst)
        if (rst) begin
            locked         <= 1'b0;
            locked_other   <= 1'b0;
            locked_discard <= 1'b0;
            served_other   <= 1'b0;
        end else if (take) begin
            locked         <= ~source_last;
            locked_other   <= select_other;
            locked_discard <= discard;
            served_other   <= select_other;
        end

endmodule
