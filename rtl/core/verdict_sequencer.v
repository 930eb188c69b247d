// ============================================================================
// verdict_sequencer.v
// Verdict counting, drop logging and hand-off to tx
// ============================================================================

`include "hcfw_defs.vh"
`include "hcfw_result.vh"

module verdict_sequencer #(
    parameter VARIANT = "A"
) (
    input  wire                   clk,
    input  wire                   rst,

    input  wire                   res_valid,
    output wire                   res_ready,
    input  wire [`RES_WIDTH-1:0]  res_data,

    output reg                    ver_valid,
    input  wire                   ver_ready,
    output reg  [`VER_WIDTH-1:0]  ver_data,

    input  wire                   snapshot,
    input  wire                   snapshot_clear,
    output reg  [8*4*32-1:0]      counters_held,

    output reg                    log_valid,
    input  wire                   log_ready,
    output reg  [127:0]           log_record
);

    localparam IS_A = (VARIANT == "A");

    // ------------------------------------------------------------------------
    // Hand-off
    // ------------------------------------------------------------------------

    // A verdict is taken only when both the tx FIFO slot and the drop log can
    // accept it, so a full verdict FIFO stalls the verdict order unit and no
    // verdict is dropped. A full log loses records, never verdicts.
    wire ver_free = ~ver_valid | ver_ready;
    wire log_free = ~log_valid | log_ready;

    assign res_ready = ver_free & log_free & ~rst;

    wire                  take    = res_valid & res_ready;
    wire [`VER_WIDTH-1:0] verdict = res_data[`RES_VERDICT];

    wire [2:0]  port    = verdict[`VER_PORT];
    wire [11:0] seq     = verdict[`VER_SEQ];
    wire [1:0]  egress  = verdict[`VER_EGRESS];
    wire [3:0]  reason  = verdict[`VER_REASON];
    wire        dropped = (egress == `EGRESS_DROP) | (egress == 2'd3);

    always @(posedge clk or posedge rst)
        if (rst)
            ver_valid <= 1'b0;
        else if (take)
            ver_valid <= 1'b1;
        else if (ver_ready)
            ver_valid <= 1'b0;

    always @(posedge clk)
        if (take)
            ver_data <= verdict;

    // ------------------------------------------------------------------------
    // Drop log record
    // ------------------------------------------------------------------------

    // The key comes in inside and outside order. The rule engines orient it
    // with the source inside exactly when the ingress role is not an outside
    // role (U and P in variant A, O in variant B), so the role restores the
    // source and destination.
    wire source_outside = IS_A ? (port[1:0] == `ROLE_U) | (port[1:0] == `ROLE_P)
                               : (port[0] == `ROLE_O);

    wire [7:0]  protocol      = res_data[`RES_PROTOCOL];
    wire [31:0] inside_addr   = res_data[`RES_INSIDE_ADDR];
    wire [31:0] outside_addr  = res_data[`RES_OUTSIDE_ADDR];
    wire [15:0] inside_port   = res_data[`RES_INSIDE_PORT];
    wire [15:0] outside_port  = res_data[`RES_OUTSIDE_PORT];

    wire [31:0] src_addr = source_outside ? outside_addr : inside_addr;
    wire [31:0] dst_addr = source_outside ? inside_addr  : outside_addr;
    wire [15:0] src_port = source_outside ? outside_port : inside_port;
    wire [15:0] dst_port = source_outside ? inside_port  : outside_port;

    always @(posedge clk or posedge rst)
        if (rst)
            log_valid <= 1'b0;
        else if (take)
            log_valid <= dropped;
        else if (log_ready)
            log_valid <= 1'b0;

    always @(posedge clk)
        if (take)
            log_record <= {reason, 1'b0, port, seq, 4'd0, protocol,
                           src_addr, dst_addr, src_port, dst_port};

    // ------------------------------------------------------------------------
    // Port counters 9, 10, 11 and 15
    // ------------------------------------------------------------------------

    // Counter j of port p sits at [(4p + j) * 32] in order drop_rule,
    // drop_no_state, drop_refused, forwarded. STATE_RESET drops, including
    // the lookups retired by a state reset, are counted by the ingress buffer
    // as drop_reset when the frame is dropped, and other reasons are logged
    // but not counted here.
    reg [3:0] event_class;

    always @(*) begin
        event_class = 4'd0;
        if (!dropped)
            event_class[3] = 1'b1;
        else
            case (reason)
                `REASON_RULE, `REASON_DEFAULT, `REASON_BAD_ACTION: event_class[0] = 1'b1;
                `REASON_NO_STATE, `REASON_FRAGMENT:                event_class[1] = 1'b1;
                `REASON_TABLE_FULL, `REASON_LIMITER:               event_class[2] = 1'b1;
                default: ;
            endcase
    end

    // The counter to step is decoded into a registered one-hot word first,
    // so the take decision does not fan out to every counter bit. Counters
    // and their event word have no reset: a core reset never clears a count,
    // and an event taken before the reset is still counted.
    reg [31:0]       counter_event;
    reg [8*4*32-1:0] live;
    integer          i;
    integer          k;

    initial begin
        counter_event = 32'd0;
        live          = {8*4*32{1'b0}};
        counters_held = {8*4*32{1'b0}};
    end

    always @(posedge clk)
        for (k = 0; k < 32; k = k + 1)
            counter_event[k] <= take & (port == k[4:2]) & event_class[k % 4];

    always @(posedge clk)
        if (snapshot || counter_event != 32'd0) begin
            for (i = 0; i < 32; i = i + 1) begin
                if (snapshot) begin
                    counters_held[i*32 +: 32] <= live[i*32 +: 32];
                    if (snapshot_clear)
                        live[i*32 +: 32] <= 32'd0;
                end
                if (counter_event[i])
                    live[i*32 +: 32] <= (snapshot && snapshot_clear) ? 32'd1
                                                                     : live[i*32 +: 32] + 32'd1;
            end
        end

endmodule
