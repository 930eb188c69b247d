// ============================================================================
// spi_host.sv
// Scripted SPI mode 0 host of the register port
// ============================================================================

`timescale 1ns / 1ps

module spi_host (
    output reg        sck,
    output reg        cs_n,
    output reg        mosi,
    input  wire       miso,
    input  wire       irq_n,
    input  wire [3:0] led
);

    // ------------------------------------------------------------------------
    // Timing
    // ------------------------------------------------------------------------

    // 12.5 MHz, the fastest clock the register port takes. Every transaction
    // has a fixed length, so a script's timing is known before it runs.
    localparam real HALF_NS = 40.0;
    localparam real IDLE_NS = 200.0;

    // ------------------------------------------------------------------------
    // Files
    // ------------------------------------------------------------------------

    string  folder;
    integer script_file;
    integer log_file;
    bit     finished = 1'b0;
    integer failures = 0;

    // PHY interrupt pins, driven by the script
    logic [1:0] phy_irq_n = 2'b11;

    initial begin
        sck  = 1'b0;
        cs_n = 1'b1;
        mosi = 1'b0;
        if (!$value$plusargs("case=%s", folder))
            folder = ".";
        script_file = $fopen({folder, "/spi.script"}, "r");
        log_file    = $fopen({folder, "/spi.log"}, "w");
        if (script_file == 0)
            $fatal(1, "no SPI script in %s", folder);
    end

    // ------------------------------------------------------------------------
    // Bit level
    // ------------------------------------------------------------------------

    task automatic select();
        cs_n = 1'b0;
    endtask

    task automatic deselect();
        #(HALF_NS);
        cs_n = 1'b1;
        mosi = 1'b0;
        #(IDLE_NS);
    endtask

    task automatic transfer_byte(input logic [7:0] out_value, output logic [7:0] in_value);
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
            mosi = out_value[bit_index];
            #(HALF_NS);
            sck = 1'b1;
            in_value[bit_index] = miso;
            #(HALF_NS);
            sck = 1'b0;
        end
    endtask

    task automatic send_byte(input logic [7:0] out_value);
        logic [7:0] unused;
        transfer_byte(out_value, unused);
    endtask

    task automatic transfer_word(input logic [31:0] out_value, output logic [31:0] in_value);
        for (int i = 3; i >= 0; i--)
            transfer_byte(out_value[8*i +: 8], in_value[8*i +: 8]);
    endtask

    // ------------------------------------------------------------------------
    // Register level
    // ------------------------------------------------------------------------

    localparam logic [15:0] RESET_ADDRESS = 16'h0003;

    task automatic write_words(input logic [15:0] address, input logic [31:0] words [$]);
        logic [31:0] unused;
        select();
        send_byte(8'h02);
        send_byte(address[15:8]);
        send_byte(address[7:0]);
        foreach (words[i]) begin
            transfer_word(words[i], unused);
            if (address + i == RESET_ADDRESS)
                tb_pkg::note_reset_word($realtime - HALF_NS, words[i]);
        end
        deselect();
    endtask

    task automatic read_words(input logic [15:0] address, input integer count,
                              output logic [31:0] words [$]);
        logic [31:0] value;
        words.delete();
        select();
        send_byte(8'h03);
        send_byte(address[15:8]);
        send_byte(address[7:0]);
        send_byte(8'h00);
        for (int i = 0; i < count; i++) begin
            transfer_word(32'h0, value);
            words.push_back(value);
        end
        deselect();
    endtask

    // ------------------------------------------------------------------------
    // Script
    // ------------------------------------------------------------------------

    initial begin : script
        string       command;
        string       tag;
        string       name;
        string       path;
        integer      address;
        integer      data;
        integer      count;
        integer      mask;
        integer      value;
        real         number;
        real         deadline;
        logic [31:0] words [$];
        logic [31:0] single [$];
        string       line;
        integer      executed;

        #1;
        executed = 0;
        while ($fscanf(script_file, " %s", command) == 1) begin
            executed = executed + 1;
            case (command)
                "W": begin
                    void'($fscanf(script_file, " %h %h", address, data));
                    single = '{data};
                    write_words(address[15:0], single);
                    $fdisplay(log_file, "W %0.3f %04x %08x", $realtime, address, data);
                end
                "R": begin
                    void'($fscanf(script_file, " %s %h %d", tag, address, count));
                    read_words(address[15:0], count, words);
                    line = "";
                    foreach (words[i])
                        line = {line, $sformatf(" %08x", words[i])};
                    $fdisplay(log_file, "R %s %0.3f %04x%s", tag, $realtime, address, line);
                end
                "L": begin
                    void'($fscanf(script_file, " %s %s", tag, path));
                    load_image(path);
                    $fdisplay(log_file, "L %s %0.3f", tag, $realtime);
                end
                "P": begin
                    void'($fscanf(script_file, " %s %h %h %h %f", tag, address, mask, value, number));
                    deadline = $realtime + number;
                    do
                        read_words(address[15:0], 1, words);
                    while (((words[0] & mask) != value) && $realtime < deadline);
                    if ((words[0] & mask) != value) begin
                        failures = failures + 1;
                        $error("SPI poll %s of %04x timed out with %08x", tag, address, words[0]);
                    end
                    $fdisplay(log_file, "P %s %0.3f %04x %08x %s", tag, $realtime, address, words[0],
                              ((words[0] & mask) == value) ? "ok" : "timeout");
                end
                "M": begin
                    void'($fscanf(script_file, " %s", name));
                    tb_pkg::set_mark(name);
                end
                "A": begin
                    void'($fscanf(script_file, " %s %f", name, number));
                    tb_pkg::wait_mark(name, number);
                end
                "D": begin
                    void'($fscanf(script_file, " %f", number));
                    #(number);
                end
                "T": begin
                    void'($fscanf(script_file, " %s %s", name, tag));
                    tb_pkg::arm_trigger(tag, name);
                end
                "I": begin
                    void'($fscanf(script_file, " %h", value));
                    phy_irq_n = value[1:0];
                    $fdisplay(log_file, "I %0.3f %01x", $realtime, phy_irq_n);
                end
                "S": begin
                    void'($fscanf(script_file, " %s", tag));
                    $fdisplay(log_file, "R %s %0.3f ffff %08x", tag, $realtime, {31'd0, irq_n});
                end
                "G": begin
                    void'($fscanf(script_file, " %s", tag));
                    $fdisplay(log_file, "R %s %0.3f fffe %08x", tag, $realtime, {28'd0, led});
                end
                "B": begin
                    // The testbench answers the request in the same time step
                    void'($fscanf(script_file, " %s %d", tag, value));
                    tb_pkg::bucket_number = value;
                    -> tb_pkg::bucket_request;
                    #(1.0);
                    line = "";
                    foreach (tb_pkg::bucket_words[i])
                        line = {line, $sformatf(" %018x", tb_pkg::bucket_words[i])};
                    $fdisplay(log_file, "R %s %0.3f %05x%s", tag, $realtime, value, line);
                end
                "F": begin
                    void'($fscanf(script_file, " %d %d %d", address, data, value));
                    tb_pkg::flip_lane = address;
                    tb_pkg::flip_word = data;
                    tb_pkg::flip_bit  = value;
                    tb_pkg::set_mark("rule_flip");
                    -> tb_pkg::rule_flip_request;
                    $fdisplay(log_file, "F %0.3f %0d %0d %0d", $realtime, address, data, value);
                end
                "E": begin
                    finished = 1'b1;
                end
                "X": begin
                    // Bring-up snapshot: returns in a fork of this run only,
                    // which goes on with the script of its case after the
                    // commands run so far (they are the same, by the key
                    // that snapshot.py checks)
                    void'($fscanf(script_file, " %s", path));
                    tb_pkg::snapshot_serve(path);
                    $fclose(script_file);
                    $fclose(log_file);
                    script_file = $fopen({tb_pkg::folder, "/spi.script"}, "r");
                    log_file    = $fopen({tb_pkg::folder, "/spi.log"}, "a");
                    if (script_file == 0)
                        $fatal(1, "no SPI script in %s", tb_pkg::folder);
                    for (int skip = 1; skip < executed; skip++)
                        void'($fgets(line, script_file));
                    -> tb_pkg::refolder;
                end
                default: begin
                    $fatal(1, "unknown SPI script command %s", command);
                end
            endcase
            $fflush(log_file);
            if (finished)
                break;
        end
        if (!finished)
            $fatal(1, "SPI script ends without E");
    end

    // The image file holds one 32-bit word per line, first byte in 31:24.
    task automatic load_image(input string path);
        integer      image_file;
        integer      word;
        logic [31:0] words [$];
        image_file = $fopen(path, "r");
        if (image_file == 0)
            $fatal(1, "image %s not found", path);
        while ($fscanf(image_file, " %h", word) == 1)
            words.push_back(word);
        $fclose(image_file);
        write_words(16'h0010, '{32'h1});
        write_words(16'h0011, words);
    endtask

endmodule
