// ============================================================================
// async_fifo.v
// Dual-clock first-word-fall-through FIFO with gray pointers
// ============================================================================

// A reset on either side flushes both sides. Each side holds its own reset
// until the other side's reset has been seen, so no transfer is accepted while
// the logic behind either port is in reset.

module async_fifo #(
    parameter WIDTH = 32,
    parameter DEPTH_LOG2 = 4
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,

    input  wire             rd_clk,
    input  wire             rd_rst,
    output wire             rd_valid,
    input  wire             rd_ready,
    output wire [WIDTH-1:0] rd_data
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    // ------------------------------------------------------------------------
    // Shared reset
    // ------------------------------------------------------------------------

    wire either_reset = wr_rst | rd_rst;
    wire wr_side_reset;
    wire rd_side_reset;

    reset_sync wr_reset_sync (
        .clk     (wr_clk),
        .rst_in  (either_reset),
        .rst_out (wr_side_reset)
    );

    reset_sync rd_reset_sync (
        .clk     (rd_clk),
        .rst_in  (either_reset),
        .rst_out (rd_side_reset)
    );

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    reg [WIDTH-1:0] memory [0:DEPTH-1];

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    reg  [DEPTH_LOG2:0] wr_binary;
    reg  [DEPTH_LOG2:0] wr_gray;
    reg                 room;
    wire [DEPTH_LOG2:0] rd_gray_at_wr;

    wire [DEPTH_LOG2:0] wr_binary_next = wr_binary + 1'b1;
    wire [DEPTH_LOG2:0] wr_gray_next   = wr_binary_next ^ (wr_binary_next >> 1);
    wire [DEPTH_LOG2:0] full_gray      = {~rd_gray_at_wr[DEPTH_LOG2:DEPTH_LOG2-1],
                                          rd_gray_at_wr[DEPTH_LOG2-2:0]};
    wire                write          = wr_valid & room;

    // The ready flag is registered, so the synchronizer outputs and the
    // reset never reach the writer's logic. It compares the pointer after
    // this cycle's write with the read pointer of this cycle, which is never
    // ahead of the next one, so it can only report full a cycle too long.
    assign wr_ready = room;

    always @(posedge wr_clk)
        if (write)
            memory[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;

    always @(posedge wr_clk or posedge wr_side_reset)
        if (wr_side_reset) begin
            wr_binary <= 0;
            wr_gray   <= 0;
            room      <= 1'b0;
        end else begin
            room <= write ? (wr_gray_next != full_gray) : (wr_gray != full_gray);
            if (write) begin
                wr_binary <= wr_binary_next;
                wr_gray   <= wr_gray_next;
            end
        end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    reg  [DEPTH_LOG2:0] rd_binary;
    reg  [DEPTH_LOG2:0] rd_gray;
    wire [DEPTH_LOG2:0] wr_gray_at_rd;

    wire [DEPTH_LOG2:0] rd_binary_next = rd_binary + 1'b1;

    assign rd_valid = (rd_gray != wr_gray_at_rd) & ~rd_side_reset;
    assign rd_data  = memory[rd_binary[DEPTH_LOG2-1:0]];

    always @(posedge rd_clk or posedge rd_side_reset)
        if (rd_side_reset) begin
            rd_binary <= 0;
            rd_gray   <= 0;
        end else if (rd_valid && rd_ready) begin
            rd_binary <= rd_binary_next;
            rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
        end

    // ------------------------------------------------------------------------
    // Pointer synchronizers
    // ------------------------------------------------------------------------

    genvar i;
    generate
        for (i = 0; i <= DEPTH_LOG2; i = i + 1) begin : pointer_sync
            sync_bit rd_to_wr (
                .clk (wr_clk),
                .rst (wr_side_reset),
                .d   (rd_gray[i]),
                .q   (rd_gray_at_wr[i])
            );

            sync_bit wr_to_rd (
                .clk (rd_clk),
                .rst (rd_side_reset),
                .d   (wr_gray[i]),
                .q   (wr_gray_at_rd[i])
            );
        end
    endgenerate

endmodule
