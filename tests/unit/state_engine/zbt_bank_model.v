// ============================================================================
// zbt_bank_model.v
// Pipelined ZBT bank, 512K x 72, behavioural
// ============================================================================

`timescale 1ps/1ps

// A command is registered on a rising edge n. For a read the bank leaves
// high impedance T_CLZ after edge n+1, drives valid data from T_CO after edge
// n+1 until T_OH after edge n+2, and returns to high impedance T_CHZ after
// edge n+2 unless the next read follows. Write data is sampled at edge n+2.
// The model counts an error for a read of a word whose write data has not
// yet arrived, and for words read before any write.

module zbt_bank_model #(
    parameter integer T_CO  = 3200,
    parameter integer T_OH  = 1000,
    parameter integer T_CLZ = 1000,
    parameter integer T_CHZ = 3000
) (
    input  wire        clk,
    input  wire [18:0] address,
    inout  wire [71:0] dq,
    input  wire        we_n,
    input  wire        adv_ld_n,
    input  wire        ce_n,
    input  wire        oe_n,
    output reg         driving
);

    reg [71:0] memory [0:524287];
    reg        written [0:524287];

    reg        stage1_valid;
    reg        stage1_write;
    reg [18:0] stage1_address;
    reg        stage2_valid;
    reg        stage2_write;
    reg [18:0] stage2_address;

    reg [71:0] out_data;
    reg        pending;
    reg        was_pending;
    reg [71:0] pending_data;

    integer    hazards;
    integer    unwritten_reads;
    integer    writes;
    integer    n;

    initial begin
        for (n = 0; n < 524288; n = n + 1) begin
            memory[n]  = {72{1'bx}};
            written[n] = 1'b0;
        end
        stage1_valid    = 1'b0;
        stage2_valid    = 1'b0;
        stage1_write    = 1'b0;
        stage2_write    = 1'b0;
        stage1_address  = 19'd0;
        stage2_address  = 19'd0;
        driving         = 1'b0;
        pending         = 1'b0;
        was_pending     = 1'b0;
        out_data        = 72'd0;
        hazards         = 0;
        unwritten_reads = 0;
        writes          = 0;
    end

    assign dq = driving ? out_data : {72{1'bz}};

    wire command = !ce_n && !adv_ld_n;

    always @(posedge clk) begin
        // write data of the write registered two edges ago
        if (stage2_valid && stage2_write) begin
            memory[stage2_address]  <= dq;
            written[stage2_address] <= 1'b1;
            writes = writes + 1;
        end

        // a read registered now must not meet a write whose data is pending
        if (command && we_n && stage1_valid && stage1_write && stage1_address == address)
            hazards = hazards + 1;

        // read registered at the previous edge drives after this edge
        was_pending = pending;
        pending     = stage1_valid && !stage1_write;
        if (pending) begin
            if (!written[stage1_address] &&
                !(stage2_valid && stage2_write && stage2_address == stage1_address))
                unwritten_reads = unwritten_reads + 1;
            pending_data = (stage2_valid && stage2_write && stage2_address == stage1_address)
                           ? dq : memory[stage1_address];
        end

        stage2_valid   <= stage1_valid;
        stage2_write   <= stage1_write;
        stage2_address <= stage1_address;
        stage1_valid   <= command;
        stage1_write   <= !we_n;
        stage1_address <= address;

        // The value between T_CLZ and T_CO is not defined; the old word stands
        // for it.
        fork
            begin
                if (pending) begin
                    #(T_CLZ);
                    driving = 1'b1;
                    #(T_CO - T_CLZ);
                    out_data = pending_data;
                end else if (was_pending) begin
                    #(T_CHZ);
                    driving = 1'b0;
                end
            end
        join_none
    end

endmodule
