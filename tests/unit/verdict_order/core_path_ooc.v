// ============================================================================
// core_path_ooc.v
// Verdict order with its neighbours' registers, timed alone
// ============================================================================

// The merge register stands for the request output of rule_engines and the
// request FIFO is the crossing of hcfw_top, so the request handshake is
// timed from the registers that drive it in the device.

`include "hcfw_defs.vh"
`include "hcfw_result.vh"

module core_path_ooc (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   state_clk,
    input  wire                   state_rst,
    input  wire                   state_flush,

    input  wire [7:0]             hdr_valid,
    input  wire [7:0]             hdr_ready,
    output wire [7:0]             hdr_admit,

    input  wire                   engine_valid,
    output wire                   engine_ready,
    input  wire [`REQ_WIDTH-1:0]  engine_data,

    output wire                   state_req_valid,
    input  wire                   state_req_ready,
    output wire [`REQ_WIDTH-1:0]  state_req_data,

    input  wire                   res_valid,
    output wire                   res_ready,
    input  wire [`RES_WIDTH-1:0]  res_data,

    output wire                   verdict_valid,
    input  wire                   verdict_ready,
    output wire [`RES_WIDTH-1:0]  verdict_data
);

    // ------------------------------------------------------------------------
    // Merge register
    // ------------------------------------------------------------------------

    reg                  req_valid;
    reg [`REQ_WIDTH-1:0] req_data;
    wire                 req_ready;
    wire                 merge_take = ~req_valid | req_ready;

    assign engine_ready = merge_take;

    always @(posedge clk or posedge rst)
        if (rst)
            req_valid <= 1'b0;
        else if (merge_take)
            req_valid <= engine_valid;

    always @(posedge clk)
        if (merge_take && engine_valid)
            req_data <= engine_data;

    // ------------------------------------------------------------------------
    // Verdict order and request crossing
    // ------------------------------------------------------------------------

    wire                  lookup_valid;
    wire                  lookup_ready;
    wire [`REQ_WIDTH-1:0] lookup_data;

    verdict_order verdict_order (
        .clk           (clk),
        .rst           (rst),
        .state_flush   (state_flush),
        .hdr_valid     (hdr_valid),
        .hdr_ready     (hdr_ready),
        .hdr_admit     (hdr_admit),
        .req_valid     (req_valid),
        .req_ready     (req_ready),
        .req_data      (req_data),
        .lookup_valid  (lookup_valid),
        .lookup_ready  (lookup_ready),
        .lookup_data   (lookup_data),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .res_data      (res_data),
        .verdict_valid (verdict_valid),
        .verdict_ready (verdict_ready),
        .verdict_data  (verdict_data)
    );

    async_fifo #(
        .WIDTH      (`REQ_WIDTH),
        .DEPTH_LOG2 (4)
    ) request_fifo (
        .wr_clk   (clk),
        .wr_rst   (rst),
        .wr_valid (lookup_valid),
        .wr_ready (lookup_ready),
        .wr_data  (lookup_data),
        .rd_clk   (state_clk),
        .rd_rst   (state_rst),
        .rd_valid (state_req_valid),
        .rd_ready (state_req_ready),
        .rd_data  (state_req_data)
    );

endmodule
