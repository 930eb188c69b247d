// ============================================================================
// header_parser.v
// Line-rate IPv4 and ARP header extraction and checks
// ============================================================================

`include "hcfw_defs.vh"

module header_parser (
    input  wire                  rx_clk,
    input  wire                  rx_rst,

    input  wire [7:0]            in_data,
    input  wire                  in_valid,
    input  wire                  in_start,
    input  wire                  in_end,
    input  wire [2:0]            in_status,
    input  wire [10:0]           in_length,

    output reg  [7:0]            frame_data,
    output reg                   frame_valid,
    output reg                   frame_start,
    output reg                   frame_end,
    output reg                   frame_good,
    output reg  [2:0]            frame_status,
    output reg  [10:0]           frame_length,
    output wire [`HDR_WIDTH-1:0] header
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam [15:0] ETHERTYPE_IPV4 = 16'h0800;
    localparam [15:0] ETHERTYPE_ARP  = 16'h0806;

    localparam [7:0]  PROTOCOL_ICMP  = 8'd1;
    localparam [7:0]  PROTOCOL_TCP   = 8'd6;
    localparam [7:0]  PROTOCOL_UDP   = 8'd17;

    localparam [7:0]  ICMP_ECHO_REPLY   = 8'd0;
    localparam [7:0]  ICMP_ECHO_REQUEST = 8'd8;

    localparam [2:0]  STATUS_GOOD   = 3'd0;
    localparam [2:0]  STATUS_HEADER = 3'd4;

    // ------------------------------------------------------------------------
    // Byte position
    // ------------------------------------------------------------------------

    // The MAC ends every frame by its 2,001st byte, so the position never
    // wraps. On the first byte of a frame the position still holds the last
    // frame's length, so every use below is gated by ~in_start.
    reg  [10:0] position;

    wire [10:0] position_next = in_start ? 11'd1 : position + 11'd1;
    wire        low_next      = in_start | (position < 11'd63);

    always @(posedge rx_clk or posedge rx_rst)
        if (rx_rst)
            position <= 11'd0;
        else if (in_valid)
            position <= position_next;

    // ------------------------------------------------------------------------
    // Field capture
    // ------------------------------------------------------------------------

    reg         is_ipv4;
    reg         is_arp;
    reg  [7:0]  ethertype_high;
    reg  [3:0]  version;
    reg  [3:0]  ihl;
    reg  [15:0] total_length;
    reg  [4:0]  fragment_high;
    reg         nonfirst;
    reg  [7:0]  protocol;
    reg  [31:0] src_addr;
    reg  [31:0] dst_addr;
    reg         arp_miss;
    reg         arp_bad;

    reg         in_ip_header;
    reg  [5:0]  header_left;
    reg  [20:0] checksum;
    reg         in_l4;
    reg  [3:0]  l4_offset;
    reg  [15:0] src_port;
    reg  [15:0] dst_port;
    reg  [3:0]  tcp_flags;
    reg         icmp_echo;

    // The protocol classes are registered. The protocol byte is at offset
    // 23 and the L4 header starts at offset 34 or later.
    reg is_tcp;
    reg is_udp;
    reg is_icmp;
    reg l4_used;

    always @(posedge rx_clk) begin
        is_tcp  <= (protocol == PROTOCOL_TCP);
        is_udp  <= (protocol == PROTOCOL_UDP);
        is_icmp <= (protocol == PROTOCOL_ICMP);
        l4_used <= is_ipv4 & ~nonfirst & ((protocol == PROTOCOL_TCP) |
                                          (protocol == PROTOCOL_UDP) |
                                          (protocol == PROTOCOL_ICMP));
    end

    // Address windows and ARP fixed fields (htype 1, ptype 0x0800, hlen 6,
    // plen 4), decoded by equality so no carry chain sits on the enables
    function [12:0] windows;
        input [5:0] at;
        begin
            windows = 13'd0;
            case (at)
                6'd12:               windows[0]  = 1'b1;
                6'd13:               windows[1]  = 1'b1;
                6'd14:               windows[2]  = 1'b1;
                6'd16:               windows[3]  = 1'b1;
                6'd17:               windows[4]  = 1'b1;
                6'd20:               windows[5]  = 1'b1;
                6'd21:               windows[6]  = 1'b1;
                6'd23:               windows[7]  = 1'b1;
                default: ;
            endcase
            case (at)
                6'd26, 6'd27:        windows[8]  = 1'b1;
                6'd28, 6'd29: begin
                    windows[8]  = 1'b1;
                    windows[10] = 1'b1;
                end
                6'd30, 6'd31: begin
                    windows[9]  = 1'b1;
                    windows[10] = 1'b1;
                end
                6'd32, 6'd33:        windows[9]  = 1'b1;
                6'd38, 6'd39, 6'd40, 6'd41:
                                     windows[11] = 1'b1;
                default: ;
            endcase
            windows[12] = (at >= 6'd14) && (at <= 6'd19);
        end
    endfunction

    function [7:0] arp_value;
        input [5:0] at;
        case (at)
            6'd15:   arp_value = 8'h01;
            6'd16:   arp_value = 8'h08;
            6'd18:   arp_value = 8'h06;
            6'd19:   arp_value = 8'h04;
            default: arp_value = 8'h00;
        endcase
    endfunction

    // Every fixed field lies in the first 64 bytes. The windows are decoded
    // from the next position and registered with it, so they always equal a
    // decode of the current offset. The capture enables are then in_valid,
    // in_start and a few flags, which keeps the MAC's frame_valid one or two
    // levels from the 64 address flip-flops it enables.
    reg [12:0] window;
    reg [7:0]  arp_expected;

    always @(posedge rx_clk or posedge rx_rst)
        if (rx_rst) begin
            window       <= 13'd0;
            arp_expected <= 8'h00;
        end else if (in_valid) begin
            window       <= low_next ? windows(position_next[5:0]) : 13'd0;
            arp_expected <= arp_value(position_next[5:0]);
        end

    wire at_ethertype_high = in_valid & ~in_start & window[0];
    wire at_ethertype_low  = in_valid & ~in_start & window[1];
    wire at_version        = in_valid & ~in_start & window[2];
    wire at_length_high    = in_valid & ~in_start & window[3];
    wire at_length_low     = in_valid & ~in_start & window[4];
    wire at_fragment_high  = in_valid & ~in_start & window[5];
    wire at_fragment_low   = in_valid & ~in_start & window[6];
    wire at_protocol       = in_valid & ~in_start & window[7];

    wire ip_src_window    = window[8];
    wire ip_dst_window    = window[9];
    wire arp_src_window   = window[10];
    wire arp_dst_window   = window[11];
    wire arp_fixed_window = window[12];

    wire src_byte = in_valid & ~in_start & ((is_ipv4 & ip_src_window) | (is_arp & arp_src_window));
    wire dst_byte = in_valid & ~in_start & ((is_ipv4 & ip_dst_window) | (is_arp & arp_dst_window));

    always @(posedge rx_clk) begin
        if (in_valid && in_start) begin
            is_ipv4   <= 1'b0;
            is_arp    <= 1'b0;
            nonfirst  <= 1'b0;
            protocol  <= 8'd0;
            arp_bad   <= 1'b0;
        end else begin
            if (at_ethertype_high)
                ethertype_high <= in_data;
            if (at_ethertype_low) begin
                is_ipv4 <= ({ethertype_high, in_data} == ETHERTYPE_IPV4);
                is_arp  <= ({ethertype_high, in_data} == ETHERTYPE_ARP);
            end
            if (at_version) begin
                version <= in_data[7:4];
                ihl     <= in_data[3:0];
            end
            if (at_length_high)
                total_length[15:8] <= in_data;
            if (at_length_low)
                total_length[7:0]  <= in_data;
            if (at_fragment_high)
                fragment_high <= in_data[4:0];
            if (at_fragment_low)
                nonfirst <= is_ipv4 & ({fragment_high, in_data} != 13'd0);
            if (at_protocol && is_ipv4)
                protocol <= in_data;
        end

        if (src_byte)
            src_addr <= {src_addr[23:0], in_data};
        if (dst_byte)
            dst_addr <= {dst_addr[23:0], in_data};
        if (arp_miss)
            arp_bad <= 1'b1;
    end

    // A fixed ARP byte that differs is registered before it sets arp_bad.
    // Decoded into arp_bad's own set and clear, the compare had a control
    // set of its own, and its flip-flop was placed up to 40 tiles from the
    // compare. The last fixed byte is at offset 19 and the checks are read
    // at the end of a frame of at least 64 bytes, so the cycle is free.
    always @(posedge rx_clk)
        if (in_valid && !in_start && is_arp && arp_fixed_window && in_data != arp_expected)
            arp_miss <= 1'b1;
        else
            arp_miss <= 1'b0;

    // ------------------------------------------------------------------------
    // IPv4 header walk and checksum
    // ------------------------------------------------------------------------

    // The options are skipped by counting IHL * 4 header bytes from offset
    // 14, so the L4 header starts wherever the IPv4 header ends.
    wire ip_first_byte = at_version & is_ipv4;
    wire [15:0] checksum_term = position[0] ? {8'd0, in_data} : {in_data, 8'd0};

    always @(posedge rx_clk)
        if (in_valid && in_start) begin
            in_ip_header <= 1'b0;
            in_l4        <= 1'b0;
        end else if (ip_first_byte) begin
            in_ip_header <= 1'b1;
            header_left  <= {in_data[3:0], 2'b00} - 6'd1;
            checksum     <= {5'd0, in_data, 8'd0};
        end else if (in_valid && in_ip_header) begin
            checksum    <= checksum + {5'd0, checksum_term};
            header_left <= header_left - 6'd1;
            if (header_left == 6'd1) begin
                in_ip_header <= 1'b0;
                in_l4        <= 1'b1;
            end
        end

    // The L4 fields are captured apart from the header walk. in_l4 is never
    // set at offset 14 or inside the IPv4 header, so only the frame start
    // takes priority and the enables stay a few levels deep.
    wire l4_byte = in_valid & ~in_start & in_l4;

    always @(posedge rx_clk)
        if (in_valid && in_start) begin
            l4_offset <= 4'd0;
            src_port  <= 16'd0;
            dst_port  <= 16'd0;
            tcp_flags <= 4'd0;
            icmp_echo <= 1'b0;
        end else if (l4_byte) begin
            if (l4_offset != 4'd15)
                l4_offset <= l4_offset + 4'd1;

            if (l4_used)
                case (l4_offset)
                    4'd0: begin
                        src_port[15:8] <= in_data;
                        if (is_icmp) begin
                            dst_port[15:8] <= in_data;
                            icmp_echo      <= (in_data == ICMP_ECHO_REQUEST) |
                                              (in_data == ICMP_ECHO_REPLY);
                        end
                    end
                    4'd1: begin
                        src_port[7:0] <= in_data;
                        if (is_icmp)
                            dst_port[7:0] <= in_data;
                    end
                    4'd2: if (!is_icmp) dst_port[15:8] <= in_data;
                    4'd3: if (!is_icmp) dst_port[7:0]  <= in_data;
                    4'd4: if (icmp_echo) begin
                        src_port[15:8] <= in_data;
                        dst_port[15:8] <= in_data;
                    end
                    4'd5: if (icmp_echo) begin
                        src_port[7:0] <= in_data;
                        dst_port[7:0] <= in_data;
                    end
                    4'd13: if (is_tcp)
                        tcp_flags <= {in_data[1], in_data[4], in_data[0], in_data[2]};
                    default: ;
                endcase
        end

    // ------------------------------------------------------------------------
    // Registered checks
    // ------------------------------------------------------------------------

    // Each check settles a few cycles after its last field, well before the
    // four FCS bytes of any frame whose lengths are consistent have passed.
    reg  [16:0] fold_once;
    wire [15:0] fold_twice = fold_once[15:0] + {15'd0, fold_once[16]};

    wire [15:0] header_bytes = {10'd0, ihl, 2'b00};
    reg  [15:0] l4_needed;

    always @(*)
        if (is_tcp)
            l4_needed = 16'd14;
        else if (is_udp)
            l4_needed = 16'd4;
        else if (is_icmp)
            l4_needed = icmp_echo ? 16'd6 : 16'd2;
        else
            l4_needed = 16'd0;

    reg        checksum_ok;
    reg        total_short;
    reg [15:0] l4_limit;
    reg        l4_short;
    reg [16:0] total_limit;

    always @(posedge rx_clk) begin
        fold_once   <= {1'b0, checksum[15:0]} + {12'd0, checksum[20:16]};
        checksum_ok <= (fold_twice == 16'hFFFF);
        total_short <= (total_length < header_bytes);
        l4_limit    <= header_bytes + l4_needed;
        l4_short    <= (total_length < l4_limit);
        total_limit <= {1'b0, total_length} + 17'd16;
    end

    // The check bits are registered once more, so the frame end sees them as
    // flip-flops. Bytes present = frame length - 18 = index of the last byte
    // - 17. The length check is taken on the byte before the last one, where
    // total_length + 16 > index means total_length + 17 > index + 1.
    reg checks_bad;
    reg bytes_missing;

    always @(posedge rx_clk) begin
        checks_bad <= is_ipv4 ? (version != 4'd4) | (ihl < 4'd5) | total_short |
                                (l4_used & l4_short) :
                      is_arp  ? arp_bad :
                                1'b1;
        if (in_valid)
            bytes_missing <= (total_limit > {6'd0, position});
    end

    // The checksum settles three cycles after the last header byte and is
    // read directly, because a frame with consistent lengths can end four
    // cycles after that byte.
    wire parse_bad = checks_bad | (is_ipv4 & (~checksum_ok | bytes_missing));

    // ------------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------------

    reg l4_valid;
    wire frame_last = in_valid & in_end;

    // Configuration values equal to the reset values
    initial begin
        frame_end    = 1'b0;
        frame_status = STATUS_GOOD;
    end

    always @(posedge rx_clk or posedge rx_rst)
        if (rx_rst) begin
            frame_valid  <= 1'b0;
            frame_start  <= 1'b0;
            frame_end    <= 1'b0;
            frame_good   <= 1'b0;
            frame_status <= STATUS_GOOD;
            l4_valid     <= 1'b0;
        end else begin
            frame_valid <= in_valid;
            frame_start <= in_valid & in_start;
            frame_end   <= frame_last;
            frame_good  <= frame_last & (in_status == STATUS_GOOD) & ~parse_bad;
            if (frame_last) begin
                frame_status <= (in_status != STATUS_GOOD) ? in_status :
                                parse_bad                  ? STATUS_HEADER :
                                                             STATUS_GOOD;
                l4_valid     <= l4_used & ~l4_short;
            end
        end

    always @(posedge rx_clk) begin
        frame_data <= in_data;
        if (frame_last)
            frame_length <= in_length;
    end

    // ------------------------------------------------------------------------
    // Header record
    // ------------------------------------------------------------------------

    assign header[`HDR_TAG]       = {`TAG_WIDTH{1'b0}};
    assign header[`HDR_IS_ARP]    = is_arp;
    assign header[`HDR_NONFIRST]  = nonfirst;
    assign header[`HDR_L4_VALID]  = l4_valid;
    assign header[`HDR_TCP_FLAGS] = tcp_flags;
    assign header[`HDR_VLAN]      = 12'd0;
    assign header[`HDR_PROTOCOL]  = protocol;
    assign header[`HDR_SRC_ADDR]  = src_addr;
    assign header[`HDR_DST_ADDR]  = dst_addr;
    assign header[`HDR_SRC_PORT]  = src_port;
    assign header[`HDR_DST_PORT]  = dst_port;
    assign header[5:0]            = 6'd0;

endmodule
