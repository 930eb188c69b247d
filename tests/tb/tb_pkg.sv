// ============================================================================
// tb_pkg.sv
// Shared marks and timing helpers of the testbench
// ============================================================================

`timescale 1ns / 1ps

package tb_pkg;

    // ------------------------------------------------------------------------
    // Marks
    // ------------------------------------------------------------------------

    // A mark is a named time set once by the SPI script or by a reset
    // monitor. Frames and host steps are scheduled relative to marks.
    realtime mark_times [string];
    event    mark_event;
    integer  marks_file = 0;

    function automatic void set_mark(input string name);
        mark_times[name] = $realtime;
        if (marks_file != 0) begin
            $fdisplay(marks_file, "M %s %0.3f", name, $realtime);
            $fflush(marks_file);
        end
        -> mark_event;
    endfunction

    task automatic wait_mark(input string name, input real offset_ns);
        while (!mark_times.exists(name))
            @(mark_event);
        if (mark_times[name] + offset_ns > $realtime)
            #(mark_times[name] + offset_ns - $realtime);
    endtask

    // ------------------------------------------------------------------------
    // Reset release triggers
    // ------------------------------------------------------------------------

    // The SPI script arms a trigger on a reset net. The testbench sets the
    // named mark at the next release of that reset, so a frame or an access
    // can start in the first cycle after it.
    string armed [string];

    function automatic void arm_trigger(input string net, input string name);
        armed[net] = name;
    endfunction

    function automatic void fire_trigger(input string net);
        if (armed.exists(net)) begin
            set_mark(armed[net]);
            armed.delete(net);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Script requests to the testbench
    // ------------------------------------------------------------------------

    // The SPI script asks the testbench for the four words of a bucket of the
    // SRAM model and for a bit flip in a rule lane RAM. Both are requests of
    // the script, not run options, so a case can make them after a fork.
    int unsigned bucket_number = 0;
    logic [71:0] bucket_words [4];
    event        bucket_request;

    int          flip_lane = -1;
    int          flip_word = 0;
    int          flip_bit  = 0;
    event        rule_flip_request;

    // ------------------------------------------------------------------------
    // RESET words
    // ------------------------------------------------------------------------

    // Time of the SCK rise that samples the last bit of each RESET word
    realtime     reset_word_time  = 0.0;
    logic [31:0] reset_word_value = '0;
    event        reset_word_event;

    function automatic void note_reset_word(input realtime sampled, input logic [31:0] value);
        reset_word_time  = sampled;
        reset_word_value = value;
        -> reset_word_event;
    endfunction

    // ------------------------------------------------------------------------
    // Bring-up snapshot
    // ------------------------------------------------------------------------

    // A snapshot run stops at the SPI script command X and serves forks of
    // itself (snapshot.c). A fork takes the folder of its case: switch_folder
    // reopens the marks log there, and every model that reads or writes a
    // file of the case folder reopens it on the event refolder.
    string  folder = ".";
    real    case_limit_us = 0.0;
    real    case_drain_us = 0.0;
    event   refolder;

`ifdef HCFW_SNAPSHOT
    import "DPI-C" context function int tb_snapshot_serve(input string dir, input real now_ns);
    import "DPI-C" function string tb_snapshot_folder();
    import "DPI-C" function real tb_snapshot_limit_us();
    import "DPI-C" function real tb_snapshot_drain_us();
`endif

    // Returns in a fork only, with the folder and limits of its case.
    function automatic void snapshot_serve(input string dir);
`ifdef HCFW_SNAPSHOT
        if (tb_snapshot_serve(dir, $realtime) != 1)
            $fatal(1, "snapshot: serve returned in the snapshot run");
        folder        = tb_snapshot_folder();
        case_limit_us = tb_snapshot_limit_us();
        case_drain_us = tb_snapshot_drain_us();
        if (marks_file != 0)
            $fclose(marks_file);
        marks_file = $fopen({folder, "/marks.log"}, "a");
        $display("TB SNAPSHOT %s at %0.3f ns, case %s", dir, $realtime, folder);
`else
        $fatal(1, "snapshot: testbench built without HCFW_SNAPSHOT");
`endif
    endfunction

endpackage
