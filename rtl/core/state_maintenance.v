// ============================================================================
// state_maintenance.v
// Move, sweep and scrub jobs of the connection table
// ============================================================================

`include "hcfw_defs.vh"

// Cells 0..5 are ways 0 and 1 of three bucket copies. A move search keeps P
// and S in copies 0 and 1 and the bucket under test in copy 2; an entry move
// reads its source into copy 0 and its destination into copy 1. Reservation
// registers 0..3 hold the level-one alternates of candidates 0..3 and
// register 4 the level-two alternate. A sweep holds its bucket in register 0
// and the primaries of its two ways in registers 1 and 2.
//
// The unit never waits on a slot: a bucket held by a slot is skipped, so
// every job ends in bounded time.

module state_maintenance #(
    parameter SCRUB_WORDS = 524288
) (
    input  wire                  clk,
    input  wire                  rst,

    input  wire [16:0]           phi,
    input  wire [14:0]           seconds,
    input  wire [14:0]           idle_tcp,
    input  wire [14:0]           idle_embryonic,
    input  wire [14:0]           idle_other,
    input  wire [14:0]           linger,

    input  wire                  scrub_go,
    output wire                  scrubbing,
    input  wire                  sweep_enable,

    input  wire                  move_valid,
    input  wire [1:0]            move_slot_in,
    input  wire [16:0]           move_primary_in,
    input  wire [16:0]           move_secondary_in,
    output wire                  move_start,
    output wire                  move_active,
    output wire [1:0]            move_slot,
    output reg                   move_done,

    output reg                   hash_request,
    output wire                  hash_path,
    output wire [`KEY_WIDTH-1:0] hash_key,
    input  wire                  hash_result_valid,
    input  wire [16:0]           hash_primary,
    input  wire [16:0]           hash_secondary,

    output wire [16:0]           check_bucket,
    output wire [2:0]            check_except,
    input  wire                  check_reserved,

    output wire [5*17-1:0]       reserved_bucket,
    output wire [4:0]            reserved_valid,
    output wire                  releasing,

    output wire                  offer_valid,
    output wire                  offer_write,
    output wire [18:0]           offer_address,
    output wire [71:0]           offer_data,
    output wire [2:0]            offer_cell,
    output wire                  offer_is_key,
    input  wire                  grant,
    input  wire                  return_valid,
    input  wire [2:0]            return_cell,
    input  wire                  return_is_key,
    input  wire [71:0]           return_data,

    output reg                   event_moved,
    output reg                   event_expired,
    output reg                   live_decrement
);

    // ------------------------------------------------------------------------
    // Jobs and phases
    // ------------------------------------------------------------------------

    localparam JOB_IDLE  = 2'd0;
    localparam JOB_MOVE  = 2'd1;
    localparam JOB_SWEEP = 2'd2;
    localparam JOB_SCRUB = 2'd3;

    localparam M_READ        = 5'd0;
    localparam M_KEY         = 5'd1;
    localparam M_HASH        = 5'd2;
    localparam M_CHECK       = 5'd3;
    localparam M_ALT         = 5'd4;
    localparam M_L2_READ     = 5'd5;
    localparam M_L2_HASH     = 5'd6;
    localparam M_L2_CHECK    = 5'd7;
    localparam M_L2_ALT      = 5'd8;
    localparam E_READ        = 5'd9;
    localparam E_COMPOSE     = 5'd10;
    localparam E_WRITE       = 5'd11;
    localparam E_GAP         = 5'd12;
    localparam W_READ        = 5'd13;
    localparam W_WAY         = 5'd14;
    localparam W_KEY         = 5'd15;
    localparam W_HASH        = 5'd16;
    localparam W_CHECK       = 5'd17;
    localparam W_PRIMARY     = 5'd18;
    localparam W_WRITE       = 5'd19;
    localparam W_GAP         = 5'd20;
    localparam S_WRITE       = 5'd21;
    localparam RELEASE       = 5'd22;
    localparam M_L2_WAIT     = 5'd23;

    localparam [18:0] SCRUB_LAST = SCRUB_WORDS[18:0] - 19'd1;

    reg [1:0]  job;
    reg [4:0]  phase;
    reg [1:0]  slot;
    reg [16:0] primary;
    reg [16:0] secondary;

    // ------------------------------------------------------------------------
    // Bucket copies
    // ------------------------------------------------------------------------

    reg [16:0] bucket      [0:2];
    reg [71:0] word        [0:5];
    reg [70:0] key_word    [0:5];
    reg [5:0]  intact;
    reg [5:0]  read_state;
    reg [5:0]  read_key;
    reg [5:0]  write_state;
    reg [5:0]  write_key;
    reg [2:0]  outstanding;

    reg [16:0] reserved    [0:4];
    reg [4:0]  held;

    reg [1:0]  candidate;
    reg        way;
    reg        exec_way;
    reg        outer;
    reg [16:0] alternate;
    reg [16:0] sweep_pointer;
    reg [18:0] scrub_address;

    // The registered reservation check answers for the bucket of the cycle
    // before; it holds for the bucket of this cycle while the bucket, the job
    // and its slot stay unchanged.
    reg        check_fresh;

    wire       reads_done = read_state == 6'd0 && read_key == 6'd0 && outstanding == 3'd0;

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    function [71:0] sealed;
        input [70:0] body;
        sealed = {^body, body};
    endfunction

    function good;
        input [71:0] value;
        good = ~^value;
    endfunction

    function [14:0] now_of;
        input [16:0] b;
        now_of = seconds - ((phi < b) ? 15'd1 : 15'd0);
    endfunction

    function [14:0] idle_of;
        input [2:0] state;
        case (state)
            `TCP_OPEN:        idle_of = idle_other;
            `TCP_SYN_SENT:    idle_of = idle_embryonic;
            `TCP_CLOSING:     idle_of = linger;
            default:          idle_of = idle_tcp;
        endcase
    endfunction

    function expired_in;
        input [2:0]  state;
        input [14:0] last_seen;
        input [14:0] now;
        reg   [14:0] age;
        begin
            age        = now - last_seen;
            expired_in = state == 3'd7 || age > idle_of(state);
        end
    endfunction

    // Bucket seconds and expiry are registered a cycle ahead of their use;
    // the phase moves once every 686 cycles, so the lag is harmless.
    reg [14:0] now_source;
    reg [14:0] now_destination;
    reg [1:0]  expired;

    always @(posedge clk) begin
        now_source      <= now_of(bucket[0]);
        now_destination <= now_of(bucket[1]);
        expired[0]      <= expired_in(word[0][`ENTRY_TCP_STATE], word[0][`ENTRY_LAST_SEEN],
                                      now_source);
        expired[1]      <= expired_in(word[1][`ENTRY_TCP_STATE], word[1][`ENTRY_LAST_SEEN],
                                      now_source);
    end

    // Registered like the reservation check: a check phase leaves in the
    // cycle it changes a reservation, so the compare of the cycle before
    // holds whenever the check is fresh.
    reg         held_match;
    reg         alternate_is_p;
    reg         alternate_is_s;

    always @(posedge clk) begin
        alternate_is_p <= alternate == primary;
        alternate_is_s <= alternate == secondary;
        held_match <= (held[0] && reserved[0] == alternate) ||
                      (held[1] && reserved[1] == alternate) ||
                      (held[2] && reserved[2] == alternate) ||
                      (held[3] && reserved[3] == alternate) ||
                      (held[4] && reserved[4] == alternate);
    end

    // ------------------------------------------------------------------------
    // Candidate scan
    // ------------------------------------------------------------------------

    // Level one: the next valid way of P or S at or after a candidate that
    // may leave its bucket (a way in its primary needs room in the overflow
    // count of that bucket).
    reg  [3:0] movable;
    integer    w;

    always @(*)
        for (w = 0; w < 4; w = w + 1)
            movable[w] = intact[w] && word[w][`ENTRY_VALID] &&
                         (word[w][`ENTRY_SECONDARY] || word[w & 2][`ENTRY_OVERFLOW] != 3'd7);

    function [2:0] next_candidate;
        input [2:0] from;
        input [3:0] mask;
        integer     c;
        reg         found;
        begin
            next_candidate = 3'd4;
            found          = 1'b0;
            for (c = 0; c < 4; c = c + 1)
                if (!found && c >= from && mask[c]) begin
                    found          = 1'b1;
                    next_candidate = c[2:0];
                end
        end
    endfunction

    // Level two: the next (candidate, way) pair at or after a position whose
    // candidate holds a level-one alternate.
    function [3:0] next_pair;
        input [3:0] from;
        input [3:0] level_one;
        integer     p;
        reg         found;
        begin
            next_pair = 4'd8;
            found     = 1'b0;
            for (p = 0; p < 8; p = p + 1)
                if (!found && p >= from && level_one[p >> 1]) begin
                    found     = 1'b1;
                    next_pair = p[3:0];
                end
        end
    endfunction

    reg  [2:0] candidate_first;
    reg  [2:0] candidate_next;
    reg  [3:0] pair_here;
    reg  [3:0] pair_next;

    always @(*) begin
        candidate_first = next_candidate(3'd0, movable);
        candidate_next  = next_candidate({1'b0, candidate} + 3'd1, movable);
        pair_here       = next_pair({1'b0, candidate, way}, held[3:0]);
        pair_next       = next_pair({1'b0, candidate, way} + 4'd1, held[3:0]);
    end

    // ------------------------------------------------------------------------
    // Bus offer
    // ------------------------------------------------------------------------

    // A grant is taken over one cycle later, in the cycle where the offer
    // is empty; the access granted is left out of the next offer at once.
    reg        taken;
    reg        offer_found;
    reg [2:0]  offer_cell_r;
    reg        offer_key_r;
    reg        offer_write_r;

    wire [5:0] taken_cell       = taken ? (6'd1 << offer_cell_r) : 6'd0;
    wire [5:0] read_state_left  = read_state  & ~(offer_write_r || offer_key_r  ? 6'd0 : taken_cell);
    wire [5:0] read_key_left    = read_key    & ~(offer_write_r || !offer_key_r ? 6'd0 : taken_cell);
    wire [5:0] write_state_left = write_state & ~(offer_write_r && !offer_key_r ? taken_cell : 6'd0);
    wire [5:0] write_key_left   = write_key   & ~(offer_write_r && offer_key_r  ? taken_cell : 6'd0);

    // Reads first, then writes, lowest cell first in each.
    wire [5:0] read_left  = read_state_left | read_key_left;
    wire [5:0] write_left = write_state_left | write_key_left;

    function [2:0] first_of;
        input [5:0] pending;
        first_of = pending[0] ? 3'd0 : pending[1] ? 3'd1 : pending[2] ? 3'd2 :
                   pending[3] ? 3'd3 : pending[4] ? 3'd4 : pending[5] ? 3'd5 : 3'd0;
    endfunction

    wire       next_found = read_left != 6'd0 || write_left != 6'd0;
    wire       next_write = read_left == 6'd0;
    wire [2:0] next_cell  = next_write ? first_of(write_left) : first_of(read_left);
    wire       next_key   = next_write ? write_key_left[next_cell] : ~read_state_left[next_cell];

    // The offer is registered and stays empty in the cycle after a grant, so
    // the unit issues at most every other cycle.
    always @(posedge clk) begin
        offer_cell_r  <= next_cell;
        offer_key_r   <= next_key;
        offer_write_r <= next_write;
        if (rst) begin
            offer_found <= 1'b0;
            taken       <= 1'b0;
        end else begin
            offer_found <= next_found && !(grant && offer_found);
            taken       <= grant && offer_found;
        end
    end

    wire        scrub_offer  = job == JOB_SCRUB && phase == S_WRITE;
    wire [16:0] offer_bucket = bucket[offer_cell_r[2:1]];

    assign offer_valid   = offer_found | scrub_offer;
    assign offer_write   = offer_write_r | scrub_offer;
    assign offer_cell    = offer_cell_r;
    assign offer_is_key  = offer_key_r;
    assign offer_address = scrub_offer ? scrub_address
                                       : {offer_bucket, offer_cell_r[0], offer_key_r};
    assign offer_data    = scrub_offer ? 72'd0 :
                           offer_key_r ? sealed(key_word[offer_cell_r])
                                       : word[offer_cell_r];

    wire        last_write = offer_write_r &&
                             ({write_state, write_key} &
                              ~(offer_key_r ? {6'd0, 6'd1 << offer_cell_r}
                                            : {6'd1 << offer_cell_r, 6'd0})) == 12'd0;

    // ------------------------------------------------------------------------
    // Hash port, reservation check, outputs
    // ------------------------------------------------------------------------

    reg  [2:0] hash_cell;

    assign hash_path    = word[hash_cell][`ENTRY_PATH];
    assign hash_key     = {key_word[hash_cell], word[hash_cell][`ENTRY_FINGERPRINT]};

    assign check_bucket = (job == JOB_IDLE) ? sweep_pointer : alternate;
    assign check_except = (job == JOB_MOVE) ? {1'b0, slot} : 3'd4;

    genvar g;
    generate
        for (g = 0; g < 5; g = g + 1) begin : reserved_out
            assign reserved_bucket[17*g +: 17] = reserved[g];
        end
    endgenerate

    assign reserved_valid = held;
    assign releasing      = job != JOB_IDLE && phase == RELEASE;
    assign scrubbing      = job == JOB_SCRUB;
    assign move_active    = job == JOB_MOVE;
    assign move_slot      = slot;

    wire   start_move  = job == JOB_IDLE && move_valid;
    wire   start_scrub = job == JOB_IDLE && !move_valid && scrub_go;
    wire   start_sweep = job == JOB_IDLE && !move_valid && !scrub_go && sweep_enable &&
                         sweep_pointer != phi && check_fresh;
    assign move_start  = start_move;

    // ------------------------------------------------------------------------
    // Entry move composition: source copy 0, destination copy 1
    // ------------------------------------------------------------------------

    // The overflow field of the moving entry is rebuilt for its destination.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [70:0] moving      = word[{2'b00, exec_way}][70:0];
    /* verilator lint_on UNUSEDSIGNAL */
    wire        moving_home = moving[`ENTRY_SECONDARY];
    wire        dst_free0   = intact[2] && !word[2][`ENTRY_VALID];
    wire        dst_free1   = intact[3] && !word[3][`ENTRY_VALID];
    wire        dst_way     = ~dst_free0;
    wire [2:0]  src_ov      = word[0][`ENTRY_OVERFLOW] + (moving_home ? 3'd0 : 3'd1);
    wire [2:0]  dst_ov      = word[2][`ENTRY_OVERFLOW] - (moving_home ? 3'd1 : 3'd0);
    wire [14:0] moved_seen  = now_destination - (now_source - moving[`ENTRY_LAST_SEEN]);
    wire [71:0] moved_word  = sealed({moving[70:66], moved_seen, ~moving_home,
                                      dst_way ? 3'd0 : dst_ov, moving[46:0]});

    // Registered a cycle ahead of the compose phase, which follows the last
    // read return by at least one cycle.
    reg         compose_ok;
    reg         compose_dst_way;
    reg         compose_home;
    reg  [2:0]  compose_src_ov;
    reg  [2:0]  compose_dst_ov;
    reg  [71:0] compose_moved;

    always @(posedge clk) begin
        compose_ok      <= intact[{2'b00, exec_way}] && moving[`ENTRY_VALID] &&
                           (dst_free0 || dst_free1);
        compose_dst_way <= dst_way;
        compose_home    <= moving_home;
        compose_src_ov  <= src_ov;
        compose_dst_ov  <= dst_ov;
        compose_moved   <= moved_word;
    end

    // ------------------------------------------------------------------------
    // Job state machine
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            job            <= JOB_IDLE;
            phase          <= RELEASE;
            check_fresh    <= 1'b0;
            held           <= 5'd0;
            read_state     <= 6'd0;
            read_key       <= 6'd0;
            write_state    <= 6'd0;
            write_key      <= 6'd0;
            outstanding    <= 3'd0;
            hash_request   <= 1'b0;
            sweep_pointer  <= 17'd0;
            scrub_address  <= 19'd0;
            move_done      <= 1'b0;
            event_moved    <= 1'b0;
            event_expired  <= 1'b0;
            live_decrement <= 1'b0;
        end else begin
            move_done      <= 1'b0;
            event_moved    <= 1'b0;
            event_expired  <= 1'b0;
            live_decrement <= 1'b0;
            hash_request   <= 1'b0;
            check_fresh    <= 1'b1;

            // bus grant and read return
            if (taken) begin
                if (offer_write_r) begin
                    if (offer_key_r)
                        write_key[offer_cell_r]   <= 1'b0;
                    else
                        write_state[offer_cell_r] <= 1'b0;
                end else begin
                    if (offer_key_r)
                        read_key[offer_cell_r]    <= 1'b0;
                    else
                        read_state[offer_cell_r]  <= 1'b0;
                end
            end
            outstanding <= outstanding + ((taken && !offer_write_r) ? 3'd1 : 3'd0)
                                       - (return_valid ? 3'd1 : 3'd0);
            if (return_valid) begin
                if (return_is_key)
                    key_word[return_cell] <= return_data[70:0];
                else begin
                    word[return_cell]     <= return_data;
                    intact[return_cell]   <= good(return_data);
                end
            end

            case (job)

            // ---- idle: pick the next job
            JOB_IDLE: begin
                if (start_move) begin
                    check_fresh <= 1'b0;
                    job        <= JOB_MOVE;
                    phase      <= M_READ;
                    slot       <= move_slot_in;
                    primary    <= move_primary_in;
                    secondary  <= move_secondary_in;
                    bucket[0]  <= move_primary_in;
                    bucket[1]  <= move_secondary_in;
                    read_state <= 6'b001111;
                    outer      <= 1'b0;
                end else if (start_scrub) begin
                    check_fresh   <= 1'b0;
                    job           <= JOB_SCRUB;
                    phase         <= S_WRITE;
                    scrub_address <= 19'd0;
                    sweep_pointer <= phi;
                end else if (start_sweep) begin
                    check_fresh   <= 1'b0;
                    sweep_pointer <= sweep_pointer + 17'd1;
                    if (!check_reserved) begin
                        job         <= JOB_SWEEP;
                        phase       <= W_READ;
                        bucket[0]   <= sweep_pointer;
                        reserved[0] <= sweep_pointer;
                        held        <= 5'b00001;
                        read_state  <= 6'b000011;
                        way         <= 1'b0;
                    end
                end
            end

            // ---- scrub: one zero word per cycle, always granted
            JOB_SCRUB: begin
                if (phase == S_WRITE) begin
                    scrub_address <= scrub_address + 19'd1;
                    if (scrub_address == SCRUB_LAST)
                        phase <= RELEASE;
                end
                if (phase == RELEASE) begin
                    check_fresh <= 1'b0;
                    job         <= JOB_IDLE;
                end
            end

            default: begin
                case (phase)

                // ---- move search, level one
                M_READ:
                    if (reads_done) begin
                        if (candidate_first == 3'd4) begin
                            phase <= RELEASE;
                        end else begin
                            candidate <= candidate_first[1:0];
                            read_key[candidate_first] <= 1'b1;
                            phase     <= M_KEY;
                        end
                    end

                M_KEY:
                    if (reads_done) begin
                        hash_request <= 1'b1;
                        hash_cell    <= {1'b0, candidate};
                        phase        <= M_HASH;
                    end

                M_HASH:
                    if (hash_result_valid) begin
                        check_fresh <= 1'b0;
                        alternate <= word[{1'b0, candidate}][`ENTRY_SECONDARY] ? hash_primary
                                                                       : hash_secondary;
                        phase     <= M_CHECK;
                    end

                M_CHECK: begin
                    if (check_fresh) begin
                        if (alternate_is_p || alternate_is_s) begin
                            // an entry of P that lives in its secondary goes home to
                            // S when S has room but the overflow count of P is full
                            if ((alternate_is_s && ((intact[2] && !word[2][`ENTRY_VALID]) ||
                                                            (intact[3] && !word[3][`ENTRY_VALID]))) ||
                                (alternate_is_p && ((intact[0] && !word[0][`ENTRY_VALID]) ||
                                                            (intact[1] && !word[1][`ENTRY_VALID])))) begin
                                outer      <= 1'b0;
                                exec_way   <= candidate[0];
                                bucket[0]  <= candidate[1] ? secondary : primary;
                                bucket[1]  <= alternate;
                                read_state <= 6'b001111;
                                read_key   <= {5'd0, 1'b1} << candidate[0];
                                phase      <= E_READ;
                            end else if (candidate_next == 3'd4) begin
                                candidate <= 2'd0;
                                way       <= 1'b0;
                                phase     <= M_L2_READ;
                            end else begin
                                candidate <= candidate_next[1:0];
                                read_key[candidate_next] <= 1'b1;
                                phase     <= M_KEY;
                            end
                        end else if (held_match || check_reserved) begin
                            if (candidate_next == 3'd4) begin
                                candidate <= 2'd0;
                                way       <= 1'b0;
                                phase     <= M_L2_READ;
                            end else begin
                                candidate <= candidate_next[1:0];
                                read_key[candidate_next] <= 1'b1;
                                phase     <= M_KEY;
                            end
                        end else begin
                            reserved[{1'b0, candidate}] <= alternate;
                            held[{1'b0, candidate}]     <= 1'b1;
                            bucket[2]           <= alternate;
                            read_state          <= 6'b110000;
                            phase               <= M_ALT;
                        end
                    end
                end

                M_ALT:
                    if (reads_done) begin
                        if ((intact[4] && !word[4][`ENTRY_VALID]) ||
                            (intact[5] && !word[5][`ENTRY_VALID])) begin
                            outer      <= 1'b0;
                            exec_way   <= candidate[0];
                            bucket[0]  <= candidate[1] ? secondary : primary;
                            bucket[1]  <= bucket[2];
                            read_state <= 6'b001111;
                            read_key   <= {5'd0, 1'b1} << candidate[0];
                            phase      <= E_READ;
                        end else if (candidate_next == 3'd4) begin
                            candidate <= 2'd0;
                            way       <= 1'b0;
                            phase     <= M_L2_READ;
                        end else begin
                            candidate <= candidate_next[1:0];
                            read_key[candidate_next] <= 1'b1;
                            phase     <= M_KEY;
                        end
                    end

                // ---- move search, level two
                M_L2_READ: begin
                    // {candidate, way} points at or before the next pair
                    if (pair_here == 4'd8) begin
                        phase <= RELEASE;
                    end else begin
                        candidate  <= pair_here[2:1];
                        way        <= pair_here[0];
                        bucket[2]  <= reserved[{1'b0, pair_here[2:1]}];
                        read_state <= 6'b110000;
                        read_key   <= pair_here[0] ? 6'b100000 : 6'b010000;
                        phase      <= M_L2_WAIT;
                    end
                end

                M_L2_WAIT:
                    if (reads_done) begin
                        hash_request <= 1'b1;
                        hash_cell    <= {2'b10, way};
                        phase        <= M_L2_HASH;
                    end

                M_L2_HASH:
                    if (hash_result_valid) begin
                        check_fresh <= 1'b0;
                        alternate <= word[{2'b10, way}][`ENTRY_SECONDARY] ? hash_primary
                                                                          : hash_secondary;
                        phase     <= M_L2_CHECK;
                    end

                M_L2_CHECK: begin
                    if (check_fresh) begin
                        if (!intact[{2'b10, way}] || !word[{2'b10, way}][`ENTRY_VALID] ||
                            (!word[{2'b10, way}][`ENTRY_SECONDARY] &&
                             word[4][`ENTRY_OVERFLOW] == 3'd7) ||
                            alternate_is_p || alternate_is_s ||
                            held_match || check_reserved) begin
                            candidate <= pair_next[2:1];
                            way       <= pair_next[0];
                            phase     <= (pair_next == 4'd8) ? RELEASE : M_L2_READ;
                        end else begin
                            reserved[4] <= alternate;
                            held[4]     <= 1'b1;
                            bucket[2]   <= alternate;
                            read_state  <= 6'b110000;
                            phase       <= M_L2_ALT;
                        end
                    end
                end

                M_L2_ALT:
                    if (reads_done) begin
                        if ((intact[4] && !word[4][`ENTRY_VALID]) ||
                            (intact[5] && !word[5][`ENTRY_VALID])) begin
                            outer      <= 1'b1;
                            exec_way   <= way;
                            bucket[0]  <= reserved[{1'b0, candidate}];
                            bucket[1]  <= bucket[2];
                            read_state <= 6'b001111;
                            read_key   <= {5'd0, 1'b1} << way;
                            phase      <= E_READ;
                        end else begin
                            held[4]   <= 1'b0;
                            candidate <= pair_next[2:1];
                            way       <= pair_next[0];
                            phase     <= (pair_next == 4'd8) ? RELEASE : M_L2_READ;
                        end
                    end

                // ---- one entry move
                E_READ:
                    if (reads_done)
                        phase <= E_COMPOSE;

                E_COMPOSE: begin
                    if (!compose_ok) begin
                        phase <= RELEASE;
                    end else begin
                        event_moved <= 1'b1;
                        word[{2'b01, compose_dst_way}]     <= compose_moved;
                        key_word[{2'b01, compose_dst_way}] <= key_word[{2'b00, exec_way}];
                        word[{2'b00, exec_way}]            <= sealed({21'd0, exec_way ? 3'd0 : compose_src_ov,
                                                                      47'd0});
                        intact[{2'b01, compose_dst_way}]   <= 1'b1;
                        intact[{2'b00, exec_way}]          <= 1'b1;
                        if (exec_way) begin
                            word[0]   <= sealed({word[0][70:50], compose_src_ov, word[0][46:0]});
                            intact[0] <= 1'b1;
                        end
                        if (compose_dst_way) begin
                            word[2]   <= sealed({word[2][70:50], compose_dst_ov, word[2][46:0]});
                            intact[2] <= 1'b1;
                        end
                        write_state <= {2'b00, compose_dst_way,
                                        ~compose_dst_way | (compose_home & compose_dst_way),
                                        exec_way, ~exec_way | (~compose_home & exec_way)};
                        write_key   <= {2'b00, compose_dst_way, ~compose_dst_way, 2'b00};
                        phase       <= E_WRITE;
                    end
                end

                E_WRITE:
                    if (taken && last_write)
                        phase <= outer ? E_GAP : RELEASE;

                E_GAP: begin
                    outer      <= 1'b0;
                    exec_way   <= candidate[0];
                    bucket[0]  <= candidate[1] ? secondary : primary;
                    bucket[1]  <= reserved[{1'b0, candidate}];
                    read_state <= 6'b001111;
                    read_key   <= {5'd0, 1'b1} << candidate[0];
                    phase      <= E_READ;
                end

                // ---- sweep of one bucket
                W_READ:
                    if (reads_done)
                        phase <= W_WAY;

                W_WAY: begin
                    if (intact[{2'b00, way}] && word[{2'b00, way}][`ENTRY_VALID] &&
                        expired[way]) begin
                        if (word[{2'b00, way}][`ENTRY_SECONDARY]) begin
                            read_key[{2'b00, way}] <= 1'b1;
                            phase         <= W_KEY;
                        end else begin
                            event_expired     <= 1'b1;
                            live_decrement    <= 1'b1;
                            word[{2'b00, way}]         <= sealed({21'd0, way ? 3'd0 : word[0][`ENTRY_OVERFLOW], 47'd0});
                            intact[{2'b00, way}]       <= 1'b1;
                            write_state[{2'b00, way}]  <= 1'b1;
                            phase             <= W_WRITE;
                        end
                    end else if (way) begin
                        phase <= RELEASE;
                    end else begin
                        way <= 1'b1;
                    end
                end

                W_KEY:
                    if (reads_done) begin
                        hash_request <= 1'b1;
                        hash_cell    <= {2'b00, way};
                        phase        <= W_HASH;
                    end

                W_HASH:
                    if (hash_result_valid) begin
                        check_fresh <= 1'b0;
                        alternate <= hash_primary;
                        phase     <= W_CHECK;
                    end

                W_CHECK: begin
                    if (check_fresh) begin
                        if (check_reserved) begin
                            if (way) phase <= RELEASE;
                            else begin
                                way   <= 1'b1;
                                phase <= W_WAY;
                            end
                        end else begin
                            reserved[{2'b00, way} + 3'd1] <= alternate;
                            held[{2'b00, way} + 3'd1]     <= 1'b1;
                            bucket[1]                     <= alternate;
                            read_state                    <= 6'b000100;
                            phase                         <= W_PRIMARY;
                        end
                    end
                end

                W_PRIMARY:
                    if (reads_done) begin
                        event_expired    <= 1'b1;
                        live_decrement   <= 1'b1;
                        word[2]          <= sealed({word[2][70:50],
                                                    word[2][`ENTRY_OVERFLOW] - 3'd1,
                                                    word[2][46:0]});
                        word[{2'b00, way}]        <= sealed({21'd0, way ? 3'd0 : word[0][`ENTRY_OVERFLOW], 47'd0});
                        intact           <= intact | (6'd1 << way) | 6'b000100;
                        write_state      <= (6'd1 << way) | 6'b000100;
                        phase            <= W_WRITE;
                    end

                W_WRITE:
                    if (taken && last_write)
                        phase <= way ? RELEASE : W_GAP;

                W_GAP: begin
                    way   <= 1'b1;
                    phase <= W_WAY;
                end

                // ---- release: one cycle, then idle
                RELEASE: begin
                    check_fresh <= 1'b0;
                    held      <= 5'd0;
                    job       <= JOB_IDLE;
                    move_done <= job == JOB_MOVE;
                end

                default:
                    phase <= RELEASE;

                endcase
            end

            endcase
        end
    end

endmodule
