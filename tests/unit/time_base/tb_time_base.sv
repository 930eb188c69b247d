// ============================================================================
// tb_time_base.sv
// Phase and millisecond pulse counts over one second
// ============================================================================

`timescale 1ns / 1ps

module tb_time_base;

    integer errors = 0;
    bit     inject_error;

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            errors = errors + 1;
            $display("ERROR: %s at %0t", what, $time);
        end
    endtask

    reg clk_ref          = 1'b0;
    reg ref_rst          = 1'b1;
    reg state_clk        = 1'b0;
    reg state_global_rst = 1'b1;

    // The state clock stops for the rest of the second after the first
    // 1/64 s, which keeps the full count in the ref domain within a minute.
    bit state_running = 1'b1;

    always #20.000 clk_ref = ~clk_ref;

    initial forever begin
        #5.5556 state_clk = ~state_clk;
        if (!state_running)
            wait (state_running);
    end

    wire phase_pulse;
    wire ms_pulse;
    wire ms_pulse_ref;

    time_base dut (.*);

    // ------------------------------------------------------------------------
    // Pulse counts and spacing in the state domain
    // ------------------------------------------------------------------------

    integer phase_count   = 0;
    integer ms_count      = 0;
    integer gap           = 0;
    integer shortest_gap  = 1 << 30;

    always @(posedge state_clk) begin
        gap = gap + 1;
        if (phase_pulse) begin
            phase_count = phase_count + 1;
            if (phase_count > 1 && gap < shortest_gap)
                shortest_gap = gap;
            gap = 0;
        end
        if (ms_pulse)
            ms_count = ms_count + 1;
    end

    // Pulses in the ref domain, counted over exact reference cycles
    integer phase_count_ref = 0;
    integer ms_count_ref    = 0;
    integer ref_cycles      = 0;

    always @(posedge clk_ref)
        if (!ref_rst)
            ref_cycles = ref_cycles + 1;

    always @(negedge clk_ref) begin
        if (dut.phase_pulse_ref)
            phase_count_ref = phase_count_ref + 1;
        if (ms_pulse_ref)
            ms_count_ref = ms_count_ref + 1;
    end

    // 1/64 s is 390,625 reference cycles and holds exactly 2048 phase steps
    localparam SIXTY_FOURTH = 390625;
    localparam SECOND       = 25000000;
    localparam FORCED       = 1000;

    initial begin
        inject_error = $test$plusargs("inject_error");
        #100;
        @(posedge clk_ref);
        #1 ref_rst = 1'b0;
        state_global_rst = 1'b0;

        repeat (SIXTY_FOURTH) @(posedge clk_ref);
        @(negedge clk_ref);
        check(dut.accumulator == 25'd0, "accumulator back at zero after 1/64 s");
        check(phase_count_ref == 2048, "2048 phase pulses in 390,625 reference cycles");

        // Let the last pulses cross
        #200;

        $display("phase pulses %0d, ms pulses %0d, closest phase pulses %0d state cycles",
                 phase_count, ms_count, shortest_gap);
        check(phase_count == (inject_error ? 2049 : 2048), "2048 phase pulses in 1/64 s");
        check(ms_count == 15, "15 ms pulses in 15.625 ms");
        check(shortest_gap >= 680, "phase pulses 190 ref cycles apart");

        // ---- rest of the second, ref domain alone
        state_running = 1'b0;
        // The pulse of the last wrap is counted at the negative edge after
        // the 25,000,000th cycle, so the check waits until after it.
        wait (ref_cycles == SECOND);
        @(negedge clk_ref);
        #1;
        $display("one second: %0d phase pulses, %0d ms pulses", phase_count_ref, ms_count_ref);
        check(dut.accumulator == 25'd0, "accumulator back at zero after one second");
        check(phase_count_ref == (inject_error ? 131073 : 131072),
              "131,072 phase pulses in 25,000,000 reference cycles");
        check(ms_count_ref == 1000, "1000 ms pulses in one second");

        // ---- shortened second of the top-level testbench: the phase pulse
        // held asserted gives one state-domain pulse per reference cycle
        state_running = 1'b1;
        repeat (20) @(posedge clk_ref);
        phase_count = 0;
        force dut.phase_pulse_ref = 1'b1;
        repeat (FORCED) @(posedge clk_ref);
        release dut.phase_pulse_ref;
        #200;
        $display("held phase pulse: %0d state pulses in %0d reference cycles", phase_count,
                 FORCED);
        check(phase_count >= FORCED - 1 && phase_count <= FORCED + 1,
              "one state pulse per reference cycle with the phase pulse held");

        if (errors == 0) begin
            $display("PASS tb_time_base");
            $finish;
        end
        $display("FAIL tb_time_base: %0d errors", errors);
        $fatal(1);
    end

endmodule
