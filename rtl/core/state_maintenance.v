// ============================================================================
// state_maintenance.v
// Sweep and stash migration jobs: searches and step requests
// ============================================================================

`include "hcfw_defs.vh"

// The unit holds no reservation. It reads buckets as searches and hands
// every change to the slot pipeline as a step, one step at a time, and
// waits for its outcome. Buffers: P and S of the stash entry (or the swept
// bucket in P), the alternate bucket A of a level-one candidate and the
// alternate bucket B of a level-two candidate.

module state_maintenance #(
    parameter STASH_BITS = 4
) (
    input  wire                   clk,
    input  wire                   rst,

    input  wire [16:0]            phi,
    input  wire [14:0]            seconds,
    input  wire [14:0]            idle_tcp,
    input  wire [14:0]            idle_embryonic,
    input  wire [14:0]            idle_other,
    input  wire [14:0]            linger,
    input  wire                   enable,
    output wire                   busy,

    output reg                    search_want,
    output reg  [16:0]            search_bucket,
    input  wire                   search_start,
    input  wire                   search_done,
    input  wire [4*72-1:0]        search_words,

    output reg                    hash_request,
    output reg  [`KEY_WIDTH-1:0]  hash_key,
    output reg                    hash_path,
    input  wire                   hash_taken,
    input  wire                   hash_done,
    input  wire [16:0]            hash_primary,
    input  wire [16:0]            hash_secondary,

    output reg                    step_request,
    output reg  [2:0]             step_kind,
    output reg                    step_direction,
    output reg  [`KEY_WIDTH-1:0]  step_key,
    output reg                    step_path,
    input  wire                   step_taken,
    input  wire                   step_done,
    input  wire                   step_ok,

    output reg  [STASH_BITS-1:0]  scan_index,
    input  wire                   scan_valid,
    input  wire [`KEY_WIDTH-1:0]  scan_key,
    input  wire                   scan_path,
    input  wire [2:0]             scan_state,
    input  wire [14:0]            scan_seen,
    input  wire [16:0]            scan_primary,
    input  wire [16:0]            scan_secondary,
    input  wire                   scan_eligible,
    output reg                    mark_primary,
    output reg                    mark_secondary,
    output reg                    set_retry,
    output reg                    clear_retry
);

    // ------------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------------

    localparam IDLE        = 6'd0;
    localparam SWEEP_WAY   = 6'd1;
    localparam SWEEP_STASH = 6'd2;
    localparam STEP_WAIT   = 6'd34;
    localparam MOVE_READ_S = 6'd3;
    localparam MOVE_ROOM   = 6'd4;
    localparam ONE_PICK    = 6'd5;
    localparam ONE_READ    = 6'd6;
    localparam ONE_ROOM    = 6'd7;
    localparam TWO_PICK    = 6'd8;
    localparam TWO_WAY     = 6'd9;
    localparam TWO_NEXT    = 6'd10;
    localparam TWO_BREAD   = 6'd11;
    localparam TWO_ROOM    = 6'd12;
    localparam EXECUTE     = 6'd13;
    localparam SEARCH_WAIT = 6'd32;
    localparam HASH_WAIT   = 6'd33;
    localparam FINISH      = 6'd14;
    localparam SWEEP_NEXT  = 6'd15;
    localparam ADVANCE     = 6'd16;

    localparam KIND_RELOCATE   = 3'd4;
    localparam KIND_PLACE      = 3'd5;
    localparam KIND_FREE       = 3'd6;
    localparam KIND_STASH_FREE = 3'd7;

    // Execution stages of a found path, deepest move first
    localparam RUN_TWO   = 2'd0;
    localparam RUN_ONE   = 2'd1;
    localparam RUN_PLACE = 2'd2;
    localparam RUN_DONE  = 2'd3;

    reg [5:0]  phase;
    reg [5:0]  resume;
    reg        migrating;
    reg        swept;
    reg        migrated_last;
    reg [16:0] sweep_bucket;
    reg [14:0] sweep_now;
    reg        way;
    reg [1:0]  candidate;
    reg        level_two_way;
    reg [1:0]  run;
    reg        job_failed;
    reg [1:0]  buffer_target;
    reg [16:0] alternate [0:3];
    reg [3:0]  alternate_known;

    reg [`KEY_WIDTH-1:0] job_key;
    reg                  job_path;
    reg [16:0]           job_secondary;
    reg [STASH_BITS-1:0] migrate_pointer;

    assign busy = phase != IDLE;

    // ------------------------------------------------------------------------
    // Bucket buffers
    // ------------------------------------------------------------------------

    localparam BUFFER_P = 2'd0;
    localparam BUFFER_S = 2'd1;
    localparam BUFFER_A = 2'd2;
    localparam BUFFER_B = 2'd3;

    reg [16*72-1:0] buffer;
    reg [15:0]      word_good;
    integer         b;

    integer         t;

    always @(posedge clk)
        for (t = 0; t < 4; t = t + 1)
            if (search_done && buffer_target == t[1:0])
                for (b = 0; b < 4; b = b + 1) begin
                    buffer[72*(4*t+b) +: 72] <= search_words[72*b +: 72];
                    word_good[4*t+b]         <= ~^search_words[72*b +: 72];
                end

    function [14:0] idle_of;
        input [2:0] state;
        case (state)
            `TCP_OPEN:     idle_of = idle_other;
            `TCP_SYN_SENT: idle_of = idle_embryonic;
            `TCP_CLOSING:  idle_of = linger;
            default:       idle_of = idle_tcp;
        endcase
    endfunction

    function expired;
        input [14:0] now;
        input [2:0]  state;
        input [14:0] seen;
        input [14:0] idle;
        reg   [14:0] age;
        begin
            age     = now - seen;
            expired = state == `TCP_UNUSED || state == 3'd7 || age > idle;
        end
    endfunction

    // Words and flags of the four buffers: word w of buffer t is 4t + w
    wire [71:0] word     [0:15];
    wire [3:0]  room;
    wire [1:0]  occupied_way [0:3];
    wire [2:0]  overflow     [0:3];

    genvar n;
    generate
        for (n = 0; n < 16; n = n + 1) begin : buffer_word
            assign word[n] = buffer[72*n +: 72];
        end
        for (n = 0; n < 4; n = n + 1) begin : buffer_flags
            assign room[n] = (word_good[4*n]   && !word[4*n][`ENTRY_VALID]) ||
                             (word_good[4*n+2] && !word[4*n+2][`ENTRY_VALID]);
            assign occupied_way[n] = {word_good[4*n+2] && word_good[4*n+3] && word[4*n+2][`ENTRY_VALID],
                                      word_good[4*n]   && word_good[4*n+1] && word[4*n][`ENTRY_VALID]};
            assign overflow[n] = word[4*n][`ENTRY_OVERFLOW];
        end
    endgenerate

    // Level-one candidate c: ways 0 and 1 of P, then of S. Only the key,
    // path and secondary fields of the entry words are used here.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0]  candidate_buffer = candidate[1] ? BUFFER_S : BUFFER_P;
    wire [71:0] candidate_state  = word[{candidate_buffer, candidate[0], 1'b0}];
    wire [71:0] candidate_keyw   = word[{candidate_buffer, candidate[0], 1'b1}];
    wire        candidate_valid  = occupied_way[candidate_buffer][candidate[0]];
    wire        candidate_home   = candidate_state[`ENTRY_SECONDARY];

    // Level-two candidate: a way of buffer A
    wire [71:0] second_state = word[{BUFFER_A, level_two_way, 1'b0}];
    wire [71:0] second_keyw  = word[{BUFFER_A, level_two_way, 1'b1}];
    wire        second_valid = occupied_way[BUFFER_A][level_two_way];
    wire        second_home  = second_state[`ENTRY_SECONDARY];

    // Swept way
    wire [71:0] swept_state = word[{BUFFER_P, way, 1'b0}];
    wire [71:0] swept_keyw  = word[{BUFFER_P, way, 1'b1}];
    wire        swept_valid = occupied_way[BUFFER_P][way];
    /* verilator lint_on UNUSEDSIGNAL */


    // ------------------------------------------------------------------------
    // Hash and step requests
    // ------------------------------------------------------------------------

    reg hash_second;

    wire [`KEY_WIDTH-1:0] candidate_key = {candidate_keyw[70:0], candidate_state[46:0]};
    wire [`KEY_WIDTH-1:0] second_key    = {second_keyw[70:0], second_state[46:0]};
    wire [`KEY_WIDTH-1:0] swept_key     = {swept_keyw[70:0], swept_state[46:0]};

    // ------------------------------------------------------------------------
    // Registered flags
    // ------------------------------------------------------------------------

    // Every decision of the sequencer reads registered flags. A state that
    // changes a buffer, a candidate or the scan index is followed by two
    // quiet cycles, so the flags have caught up when they are read.
    reg                  scan_valid_q;
    reg [16:0]           scan_primary_q;
    reg [16:0]           scan_secondary_q;
    reg [2:0]            scan_state_q;
    reg [14:0]           scan_seen_q;
    reg                  scan_eligible_q;
    reg                  stash_primary_here;
    reg                  stash_secondary_here;
    reg                  stash_expired;
    reg                  swept_free;
    reg [1:0]            way_expired;
    reg                  place_room;
    reg                  candidate_ready;
    reg                  candidate_room;
    reg                  second_ready;
    reg                  second_room;

    always @(posedge clk) begin
        scan_valid_q         <= scan_valid;
        scan_primary_q       <= scan_primary;
        scan_secondary_q     <= scan_secondary;
        scan_state_q         <= scan_state;
        scan_seen_q          <= scan_seen;
        scan_eligible_q      <= scan_eligible;
        stash_primary_here   <= scan_valid_q && scan_primary_q == sweep_bucket;
        stash_secondary_here <= scan_valid_q && scan_secondary_q == sweep_bucket;
        stash_expired        <= expired(sweep_now, scan_state_q, scan_seen_q, idle_of(scan_state_q));
        way_expired          <= {expired(sweep_now, word[2][`ENTRY_TCP_STATE], word[2][`ENTRY_LAST_SEEN],
                                         idle_of(word[2][`ENTRY_TCP_STATE])),
                                 expired(sweep_now, word[0][`ENTRY_TCP_STATE], word[0][`ENTRY_LAST_SEEN],
                                         idle_of(word[0][`ENTRY_TCP_STATE]))};
        swept_free           <= swept_valid && way_expired[way];
        place_room           <= room[BUFFER_P] || (room[BUFFER_S] && overflow[BUFFER_P] != 3'd7);
        candidate_ready      <= candidate_valid;
        candidate_room       <= room[BUFFER_A] &&
                                (candidate_home || overflow[candidate_buffer] != 3'd7);
        second_ready         <= second_valid;
        second_room          <= room[BUFFER_B] && (second_home || overflow[BUFFER_A] != 3'd7);
    end

    // ------------------------------------------------------------------------
    // Step and hash request contents
    // ------------------------------------------------------------------------

    // The phase decodes are registered; the sequencer acts only after two
    // quiet cycles, by which time they match the phase and the run stage.
    // The contents are loaded in every act of a phase that can issue the
    // request, also when it issues none. They are read only while the request
    // is pending, and no request is pending in an act, so the load needs no
    // flag of the decision.
    reg at_sweep_way;
    reg at_sweep_stash;
    reg at_one_pick;
    reg at_two_way;
    reg at_run_two;
    reg at_run_one;
    reg at_run_place;
    reg execute_stop;

    always @(posedge clk) begin
        at_sweep_way   <= phase == SWEEP_WAY;
        at_sweep_stash <= phase == SWEEP_STASH;
        at_one_pick    <= phase == ONE_PICK;
        at_two_way     <= phase == TWO_WAY;
        at_run_two     <= phase == EXECUTE && run == RUN_TWO;
        at_run_one     <= phase == EXECUTE && run == RUN_ONE;
        at_run_place   <= phase == EXECUTE && run[1];
        execute_stop   <= job_failed || run == RUN_DONE;
    end

    // Wait states are the phases with bit 5 set; quiet mirrors settle != 0.
    wire waiting   = phase[5];
    reg  [1:0] settle;
    reg        quiet;

    wire act       = !quiet && !waiting && enable;
    wire load_step = act && (at_sweep_way || at_sweep_stash || at_run_two || at_run_one ||
                             at_run_place);
    wire load_hash = act && (at_one_pick || at_two_way);

    // One-hot selection
    function [`KEY_WIDTH:0] pick;
        input               select;
        input [`KEY_WIDTH:0] value;
        pick = {(`KEY_WIDTH+1){select}} & value;
    endfunction

    wire [`KEY_WIDTH:0] step_entry =
        pick(at_sweep_way,   {swept_key,     swept_state[`ENTRY_PATH]})     |
        pick(at_sweep_stash, {scan_key,      scan_path})                    |
        pick(at_run_two,     {second_key,    second_state[`ENTRY_PATH]})    |
        pick(at_run_one,     {candidate_key, candidate_state[`ENTRY_PATH]}) |
        pick(at_run_place,   {job_key,       job_path});

    wire [`KEY_WIDTH:0] hash_entry =
        pick(at_one_pick, {candidate_key, candidate_state[`ENTRY_PATH]}) |
        pick(at_two_way,  {second_key,    second_state[`ENTRY_PATH]});

    always @(posedge clk) begin
        if (load_step) begin
            step_kind      <= at_sweep_way   ? KIND_FREE :
                              at_sweep_stash ? KIND_STASH_FREE :
                              at_run_place   ? KIND_PLACE : KIND_RELOCATE;
            step_direction <= (at_run_two && second_home) || (at_run_one && candidate_home);
            step_key       <= step_entry[`KEY_WIDTH:1];
            step_path      <= step_entry[0];
        end

        if (load_hash) begin
            hash_key  <= hash_entry[`KEY_WIDTH:1];
            hash_path <= hash_entry[0];
        end
    end

    // ------------------------------------------------------------------------
    // Job sequencer
    // ------------------------------------------------------------------------

    reg  sweep_due;

    always @(posedge clk)
        sweep_due <= sweep_bucket != phi;

    always @(posedge clk) begin
        mark_primary   <= 1'b0;
        mark_secondary <= 1'b0;
        set_retry      <= 1'b0;
        clear_retry    <= 1'b0;

        if (rst) begin
            phase           <= IDLE;
            search_want     <= 1'b0;
            hash_request    <= 1'b0;
            step_request    <= 1'b0;
            migrating       <= 1'b0;
            swept           <= 1'b1;
            migrated_last   <= 1'b0;
            sweep_bucket    <= 17'd0;
            scan_index      <= {STASH_BITS{1'b0}};
            migrate_pointer <= {STASH_BITS{1'b0}};
            alternate_known <= 4'd0;
            settle          <= 2'd0;
            quiet           <= 1'b0;
        end else if (quiet && !waiting) begin
            settle <= settle - 2'd1;
            quiet  <= settle != 2'd1;
        end else begin
            if (!waiting) begin
                settle <= 2'd2;
                quiet  <= 1'b1;
            end
            case (phase)

                // ---- choice of the next job
                // Migration jobs run back to back while they succeed and no
                // sweep job is due; a failed one must be followed by a sweep
                // job. When both are waiting they alternate, because the
                // sweep lags the phase by hundreds of buckets after a scrub
                // and would otherwise hold every stash entry for that long.
                // The stash pointer moves past an ineligible entry while a
                // sweep job starts.
                IDLE:
                    if (enable) begin
                        if (sweep_due && (migrated_last || !(swept && scan_eligible_q))) begin
                            sweep_now     <= seconds - ((phi < sweep_bucket) ? 15'd1 : 15'd0);
                            search_bucket <= sweep_bucket;
                            search_want   <= 1'b1;
                            buffer_target <= BUFFER_P;
                            migrating     <= 1'b0;
                            migrated_last <= 1'b0;
                            resume        <= SWEEP_WAY;
                            phase         <= SEARCH_WAIT;
                            way           <= 1'b0;
                            if (!scan_eligible_q) begin
                                scan_index      <= migrate_pointer + 1'b1;
                                migrate_pointer <= migrate_pointer + 1'b1;
                            end
                        end else if (swept && scan_eligible_q) begin
                            migrated_last <= 1'b1;
                            clear_retry   <= 1'b1;
                            job_key       <= scan_key;
                            job_path      <= scan_path;
                            job_secondary <= scan_secondary;
                            migrating     <= 1'b1;
                            job_failed    <= 1'b0;
                            run           <= RUN_PLACE;
                            alternate_known <= 4'd0;
                            search_bucket <= scan_primary;
                            search_want   <= 1'b1;
                            buffer_target <= BUFFER_P;
                            resume        <= MOVE_READ_S;
                            phase         <= SEARCH_WAIT;
                        end else begin
                            scan_index      <= migrate_pointer + 1'b1;
                            migrate_pointer <= migrate_pointer + 1'b1;
                        end
                    end

                // ---- search read: wait for the grant, then for the words
                SEARCH_WAIT: begin
                    if (search_start)
                        search_want <= 1'b0;
                    if (search_done) begin
                        settle <= 2'd2;
                        quiet  <= 1'b1;
                        phase  <= resume;
                    end
                    else if (search_want && !search_start && !enable) begin
                        search_want <= 1'b0;
                        phase       <= FINISH;
                    end
                end

                // ---- hash of a candidate key
                HASH_WAIT: begin
                    if (hash_taken)
                        hash_request <= 1'b0;
                    if (hash_done) begin
                        if (!hash_second) begin
                            alternate[candidate]       <= candidate_home ? hash_primary
                                                                         : hash_secondary;
                            alternate_known[candidate] <= 1'b1;
                        end
                        search_bucket <= hash_second ?
                            (second_home    ? hash_primary : hash_secondary) :
                            (candidate_home ? hash_primary : hash_secondary);
                        settle <= 2'd2;
                        quiet  <= 1'b1;
                        phase  <= resume;
                    end
                end

                // ---- one step: wait for the intake, then for the outcome
                STEP_WAIT: begin
                    if (step_taken)
                        step_request <= 1'b0;
                    if (step_done) begin
                        if (!step_ok)
                            job_failed <= 1'b1;
                        settle <= 2'd2;
                        quiet  <= 1'b1;
                        phase  <= resume;
                    end
                end

                // ---- sweep: expired ways of the bucket
                SWEEP_WAY:
                    if (!enable)
                        phase <= FINISH;
                    else if (swept_free) begin
                        step_request   <= 1'b1;
                        resume         <= SWEEP_NEXT;
                        phase          <= STEP_WAIT;
                    end else
                        phase <= SWEEP_NEXT;

                SWEEP_NEXT:
                    if (!way) begin
                        way   <= 1'b1;
                        phase <= SWEEP_WAY;
                    end else begin
                        scan_index <= {STASH_BITS{1'b0}};
                        phase      <= SWEEP_STASH;
                    end

                // ---- sweep: stash entries of the bucket, one per cycle
                SWEEP_STASH:
                    if (!enable)
                        phase <= FINISH;
                    else begin
                        if (stash_primary_here)
                            mark_primary <= 1'b1;
                        if (stash_secondary_here)
                            mark_secondary <= 1'b1;
                        if (stash_primary_here && stash_expired) begin
                            step_request   <= 1'b1;
                            resume         <= SWEEP_STASH;
                            phase          <= STEP_WAIT;
                        end
                        // The entry is visited again after its step, which
                        // only repeats the marks.
                        if (!(stash_primary_here && stash_expired)) begin
                            scan_index <= scan_index + 1'b1;
                            if (&scan_index) begin
                                sweep_bucket <= sweep_bucket + 17'd1;
                                swept        <= 1'b1;
                                phase        <= FINISH;
                            end
                        end
                    end

                // ---- migration: P and S of the stash entry
                MOVE_READ_S: begin
                    search_bucket <= job_secondary;
                    search_want   <= 1'b1;
                    buffer_target <= BUFFER_S;
                    resume        <= MOVE_ROOM;
                    phase         <= SEARCH_WAIT;
                end

                MOVE_ROOM:
                    if (place_room) begin
                        run   <= RUN_PLACE;
                        phase <= EXECUTE;
                    end else begin
                        candidate <= 2'd0;
                        phase     <= ONE_PICK;
                    end

                // ---- level one: alternates of the four entries of P and S
                ONE_PICK:
                    if (!enable)
                        phase <= FINISH;
                    else if (candidate_ready) begin
                        hash_second  <= 1'b0;
                        hash_request <= 1'b1;
                        resume       <= ONE_READ;
                        phase        <= HASH_WAIT;
                    end else if (candidate == 2'd3) begin
                        candidate <= 2'd0;
                        phase     <= TWO_PICK;
                    end else
                        candidate <= candidate + 2'd1;

                ONE_READ: begin
                    search_want   <= 1'b1;
                    buffer_target <= BUFFER_A;
                    resume        <= ONE_ROOM;
                    phase         <= SEARCH_WAIT;
                end

                ONE_ROOM:
                    if (candidate_room) begin
                        run   <= RUN_ONE;
                        phase <= EXECUTE;
                    end else if (candidate == 2'd3) begin
                        candidate <= 2'd0;
                        phase     <= TWO_PICK;
                    end else begin
                        candidate <= candidate + 2'd1;
                        phase     <= ONE_PICK;
                    end

                // ---- level two: alternates of the entries of each A
                TWO_PICK:
                    if (!enable)
                        phase <= FINISH;
                    else if (alternate_known[candidate]) begin
                        search_bucket <= alternate[candidate];
                        search_want   <= 1'b1;
                        buffer_target <= BUFFER_A;
                        level_two_way <= 1'b0;
                        resume        <= TWO_WAY;
                        phase         <= SEARCH_WAIT;
                    end else if (candidate == 2'd3) begin
                        job_failed <= 1'b1;
                        phase      <= FINISH;
                    end else
                        candidate <= candidate + 2'd1;

                TWO_WAY:
                    if (!enable)
                        phase <= FINISH;
                    else if (second_ready) begin
                        hash_second  <= 1'b1;
                        hash_request <= 1'b1;
                        resume       <= TWO_BREAD;
                        phase        <= HASH_WAIT;
                    end else
                        phase <= TWO_NEXT;

                TWO_BREAD: begin
                    search_want   <= 1'b1;
                    buffer_target <= BUFFER_B;
                    resume        <= TWO_ROOM;
                    phase         <= SEARCH_WAIT;
                end

                TWO_ROOM:
                    if (second_room) begin
                        run   <= RUN_TWO;
                        phase <= EXECUTE;
                    end else
                        phase <= TWO_NEXT;

                // next way of A, or next candidate
                TWO_NEXT:
                    if (!level_two_way) begin
                        level_two_way <= 1'b1;
                        phase         <= TWO_WAY;
                    end else if (candidate == 2'd3) begin
                        job_failed <= 1'b1;
                        phase      <= FINISH;
                    end else begin
                        candidate <= candidate + 2'd1;
                        phase     <= TWO_PICK;
                    end

                // ---- execution of the path, one step at a time
                EXECUTE:
                    if (execute_stop || !enable)
                        phase <= FINISH;
                    else begin
                        step_request <= 1'b1;
                        resume       <= EXECUTE;
                        phase        <= STEP_WAIT;
                        case (run)
                            RUN_TWO: begin
                                run            <= RUN_ONE;
                            end
                            RUN_ONE: begin
                                run            <= RUN_PLACE;
                            end
                            default: begin
                                run            <= RUN_DONE;
                            end
                        endcase
                    end

                // ---- end of a job
                FINISH: begin
                    if (migrating) begin
                        if (job_failed || run != RUN_DONE) begin
                            set_retry <= 1'b1;
                            swept     <= 1'b0;
                        end
                        migrating <= 1'b0;
                        phase     <= ADVANCE;
                    end else begin
                        scan_index <= migrate_pointer;
                        phase      <= IDLE;
                    end
                    search_want  <= 1'b0;
                    hash_request <= 1'b0;
                    step_request <= 1'b0;
                end

                // The retry flag is set on the entry of the job before the
                // pointer moves on.
                ADVANCE: begin
                    scan_index      <= migrate_pointer + 1'b1;
                    migrate_pointer <= migrate_pointer + 1'b1;
                    phase           <= IDLE;
                end

                default:
                    phase <= IDLE;
            endcase
        end
    end

endmodule
