// ============================================================================
// tb_sram_ctrl.sv
// SRAM controller pins, read return and state resets
// ============================================================================

`timescale 1ps/1ps

module tb_sram_ctrl;

    // The bank clock lags by the phase of the state PLL, 81 degrees.
    localparam integer PERIOD       = 11111;
    localparam integer LAG          = 2500;
    localparam integer READ_LATENCY = 7;
    localparam integer PIN_CYCLES   = 3;
    localparam integer DATA_CYCLES  = 5;
    localparam integer MAX_CYCLES   = 8192;
    localparam integer WORDS        = 256;

    integer errors   = 0;
    integer reported = 0;
    bit     inject_error;
    bit     read_after_write;

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            errors = errors + 1;
            if (reported < 20) begin
                reported = reported + 1;
                $display("ERROR: %s at %0t", what, $time);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    reg state_clk        = 1'b0;
    reg sram_clk_shifted = 1'b0;
    reg state_rst        = 1'b1;

    always #(PERIOD / 2) state_clk = ~state_clk;

    always @(posedge state_clk) begin
        #(LAG);
        sram_clk_shifted = 1'b1;
    end

    always @(negedge state_clk) begin
        #(LAG);
        sram_clk_shifted = 1'b0;
    end

    integer cycle = 0;

    always @(posedge state_clk)
        cycle <= cycle + 1;

    // ------------------------------------------------------------------------
    // Controller and bank
    // ------------------------------------------------------------------------

    reg         command_valid   = 1'b0;
    reg         command_write   = 1'b0;
    reg  [18:0] command_address = 19'd0;
    reg  [71:0] command_data    = 72'd0;
    wire        read_valid;
    wire [71:0] read_data;

    wire [18:0] sram_a;
    wire [71:0] controller_dq;
    wire [71:0] bank_dq;
    wire        sram_we_n;
    wire        sram_adv_ld_n;
    wire        sram_ce_n;
    wire        sram_oe_n;
    wire [1:0]  sram_clk;

    sram_ctrl #(
        .READ_LATENCY (READ_LATENCY)
    ) dut (
        .state_clk        (state_clk),
        .state_rst        (state_rst),
        .sram_clk_shifted (sram_clk_shifted),
        .command_valid    (command_valid),
        .command_write    (command_write),
        .command_address  (command_address),
        .command_data     (command_data),
        .read_valid       (read_valid),
        .read_data        (read_data),
        .sram_a           (sram_a),
        .sram_dq          (controller_dq),
        .sram_we_n        (sram_we_n),
        .sram_adv_ld_n    (sram_adv_ld_n),
        .sram_ce_n        (sram_ce_n),
        .sram_oe_n        (sram_oe_n),
        .sram_clk         (sram_clk)
    );

    // Each data pin reaches the bank through a resistive switch, like a
    // series resistor on the board. A side's own drive then shows at strong
    // strength on its own net only, so a drive of the controller is seen
    // even while the bank drives, where a plain four-state bus would show X
    // for both drivers and for the bank's invalid window alike.
    genvar n;
    generate
        for (n = 0; n < 72; n = n + 1) begin : series
            rtran link (controller_dq[n], bank_dq[n]);
        end
    endgenerate

    zbt_sram bank (
        .sram_clk      (sram_clk),
        .sram_a        (sram_a),
        .sram_dq       (bank_dq),
        .sram_we_n     (sram_we_n),
        .sram_adv_ld_n (sram_adv_ld_n),
        .sram_ce_n     (sram_ce_n),
        .sram_oe_n     (sram_oe_n)
    );

    // ------------------------------------------------------------------------
    // Expectations by cycle
    // ------------------------------------------------------------------------

    reg        expect_pins       [0:MAX_CYCLES-1];
    reg        expect_select     [0:MAX_CYCLES-1];
    reg        expect_we_n       [0:MAX_CYCLES-1];
    reg [18:0] expect_address    [0:MAX_CYCLES-1];
    reg        expect_write      [0:MAX_CYCLES-1];
    reg [71:0] expect_write_data [0:MAX_CYCLES-1];
    reg        expect_read       [0:MAX_CYCLES-1];
    reg [71:0] expect_read_data  [0:MAX_CYCLES-1];

    initial begin : clear
        integer c;
        for (c = 0; c < MAX_CYCLES; c = c + 1) begin
            expect_pins[c]  = 1'b0;
            expect_write[c] = 1'b0;
            expect_read[c]  = 1'b0;
        end
    end

    // Reference contents of the bank, one word per index
    reg [71:0] memory  [0:WORDS-1];
    reg        written [0:WORDS-1];

    initial begin : forget
        integer word;
        for (word = 0; word < WORDS; word = word + 1)
            written[word] = 1'b0;
    end

    function automatic [18:0] address_of(input integer word);
        address_of = {word[7:4], 11'h5A5, word[3:0]};
    endfunction

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    integer seed            = 11;
    bit     last_write      = 1'b0;
    integer writes          = 0;
    integer reads           = 0;
    integer reads_checked   = 0;
    integer reads_abandoned = 0;
    integer resets          = 0;

    task automatic present(input bit valid, input bit write, input integer word,
                           input [71:0] data);
        integer t;
        @(negedge state_clk);
        t = cycle;
        command_valid   = valid;
        command_write   = valid && write;
        command_address = valid ? address_of(word) : 19'd0;
        command_data    = data;

        expect_pins[t + PIN_CYCLES]    = 1'b1;
        expect_select[t + PIN_CYCLES]  = valid;
        expect_we_n[t + PIN_CYCLES]    = !(valid && write);
        expect_address[t + PIN_CYCLES] = address_of(word);
        if (valid && write) begin
            expect_write[t + DATA_CYCLES + inject_error]      = 1'b1;
            expect_write_data[t + DATA_CYCLES + inject_error] = data;
            memory[word]  = data;
            written[word] = 1'b1;
            writes        = writes + 1;
        end else if (valid) begin
            expect_read[t + READ_LATENCY]      = 1'b1;
            expect_read_data[t + READ_LATENCY] = memory[word];
            reads = reads + 1;
        end
        last_write = valid && write;
    endtask

    task automatic idle(input integer count);
        repeat (count) present(1'b0, 1'b0, 0, 72'd0);
    endtask

    function automatic [71:0] random_word();
        random_word = {$random(seed), $random(seed), $random(seed)};
    endfunction

    task automatic write_word(input integer word);
        present(1'b1, 1'b1, word, random_word());
    endtask

    // A read must not follow a write in the next command cycle, so the idle
    // cycle is put in unless the negative run drops it.
    task automatic read_word(input integer word);
        if (last_write && !read_after_write)
            idle(1);
        present(1'b1, 1'b0, word, random_word());
    endtask

    task automatic random_traffic(input integer count);
        integer step;
        integer word;
        integer choice;
        for (step = 0; step < count; step = step + 1) begin
            word   = {$random(seed)} % WORDS;
            choice = {$random(seed)} % 8;
            if (choice < 3)
                write_word(word);
            else if (choice < 6 && written[word])
                read_word(word);
            else
                idle(1);
        end
    endtask

    // A state reset presented in cycle r is taken at edge r + 1. Every read
    // return and write data cycle after that edge is abandoned, and the pins
    // deselect the bank for each command cycle of the reset.
    task automatic state_reset(input integer count);
        integer r;
        integer c;
        @(negedge state_clk);
        r = cycle;
        state_rst     = 1'b1;
        command_valid = 1'b0;
        command_write = 1'b0;
        for (c = r + 1; c < MAX_CYCLES; c = c + 1) begin
            if (c >= r + PIN_CYCLES)
                expect_pins[c] = 1'b0;
            if (expect_read[c])
                reads_abandoned = reads_abandoned + 1;
            expect_write[c] = 1'b0;
            expect_read[c]  = 1'b0;
        end
        last_write = 1'b0;
        for (c = r; c < r + count; c = c + 1) begin
            expect_pins[c + PIN_CYCLES]   = 1'b1;
            expect_select[c + PIN_CYCLES] = 1'b0;
            @(negedge state_clk);
        end
        state_rst = 1'b0;
        resets    = resets + 1;
        $display("state reset in cycles %0d to %0d", r, r + count - 1);
    endtask

    // ------------------------------------------------------------------------
    // Data pin monitor
    // ------------------------------------------------------------------------

    bit     checking        = 1'b0;
    integer samples         = 0;
    integer driven_samples  = 0;
    integer contention      = 0;
    integer stray_drives    = 0;

    // Strength of each pin of a net, most significant first
    function automatic integer strong_pins(input string strengths);
        integer index;
        strong_pins = 0;
        for (index = 0; index + 1 < strengths.len(); index = index + 4)
            if (strengths.substr(index, index + 1) == "St")
                strong_pins = strong_pins + 1;
    endfunction

    task automatic sample_pins();
        integer c;
        integer controller_pins;
        integer bank_pins;
        bit     due;
        c               = cycle;
        controller_pins = strong_pins($sformatf("%v", controller_dq));
        bank_pins       = strong_pins($sformatf("%v", bank_dq));
        due             = expect_write[c];
        samples         = samples + 1;

        if (controller_pins != 0 && bank_pins != 0)
            contention = contention + 1;
        check(controller_pins == 0 || bank_pins == 0,
              $sformatf("controller and bank drive the data pins at once in cycle %0d", c));

        if (due) begin
            driven_samples = driven_samples + 1;
            check(controller_pins == 72,
                  $sformatf("write data of cycle %0d driven on %0d of 72 pins", c,
                            controller_pins));
            check(controller_dq === expect_write_data[c],
                  $sformatf("write data %h in cycle %0d, expected %h", controller_dq, c,
                            expect_write_data[c]));
        end else begin
            if (controller_pins != 0)
                stray_drives = stray_drives + 1;
            check(controller_pins == 0,
                  $sformatf("%0d data pins driven in cycle %0d outside a write data cycle",
                            controller_pins, c));
        end
    endtask

    // Two samples in each half cycle, away from the bank clock edge and the
    // bank's output changes at T_CLZ, T_CHZ and T_CO after it
    always @(posedge state_clk) begin
        #1500;
        if (checking) sample_pins();
        #3000;
        if (checking) sample_pins();
        #2500;
        if (checking) sample_pins();
        #3000;
        if (checking) sample_pins();
    end

    // ------------------------------------------------------------------------
    // Address and control pins, read return
    // ------------------------------------------------------------------------

    always @(posedge state_clk) begin : control_pins
        integer c;
        #1500;
        c = cycle;
        if (checking) begin
            check(sram_oe_n === 1'b0 && sram_adv_ld_n === 1'b0,
                  $sformatf("OE# %b and ADV/LD# %b in cycle %0d, both held low", sram_oe_n,
                            sram_adv_ld_n, c));
            check(!$isunknown(sram_ce_n) && !$isunknown(sram_we_n) && !$isunknown(sram_a),
                  $sformatf("unknown CE# %b, WE# %b or address %h in cycle %0d", sram_ce_n,
                            sram_we_n, sram_a, c));
        end
        if (checking && expect_pins[c]) begin
            check(sram_ce_n === !expect_select[c],
                  $sformatf("CE# %b in cycle %0d, expected %b", sram_ce_n, c, !expect_select[c]));
            if (expect_select[c])
                check(sram_we_n === expect_we_n[c] && sram_a === expect_address[c],
                      $sformatf("WE# %b address %h in cycle %0d, expected %b %h", sram_we_n,
                                sram_a, c, expect_we_n[c], expect_address[c]));
        end
    end

    always @(negedge state_clk) begin : read_return
        integer c;
        c = cycle;
        if (checking) begin
            check(read_valid === expect_read[c],
                  $sformatf("read_valid %b in cycle %0d, expected %b", read_valid, c,
                            expect_read[c]));
            if (expect_read[c]) begin
                reads_checked = reads_checked + 1;
                check(read_data === expect_read_data[c],
                      $sformatf("read data %h in cycle %0d, expected %h", read_data, c,
                                expect_read_data[c]));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer word;

    initial begin
        inject_error     = $test$plusargs("inject_error");
        read_after_write = $test$plusargs("read_after_write");

        // Power-up reset, pins checked from its release
        repeat (20) @(negedge state_clk);
        state_rst = 1'b0;
        checking  = 1'b1;
        resets    = 1;
        $display("state reset in cycles 0 to %0d", cycle - 1);
        idle(12);

        // Write burst, turnaround, read back
        for (word = 0; word < 16; word = word + 1)
            write_word(word);
        for (word = 0; word < 16; word = word + 1)
            read_word(word);

        // A write at once after each read
        for (word = 16; word < 32; word = word + 1) begin
            read_word(word - 16);
            write_word(word);
        end
        idle(8);

        random_traffic(400);
        idle(8);

        // State reset with reads in flight and a write whose data cycle is
        // the last before the reset is taken. No reset falls between the
        // address and the data cycle of a write, whose word the bank would
        // take from undriven pins.
        write_word(40);
        idle(1);
        read_word(1);
        read_word(2);
        read_word(3);
        state_reset(8);
        idle(16);
        read_word(40);
        random_traffic(200);
        idle(8);

        // Resets of one and two cycles between idle cycles
        state_reset(1);
        idle(16);
        random_traffic(100);
        idle(8);
        state_reset(2);
        idle(16);

        // The bank keeps its words through a controller reset
        for (word = 0; word < WORDS; word = word + 1)
            if (written[word])
                read_word(word);
        idle(16);

        $display("%0d writes, %0d reads, %0d read returns checked, %0d abandoned, %0d %s",
                 writes, reads, reads_checked, reads_abandoned, resets, "state resets");
        $display("%0d pin samples, %0d in write data cycles, %0d with both sides driving, %0d %s",
                 samples, driven_samples, contention, stray_drives, "with a stray drive");
        check(reads_checked + reads_abandoned == reads, "every read returned or abandoned");
        check(reads_abandoned == 3, "the three reads in flight at the first state reset abandoned");
        if (errors == 0) begin
            $display("PASS tb_sram_ctrl");
            $finish;
        end
        $display("FAIL tb_sram_ctrl: %0d errors", errors);
        $fatal(1);
    end

endmodule
