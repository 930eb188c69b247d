// ============================================================================
// host_regs.v
// Host register map, interrupt, reset requests and snapshots
// ============================================================================

module host_regs #(
    parameter VARIANT         = "A",
    parameter DESIGN_REVISION = 16'h0001
) (
    input  wire               clk,
    input  wire               rst,

    input  wire               bus_write,
    input  wire               bus_read,
    input  wire               bus_read_taken,
    input  wire [15:0]        bus_address,
    input  wire [31:0]        bus_write_data,
    output reg  [31:0]        bus_read_data,
    output wire               bus_address_fixed,
    input  wire               cs_rise,

    output reg                host_irq_n,

    output reg                load_start,
    output reg                load_word_valid,
    output reg  [31:0]        load_word,
    output reg                commit_request,
    output reg  [15:0]        commit_expected,
    input  wire [15:0]        bytes_received,
    input  wire               length_reached,
    input  wire               crc_ok,
    input  wire               shadow_complete,
    input  wire [1:0]         commit_state,
    input  wire [3:0]         nack_code,
    input  wire [15:0]        commit_count,
    input  wire [31:0]        active_crc,
    input  wire               commit_done,
    input  wire               crc_failure,
    input  wire               rules_valid,
    input  wire               engines_enable,
    input  wire               bank_check_failed,

    input  wire [31:0]        drop_log_word,
    output wire               drop_log_fetch,
    output reg                drop_log_advance,
    input  wire [8:0]         drop_log_waiting,
    input  wire [15:0]        drop_log_lost,

    output reg                mdio_start,
    output reg  [1:0]         mdio_op,
    output reg  [4:0]         mdio_phy,
    output reg  [4:0]         mdio_register,
    output reg  [15:0]        mdio_write_data,
    input  wire               mdio_busy,
    input  wire [15:0]        mdio_read_data,

    output reg  [14:0]        idle_tcp,
    output reg  [14:0]        idle_embryonic,
    output reg  [14:0]        idle_other,
    output reg  [14:0]        linger,
    output reg  [15:0]        limit_rate,
    output reg  [15:0]        limit_burst,
    output reg  [127:0]       hash_secret,
    output reg                scrub_pulse,

    output reg  [7:0]         rx_reset_request,
    output reg                tx_reset_request,
    output reg                core_reset_request,
    output reg                state_reset_request,

    input  wire [1:0]         pll_lock,
    input  wire               scrubbing,
    input  wire [17:0]        live_entries,
    input  wire [4:0]         stash_entries,
    input  wire [7:0]         rx_clock_good,
    input  wire [7:0]         port_up,
    input  wire [1:0]         phy_irq_n,

    output reg                snapshot_pulse,
    output reg                snapshot_clear,
    output reg                counter_read,
    output wire [15:0]        counter_address,
    input  wire               counter_data_valid,
    input  wire [31:0]        counter_data
);

    localparam [7:0] VARIANT_CODE = (VARIANT == "A") ? 8'h0A : 8'h0B;

    // ------------------------------------------------------------------------
    // Register addresses
    // ------------------------------------------------------------------------

    localparam [15:0] ADDRESS_ID              = 16'h0000;
    localparam [15:0] ADDRESS_VERSION         = 16'h0001;
    localparam [15:0] ADDRESS_STATUS          = 16'h0002;
    localparam [15:0] ADDRESS_RESET           = 16'h0003;
    localparam [15:0] ADDRESS_IRQ_STATUS      = 16'h0004;
    localparam [15:0] ADDRESS_IRQ_ENABLE      = 16'h0005;
    localparam [15:0] ADDRESS_LOAD_CONTROL    = 16'h0010;
    localparam [15:0] ADDRESS_LOAD_DATA       = 16'h0011;
    localparam [15:0] ADDRESS_LOAD_STATUS     = 16'h0012;
    localparam [15:0] ADDRESS_COMMIT          = 16'h0013;
    localparam [15:0] ADDRESS_COMMIT_STATUS   = 16'h0014;
    localparam [15:0] ADDRESS_ACTIVE_CRC      = 16'h0015;
    localparam [15:0] ADDRESS_IDLE_TCP        = 16'h0020;
    localparam [15:0] ADDRESS_IDLE_EMBRYONIC  = 16'h0021;
    localparam [15:0] ADDRESS_IDLE_OTHER      = 16'h0022;
    localparam [15:0] ADDRESS_LINGER          = 16'h0023;
    localparam [15:0] ADDRESS_LIMIT_RATE      = 16'h0024;
    localparam [15:0] ADDRESS_LIMIT_BURST     = 16'h0025;
    localparam [15:0] ADDRESS_HASH_SECRET0    = 16'h0026;
    localparam [15:0] ADDRESS_HASH_SECRET1    = 16'h0027;
    localparam [15:0] ADDRESS_HASH_SECRET2    = 16'h0028;
    localparam [15:0] ADDRESS_HASH_SECRET3    = 16'h0029;
    localparam [15:0] ADDRESS_SCRUB           = 16'h002A;
    localparam [15:0] ADDRESS_TABLE_STATUS    = 16'h002B;
    localparam [15:0] ADDRESS_DROP_LOG_STATUS = 16'h0030;
    localparam [15:0] ADDRESS_DROP_LOG_DATA   = 16'h0031;
    localparam [15:0] ADDRESS_COUNTER_CONTROL = 16'h0040;
    localparam [15:0] ADDRESS_COUNTER_STATUS  = 16'h0041;
    localparam [15:0] ADDRESS_MDIO_COMMAND    = 16'h0200;
    localparam [15:0] ADDRESS_MDIO_STATUS     = 16'h0201;

    localparam [14:0] IDLE_LIMIT              = 15'd16383;
    localparam [3:0]  SNAPSHOT_SETTLE         = 4'd8;
    localparam [6:0]  SNAPSHOT_DONE_CYCLES    = 7'd64;

    assign bus_address_fixed = (bus_address == ADDRESS_LOAD_DATA) |
                               (bus_address == ADDRESS_DROP_LOG_DATA);

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    // Configuration registers and IRQ_ENABLE take their values at
    // configuration and are not cleared by a core reset, so a later scrub
    // uses the secret that the host wrote and a failed re-check after the
    // reset still drives the interrupt pin.
    reg [5:0] irq_enable;

    initial begin
        idle_tcp       = 15'd3600;
        idle_embryonic = 15'd30;
        idle_other     = 15'd60;
        linger         = 15'd2;
        limit_rate     = 16'd0;
        limit_burst    = 16'd64;
        hash_secret    = 128'd0;
        irq_enable     = 6'd0;
    end

    wire [14:0] idle_value = (bus_write_data > {17'd0, IDLE_LIMIT}) ? IDLE_LIMIT
                                                                      : bus_write_data[14:0];

    always @(posedge clk)
        if (bus_write)
            case (bus_address)
                ADDRESS_IRQ_ENABLE:     irq_enable          <= bus_write_data[5:0];
                ADDRESS_IDLE_TCP:       idle_tcp            <= idle_value;
                ADDRESS_IDLE_EMBRYONIC: idle_embryonic      <= idle_value;
                ADDRESS_IDLE_OTHER:     idle_other          <= idle_value;
                ADDRESS_LINGER:         linger              <= idle_value;
                ADDRESS_LIMIT_RATE:     limit_rate          <= bus_write_data[15:0];
                ADDRESS_LIMIT_BURST:    limit_burst         <= bus_write_data[15:0];
                ADDRESS_HASH_SECRET0:   hash_secret[31:0]   <= bus_write_data;
                ADDRESS_HASH_SECRET1:   hash_secret[63:32]  <= bus_write_data;
                ADDRESS_HASH_SECRET2:   hash_secret[95:64]  <= bus_write_data;
                ADDRESS_HASH_SECRET3:   hash_secret[127:96] <= bus_write_data;
                default: ;
            endcase

    // ------------------------------------------------------------------------
    // Command registers
    // ------------------------------------------------------------------------

    // A core reset requested through RESET waits for CS_N to rise, so the
    // transaction that asked for it completes first.
    reg core_reset_pending;

    wire write_reset   = bus_write & (bus_address == ADDRESS_RESET);
    wire write_counter = bus_write & (bus_address == ADDRESS_COUNTER_CONTROL);

    always @(posedge clk or posedge rst)
        if (rst) begin
            load_start          <= 1'b0;
            load_word_valid     <= 1'b0;
            load_word           <= 32'd0;
            commit_request      <= 1'b0;
            commit_expected     <= 16'd0;
            scrub_pulse         <= 1'b0;
            rx_reset_request    <= 8'd0;
            tx_reset_request    <= 1'b0;
            state_reset_request <= 1'b0;
            core_reset_request  <= 1'b0;
            core_reset_pending  <= 1'b0;
            mdio_start          <= 1'b0;
            mdio_op             <= 2'd0;
            mdio_phy            <= 5'd0;
            mdio_register       <= 5'd0;
            mdio_write_data     <= 16'd0;
            drop_log_advance    <= 1'b0;
        end else begin
            load_start          <= bus_write & (bus_address == ADDRESS_LOAD_CONTROL) &
                                   bus_write_data[0];
            load_word_valid     <= bus_write & (bus_address == ADDRESS_LOAD_DATA);
            commit_request      <= bus_write & (bus_address == ADDRESS_COMMIT);
            scrub_pulse         <= bus_write & (bus_address == ADDRESS_SCRUB) &
                                   bus_write_data[0];
            rx_reset_request    <= write_reset ? bus_write_data[7:0] : 8'd0;
            tx_reset_request    <= write_reset & bus_write_data[8];
            state_reset_request <= write_reset & bus_write_data[10];
            mdio_start          <= bus_write & (bus_address == ADDRESS_MDIO_COMMAND);
            drop_log_advance    <= bus_read_taken & (bus_address == ADDRESS_DROP_LOG_DATA);

            if (bus_write && bus_address == ADDRESS_LOAD_DATA)
                load_word <= bus_write_data;
            if (bus_write && bus_address == ADDRESS_COMMIT)
                commit_expected <= bus_write_data[15:0];
            if (bus_write && bus_address == ADDRESS_MDIO_COMMAND) begin
                mdio_op         <= bus_write_data[31:30];
                mdio_phy        <= bus_write_data[29:25];
                mdio_register   <= bus_write_data[24:20];
                mdio_write_data <= bus_write_data[15:0];
            end

            core_reset_request <= 1'b0;
            if (write_reset && bus_write_data[9])
                core_reset_pending <= 1'b1;
            else if (cs_rise && core_reset_pending) begin
                core_reset_pending <= 1'b0;
                core_reset_request <= 1'b1;
            end
        end

    // ------------------------------------------------------------------------
    // Counter snapshot
    // ------------------------------------------------------------------------

    // snapshot_clear is set at the write and the pulse follows eight cycles
    // later, so the level has settled in every domain before the pulse
    // arrives there. Done follows 64 cycles after the pulse. The copy into
    // the hold registers of the slowest domain ends within about six core
    // cycles, so a counter read fetched after done samples settled values in
    // every read node.
    reg [3:0] snapshot_settle;
    reg [6:0] snapshot_count;
    reg       snapshot_done;

    wire snapshot_running = (snapshot_settle != 4'd0) | (snapshot_count != 7'd0);

    // Configuration values equal to the reset values
    initial begin
        snapshot_clear = 1'b0;
        snapshot_pulse = 1'b0;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            snapshot_clear  <= 1'b0;
            snapshot_settle <= 4'd0;
            snapshot_pulse  <= 1'b0;
            snapshot_count  <= 7'd0;
            snapshot_done   <= 1'b0;
        end else begin
            snapshot_pulse <= 1'b0;

            if (write_counter) begin
                snapshot_clear <= bus_write_data[1];
                if (bus_write_data[0]) begin
                    snapshot_settle <= SNAPSHOT_SETTLE;
                    snapshot_count  <= 7'd0;
                    snapshot_done   <= 1'b0;
                end
            end else if (snapshot_settle != 4'd0) begin
                snapshot_settle <= snapshot_settle - 4'd1;
                if (snapshot_settle == 4'd1) begin
                    snapshot_pulse <= 1'b1;
                    snapshot_count <= SNAPSHOT_DONE_CYCLES;
                end
            end else if (snapshot_count != 7'd0) begin
                snapshot_count <= snapshot_count - 7'd1;
                if (snapshot_count == 7'd1)
                    snapshot_done <= 1'b1;
            end
        end

    // ------------------------------------------------------------------------
    // PHY interrupt pins
    // ------------------------------------------------------------------------

    // The synchronizers reset to the released level, so a pin that is already
    // low when a core reset ends is seen falling and sets IRQ_STATUS bit 5.
    wire [1:0] phy_irq_n_sync;
    reg  [1:0] phy_irq_n_last;

    sync_bit #(.RESET_VALUE(1'b1)) sync_phy_irq_left (
        .clk (clk),
        .rst (rst),
        .d   (phy_irq_n[0]),
        .q   (phy_irq_n_sync[0])
    );

    sync_bit #(.RESET_VALUE(1'b1)) sync_phy_irq_right (
        .clk (clk),
        .rst (rst),
        .d   (phy_irq_n[1]),
        .q   (phy_irq_n_sync[1])
    );

    always @(posedge clk or posedge rst)
        if (rst)
            phy_irq_n_last <= 2'b11;
        else
            phy_irq_n_last <= phy_irq_n_sync;

    wire phy_irq_fall = |(phy_irq_n_last & ~phy_irq_n_sync);

    // ------------------------------------------------------------------------
    // Interrupt
    // ------------------------------------------------------------------------

    // Bit 3 (drop log not empty) is a level and is not cleared by writing it.
    reg [5:0] irq_events;
    reg [7:0] port_up_last;
    reg [1:0] port_up_primed;
    reg       scrubbing_last;

    // The port up synchronizers of the top level reset with the core and show
    // the level of the ports in the second cycle after the release. Changes
    // count from the fourth cycle, so a reset alone never sets bit 2.
    wire port_up_changed = (port_up_primed == 2'd3) & (port_up != port_up_last);

    wire [5:0] irq_status = {irq_events[5:4], drop_log_waiting != 9'd0, irq_events[2:0]};

    // Configuration value equal to the reset value
    initial host_irq_n = 1'b1;

    always @(posedge clk or posedge rst)
        if (rst) begin
            irq_events     <= 6'd0;
            port_up_last   <= 8'd0;
            port_up_primed <= 2'd0;
            scrubbing_last <= 1'b0;
            host_irq_n     <= 1'b1;
        end else begin
            port_up_last   <= port_up;
            scrubbing_last <= scrubbing;

            if (port_up_primed != 2'd3)
                port_up_primed <= port_up_primed + 2'd1;

            if (bus_write && bus_address == ADDRESS_IRQ_STATUS)
                irq_events <= irq_events & ~bus_write_data[5:0];

            if (commit_done)
                irq_events[0] <= 1'b1;
            if (crc_failure)
                irq_events[1] <= 1'b1;
            if (port_up_changed)
                irq_events[2] <= 1'b1;
            if (scrubbing_last && !scrubbing)
                irq_events[4] <= 1'b1;
            if (phy_irq_fall)
                irq_events[5] <= 1'b1;

            host_irq_n <= ~|(irq_status & irq_enable);
        end

    // ------------------------------------------------------------------------
    // Register read data
    // ------------------------------------------------------------------------

    // Reads are fetched eight SCK bits, at least 64 core cycles, before the
    // word is shifted out, so the address decode and the register multiplexer
    // take three register stages.
    reg  [15:0] read_address;
    reg  [2:0]  read_stage;
    reg  [31:0] system_word;
    reg  [31:0] loader_word;
    reg  [31:0] config_word;
    reg  [31:0] log_word;
    reg  [31:0] status_word;
    reg  [31:0] mdio_word;
    reg  [5:0]  register_region;
    reg  [31:0] register_word;
    reg         counter_selected;

    always @(posedge clk or posedge rst)
        if (rst) begin
            read_address <= 16'd0;
            read_stage   <= 3'd0;
        end else begin
            read_stage <= {read_stage[1:0], bus_read};
            if (bus_read)
                read_address <= bus_address;
        end

    // Stage 1: word within each block of sixteen addresses
    always @(posedge clk)
        if (read_stage[0]) begin
            case (read_address[3:0])
                ADDRESS_ID[3:0]:         system_word <= 32'h48434657;
                ADDRESS_VERSION[3:0]:    system_word <= {DESIGN_REVISION, 8'h01, VARIANT_CODE};
                ADDRESS_STATUS[3:0]:     system_word <= {6'd0, ~phy_irq_n_sync, port_up,
                                                         rx_clock_good, 2'd0, bank_check_failed,
                                                         rules_valid & engines_enable, rules_valid,
                                                         scrubbing, pll_lock};
                ADDRESS_IRQ_STATUS[3:0]: system_word <= {26'd0, irq_status};
                ADDRESS_IRQ_ENABLE[3:0]: system_word <= {26'd0, irq_enable};
                default:                 system_word <= 32'd0;
            endcase

            case (read_address[3:0])
                ADDRESS_LOAD_STATUS[3:0]:   loader_word <= {13'd0, shadow_complete, crc_ok,
                                                            length_reached, bytes_received};
                ADDRESS_COMMIT_STATUS[3:0]: loader_word <= {commit_count, 8'd0, nack_code, 2'd0,
                                                            commit_state};
                ADDRESS_ACTIVE_CRC[3:0]:    loader_word <= active_crc;
                default:                    loader_word <= 32'd0;
            endcase

            case (read_address[3:0])
                ADDRESS_IDLE_TCP[3:0]:       config_word <= {17'd0, idle_tcp};
                ADDRESS_IDLE_EMBRYONIC[3:0]: config_word <= {17'd0, idle_embryonic};
                ADDRESS_IDLE_OTHER[3:0]:     config_word <= {17'd0, idle_other};
                ADDRESS_LINGER[3:0]:         config_word <= {17'd0, linger};
                ADDRESS_LIMIT_RATE[3:0]:     config_word <= {16'd0, limit_rate};
                ADDRESS_LIMIT_BURST[3:0]:    config_word <= {16'd0, limit_burst};
                ADDRESS_HASH_SECRET0[3:0]:   config_word <= hash_secret[31:0];
                ADDRESS_HASH_SECRET1[3:0]:   config_word <= hash_secret[63:32];
                ADDRESS_HASH_SECRET2[3:0]:   config_word <= hash_secret[95:64];
                ADDRESS_HASH_SECRET3[3:0]:   config_word <= hash_secret[127:96];
                ADDRESS_TABLE_STATUS[3:0]:   config_word <= {7'd0, stash_entries, 2'd0,
                                                             live_entries};
                default:                     config_word <= 32'd0;
            endcase

            case (read_address[3:0])
                ADDRESS_DROP_LOG_STATUS[3:0]: log_word <= {drop_log_lost, 7'd0, drop_log_waiting};
                ADDRESS_DROP_LOG_DATA[3:0]:   log_word <= drop_log_word;
                default:                      log_word <= 32'd0;
            endcase

            status_word <= (read_address[3:0] == ADDRESS_COUNTER_STATUS[3:0])
                         ? {31'd0, snapshot_done} : 32'd0;
            mdio_word   <= (read_address[3:0] == ADDRESS_MDIO_STATUS[3:0])
                         ? {mdio_busy, 15'd0, mdio_read_data} : 32'd0;

            register_region <= {read_address[15:4] == ADDRESS_MDIO_STATUS[15:4],
                                read_address[15:4] == ADDRESS_COUNTER_STATUS[15:4],
                                read_address[15:4] == ADDRESS_DROP_LOG_STATUS[15:4],
                                read_address[15:4] == ADDRESS_IDLE_TCP[15:4],
                                read_address[15:4] == ADDRESS_LOAD_STATUS[15:4],
                                read_address[15:4] == ADDRESS_ID[15:4]};
        end

    // Fetch strobe of DROP_LOG_DATA
    assign drop_log_fetch = read_stage[0] & (read_address == ADDRESS_DROP_LOG_DATA);

    // Stage 2: word of the register block
    always @(posedge clk)
        if (read_stage[1])
            register_word <= (system_word & {32{register_region[0]}}) |
                             (loader_word & {32{register_region[1]}}) |
                             (config_word & {32{register_region[2]}}) |
                             (log_word    & {32{register_region[3]}}) |
                             (status_word & {32{register_region[4]}}) |
                             (mdio_word   & {32{register_region[5]}});

    // ------------------------------------------------------------------------
    // Counter read request
    // ------------------------------------------------------------------------

    // Every address from 0x0100 to 0x01FF is read through the counter chain,
    // which returns zero where no node holds a counter. The chain samples the
    // hold registers of other clock domains without a synchronizer, so a read
    // fetched during a snapshot waits until the snapshot is done and the
    // held values are static.
    reg counter_waiting;

    wire counter_fetch = read_stage[0] & (read_address[15:8] == 8'h01);
    wire counter_wants = counter_fetch | counter_waiting;

    assign counter_address = read_address;

    always @(posedge clk or posedge rst)
        if (rst) begin
            counter_read     <= 1'b0;
            counter_waiting  <= 1'b0;
            counter_selected <= 1'b0;
        end else begin
            counter_read    <= counter_wants & ~snapshot_running;
            counter_waiting <= counter_wants &  snapshot_running;
            if (read_stage[0])
                counter_selected <= read_address[15:8] == 8'h01;
        end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    always @(posedge clk or posedge rst)
        if (rst)
            bus_read_data <= 32'd0;
        else if (read_stage[2] && !counter_selected)
            bus_read_data <= register_word;
        else if (counter_data_valid && counter_selected)
            bus_read_data <= counter_data;

endmodule
