// ============================================================================
// ingress_frame_ram.v
// 8 KB frame store, byte write, word read, two clocks
// ============================================================================

// Four byte lanes of 2048 x 8, one block RAM each. Byte address a goes to lane
// a[1:0], row a[12:2]; lane 0 is the first byte of a word and reads out in
// bits 31:24. The output register of the block RAM is used, so read data
// follows its address by two cycles.

module ingress_frame_ram (
    input  wire        write_clk,
    input  wire        write_enable,
    input  wire [12:0] write_address,
    input  wire [7:0]  write_data,

    input  wire        read_clk,
    input  wire        read_enable,
    input  wire [10:0] read_address,
    output wire [31:0] read_data
);

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : byte_lane
            reg [7:0] memory [0:2047];
            reg [7:0] data_read;
            reg [7:0] data_out;

            always @(posedge write_clk)
                if (write_enable && write_address[1:0] == lane)
                    memory[write_address[12:2]] <= write_data;

            always @(posedge read_clk) begin
                if (read_enable)
                    data_read <= memory[read_address];
                data_out <= data_read;
            end

            assign read_data[31-8*lane -: 8] = data_out;
        end
    endgenerate

endmodule
