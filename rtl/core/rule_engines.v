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

    // A search started before a flip reads the former active bank up to
    // 128/L + 1 edges after the flip, so a lane write to that bank must be
    // sampled 128/L + 2 or more edges after it.
    input  wire [15:0]               lane_write_enable,
    input  wire [5:0]                lane_write_address,
    input  wire [`RULE_WIDTH-1:0]    lane_write_data,

    // Read-back returns the word of lane_check_lane at lane_check_address
    // 12 cycles after both are presented, for as long as both are held. It
    // is valid while engines_enable = 0 and no search runs, which holds from
    // 128/L cycles after engines_enable falls, plus the 8 cycles the chain
    // takes to empty.
    input  wire [3:0]                lane_check_lane,
    input  wire [5:0]                lane_check_address,
    output wire [`RULE_WIDTH-1:0]    lane_check_data,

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

    // ------------------------------------------------------------------------
    // Engines
    // ------------------------------------------------------------------------

    wire [(ENGINES+1)*`RULE_WIDTH-1:0]  check_chain;
    reg  [`LANES_TOTAL-1:0]             check_select;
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
                .lane_check_select     (check_select[e*LANES +: LANES]),
                .lane_check_in         (check_chain[e*`RULE_WIDTH +: `RULE_WIDTH]),
                .lane_check_out        (check_chain[(e+1)*`RULE_WIDTH +: `RULE_WIDTH]),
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

    // The lane select reaches the lanes with the RAM word of its address, and
    // every other idle lane then holds zero. Each pair of lanes ORs its words
    // into a registered chain through the lanes of all engines in turn, so no
    // point of the die gathers the words of all sixteen lanes.
    reg [3:0] check_lane_at_address;
    reg [3:0] check_lane_at_ram;

    assign check_chain[`RULE_WIDTH-1:0] = {`RULE_WIDTH{1'b0}};
    assign lane_check_data              = check_chain[ENGINES*`RULE_WIDTH +: `RULE_WIDTH];

    always @(posedge core_clk) begin
        check_lane_at_address <= lane_check_lane;
        check_lane_at_ram     <= check_lane_at_address;
        check_select          <= 16'd1 << check_lane_at_ram;
    end

    // ------------------------------------------------------------------------
    // Request merge
    // ------------------------------------------------------------------------

    // Each port is served by one engine, whose requests leave in header
    // order, so any order between engines keeps every port's order.
    //
    // The engine to serve is registered one cycle ahead because the engines
    // lie far apart. A pick made in the cycle of a pop may name an engine that
    // has just emptied, so the live valid of the picked engine gates the pop.
    // The search for the next pick starts after the engine picked now when
    // the merge takes, so the engine being served comes last and a waiting
    // engine is served in every cycle.
    reg  [ENGINE_BITS-1:0] merge_pick;
    reg                    merge_pick_valid;
    reg  [ENGINE_BITS-1:0] pick_first;
    reg  [ENGINE_BITS-1:0] pick_index;
    reg                    pick_valid;
    reg  [ENGINE_BITS-1:0] candidate;
    integer                offset;

    wire merge_take = ~req_valid | req_ready;
    wire merge_go   = merge_take & merge_pick_valid & engine_valid[merge_pick];

    assign engine_ready = merge_go ? ({{(ENGINES-1){1'b0}}, 1'b1} << merge_pick)
                                   : {ENGINES{1'b0}};

    always @(*) begin
        pick_first = merge_take ? merge_pick + 1'b1 : merge_pick;
        pick_valid = 1'b0;
        pick_index = {ENGINE_BITS{1'b0}};
        for (offset = ENGINES - 1; offset >= 0; offset = offset - 1) begin
            candidate = pick_first + offset[ENGINE_BITS-1:0];
            if (engine_valid[candidate]) begin
                pick_valid = 1'b1;
                pick_index = candidate;
            end
        end
    end

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            req_valid        <= 1'b0;
            merge_pick       <= {ENGINE_BITS{1'b0}};
            merge_pick_valid <= 1'b0;
        end else begin
            if (merge_take)
                req_valid    <= merge_go;
            merge_pick       <= pick_index;
            merge_pick_valid <= pick_valid;
        end

    always @(posedge core_clk)
        if (merge_go)
            req_data <= engine_data[merge_pick*`REQ_WIDTH +: `REQ_WIDTH];

endmodule
