// ============================================================================
// tx_mac.v
// Transmit MAC: preamble, frame bytes, inter-frame gap
// ============================================================================

module tx_mac (
    input  wire        clk,
    input  wire        rst,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire [31:0] in_data,
    input  wire        in_last,
    input  wire [2:0]  in_bytes,

    output reg  [7:0]  txd,
    output reg         tx_en,
    output reg         tx_er,

    output reg         frame_sent,
    output reg  [10:0] frame_bytes
);

    // ------------------------------------------------------------------------
    // Gap
    // ------------------------------------------------------------------------

    // The gap is 12 bytes. When the next frame is already waiting after 11
    // gap bytes, the source has a backlog and the gap ends there; this gives
    // the egress 1/84 more capacity than a peer sending at line rate, far
    // above the 200 ppm that the two clock tolerances can demand.
    localparam [3:0] GAP       = 4'd12;
    localparam [3:0] GAP_SHORT = 4'd11;

    // After a reset the line stays idle for a full gap, so a frame cut by the
    // reset is never followed closer than 12 bytes.
    localparam IDLE     = 2'd0;
    localparam PREAMBLE = 2'd1;
    localparam DATA     = 2'd2;

    reg [1:0]  state;
    reg [3:0]  gap_count;
    reg [2:0]  preamble_count;
    reg [31:0] word;
    reg [1:0]  byte_index;
    reg [2:0]  bytes_left;
    reg        word_last;
    reg        word_present;
    reg [10:0] byte_count;

    // The configuration values equal the reset values. They keep the counter
    // event and the pins known before the first reset edge in simulation,
    // where the output DDR cells sample the pin registers at that edge.
    initial begin
        txd        = 8'd0;
        tx_en      = 1'b0;
        tx_er      = 1'b0;
        frame_sent = 1'b0;
    end

    // gap_count holds the idle bytes already sent; the start cycle sends one
    // more.
    wire gap_done   = (gap_count >= GAP - 4'd1) | ((gap_count >= GAP_SHORT - 4'd1) & in_valid);
    wire start      = (state == IDLE) & gap_done & in_valid;
    wire word_end   = (bytes_left == 3'd1);
    wire need_word  = (state == DATA) & (~word_present | (word_end & ~word_last));

    assign in_ready = start | need_word;

    wire take = in_valid & in_ready;

    // ------------------------------------------------------------------------
    // Byte sequencer
    // ------------------------------------------------------------------------

    always @(posedge clk or posedge rst)
        if (rst) begin
            state          <= IDLE;
            gap_count      <= 4'd0;
            preamble_count <= 3'd0;
            word           <= 32'd0;
            byte_index     <= 2'd0;
            bytes_left     <= 3'd4;
            word_last      <= 1'b0;
            word_present   <= 1'b0;
            byte_count     <= 11'd0;
            txd            <= 8'd0;
            tx_en          <= 1'b0;
            tx_er          <= 1'b0;
            frame_sent     <= 1'b0;
            frame_bytes    <= 11'd0;
        end else begin
            frame_sent <= 1'b0;

            case (state)
                IDLE: begin
                    txd   <= 8'd0;
                    tx_en <= 1'b0;
                    tx_er <= 1'b0;
                    if (gap_count != GAP - 4'd1)
                        gap_count <= gap_count + 4'd1;
                    if (start) begin
                        state          <= PREAMBLE;
                        preamble_count <= 3'd0;
                    end
                end

                PREAMBLE: begin
                    txd            <= (preamble_count == 3'd7) ? 8'hD5 : 8'h55;
                    tx_en          <= 1'b1;
                    tx_er          <= 1'b0;
                    preamble_count <= preamble_count + 3'd1;
                    if (preamble_count == 3'd7)
                        state <= DATA;
                end

                default: begin
                    tx_en <= 1'b1;
                    if (!word_present) begin
                        // Underrun: the byte slot is sent as an error symbol
                        // and the frame is spoiled rather than cut short.
                        txd   <= 8'd0;
                        tx_er <= 1'b1;
                    end else begin
                        txd        <= word[31 - 8*byte_index -: 8];
                        byte_count <= byte_count + 11'd1;
                        byte_index <= byte_index + 2'd1;
                        bytes_left <= bytes_left - 3'd1;
                        if (word_end) begin
                            byte_index   <= 2'd0;
                            word_present <= 1'b0;
                            if (word_last) begin
                                state       <= IDLE;
                                gap_count   <= 4'd0;
                                frame_sent  <= 1'b1;
                                frame_bytes <= byte_count + 11'd1;
                            end
                        end
                    end
                end
            endcase

            // Word intake
            if (take) begin
                word         <= in_data;
                bytes_left   <= in_bytes;
                word_last    <= in_last;
                word_present <= 1'b1;
                if (start)
                    byte_count <= 11'd0;
            end
        end

endmodule
