// ============================================================================
// ingress_stream.v
// One output stream of the ingress buffer, one frame at a time
// ============================================================================

module ingress_stream (
    input  wire        clk,
    input  wire        rst,
    input  wire        clear,

    input  wire        head_valid,
    input  wire [10:0] head_start,
    input  wire [10:0] head_length,
    input  wire        allow_start,
    input  wire        drop,

    output wire        read_request,
    input  wire        read_grant,
    output wire [10:0] read_address,
    input  wire [31:0] read_data,

    output wire        out_valid,
    input  wire        out_ready,
    output wire [31:0] out_data,
    output wire        out_first,
    output wire        out_last,
    output wire [2:0]  out_bytes,

    output wire        complete,
    output reg         sending
);

    // ------------------------------------------------------------------------
    // Frame in progress
    // ------------------------------------------------------------------------

    reg        active;
    reg [10:0] next_word;
    reg [9:0]  words_left;
    reg [2:0]  last_bytes;
    reg        first_pending;

    wire [9:0] head_words = {1'b0, head_length[10:2]} + {9'd0, |head_length[1:0]};
    wire       activate   = ~active & head_valid & allow_start & ~drop;

    // ------------------------------------------------------------------------
    // Output FIFO, two words
    // ------------------------------------------------------------------------

    reg [1:0]  count;
    reg        inflight;
    reg        inflight_first;
    reg        inflight_last;
    reg [2:0]  inflight_bytes;

    reg [36:0] slot0;
    reg [36:0] slot1;

    assign read_request = active & (words_left != 10'd0) & ({1'b0, inflight} + count < 2'd2) & ~drop;
    assign read_address = next_word;

    // A waiting frame is withdrawn in the cycle of a drop, so the egress never
    // takes the first word of a frame that is being dropped.
    assign out_valid = (count != 2'd0) & (sending | (allow_start & ~drop));
    assign out_data  = slot0[36:5];
    assign out_first = slot0[4];
    assign out_last  = slot0[3];
    assign out_bytes = slot0[2:0];

    wire        pop      = out_valid & out_ready;
    wire        push     = inflight;
    wire [36:0] incoming = {read_data, inflight_first, inflight_last, inflight_bytes};

    assign complete = pop & out_last;

    wire       grant_last  = (words_left == 10'd1);

    always @(posedge clk or posedge rst)
        if (rst) begin
            active         <= 1'b0;
            sending        <= 1'b0;
            next_word      <= 11'd0;
            words_left     <= 10'd0;
            last_bytes     <= 3'd4;
            first_pending  <= 1'b0;
            count          <= 2'd0;
            inflight       <= 1'b0;
            inflight_first <= 1'b0;
            inflight_last  <= 1'b0;
            inflight_bytes <= 3'd4;
            slot0          <= 37'd0;
            slot1          <= 37'd0;
        end else if (clear || drop) begin
            active     <= 1'b0;
            sending    <= 1'b0;
            words_left <= 10'd0;
            count      <= 2'd0;
            inflight   <= 1'b0;
        end else begin

            // Start of a frame
            if (activate) begin
                active        <= 1'b1;
                next_word     <= head_start;
                words_left    <= head_words;
                last_bytes    <= (head_length[1:0] == 2'd0) ? 3'd4 : {1'b0, head_length[1:0]};
                first_pending <= 1'b1;
            end

            // Buffer reads
            inflight <= read_grant;
            if (read_grant) begin
                next_word      <= next_word + 11'd1;
                words_left     <= words_left - 10'd1;
                first_pending  <= 1'b0;
                inflight_first <= first_pending;
                inflight_last  <= grant_last;
                inflight_bytes <= grant_last ? last_bytes : 3'd4;
            end

            // Output words
            case ({push, pop})
                2'b10: begin
                    if (count == 2'd0)
                        slot0 <= incoming;
                    else
                        slot1 <= incoming;
                    count <= count + 2'd1;
                end
                2'b01: begin
                    slot0 <= slot1;
                    count <= count - 2'd1;
                end
                2'b11: begin
                    if (count == 2'd1)
                        slot0 <= incoming;
                    else begin
                        slot0 <= slot1;
                        slot1 <= incoming;
                    end
                end
                default: ;
            endcase

            // Frame boundaries
            if (pop && out_first && !out_last)
                sending <= 1'b1;
            if (complete) begin
                sending <= 1'b0;
                active  <= 1'b0;
            end
        end

endmodule
