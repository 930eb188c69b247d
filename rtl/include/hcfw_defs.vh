// ============================================================================
// hcfw_defs.vh
// Record layouts, codes and constants shared by all units
// ============================================================================

`ifndef HCFW_DEFS_VH
`define HCFW_DEFS_VH

// ----------------------------------------------------------------------------
// Ports and roles
// ----------------------------------------------------------------------------

`define ROLE_T              2'd0
`define ROLE_U              2'd1
`define ROLE_P              2'd2
`define ROLE_C              2'd3
`define ROLE_I              1'b0
`define ROLE_O              1'b1

// ----------------------------------------------------------------------------
// Rule actions, egress selectors, lookup kinds
// ----------------------------------------------------------------------------

`define ACTION_DROP         2'd0
`define ACTION_FORWARD      2'd1
`define ACTION_BYPASS       2'd2
`define ACTION_ACCEPT       2'd3

`define EGRESS_DROP         2'd0
`define EGRESS_DEFAULT      2'd1
`define EGRESS_OTHER        2'd2

`define KIND_NONE           2'd0
`define KIND_INSIDE         2'd1
`define KIND_OUTSIDE        2'd2

// ----------------------------------------------------------------------------
// Drop reasons
// ----------------------------------------------------------------------------

`define REASON_NONE         4'd0
`define REASON_RULE         4'd1
`define REASON_DEFAULT      4'd2
`define REASON_NO_STATE     4'd3
`define REASON_TABLE_FULL   4'd4
`define REASON_LIMITER      4'd5
`define REASON_STATE_RESET  4'd6
`define REASON_FRAGMENT     4'd7
`define REASON_BAD_ACTION   4'd8
`define REASON_LATE         4'd9
`define REASON_NEWER        4'd10
`define REASON_BYPASS_FULL  4'd11
`define REASON_EGRESS_DOWN  4'd12

// ----------------------------------------------------------------------------
// Tag
// ----------------------------------------------------------------------------

`define TAG_WIDTH           15
`define SEQ_WIDTH           12
`define TAG_PORT            14:12
`define TAG_SEQ             11:0

// ----------------------------------------------------------------------------
// Header record, rx_n to core
// ----------------------------------------------------------------------------

`define HDR_WIDTH           144
`define HDR_TAG             143:129
`define HDR_PORT            143:141
`define HDR_SEQ             140:129
`define HDR_IS_ARP          128
`define HDR_NONFIRST        127
`define HDR_L4_VALID        126
`define HDR_TCP_FLAGS       125:122
`define HDR_SYN             125
`define HDR_ACK             124
`define HDR_FIN             123
`define HDR_RST             122
`define HDR_VLAN            121:110
`define HDR_PROTOCOL        109:102
`define HDR_SRC_ADDR        101:70
`define HDR_DST_ADDR        69:38
`define HDR_SRC_PORT        37:22
`define HDR_DST_PORT        21:6

// ----------------------------------------------------------------------------
// Rule word, lane RAM
// ----------------------------------------------------------------------------

`define RULE_WIDTH          180
`define RULE_VALID          0
`define RULE_PORT_MASK      4:1
`define RULE_MATCH_IPV4     5
`define RULE_MATCH_ARP      6
`define RULE_PROTOCOL_ANY   7
`define RULE_PROTOCOL       15:8
`define RULE_SRC_ADDR       47:16
`define RULE_SRC_LENGTH     53:48
`define RULE_DST_ADDR       85:54
`define RULE_DST_LENGTH     91:86
`define RULE_SRC_PORT_LOW   107:92
`define RULE_SRC_PORT_HIGH  123:108
`define RULE_DST_PORT_LOW   139:124
`define RULE_DST_PORT_HIGH  155:140
`define RULE_ACTION         157:156
`define RULE_VLAN           169:158
`define RULE_VLAN_ANY       170

`define RULES_PER_LIST      128
`define LANES_TOTAL         16

// ----------------------------------------------------------------------------
// Rule image
// ----------------------------------------------------------------------------

`define IMAGE_MAGIC         16'h4846
`define IMAGE_FORMAT        8'h01
`define IMAGE_HEADER_BYTES  16
`define IMAGE_RULE_BYTES    24
`define IMAGE_LENGTH_A      16'd6164
`define IMAGE_LENGTH_B      16'd12308

`define NACK_COUNT          4'd1
`define NACK_VARIANT        4'd2
`define NACK_LENGTH         4'd3
`define NACK_CRC            4'd4
`define NACK_INCOMPLETE     4'd5
`define NACK_BUSY           4'd6
`define NACK_FORMAT         4'd7

// ----------------------------------------------------------------------------
// Lookup request, core to state
// ----------------------------------------------------------------------------

`define REQ_WIDTH           176
`define REQ_TAG             175:161
`define REQ_KIND            160:159
`define REQ_EGRESS          158:157
`define REQ_REASON          156:153
`define REQ_PATH            152
`define REQ_TCP_FLAGS       151:148
`define REQ_SYN             151
`define REQ_ACK             150
`define REQ_FIN             149
`define REQ_RST             148
`define REQ_OPENER          147
`define REQ_RULE_INDEX      146:140
`define REQ_RULE_HIT        139
`define REQ_KEY             117:0

`define KEY_WIDTH           118
`define KEY_VLAN            117:106
`define KEY_LINK            105:104
`define KEY_PROTOCOL        103:96
`define KEY_INSIDE_ADDR     95:64
`define KEY_OUTSIDE_ADDR    63:32
`define KEY_INSIDE_PORT     31:16
`define KEY_OUTSIDE_PORT    15:0

// ----------------------------------------------------------------------------
// Verdict, state to core to tx
// ----------------------------------------------------------------------------

`define VER_WIDTH           24
`define VER_TAG             23:9
`define VER_PORT            23:21
`define VER_SEQ             20:9
`define VER_EGRESS          8:7
`define VER_REASON          6:3

// ----------------------------------------------------------------------------
// Connection entry
// ----------------------------------------------------------------------------

`define ENTRY_PARITY        71
`define ENTRY_VALID         70
`define ENTRY_PATH          69
`define ENTRY_TCP_STATE     68:66
`define ENTRY_LAST_SEEN     65:51
`define ENTRY_SECONDARY     50
`define ENTRY_OVERFLOW      49:47
`define ENTRY_FINGERPRINT   46:0
`define ENTRY_KEY_HIGH      70:0

`define FINGERPRINT_WIDTH   47
`define BUCKET_WIDTH        17
`define SRAM_ADDR_WIDTH     19
`define SRAM_DATA_WIDTH     72

`define TCP_UNUSED          3'd0
`define TCP_OPEN            3'd1
`define TCP_SYN_SENT        3'd2
`define TCP_ESTABLISHED     3'd3
`define TCP_FIN_IN          3'd4
`define TCP_FIN_OUT         3'd5
`define TCP_CLOSING         3'd6

// ----------------------------------------------------------------------------
// Frame limits and timing
// ----------------------------------------------------------------------------

`define FRAME_MIN_BYTES     64
`define FRAME_MAX_BYTES     2000
`define VERDICT_TIMEOUT_TX  2500

`endif
