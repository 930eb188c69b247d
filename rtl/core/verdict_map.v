// ============================================================================
// verdict_map.v
// Search result to state lookup request
// ============================================================================

`include "hcfw_defs.vh"

module verdict_map #(
    parameter VARIANT = "A"
) (
    // The reserved record bits below the ports are not used.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [`HDR_WIDTH-1:0] header,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                  hit,
    input  wire [1:0]            rule_action,
    input  wire [6:0]            rule_index,
    input  wire                  default_forward,
    output wire [`REQ_WIDTH-1:0] request
);

    localparam IS_A = (VARIANT == "A");

    localparam [7:0] PROTOCOL_ICMP = 8'd1;
    localparam [7:0] PROTOCOL_TCP  = 8'd6;
    localparam [7:0] PROTOCOL_UDP  = 8'd17;

    // ------------------------------------------------------------------------
    // Header fields
    // ------------------------------------------------------------------------

    wire [2:0]  port      = header[`HDR_PORT];
    wire        is_arp    = header[`HDR_IS_ARP];
    wire        nonfirst  = header[`HDR_NONFIRST];
    wire        l4_valid  = header[`HDR_L4_VALID];
    wire        syn       = header[`HDR_SYN];
    wire        ack       = header[`HDR_ACK];
    wire [7:0]  protocol  = header[`HDR_PROTOCOL];
    wire [31:0] src_addr  = header[`HDR_SRC_ADDR];
    wire [31:0] dst_addr  = header[`HDR_DST_ADDR];
    wire [15:0] src_port  = header[`HDR_SRC_PORT];
    wire [15:0] dst_port  = header[`HDR_DST_PORT];

    wire [1:0]  role      = IS_A ? port[1:0] : {1'b0, port[0]};
    wire [1:0]  link      = IS_A ? {1'b0, port[2]} : port[2:1];

    // Roles whose stateful action looks up an entry opened from the far side
    wire        outside_role = IS_A ? (role == `ROLE_U || role == `ROLE_P)
                                    : (role[0] == `ROLE_O);

    wire        is_tcp    = l4_valid & (protocol == PROTOCOL_TCP);
    wire        opener    = l4_valid & ~nonfirst &
                            ((is_tcp & syn & ~ack) |
                             (protocol == PROTOCOL_UDP) |
                             (protocol == PROTOCOL_ICMP));

    // ------------------------------------------------------------------------
    // Effective action
    // ------------------------------------------------------------------------

    wire [1:0]  action      = hit ? rule_action :
                              default_forward ? `ACTION_FORWARD : `ACTION_DROP;
    wire [3:0]  drop_reason = hit ? `REASON_RULE : `REASON_DEFAULT;

    // ------------------------------------------------------------------------
    // Disposition per role and action
    // ------------------------------------------------------------------------

    localparam [1:0] DISPOSE_DROP  = 2'd0;
    localparam [1:0] DISPOSE_PASS  = 2'd1;
    localparam [1:0] DISPOSE_OPEN  = 2'd2;
    localparam [1:0] DISPOSE_CHECK = 2'd3;

    reg [1:0] dispose;
    reg [1:0] egress;
    reg       path;
    reg [3:0] reason;

    always @(*) begin
        dispose = DISPOSE_DROP;
        egress  = `EGRESS_DROP;
        path    = 1'b0;
        reason  = drop_reason;

        if (action == `ACTION_DROP) begin
            dispose = DISPOSE_DROP;
        end else if (IS_A) begin
            case (role)
                `ROLE_T:
                    if (action == `ACTION_BYPASS && !nonfirst) begin
                        dispose = DISPOSE_OPEN;
                        egress  = `EGRESS_OTHER;
                    end else begin
                        dispose = DISPOSE_OPEN;
                        egress  = `EGRESS_DEFAULT;
                        path    = 1'b1;
                    end
                `ROLE_U:
                    case (action)
                        `ACTION_FORWARD: begin
                            dispose = DISPOSE_PASS;
                            egress  = `EGRESS_DEFAULT;
                        end
                        `ACTION_BYPASS: begin
                            dispose = DISPOSE_CHECK;
                            egress  = `EGRESS_OTHER;
                        end
                        default: begin
                            dispose = DISPOSE_PASS;
                            egress  = `EGRESS_OTHER;
                        end
                    endcase
                `ROLE_P:
                    case (action)
                        `ACTION_FORWARD: begin
                            dispose = DISPOSE_CHECK;
                            egress  = `EGRESS_DEFAULT;
                            path    = 1'b1;
                        end
                        `ACTION_ACCEPT: begin
                            dispose = DISPOSE_PASS;
                            egress  = `EGRESS_DEFAULT;
                        end
                        default:
                            reason  = `REASON_BAD_ACTION;
                    endcase
                default:
                    if (action == `ACTION_BYPASS) begin
                        reason  = `REASON_BAD_ACTION;
                    end else begin
                        dispose = DISPOSE_PASS;
                        egress  = `EGRESS_DEFAULT;
                    end
            endcase
        end else begin
            case (action)
                `ACTION_BYPASS:
                    reason  = `REASON_BAD_ACTION;
                `ACTION_ACCEPT: begin
                    dispose = outside_role ? DISPOSE_PASS : DISPOSE_OPEN;
                    egress  = `EGRESS_DEFAULT;
                end
                default: begin
                    dispose = outside_role ? DISPOSE_CHECK : DISPOSE_OPEN;
                    egress  = `EGRESS_DEFAULT;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Lookup kind, ARP and fragments
    // ------------------------------------------------------------------------

    // ARP and non-first fragments carry no connection: an opening action
    // passes them without a lookup, a checking action drops them.
    reg [1:0] kind;
    reg [1:0] final_egress;
    reg [3:0] final_reason;

    always @(*) begin
        kind         = `KIND_NONE;
        final_egress = egress;
        final_reason = `REASON_NONE;

        case (dispose)
            DISPOSE_DROP: begin
                final_egress = `EGRESS_DROP;
                final_reason = reason;
            end
            DISPOSE_OPEN:
                if (!is_arp && !nonfirst)
                    kind = `KIND_INSIDE;
            DISPOSE_CHECK:
                if (is_arp) begin
                    final_egress = `EGRESS_DROP;
                    final_reason = `REASON_NO_STATE;
                end else if (nonfirst) begin
                    final_egress = `EGRESS_DROP;
                    final_reason = `REASON_FRAGMENT;
                end else begin
                    kind = `KIND_OUTSIDE;
                end
            default: ;
        endcase
    end

    // ------------------------------------------------------------------------
    // Oriented key and request
    // ------------------------------------------------------------------------

    wire source_inside = (kind == `KIND_INSIDE) ||
                         (kind == `KIND_NONE && !outside_role);

    wire [`KEY_WIDTH-1:0] key;
    assign key[`KEY_VLAN]         = header[`HDR_VLAN];
    assign key[`KEY_LINK]         = link;
    assign key[`KEY_PROTOCOL]     = protocol;
    assign key[`KEY_INSIDE_ADDR]  = source_inside ? src_addr : dst_addr;
    assign key[`KEY_OUTSIDE_ADDR] = source_inside ? dst_addr : src_addr;
    assign key[`KEY_INSIDE_PORT]  = source_inside ? src_port : dst_port;
    assign key[`KEY_OUTSIDE_PORT] = source_inside ? dst_port : src_port;

    wire lookup = (kind != `KIND_NONE);

    assign request[`REQ_TAG]        = header[`HDR_TAG];
    assign request[`REQ_KIND]       = kind;
    assign request[`REQ_EGRESS]     = final_egress;
    assign request[`REQ_REASON]     = final_reason;
    assign request[`REQ_PATH]       = lookup & path;
    assign request[`REQ_TCP_FLAGS]  = is_tcp ? header[`HDR_TCP_FLAGS] : 4'd0;
    assign request[`REQ_OPENER]     = (kind == `KIND_INSIDE) & opener;
    assign request[`REQ_RULE_INDEX] = hit ? rule_index : 7'd0;
    assign request[`REQ_RULE_HIT]   = hit;
    assign request[138:118]         = 21'd0;
    assign request[`REQ_KEY]        = key;

endmodule
