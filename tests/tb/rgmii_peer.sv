// ============================================================================
// rgmii_peer.sv
// RGMII link partner with drifting clock and frame logs
// ============================================================================

`timescale 1ns / 1ps

module rgmii_peer #(
    parameter integer PORT = 0
) (
    output reg        rxc,
    output reg  [3:0] rxd,
    output reg        rx_ctl,
    input  wire       txc,
    input  wire [3:0] txd,
    input  wire       tx_ctl
);

    // ------------------------------------------------------------------------
    // Pin timing
    // ------------------------------------------------------------------------

    // The PHY runs in RGMII-ID mode. On the receive pins it launches each
    // nibble 2 ns before the RXC edge that samples it. On the transmit pins
    // it samples 2 ns after each TXC edge, behind its internal clock delay.
    localparam real LAUNCH_LEAD_NS = 2.0;
    localparam int  LAUNCH_LEAD_PS = 2000;
    localparam real SAMPLE_LAG_NS  = 2.0;
    localparam real NOMINAL_NS     = 8.0;

    // ------------------------------------------------------------------------
    // Files and marks
    // ------------------------------------------------------------------------

    string  folder;
    integer stimulus_file;
    integer sent_file;
    integer received_file;
    bit     active = 1'b0;
    bit     done   = 1'b0;

    real    ppm_base   = 0.0;
    real    ppm_drift  = 0.0;
    real    header_base  = 0.0;
    real    header_drift = 0.0;
    real    ppm_now    = 0.0;
    real    next_edge  = 0.0;

    initial begin
        rxc    = 1'b0;
        rxd    = 4'd0;
        rx_ctl = 1'b0;
        if (!$value$plusargs("case=%s", folder))
            folder = ".";
        stimulus_file = $fopen($sformatf("%s/port%0d.stim", folder, PORT), "r");
        sent_file     = $fopen($sformatf("%s/port%0d.sent", folder, PORT), "w");
        received_file = $fopen($sformatf("%s/port%0d.out", folder, PORT), "w");
        if (stimulus_file == 0)
            $fatal(1, "port %0d: no stimulus file in %s", PORT, folder);
        if ($fscanf(stimulus_file, " P %f %f", ppm_base, ppm_drift) != 2)
            $fatal(1, "port %0d: stimulus header missing", PORT);
        ppm_now      = ppm_base;
        header_base  = ppm_base;
        header_drift = ppm_drift;
        active       = 1'b1;
    end

    // A fork of a snapshot run (tb_pkg::snapshot_serve) takes the files of
    // its case folder. The clock has run since time 0, so the case must ask
    // for the clock of the snapshot.
    task automatic reopen_files();
        real base;
        real drift;
        $fclose(stimulus_file);
        $fclose(sent_file);
        $fclose(received_file);
        stimulus_file = $fopen($sformatf("%s/port%0d.stim", tb_pkg::folder, PORT), "r");
        sent_file     = $fopen($sformatf("%s/port%0d.sent", tb_pkg::folder, PORT), "a");
        received_file = $fopen($sformatf("%s/port%0d.out", tb_pkg::folder, PORT), "a");
        if (stimulus_file == 0)
            $fatal(1, "port %0d: no stimulus file in %s", PORT, tb_pkg::folder);
        if ($fscanf(stimulus_file, " P %f %f", base, drift) != 2 ||
            base != header_base || drift != header_drift)
            $fatal(1, "port %0d: stimulus header differs from the snapshot", PORT);
    endtask

    // ------------------------------------------------------------------------
    // Receive clock stops
    // ------------------------------------------------------------------------

    // port<n>.clock, when present, holds lines "C mark offset length
    // return_mark". The clock stops at mark + offset for length ns, and the
    // return mark is set when it runs again.
    bit halted = 1'b0;

    initial begin : clock_stops
        integer clock_file;
        string  stop_mark;
        string  return_mark;
        real    stop_offset;
        real    stop_length;
        string  where;
        wait (active);
        where = folder;
        forever begin
            clock_file = $fopen($sformatf("%s/port%0d.clock", where, PORT), "r");
            if (clock_file != 0) begin
                while ($fscanf(clock_file, " C %s %f %f %s", stop_mark, stop_offset,
                               stop_length, return_mark) == 4) begin
                    tb_pkg::wait_mark(stop_mark, stop_offset);
                    halted = 1'b1;
                    #(stop_length);
                    halted = 1'b0;
                    tb_pkg::set_mark(return_mark);
                end
                $fclose(clock_file);
            end
            @(tb_pkg::refolder);
            where = tb_pkg::folder;
        end
    end

    // ------------------------------------------------------------------------
    // Receive clock
    // ------------------------------------------------------------------------

    // Edges are placed on absolute times computed in real arithmetic, so the
    // average frequency is exact although each edge rounds to the time step.
    // The offset drifts linearly and turns back at the 100 ppm limits.
    task automatic advance_edge();
        real half;
        half      = NOMINAL_NS / 2.0 / (1.0 + ppm_now * 1.0e-6);
        next_edge = next_edge + half;
        ppm_now   = ppm_now + ppm_drift * half * 1.0e-6;
        if (ppm_now > 100.0 || ppm_now < -100.0) begin
            ppm_drift = -ppm_drift;
            ppm_now   = (ppm_now > 0.0) ? 100.0 : -100.0;
        end
    endtask

    reg  [3:0] launch_data = 4'd0;
    reg        launch_ctl  = 1'b0;

    // The transmitter sets the launch values only when an rxc edge resumes
    // it. When it waits for no edge and no start of its own is due in this
    // time step, and the pins already hold the launch values, the launch
    // before the next edge would change nothing. The process then sleeps
    // through to that edge: on an idle port it wakes once per half period
    // instead of twice. The edge keeps its time to the picosecond, the
    // launch delay rounded as before plus the lead.
    longint launch_ps;

    initial begin
        wait (active);
        next_edge = $realtime + (PORT + 1) * 0.37;
        forever begin
            if (halted) begin
                wait (!halted);
                next_edge = $realtime;
            end
            advance_edge();
            if (armed || start_due() || {rxd, rx_ctl} != {launch_data, launch_ctl}) begin
                if (next_edge - LAUNCH_LEAD_NS > $realtime)
                    #(next_edge - LAUNCH_LEAD_NS - $realtime);
                {rxd, rx_ctl} = {launch_data, launch_ctl};
                #(LAUNCH_LEAD_NS);
            end else begin
                launch_ps = 0;
                if (next_edge - LAUNCH_LEAD_NS > $realtime)
                    launch_ps = longint'(1000.0 * (next_edge - LAUNCH_LEAD_NS - $realtime));
                #((launch_ps + LAUNCH_LEAD_PS) / 1000.0);
            end
            rxc = ~rxc;
        end
    end

    // ------------------------------------------------------------------------
    // Transmit to the device
    // ------------------------------------------------------------------------

    byte    frame_bytes [];
    integer ident;
    string  mark;
    real    offset_ns;
    integer error_index;
    integer length;
    bit     waiting = 1'b0;
    bit     armed   = 1'b0;

    // A start at mark + offset that is due now can resume the transmitter in
    // this time step after the clock process, in time to see its edge.
    function automatic bit start_due();
        return waiting && tb_pkg::mark_times.exists(mark) &&
               tb_pkg::mark_times[mark] + offset_ns <= $realtime;
    endfunction

    // One byte per clock: the low nibble with DV for the rising edge, then
    // the high nibble with DV XOR ER for the falling edge. Each nibble is set
    // up after the edge before the one that samples it. The falling edge at
    // the start of a byte is the one that sampled the previous byte's end.
    task automatic send_byte(input byte value, input bit valid, input bit error,
                             output real previous_end, output real sample_time);
        @(negedge rxc);
        previous_end = $realtime;
        launch_data  = value[3:0];
        launch_ctl   = valid;
        @(posedge rxc);
        sample_time  = $realtime;
        launch_data  = value[7:4];
        launch_ctl   = valid ^ error;
    endtask

    initial begin : transmit
        real    first_time;
        real    last_time;
        real    unused;
        string  hex_line;
        wait (active);
        forever begin
            while ($fscanf(stimulus_file, " F %d %s %f %d %d", ident, mark, offset_ns,
                           error_index, length) == 5) begin
                if ($fscanf(stimulus_file, " %s", hex_line) != 1 || hex_line.len() != 2 * length)
                    $fatal(1, "port %0d: frame %0d short", PORT, ident);
                frame_bytes = new[length];
                for (int i = 0; i < length; i++)
                    frame_bytes[i] = byte'(hex_line.substr(2 * i, 2 * i + 1).atohex());

                waiting = 1'b1;
                tb_pkg::wait_mark(mark, offset_ns);
                waiting = 1'b0;

                armed = 1'b1;
                send_byte(8'h55, 1'b1, 1'b0, unused, first_time);
                for (int i = 1; i < 7; i++)
                    send_byte(8'h55, 1'b1, 1'b0, unused, unused);
                send_byte(8'hD5, 1'b1, 1'b0, unused, unused);
                for (int i = 0; i < length; i++)
                    send_byte(frame_bytes[i], 1'b1, i == error_index, unused, unused);
                send_byte(8'h00, 1'b0, 1'b0, last_time, unused);
                repeat (11)
                    send_byte(8'h00, 1'b0, 1'b0, unused, unused);
                armed = 1'b0;
                $fdisplay(sent_file, "S %0d %0.3f %0.3f", ident, first_time, last_time);
                $fflush(sent_file);
            end
            done = 1'b1;
            @(tb_pkg::refolder);
            reopen_files();
            done = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Receive from the device
    // ------------------------------------------------------------------------

    byte    capture [$];
    bit     in_frame    = 1'b0;
    bit     frame_error = 1'b0;
    real    frame_first = 0.0;
    real    frame_last  = 0.0;
    reg [3:0] low_nibble  = 4'd0;
    reg       low_valid   = 1'b0;
    integer received_count = 0;

    always @(posedge txc) begin
        #(SAMPLE_LAG_NS);
        low_nibble = txd;
        low_valid  = tx_ctl;
    end

    always @(negedge txc) begin : receive_byte
        byte    value;
        bit     error;
        #(SAMPLE_LAG_NS);
        value = {txd, low_nibble};
        error = tx_ctl ^ low_valid;
        if (low_valid) begin
            if (!in_frame) begin
                in_frame    = 1'b1;
                frame_error = 1'b0;
                capture.delete();
                frame_first = $realtime;
            end
            capture.push_back(value);
            frame_last  = $realtime;
            frame_error = frame_error | error;
        end else if (in_frame) begin
            in_frame = 1'b0;
            write_frame();
        end
    end

    // The frame is logged from the preamble on, so the checker sees a bad
    // preamble. Times are those of the first and last byte on the pins.
    task automatic write_frame();
        string line;
        received_count = received_count + 1;
        line = "";
        foreach (capture[i])
            line = {line, $sformatf("%02x", capture[i])};
        $fdisplay(received_file, "R %0.3f %0.3f %0d %0d %s", frame_first - SAMPLE_LAG_NS,
                  frame_last - SAMPLE_LAG_NS, capture.size(), frame_error, line);
        $fflush(received_file);
    endtask

endmodule
