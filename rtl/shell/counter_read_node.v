// ============================================================================
// counter_read_node.v
// Pipelined read node beside one group of held counters
// ============================================================================

module counter_read_node #(
    parameter KIND       = "PORTS",
    parameter FIRST_PORT = 0,
    parameter LAST       = 0,
    parameter WORDS      = (KIND == "CORE") ? 40 : 56
) (
    input  wire                clk,
    input  wire                rst,

    input  wire                read_in,
    input  wire [15:0]         address_in,
    output reg                 read_out,
    output reg  [15:0]         address_out,

    input  wire                data_valid_in,
    input  wire [31:0]         data_in,
    output reg                 data_valid_out,
    output reg  [31:0]         data_out,

    input  wire [WORDS*32-1:0] words
);

    localparam SLOTS       = 64;
    localparam GROUP_SLOTS = (KIND == "CORE") ? 8 : 16;
    localparam GROUPS      = SLOTS / GROUP_SLOTS;
    localparam HALF        = FIRST_PORT / 4;

    // ------------------------------------------------------------------------
    // Slots
    // ------------------------------------------------------------------------

    // A PORTS node takes words = {tx counters, rx counters} of ports
    // FIRST_PORT to FIRST_PORT + 3, and port k owns slots 16k to 16k + 15 (rx
    // counters 0 to 6, then tx counters 0 to 6). A CORE node takes words =
    // {global counters, verdict counters}, with verdict counter v of port p in
    // slot 4p + v and global counter i in slot 32 + i.
    wire [SLOTS*32-1:0] slots;

    genvar k;
    generate
        if (KIND == "CORE") begin : core_slots
            assign slots = {{(SLOTS - WORDS) * 32{1'b0}}, words};
        end else begin : port_slots
            for (k = 0; k < 4; k = k + 1) begin : port
                assign slots[k*16*32 +: 16*32] = {64'd0,
                                                  words[(28 + k * 7) * 32 +: 7 * 32],
                                                  words[(k * 7) * 32 +: 7 * 32]};
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    // {hit, slot} of a counter address
    function [6:0] decode;
        input [15:0] address;
        begin
            decode = 7'd0;
            if (KIND == "CORE") begin
                if (address[15:7] == 9'h002)
                    case (address[3:0])
                        4'd9:    decode = {2'b10, address[6:4], 2'd0};
                        4'd10:   decode = {2'b10, address[6:4], 2'd1};
                        4'd11:   decode = {2'b10, address[6:4], 2'd2};
                        4'd15:   decode = {2'b10, address[6:4], 2'd3};
                        default: ;
                    endcase
                if (address[15:3] == 13'h0030)
                    decode = {4'b1100, address[2:0]};
            end else begin
                if (address[15:7] == 9'h002 && address[6] == HALF[0])
                    case (address[3:0])
                        4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8:
                                 decode = {1'b1, address[5:4], address[3:0]};
                        4'd12:   decode = {1'b1, address[5:4], 4'd9};
                        4'd13:   decode = {1'b1, address[5:4], 4'd10};
                        4'd14:   decode = {1'b1, address[5:4], 4'd11};
                        default: ;
                    endcase
                if (address[15:4] == 12'h019 && address[3] == HALF[0])
                    decode = {1'b1, address[2:1], 3'b110, address[0]};
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Pipeline
    // ------------------------------------------------------------------------

    reg [3:0]           read_stage;
    reg                 hit;
    reg [5:0]           slot;
    reg [SLOTS-1:0]     select;
    reg [GROUPS*32-1:0] group_sums;
    reg [GROUPS*32-1:0] group_words;
    reg [31:0]          node_sum;
    reg [31:0]          node_word;

    integer s;
    integer w;
    integer g;

    always @(posedge clk or posedge rst)
        if (rst) begin
            read_out       <= 1'b0;
            read_stage     <= 4'd0;
            data_valid_out <= 1'b0;
        end else begin
            read_out       <= read_in;
            read_stage     <= {read_stage[2:0], read_out};
            data_valid_out <= LAST ? read_stage[3] : data_valid_in;
        end

    // Address and decode
    always @(posedge clk) begin
        address_out <= address_in;
        {hit, slot} <= decode(address_out);
    end

    // One-hot slot select
    always @(posedge clk)
        for (s = 0; s < SLOTS; s = s + 1)
            select[s] <= hit && slot == s[5:0];

    // Word of each group
    always @* begin
        group_sums = {GROUPS*32{1'b0}};
        for (w = 0; w < SLOTS; w = w + 1)
            group_sums[(w / GROUP_SLOTS) * 32 +: 32] = group_sums[(w / GROUP_SLOTS) * 32 +: 32] |
                                                       (slots[w*32 +: 32] & {32{select[w]}});
    end

    always @(posedge clk)
        group_words <= group_sums;

    // Word of the node
    always @* begin
        node_sum = 32'd0;
        for (g = 0; g < GROUPS; g = g + 1)
            node_sum = node_sum | group_words[g*32 +: 32];
    end

    always @(posedge clk)
        node_word <= node_sum;

    // Merge with the next node. A node that does not hold the address adds
    // zero, and only the last node of the chain starts the returned strobe.
    always @(posedge clk)
        data_out <= node_word | (LAST ? 32'd0 : data_in);

endmodule
