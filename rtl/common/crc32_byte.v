// ============================================================================
// crc32_byte.v
// IEEE 802.3 CRC-32, one byte per step, reflected
// ============================================================================

// The register holds the running remainder before the final inversion, so
// a good frame including its FCS leaves the residue 32'hDEBB20E3.

module crc32_byte (
    input  wire [31:0] crc_in,
    input  wire [7:0]  data,
    output wire [31:0] crc_out
);

    function [31:0] step;
        input [31:0] crc;
        input [7:0]  byte_in;
        integer      i;
        reg   [31:0] value;
        begin
            value = crc ^ {24'd0, byte_in};
            for (i = 0; i < 8; i = i + 1)
                value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
            step = value;
        end
    endfunction

    assign crc_out = step(crc_in, data);

endmodule
