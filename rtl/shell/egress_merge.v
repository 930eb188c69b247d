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
    output wire [2:0]  out_bytes,

    output reg         direct_discard,
    output reg         other_discard
);

    // ------------------------------------------------------------------------
    // Source grant
    // ------------------------------------------------------------------------

    // Between frames the grant is decided from the waiting sources and
    // registered, and the granted source is taken from the next cycle on. The
    // source is locked when its first word is taken. With both sources
    // waiting, the one not served last goes next, so a frame waits for at
    // most one frame of the other source. The ready outputs depend on
    // flip-flops only, so no path runs from a source's valid to its ready.
    localparam [1:0] GRANT_NONE   = 2'd0;
    localparam [1:0] GRANT_DIRECT = 2'd1;
    localparam [1:0] GRANT_OTHER  = 2'd2;

    reg  [1:0] grant;
    reg        locked;
    reg        locked_other;
    reg        locked_discard;
    reg        served_other;

    wire other_enabled = (MERGED != 0);
    wire other_waiting = other_enabled & other_valid;
    wire pick_other    = other_waiting & (~direct_valid | ~served_other);

    wire select_direct = locked ? ~locked_other : (grant == GRANT_DIRECT);
    wire select_other  = locked ?  locked_other : (grant == GRANT_OTHER);

    // Frames that start while the port is down are taken and discarded whole.
    wire discard = locked ? locked_discard : port_down;

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    // One word is held for the MAC. It takes a word every four cycles and the
    // register refills in two, so the frame never underruns.
    reg        held;
    reg [31:0] held_data;
    reg        held_last;
    reg [2:0]  held_bytes;

    wire        source_valid = (select_direct & direct_valid) | (select_other & other_valid);
    wire [31:0] source_data  = select_other ? other_data  : direct_data;
    wire        source_last  = select_other ? other_last  : direct_last;
    wire [2:0]  source_bytes = select_other ? other_bytes : direct_bytes;

    // No word is taken while the port is in reset, even when discarding.
    wire source_ready = ~rst & (discard | ~held);

    assign direct_ready = select_direct & source_ready;
    assign other_ready  = other_enabled & select_other & source_ready;

    wire take = source_valid & source_ready;

    assign out_valid = held;
    assign out_data  = held_data;
    assign out_last  = held_last;
    assign out_bytes = held_bytes;

    always @(posedge clk)
        if (take && !discard) begin
            held_data  <= source_data;
            held_last  <= source_last;
            held_bytes <= source_bytes;
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            grant          <= GRANT_NONE;
            locked         <= 1'b0;
            locked_other   <= 1'b0;
            locked_discard <= 1'b0;
            served_other   <= 1'b0;
            held           <= 1'b0;
        end else begin
            grant <= pick_other   ? GRANT_OTHER  :
                     direct_valid ? GRANT_DIRECT :
                                    GRANT_NONE;

            if (out_ready)
                held <= 1'b0;
            if (take && !discard)
                held <= 1'b1;

            if (take) begin
                locked         <= ~source_last;
                locked_other   <= select_other;
                locked_discard <= discard;
                served_other   <= select_other;
            end
        end

    // ------------------------------------------------------------------------
    // Discard pulses
    // ------------------------------------------------------------------------

    // One pulse per discarded frame, at its first word
    wire discard_start = take & ~locked & discard;

    // The configuration values equal the reset values; they keep the counter
    // events known before the first reset edge in simulation.
    initial begin
        direct_discard = 1'b0;
        other_discard  = 1'b0;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            direct_discard <= 1'b0;
            other_discard  <= 1'b0;
        end else begin
            direct_discard <= discard_start & ~select_other;
            other_discard  <= discard_start &  select_other;
        end

endmodule
