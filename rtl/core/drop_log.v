// ============================================================================
// drop_log.v
// Log of dropped frames, 256 records of four words
// ============================================================================

module drop_log (
    input  wire         clk,
    input  wire         rst,

    input  wire         record_valid,
    output wire         record_ready,
    input  wire [127:0] record,

    output wire [31:0]  read_word,
    input  wire         read_fetch,
    input  wire         read_advance,

    output reg  [8:0]   records_waiting,
    output reg  [15:0]  records_lost
);

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    // One record is four 32-bit words at {record index, word}. A record is
    // written over four cycles, so the writer takes a new one every fourth
    // cycle at most.
    reg [31:0] memory [0:1023];

    reg  [7:0]  head;
    reg  [7:0]  tail;
    reg  [1:0]  read_index;
    reg  [1:0]  write_index;
    reg         writing;
    reg  [95:0] write_rest;
    reg  [31:0] write_data;
    reg         write_enable;
    reg  [9:0]  write_address;

    wire full  = (records_waiting == 9'd256);
    wire empty = (records_waiting == 9'd0);

    assign record_ready = ~writing & ~rst;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    wire take      = record_valid & record_ready;
    wire completed = writing & (write_index == 2'd3);

    always @(posedge clk or posedge rst)
        if (rst) begin
            writing      <= 1'b0;
            write_index  <= 2'd0;
            write_enable <= 1'b0;
            records_lost <= 16'd0;
        end else begin
            write_enable <= 1'b0;
            if (take) begin
                if (full) begin
                    records_lost <= records_lost + 16'd1;
                end else begin
                    writing      <= 1'b1;
                    write_index  <= 2'd0;
                    write_enable <= 1'b1;
                end
            end else if (writing) begin
                write_index  <= write_index + 2'd1;
                writing      <= write_index != 2'd3;
                write_enable <= write_index != 2'd3;
            end
        end

    always @(posedge clk)
        if (take) begin
            write_data    <= record[127:96];
            write_rest    <= record[95:0];
            write_address <= {tail, 2'd0};
        end else if (writing) begin
            write_data    <= write_rest[95:64];
            write_rest    <= {write_rest[63:0], 32'd0};
            write_address <= write_address + 10'd1;
        end

    always @(posedge clk)
        if (write_enable)
            memory[write_address] <= write_data;

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    // The block RAM output is registered once more in the fabric, because
    // its clock-to-output delay leaves too little of the core cycle.
    reg [31:0] read_data;
    reg        read_empty;
    reg [31:0] read_word_q;
    reg        read_word_valid;

    always @(posedge clk) begin
        read_data       <= memory[{head, read_index}];
        read_empty      <= empty;
        read_word_q     <= read_empty ? 32'd0 : read_data;
        read_word_valid <= ~read_empty;
    end

    assign read_word = read_word_q;

    // The host clocks the first bit of a word some 64 cycles after its fetch,
    // and a record can complete in between. Only a word fetched from a
    // waiting record advances the log, so the zero of an empty log never
    // takes the place of a word.
    reg fetched_valid;

    always @(posedge clk or posedge rst)
        if (rst)
            fetched_valid <= 1'b0;
        else if (read_fetch)
            fetched_valid <= read_word_valid;

    // The fourth read of a record pops it
    wire advance = read_advance & fetched_valid;
    wire pop     = advance & (read_index == 2'd3);

    always @(posedge clk or posedge rst)
        if (rst) begin
            head            <= 8'd0;
            tail            <= 8'd0;
            read_index      <= 2'd0;
            records_waiting <= 9'd0;
        end else begin
            if (advance)
                read_index <= read_index + 2'd1;
            if (pop)
                head <= head + 8'd1;
            if (completed)
                tail <= tail + 8'd1;
            records_waiting <= records_waiting + {8'd0, completed} - {8'd0, pop};
        end

endmodule
