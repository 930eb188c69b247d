// ============================================================================
// rule_engines.v
// Sixteen rule lanes grouped into link or segment engines
// ============================================================================

`include "hcfw_defs.vh"

module rule_engines #(
    parameter VARIANT = "A"
) (
    input  wire                      core_clk,
    input  wire                      core_rst,

    input  wire [7:0]                hdr_valid,
    output wire [7:0]                hdr_ready,
    input  wire [8*`HDR_WIDTH-1:0]   hdr_data,

    input  wire [15:0]               lane_write_enable,
    input  wire [5:0]                lane_write_address,
    input  wire [`RULE_WIDTH-1:0]    lane_write_data,

    // Read-back returns the word of lane_check_lane at lane_check_address
    // four cycles after both are presented, one read per cycle. It is valid
    // while engines_enable = 0 and no search runs, which holds from
    // 128/L + 1 cycles after engines_enable falls.
    input  wire [3:0]                lane_check_lane,
    input  wire [5:0]                lane_check_address,
    output reg  [`RULE_WIDTH-1:0]    lane_check_data,

    input  wire                      engines_enable,
    input  wire                      bank_select,
    input  wire                      rules_valid,
    input  wire [7:0]                default_forward_bank0,
    input  wire [7:0]                default_forward_bank1,

    output reg                       req_valid,
    input  wire                      req_ready,
    output reg  [`REQ_WIDTH-1:0]     req_data
);

    localparam IS_A        = (VARIANT == "A");
    localparam ENGINES     = IS_A ? 2 : 4;
    localparam LANES       = `LANES_TOTAL / ENGINES;
    localparam PORTS       = 8 / ENGINES;
    localparam ENGINE_BITS = IS_A ? 1 : 2;

    integer k;

    // ------------------------------------------------------------------------
    // Engines
    // ------------------------------------------------------------------------

    wire [`LANES_TOTAL*`RULE_WIDTH-1:0] lane_words;
    wire [ENGINES-1:0]                  engine_valid;
    wire [ENGINES-1:0]                  engine_ready;
    wire [ENGINES*`REQ_WIDTH-1:0]       engine_data;

    genvar e;
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : engine
            rule_engine #(
                .VARIANT    (VARIANT),
                .LANES      (LANES),
                .PORTS      (PORTS),
                .FIRST_PORT (e * PORTS)
            ) search (
                .clk                   (core_clk),
                .rst                   (core_rst),
                .hdr_valid             (hdr_valid[e*PORTS +: PORTS]),
                .hdr_ready             (hdr_ready[e*PORTS +: PORTS]),
                .hdr_data              (hdr_data[e*PORTS*`HDR_WIDTH +: PORTS*`HDR_WIDTH]),
                .lane_write_enable     (lane_write_enable[e*LANES +: LANES]),
                .lane_write_address    (lane_write_address),
                .lane_write_data       (lane_write_data),
                .lane_check_address    (lane_check_address),
                .lane_check_words      (lane_words[e*LANES*`RULE_WIDTH +: LANES*`RULE_WIDTH]),
                .engines_enable        (engines_enable),
                .bank_select           (bank_select),
                .rules_valid           (rules_valid),
                .default_forward_bank0 (default_forward_bank0[e*PORTS +: PORTS]),
                .default_forward_bank1 (default_forward_bank1[e*PORTS +: PORTS]),
                .req_valid             (engine_valid[e]),
                .req_ready             (engine_ready[e]),
                .req_data              (engine_data[e*`REQ_WIDTH +: `REQ_WIDTH])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read-back
    // ------------------------------------------------------------------------

    // The lane number is delayed to meet its word, which leaves the lane three
    // cycles after the address.
    reg [3:0] check_lane_delay [1:3];

    always @(posedge core_clk) begin
        check_lane_delay[1] <= lane_check_lane;
        check_lane_delay[2] <= check_lane_delay[1];
        check_lane_delay[3] <= check_lane_delay[2];
        lane_check_data     <= lane_words[check_lane_delay[3]*`RULE_WIDTH +: `RULE_WIDTH];
    end

    // ------------------------------------------------------------------------
    // Request merge
    // ------------------------------------------------------------------------

    // Each port is served by one engine, whose requests leave in header
    // order, so any order between engines keeps every port's order.
    reg  [ENGINE_BITS-1:0] merge_next;
    reg  [ENGINE_BITS-1:0] merge_pick;
    reg  [ENGINE_BITS-1:0] merge_candidate;
    reg                    merge_any;

    wire merge_take = ~req_valid | req_ready;

    always @(*) begin
        merge_any  = 1'b0;
        merge_pick = {ENGINE_BITS{1'b0}};
        for (k = ENGINES - 1; k >= 0; k = k - 1) begin
            merge_candidate = merge_next + k[ENGINE_BITS-1:0];
            if (engine_valid[merge_candidate]) begin
                merge_any  = 1'b1;
                merge_pick = merge_candidate;
            end
        end
    end

    assign engine_ready = (merge_take & merge_any)
                        ? ({{(ENGINES-1){1'b0}}, 1'b1} << merge_pick)
                        : {ENGINES{1'b0}};

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            req_valid  <= 1'b0;
            merge_next <= {ENGINE_BITS{1'b0}};
        end else if (merge_take) begin
            req_valid  <= merge_any;
            if (merge_any)
                merge_next <= merge_pick + 1'b1;
        end

    always @(posedge core_clk)
        if (merge_take && merge_any)
            req_data <= engine_data[merge_pick*`REQ_WIDTH +: `REQ_WIDTH];

endmodule
