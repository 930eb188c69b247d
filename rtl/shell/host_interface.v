// ============================================================================
// host_interface.v
// Host port, rule loader, MDIO, verdict sequencer and drop log
// ============================================================================

`include "hcfw_defs.vh"
`include "hcfw_result.vh"

module host_interface #(
    parameter VARIANT            = "A",
    parameter DESIGN_REVISION    = 16'h0001,
    parameter LANE_CHECK_LATENCY = 12,
    parameter FLIP_GUARD_CYCLES  = 64,
    parameter MDC_HALF_PERIOD    = 20
) (
    input  wire                   core_clk,
    input  wire                   core_rst,

    input  wire                   spi_sck,
    input  wire                   spi_cs_n,
    input  wire                   spi_mosi,
    output wire                   spi_miso,
    output wire                   spi_miso_oe,
    output wire                   host_irq_n,
    output wire                   mdc,
    output wire                   mdio_out,
    output wire                   mdio_oe,
    input  wire                   mdio_in,

    output wire [15:0]            lane_write_enable,
    output wire [5:0]             lane_write_address,
    output wire [`RULE_WIDTH-1:0] lane_write_data,
    output wire [3:0]             lane_check_lane,
    output wire [5:0]             lane_check_address,
    input  wire [`RULE_WIDTH-1:0] lane_check_data,
    output wire                   engines_enable,
    output wire                   bank_select,
    output wire                   rules_valid,
    output wire [7:0]             default_forward_bank0,
    output wire [7:0]             default_forward_bank1,

    output wire [14:0]            idle_tcp,
    output wire [14:0]            idle_embryonic,
    output wire [14:0]            idle_other,
    output wire [14:0]            linger,
    output wire [15:0]            limit_rate,
    output wire [15:0]            limit_burst,
    output wire [127:0]           hash_secret,
    output wire                   scrub_pulse,

    output wire [7:0]             rx_reset_request,
    output wire                   tx_reset_request,
    output wire                   core_reset_request,
    output wire                   state_reset_request,

    input  wire [1:0]             pll_lock,
    input  wire                   scrubbing,
    input  wire [17:0]            live_entries,
    input  wire [4:0]             stash_entries,
    input  wire [7:0]             rx_clock_good,
    input  wire [7:0]             port_up,
    input  wire [1:0]             phy_irq_n,

    output wire                   snapshot_pulse,
    output wire                   snapshot_clear,
    input  wire [8*32-1:0]        global_counters,
    output wire                   counter_read,
    output wire [15:0]            counter_address,
    input  wire                   counter_data_valid,
    input  wire [31:0]            counter_data,

    input  wire                   res_valid,
    output wire                   res_ready,
    input  wire [`RES_WIDTH-1:0]  res_data,
    output wire                   ver_valid,
    input  wire                   ver_ready,
    output wire [`VER_WIDTH-1:0]  ver_data
);

    // ------------------------------------------------------------------------
    // SPI port
    // ------------------------------------------------------------------------

    wire        bus_write;
    wire        bus_read;
    wire        bus_read_taken;
    wire [15:0] bus_address;
    wire [31:0] bus_write_data;
    wire [31:0] bus_read_data;
    wire        bus_address_fixed;
    wire        cs_rise;

    host_spi spi (
        .clk               (core_clk),
        .rst               (core_rst),
        .spi_sck           (spi_sck),
        .spi_cs_n          (spi_cs_n),
        .spi_mosi          (spi_mosi),
        .spi_miso          (spi_miso),
        .spi_miso_oe       (spi_miso_oe),
        .bus_write         (bus_write),
        .bus_read          (bus_read),
        .bus_read_taken    (bus_read_taken),
        .bus_address       (bus_address),
        .bus_write_data    (bus_write_data),
        .bus_read_data     (bus_read_data),
        .bus_address_fixed (bus_address_fixed),
        .cs_rise           (cs_rise)
    );

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    wire                load_start;
    wire                load_word_valid;
    wire [31:0]         load_word;
    wire                commit_request;
    wire [15:0]         commit_expected;
    wire [15:0]         bytes_received;
    wire                length_reached;
    wire                crc_ok;
    wire                shadow_complete;
    wire [1:0]          commit_state;
    wire [3:0]          nack_code;
    wire [15:0]         commit_count;
    wire [31:0]         active_crc;
    wire                commit_done;
    wire                crc_failure;
    wire                bank_check_failed;

    wire [31:0]         drop_log_word;
    wire                drop_log_fetch;
    wire                drop_log_advance;
    wire [8:0]          drop_log_waiting;
    wire [15:0]         drop_log_lost;

    wire                mdio_start;
    wire [1:0]          mdio_op;
    wire [4:0]          mdio_phy;
    wire [4:0]          mdio_register;
    wire [15:0]         mdio_write_data;
    wire                mdio_busy;
    wire [15:0]         mdio_read_data;

    wire                host_counter_read;
    wire [15:0]         host_counter_address;
    wire                core_counter_valid;
    wire [31:0]         core_counter_data;

    host_regs #(
        .VARIANT         (VARIANT),
        .DESIGN_REVISION (DESIGN_REVISION)
    ) regs (
        .clk                 (core_clk),
        .rst                 (core_rst),
        .bus_write           (bus_write),
        .bus_read            (bus_read),
        .bus_read_taken      (bus_read_taken),
        .bus_address         (bus_address),
        .bus_write_data      (bus_write_data),
        .bus_read_data       (bus_read_data),
        .bus_address_fixed   (bus_address_fixed),
        .cs_rise             (cs_rise),
        .host_irq_n          (host_irq_n),
        .load_start          (load_start),
        .load_word_valid     (load_word_valid),
        .load_word           (load_word),
        .commit_request      (commit_request),
        .commit_expected     (commit_expected),
        .bytes_received      (bytes_received),
        .length_reached      (length_reached),
        .crc_ok              (crc_ok),
        .shadow_complete     (shadow_complete),
        .commit_state        (commit_state),
        .nack_code           (nack_code),
        .commit_count        (commit_count),
        .active_crc          (active_crc),
        .commit_done         (commit_done),
        .crc_failure         (crc_failure),
        .rules_valid         (rules_valid),
        .engines_enable      (engines_enable),
        .bank_check_failed   (bank_check_failed),
        .drop_log_word       (drop_log_word),
        .drop_log_fetch      (drop_log_fetch),
        .drop_log_advance    (drop_log_advance),
        .drop_log_waiting    (drop_log_waiting),
        .drop_log_lost       (drop_log_lost),
        .mdio_start          (mdio_start),
        .mdio_op             (mdio_op),
        .mdio_phy            (mdio_phy),
        .mdio_register       (mdio_register),
        .mdio_write_data     (mdio_write_data),
        .mdio_busy           (mdio_busy),
        .mdio_read_data      (mdio_read_data),
        .idle_tcp            (idle_tcp),
        .idle_embryonic      (idle_embryonic),
        .idle_other          (idle_other),
        .linger              (linger),
        .limit_rate          (limit_rate),
        .limit_burst         (limit_burst),
        .hash_secret         (hash_secret),
        .scrub_pulse         (scrub_pulse),
        .rx_reset_request    (rx_reset_request),
        .tx_reset_request    (tx_reset_request),
        .core_reset_request  (core_reset_request),
        .state_reset_request (state_reset_request),
        .pll_lock            (pll_lock),
        .scrubbing           (scrubbing),
        .live_entries        (live_entries),
        .stash_entries       (stash_entries),
        .rx_clock_good       (rx_clock_good),
        .port_up             (port_up),
        .phy_irq_n           (phy_irq_n),
        .snapshot_pulse      (snapshot_pulse),
        .snapshot_clear      (snapshot_clear),
        .counter_read        (host_counter_read),
        .counter_address     (host_counter_address),
        .counter_data_valid  (core_counter_valid),
        .counter_data        (core_counter_data)
    );

    // ------------------------------------------------------------------------
    // Counter read chain, core node
    // ------------------------------------------------------------------------

    // The core node holds the verdict and global counters and is the first
    // node of the chain. The port nodes follow outside this unit, each beside
    // its ports.
    wire [8*4*32-1:0] verdict_counters;

    counter_read_node #(
        .KIND ("CORE")
    ) core_counters (
        .clk            (core_clk),
        .rst            (core_rst),
        .read_in        (host_counter_read),
        .address_in     (host_counter_address),
        .read_out       (counter_read),
        .address_out    (counter_address),
        .data_valid_in  (counter_data_valid),
        .data_in        (counter_data),
        .data_valid_out (core_counter_valid),
        .data_out       (core_counter_data),
        .words          ({global_counters, verdict_counters})
    );

    // ------------------------------------------------------------------------
    // Rule loader
    // ------------------------------------------------------------------------

    rule_loader #(
        .VARIANT            (VARIANT),
        .LANE_CHECK_LATENCY (LANE_CHECK_LATENCY),
        .FLIP_GUARD_CYCLES  (FLIP_GUARD_CYCLES)
    ) loader (
        .clk                   (core_clk),
        .rst                   (core_rst),
        .load_start            (load_start),
        .load_word_valid       (load_word_valid),
        .load_word             (load_word),
        .commit_request        (commit_request),
        .commit_expected       (commit_expected),
        .bytes_received        (bytes_received),
        .length_reached        (length_reached),
        .crc_ok                (crc_ok),
        .shadow_complete       (shadow_complete),
        .commit_state          (commit_state),
        .nack_code             (nack_code),
        .commit_count          (commit_count),
        .active_crc            (active_crc),
        .commit_done           (commit_done),
        .crc_failure           (crc_failure),
        .bank_check_failed     (bank_check_failed),
        .lane_write_enable     (lane_write_enable),
        .lane_write_address    (lane_write_address),
        .lane_write_data       (lane_write_data),
        .lane_check_lane       (lane_check_lane),
        .lane_check_address    (lane_check_address),
        .lane_check_data       (lane_check_data),
        .engines_enable        (engines_enable),
        .bank_select           (bank_select),
        .rules_valid           (rules_valid),
        .default_forward_bank0 (default_forward_bank0),
        .default_forward_bank1 (default_forward_bank1)
    );

    // ------------------------------------------------------------------------
    // MDIO
    // ------------------------------------------------------------------------

    mdio_master #(
        .HALF_PERIOD (MDC_HALF_PERIOD)
    ) mdio (
        .clk              (core_clk),
        .rst              (core_rst),
        .start            (mdio_start),
        .op               (mdio_op),
        .phy_address      (mdio_phy),
        .register_address (mdio_register),
        .write_data       (mdio_write_data),
        .busy             (mdio_busy),
        .read_data        (mdio_read_data),
        .mdc              (mdc),
        .mdio_out         (mdio_out),
        .mdio_oe          (mdio_oe),
        .mdio_in          (mdio_in)
    );

    // ------------------------------------------------------------------------
    // Verdicts and drop log
    // ------------------------------------------------------------------------

    wire         log_valid;
    wire         log_ready;
    wire [127:0] log_record;

    verdict_sequencer #(
        .VARIANT (VARIANT)
    ) sequencer (
        .clk            (core_clk),
        .rst            (core_rst),
        .res_valid      (res_valid),
        .res_ready      (res_ready),
        .res_data       (res_data),
        .ver_valid      (ver_valid),
        .ver_ready      (ver_ready),
        .ver_data       (ver_data),
        .snapshot       (snapshot_pulse),
        .snapshot_clear (snapshot_clear),
        .counters_held  (verdict_counters),
        .log_valid      (log_valid),
        .log_ready      (log_ready),
        .log_record     (log_record)
    );

    drop_log log (
        .clk             (core_clk),
        .rst             (core_rst),
        .record_valid    (log_valid),
        .record_ready    (log_ready),
        .record          (log_record),
        .read_word       (drop_log_word),
        .read_fetch      (drop_log_fetch),
        .read_advance    (drop_log_advance),
        .records_waiting (drop_log_waiting),
        .records_lost    (drop_log_lost)
    );

endmodule
