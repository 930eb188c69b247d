// ============================================================================
// host_spi.v
// SPI mode 0 register port sampled in the core clock
// ============================================================================

module host_spi (
    input  wire        clk,
    input  wire        rst,

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        spi_miso_oe,

    output reg         bus_write,
    output reg         bus_read,
    output reg         bus_read_taken,
    output reg  [15:0] bus_address,
    output reg  [31:0] bus_write_data,
    input  wire [31:0] bus_read_data,
    input  wire        bus_address_fixed,
    output reg         cs_rise
);

    localparam [7:0] OPCODE_WRITE = 8'h02;
    localparam [7:0] OPCODE_READ  = 8'h03;

    localparam [1:0] STAGE_HEADER = 2'd0;
    localparam [1:0] STAGE_WRITE  = 2'd1;
    localparam [1:0] STAGE_READ   = 2'd2;
    localparam [1:0] STAGE_IGNORE = 2'd3;

    // ------------------------------------------------------------------------
    // Pin synchronizers
    // ------------------------------------------------------------------------

    // The synchronizers and edge registers have no reset, so they follow the
    // pins through a core reset. A transaction that is under way when the
    // reset ends shows no CS_N fall and is ignored up to its CS_N rise.
    wire sck_sync;
    wire cs_n_sync;
    wire mosi_sync;

    sync_bit sync_sck (
        .clk (clk),
        .rst (1'b0),
        .d   (spi_sck),
        .q   (sck_sync)
    );

    sync_bit sync_cs_n (
        .clk (clk),
        .rst (1'b0),
        .d   (spi_cs_n),
        .q   (cs_n_sync)
    );

    sync_bit sync_mosi (
        .clk (clk),
        .rst (1'b0),
        .d   (spi_mosi),
        .q   (mosi_sync)
    );

    reg sck_last;
    reg cs_n_last;

    always @(posedge clk) begin
        sck_last  <= sck_sync;
        cs_n_last <= cs_n_sync;
    end

    wire sck_rise    = sck_sync & ~sck_last;
    wire cs_fall     = ~cs_n_sync & cs_n_last;
    wire cs_rise_pin = cs_n_sync & ~cs_n_last;

    // ------------------------------------------------------------------------
    // Bit counting
    // ------------------------------------------------------------------------

    reg        active;
    reg [1:0]  stage;
    reg [4:0]  bit_count;
    reg [30:0] shift_in;
    reg [7:0]  opcode;
    reg        increment;
    reg        word_loaded;

    wire [4:0]  bit_next  = bit_count + 5'd1;
    wire [31:0] word_in   = {shift_in, mosi_sync};
    wire        bit_taken = active & sck_rise;

    // Reads fetch each word eight bits before its first bit leaves.
    wire header_done   = bit_taken & (stage == STAGE_HEADER) & (bit_next == 5'd24);
    wire write_done    = bit_taken & (stage == STAGE_WRITE)  & (bit_next == 5'd0);
    wire read_prefetch = bit_taken & (stage == STAGE_READ)   & (bit_next == 5'd24);
    wire read_boundary = bit_taken & (stage == STAGE_READ)   & (bit_next == 5'd0);

    // Configuration values equal to the reset values
    initial begin
        bus_address = 16'd0;
        bus_write   = 1'b0;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            active         <= 1'b0;
            stage          <= STAGE_HEADER;
            bit_count      <= 5'd0;
            opcode         <= 8'd0;
            bus_address    <= 16'd0;
            bus_write      <= 1'b0;
            bus_read       <= 1'b0;
            bus_read_taken <= 1'b0;
            increment      <= 1'b0;
            word_loaded    <= 1'b0;
            cs_rise        <= 1'b0;
        end else begin
            bus_write      <= 1'b0;
            bus_read       <= 1'b0;
            bus_read_taken <= 1'b0;
            increment      <= 1'b0;
            cs_rise        <= cs_rise_pin;

            if (cs_rise_pin) begin
                active      <= 1'b0;
                word_loaded <= 1'b0;
            end else if (cs_fall) begin
                active    <= 1'b1;
                stage     <= STAGE_HEADER;
                bit_count <= 5'd0;
            end else if (bit_taken) begin
                bit_count <= bit_next;

                if (stage == STAGE_HEADER && bit_next == 5'd8)
                    opcode <= word_in[7:0];

                if (header_done) begin
                    bit_count <= 5'd0;
                    if (opcode == OPCODE_WRITE) begin
                        stage <= STAGE_WRITE;
                    end else if (opcode == OPCODE_READ) begin
                        stage     <= STAGE_READ;
                        bit_count <= 5'd24;
                        bus_read  <= 1'b1;
                    end else begin
                        stage <= STAGE_IGNORE;
                    end
                end

                if (write_done) begin
                    bus_write <= 1'b1;
                    increment <= 1'b1;
                end

                if (read_prefetch)
                    bus_read <= 1'b1;

                // A word counts as read once the host clocks its first bit,
                // so the word loaded at the last edge of a burst is not
                // taken and a DROP_LOG_DATA record is not popped by it.
                if (read_boundary) begin
                    word_loaded <= 1'b1;
                end else if (word_loaded) begin
                    word_loaded    <= 1'b0;
                    bus_read_taken <= 1'b1;
                    increment      <= 1'b1;
                end
            end

            if (increment && !bus_address_fixed)
                bus_address <= bus_address + 16'd1;
            if (header_done)
                bus_address <= word_in[15:0];
        end

    always @(posedge clk)
        if (bit_taken)
            shift_in <= word_in[30:0];

    always @(posedge clk)
        if (write_done)
            bus_write_data <= word_in;

    // ------------------------------------------------------------------------
    // MISO
    // ------------------------------------------------------------------------

    // MISO changes a few core cycles after each SCK rise, just after the host
    // has sampled the previous bit, which leaves most of the SCK period as
    // setup time for the next rise.
    reg [31:0] shift_out;

    // Configuration value equal to the reset value
    initial shift_out = 32'd0;

    always @(posedge clk or posedge rst)
        if (rst)
            shift_out <= 32'd0;
        else if (cs_fall)
            shift_out <= 32'd0;
        else if (read_boundary)
            shift_out <= bus_read_data;
        else if (bit_taken)
            shift_out <= {shift_out[30:0], 1'b0};

    assign spi_miso    = shift_out[31];
    assign spi_miso_oe = ~spi_cs_n;

endmodule
