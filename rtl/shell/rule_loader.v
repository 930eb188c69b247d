// ============================================================================
// rule_loader.v
// Rule image load, commit, bank flip and re-check
// ============================================================================

`include "hcfw_defs.vh"

module rule_loader #(
    parameter VARIANT            = "A",
    parameter LANE_CHECK_LATENCY = 12,
    parameter FLIP_GUARD_CYCLES  = 64
) (
    input  wire                   clk,
    input  wire                   rst,

    input  wire                   load_start,
    input  wire                   load_word_valid,
    input  wire [31:0]            load_word,
    input  wire                   commit_request,
    input  wire [15:0]            commit_expected,

    output reg  [15:0]            bytes_received,
    output wire                   length_reached,
    output wire                   crc_ok,
    output reg                    shadow_complete,
    output reg  [1:0]             commit_state,
    output reg  [3:0]             nack_code,
    output reg  [15:0]            commit_count,
    output reg  [31:0]            active_crc,
    output reg                    commit_done,
    output reg                    crc_failure,
    output reg                    bank_check_failed,

    output reg  [15:0]            lane_write_enable,
    output reg  [5:0]             lane_write_address,
    output reg  [`RULE_WIDTH-1:0] lane_write_data,
    output reg  [3:0]             lane_check_lane,
    output reg  [5:0]             lane_check_address,
    input  wire [`RULE_WIDTH-1:0] lane_check_data,
    output reg                    engines_enable,
    output reg                    bank_select,
    output reg                    rules_valid,
    output reg  [7:0]             default_forward_bank0,
    output reg  [7:0]             default_forward_bank1
);

    localparam        IS_A          = (VARIANT == "A");
    localparam [7:0]  VARIANT_CODE  = IS_A ? 8'h0A : 8'h0B;
    localparam [15:0] IMAGE_LENGTH  = IS_A ? `IMAGE_LENGTH_A : `IMAGE_LENGTH_B;
    localparam [15:0] TRAILER_START = IMAGE_LENGTH - 16'd4;
    localparam [1:0]  LAST_LIST     = IS_A ? 2'd1 : 2'd3;
    localparam [7:0]  LISTS         = {6'd0, LAST_LIST} + 8'd1;

    localparam [1:0] COMMIT_IDLE = 2'd0;
    localparam [1:0] COMMIT_BUSY = 2'd1;
    localparam [1:0] COMMIT_ACK  = 2'd2;
    localparam [1:0] COMMIT_NACK = 2'd3;

    localparam [15:0] MAGIC          = `IMAGE_MAGIC;
    localparam [7:0]  RULES_PER_LIST = `RULES_PER_LIST;
    localparam [7:0]  LATENCY        = LANE_CHECK_LATENCY;
    localparam [7:0]  LATER_WAIT     = (LANE_CHECK_LATENCY > 24) ? LANE_CHECK_LATENCY - 24 : 0;
    localparam [11:0] GUARD          = FLIP_GUARD_CYCLES;

    // ------------------------------------------------------------------------
    // Rule placement
    // ------------------------------------------------------------------------

    // Rule r of list k sits in lane k*L + r mod L at word r / L, with L = 8
    // lanes per engine in variant A and 4 in variant B. Each variant leaves
    // some argument bits unused, and the bits above vlan_any are not part of
    // the image.
    /* verilator lint_off UNUSEDSIGNAL */
    function [3:0] lane_of;
        input [1:0] list;
        input [6:0] rule;
        lane_of = IS_A ? {list[0], rule[2:0]} : {list[1:0], rule[1:0]};
    endfunction

    function [4:0] word_of;
        input [6:0] rule;
        word_of = IS_A ? {1'b0, rule[6:3]} : rule[6:2];
    endfunction

    // Image byte j of a rule, rebuilt from its lane word
    function [7:0] rule_byte;
        input [`RULE_WIDTH-1:0] word;
        input [4:0]             j;
        reg   [11:0]            vlan;
        reg   [31:0]            src_addr;
        reg   [31:0]            dst_addr;
        reg   [15:0]            src_low;
        reg   [15:0]            src_high;
        reg   [15:0]            dst_low;
        reg   [15:0]            dst_high;
        begin
            vlan     = word[`RULE_VLAN];
            src_addr = word[`RULE_SRC_ADDR];
            dst_addr = word[`RULE_DST_ADDR];
            src_low  = word[`RULE_SRC_PORT_LOW];
            src_high = word[`RULE_SRC_PORT_HIGH];
            dst_low  = word[`RULE_DST_PORT_LOW];
            dst_high = word[`RULE_DST_PORT_HIGH];
            case (j)
                5'd0:    rule_byte = {1'b0, word[`RULE_ACTION], word[`RULE_VLAN_ANY],
                                      word[`RULE_PROTOCOL_ANY], word[`RULE_MATCH_ARP],
                                      word[`RULE_MATCH_IPV4], word[`RULE_VALID]};
                5'd1:    rule_byte = {4'd0, word[`RULE_PORT_MASK]};
                5'd2:    rule_byte = word[`RULE_PROTOCOL];
                5'd3:    rule_byte = {2'd0, word[`RULE_SRC_LENGTH]};
                5'd4:    rule_byte = {2'd0, word[`RULE_DST_LENGTH]};
                5'd5:    rule_byte = {4'd0, vlan[11:8]};
                5'd6:    rule_byte = vlan[7:0];
                5'd7:    rule_byte = src_addr[31:24];
                5'd8:    rule_byte = src_addr[23:16];
                5'd9:    rule_byte = src_addr[15:8];
                5'd10:   rule_byte = src_addr[7:0];
                5'd11:   rule_byte = dst_addr[31:24];
                5'd12:   rule_byte = dst_addr[23:16];
                5'd13:   rule_byte = dst_addr[15:8];
                5'd14:   rule_byte = dst_addr[7:0];
                5'd15:   rule_byte = src_low[15:8];
                5'd16:   rule_byte = src_low[7:0];
                5'd17:   rule_byte = src_high[15:8];
                5'd18:   rule_byte = src_high[7:0];
                5'd19:   rule_byte = dst_low[15:8];
                5'd20:   rule_byte = dst_low[7:0];
                5'd21:   rule_byte = dst_high[15:8];
                5'd22:   rule_byte = dst_high[7:0];
                default: rule_byte = 8'd0;
            endcase
        end
    endfunction

    /* verilator lint_on UNUSEDSIGNAL */

    // Header byte h of the active image, rebuilt from constants
    function [7:0] header_byte;
        input [3:0] h;
        input [7:0] default_forward;
        case (h)
            4'd0:    header_byte = MAGIC[15:8];
            4'd1:    header_byte = MAGIC[7:0];
            4'd2:    header_byte = `IMAGE_FORMAT;
            4'd3:    header_byte = VARIANT_CODE;
            4'd4:    header_byte = IMAGE_LENGTH[15:8];
            4'd5:    header_byte = IMAGE_LENGTH[7:0];
            4'd6:    header_byte = RULES_PER_LIST;
            4'd7:    header_byte = LISTS;
            4'd8:    header_byte = default_forward;
            default: header_byte = 8'd0;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Committed rule state
    // ------------------------------------------------------------------------

    // These registers take their values at configuration and are written
    // only by a flip or a failed re-check, never by rst, so a core reset
    // keeps the committed rules. The valid bit of the shadow bank is always
    // zero, so rules_valid is the valid bit of the active bank.
    // bank_check_failed marks rules lost in a failed re-check until the next
    // flip, so the host still sees the failure after a later core reset.
    initial begin
        bank_select           = 1'b0;
        rules_valid           = 1'b0;
        bank_check_failed     = 1'b0;
        default_forward_bank0 = 8'd0;
        default_forward_bank1 = 8'd0;
        commit_count          = 16'd0;
        active_crc            = 32'd0;
    end

    wire flip;
    wire check_failed;
    wire checking;

    reg  [7:0]  image_default;
    reg  [31:0] trailer;

    always @(posedge clk) begin
        if (flip) begin
            bank_select       <= ~bank_select;
            rules_valid       <= 1'b1;
            bank_check_failed <= 1'b0;
            commit_count      <= commit_count + 16'd1;
            active_crc        <= trailer;
            if (bank_select)
                default_forward_bank0 <= image_default;
            else
                default_forward_bank1 <= image_default;
        end

        if (check_failed) begin
            rules_valid       <= 1'b0;
            bank_check_failed <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Byte stream
    // ------------------------------------------------------------------------

    reg        loading;
    reg [31:0] word_buffer;
    reg [2:0]  bytes_left;

    wire       byte_valid = loading & (bytes_left != 3'd0);
    wire [7:0] byte_in    = word_buffer[31:24];

    always @(posedge clk or posedge rst)
        if (rst) begin
            loading     <= 1'b0;
            bytes_left  <= 3'd0;
            word_buffer <= 32'd0;
        end else if (load_start) begin
            loading     <= 1'b1;
            bytes_left  <= 3'd0;
        end else if (flip) begin
            loading     <= 1'b0;
            bytes_left  <= 3'd0;
        end else if (load_word_valid && loading) begin
            word_buffer <= load_word;
            bytes_left  <= 3'd4;
        end else if (bytes_left != 3'd0) begin
            word_buffer <= {word_buffer[23:0], 8'd0};
            bytes_left  <= bytes_left - 3'd1;
        end

    // ------------------------------------------------------------------------
    // Image position
    // ------------------------------------------------------------------------

    reg  [4:0] rule_byte_count;
    reg  [6:0] rule_index;
    reg  [1:0] list_index;

    wire in_header  = bytes_received < 16'd16;
    wire in_rules   = ~in_header & (bytes_received < TRAILER_START);
    wire in_trailer = (bytes_received >= TRAILER_START) & (bytes_received < IMAGE_LENGTH);
    wire rule_ends  = byte_valid & in_rules & (rule_byte_count == 5'd23);
    wire last_rule  = (list_index == LAST_LIST) & (rule_index == 7'd127);

    always @(posedge clk or posedge rst)
        if (rst) begin
            bytes_received  <= 16'd0;
            rule_byte_count <= 5'd0;
            rule_index      <= 7'd0;
            list_index      <= 2'd0;
        end else if (load_start) begin
            bytes_received  <= 16'd0;
            rule_byte_count <= 5'd0;
            rule_index      <= 7'd0;
            list_index      <= 2'd0;
        end else if (byte_valid) begin
            if (bytes_received != 16'hFFFF)
                bytes_received <= bytes_received + 16'd1;
            if (in_rules) begin
                rule_byte_count <= rule_ends ? 5'd0 : rule_byte_count + 5'd1;
                if (rule_ends) begin
                    rule_index <= rule_index + 7'd1;
                    if (rule_index == 7'd127)
                        list_index <= list_index + 2'd1;
                end
            end
        end

    assign length_reached = (bytes_received == IMAGE_LENGTH);

    // ------------------------------------------------------------------------
    // Header checks
    // ------------------------------------------------------------------------

    reg magic_error;
    reg variant_error;
    reg length_error;
    reg format_error;
    reg overflow;

    // Configuration value equal to the reset value
    initial image_default = 8'd0;

    always @(posedge clk or posedge rst)
        if (rst) begin
            magic_error   <= 1'b0;
            variant_error <= 1'b0;
            length_error  <= 1'b0;
            format_error  <= 1'b0;
            overflow      <= 1'b0;
            image_default <= 8'd0;
        end else if (load_start) begin
            magic_error   <= 1'b0;
            variant_error <= 1'b0;
            length_error  <= 1'b0;
            format_error  <= 1'b0;
            overflow      <= 1'b0;
        end else if (byte_valid) begin
            if (in_header)
                case (bytes_received[3:0])
                    4'd0: magic_error   <= magic_error   | (byte_in != MAGIC[15:8]);
                    4'd1: magic_error   <= magic_error   | (byte_in != MAGIC[7:0]);
                    4'd2: magic_error   <= magic_error   | (byte_in != `IMAGE_FORMAT);
                    4'd3: variant_error <= byte_in != VARIANT_CODE;
                    4'd4: length_error  <= length_error  | (byte_in != IMAGE_LENGTH[15:8]);
                    4'd5: length_error  <= length_error  | (byte_in != IMAGE_LENGTH[7:0]);
                    4'd6: format_error  <= format_error  | (byte_in != RULES_PER_LIST);
                    4'd7: format_error  <= format_error  | (byte_in != LISTS);
                    4'd8: image_default <= byte_in;
                    default:
                          format_error  <= format_error  | (byte_in != 8'd0);
                endcase

            if (in_rules)
                case (rule_byte_count)
                    5'd0:  format_error <= format_error | byte_in[7] | (byte_in[0] & ~byte_in[4]);
                    5'd1:  format_error <= format_error | (byte_in[7:4] != 4'd0);
                    5'd3:  format_error <= format_error | (byte_in > 8'd32);
                    5'd4:  format_error <= format_error | (byte_in > 8'd32);
                    5'd5:  format_error <= format_error | (byte_in[7:4] != 4'd0);
                    5'd23: format_error <= format_error | (byte_in != 8'd0);
                    default: ;
                endcase

            if (bytes_received >= IMAGE_LENGTH)
                overflow <= 1'b1;
        end

    // ------------------------------------------------------------------------
    // Rule word assembly
    // ------------------------------------------------------------------------

    reg [`RULE_WIDTH-1:0] rule_word;

    wire [11:0] field_vlan     = rule_word[`RULE_VLAN];
    wire [31:0] field_src_addr = rule_word[`RULE_SRC_ADDR];
    wire [31:0] field_dst_addr = rule_word[`RULE_DST_ADDR];
    wire [15:0] field_src_low  = rule_word[`RULE_SRC_PORT_LOW];
    wire [15:0] field_src_high = rule_word[`RULE_SRC_PORT_HIGH];
    wire [15:0] field_dst_low  = rule_word[`RULE_DST_PORT_LOW];
    wire [15:0] field_dst_high = rule_word[`RULE_DST_PORT_HIGH];

    always @(posedge clk)
        if (load_start) begin
            rule_word <= {`RULE_WIDTH{1'b0}};
        end else if (byte_valid && in_rules) begin
            case (rule_byte_count)
                5'd0: begin
                    rule_word[`RULE_VALID]        <= byte_in[0];
                    rule_word[`RULE_MATCH_IPV4]   <= byte_in[1];
                    rule_word[`RULE_MATCH_ARP]    <= byte_in[2];
                    rule_word[`RULE_PROTOCOL_ANY] <= byte_in[3];
                    rule_word[`RULE_VLAN_ANY]     <= byte_in[4];
                    rule_word[`RULE_ACTION]       <= byte_in[6:5];
                end
                5'd1:  rule_word[`RULE_PORT_MASK]     <= byte_in[3:0];
                5'd2:  rule_word[`RULE_PROTOCOL]      <= byte_in;
                5'd3:  rule_word[`RULE_SRC_LENGTH]    <= byte_in[5:0];
                5'd4:  rule_word[`RULE_DST_LENGTH]    <= byte_in[5:0];
                5'd5:  rule_word[`RULE_VLAN]          <= {byte_in[3:0], field_vlan[7:0]};
                5'd6:  rule_word[`RULE_VLAN]          <= {field_vlan[11:8], byte_in};
                5'd7, 5'd8, 5'd9, 5'd10:
                       rule_word[`RULE_SRC_ADDR]      <= (field_src_addr << 8) | {24'd0, byte_in};
                5'd11, 5'd12, 5'd13, 5'd14:
                       rule_word[`RULE_DST_ADDR]      <= (field_dst_addr << 8) | {24'd0, byte_in};
                5'd15, 5'd16:
                       rule_word[`RULE_SRC_PORT_LOW]  <= (field_src_low << 8) | {8'd0, byte_in};
                5'd17, 5'd18:
                       rule_word[`RULE_SRC_PORT_HIGH] <= (field_src_high << 8) | {8'd0, byte_in};
                5'd19, 5'd20:
                       rule_word[`RULE_DST_PORT_LOW]  <= (field_dst_low << 8) | {8'd0, byte_in};
                5'd21, 5'd22:
                       rule_word[`RULE_DST_PORT_HIGH] <= (field_dst_high << 8) | {8'd0, byte_in};
                default: ;
            endcase
        end

    // ------------------------------------------------------------------------
    // Lane writes
    // ------------------------------------------------------------------------

    // After each flip the writes wait FLIP_GUARD_CYCLES, so that a search
    // that began in the old active bank finishes before that bank, now the
    // shadow, is overwritten. A rule takes at least 1,536 core cycles to
    // arrive at 12.5 MHz, so with a guard below that one held write never
    // meets the next.
    reg [11:0] guard_count;
    reg        write_pending;
    reg        write_last;
    reg [3:0]  write_lane;

    always @(posedge clk or posedge rst)
        if (rst)
            guard_count <= 12'd0;
        else if (flip)
            guard_count <= GUARD;
        else if (guard_count != 12'd0)
            guard_count <= guard_count - 12'd1;

    wire write_issue = write_pending & (guard_count == 12'd0);

    // Configuration value equal to the reset value
    initial lane_write_enable = 16'd0;

    always @(posedge clk or posedge rst)
        if (rst) begin
            write_pending      <= 1'b0;
            write_last         <= 1'b0;
            write_lane         <= 4'd0;
            lane_write_enable  <= 16'd0;
            lane_write_address <= 6'd0;
            shadow_complete    <= 1'b0;
        end else begin
            lane_write_enable <= 16'd0;

            if (rule_ends) begin
                write_pending      <= 1'b1;
                write_last         <= last_rule;
                write_lane         <= lane_of(list_index, rule_index);
                lane_write_address <= {~bank_select, word_of(rule_index)};
            end else if (write_issue) begin
                write_pending     <= 1'b0;
                lane_write_enable <= 16'd1 << write_lane;
            end

            if (load_start || flip)
                shadow_complete <= 1'b0;
            else if (write_issue && write_last)
                shadow_complete <= 1'b1;
        end

    always @(posedge clk)
        if (rule_ends)
            lane_write_data <= rule_word;

    // ------------------------------------------------------------------------
    // CRC of the image
    // ------------------------------------------------------------------------

    reg  [31:0] load_crc;
    wire [31:0] load_crc_next;

    crc32_byte load_crc_step (
        .crc_in  (load_crc),
        .data    (byte_in),
        .crc_out (load_crc_next)
    );

    // Configuration value equal to the reset value
    initial trailer = 32'd0;

    always @(posedge clk or posedge rst)
        if (rst) begin
            load_crc <= 32'hFFFFFFFF;
            trailer  <= 32'd0;
        end else if (load_start) begin
            load_crc <= 32'hFFFFFFFF;
            trailer  <= 32'd0;
        end else if (byte_valid) begin
            if (bytes_received < TRAILER_START)
                load_crc <= load_crc_next;
            if (in_trailer)
                trailer <= {trailer[23:0], byte_in};
        end

    assign crc_ok = length_reached & (trailer == ~load_crc);

    // ------------------------------------------------------------------------
    // Commit
    // ------------------------------------------------------------------------

    // The expected count is checked first, so a commit repeated after a lost
    // answer learns that the first one took effect even during a re-check.
    reg        commit_pending;
    reg [15:0] expected_count;
    reg        commit_accept;

    // The strobe writes the committed rule state, which has no reset, so it
    // needs a known value before the first reset edge.
    initial commit_accept = 1'b0;

    wire busy = checking | (bytes_left != 3'd0) | write_pending;

    always @(posedge clk or posedge rst)
        if (rst) begin
            commit_pending <= 1'b0;
            expected_count <= 16'd0;
            commit_state   <= COMMIT_IDLE;
            nack_code      <= 4'd0;
            commit_accept  <= 1'b0;
            commit_done    <= 1'b0;
        end else begin
            commit_accept <= 1'b0;
            commit_done   <= 1'b0;

            if (commit_request) begin
                commit_pending <= 1'b1;
                expected_count <= commit_expected;
                commit_state   <= COMMIT_BUSY;
                nack_code      <= 4'd0;
            end else if (commit_pending) begin
                commit_pending <= 1'b0;
                commit_done    <= 1'b1;
                commit_state   <= COMMIT_NACK;
                if (expected_count != commit_count)
                    nack_code <= `NACK_COUNT;
                else if (busy)
                    nack_code <= `NACK_BUSY;
                else if (!shadow_complete || bytes_received < IMAGE_LENGTH)
                    nack_code <= `NACK_INCOMPLETE;
                else if (magic_error)
                    nack_code <= `NACK_FORMAT;
                else if (variant_error)
                    nack_code <= `NACK_VARIANT;
                else if (length_error || overflow)
                    nack_code <= `NACK_LENGTH;
                else if (format_error)
                    nack_code <= `NACK_FORMAT;
                else if (!crc_ok)
                    nack_code <= `NACK_CRC;
                else begin
                    commit_state  <= COMMIT_ACK;
                    commit_accept <= 1'b1;
                end
            end
        end

    assign flip = commit_accept;

    // ------------------------------------------------------------------------
    // Re-check after a core reset
    // ------------------------------------------------------------------------

    localparam [2:0] CHECK_START  = 3'd0;
    localparam [2:0] CHECK_HEADER = 3'd1;
    localparam [2:0] CHECK_READ   = 3'd2;
    localparam [2:0] CHECK_BYTES  = 3'd3;
    localparam [2:0] CHECK_LAST   = 3'd4;
    localparam [2:0] CHECK_END    = 3'd5;
    localparam [2:0] CHECK_IDLE   = 3'd6;
    localparam [2:0] CHECK_ENABLE = 3'd7;

    reg  [2:0]             check_state;
    reg  [4:0]             check_byte_count;
    reg  [6:0]             check_rule;
    reg  [1:0]             check_list;
    reg  [7:0]             check_wait;
    reg  [`RULE_WIDTH-1:0] check_word;
    reg  [7:0]             check_byte;
    reg                    check_byte_valid;
    reg  [31:0]            check_crc;
    reg                    check_fail;
    wire [31:0]            check_crc_next;

    wire [7:0] active_default = bank_select ? default_forward_bank1 : default_forward_bank0;

    // Configuration value, as for commit_accept
    initial check_fail = 1'b0;

    assign checking     = (check_state != CHECK_IDLE);
    assign check_failed = check_fail;

    crc32_byte check_crc_step (
        .crc_in  (check_crc),
        .data    (check_byte),
        .crc_out (check_crc_next)
    );

    always @(posedge clk or posedge rst)
        if (rst) begin
            check_state        <= CHECK_START;
            check_byte_count   <= 5'd0;
            check_rule         <= 7'd0;
            check_list         <= 2'd0;
            check_wait         <= 8'd0;
            check_byte         <= 8'd0;
            check_byte_valid   <= 1'b0;
            check_crc          <= 32'hFFFFFFFF;
            check_fail         <= 1'b0;
            crc_failure        <= 1'b0;
            engines_enable     <= 1'b0;
            lane_check_lane    <= 4'd0;
            lane_check_address <= 6'd0;
        end else begin
            check_byte_valid <= 1'b0;
            check_fail       <= 1'b0;
            crc_failure      <= 1'b0;

            if (check_byte_valid)
                check_crc <= check_crc_next;

            case (check_state)
                CHECK_START:
                    if (rules_valid) begin
                        check_state      <= CHECK_HEADER;
                        check_byte_count <= 5'd0;
                    end else begin
                        check_state    <= CHECK_IDLE;
                        engines_enable <= 1'b1;
                    end

                CHECK_HEADER: begin
                    check_byte       <= header_byte(check_byte_count[3:0], active_default);
                    check_byte_valid <= 1'b1;
                    check_byte_count <= check_byte_count + 5'd1;
                    if (check_byte_count == 5'd15) begin
                        check_state        <= CHECK_READ;
                        check_wait         <= LATENCY;
                        lane_check_lane    <= lane_of(check_list, check_rule);
                        lane_check_address <= {bank_select, word_of(check_rule)};
                    end
                end

                // The next rule's word is read while the bytes of this one
                // are rebuilt, so its 24 cycles cover most of the latency.
                CHECK_READ:
                    if (check_wait != 8'd0) begin
                        check_wait <= check_wait - 8'd1;
                    end else begin
                        check_word         <= lane_check_data;
                        check_byte_count   <= 5'd0;
                        check_state        <= CHECK_BYTES;
                        lane_check_lane    <= lane_of(check_list + {1'b0, check_rule == 7'd127},
                                                      check_rule + 7'd1);
                        lane_check_address <= {bank_select, word_of(check_rule + 7'd1)};
                    end

                CHECK_BYTES: begin
                    check_byte       <= rule_byte(check_word, check_byte_count);
                    check_byte_valid <= 1'b1;
                    check_byte_count <= check_byte_count + 5'd1;
                    if (check_byte_count == 5'd23) begin
                        check_rule <= check_rule + 7'd1;
                        if (check_rule == 7'd127)
                            check_list <= check_list + 2'd1;
                        if (check_list == LAST_LIST && check_rule == 7'd127) begin
                            check_state <= CHECK_LAST;
                        end else begin
                            check_state <= CHECK_READ;
                            check_wait  <= LATER_WAIT;
                        end
                    end
                end

                CHECK_LAST:
                    check_state <= CHECK_END;

                CHECK_END: begin
                    if (~check_crc != active_crc) begin
                        check_fail  <= 1'b1;
                        crc_failure <= 1'b1;
                    end
                    check_state <= CHECK_ENABLE;
                end

                // rules_valid falls in this cycle after a failure, so the
                // engines never start a search on the failed bank.
                CHECK_ENABLE: begin
                    check_state    <= CHECK_IDLE;
                    engines_enable <= 1'b1;
                end

                default: ;
            endcase
        end

endmodule
