// ============================================================================
// zbt_sram.v
// Pipelined ZBT SRAM bank model, two devices
// ============================================================================

`timescale 1ps/1ps

// ----------------------------------------------------------------------------
// One 512K x 36 pipelined ZBT device
// ----------------------------------------------------------------------------

// Byte writes, CKE# and ZZ are strapped active on the board, so every write
// cycle writes all 36 bits and every rising edge is a command edge. The burst
// order pin is taken as strapped for linear bursts.
//
// A read whose address is registered at edge n drives its data from T_CO after
// edge n+1 and holds it until T_OH after edge n+2, so the data is valid at
// edge n+2. A write registered at edge n samples its data at edge n+2. Both
// kinds of access therefore use the same bus slot and need no idle cycle.

module zbt_device #(
    parameter         NAME          = "zbt",
    parameter integer T_CO          = 3200,
    parameter integer T_OH          = 1000,
    parameter integer T_CLZ         = 1000,
    parameter integer T_CHZ         = 3000,
    parameter integer T_SETUP       = 1500,
    parameter integer T_HOLD        = 500,
    parameter integer UNWRITTEN_ERROR = 1
) (
    input  wire        clk,
    input  wire [18:0] address,
    inout  wire [35:0] dq,
    input  wire        we_n,
    input  wire        adv_ld_n,
    input  wire        ce_n,
    input  wire        oe_n
);

    localparam [1:0] OP_IDLE  = 2'd0;
    localparam [1:0] OP_READ  = 2'd1;
    localparam [1:0] OP_WRITE = 2'd2;

    // ------------------------------------------------------------------------
    // Storage and statistics
    // ------------------------------------------------------------------------

    // Icarus has no associative arrays, so it gets a dense array with a map
    // of written words. Verilator keeps only the words that were written.
`ifdef __ICARUS__
    reg   [35:0] memory      [0:524287];
    reg          written_map [0:524287];
