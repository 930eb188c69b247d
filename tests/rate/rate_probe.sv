// ============================================================================
// rate_probe.sv
// Bank, lookup and stash probes and table preload of rate runs
// ============================================================================

`timescale 1ns / 1ps

`include "hcfw_result.vh"

module rate_probe;

    // ------------------------------------------------------------------------
    // Files
    // ------------------------------------------------------------------------

    string  folder;
    integer report_file;
    integer stash_file;
    integer slow_file;
    integer bank_file;

    initial begin
        if (!$value$plusargs("case=%s", folder))
            folder = ".";
        report_file = $fopen({folder, "/rate_probe.log"}, "w");
        stash_file  = $fopen({folder, "/rate_stash.log"}, "w");
        slow_file   = $fopen({folder, "/rate_slow.log"}, "w");
        bank_file   = $fopen({folder, "/rate_bank.log"}, "w");
        if (report_file == 0 || stash_file == 0 || slow_file == 0 || bank_file == 0)
            $fatal(1, "rate probe: cannot write the probe logs in %s", folder);
    end

    // ------------------------------------------------------------------------
    // Table preload
    // ------------------------------------------------------------------------

    // The words are stored through the SRAM model's own write task after the
    // scrub, while no lookup is in flight, so the state engine finds them as
    // if it had written them. Its live count does not see them.
    initial begin : preload
        string       path;
        integer      file;
        integer      words;
        int unsigned address;
        logic [71:0] value;
        if ($value$plusargs("preload=%s", path)) begin
            tb_pkg::wait_mark("preload", 0.0);
            file = $fopen(path, "r");
            if (file == 0)
                $fatal(1, "rate probe: no preload file %s", path);
            words = 0;
            while ($fscanf(file, " %h %h", address, value) == 2) begin
                hcfw_tb.sram.device0.store(address, value[35:0]);
                hcfw_tb.sram.device1.store(address, value[71:36]);
                words = words + 1;
            end
            $fclose(file);
            $fdisplay(report_file, "PRELOAD %0.3f %0d", $realtime, words);
            $fflush(report_file);
        end
    end

    // ------------------------------------------------------------------------
    // State domain counts
    // ------------------------------------------------------------------------

    wire        state_clk     = hcfw_tb.dut.state_clk;
    wire        command_valid = hcfw_tb.dut.sram_command_valid;
    wire        command_write = hcfw_tb.dut.sram_command_write;
    wire        request_taken = hcfw_tb.dut.state_req_valid & hcfw_tb.dut.state_req_ready;
    wire        result_taken  = hcfw_tb.dut.res_valid_state & hcfw_tb.dut.res_ready_state;
    wire [14:0] request_tag   = hcfw_tb.dut.state_req_data[`REQ_TAG];
    wire [14:0] result_tag    = hcfw_tb.dut.res_data_state[`VER_TAG];
    wire [4:0]  stash_now     = hcfw_tb.dut.stash_entries_state;
    wire [17:0] live_now      = hcfw_tb.dut.live_entries_state;

    // The bank chooses an access one cycle before it reaches the command
    // register, so a choice made just after a write shows as the idle
    // command cycle after that write.
    wire        bank_choose   = hcfw_tb.dut.state_engine.bank.choose;
    wire        bank_after    = hcfw_tb.dut.state_engine.bank.last_write;
    wire        bank_write    = hcfw_tb.dut.state_engine.bank.take_write;
    wire        bank_wanted   = hcfw_tb.dut.state_engine.bank.slot_want |
                                hcfw_tb.dut.state_engine.bank.search_want;

    bit          measuring     = 1'b0;
    bit          last_write    = 1'b0;
    longint      cycles        = 0;
    longint      reads         = 0;
    longint      writes        = 0;
    longint      idle          = 0;
    longint      turnaround    = 0;
    longint      held_reads    = 0;
    longint      bursts        = 0;
    longint      requests      = 0;
    longint      results       = 0;
    int          stash_peak    = 0;
    int          stash_peak_all = 0;
    longint      stash_sum     = 0;
    int          stash_last    = 0;

    // Engine latency, request FIFO read to result FIFO write, in state cycles
    longint      now_cycle     = 0;
    longint      taken_at [0:32767];
    longint      latency_sum   = 0;
    longint      latency_max   = 0;
    longint      latency_over  = 0;

    // Bank trace, one line per 128 state cycles of the window
    int          trace_cycles  = 0;
    int          trace_reads   = 0;
    int          trace_writes  = 0;

    always @(posedge state_clk) begin
        now_cycle = now_cycle + 1;
        if (stash_now > stash_peak_all)
            stash_peak_all = stash_now;
        if (stash_now != stash_last) begin
            $fdisplay(stash_file, "%0.3f %0d", $realtime, stash_now);
            stash_last = stash_now;
        end
        if (request_taken)
            taken_at[request_tag] = now_cycle;
        if (measuring) begin
            cycles = cycles + 1;
            if (!command_valid) begin
                idle = idle + 1;
                if (last_write)
                    turnaround = turnaround + 1;
            end else if (command_write)
                writes = writes + 1;
            else
                reads = reads + 1;
            if (bank_choose && bank_after && !bank_write && bank_wanted)
                held_reads = held_reads + 1;
            if (bank_write && !bank_after)
                bursts = bursts + 1;
            if (request_taken)
                requests = requests + 1;
            if (result_taken) begin
                results     = results + 1;
                latency_sum = latency_sum + (now_cycle - taken_at[result_tag]);
                if (now_cycle - taken_at[result_tag] > latency_max)
                    latency_max = now_cycle - taken_at[result_tag];
                if (now_cycle - taken_at[result_tag] > 45) begin
                    latency_over = latency_over + 1;
                    $fdisplay(slow_file, "%0.3f %h %0d", $realtime, result_tag,
                              now_cycle - taken_at[result_tag]);
                end
            end
            if (stash_now > stash_peak)
                stash_peak = stash_now;
            trace_cycles = trace_cycles + 1;
            trace_reads  = trace_reads + (command_valid && !command_write);
            trace_writes = trace_writes + (command_valid && command_write);
            if (trace_cycles == 128) begin
                $fdisplay(bank_file, "%0.3f %0d %0d %0d", $realtime, trace_reads, trace_writes,
                          stash_now);
                trace_cycles = 0;
                trace_reads  = 0;
                trace_writes = 0;
            end
            stash_sum = stash_sum + stash_now;
        end
        last_write = command_valid & command_write;
    end

    // ------------------------------------------------------------------------
    // Measurement window
    // ------------------------------------------------------------------------

    initial begin : window
        tb_pkg::wait_mark("measure", 0.0);
        @(posedge state_clk);
        measuring = 1'b1;
        $fdisplay(report_file, "WINDOW_START %0.3f live %0d stash %0d", $realtime, live_now,
                  stash_now);
        $fflush(report_file);

        tb_pkg::wait_mark("measure_end", 0.0);
        @(posedge state_clk);
        measuring = 1'b0;
        $fdisplay(report_file, "WINDOW_END %0.3f live %0d stash %0d", $realtime, live_now,
                  stash_now);
        $fdisplay(report_file, "BANK cycles %0d reads %0d writes %0d idle %0d turnaround %0d",
                  cycles, reads, writes, idle, turnaround);
        $fdisplay(report_file, "TURNAROUND held_reads %0d bursts %0d", held_reads, bursts);
        $fdisplay(report_file, "LOOKUPS requests %0d results %0d", requests, results);
        $fdisplay(report_file, "STASH peak %0d sum %0d", stash_peak, stash_sum);
        $fdisplay(report_file, "ENGINE latency_sum %0d latency_max %0d over_45 %0d",
                  latency_sum, latency_max, latency_over);
        $fflush(report_file);
    end

    final begin
        $fdisplay(report_file, "RUN_END %0.3f stash_peak_all %0d live %0d", $realtime,
                  stash_peak_all, live_now);
        $fclose(report_file);
        $fclose(stash_file);
        $fclose(slow_file);
        $fclose(bank_file);
    end

endmodule

bind hcfw_tb rate_probe rate ();
