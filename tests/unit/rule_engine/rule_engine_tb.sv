// ============================================================================
// rule_engine_tb.sv
// Self-checking testbench of the rule engines
// ============================================================================

`timescale 1ns/1ps
`include "hcfw_defs.vh"

module rule_engine_tb;

    parameter VARIANT = "A";
    parameter SEED    = 1;

    localparam IS_A          = (VARIANT == "A");
    localparam ENGINES       = IS_A ? 2 : 4;
    localparam LANES         = 16 / ENGINES;
    localparam WORDS         = 128 / LANES;
    localparam PORTS         = 8 / ENGINES;
    localparam QUEUE_DEPTH   = 4;
    localparam LATENCY       = WORDS + 10;
    localparam CHECK_LATENCY = 12;
    localparam RING          = 4096;

    // ------------------------------------------------------------------------
    // Clock, reset and device under test
    // ------------------------------------------------------------------------

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg                       rst;
    reg  [7:0]                hdr_valid;
    wire [7:0]                hdr_ready;
    reg  [8*`HDR_WIDTH-1:0]   hdr_data;
    reg  [15:0]               lane_write_enable;
    reg  [5:0]                lane_write_address;
    reg  [`RULE_WIDTH-1:0]    lane_write_data;
    reg  [3:0]                lane_check_lane;
    reg  [5:0]                lane_check_address;
    wire [`RULE_WIDTH-1:0]    lane_check_data;
    reg                       engines_enable;
    reg                       bank_select;
    reg                       rules_valid;
    reg  [7:0]                default_forward_bank0;
    reg  [7:0]                default_forward_bank1;
    wire                      req_valid;
    reg                       req_ready;
    wire [`REQ_WIDTH-1:0]     req_data;

    rule_engines #(
        .VARIANT (VARIANT)
    ) dut (
        .core_clk              (clk),
        .core_rst              (rst),
        .hdr_valid             (hdr_valid),
        .hdr_ready             (hdr_ready),
        .hdr_data              (hdr_data),
        .lane_write_enable     (lane_write_enable),
        .lane_write_address    (lane_write_address),
        .lane_write_data       (lane_write_data),
        .lane_check_lane       (lane_check_lane),
        .lane_check_address    (lane_check_address),
        .lane_check_data       (lane_check_data),
        .engines_enable        (engines_enable),
        .bank_select           (bank_select),
        .rules_valid           (rules_valid),
        .default_forward_bank0 (default_forward_bank0),
        .default_forward_bank1 (default_forward_bank1),
        .req_valid             (req_valid),
        .req_ready             (req_ready),
        .req_data              (req_data)
    );

    // ------------------------------------------------------------------------
    // Random numbers and error reporting
    // ------------------------------------------------------------------------

    integer seed;
    integer cycle;
    integer errors;
    integer inject_error;

    function integer rnd(input integer n);
        begin
            rnd = $unsigned($random(seed)) % n;
        end
    endfunction

    task fail(input [8*96-1:0] message);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR at cycle %0d: %0s", cycle, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Reference rule store, one set of fields per bank, list and rule
    // ------------------------------------------------------------------------

    reg        rule_valid     [0:1023];
    reg [3:0]  rule_roles     [0:1023];
    reg        rule_ipv4      [0:1023];
    reg        rule_arp       [0:1023];
    reg        rule_any_proto [0:1023];
    reg [7:0]  rule_protocol  [0:1023];
    reg [31:0] rule_src       [0:1023];
    reg [5:0]  rule_src_len   [0:1023];
    reg [31:0] rule_dst       [0:1023];
    reg [5:0]  rule_dst_len   [0:1023];
    reg [15:0] rule_sp_low    [0:1023];
    reg [15:0] rule_sp_high   [0:1023];
    reg [15:0] rule_dp_low    [0:1023];
    reg [15:0] rule_dp_high   [0:1023];
    reg [1:0]  rule_action    [0:1023];
    reg [11:0] rule_vlan      [0:1023];
    reg        rule_vlan_any  [0:1023];

    reg [`RULE_WIDTH-1:0] lane_image [0:16*64-1];

    function integer slot(input integer bank, input integer list, input integer r);
        slot = bank * 512 + list * 128 + r;
    endfunction

    function [`RULE_WIDTH-1:0] encode(input integer s);
        reg [`RULE_WIDTH-1:0] w;
        begin
            w = {`RULE_WIDTH{1'b0}};
            w[`RULE_VALID]         = rule_valid[s];
            w[`RULE_PORT_MASK]     = rule_roles[s];
            w[`RULE_MATCH_IPV4]    = rule_ipv4[s];
            w[`RULE_MATCH_ARP]     = rule_arp[s];
            w[`RULE_PROTOCOL_ANY]  = rule_any_proto[s];
            w[`RULE_PROTOCOL]      = rule_protocol[s];
            w[`RULE_SRC_ADDR]      = rule_src[s];
            w[`RULE_SRC_LENGTH]    = rule_src_len[s];
            w[`RULE_DST_ADDR]      = rule_dst[s];
            w[`RULE_DST_LENGTH]    = rule_dst_len[s];
            w[`RULE_SRC_PORT_LOW]  = rule_sp_low[s];
            w[`RULE_SRC_PORT_HIGH] = rule_sp_high[s];
            w[`RULE_DST_PORT_LOW]  = rule_dp_low[s];
            w[`RULE_DST_PORT_HIGH] = rule_dp_high[s];
            w[`RULE_ACTION]        = rule_action[s];
            w[`RULE_VLAN]          = rule_vlan[s];
            w[`RULE_VLAN_ANY]      = rule_vlan_any[s];
            encode = w;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Lane write port
    // ------------------------------------------------------------------------

    task write_lane(input integer lane, input integer address, input [`RULE_WIDTH-1:0] word);
        begin
            @(negedge clk);
            lane_write_enable  = 16'd1 << lane;
            lane_write_address = address;
            lane_write_data    = word;
            lane_image[lane*64 + address] = word;
            @(negedge clk);
            lane_write_enable  = 16'd0;
        end
    endtask

    // Rule r of list k sits in lane k*LANES + r mod LANES, word r / LANES.
    task store_rule(input integer bank, input integer list, input integer r);
        begin
            write_lane(list * LANES + r % LANES, bank * 32 + r / LANES,
                       encode(slot(bank, list, r)));
        end
    endtask

    task store_bank(input integer bank);
        integer list, r;
        begin
            for (list = 0; list < ENGINES; list = list + 1)
                for (r = 0; r < 128; r = r + 1)
                    store_rule(bank, list, r);
        end
    endtask

    // ------------------------------------------------------------------------
    // Random rules and headers
    // ------------------------------------------------------------------------

    reg [31:0] address_pool [0:7];
    reg [15:0] port_pool    [0:7];
    reg [7:0]  proto_pool   [0:5];

    integer match_bias;

    function [5:0] random_length(input integer dummy);
        integer c;
        begin
            c = rnd(12);
            case (c)
                0, 1, 2, 7, 8, 9: random_length = 6'd0;
                3:       random_length = 6'd8;
                4:       random_length = 6'd16;
                5:       random_length = 6'd24;
                6:       random_length = 6'd32;
                default: random_length = rnd(33);
            endcase
        end
    endfunction

    task random_range(output [15:0] low, output [15:0] high);
        integer c;
        reg [15:0] centre;
        begin
            c = rnd(20);
            centre = port_pool[rnd(8)];
            if (c < 12) begin
                low = 16'd0;
                high = 16'hffff;
            end else if (c < 15) begin
                low = centre;
                high = centre;
            end else if (c < 18) begin
                low = (centre > 16'd3) ? centre - rnd(4) : 16'd0;
                high = (centre < 16'hfffc) ? centre + rnd(4) : 16'hffff;
            end else if (c < 19) begin
                low = 16'd0;
                high = 16'd0;
            end else begin
                low = centre + 16'd1;
                high = centre;
            end
        end
    endtask

    task random_rule(input integer s);
        integer c;
        reg [15:0] low, high;
        begin
            rule_valid[s]     = (rnd(100) < match_bias);
            rule_roles[s]     = rnd(16);
            rule_ipv4[s]      = (rnd(10) < 8);
            rule_arp[s]       = (rnd(10) < 3);
            rule_any_proto[s] = (rnd(10) < 4);
            rule_protocol[s]  = proto_pool[rnd(6)];
            c = rnd(8);
            rule_src[s]       = address_pool[c] ^ (rnd(4) == 0 ? $random(seed) & 32'h000000ff : 32'd0);
            rule_src_len[s]   = random_length(0);
            rule_dst[s]       = address_pool[rnd(8)];
            rule_dst_len[s]   = random_length(0);
            random_range(low, high);
            rule_sp_low[s]    = low;
            rule_sp_high[s]   = high;
            random_range(low, high);
            rule_dp_low[s]    = low;
            rule_dp_high[s]   = high;
            rule_action[s]    = rnd(4);
            rule_vlan[s]      = rnd(4096);
            rule_vlan_any[s]  = (rnd(20) != 0);
        end
    endtask

    task random_bank(input integer bank);
        integer list, r;
        begin
            for (list = 0; list < ENGINES; list = list + 1)
                for (r = 0; r < 128; r = r + 1)
                    random_rule(slot(bank, list, r));
        end
    endtask

    function [`HDR_WIDTH-1:0] make_header(
        input [2:0] port, input [11:0] seq, input is_arp, input nonfirst,
        input l4_valid, input [3:0] flags, input [7:0] protocol,
        input [31:0] src, input [31:0] dst, input [15:0] sport, input [15:0] dport);
        reg [`HDR_WIDTH-1:0] h;
        begin
            h = {`HDR_WIDTH{1'b0}};
            h[`HDR_PORT]      = port;
            h[`HDR_SEQ]       = seq;
            h[`HDR_IS_ARP]    = is_arp;
            h[`HDR_NONFIRST]  = nonfirst;
            h[`HDR_L4_VALID]  = l4_valid;
            h[`HDR_TCP_FLAGS] = flags;
            h[`HDR_PROTOCOL]  = protocol;
            h[`HDR_SRC_ADDR]  = src;
            h[`HDR_DST_ADDR]  = dst;
            h[`HDR_SRC_PORT]  = sport;
            h[`HDR_DST_PORT]  = dport;
            make_header = h;
        end
    endfunction

    reg [11:0] next_seq [0:7];

    function [31:0] random_address(input integer dummy);
        integer c;
        begin
            c = rnd(4);
            random_address = address_pool[rnd(8)];
            if (c == 0)
                random_address = random_address ^ ($random(seed) & 32'h000000ff);
            else if (c == 1)
                random_address = random_address ^ (32'h1 << rnd(32));
        end
    endfunction

    function [15:0] random_port(input integer dummy);
        begin
            random_port = (rnd(4) == 0) ? rnd(65536) : port_pool[rnd(8)];
        end
    endfunction

    // Headers without layer-4 fields sometimes carry stray port values,
    // which the engine must treat as zero.
    task random_header(input integer port, output [`HDR_WIDTH-1:0] h);
        integer c;
        reg [7:0] protocol;
        reg [15:0] stray_s, stray_d;
        begin
            c = rnd(100);
            stray_s = (rnd(4) == 0) ? rnd(65536) : 16'd0;
            stray_d = (rnd(4) == 0) ? rnd(65536) : 16'd0;
            if (c < 8) begin
                h = make_header(port, next_seq[port], 1'b1, 1'b0, 1'b0, 4'd0, 8'd0,
                                random_address(0), random_address(0), stray_s, stray_d);
            end else if (c < 18) begin
                protocol = proto_pool[rnd(6)];
                h = make_header(port, next_seq[port], 1'b0, 1'b1, 1'b0, 4'd0, protocol,
                                random_address(0), random_address(0), stray_s, stray_d);
            end else if (c < 24) begin
                h = make_header(port, next_seq[port], 1'b0, 1'b0, 1'b0, 4'd0, 8'd47,
                                random_address(0), random_address(0), stray_s, stray_d);
            end else begin
                protocol = proto_pool[rnd(4)];
                h = make_header(port, next_seq[port], 1'b0, 1'b0, 1'b1,
                                (protocol == 8'd6) ? rnd(16) : 4'd0, protocol,
                                random_address(0), random_address(0),
                                random_port(0), random_port(0));
            end
            next_seq[port] = next_seq[port] + 12'd1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Reference search and request
    // ------------------------------------------------------------------------

    function prefix_equal(input [31:0] a, input [31:0] b, input [5:0] length);
        begin
            if (length == 0)
                prefix_equal = 1'b1;
            else if (length >= 32)
                prefix_equal = (a == b);
            else
                prefix_equal = ((a >> (32 - length)) == (b >> (32 - length)));
        end
    endfunction

    function integer role_of(input [2:0] port);
        role_of = IS_A ? port[1:0] : port[0];
    endfunction

    function rule_matches(input integer s, input [`HDR_WIDTH-1:0] h);
        reg [15:0] sport, dport;
        begin
            sport = h[`HDR_L4_VALID] ? h[`HDR_SRC_PORT] : 16'd0;
            dport = h[`HDR_L4_VALID] ? h[`HDR_DST_PORT] : 16'd0;
            rule_matches = 1'b1;
            if (!rule_valid[s] || !rule_vlan_any[s])
                rule_matches = 1'b0;
            if (!rule_roles[s][role_of(h[`HDR_PORT])])
                rule_matches = 1'b0;
            if (h[`HDR_IS_ARP] ? !rule_arp[s] : !rule_ipv4[s])
                rule_matches = 1'b0;
            if (!rule_any_proto[s] && rule_protocol[s] != h[`HDR_PROTOCOL])
                rule_matches = 1'b0;
            if (!prefix_equal(rule_src[s], h[`HDR_SRC_ADDR], rule_src_len[s]))
                rule_matches = 1'b0;
            if (!prefix_equal(rule_dst[s], h[`HDR_DST_ADDR], rule_dst_len[s]))
                rule_matches = 1'b0;
            if (sport < rule_sp_low[s] || sport > rule_sp_high[s])
                rule_matches = 1'b0;
            if (dport < rule_dp_low[s] || dport > rule_dp_high[s])
                rule_matches = 1'b0;
        end
    endfunction

    // Coverage of the reference outcomes
    integer cover_index [0:128];
    integer cover_lane_tie;
    integer cover_earlier_word;
    integer cover_kind [0:3];
    integer cover_reason [0:15];
    integer cover_role_action [0:15];

    function [`REQ_WIDTH-1:0] expected_request(
        input [`HDR_WIDTH-1:0] h, input bank, input valid_rules,
        input forward0, input forward1);
        integer list, r, found, role, matches_in_word;
        reg        hit, forward, drop, lookup_inside, lookup_outside, inside_is_source;
        reg [1:0]  action, egress, kind;
        reg [3:0]  reason;
        reg        path, opener;
        reg [15:0] sport, dport;
        reg [`REQ_WIDTH-1:0] q;
        begin
            list  = IS_A ? h[`HDR_PORT] / 4 : h[`HDR_PORT] / 2;
            role  = role_of(h[`HDR_PORT]);
            found = -1;
            if (valid_rules)
                for (r = 0; r < 128; r = r + 1)
                    if (found < 0 && rule_matches(slot(bank, list, r), h))
                        found = r;

            // First match statistics
            if (found >= 0) begin
                matches_in_word = 0;
                for (r = found - found % LANES; r < found - found % LANES + LANES; r = r + 1)
                    if (rule_matches(slot(bank, list, r), h))
                        matches_in_word = matches_in_word + 1;
                if (matches_in_word > 1)
                    cover_lane_tie = cover_lane_tie + 1;
                for (r = found + LANES - found % LANES; r < 128; r = r + 1)
                    if (r % LANES < found % LANES && rule_matches(slot(bank, list, r), h))
                        cover_earlier_word = cover_earlier_word + 1;
                cover_index[found] = cover_index[found] + 1;
            end else begin
                cover_index[128] = cover_index[128] + 1;
            end

            hit = (found >= 0);
            if (!valid_rules)
                forward = IS_A ? 1'b1 : (role == 1);
            else
                forward = bank ? forward1 : forward0;
            action = hit ? rule_action[slot(bank, list, found)]
                         : (forward ? `ACTION_FORWARD : `ACTION_DROP);
            cover_role_action[role * 4 + action] = cover_role_action[role * 4 + action] + 1;

            // Policy of the ingress role
            drop = 1'b0;
            reason = `REASON_NONE;
            egress = `EGRESS_DEFAULT;
            lookup_inside = 1'b0;
            lookup_outside = 1'b0;
            path = 1'b0;
            if (action == `ACTION_DROP) begin
                drop = 1'b1;
                reason = hit ? `REASON_RULE : `REASON_DEFAULT;
            end else if (IS_A && role == 0) begin
                if (action == `ACTION_BYPASS && !h[`HDR_NONFIRST]) begin
                    egress = `EGRESS_OTHER;
                    lookup_inside = 1'b1;
                end else begin
                    lookup_inside = 1'b1;
                    path = 1'b1;
                end
            end else if (IS_A && role == 1) begin
                if (action == `ACTION_BYPASS) begin
                    egress = `EGRESS_OTHER;
                    lookup_outside = 1'b1;
                end else if (action == `ACTION_ACCEPT) begin
                    egress = `EGRESS_OTHER;
                end
            end else if (IS_A && role == 2) begin
                if (action == `ACTION_BYPASS) begin
                    drop = 1'b1;
                    reason = `REASON_BAD_ACTION;
                end else if (action == `ACTION_FORWARD) begin
                    lookup_outside = 1'b1;
                    path = 1'b1;
                end
            end else if (IS_A) begin
                if (action == `ACTION_BYPASS) begin
                    drop = 1'b1;
                    reason = `REASON_BAD_ACTION;
                end
            end else if (action == `ACTION_BYPASS) begin
                drop = 1'b1;
                reason = `REASON_BAD_ACTION;
            end else if (role == 0) begin
                lookup_inside = 1'b1;
            end else if (action == `ACTION_FORWARD) begin
                lookup_outside = 1'b1;
            end

            // ARP and non-first fragments have no connection
            if (lookup_inside && (h[`HDR_IS_ARP] || h[`HDR_NONFIRST]))
                lookup_inside = 1'b0;
            if (lookup_outside && h[`HDR_IS_ARP]) begin
                lookup_outside = 1'b0;
                drop = 1'b1;
                reason = `REASON_NO_STATE;
            end else if (lookup_outside && h[`HDR_NONFIRST]) begin
                lookup_outside = 1'b0;
                drop = 1'b1;
                reason = `REASON_FRAGMENT;
            end

            if (drop)
                egress = `EGRESS_DROP;
            kind = lookup_inside ? `KIND_INSIDE : lookup_outside ? `KIND_OUTSIDE : `KIND_NONE;
            if (kind == `KIND_NONE)
                path = 1'b0;

            // Oriented key
            sport = h[`HDR_L4_VALID] ? h[`HDR_SRC_PORT] : 16'd0;
            dport = h[`HDR_L4_VALID] ? h[`HDR_DST_PORT] : 16'd0;
            if (kind == `KIND_INSIDE)
                inside_is_source = 1'b1;
            else if (kind == `KIND_OUTSIDE)
                inside_is_source = 1'b0;
            else
                inside_is_source = IS_A ? (role == 0 || role == 3) : (role == 0);

            opener = 1'b0;
            if (kind == `KIND_INSIDE && h[`HDR_L4_VALID])
                case (h[`HDR_PROTOCOL])
                    8'd6:       opener = h[`HDR_SYN] && !h[`HDR_ACK];
                    8'd1, 8'd17: opener = 1'b1;
                    default:    opener = 1'b0;
                endcase

            q = {`REQ_WIDTH{1'b0}};
            q[`REQ_TAG]        = h[`HDR_TAG];
            q[`REQ_KIND]       = kind;
            q[`REQ_EGRESS]     = egress;
            q[`REQ_REASON]     = reason;
            q[`REQ_PATH]       = path;
            q[`REQ_TCP_FLAGS]  = (h[`HDR_L4_VALID] && h[`HDR_PROTOCOL] == 8'd6)
                                 ? h[`HDR_TCP_FLAGS] : 4'd0;
            q[`REQ_OPENER]     = opener;
            q[`REQ_RULE_INDEX] = hit ? found : 0;
            q[`REQ_RULE_HIT]   = hit;
            q[`KEY_VLAN]       = h[`HDR_VLAN];
            q[`KEY_LINK]       = IS_A ? h[`HDR_PORT] / 4 : h[`HDR_PORT] / 2;
            q[`KEY_PROTOCOL]   = h[`HDR_PROTOCOL];
            q[`KEY_INSIDE_ADDR]  = inside_is_source ? h[`HDR_SRC_ADDR] : h[`HDR_DST_ADDR];
            q[`KEY_OUTSIDE_ADDR] = inside_is_source ? h[`HDR_DST_ADDR] : h[`HDR_SRC_ADDR];
            q[`KEY_INSIDE_PORT]  = inside_is_source ? sport : dport;
            q[`KEY_OUTSIDE_PORT] = inside_is_source ? dport : sport;

            cover_kind[kind] = cover_kind[kind] + 1;
            cover_reason[reason] = cover_reason[reason] + 1;

            // A deliberately wrong expectation shows that the compare can fail.
            if (inject_error && hit && found == 5)
                q[`REQ_RULE_INDEX] = 7'd6;

            expected_request = q;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Header sources, one ring per port
    // ------------------------------------------------------------------------

    reg [`HDR_WIDTH-1:0] pending [0:8*RING-1];
    integer pending_head [0:7];
    integer pending_tail [0:7];
    integer gap_percent;

    task push_header(input integer port, input [`HDR_WIDTH-1:0] h);
        begin
            pending[port*RING + pending_tail[port] % RING] = h;
            pending_tail[port] = pending_tail[port] + 1;
        end
    endtask

    function integer pending_count(input integer port);
        pending_count = pending_tail[port] - pending_head[port];
    endfunction

    integer p_drive;
    always @(negedge clk) begin
        for (p_drive = 0; p_drive < 8; p_drive = p_drive + 1) begin
            hdr_valid[p_drive] = (pending_count(p_drive) > 0) && (rnd(100) >= gap_percent);
            hdr_data[p_drive*`HDR_WIDTH +: `HDR_WIDTH] =
                pending[p_drive*RING + pending_head[p_drive] % RING];
        end
    end

    // ------------------------------------------------------------------------
    // Expected requests, one ring per port, and the monitor
    // ------------------------------------------------------------------------

    reg [`REQ_WIDTH-1:0] expected [0:8*RING-1];
    integer expected_cycle [0:8*RING-1];
    integer expected_head [0:7];
    integer expected_tail [0:7];

    integer accepted_total;
    integer requests_total;
    integer last_accept [0:3];
    integer accept_interval_min [0:3];
    integer accept_interval_max [0:3];
    integer accept_interval_count [0:3];
    integer latency_min;
    integer latency_max;
    integer window_start;
    integer window_count;
    integer in_flight_max;
    integer p_mon, engine_of_port, q_index;
    reg     accepted_this_cycle [0:3];
    reg [`REQ_WIDTH-1:0] expect_now;

    initial cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;

        // Headers taken by the engines
        for (p_mon = 0; p_mon < 4; p_mon = p_mon + 1)
            accepted_this_cycle[p_mon] = 1'b0;
        for (p_mon = 0; p_mon < 8; p_mon = p_mon + 1) begin
            if (hdr_ready[p_mon] && (rst || !hdr_valid[p_mon] || !engines_enable))
                fail("hdr_ready asserted without a valid header, in reset or disabled");
            if (hdr_valid[p_mon] && hdr_ready[p_mon]) begin
                engine_of_port = p_mon / PORTS;
                if (accepted_this_cycle[engine_of_port])
                    fail("two headers taken by one engine in one cycle");
                accepted_this_cycle[engine_of_port] = 1'b1;
                if (last_accept[engine_of_port] >= 0) begin
                    if (cycle - last_accept[engine_of_port] < accept_interval_min[engine_of_port])
                        accept_interval_min[engine_of_port] = cycle - last_accept[engine_of_port];
                end
                last_accept[engine_of_port] = cycle;
                q_index = p_mon*RING + expected_tail[p_mon] % RING;
                expected[q_index] = expected_request(
                    pending[p_mon*RING + pending_head[p_mon] % RING],
                    bank_select, rules_valid,
                    default_forward_bank0[p_mon], default_forward_bank1[p_mon]);
                expected_cycle[q_index] = cycle;
                expected_tail[p_mon] = expected_tail[p_mon] + 1;
                pending_head[p_mon] = pending_head[p_mon] + 1;
                accepted_total = accepted_total + 1;
            end
        end

        // Requests leaving the unit
        if (req_valid && req_ready) begin
            p_mon = req_data[`REQ_TAG] >> 12;
            if (expected_head[p_mon] == expected_tail[p_mon]) begin
                fail("request without a header");
            end else begin
                q_index = p_mon*RING + expected_head[p_mon] % RING;
                expect_now = expected[q_index];
                if (req_data !== expect_now) begin
                    fail("request differs from the reference");
                    if (errors <= 20)
                        $display("  port %0d got %h\n         expected %h",
                                 p_mon, req_data, expect_now);
                end
                if (cycle - expected_cycle[q_index] < latency_min)
                    latency_min = cycle - expected_cycle[q_index];
                if (cycle - expected_cycle[q_index] > latency_max)
                    latency_max = cycle - expected_cycle[q_index];
                expected_head[p_mon] = expected_head[p_mon] + 1;
            end
            requests_total = requests_total + 1;
            if (cycle >= window_start && cycle < window_start + 16)
                window_count = window_count + 1;
        end
        if (rst && req_valid)
            fail("req_valid asserted in reset");

        // Headers taken and not yet answered
        if (accepted_total - requests_total > in_flight_max)
            in_flight_max = accepted_total - requests_total;
    end

    function integer outstanding(input integer dummy);
        integer p;
        begin
            outstanding = 0;
            for (p = 0; p < 8; p = p + 1)
                outstanding = outstanding + pending_count(p) +
                              expected_tail[p] - expected_head[p];
        end
    endfunction

    task drain(input integer limit);
        integer waited;
        begin
            waited = 0;
            while (outstanding(0) != 0 && waited < limit) begin
                @(negedge clk);
                waited = waited + 1;
            end
            // A stalled engine answers nothing in any later phase either,
            // so the run ends here instead of at the watchdog.
            if (outstanding(0) != 0) begin
                fail("headers not answered in time");
                $display("FAIL rule_engines variant %s seed %0d: stalled with %0d headers outstanding",
                         IS_A ? "A" : "B", SEED, outstanding(0));
                $fatal(1);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Back-pressure pattern
    // ------------------------------------------------------------------------

    integer ready_percent;
    always @(negedge clk)
        req_ready = (rnd(100) < ready_percent);

    // ------------------------------------------------------------------------
    // Read-back check, one address at a time
    // ------------------------------------------------------------------------

    // Each read holds its lane and address for CHECK_LATENCY cycles and is
    // checked in the cycle the word must first be present.
    task check_read_back(input integer count);
        integer n, j, lane_now, address_now;
        begin
            for (n = 0; n < count; n = n + 1) begin
                @(negedge clk);
                lane_now           = rnd(16);
                address_now        = rnd(64);
                lane_check_lane    = lane_now;
                lane_check_address = address_now;
                for (j = 0; j < CHECK_LATENCY; j = j + 1)
                    @(negedge clk);
                if (lane_check_data !== lane_image[lane_now*64 + address_now])
                    fail("read-back word differs");
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Traffic helpers
    // ------------------------------------------------------------------------

    task queue_random(input integer per_port, input integer ports_mask);
        integer p, n;
        reg [`HDR_WIDTH-1:0] h;
        begin
            for (n = 0; n < per_port; n = n + 1)
                for (p = 0; p < 8; p = p + 1)
                    if (ports_mask[p]) begin
                        random_header(p, h);
                        push_header(p, h);
                    end
        end
    endtask

    // Rule r matches destination ports from 1000 + r, so a header aimed at
    // 1000 + r finds its first match at r or at an earlier overlapping rule.
    task sweep_bank(input integer bank, input integer overlap);
        integer list, r, s;
        begin
            for (list = 0; list < ENGINES; list = list + 1)
                for (r = 0; r < 128; r = r + 1) begin
                    s = slot(bank, list, r);
                    random_rule(s);
                    rule_valid[s]     = 1'b1;
                    rule_vlan_any[s]  = 1'b1;
                    rule_roles[s]     = 4'hf;
                    rule_ipv4[s]      = 1'b1;
                    rule_any_proto[s] = 1'b1;
                    rule_src_len[s]   = 6'd0;
                    rule_dst_len[s]   = 6'd0;
                    rule_sp_low[s]    = 16'd0;
                    rule_sp_high[s]   = 16'hffff;
                    rule_dp_low[s]    = 16'd1000 + r;
                    rule_dp_high[s]   = 16'd1000 + r + ((overlap && rnd(3) == 0) ? rnd(8) : 0);
                    store_rule(bank, list, r);
                end
        end
    endtask

    task queue_sweep;
        integer p, r;
        reg [`HDR_WIDTH-1:0] h;
        begin
            for (r = 0; r < 128; r = r + 1)
                for (p = 0; p < 8; p = p + 1) begin
                    h = make_header(p, next_seq[p], 1'b0, 1'b0, 1'b1,
                                    rnd(16), (rnd(2) == 0) ? 8'd6 : 8'd17,
                                    random_address(0), random_address(0),
                                    random_port(0), 16'd1000 + r);
                    next_seq[p] = next_seq[p] + 12'd1;
                    push_header(p, h);
                end
        end
    endtask

    task reset_interval_stats;
        integer e;
        begin
            for (e = 0; e < 4; e = e + 1) begin
                last_accept[e] = -1;
                accept_interval_min[e] = 1 << 30;
            end
        end
    endtask

    task flip_bank;
        begin
            @(negedge clk);
            bank_select = ~bank_select;
        end
    endtask

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    integer i, j, p, e, n, offset, cycles_start, requests_start, accepted_start;
    integer pass_throughput;
    reg [`HDR_WIDTH-1:0] h;
    reg [`RULE_WIDTH-1:0] word;

    initial begin
        seed = SEED;
        errors = 0;
        inject_error = $test$plusargs("inject_error");
        accepted_total = 0;
        requests_total = 0;
        latency_min = 1 << 30;
        latency_max = 0;
        window_start = 1 << 30;
        window_count = 0;
        in_flight_max = 0;
        gap_percent = 0;
        ready_percent = 100;
        match_bias = 90;
        cover_lane_tie = 0;
        cover_earlier_word = 0;
        for (i = 0; i <= 128; i = i + 1) cover_index[i] = 0;
        for (i = 0; i < 4; i = i + 1) cover_kind[i] = 0;
        for (i = 0; i < 16; i = i + 1) cover_reason[i] = 0;
        for (i = 0; i < 16; i = i + 1) cover_role_action[i] = 0;
        for (p = 0; p < 8; p = p + 1) begin
            pending_head[p] = 0;
            pending_tail[p] = 0;
            expected_head[p] = 0;
            expected_tail[p] = 0;
            next_seq[p] = rnd(4096);
        end
        reset_interval_stats;
        for (i = 0; i < 8; i = i + 1) begin
            address_pool[i] = $random(seed);
            port_pool[i] = (i == 0) ? 16'd0 : (i == 7) ? 16'hffff : rnd(65536);
        end
        proto_pool[0] = 8'd6;
        proto_pool[1] = 8'd17;
        proto_pool[2] = 8'd1;
        proto_pool[3] = 8'd6;
        proto_pool[4] = 8'd47;
        proto_pool[5] = 8'd0;

        rst = 1'b1;
        hdr_valid = 8'd0;
        hdr_data = {8*`HDR_WIDTH{1'b0}};
        lane_write_enable = 16'd0;
        lane_write_address = 6'd0;
        lane_write_data = {`RULE_WIDTH{1'b0}};
        lane_check_lane = 4'd0;
        lane_check_address = 6'd0;
        engines_enable = 1'b0;
        bank_select = 1'b0;
        rules_valid = 1'b0;
        default_forward_bank0 = 8'h00;
        default_forward_bank1 = 8'h00;

        // Headers wait during reset and must not be taken
        queue_random(2, 8'hff);
        repeat (10) @(negedge clk);
        rst = 1'b0;

        // --------------------------------------------------------------------
        // 1 Read-back of every lane word
        // --------------------------------------------------------------------

        $display("[1] read-back");
        for (i = 0; i < 16; i = i + 1)
            for (j = 0; j < 64; j = j + 1) begin
                word = {$random(seed), $random(seed), $random(seed), $random(seed),
                        $random(seed), $random(seed)};
                write_lane(i, j, word);
            end
        check_read_back(2000);
        if (accepted_total != 0)
            fail("header taken while engines_enable = 0");

        // --------------------------------------------------------------------
        // 2 Configuration defaults, rules_valid = 0
        // --------------------------------------------------------------------

        $display("[2] configuration defaults");
        random_bank(0);
        random_bank(1);
        store_bank(0);
        store_bank(1);
        @(negedge clk);
        engines_enable = 1'b1;
        queue_random(20, 8'hff);
        drain(20000);

        // --------------------------------------------------------------------
        // 3 Random traffic in bank 0, back-pressure and gaps
        // --------------------------------------------------------------------

        $display("[3] random traffic");
        default_forward_bank0 = rnd(256);
        default_forward_bank1 = rnd(256);
        rules_valid = 1'b1;
        gap_percent = 20;
        ready_percent = 60;
        for (n = 0; n < 4; n = n + 1) begin
            // Sparser lists move the first match towards the end of the list.
            match_bias = (n == 0) ? 90 : (n == 1) ? 40 : (n == 2) ? 15 : 6;
            random_bank(0);
            store_bank(0);
            queue_random(60, 8'hff);
            drain(200000);
        end
        match_bias = 90;
        for (n = 0; n < 2; n = n + 1) begin
            sweep_bank(0, n);
            queue_sweep;
            drain(200000);
        end
        gap_percent = 0;
        ready_percent = 100;

        // --------------------------------------------------------------------
        // 4 Throughput with back-to-back headers
        // --------------------------------------------------------------------

        $display("[4] throughput");
        reset_interval_stats;
        cycles_start = cycle;
        accepted_start = accepted_total;
        queue_random(60, 8'hff);
        drain(200000);
        for (e = 0; e < ENGINES; e = e + 1) begin
            $display("    engine %0d: shortest interval between headers %0d cycles",
                     e, accept_interval_min[e]);
            if (accept_interval_min[e] != WORDS)
                fail("engine interval is not 128/L cycles");
        end
        n = (accepted_total - accepted_start) / ENGINES;
        $display("    %0d headers per engine in %0d cycles (%0d per header at best)",
                 n, cycle - cycles_start, WORDS);
        if (cycle - cycles_start > n * WORDS + LATENCY + 8)
            fail("back-to-back headers slower than 128/L cycles each");

        // Latency of a lone header
        latency_min = 1 << 30;
        latency_max = 0;
        for (p = 0; p < 8; p = p + 1) begin
            random_header(p, h);
            push_header(p, h);
            drain(1000);
        end
        $display("    lone header latency %0d to %0d cycles", latency_min, latency_max);
        if (latency_min != LATENCY || latency_max != LATENCY)
            fail("lone header latency differs from the documented value");

        // Aligned headers, one on the first port of each engine, reach the
        // merge together and must leave it in consecutive cycles.
        latency_min = 1 << 30;
        latency_max = 0;
        for (n = 0; n < 4; n = n + 1) begin
            for (p = 0; p < 8; p = p + PORTS) begin
                random_header(p, h);
                push_header(p, h);
            end
            drain(1000);
        end
        $display("    aligned headers, one per engine: latency %0d to %0d cycles",
                 latency_min, latency_max);
        if (latency_min != LATENCY || latency_max != LATENCY + ENGINES - 1)
            fail("the merge does not pass requests that reach it together one per cycle");

        // --------------------------------------------------------------------
        // 5 Bank flip at every offset within a search
        // --------------------------------------------------------------------

        // Bank 0 matches only rule 127, bank 1 matches every rule, so a
        // search that reads words of both banks reports another index.
        $display("[5] bank flip within a search");
        for (i = 0; i < 128; i = i + 1)
            for (e = 0; e < ENGINES; e = e + 1) begin
                j = slot(0, e, i);
                random_rule(j);
                rule_valid[j] = (i == 127);
                rule_vlan_any[j] = 1'b1;
                rule_roles[j] = 4'hf;
                rule_ipv4[j] = 1'b1;
                rule_arp[j] = 1'b1;
                rule_any_proto[j] = 1'b1;
                rule_src_len[j] = 0;
                rule_dst_len[j] = 0;
                rule_sp_low[j] = 0;
                rule_sp_high[j] = 16'hffff;
                rule_dp_low[j] = 0;
                rule_dp_high[j] = 16'hffff;
                rule_action[j] = `ACTION_ACCEPT;
                store_rule(0, e, i);
                j = slot(1, e, i);
                rule_valid[j] = 1'b1;
                rule_vlan_any[j] = 1'b1;
                rule_roles[j] = 4'hf;
                rule_ipv4[j] = 1'b1;
                rule_arp[j] = 1'b1;
                rule_any_proto[j] = 1'b1;
                rule_src_len[j] = 0;
                rule_dst_len[j] = 0;
                rule_sp_low[j] = 0;
                rule_sp_high[j] = 16'hffff;
                rule_dp_low[j] = 0;
                rule_dp_high[j] = 16'hffff;
                rule_action[j] = `ACTION_DROP;
                store_rule(1, e, i);
            end
        // Later words of bank 1 begin to match only from word 1 on, so a
        // flip towards bank 1 is caught from the first word.
        for (e = 0; e < ENGINES; e = e + 1)
            for (i = 0; i < LANES; i = i + 1) begin
                rule_valid[slot(1, e, i)] = 1'b0;
                store_rule(1, e, i);
            end
        for (offset = -2; offset < WORDS + 10; offset = offset + 1)
            for (p = 0; p < 8; p = p + PORTS) begin
                @(negedge clk);
                random_header(p, h);
                push_header(p, h);
                if (offset < 0) begin
                    repeat (-offset - 1) @(negedge clk);
                    bank_select = ~bank_select;
                    while (expected_tail[p] == expected_head[p]) @(negedge clk);
                end else begin
                    while (expected_tail[p] == expected_head[p]) @(negedge clk);
                    repeat (offset) @(negedge clk);
                    bank_select = ~bank_select;
                end
                drain(1000);
            end

        // --------------------------------------------------------------------
        // 6 Flips and shadow writes under random traffic
        // --------------------------------------------------------------------

        $display("[6] flips and shadow writes under traffic");
        random_bank(0);
        random_bank(1);
        store_bank(0);
        store_bank(1);
        gap_percent = 10;
        ready_percent = 70;
        for (n = 0; n < 40; n = n + 1) begin
            queue_random(6, 8'hff);
            for (i = 0; i < 20; i = i + 1) begin
                e = rnd(ENGINES);
                j = rnd(128);
                random_rule(slot(!bank_select, e, j));
                store_rule(!bank_select, e, j);
            end
            if (bank_select)
                default_forward_bank0 = rnd(256);
            else
                default_forward_bank1 = rnd(256);
            repeat (rnd(40)) @(negedge clk);
            bank_select = ~bank_select;
            if (rnd(8) == 0)
                rules_valid = ~rules_valid;
            // The shadow bank is left alone until every search of the old
            // bank has read its last word. The first write is sampled
            // 128/L + 2 edges after the edge that flipped the bank.
            repeat (WORDS) @(negedge clk);
        end
        rules_valid = 1'b1;
        drain(200000);

        // --------------------------------------------------------------------
        // 7 Long stall and drain burst
        // --------------------------------------------------------------------

        $display("[7] back-pressure");
        gap_percent = 0;
        ready_percent = 0;
        in_flight_max = 0;
        queue_random(30, 8'hff);
        repeat (40 * WORDS) @(negedge clk);
        $display("    headers taken and not answered during the stall: %0d", in_flight_max);
        if (in_flight_max != ENGINES * QUEUE_DEPTH + 1)
            fail("stall did not stop at the queue depth");
        // Every queue is full, so the first 16 cycles after the release show
        // the merge rate at its peak.
        ready_percent = 100;
        window_count = 0;
        window_start = cycle + 1;
        drain(200000);
        $display("    requests in the 16 cycles after the release: %0d", window_count);
        if (window_count < 5)
            fail("merge passes fewer than five requests in 16 cycles");

        // Random short stalls at full load
        ready_percent = 30;
        queue_random(60, 8'hff);
        drain(200000);
        ready_percent = 100;

        // --------------------------------------------------------------------
        // 8 Disable under traffic and read-back
        // --------------------------------------------------------------------

        $display("[8] disable under traffic");
        // The enable falls in the cycle after a header was taken, the latest
        // start possible, and the read-back begins 128/L cycles later.
        for (n = 0; n < 4; n = n + 1) begin
            queue_random(20, 8'hff);
            repeat (3 * WORDS + rnd(WORDS)) @(negedge clk);
            i = accepted_total;
            while (accepted_total == i) @(negedge clk);
            engines_enable = 1'b0;
            repeat (WORDS - 1) @(negedge clk);
            check_read_back(300);
            engines_enable = 1'b1;
            drain(200000);
        end

        // --------------------------------------------------------------------
        // 9 Reset under traffic, then a header in the first cycle after it
        // --------------------------------------------------------------------

        $display("[9] reset under traffic");
        queue_random(10, 8'hff);
        repeat (WORDS * 2 + 3) @(negedge clk);
        rst = 1'b1;
        @(negedge clk);
        // Headers taken before the reset are lost with it.
        for (p = 0; p < 8; p = p + 1)
            expected_head[p] = expected_tail[p];
        requests_total = accepted_total;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        drain(200000);

        // --------------------------------------------------------------------
        // Coverage and result
        // --------------------------------------------------------------------

        $display("    requests checked %0d, no-match %0d, index 0 %0d, index 127 %0d",
                 requests_total, cover_index[128], cover_index[0], cover_index[127]);
        $display("    lane ties %0d, earlier word beats lower lane %0d",
                 cover_lane_tie, cover_earlier_word);
        $display("    kinds NONE %0d INSIDE %0d OUTSIDE %0d",
                 cover_kind[0], cover_kind[1], cover_kind[2]);
        $display("    reasons NONE %0d RULE %0d DEFAULT %0d NO_STATE %0d FRAGMENT %0d BAD_ACTION %0d",
                 cover_reason[0], cover_reason[1], cover_reason[2], cover_reason[3],
                 cover_reason[7], cover_reason[8]);
        j = 0;
        for (i = 1; i < 127; i = i + 1)
            if (cover_index[i] == 0)
                j = j + 1;
        if (j > 0)
            $display("    rule indices never the first match: %0d of 126", j);
        if (cover_index[128] == 0 || cover_index[0] == 0 || cover_index[127] == 0 ||
            cover_lane_tie == 0 || cover_earlier_word == 0 || j > 0)
            fail("first-match coverage incomplete");
        if (cover_kind[0] == 0 || cover_kind[1] == 0 || cover_kind[2] == 0)
            fail("lookup kind coverage incomplete");
        if (cover_reason[0] == 0 || cover_reason[1] == 0 || cover_reason[2] == 0 ||
            cover_reason[3] == 0 || cover_reason[7] == 0 || cover_reason[8] == 0)
            fail("reason coverage incomplete");
        for (i = 0; i < (IS_A ? 16 : 8); i = i + 1)
            if (cover_role_action[i] == 0)
                fail("role and action coverage incomplete");

        if (errors == 0) begin
            $display("PASS rule_engines variant %s seed %0d", IS_A ? "A" : "B", SEED);
            $finish;
        end else begin
            $display("FAIL rule_engines variant %s seed %0d: %0d errors",
                     IS_A ? "A" : "B", SEED, errors);
            $fatal(1);
        end
    end

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------

    initial begin
        #50_000_000;
        $display("FAIL rule_engines: watchdog expired");
        $fatal(1);
    end

endmodule