`else
    logic [35:0] memory [int unsigned];
`endif
    integer written_words = 0;

    integer error_count     = 0;
    integer read_count      = 0;
    integer write_count     = 0;
    integer unwritten_count = 0;

    // ------------------------------------------------------------------------
    // Input change times
    // ------------------------------------------------------------------------

    realtime control_changed = -1.0e9;
    realtime address_changed = -1.0e9;
    realtime data_changed    = -1.0e9;
    realtime last_edge       = -1.0e9;

    // ------------------------------------------------------------------------
    // Command pipeline
    // ------------------------------------------------------------------------

    reg  [1:0]  op_stage1      = OP_IDLE;
    reg  [18:0] address_stage1 = 19'd0;
    reg  [1:0]  op_stage2      = OP_IDLE;
    reg  [18:0] address_stage2 = 19'd0;
    reg  [1:0]  burst_op       = OP_IDLE;
    reg  [18:0] burst_address  = 19'd0;

    reg         hold_control   = 1'b0;
    reg         hold_address   = 1'b0;
    reg         hold_data      = 1'b0;

    // ------------------------------------------------------------------------
    // Output driver
    // ------------------------------------------------------------------------

    reg         drive_enable = 1'b0;
    reg  [35:0] drive_value  = 36'd0;
    integer     drive_serial = 0;

    reg         next_enable  = 1'b0;
    reg  [35:0] next_value   = 36'd0;
    event       drive_change;

    // The timed processes below leave their change in next_enable and
    // next_value and raise drive_change, and this block applies it in the
    // same time step. Verilator evaluates logic that reads a variable of a
    // timed process after every timed wakeup of the testbench, so the bus
    // resolution behind dq would otherwise run at each of them.
    always @(drive_change) begin
        drive_enable = next_enable;
        drive_value  = next_value;
    end

    assign dq = (drive_enable && !oe_n) ? drive_value : 36'bz;

    // ------------------------------------------------------------------------
    // Error report and input monitors
    // ------------------------------------------------------------------------

    task automatic report(input string message);
        error_count = error_count + 1;
        $error("%s: %s at %0t ps", NAME, message, $realtime);
    endtask

    // Change monitors are written as event loops so that Verilator schedules
    // them as processes and not as combinational logic.
    initial forever begin
        @(ce_n or adv_ld_n or we_n);
        control_changed = $realtime;
        if (hold_control && $realtime >= last_edge)
            report("hold violation on control inputs");
    end

    initial forever begin
        @(address);
        address_changed = $realtime;
        if (hold_address && $realtime >= last_edge)
            report("hold violation on address");
    end

    // ------------------------------------------------------------------------
    // Rising edge
    // ------------------------------------------------------------------------

    always @(posedge clk) begin : edge_process
        logic [1:0]  op_now;
        logic [18:0] address_now;
        logic [35:0] read_value;
        logic        load_cycle;

        last_edge = $realtime;

        // Control setup and decode
        if ($isunknown({ce_n, adv_ld_n}))
            report("unknown CE#/ADV/LD# at clock edge");
        if ($realtime - control_changed < T_SETUP)
            report("setup violation on control inputs");
        hold_control = 1'b1;

        load_cycle = !adv_ld_n && !ce_n;
        if (!adv_ld_n && ce_n) begin
            op_now      = OP_IDLE;
            address_now = 19'd0;
            burst_op    = OP_IDLE;
        end else if (load_cycle) begin
            if ($isunknown({we_n, address}))
                report("unknown WE# or address on a load cycle");
            if ($realtime - address_changed < T_SETUP)
                report("setup violation on address");
            hold_address  = 1'b1;
            op_now        = we_n ? OP_READ : OP_WRITE;
            address_now   = address;
            burst_op      = op_now;
            burst_address = address;
        end else begin
            burst_address[1:0] = burst_address[1:0] + 2'd1;
            op_now      = burst_op;
            address_now = burst_address;
        end

        // Write data phase of the command two edges back
        if (op_stage2 == OP_WRITE) begin
            if (drive_enable && !oe_n)
                report("write data slot while the device drives DQ");
            if ($realtime - data_changed < T_SETUP)
                report("setup violation on write data");
            if ($isunknown(dq))
                report($sformatf("unknown write data %h to word %05h", dq, address_stage2));
            store(address_stage2, dq);
            write_count = write_count + 1;
            hold_data = 1'b1;
        end

        // Read data phase of the command one edge back
        if (op_stage1 == OP_READ) begin
            read_count = read_count + 1;
            if (written(address_stage1)) begin
                read_value = memory[address_stage1];
            end else begin
                read_value = 36'bx;
                unwritten_count = unwritten_count + 1;
                if (UNWRITTEN_ERROR != 0)
                    report($sformatf("read of never-written word %05h", address_stage1));
            end
            schedule_read(read_value, op_stage2 == OP_READ);
        end else if (op_stage2 == OP_READ) begin
            schedule_release();
        end

        op_stage2      = op_stage1;
        address_stage2 = address_stage1;
        op_stage1      = op_now;
        address_stage1 = address_now;

        fork
            begin
                #(T_HOLD);
                hold_control = 1'b0;
                hold_address = 1'b0;
                hold_data    = 1'b0;
            end
        join_none
    end

    // ------------------------------------------------------------------------
    // Output timing
    // ------------------------------------------------------------------------

    // Each scheduled change carries the serial number of the edge that made
    // it, so a late event of an older edge never overwrites a newer one.
    task automatic schedule_read(input logic [35:0] value, input logic was_driving);
        integer serial;
        drive_serial = drive_serial + 1;
        serial       = drive_serial;
        fork
            begin
                if (was_driving) begin
                    #(T_OH);
                    if (serial == drive_serial) begin
                        next_value = 36'bx;
                        -> drive_change;
                    end
                    #(T_CO - T_OH);
                end else begin
                    #(T_CLZ);
                    if (serial == drive_serial) begin
                        next_value  = 36'bx;
                        next_enable = 1'b1;
                        -> drive_change;
                    end
                    #(T_CO - T_CLZ);
                end
                if (serial == drive_serial) begin
                    next_value = value;
                    -> drive_change;
                end
            end
        join_none
    endtask

    task automatic schedule_release();
        integer serial;
        drive_serial = drive_serial + 1;
        serial       = drive_serial;
        fork
            begin
                #(T_OH);
                if (serial == drive_serial) begin
                    next_value = 36'bx;
                    -> drive_change;
                end
                #(T_CHZ - T_OH);
                if (serial == drive_serial) begin
                    next_enable = 1'b0;
                    -> drive_change;
                end
            end
        join_none
    endtask

    // ------------------------------------------------------------------------
    // Data bus changes and contention
    // ------------------------------------------------------------------------

    // The bus value is compared with the device's own drive. A second driver
    // shows as X in a four-state simulator and as a bit-wise OR in Verilator.
    // Built with --x-assign 0, the invalid window drives zeros in Verilator,
    // so contention there shows as well. In a four-state simulator a second
    // driver during the invalid window is not seen.
    initial forever begin
        @(dq);
        if (!(drive_enable && !oe_n)) begin
            data_changed = $realtime;
            if (hold_data && $realtime >= last_edge)
                report("hold violation on write data");
        end
    end

    // The comparison waits one step so that the bus has settled after a
    // change of the device's own drive.
    initial forever begin
        @(dq or drive_enable or drive_value or oe_n);
        fork
            begin
                #1;
                if (drive_enable && !oe_n && dq !== drive_value)
                    report($sformatf("contention on DQ, device drives %h, bus %h",
                                     drive_value, dq));
            end
        join_none
    end

    // ------------------------------------------------------------------------
    // Testbench access
    // ------------------------------------------------------------------------

    function automatic bit written(input int unsigned word);
