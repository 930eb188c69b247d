// ============================================================================
// mdio_phy.sv
// Clause 22 management responder of the PHY stubs
// ============================================================================

`timescale 1ns / 1ps

module mdio_phy (
    input  wire mdc,
    inout  wire mdio
);

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    // Every PHY address answers. A register resets to {address, register}
    // in its low bits, so a read shows which register answered.
    logic [15:0] registers [0:31][0:31];
    integer      log_file;
    string       folder;

    initial begin
        for (int address = 0; address < 32; address++)
            for (int register = 0; register < 32; register++)
                registers[address][register] = 16'hA000 | 16'(address << 5) | 16'(register);
        if (!$value$plusargs("case=%s", folder))
            folder = ".";
        log_file = $fopen({folder, "/mdio.log"}, "w");
    end

    // A fork of a snapshot run logs into its case folder
    always @(tb_pkg::refolder) begin
        $fclose(log_file);
        log_file = $fopen({tb_pkg::folder, "/mdio.log"}, "a");
    end

    // ------------------------------------------------------------------------
    // Frame decoder
    // ------------------------------------------------------------------------

    reg          drive_enable = 1'b0;
    reg          drive_value  = 1'b1;
    assign mdio = drive_enable ? drive_value : 1'bz;

    integer      ones      = 0;
    integer      position  = -1;
    logic [13:0] command   = 14'd0;
    logic [15:0] data      = 16'd0;
    logic [4:0]  phy       = 5'd0;
    logic [4:0]  register  = 5'd0;
    bit          reading;

    // The station samples MDIO on the rising edge of MDC, so the responder
    // changes its output 10 ns after each rising edge.
    always @(posedge mdc) begin : decode
        logic sample;
        sample = mdio;
        if (position < 0) begin
            if (sample === 1'b1)
                ones = ones + 1;
            else if (ones >= 32) begin
                position = 1;
                command  = {13'd0, sample};
            end else
                ones = 0;
        end else begin
            position = position + 1;
            if (position <= 14) begin
                command = {command[12:0], sample};
            end
            if (position == 14) begin
                reading  = (command[13:12] == 2'b01) && (command[11:10] == 2'b10);
                phy      = command[9:5];
                register = command[4:0];
                if (command[13:12] != 2'b01 || command[11:10] == 2'b00 || command[11:10] == 2'b11) begin
                    $fdisplay(log_file, "X %0.3f bad frame %b", $realtime, command);
                    position = -1;
                    ones = 0;
                end
            end
            if (position == 15 && reading) begin
                #10 drive_enable = 1'b1;
                drive_value = 1'b0;
                data = registers[phy][register];
            end
            if (position >= 16 && position <= 31 && reading) begin
                #10 drive_value = data[31 - position];
            end
            if (position >= 17 && position <= 32 && !reading) begin
                data = {data[14:0], sample};
            end
            if (position == 32) begin
                #10 drive_enable = 1'b0;
                if (reading)
                    $fdisplay(log_file, "R %0.3f %02x %02x %04x", $realtime, phy, register,
                              registers[phy][register]);
                else begin
                    registers[phy][register] = data;
                    $fdisplay(log_file, "W %0.3f %02x %02x %04x", $realtime, phy, register, data);
                end
                $fflush(log_file);
                position = -1;
                ones = 0;
            end
        end
    end

endmodule
