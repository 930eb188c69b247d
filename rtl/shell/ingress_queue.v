// ============================================================================
// ingress_queue.v
// Single-clock FIFO in distributed RAM with flush
// ============================================================================

module ingress_queue #(
    parameter WIDTH         = 8,
    parameter DEPTH_LOG2    = 7,
    parameter HEAD_REGISTER = 0
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             flush,

    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,

    output wire [WIDTH-1:0] head,
    output wire             head_ok,
    output wire             empty,
    output wire             full
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    reg [DEPTH_LOG2:0] write_pointer;
    reg [DEPTH_LOG2:0] read_pointer;

    always @(posedge clk or posedge rst)
        if (rst) begin
            write_pointer <= 0;
            read_pointer  <= 0;
        end else if (flush) begin
            write_pointer <= 0;
            read_pointer  <= 0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 1'b1;
            if (pop)
                read_pointer <= read_pointer + 1'b1;
        end

    assign empty = (write_pointer == read_pointer);

    wire restart = flush | pop | (push & empty);

    // ------------------------------------------------------------------------
    // Storage and head
    // ------------------------------------------------------------------------

    // With HEAD_REGISTER the head is read into a register and lags; head_ok
    // is low while the register may still hold an entry older than the one
    // at the read pointer, after a pop, a flush or a push into an empty
    // queue. A queue of more than 16 entries is kept in banks of 16 and read
    // in two cycles, each bank into its own register and then the bank
    // chosen by a registered select, so no path crosses the RAM cells of
    // every bank in one cycle.
    genvar b;
    generate
        if (HEAD_REGISTER != 0 && DEPTH_LOG2 > 4) begin : banked
            localparam BANKS = DEPTH / 16;

            wire [BANKS*WIDTH-1:0] bank_read;
            reg  [WIDTH-1:0]       bank_head [0:BANKS-1];
            reg  [DEPTH_LOG2-5:0]  bank_select;
            reg  [WIDTH-1:0]       head_register;
            reg                    read_current;
            reg                    head_current;

            for (b = 0; b < BANKS; b = b + 1) begin : bank
                reg [WIDTH-1:0] memory [0:15];

                always @(posedge clk)
                    if (push && write_pointer[DEPTH_LOG2-1:4] == b)
                        memory[write_pointer[3:0]] <= push_data;

                assign bank_read[b*WIDTH +: WIDTH] = memory[read_pointer[3:0]];

                always @(posedge clk)
                    bank_head[b] <= bank_read[b*WIDTH +: WIDTH];
            end

            always @(posedge clk) begin
                bank_select   <= read_pointer[DEPTH_LOG2-1:4];
                head_register <= bank_head[bank_select];
            end

            always @(posedge clk or posedge rst)
                if (rst) begin
                    read_current <= 1'b0;
                    head_current <= 1'b0;
                end else begin
                    read_current <= ~restart;
                    head_current <= ~restart & read_current;
                end

            assign head    = head_register;
            assign head_ok = head_current;
        end else begin : single
            reg [WIDTH-1:0] memory [0:DEPTH-1];

            always @(posedge clk)
                if (push)
                    memory[write_pointer[DEPTH_LOG2-1:0]] <= push_data;

            if (HEAD_REGISTER != 0) begin : registered
                reg [WIDTH-1:0] head_register;
                reg             head_current;

                always @(posedge clk)
                    head_register <= memory[read_pointer[DEPTH_LOG2-1:0]];

                always @(posedge clk or posedge rst)
                    if (rst)
                        head_current <= 1'b0;
                    else
                        head_current <= ~restart;

                assign head    = head_register;
                assign head_ok = head_current;
            end else begin : direct
                assign head    = memory[read_pointer[DEPTH_LOG2-1:0]];
                assign head_ok = 1'b1;
            end
        end
    endgenerate

    assign full  = (write_pointer == {~read_pointer[DEPTH_LOG2], read_pointer[DEPTH_LOG2-1:0]});

endmodule
