// ============================================================================
// ingress_write.v
// Ingress buffer write side: store, commit or rewind frames
// ============================================================================

`include "hcfw_defs.vh"

module ingress_write #(
    parameter PORT = 0
) (
    input  wire                  clk,
    input  wire                  rst,

    input  wire [7:0]            frame_data,
    input  wire                  frame_valid,
    input  wire                  frame_start,
    input  wire                  frame_end,
    input  wire                  frame_good,
    input  wire [`HDR_WIDTH-1:0] header,

    output wire                  hdr_valid,
    input  wire                  hdr_ready,
    output wire [`HDR_WIDTH-1:0] hdr_data,

    output reg                   flush_request,
    input  wire                  flush_ack,
    output reg                   crossing_reset,

    output wire                  desc_valid,
    input  wire                  desc_ready,
    output wire [11:0]           desc_start,
    output wire [10:0]           desc_length,
    output wire [11:0]           desc_seq,

    input  wire                  free_valid,
    input  wire [11:0]           free_word,

    output wire                  ram_write_enable,
    output wire [12:0]           ram_write_address,
    output wire [7:0]            ram_write_data,

    output wire                  buffer_full_event,
    output wire                  commit_event,
    output wire                  reset_discard_event
);

    // ------------------------------------------------------------------------
    // Flush handshake
    // ------------------------------------------------------------------------

    localparam REQUEST = 2'd0;
    localparam RELEASE = 2'd1;
    localparam RUN     = 2'd2;

    reg [1:0] state;
    reg [1:0] state_next;

    // The configuration value equals the reset value; it keeps the counter
    // event known before the first reset edge in simulation.
    initial state = REQUEST;

    always @(*) begin
        state_next = state;
        case (state)
            REQUEST: if (flush_ack)  state_next = RELEASE;
            RELEASE: if (!flush_ack) state_next = RUN;
            default: state_next = RUN;
        endcase
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            state          <= REQUEST;
            flush_request  <= 1'b1;
            crossing_reset <= 1'b1;
        end else begin
            state          <= state_next;
            flush_request  <= (state_next == REQUEST);
            crossing_reset <= (state_next != RUN);
        end

    wire running = (state == RUN);

    // ------------------------------------------------------------------------
    // Space
    // ------------------------------------------------------------------------

    // Pointers are word addresses with a wrap bit. The write word advances one
    // word at a time and the free pointer only moves forward, so the buffer
    // is full exactly when the write word reaches free + 2048, which is the
    // free pointer with its wrap bit inverted.
    reg  [11:0] base_word;
    reg  [11:0] next_word;
    reg  [11:0] free_at_write;
    reg  [10:0] byte_count;
    reg         in_frame;
    reg         overflow;

    // Each term is formed for a first byte and for a later byte from
    // registers alone, and frame_start selects between them last. The
    // parser's output register can sit 40 rows from this side of the port,
    // and a compare behind the selected word put it seven levels deep.
    wire        take_byte    = running & frame_valid & (frame_start | in_frame);
    wire [11:0] limit        = {~free_at_write[11], free_at_write[10:0]};
    wire        base_fits    = (base_word != limit);
    wire        next_fits    = (next_word != limit) & (byte_count != 11'h7FF);
    wire        overflow_now = frame_start ? ~base_fits : (overflow | ~next_fits);
    wire [10:0] word         = frame_start ? base_word[10:0] : next_word[10:0];
    wire [1:0]  byte_lane    = frame_start ? 2'd0 : byte_count[1:0];
    wire [10:0] length       = frame_start ? 11'd1 : byte_count + 11'd1;
    wire [11:0] word_next    = frame_start ? base_word : next_word + {11'd0, byte_count[1:0] == 2'd3};
    wire [11:0] word_after   = frame_start ? base_word + 12'd1 : next_word + 12'd1;

    // ------------------------------------------------------------------------
    // Store write
    // ------------------------------------------------------------------------

    // The store write is registered, so the fit test and the byte lane decode
    // fall in separate cycles. The last byte is written in the commit cycle,
    // two or more tx cycles before its descriptor can reach the read side.
    reg        store_enable;
    reg [12:0] store_address;
    reg [7:0]  store_data;

    always @(posedge clk or posedge rst)
        if (rst)
            store_enable <= 1'b0;
        else
            store_enable <= take_byte & ~overflow_now;

    always @(posedge clk) begin
        store_address <= {word, byte_lane};
        store_data    <= frame_data;
    end

    assign ram_write_enable  = store_enable;
    assign ram_write_address = store_address;
    assign ram_write_data    = store_data;

    // ------------------------------------------------------------------------
    // Frame end
    // ------------------------------------------------------------------------

    // The end-of-frame decision is registered and the commit follows one
    // cycle later. base_word is then current for a frame that starts after
    // one idle cycle, and the MAC leaves at least two. The parser holds the
    // header fields until the next frame starts.
    reg        close_pending;
    reg        close_good;
    reg        close_stored;
    reg [10:0] close_length;
    reg [11:0] close_next_base;

    // The configuration value equals the reset value, as for state.
    initial close_pending = 1'b0;

    always @(posedge clk or posedge rst)
        if (rst) begin
            close_pending <= 1'b0;
            close_good    <= 1'b0;
            close_stored  <= 1'b0;
        end else begin
            close_pending <= take_byte & frame_end;
            close_good    <= frame_good;
            close_stored  <= ~overflow_now;
        end

    // Frames start on word boundaries, one word past the last byte.
    always @(posedge clk) begin
        close_length    <= length;
        close_next_base <= word_after;
    end

    // ------------------------------------------------------------------------
    // Commit decision
    // ------------------------------------------------------------------------

    // seq is never reset, so a verdict issued before a reset is always older
    // than every frame stored after it.
    reg [11:0] seq;

    initial seq = 12'd0;

    wire candidate = close_pending & close_good & close_stored;
    wire commit    = candidate & hdr_ready & desc_ready;

    assign hdr_valid   = candidate & desc_ready;
    assign desc_valid  = candidate & hdr_ready;
    assign desc_start  = base_word;
    assign desc_length = close_length;
    assign desc_seq    = seq;

    localparam [2:0] PORT_ID = PORT[2:0];

    reg [`HDR_WIDTH-1:0] record;

    always @(*) begin
        record            = header;
        record[`HDR_PORT] = PORT_ID;
        record[`HDR_SEQ]  = seq;
    end

    assign hdr_data = record;

    // The event leaves through a register, so the commit net and the
    // counter's carry chain never share a cycle wherever the counter lands.
    reg full_event;

    initial full_event = 1'b0;

    always @(posedge clk)
        full_event <= close_pending & close_good & ~commit;

    assign buffer_full_event = full_event;

    always @(posedge clk)
        if (commit)
            seq <= seq + 12'd1;

    assign commit_event = commit;

    // ------------------------------------------------------------------------
    // Frames lost to a reset
    // ------------------------------------------------------------------------

    // A good frame end that closes no frame one cycle later was discarded by
    // a reset or during the flush handshake, whether the reset came before
    // the frame, within it or between its end and its commit. good_end has no
    // reset, so frames that end while the write side is held are seen too.
    reg good_end;

    initial good_end = 1'b0;

    always @(posedge clk)
        good_end <= frame_valid & frame_end & frame_good;

    assign reset_discard_event = good_end & ~close_pending;

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------

    always @(posedge clk or posedge rst)
        if (rst) begin
            base_word     <= 12'd0;
            next_word     <= 12'd0;
            free_at_write <= 12'd0;
            byte_count    <= 11'd0;
            in_frame      <= 1'b0;
            overflow      <= 1'b0;
        end else if (!running) begin
            base_word     <= 12'd0;
            next_word     <= 12'd0;
            free_at_write <= 12'd0;
            byte_count    <= 11'd0;
            in_frame      <= 1'b0;
            overflow      <= 1'b0;
        end else begin
            if (free_valid)
                free_at_write <= free_word;

            if (take_byte) begin
                byte_count <= length;
                overflow   <= overflow_now;
                in_frame   <= ~frame_end;
                next_word  <= word_next;
            end

            if (commit)
                base_word <= close_next_base;
        end

endmodule
