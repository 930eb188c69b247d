// ============================================================================
// rule_engine.v
// First-match search of one rule list over its lanes
// ============================================================================

`include "hcfw_defs.vh"

module rule_engine #(
    parameter VARIANT     = "A",
    parameter LANES       = 8,
    parameter PORTS       = 4,
    parameter FIRST_PORT  = 0,
    parameter QUEUE_DEPTH = 4
) (
    input  wire                         clk,
    input  wire                         rst,

    input  wire [PORTS-1:0]             hdr_valid,
    output wire [PORTS-1:0]             hdr_ready,
    input  wire [PORTS*`HDR_WIDTH-1:0]  hdr_data,

    input  wire [LANES-1:0]             lane_write_enable,
    input  wire [5:0]                   lane_write_address,
    input  wire [`RULE_WIDTH-1:0]       lane_write_data,
    input  wire [5:0]                   lane_check_address,
    input  wire [LANES-1:0]             lane_check_select,
    input  wire [`RULE_WIDTH-1:0]       lane_check_in,
    output wire [`RULE_WIDTH-1:0]       lane_check_out,

    input  wire                         engines_enable,
    input  wire                         bank_select,
    input  wire                         rules_valid,
    input  wire [PORTS-1:0]             default_forward_bank0,
    input  wire [PORTS-1:0]             default_forward_bank1,

    output wire                         req_valid,
    input  wire                         req_ready,
    output wire [`REQ_WIDTH-1:0]        req_data
);

    localparam IS_A        = (VARIANT == "A");
    localparam WORDS       = `RULES_PER_LIST / LANES;
    localparam LANE_BITS   = (LANES == 8) ? 3 : (LANES == 4) ? 2 : 1;
    localparam PORT_BITS   = (PORTS == 4) ? 2 : 1;
    localparam QUEUE_BITS  = (QUEUE_DEPTH == 4) ? 2 : 1;
    localparam CREDIT_BITS = QUEUE_BITS + 1;

    localparam [4:0] LAST_WORD = WORDS[4:0] - 5'd1;
    localparam [2:0] BASE_PORT = FIRST_PORT[2:0];

    // Pipeline stages: 0 issue, 1 lane address, 2 RAM, 3 RAM landing,
    // 4 rule word, 5 compare, 6 hit, 7 first match
    localparam STAGES     = 7;
    localparam LOAD_STAGE = 3;
    localparam HIT_STAGE  = 6;

    // ------------------------------------------------------------------------
    // Port arbitration
    // ------------------------------------------------------------------------

    // The grant is registered one cycle ahead of a start. Starts are at least
    // WORDS cycles apart, so a stale grant after a pop is refreshed before the
    // next start, and the live hdr_valid of the granted port gates the start
    // in case its FIFO was flushed meanwhile.
    reg  [PORT_BITS-1:0]   round_robin;
    reg  [PORT_BITS-1:0]   grant;
    reg  [PORT_BITS-1:0]   pick_index;
    reg  [PORT_BITS-1:0]   candidate;

    reg                    issue_valid;
    reg                    issue_free;
    reg  [4:0]             issue_word;
    reg  [CREDIT_BITS-1:0] credits;

    wire issue_last = (issue_word == LAST_WORD);
    wire start      = issue_free & engines_enable & (credits != 0) & hdr_valid[grant];

    assign hdr_ready = start ? ({{(PORTS-1){1'b0}}, 1'b1} << grant) : {PORTS{1'b0}};

    integer offset;

    always @(*) begin
        pick_index = round_robin;
        for (offset = PORTS - 1; offset >= 0; offset = offset - 1) begin
            candidate = round_robin + offset[PORT_BITS-1:0];
            if (hdr_valid[candidate])
                pick_index = candidate;
        end
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            round_robin <= {PORT_BITS{1'b0}};
            grant       <= {PORT_BITS{1'b0}};
        end else begin
            if (start)
                round_robin <= grant + 1'b1;
            grant <= pick_index;
        end

    // ------------------------------------------------------------------------
    // Header capture
    // ------------------------------------------------------------------------

    // The tag port is set from the FIFO the header came from, and ports are
    // forced to zero when the record carries no layer-4 fields.
    wire [`HDR_WIDTH-1:0] granted      = hdr_data[grant*`HDR_WIDTH +: `HDR_WIDTH];
    wire [2:0]            granted_port = BASE_PORT + {{(3-PORT_BITS){1'b0}}, grant};

    reg  [`HDR_WIDTH-1:0] accepted;
    always @(*) begin
        accepted            = granted;
        accepted[`HDR_PORT] = granted_port;
        if (!granted[`HDR_L4_VALID]) begin
            accepted[`HDR_SRC_PORT] = 16'd0;
            accepted[`HDR_DST_PORT] = 16'd0;
        end
    end

    wire bank_forward   = bank_select ? default_forward_bank1[grant]
                                      : default_forward_bank0[grant];
    wire config_forward = IS_A ? 1'b1 : granted_port[0];

    reg  [`HDR_WIDTH-1:0] search_header;
    reg                   search_forward;
    reg  [3:0]            search_role;
    reg                   issue_bank;
    reg                   issue_rules_valid;

    // The capture registers follow the granted port while the engine is free,
    // so they hold the accepted header after a start without depending on it.
    always @(posedge clk)
        if (issue_free) begin
            search_header  <= accepted;
            search_forward <= rules_valid ? bank_forward : config_forward;
            search_role    <= IS_A ? 4'b0001 << granted_port[1:0]
                                   : 4'b0001 << granted_port[0];
        end

    // ------------------------------------------------------------------------
    // Word issue
    // ------------------------------------------------------------------------

    // The engine becomes free in the first cycle after reset, so no header is
    // taken while the reset is asserted.
    always @(posedge clk or posedge rst)
        if (rst)
            issue_free <= 1'b0;
        else if (start)
            issue_free <= 1'b0;
        else if (issue_valid && !issue_last)
            issue_free <= (issue_word == LAST_WORD - 5'd1);
        else
            issue_free <= 1'b1;

    // The bank select and rules_valid are sampled once per header, at its
    // start, and held for all of its words.
    always @(posedge clk or posedge rst)
        if (rst) begin
            issue_valid       <= 1'b0;
            issue_word        <= 5'd0;
            issue_bank        <= 1'b0;
            issue_rules_valid <= 1'b0;
        end else if (start) begin
            issue_valid       <= 1'b1;
            issue_word        <= 5'd0;
            issue_bank        <= bank_select;
            issue_rules_valid <= rules_valid;
        end else if (issue_valid) begin
            issue_valid       <= ~issue_last;
            issue_word        <= issue_word + 1'b1;
        end

    wire [5:0] read_address = issue_valid ? {issue_bank, issue_word}
                                          : lane_check_address;

    // ------------------------------------------------------------------------
    // Stage control
    // ------------------------------------------------------------------------

    reg [STAGES-1:1] stage_valid;
    reg [STAGES-1:1] stage_first;
    reg [STAGES-1:1] stage_last;
    reg [STAGES-1:1] stage_rules_valid;
    reg [4:0]        stage_word [1:STAGES-1];

    always @(posedge clk or posedge rst)
        if (rst) begin
            stage_valid <= {(STAGES-1){1'b0}};
        end else begin
            stage_valid <= {stage_valid[STAGES-2:1], issue_valid};
        end

    integer stage;

    always @(posedge clk) begin
        stage_first       <= {stage_first[STAGES-2:1], issue_word == 5'd0};
        stage_last        <= {stage_last[STAGES-2:1], issue_last};
        stage_rules_valid <= {stage_rules_valid[STAGES-2:1], issue_rules_valid};
        stage_word[1]     <= issue_word;
        for (stage = 2; stage < STAGES; stage = stage + 1)
            stage_word[stage] <= stage_word[stage-1];
    end

    // ------------------------------------------------------------------------
    // Header at the compare and result stages
    // ------------------------------------------------------------------------

    reg [`HDR_WIDTH-1:0] compare_header;
    reg                  compare_forward;
    reg [`HDR_WIDTH-1:0] result_header;
    reg                  result_forward;

    wire compare_load = stage_valid[LOAD_STAGE] && stage_first[LOAD_STAGE];

    always @(posedge clk) begin
        if (compare_load) begin
            compare_header  <= search_header;
            compare_forward <= search_forward;
        end
        if (stage_valid[LOAD_STAGE+1] && stage_last[LOAD_STAGE+1]) begin
            result_header   <= compare_header;
            result_forward  <= compare_forward;
        end
    end

    // Each group of four lanes compares against a registered copy of its own,
    // kept apart in synthesis, so the match fields fan out to four lanes
    // rather than eight. The lane write bus gets the same treatment.
    localparam GROUPS      = (LANES + 3) / 4;
    localparam MATCH_WIDTH = 4 + 1 + 8 + 32 + 32 + 16 + 16;

    wire [MATCH_WIDTH-1:0] match_fields = {
        search_role,
        search_header[`HDR_IS_ARP],
        search_header[`HDR_PROTOCOL],
        search_header[`HDR_SRC_ADDR],
        search_header[`HDR_DST_ADDR],
        search_header[`HDR_SRC_PORT],
        search_header[`HDR_DST_PORT]
    };

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            reg [MATCH_WIDTH-1:0] match_fanout_copy;
            reg [5:0]             address_fanout_copy;
            reg [`RULE_WIDTH-1:0] data_fanout_copy;

            always @(posedge clk)
                if (compare_load)
                    match_fanout_copy <= match_fields;

            always @(posedge clk) begin
                address_fanout_copy <= lane_write_address;
                data_fanout_copy    <= lane_write_data;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    // Lane writes are registered in each group of four lanes, so the
    // loader's write bus reaches the group registers rather than the block
    // RAM inputs of all lanes. The write lands a cycle later, still before
    // the first read of a search that starts at a bank flip.
    reg [LANES-1:0] write_enable;

    initial write_enable = {LANES{1'b0}};

    always @(posedge clk)
        write_enable <= lane_write_enable;

    // synthesis translate_off
    reg [5:0] read_address_at_ram;

    always @(posedge clk) begin
        read_address_at_ram <= read_address;
        if (write_enable != {LANES{1'b0}} && stage_valid[1] &&
            group[0].address_fanout_copy == read_address_at_ram)
            $error("rule_engine: lane write meets a search read of its word");
    end
    // synthesis translate_on

    wire [LANES-1:0]   lane_hit;
    wire [2*LANES-1:0] lane_action;
    wire [`RULE_WIDTH-1:0] rule_word [0:LANES-1];

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : lane
            rule_lane comparator (
                .clk            (clk),
                .write_enable   (write_enable[l]),
                .write_address  (group[l/4].address_fanout_copy),
                .write_data     (group[l/4].data_fanout_copy),
                .read_address   (read_address),
                .read_clear     (~stage_valid[LOAD_STAGE] & ~lane_check_select[l]),
                .rule_word      (rule_word[l]),
                .match_role     (group[l/4].match_fanout_copy[108:105]),
                .match_arp      (group[l/4].match_fanout_copy[104]),
                .match_protocol (group[l/4].match_fanout_copy[103:96]),
                .match_src_addr (group[l/4].match_fanout_copy[95:64]),
                .match_dst_addr (group[l/4].match_fanout_copy[63:32]),
                .match_src_port (group[l/4].match_fanout_copy[31:16]),
                .match_dst_port (group[l/4].match_fanout_copy[15:0]),
                .hit            (lane_hit[l]),
                .action         (lane_action[2*l +: 2])
            );
        end
    endgenerate

    // Read-back chain, one registered stage per pair of lanes
    reg [`RULE_WIDTH-1:0] check_chain [1:LANES/2];
    integer               pair;

    always @(posedge clk) begin
        check_chain[1] <= lane_check_in | rule_word[0] | rule_word[1];
        for (pair = 2; pair <= LANES / 2; pair = pair + 1)
            check_chain[pair] <= check_chain[pair-1] | rule_word[2*pair-2] | rule_word[2*pair-1];
    end

    assign lane_check_out = check_chain[LANES/2];

    // ------------------------------------------------------------------------
    // Running first-match encoder
    // ------------------------------------------------------------------------

    wire [LANES-1:0] word_hits = lane_hit & {LANES{stage_rules_valid[HIT_STAGE]}};

    reg  [LANE_BITS-1:0] lowest_lane;
    integer              lane_index;

    always @(*) begin
        lowest_lane = {LANE_BITS{1'b0}};
        for (lane_index = LANES - 1; lane_index >= 0; lane_index = lane_index - 1)
            if (word_hits[lane_index])
                lowest_lane = lane_index[LANE_BITS-1:0];
    end

    reg       match_found;
    reg [6:0] match_index;
    reg [1:0] match_action;
    reg       result_valid;

    always @(posedge clk)
        if (stage_valid[HIT_STAGE] && (stage_first[HIT_STAGE] || !match_found)) begin
            match_found  <= |word_hits;
            match_index  <= {stage_word[HIT_STAGE][6-LANE_BITS:0], lowest_lane};
            match_action <= lane_action[2*lowest_lane +: 2];
        end

    always @(posedge clk or posedge rst)
        if (rst)
            result_valid <= 1'b0;
        else
            result_valid <= stage_valid[HIT_STAGE] & stage_last[HIT_STAGE];

    // ------------------------------------------------------------------------
    // Request
    // ------------------------------------------------------------------------

    wire [`REQ_WIDTH-1:0] request;

    verdict_map #(
        .VARIANT (VARIANT)
    ) mapper (
        .header          (result_header),
        .hit             (match_found),
        .rule_action     (match_action),
        .rule_index      (match_index),
        .default_forward (result_forward),
        .request         (request)
    );

    // ------------------------------------------------------------------------
    // Request queue and credits
    // ------------------------------------------------------------------------

    // A header starts only with a free queue entry reserved for its request,
    // so back-pressure stops new searches and never stalls the pipeline. The
    // credit is taken one cycle after the start, which the next start, at
    // least WORDS cycles later, cannot overtake.
    reg [`REQ_WIDTH-1:0] queue [0:QUEUE_DEPTH-1];
    reg [QUEUE_BITS-1:0] queue_write;
    reg [QUEUE_BITS-1:0] queue_read;
    reg [QUEUE_BITS:0]   queue_count;

    reg  start_delayed;
    wire queue_pop = req_valid & req_ready;

    assign req_valid = (queue_count != 0);
    assign req_data  = queue[queue_read];

    always @(posedge clk)
        if (result_valid)
            queue[queue_write] <= request;

    always @(posedge clk or posedge rst)
        if (rst) begin
            queue_write   <= {QUEUE_BITS{1'b0}};
            queue_read    <= {QUEUE_BITS{1'b0}};
            queue_count   <= {(QUEUE_BITS+1){1'b0}};
            credits       <= QUEUE_DEPTH[CREDIT_BITS-1:0];
            start_delayed <= 1'b0;
        end else begin
            if (result_valid)
                queue_write <= queue_write + 1'b1;
            if (queue_pop)
                queue_read  <= queue_read + 1'b1;
            queue_count   <= queue_count + result_valid - queue_pop;
            start_delayed <= start;
            credits       <= credits - start_delayed + queue_pop;
        end

endmodule
