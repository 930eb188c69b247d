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

    reg [WIDTH-1:0]    memory [0:DEPTH-1];
    reg [DEPTH_LOG2:0] write_pointer;
    reg [DEPTH_LOG2:0] read_pointer;

    always @(posedge clk)
        if (push)
            memory[write_pointer[DEPTH_LOG2-1:0]] <= push_data;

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

    // ------------------------------------------------------------------------
    // Head
    // ------------------------------------------------------------------------

    // With HEAD_REGISTER the head is read into a register and lags one cycle;
    // head_ok is low in the cycle after a pop, a flush or a push into an
    // empty queue, when the register still holds the old entry.
    generate
        if (HEAD_REGISTER != 0) begin : registered
            reg [WIDTH-1:0] head_register;
            reg             head_current;

            always @(posedge clk)
                head_register <= memory[read_pointer[DEPTH_LOG2-1:0]];

            always @(posedge clk or posedge rst)
                if (rst)
                    head_current <= 1'b0;
                else
                    head_current <= ~flush & ~pop & ~(push & empty);

            assign head    = head_register;
            assign head_ok = head_current;
        end else begin : direct
            assign head    = memory[read_pointer[DEPTH_LOG2-1:0]];
            assign head_ok = 1'b1;
        end
    endgenerate
    assign full  = (write_pointer == {~read_pointer[DEPTH_LOG2], read_pointer[DEPTH_LOG2-1:0]});

endmodule
