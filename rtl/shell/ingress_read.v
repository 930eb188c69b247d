// ============================================================================
// ingress_read.v
// Ingress buffer read side: pairing, two streams, freeing
// ============================================================================

`include "hcfw_defs.vh"

module ingress_read #(
    parameter PORT       = 0,
    parameter BYPASS     = 1,
    parameter FILL_WORDS = 960
) (
    input  wire                  clk,
    input  wire                  rst,

    input  wire                  flush_request,
    output reg                   flush_ack,
    output reg                   crossing_reset,

    input  wire                  desc_valid,
    output wire                  desc_ready,
    input  wire [11:0]           desc_start,
    input  wire [10:0]           desc_length,
    input  wire [11:0]           desc_seq,

    output wire                  free_valid,
    input  wire                  free_ready,
    output wire [11:0]           free_word,

    // Of the reason field only STATE_RESET is needed here; the core counts
    // the other reasons.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                  verdict_valid,
    input  wire [`VER_WIDTH-1:0] verdict,
    /* verilator lint_on UNUSEDSIGNAL */

    output wire                  ram_read_enable,
    output wire [10:0]           ram_read_address,
    input  wire [31:0]           ram_read_data,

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

    output wire                  late_event,
    output wire                  newer_event,
    output wire                  bypass_drop_event,
    output wire                  state_reset_event,
    output wire [7:0]            flush_count
);

    localparam [2:0]  PORT_ID = PORT[2:0];
    localparam [12:0] TIMEOUT = `VERDICT_TIMEOUT_TX;
    localparam [11:0] FILL    = FILL_WORDS[11:0];

    // ------------------------------------------------------------------------
    // Flush sequence
    // ------------------------------------------------------------------------

    localparam RUN   = 2'd0;
    localparam DRAIN = 2'd1;
    localparam CLEAR = 2'd2;
    localparam ACK   = 2'd3;

    reg  [1:0] state;
    reg  [1:0] state_next;
    reg        running;
    reg        clear;
    wire       default_sending;
    wire       other_sending;

    // The configuration values equal the reset values; they keep the counter
    // events known before the first reset edge in simulation.
    initial begin
        state          = CLEAR;
        running        = 1'b0;
        clear          = 1'b1;
        crossing_reset = 1'b1;
    end

    always @(*) begin
        state_next = state;
        case (state)
            RUN:     if (flush_request) state_next = DRAIN;
            DRAIN:   if (!default_sending && !other_sending) state_next = CLEAR;
            CLEAR:   state_next = ACK;
            default: if (!flush_request) state_next = RUN;
        endcase
    end

    // running and clear are decoded into flip-flops, because they gate
    // nearly every register of the read side.
    always @(posedge clk or posedge rst)
        if (rst) begin
            state          <= CLEAR;
            running        <= 1'b0;
            clear          <= 1'b1;
            flush_ack      <= 1'b0;
            crossing_reset <= 1'b1;
        end else begin
            state          <= state_next;
            running        <= (state_next == RUN);
            clear          <= (state_next == CLEAR);
            flush_ack      <= (state_next == ACK);
            crossing_reset <= (state_next != RUN);
        end

    // ------------------------------------------------------------------------
    // Frame table
    // ------------------------------------------------------------------------

    // Entries are indexed by arrival order. tail: next free entry, pair: oldest
    // frame without a verdict, free: oldest frame whose space is held. Each
    // index has a wrap bit; the table holds at most 128 frames, which is the
    // buffer's capacity in 64-byte frames.
    reg [7:0]  tail_index;
    reg [7:0]  pair_index;
    reg [7:0]  free_index;
    reg        unpaired_any;
    reg [11:0] tail_end;
    reg [11:0] free_target;
    reg [12:0] now;

    // An entry holds start word, length and the cycle at which the frame's
    // verdict is late. now runs modulo 8192, so now - deadline is negative
    // (bit 12 set) for the whole 2,500 cycles a frame may wait.
    //
    // A read that meets the write of its entry is fetched as not valid,
    // because the entry at the tail is never a client's current entry. No
    // read-during-write bypass is therefore built around the block RAM.
    (* no_rw_check *)
    reg [34:0] table_memory [0:127];

    // The room flag lags one cycle, so it leaves one entry for the descriptor
    // that may be taken in that cycle.
    reg  table_room;
    wire take_desc  = desc_valid & desc_ready;

    always @(posedge clk or posedge rst)
        if (rst)
            table_room <= 1'b0;
        else
            table_room <= (tail_index - free_index) < 8'd127;

    assign desc_ready = running & table_room;

    always @(posedge clk)
        if (take_desc)
            table_memory[tail_index[6:0]] <= {desc_start[10:0], desc_length, now + TIMEOUT};

    wire [9:0] desc_words = {1'b0, desc_length[10:2]} + {9'd0, |desc_length[1:0]};

    // ------------------------------------------------------------------------
    // Table fetch
    // ------------------------------------------------------------------------

    // One table read per cycle, rotating over four clients. Each client keeps
    // the entry of its current index; a result is used only if it was fetched
    // for that index while the entry was valid.
    localparam CLIENT_PAIR    = 2'd0;
    localparam CLIENT_DEFAULT = 2'd1;
    localparam CLIENT_FREE    = 2'd2;
    localparam CLIENT_OTHER   = 2'd3;

    wire [6:0] default_head;
    wire [6:0] other_head;
    wire       default_head_ok;
    wire       other_head_ok;
    wire       default_empty;
    wire       other_empty;
    wire       default_present = ~default_empty & default_head_ok;
    wire       other_present   = ~other_empty & other_head_ok;

    reg [1:0]  fetch_phase;
    reg [1:0]  issued_client;
    reg [6:0]  issued_index;
    reg        issued_ok;
    reg [1:0]  fetch_client;
    reg [6:0]  fetch_index;
    reg        fetch_ok;
    reg [34:0] table_data;
    reg [34:0] fetch_data;

    reg [6:0]  issue_index;
    reg        issue_ok;

    always @(*)
        case (fetch_phase)
            CLIENT_PAIR:    begin issue_index = pair_index[6:0]; issue_ok = unpaired_any;               end
            CLIENT_DEFAULT: begin issue_index = default_head;    issue_ok = default_present;           end
            CLIENT_FREE:    begin issue_index = free_index[6:0]; issue_ok = (free_index != tail_index); end
            CLIENT_OTHER:   begin issue_index = other_head;      issue_ok = other_present;             end
            default:        begin issue_index = 7'd0;            issue_ok = 1'b0;                      end
        endcase

    // The block RAM output register is used, so a read takes two cycles.
    always @(posedge clk) begin
        table_data <= table_memory[issue_index];
        fetch_data <= table_data;
    end

    reg [6:0]  pair_fetched;
    reg        pair_ok;
    reg [12:0] pair_deadline;
    reg [6:0]  default_fetched;
    reg        default_ok;
    reg [21:0] default_entry;
    reg [6:0]  free_fetched;
    reg        free_ok;
    reg [10:0] free_length;
    reg [6:0]  other_fetched;
    reg        other_ok;
    reg [21:0] other_entry;

    always @(posedge clk or posedge rst)
        if (rst) begin
            fetch_phase     <= 2'd0;
            issued_client   <= 2'd0;
            issued_index    <= 7'd0;
            issued_ok       <= 1'b0;
            fetch_client    <= 2'd0;
            fetch_index     <= 7'd0;
            fetch_ok        <= 1'b0;
            pair_fetched    <= 7'd0;
            pair_ok         <= 1'b0;
            pair_deadline   <= 13'd0;
            default_fetched <= 7'd0;
            default_ok      <= 1'b0;
            default_entry   <= 22'd0;
            free_fetched    <= 7'd0;
            free_ok         <= 1'b0;
            free_length     <= 11'd0;
            other_fetched   <= 7'd0;
            other_ok        <= 1'b0;
            other_entry     <= 22'd0;
        end else if (clear) begin
            issued_ok  <= 1'b0;
            fetch_ok   <= 1'b0;
            pair_ok    <= 1'b0;
            default_ok <= 1'b0;
            free_ok    <= 1'b0;
            other_ok   <= 1'b0;
        end else begin
            fetch_phase   <= fetch_phase + 2'd1;
            issued_client <= fetch_phase;
            issued_index  <= issue_index;
            issued_ok     <= issue_ok;
            fetch_client  <= issued_client;
            fetch_index   <= issued_index;
            fetch_ok      <= issued_ok;

            case (fetch_client)
                CLIENT_PAIR: begin
                    pair_fetched <= fetch_index;
                    pair_ok      <= fetch_ok;
                    pair_deadline <= fetch_data[12:0];
                end
                CLIENT_DEFAULT: begin
                    default_fetched <= fetch_index;
                    default_ok      <= fetch_ok;
                    default_entry   <= fetch_data[34:13];
                end
                CLIENT_FREE: begin
                    free_fetched <= fetch_index;
                    free_ok      <= fetch_ok;
                    free_length  <= fetch_data[23:13];
                end
                default: begin
                    other_fetched <= fetch_index;
                    other_ok      <= fetch_ok;
                    other_entry   <= fetch_data[34:13];
                end
            endcase
        end

    wire pair_known    = pair_ok & (pair_fetched == pair_index[6:0]);
    wire default_known = default_present & default_ok & (default_fetched == default_head);
    wire free_known    = free_ok & (free_fetched == free_index[6:0]);
    wire other_known   = other_present & other_ok & (other_fetched == other_head);

    // ------------------------------------------------------------------------
    // Verdict store
    // ------------------------------------------------------------------------

    // The verdict is registered on arrival, one cycle before the store takes
    // it, from the port's own copy of the verdict FIFO output.
    reg         verdict_arrived;
    reg  [14:0] verdict_entry;

    always @(posedge clk or posedge rst)
        if (rst)
            verdict_arrived <= 1'b0;
        else
            verdict_arrived <= verdict_valid & (verdict[`VER_PORT] == PORT_ID);

    always @(posedge clk)
        verdict_entry <= {verdict[`VER_SEQ], verdict[`VER_EGRESS],
                          verdict[`VER_REASON] == `REASON_STATE_RESET};

    wire        evict;

    // A verdict arriving at a full store evicts the oldest one, which is the
    // one most likely left over from frames lost in a flush.
    wire        verdict_take = running & verdict_arrived;
    wire [14:0] verdict_head;
    wire        verdict_head_ok;
    wire        verdict_empty;
    wire        verdict_full;
    wire        verdict_used;
    wire        verdict_pop = verdict_used | evict;

    assign evict = verdict_take & verdict_full & ~verdict_used;

    ingress_queue #(
        .WIDTH         (15),
        .DEPTH_LOG2    (4),
        .HEAD_REGISTER (1)
    ) verdict_store (
        .clk       (clk),
        .rst       (rst),
        .flush     (~running),
        .push      (verdict_take),
        .push_data (verdict_entry),
        .pop       (verdict_pop),
        .head      (verdict_head),
        .head_ok   (verdict_head_ok),
        .empty     (verdict_empty),
        .full      (verdict_full)
    );

    // ------------------------------------------------------------------------
    // Pairing by age of tag
    // ------------------------------------------------------------------------

    // Frames of one flush interval carry consecutive seq values, so the seq of
    // the pairing head is counted rather than stored.
    reg  [11:0] pair_seq;
    reg         seq_known;

    wire        pending    = running & unpaired_any & seq_known;
    wire        have       = ~verdict_empty & verdict_head_ok;
    wire        same       = (verdict_head[14:3] == pair_seq);
    wire        older      = (verdict_head[14:3] - pair_seq) >= 12'h800;
    wire        overdue    = (now - pair_deadline) < 13'h1000;

    // The comparison is registered and acted on in the next cycle. A cycle
    // that acts or evicts a verdict changes the inputs, so the result of that
    // cycle is not used. The step of the pairing head, its drop and the
    // destination of an own verdict are decided with the comparison.
    wire       head_default = (verdict_head[2:1] == `EGRESS_DEFAULT);
    wire       head_other   = (verdict_head[2:1] == `EGRESS_OTHER) & (BYPASS != 0);

    reg        compare_valid;
    reg        compare_own;
    reg        compare_newer;
    reg        compare_older;
    reg        compare_late;
    reg        compare_default;
    reg        compare_other;
    reg        compare_drop;
    reg        compare_step;
    reg        compare_reset;

    // compare_valid is registered with the next value of running, so a
    // pairing act starts at a local flip-flop instead of at running, which
    // gates the whole read side and is placed wherever its loads pull it.
    // Its configuration value equals the reset value, as for running.
    initial compare_valid = 1'b0;

    wire       pair_act   = compare_valid;
    wire       pair_own   = pair_act & compare_own;
    wire       pair_newer = pair_act & compare_newer;
    wire       pair_older = pair_act & compare_older;
    wire       pair_late  = pair_act & compare_late;

    always @(posedge clk or posedge rst)
        if (rst) begin
            compare_valid   <= 1'b0;
            compare_own     <= 1'b0;
            compare_newer   <= 1'b0;
            compare_older   <= 1'b0;
            compare_late    <= 1'b0;
            compare_default <= 1'b0;
            compare_other   <= 1'b0;
            compare_drop    <= 1'b0;
            compare_step    <= 1'b0;
            compare_reset   <= 1'b0;
        end else begin
            compare_valid   <= (state_next == RUN) &
                               ~(pair_own | pair_newer | pair_older | pair_late) & ~evict;
            compare_own     <= pending & have & same;
            compare_newer   <= pending & have & ~same & ~older;
            compare_older   <= pending & have & older;
            compare_late    <= pending & ~have & pair_known & overdue;
            compare_default <= pending & have & same & head_default;
            compare_other   <= pending & have & same & head_other;
            compare_drop    <= pending & ((have & same & ~head_default & ~head_other) |
                                          (have & ~same & ~older) |
                                          (~have & pair_known & overdue));
            compare_step    <= pending & ((have & ~older) | (~have & pair_known & overdue));
            compare_reset   <= verdict_head[0];
        end

    wire        to_default = pair_act & compare_default;
    wire        to_other   = pair_act & compare_other;
    wire        pair_step  = pair_act & compare_step;
    wire        pair_drop  = pair_act & compare_drop;

    // Frames taken and not yet paired, tail_index - pair_index. Its flag is
    // registered from the next count, so pending starts at a register rather
    // than at a compare of the two indices, which was nine LUT levels deep
    // with the compare of the verdict tag behind it. The flag follows the
    // step directions and a compare of the count register, not the sum, so
    // the carry chain of the count stays off the path of the pairing step.
    reg  [7:0]  unpaired;
    wire [7:0]  unpaired_next  = unpaired + {7'd0, take_desc} - {7'd0, pair_step};
    wire        unpaired_up    = take_desc & ~pair_step;
    wire        unpaired_down  = pair_step & ~take_desc;
    wire        unpaired_many  = (unpaired[7:1] != 7'd0);

    always @(posedge clk or posedge rst)
        if (rst) begin
            unpaired     <= 8'd0;
            unpaired_any <= 1'b0;
        end else if (clear) begin
            unpaired     <= 8'd0;
            unpaired_any <= 1'b0;
        end else begin
            unpaired     <= unpaired_next;
            unpaired_any <= unpaired_up | (unpaired_down ? unpaired_many : unpaired_any);
        end

    assign verdict_used      = pair_own | pair_older;
    assign late_event        = pair_late;
    assign newer_event       = pair_newer;
    assign state_reset_event = pair_own & compare_reset;

    // ------------------------------------------------------------------------
    // Streams
    // ------------------------------------------------------------------------

    wire default_complete;
    wire other_complete;
    wire bypass_drop;
    reg  drop_candidate;
    reg  drop_confirmed;
    reg  withhold_other;

    // The stream queues need no full flag: the table bounds them at 128.
    /* verilator lint_off PINCONNECTEMPTY */
    ingress_queue #(
        .WIDTH         (7),
        .DEPTH_LOG2    (7),
        .HEAD_REGISTER (1)
    ) default_queue (
        .clk       (clk),
        .rst       (rst),
        .flush     (clear),
        .push      (to_default),
        .push_data (pair_index[6:0]),
        .pop       (default_complete),
        .head      (default_head),
        .head_ok   (default_head_ok),
        .empty     (default_empty),
        .full      ()
    );

    ingress_queue #(
        .WIDTH         (7),
        .DEPTH_LOG2    (7),
        .HEAD_REGISTER (1)
    ) other_queue (
        .clk       (clk),
        .rst       (rst),
        .flush     (clear),
        .push      (to_other),
        .push_data (pair_index[6:0]),
        .pop       (other_complete | bypass_drop),
        .head      (other_head),
        .head_ok   (other_head_ok),
        .empty     (other_empty),
        .full      ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    wire        default_request;
    wire        other_request;
    wire [10:0] default_address;
    wire [10:0] other_address;
    reg         default_priority;

    wire grant_default = default_request & (~other_request | default_priority);
    wire grant_other   = other_request & (~default_request | ~default_priority);

    assign ram_read_enable  = grant_default | grant_other;
    assign ram_read_address = grant_default ? default_address : other_address;

    always @(posedge clk or posedge rst)
        if (rst)
            default_priority <= 1'b1;
        else if (grant_default)
            default_priority <= 1'b0;
        else if (grant_other)
            default_priority <= 1'b1;

    // The head entry of each stream is registered before the stream starts
    // on it. A head that leaves its queue in that cycle is not offered.
    reg        default_ready_head;
    reg [21:0] default_ready_entry;
    reg        other_ready_head;
    reg [21:0] other_ready_entry;

    always @(posedge clk or posedge rst)
        if (rst) begin
            default_ready_head <= 1'b0;
            other_ready_head   <= 1'b0;
        end else begin
            default_ready_head <= default_known & ~default_complete & ~clear;
            other_ready_head   <= other_known & ~other_complete & ~bypass_drop & ~clear;
        end

    always @(posedge clk) begin
        default_ready_entry <= default_entry;
        other_ready_entry   <= other_entry;
    end

    ingress_stream default_stream (
        .clk          (clk),
        .rst          (rst),
        .clear        (clear),
        .head_valid   (default_ready_head),
        .head_start   (default_ready_entry[21:11]),
        .head_length  (default_ready_entry[10:0]),
        .allow_start  (running),
        .hold         (1'b0),
        .drop         (1'b0),
        .read_request (default_request),
        .read_grant   (grant_default),
        .read_address (default_address),
        .read_data    (ram_read_data),
        .out_valid    (default_valid),
        .out_ready    (default_ready),
        .out_data     (default_data),
        .out_first    (default_first),
        .out_last     (default_last),
        .out_bytes    (default_bytes),
        .complete     (default_complete),
        .sending      (default_sending)
    );

    ingress_stream other_stream (
        .clk          (clk),
        .rst          (rst),
        .clear        (clear),
        .head_valid   (other_ready_head),
        .head_start   (other_ready_entry[21:11]),
        .head_length  (other_ready_entry[10:0]),
        .allow_start  (running),
        .hold         (withhold_other),
        .drop         (bypass_drop),
        .read_request (other_request),
        .read_grant   (grant_other),
        .read_address (other_address),
        .read_data    (ram_read_data),
        .out_valid    (other_valid),
        .out_ready    (other_ready),
        .out_data     (other_data),
        .out_first    (other_first),
        .out_last     (other_last),
        .out_bytes    (other_bytes),
        .complete     (other_complete),
        .sending      (other_sending)
    );

    // ------------------------------------------------------------------------
    // Freeing in arrival order
    // ------------------------------------------------------------------------

    // The oldest frame is done once it has a verdict and neither stream still
    // holds it at its head. A queue head that is not yet current may hold it.
    wire in_default = ~default_empty & (~default_head_ok | (default_head == free_index[6:0]));
    wire in_other   = ~other_empty & (~other_head_ok | (other_head == free_index[6:0]));
    wire free_step;

    // Registered and acted on in the next cycle. A frame can only leave the
    // queues in between, never enter them, so the result stays true; the cycle
    // after a step sees a new free index and waits for its refetch.
    reg  free_due;

    always @(posedge clk or posedge rst)
        if (rst)
            free_due <= 1'b0;
        else
            free_due <= running & (free_index != pair_index) & free_known
                        & ~in_default & ~in_other & ~free_step;

    assign free_step = free_due & running;
    wire other_at_free = other_present & (other_head == free_index[6:0]);

    wire [9:0]  free_words = {1'b0, free_length[10:2]} + {9'd0, |free_length[1:0]};
    wire [11:0] occupancy  = tail_end - free_target;

    reg [11:0] free_sent;

    assign free_valid = running & (free_sent != free_target);
    assign free_word  = free_target;

    // ------------------------------------------------------------------------
    // Bypass fill level
    // ------------------------------------------------------------------------

    // Above the fill level the oldest bypass frame is dropped while it waits
    // and holds the oldest space in the buffer, so the space is freed at once.
    // The candidate is registered and withheld from the egress. It is
    // confirmed one cycle later if it still waits, and the drop acts on the
    // confirmed register in the cycle after that.
    reg  over_fill;

    wire candidate_next = over_fill & running & other_at_free & ~other_sending &
                          ~drop_confirmed;
    wire confirmed_next = drop_candidate & running & other_head_ok & ~other_sending &
                          ~drop_confirmed;

    always @(posedge clk or posedge rst)
        if (rst) begin
            over_fill      <= 1'b0;
            drop_candidate <= 1'b0;
            drop_confirmed <= 1'b0;
            withhold_other <= 1'b0;
        end else begin
            over_fill      <= running & (occupancy > FILL);
            drop_candidate <= candidate_next;
            drop_confirmed <= confirmed_next;
            withhold_other <= candidate_next | confirmed_next;
        end

    // An unchanged queue head and an idle stream keep the decision valid. The
    // stream is withheld from the candidate cycle on, so it cannot start the
    // frame, and the free index cannot move while the frame holds the oldest
    // space.
    assign bypass_drop       = drop_confirmed & running;
    assign bypass_drop_event = bypass_drop;

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    always @(posedge clk or posedge rst)
        if (rst) begin
            tail_index  <= 8'd0;
            pair_index  <= 8'd0;
            free_index  <= 8'd0;
            tail_end    <= 12'd0;
            free_target <= 12'd0;
            free_sent   <= 12'd0;
            pair_seq    <= 12'd0;
            seq_known   <= 1'b0;
            now         <= 13'd0;
        end else begin
            now <= now + 13'd1;

            if (clear) begin
                tail_index  <= 8'd0;
                pair_index  <= 8'd0;
                free_index  <= 8'd0;
                tail_end    <= 12'd0;
                free_target <= 12'd0;
                free_sent   <= 12'd0;
                seq_known   <= 1'b0;
            end else begin
                if (take_desc) begin
                    tail_index <= tail_index + 8'd1;
                    tail_end   <= desc_start + {2'd0, desc_words};
                    if (!seq_known) begin
                        pair_seq  <= desc_seq;
                        seq_known <= 1'b1;
                    end
                end

                if (pair_step) begin
                    pair_index <= pair_index + 8'd1;
                    pair_seq   <= pair_seq + 12'd1;
                end

                if (free_step) begin
                    free_index  <= free_index + 8'd1;
                    free_target <= free_target + {2'd0, free_words};
                end

                if (free_valid && free_ready)
                    free_sent <= free_target;
            end
        end

    // ------------------------------------------------------------------------
    // Frames held for the flush count
    // ------------------------------------------------------------------------

    // Not reset, so frames lost by a tx reset are still counted when the read
    // side comes out of reset through CLEAR. Events are registered first; the
    // cycle before CLEAR has none, so the count is complete there.
    reg [7:0] held;
    reg       held_take;
    reg       held_drop;
    reg       held_default;
    reg       held_other;

    initial held = 8'd0;

    always @(posedge clk or posedge rst)
        if (rst) begin
            held_take    <= 1'b0;
            held_drop    <= 1'b0;
            held_default <= 1'b0;
            held_other   <= 1'b0;
        end else begin
            held_take    <= take_desc;
            held_drop    <= pair_drop;
            held_default <= default_complete;
            held_other   <= other_complete | bypass_drop;
        end

    wire [1:0] held_release = {1'b0, held_drop} + {1'b0, held_default} + {1'b0, held_other};

    always @(posedge clk)
        if (clear)
            held <= 8'd0;
        else
            held <= held + {7'd0, held_take} - {6'd0, held_release};

    assign flush_count = clear ? held : 8'd0;

endmodule
