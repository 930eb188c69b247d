// ============================================================================
// rule_lane.v
// One rule comparator lane with its two-bank rule RAM
// ============================================================================

`include "hcfw_defs.vh"

module rule_lane (
    input  wire                   clk,

    input  wire                   write_enable,
    input  wire [5:0]             write_address,
    input  wire [`RULE_WIDTH-1:0] write_data,

    input  wire [5:0]             read_address,
    input  wire                   read_clear,
    output reg  [`RULE_WIDTH-1:0] rule_word,

    input  wire [3:0]             match_role,
    input  wire                   match_arp,
    input  wire [7:0]             match_protocol,
    input  wire [31:0]            match_src_addr,
    input  wire [31:0]            match_dst_addr,
    input  wire [15:0]            match_src_port,
    input  wire [15:0]            match_dst_port,

    output reg                    hit,
    output reg  [1:0]             action
);

    // ------------------------------------------------------------------------
    // Rule RAM, {bank, word} addressing
    // ------------------------------------------------------------------------

    // A read never meets a write on one address. The loader writes only the
    // shadow bank, and the bank left by a flip only from 128/L + 2 edges after
    // the flip, when its last search has read it. No read-during-write logic
    // is therefore wanted around the block RAM.
    (* ram_style = "block", no_rw_check *)
    reg [`RULE_WIDTH-1:0] memory [0:63];

    reg [5:0]             address_q;
    reg [`RULE_WIDTH-1:0] ram_data;
    reg [`RULE_WIDTH-1:0] ram_landing;

    always @(posedge clk)
        address_q <= read_address;

    always @(posedge clk)
        if (write_enable)
            memory[write_address] <= write_data;

    always @(posedge clk)
        ram_data <= memory[address_q];

    // The block RAM output has a long clock-to-output time, so its word is
    // registered once more, near the RAM, before it travels to the compare.
    always @(posedge clk)
        ram_landing <= ram_data;

    // Read-back ORs the words of the lanes, so a lane not being read back
    // clears its word when no search needs it.
    always @(posedge clk)
        if (read_clear)
            rule_word <= {`RULE_WIDTH{1'b0}};
        else
            rule_word <= ram_landing;

    // ------------------------------------------------------------------------
    // Rule fields
    // ------------------------------------------------------------------------

    wire        rule_valid    = rule_word[`RULE_VALID];
    wire [3:0]  port_mask     = rule_word[`RULE_PORT_MASK];
    wire        class_ipv4    = rule_word[`RULE_MATCH_IPV4];
    wire        class_arp     = rule_word[`RULE_MATCH_ARP];
    wire        protocol_any  = rule_word[`RULE_PROTOCOL_ANY];
    wire [7:0]  protocol      = rule_word[`RULE_PROTOCOL];
    wire [31:0] src_addr      = rule_word[`RULE_SRC_ADDR];
    wire [5:0]  src_length    = rule_word[`RULE_SRC_LENGTH];
    wire [31:0] dst_addr      = rule_word[`RULE_DST_ADDR];
    wire [5:0]  dst_length    = rule_word[`RULE_DST_LENGTH];
    wire [15:0] src_port_low  = rule_word[`RULE_SRC_PORT_LOW];
    wire [15:0] src_port_high = rule_word[`RULE_SRC_PORT_HIGH];
    wire [15:0] dst_port_low  = rule_word[`RULE_DST_PORT_LOW];
    wire [15:0] dst_port_high = rule_word[`RULE_DST_PORT_HIGH];
    wire        vlan_any      = rule_word[`RULE_VLAN_ANY];

    // ------------------------------------------------------------------------
    // Prefix compare, one flag per address nibble
    // ------------------------------------------------------------------------

    // A prefix of length n compares the n most significant address bits.
    wire [31:0] src_care = ~(32'hffffffff >> src_length);
    wire [31:0] dst_care = ~(32'hffffffff >> dst_length);

    wire [31:0] src_mismatch = src_care & (src_addr ^ match_src_addr);
    wire [31:0] dst_mismatch = dst_care & (dst_addr ^ match_dst_addr);
    wire [7:0]  src_nibble_match;
    wire [7:0]  dst_nibble_match;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : prefix_nibble
            assign src_nibble_match[i] = ~|src_mismatch[4*i+3:4*i];
            assign dst_nibble_match[i] = ~|dst_mismatch[4*i+3:4*i];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Compare stage
    // ------------------------------------------------------------------------

    reg       class_match;
    reg       protocol_match;
    reg [7:0] src_prefix_match;
    reg [7:0] dst_prefix_match;
    reg [3:0] range_match;
    reg [1:0] compare_action;

    always @(posedge clk) begin
        class_match      <= rule_valid & vlan_any &
                            (|(port_mask & match_role)) &
                            (match_arp ? class_arp : class_ipv4);
        protocol_match   <= protocol_any | (protocol == match_protocol);
        src_prefix_match <= src_nibble_match;
        dst_prefix_match <= dst_nibble_match;
        range_match      <= {match_src_port >= src_port_low,
                             match_src_port <= src_port_high,
                             match_dst_port >= dst_port_low,
                             match_dst_port <= dst_port_high};
        compare_action   <= rule_word[`RULE_ACTION];
    end

    // ------------------------------------------------------------------------
    // Hit stage
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        hit    <= class_match & protocol_match & (&src_prefix_match) &
                  (&dst_prefix_match) & (&range_match);
        action <= compare_action;
    end

endmodule
