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
    input  wire        hold,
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
    reg        words_to_read;
    reg [2:0]  last_bytes;
    reg        first_pending;

    wire [9:0] head_words = {1'b0, head_length[10:2]} + {9'd0, |head_length[1:0]};
    wire       activate   = ~active & head_valid & allow_start & ~drop;

    // ------------------------------------------------------------------------
    // Output FIFO, two words
    // ------------------------------------------------------------------------

    // Read data arrives two cycles after the grant. The words are written to
    // the slot at the write index, so the RAM output feeds the slot registers
    // without a multiplexer. The two slots are registers rather than an array,
    // because as LUT RAM they were placed outside the port region, 30 to 40
    // tiles from the egress merge that reads them.
    reg [1:0]  count;
    reg        issued;
    reg        arriving;
    reg [4:0]  issued_tag;
    reg [4:0]  arriving_tag;
    reg        write_slot;
    reg        read_slot;

    initial count = 2'd0;

    reg  [36:0] slot_even;
    reg  [36:0] slot_odd;
    wire [36:0] slot_head = read_slot ? slot_odd : slot_even;

    // Words held, in flight and arriving stay below two. words_to_read
    // mirrors words_left != 0, so the request needs no wide compare.
    wire room = (count == 2'd0) ? ~(issued & arriving) :
                (count == 2'd1) ? ~issued & ~arriving :
                                  1'b0;

    assign read_request = active & words_to_read & room;
    assign read_address = next_word;

    // A waiting frame is withheld while a drop is pending, so the egress never
    // takes the first word of a frame that is being dropped.
    assign out_valid = (count != 2'd0) & (sending | (allow_start & ~hold));
    assign out_data  = slot_head[36:5];
    assign out_first = slot_head[4];
    assign out_last  = slot_head[3];
    assign out_bytes = slot_head[2:0];

    wire pop  = out_valid & out_ready;
    wire push = arriving;

    assign complete = pop & out_last;

    wire grant_last = (words_left == 10'd1);

    always @(posedge clk) begin
        if (push && !write_slot)
            slot_even <= {read_data, arriving_tag};
        if (push && write_slot)
            slot_odd  <= {read_data, arriving_tag};
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            active        <= 1'b0;
            sending       <= 1'b0;
            next_word     <= 11'd0;
            words_left    <= 10'd0;
            words_to_read <= 1'b0;
            last_bytes    <= 3'd4;
            first_pending <= 1'b0;
            count         <= 2'd0;
            issued        <= 1'b0;
            arriving      <= 1'b0;
            issued_tag    <= 5'd0;
            arriving_tag  <= 5'd0;
            write_slot    <= 1'b0;
            read_slot     <= 1'b0;
        end else if (clear || drop) begin
            active        <= 1'b0;
            sending       <= 1'b0;
            words_left    <= 10'd0;
            words_to_read <= 1'b0;
            count         <= 2'd0;
            issued        <= 1'b0;
            arriving      <= 1'b0;
            write_slot    <= 1'b0;
            read_slot     <= 1'b0;
        end else begin

            // Start of a frame
            if (activate) begin
                active        <= 1'b1;
                next_word     <= head_start;
                words_left    <= head_words;
                words_to_read <= (head_length != 11'd0);
                last_bytes    <= (head_length[1:0] == 2'd0) ? 3'd4 : {1'b0, head_length[1:0]};
                first_pending <= 1'b1;
            end

            // Buffer reads
            issued       <= read_grant;
            arriving     <= issued;
            arriving_tag <= issued_tag;
            if (read_grant) begin
                next_word     <= next_word + 11'd1;
                words_left    <= words_left - 10'd1;
                words_to_read <= ~grant_last;
                first_pending <= 1'b0;
                issued_tag    <= {first_pending, grant_last, grant_last ? last_bytes : 3'd4};
            end

            // Output words
            if (push)
                write_slot <= ~write_slot;
            if (pop)
                read_slot <= ~read_slot;
            count <= count + {1'b0, push} - {1'b0, pop};

            // Frame boundaries
            if (pop && out_first && !out_last)
                sending <= 1'b1;
            if (complete) begin
                sending <= 1'b0;
                active  <= 1'b0;
            end
        end

endmodule