`ifdef __ICARUS__
        return written_map[word] === 1'b1;
`else
        return memory.exists(word);
`endif
    endfunction

    task automatic store(input int unsigned word, input logic [35:0] value);
        if (!written(word))
            written_words = written_words + 1;
`ifdef __ICARUS__
        written_map[word] = 1'b1;
`endif
        memory[word] = value;
    endtask

    function automatic logic [35:0] peek(input int unsigned word);
        return written(word) ? memory[word] : 36'bx;
    endfunction

endmodule

// ----------------------------------------------------------------------------
// Bank of two devices, 512K x 72
// ----------------------------------------------------------------------------

module zbt_sram #(
    parameter integer T_CO            = 3200,
    parameter integer T_OH            = 1000,
    parameter integer T_CLZ           = 1000,
    parameter integer T_CHZ           = 3000,
    parameter integer T_SETUP         = 1500,
    parameter integer T_HOLD          = 500,
    parameter integer UNWRITTEN_ERROR = 1
) (
    input  wire [1:0]  sram_clk,
    input  wire [18:0] sram_a,
    inout  wire [71:0] sram_dq,
    input  wire        sram_we_n,
    input  wire        sram_adv_ld_n,
    input  wire        sram_ce_n,
    input  wire        sram_oe_n
);

    zbt_device #(
        .NAME            ("sram0"),
        .T_CO            (T_CO),
        .T_OH            (T_OH),
        .T_CLZ           (T_CLZ),
        .T_CHZ           (T_CHZ),
        .T_SETUP         (T_SETUP),
        .T_HOLD          (T_HOLD),
        .UNWRITTEN_ERROR (UNWRITTEN_ERROR)
    ) device0 (
        .clk      (sram_clk[0]),
        .address  (sram_a),
        .dq       (sram_dq[35:0]),
        .we_n     (sram_we_n),
        .adv_ld_n (sram_adv_ld_n),
        .ce_n     (sram_ce_n),
        .oe_n     (sram_oe_n)
    );

    zbt_device #(
        .NAME            ("sram1"),
        .T_CO            (T_CO),
        .T_OH            (T_OH),
        .T_CLZ           (T_CLZ),
        .T_CHZ           (T_CHZ),
        .T_SETUP         (T_SETUP),
        .T_HOLD          (T_HOLD),
        .UNWRITTEN_ERROR (UNWRITTEN_ERROR)
    ) device1 (
        .clk      (sram_clk[1]),
        .address  (sram_a),
        .dq       (sram_dq[71:36]),
        .we_n     (sram_we_n),
        .adv_ld_n (sram_adv_ld_n),
        .ce_n     (sram_ce_n),
        .oe_n     (sram_oe_n)
    );

    function automatic logic [71:0] peek(input int unsigned word);
        return {device1.peek(word), device0.peek(word)};
    endfunction

    function automatic integer error_count();
        return device0.error_count + device1.error_count;
    endfunction

endmodule
