// ============================================================================
// connection_hash.v
// Keyed four-round hash of a connection key, pipelined
// ============================================================================

`include "hcfw_defs.vh"

// HASH_OVERRIDE = 1 replaces the hash by key bits for simulation, so that a
// testbench can place keys in chosen buckets: primary = key[16:0] and
// secondary = key[48:32], with the same rule for equal buckets.

module connection_hash #(
    parameter TAG_WIDTH     = 8,
    parameter HASH_OVERRIDE = 0
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire [127:0]          secret,
    input  wire                  in_valid,
    input  wire                  in_path,
    input  wire [`KEY_WIDTH-1:0] in_key,
    input  wire [TAG_WIDTH-1:0]  in_tag,
    output wire                  out_valid,
    output wire [16:0]           out_primary,
    output wire [16:0]           out_secondary,
    output wire [TAG_WIDTH-1:0]  out_tag
);

    // ------------------------------------------------------------------------
    // Round function
    // ------------------------------------------------------------------------

    function [3:0] sbox;
        input [3:0] nibble;
        case (nibble)
            4'h0: sbox = 4'hC;  4'h1: sbox = 4'h5;  4'h2: sbox = 4'h6;  4'h3: sbox = 4'hB;
            4'h4: sbox = 4'h9;  4'h5: sbox = 4'h0;  4'h6: sbox = 4'hA;  4'h7: sbox = 4'hD;
            4'h8: sbox = 4'h3;  4'h9: sbox = 4'hE;  4'hA: sbox = 4'hF;  4'hB: sbox = 4'h8;
            4'hC: sbox = 4'h4;  4'hD: sbox = 4'h7;  4'hE: sbox = 4'h1;  default: sbox = 4'h2;
        endcase
    endfunction

    function [127:0] rotate_left;
        input [127:0] value;
        input integer amount;
        rotate_left = (value << amount) | (value >> (128 - amount));
    endfunction

    function [127:0] round;
        input [127:0] x;
        input [127:0] round_key;
        input [7:0]   constant;
        reg   [127:0] s;
        reg   [127:0] t;
        integer       n;
        begin
            for (n = 0; n < 32; n = n + 1)
                s[4*n +: 4] = sbox(x[4*n +: 4]);
            t     = s ^ rotate_left(s, 29) ^ rotate_left(s, 71);
            round = t ^ round_key ^ {constant, 120'd0};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Pipeline: whitening, then one round per stage
    // ------------------------------------------------------------------------

    reg [127:0]          x        [0:4];
    reg [4:0]            valid;
    reg [TAG_WIDTH-1:0]  tag      [0:4];
    reg [48:0]           override [0:4];

    integer i;

    always @(posedge clk) begin
        x[0]        <= {9'd0, in_path, in_key} ^ secret;
        tag[0]      <= in_tag;
        override[0] <= in_key[48:0];
        x[1]        <= round(x[0], rotate_left(secret, 32),  8'd1);
        x[2]        <= round(x[1], rotate_left(secret, 64),  8'd2);
        x[3]        <= round(x[2], rotate_left(secret, 96),  8'd3);
        x[4]        <= round(x[3], secret,                   8'd4);
        for (i = 1; i < 5; i = i + 1) begin
            tag[i]      <= tag[i-1];
            override[i] <= override[i-1];
        end
    end

    always @(posedge clk)
        if (rst)
            valid <= 5'd0;
        else
            valid <= {valid[3:0], in_valid};

    // ------------------------------------------------------------------------
    // Bucket pair
    // ------------------------------------------------------------------------

    wire [16:0] primary   = HASH_OVERRIDE ? override[4][16:0]  : x[4][16:0];
    wire [16:0] secondary = HASH_OVERRIDE ? override[4][48:32] : x[4][48:32];

    assign out_valid     = valid[4];
    assign out_primary   = primary;
    assign out_secondary = (secondary == primary) ? secondary ^ 17'd1 : secondary;
    assign out_tag       = tag[4];

endmodule
