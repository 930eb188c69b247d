// ============================================================================
// rx_mac.v
// Receive MAC: SFD search, FCS and length checks
// ============================================================================

`include "hcfw_defs.vh"

module rx_mac (
    input  wire        rx_clk,
    input  wire        rx_rst,

    input  wire [7:0]  rx_data,
    input  wire        rx_dv,
    input  wire        rx_er,

    output reg  [7:0]  frame_data,
    output reg         frame_valid,
    output reg         frame_start,
    output reg         frame_end,
    output reg  [2:0]  frame_status,
    output reg  [10:0] frame_length
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam [7:0]  PREAMBLE_BYTE = 8'h55;
    localparam [7:0]  SFD_BYTE      = 8'hD5;
    localparam [31:0] CRC_RESIDUE   = 32'hDEBB20E3;
    localparam [10:0] MIN_BYTES     = `FRAME_MIN_BYTES;
    localparam [10:0] MAX_BYTES     = `FRAME_MAX_BYTES;

    localparam [1:0] WAIT_IDLE = 2'd0;
    localparam [1:0] IDLE      = 2'd1;
    localparam [1:0] PREAMBLE  = 2'd2;
    localparam [1:0] DATA      = 2'd3;

    localparam [2:0] STATUS_GOOD   = 3'd0;
    localparam [2:0] STATUS_FCS    = 3'd1;
    localparam [2:0] STATUS_SYMBOL = 3'd2;
    localparam [2:0] STATUS_LENGTH = 3'd3;

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------

    reg  [1:0]  state;
    reg  [7:0]  held_data;
    reg         held_valid;
    reg         held_first;
    reg  [10:0] byte_count;
    reg         too_long;
    reg  [31:0] crc;
    reg         symbol_error;

    wire [31:0] crc_next;

    crc32_byte fcs_step (
        .crc_in  (crc),
        .data    (rx_data),
        .crc_out (crc_next)
    );

    wire sfd        = (rx_data == SFD_BYTE);
    wire preamble   = (rx_data == PREAMBLE_BYTE);
    wire length_bad = (byte_count < MIN_BYTES) | (byte_count > MAX_BYTES);
    wire fcs_bad    = (crc != CRC_RESIDUE);

    // One status per frame: RX_ER first, then length, then FCS
    wire [2:0] end_status = symbol_error ? STATUS_SYMBOL :
                            length_bad   ? STATUS_LENGTH :
                            fcs_bad      ? STATUS_FCS    :
                                           STATUS_GOOD;

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    // The byte stream runs one byte behind the receiver: the last byte is
    // only known when RX_DV falls, so frame_end can come with it. A frame
    // still running after 2,001 bytes is ended there with a length error and
    // the rest of its carrier is discarded, so no consumer ever holds more.
    always @(posedge rx_clk or posedge rx_rst)
        if (rx_rst) begin
            state        <= WAIT_IDLE;
            held_valid   <= 1'b0;
            held_first   <= 1'b0;
            symbol_error <= 1'b0;
            frame_valid  <= 1'b0;
            frame_start  <= 1'b0;
            frame_end    <= 1'b0;
            frame_status <= STATUS_GOOD;
        end else begin
            frame_valid <= 1'b0;
            frame_start <= 1'b0;
            frame_end   <= 1'b0;

            case (state)
                WAIT_IDLE:
                    if (!rx_dv)
                        state <= IDLE;

                IDLE:
                    if (rx_dv) begin
                        symbol_error <= rx_er;
                        held_valid   <= 1'b0;
                        if (sfd)
                            state <= DATA;
                        else if (preamble)
                            state <= PREAMBLE;
                        else
                            state <= WAIT_IDLE;
                    end

                PREAMBLE:
                    if (!rx_dv)
                        state <= IDLE;
                    else begin
                        symbol_error <= symbol_error | rx_er;
                        if (sfd)
                            state <= DATA;
                        else if (!preamble)
                            state <= WAIT_IDLE;
                    end

                DATA:
                    if (rx_dv && too_long) begin
                        frame_valid  <= 1'b1;
                        frame_end    <= 1'b1;
                        frame_status <= end_status;
                        held_valid   <= 1'b0;
                        state        <= WAIT_IDLE;
                    end else if (rx_dv) begin
                        frame_valid  <= held_valid;
                        frame_start  <= held_first;
                        held_valid   <= 1'b1;
                        held_first   <= ~held_valid;
                        symbol_error <= symbol_error | rx_er;
                    end else begin
                        frame_valid  <= held_valid;
                        frame_start  <= held_first;
                        frame_end    <= held_valid;
                        frame_status <= end_status;
                        held_valid   <= 1'b0;
                        held_first   <= 1'b0;
                        state        <= IDLE;
                    end
            endcase
        end

    // ------------------------------------------------------------------------
    // Data path
    // ------------------------------------------------------------------------

    // too_long is byte_count == 2,001 kept as a flip-flop, so the byte
    // enables need no compare.
    always @(posedge rx_clk) begin
        if (state != DATA) begin
            byte_count <= 11'd0;
            too_long   <= 1'b0;
            crc        <= 32'hFFFFFFFF;
        end else if (rx_dv && !too_long) begin
            held_data  <= rx_data;
            byte_count <= byte_count + 11'd1;
            too_long   <= (byte_count == MAX_BYTES);
            crc        <= crc_next;
        end

        frame_data   <= held_data;
        frame_length <= byte_count;
    end

endmodule
