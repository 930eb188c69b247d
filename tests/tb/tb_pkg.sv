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

endpackage
