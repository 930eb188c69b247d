// ============================================================================
// ingress_buffer.v
// Per-port 8 KB frame buffer, rx to tx, verdict pairing
// ============================================================================

`include "hcfw_defs.vh"

// tx_counters_held order: counter 12 drop_late (late and newer), counter 13
// drop_bypass_full, counter 14 drop_reset (frames flushed in the tx domain,
// descriptors lost in a flush, good frames discarded while a reset holds the
// write side, frames dropped by a STATE_RESET verdict and frames discarded at
// an egress port that is down), then late alone and newer alone.

module ingress_buffer #(
    parameter PORT       = 0,
    parameter BYPASS     = 1,
    parameter FILL_WORDS = 960
) (
    input  wire                  rx_clk,
    input  wire                  rx_rst,
    input  wire [7:0]            frame_data,
    input  wire                  frame_valid,
    input  wire                  frame_start,
    input  wire                  frame_end,
    input  wire                  frame_good,
    input  wire [`HDR_WIDTH-1:0] header,

    output wire                  hdr_valid,
    input  wire                  hdr_ready,
    output wire [`HDR_WIDTH-1:0] hdr_data,

    input  wire                  tx_clk,
    input  wire                  tx_rst,

    input  wire                  verdict_valid,
    input  wire [`VER_WIDTH-1:0] verdict,

    output wire                  default_valid,
    input  wire                  default_ready,
    output wire [31:0]           default_data,
    output wire                  default_first,
    output wire                  default_last,
    output wire [2:0]            default_bytes,

    output wire                  other_valid,
    input  wire                  other_ready,
    output wire [31:0]           other_data,
    output wire                  other_first,
    output wire                  other_last,
    output wire [2:0]            other_bytes,

    input  wire                  default_discard,
    input  wire                  other_discard,

    input  wire                  rx_snapshot,
    input  wire                  tx_snapshot,
    input  wire                  snapshot_clear,
    output wire [32-1:0]         rx_counters_held,
    output wire [5*32-1:0]       tx_counters_held
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // A tx reset also holds the write side, so both sides restart together
    // from an empty buffer.
    wire tx_reset_at_rx;
    wire write_reset = rx_rst | tx_reset_at_rx;

    reset_sync tx_reset_sync (
        .clk     (rx_clk),
        .rst_in  (tx_rst),
        .rst_out (tx_reset_at_rx)
    );

    // ------------------------------------------------------------------------
    // Flush handshake
    // ------------------------------------------------------------------------

    wire flush_request;
    wire flush_request_at_tx;
    wire flush_ack;
    wire flush_ack_at_rx;
    wire write_crossing_reset;
    wire read_crossing_reset;

    sync_bit #(
        .RESET_VALUE (1'b1)
    ) request_sync (
        .clk (tx_clk),
        .rst (tx_rst),
        .d   (flush_request),
        .q   (flush_request_at_tx)
    );

    sync_bit #(
        .RESET_VALUE (1'b0)
    ) ack_sync (
        .clk (rx_clk),
        .rst (write_reset),
        .d   (flush_ack),
        .q   (flush_ack_at_rx)
    );

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    wire        desc_valid;
    wire        desc_ready;
    wire [11:0] desc_start;
    wire [10:0] desc_length;
    wire [11:0] desc_seq;

    wire        free_at_rx_valid;
    wire [11:0] free_at_rx;

    wire        ram_write_enable;
    wire [12:0] ram_write_address;
    wire [7:0]  ram_write_data;

    wire        buffer_full_event;
    wire        commit_event;
    wire        reset_discard_event;

    ingress_write #(
        .PORT (PORT)
    ) write_side (
        .clk                 (rx_clk),
        .rst                 (write_reset),
        .frame_data          (frame_data),
        .frame_valid         (frame_valid),
        .frame_start         (frame_start),
        .frame_end           (frame_end),
        .frame_good          (frame_good),
        .header              (header),
        .hdr_valid           (hdr_valid),
        .hdr_ready           (hdr_ready),
        .hdr_data            (hdr_data),
        .flush_request       (flush_request),
        .flush_ack           (flush_ack_at_rx),
        .crossing_reset      (write_crossing_reset),
        .desc_valid          (desc_valid),
        .desc_ready          (desc_ready),
        .desc_start          (desc_start),
        .desc_length         (desc_length),
        .desc_seq            (desc_seq),
        .free_valid          (free_at_rx_valid),
        .free_word           (free_at_rx),
        .ram_write_enable    (ram_write_enable),
        .ram_write_address   (ram_write_address),
        .ram_write_data      (ram_write_data),
        .buffer_full_event   (buffer_full_event),
        .commit_event        (commit_event),
        .reset_discard_event (reset_discard_event)
    );

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------

    wire        desc_fifo_valid;
    wire        desc_fifo_ready;
    wire [34:0] desc_fifo_data;

    async_fifo #(
        .WIDTH      (35),
        .DEPTH_LOG2 (2)
    ) desc_fifo (
        .wr_clk   (rx_clk),
        .wr_rst   (write_crossing_reset),
        .wr_valid (desc_valid),
        .wr_ready (desc_ready),
        .wr_data  ({desc_start, desc_length, desc_seq}),
        .rd_clk   (tx_clk),
        .rd_rst   (read_crossing_reset),
        .rd_valid (desc_fifo_valid),
        .rd_ready (desc_fifo_ready),
        .rd_data  (desc_fifo_data)
    );

    // A descriptor is registered on its way out of the crossing, so the
    // pointer compare and the LUT RAM read of the FIFO stay off the pairing
    // logic. The slot takes nothing during a flush and empties in it, as the
    // read side took nothing from the FIFO then.
    reg         desc_at_tx_valid;
    reg  [34:0] desc_at_tx;
    wire        desc_at_tx_ready;

    assign desc_fifo_ready = ~read_crossing_reset & (~desc_at_tx_valid | desc_at_tx_ready);

    always @(posedge tx_clk or posedge tx_rst)
        if (tx_rst)
            desc_at_tx_valid <= 1'b0;
        else if (read_crossing_reset)
            desc_at_tx_valid <= 1'b0;
        else if (desc_fifo_ready)
            desc_at_tx_valid <= desc_fifo_valid;

    always @(posedge tx_clk)
        if (desc_fifo_ready)
            desc_at_tx <= desc_fifo_data;

    wire        free_valid;
    wire        free_ready;
    wire [11:0] free_word;

    async_fifo #(
        .WIDTH      (12),
        .DEPTH_LOG2 (2)
    ) free_fifo (
        .wr_clk   (tx_clk),
        .wr_rst   (read_crossing_reset),
        .wr_valid (free_valid),
        .wr_ready (free_ready),
        .wr_data  (free_word),
        .rd_clk   (rx_clk),
        .rd_rst   (write_crossing_reset),
        .rd_valid (free_at_rx_valid),
        .rd_ready (1'b1),
        .rd_data  (free_at_rx)
    );

    // ------------------------------------------------------------------------
    // Frame store
    // ------------------------------------------------------------------------

    wire        ram_read_enable;
    wire [10:0] ram_read_address;
    wire [31:0] ram_read_data;

    ingress_frame_ram frame_ram (
        .write_clk     (rx_clk),
        .write_enable  (ram_write_enable),
        .write_address (ram_write_address),
        .write_data    (ram_write_data),
        .read_clk      (tx_clk),
        .read_enable   (ram_read_enable),
        .read_address  (ram_read_address),
        .read_data     (ram_read_data)
    );

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    wire       late_event;
    wire       newer_event;
    wire       bypass_drop_event;
    wire       state_reset_event;
    wire [7:0] flush_count;

    ingress_read #(
        .PORT       (PORT),
        .BYPASS     (BYPASS),
        .FILL_WORDS (FILL_WORDS)
    ) read_side (
        .clk               (tx_clk),
        .rst               (tx_rst),
        .flush_request     (flush_request_at_tx),
        .flush_ack         (flush_ack),
        .crossing_reset    (read_crossing_reset),
        .desc_valid        (desc_at_tx_valid),
        .desc_ready        (desc_at_tx_ready),
        .desc_start        (desc_at_tx[34:23]),
        .desc_length       (desc_at_tx[22:12]),
        .desc_seq          (desc_at_tx[11:0]),
        .free_valid        (free_valid),
        .free_ready        (free_ready),
        .free_word         (free_word),
        .verdict_valid     (verdict_valid),
        .verdict           (verdict),
        .ram_read_enable   (ram_read_enable),
        .ram_read_address  (ram_read_address),
        .ram_read_data     (ram_read_data),
        .default_valid     (default_valid),
        .default_ready     (default_ready),
        .default_data      (default_data),
        .default_first     (default_first),
        .default_last      (default_last),
        .default_bytes     (default_bytes),
        .other_valid       (other_valid),
        .other_ready       (other_ready),
        .other_data        (other_data),
        .other_first       (other_first),
        .other_last        (other_last),
        .other_bytes       (other_bytes),
        .late_event        (late_event),
        .newer_event       (newer_event),
        .bypass_drop_event (bypass_drop_event),
        .state_reset_event (state_reset_event),
        .flush_count       (flush_count)
    );

    // ------------------------------------------------------------------------
    // Frames lost at the write side
    // ------------------------------------------------------------------------

    // Both crossings have their resets tied low, because they carry frames
    // lost while a reset holds one side or the other. Frames end at least 84
    // rx cycles apart, so no two pulses merge.
    wire commit_at_tx;
    wire reset_discard_at_tx;

    sync_pulse commit_crossing (
        .src_clk   (rx_clk),
        .src_rst   (1'b0),
        .pulse_in  (commit_event),
        .dst_clk   (tx_clk),
        .dst_rst   (1'b0),
        .pulse_out (commit_at_tx)
    );

    sync_pulse discard_crossing (
        .src_clk   (rx_clk),
        .src_rst   (1'b0),
        .pulse_in  (reset_discard_event),
        .dst_clk   (tx_clk),
        .dst_rst   (1'b0),
        .pulse_out (reset_discard_at_tx)
    );

    // A committed descriptor that is not in the read side's table when the
    // read side leaves RUN is lost, since the descriptor FIFO and its output
    // slot are flushed then. A commit pulse reaches this count no later than
    // its descriptor reaches the table, so the count never goes below zero.
    // It is not reset and spans a tx reset, as the flush count does.
    reg  [3:0] outstanding;
    wire       desc_taken = desc_at_tx_valid & desc_at_tx_ready;

    initial outstanding = 4'd0;

    always @(posedge tx_clk)
        if (read_crossing_reset)
            outstanding <= 4'd0;
        else
            outstanding <= outstanding + {3'd0, commit_at_tx} - {3'd0, desc_taken};

    wire [3:0] lost_descriptors = read_crossing_reset ? outstanding + {3'd0, commit_at_tx} : 4'd0;

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // The discard pulses come from the egress ports, which can sit far from
    // this buffer, so they are registered here before the counter adder. The
    // registers start at zero at configuration, as the counters do.
    reg [1:0] egress_down_event;
    reg [3:0] write_side_drops;

    initial begin
        egress_down_event = 2'd0;
        write_side_drops  = 4'd0;
    end

    always @(posedge tx_clk) begin
        egress_down_event <= {other_discard, default_discard};
        write_side_drops  <= lost_descriptors + {3'd0, reset_discard_at_tx};
    end

    wire [7:0] reset_drops = flush_count + {7'd0, state_reset_event} + {4'd0, write_side_drops} +
                             {7'd0, egress_down_event[0]} + {7'd0, egress_down_event[1]};

    ingress_counter_bank #(
        .COUNT      (1),
        .STEP_WIDTH (1)
    ) rx_counters (
        .clk            (rx_clk),
        .snapshot       (rx_snapshot),
        .snapshot_clear (snapshot_clear),
        .steps          (buffer_full_event),
        .held           (rx_counters_held)
    );

    ingress_counter_bank #(
        .COUNT      (5),
        .STEP_WIDTH (8)
    ) tx_counters (
        .clk            (tx_clk),
        .snapshot       (tx_snapshot),
        .snapshot_clear (snapshot_clear),
        .steps          ({7'd0, newer_event,
                          7'd0, late_event,
                          reset_drops,
                          7'd0, bypass_drop_event,
                          7'd0, late_event | newer_event}),
        .held           (tx_counters_held)
    );

endmodule
