// ============================================================================
// state_bank.v
// Bank arbitration, write queue, read-return tags and scrub writes
// ============================================================================

// Reads are issued in groups of consecutive words, never interleaved with
// other reads. Group word n reads way n[0], key word n[1], so a bucket's
// state words come before its key words. A lookup group of P is four words,
// or its two state words when other work waits at its start; a lookup group
// of S is always four words; a key group reads the key words of the ways
// named by the slot. A maintenance step reads P and S as one group of eight,
// a search reads one bucket. Writes wait in a queue and leave in bursts. A
// read command never follows a write command in the next cycle: the bank
// turns its outputs on T_CLZ after the edge that samples the write data,
// while sram_ctrl still drives the data pins (TURNAROUND = 0 removes that
// idle cycle and exists only to show the SRAM model's contention check
// firing).

module state_bank #(
    parameter SRAM_LATENCY = 7,
    parameter SLOT_BITS    = 4,
    parameter TURNAROUND   = 1,
    parameter GROUP_WRITES = 4,
    parameter WRITE_WAIT   = 32,
    parameter WRITE_HIGH   = 20,
    parameter SEARCH_WAIT  = 96,
    parameter SCRUB_WORDS  = 524288
) (
    input  wire                  clk,
    input  wire                  rst,

    input  wire                  push_valid,
    input  wire [18:0]           push_address,
    input  wire [71:0]           push_data,
    input  wire [SLOT_BITS-1:0]  push_slot,
    input  wire                  push_last,

    input  wire                  slot_want,
    input  wire [SLOT_BITS-1:0]  slot_index,
    input  wire [16:0]           slot_bucket,
    input  wire [16:0]           slot_secondary,
    input  wire                  slot_group_s,
    input  wire                  slot_pair,
    input  wire                  slot_keys,
    input  wire [1:0]            slot_ways,
    input  wire                  slot_more,
    output wire                  slot_start,

    input  wire                  search_want,
    input  wire [16:0]           search_bucket,
    output wire                  search_start,

    input  wire                  any_waiting_next,
    input  wire                  scrub_run,
    output reg                   scrub_done,
    output wire                  idle,

    output reg  [(1<<SLOT_BITS)-1:0] release_mask,

    output reg                   command_valid,
    output reg                   command_write,
    output reg  [18:0]           command_address,
    output reg  [71:0]           command_data,

    input  wire                  read_valid,
    output wire                  return_valid,
    output wire                  return_maint,
    output wire [SLOT_BITS-1:0]  return_slot,
    output wire [1:0]            return_word,
    output wire                  return_group_s,
    output wire                  return_end,
    output wire                  return_last,
    output wire                  return_short,
    output wire                  return_keys,
    output wire [1:0]            return_ways,
    output wire [SLOT_BITS-1:0]  early_slot
);

    // ------------------------------------------------------------------------
    // Write queue
    // ------------------------------------------------------------------------

    localparam DEPTH      = 32;
    localparam [18:0] SCRUB_LAST = SCRUB_WORDS[18:0] - 19'd1;

    reg [18:0]          queue_address [0:DEPTH-1];
    reg [71:0]          queue_data    [0:DEPTH-1];
    reg [SLOT_BITS-1:0] queue_slot    [0:DEPTH-1];
    reg                 queue_last    [0:DEPTH-1];
    reg [4:0]           queue_head;
    reg [4:0]           queue_tail;
    reg [5:0]           queue_count;

    always @(posedge clk)
        if (push_valid) begin
            queue_address[queue_tail] <= push_address;
            queue_data[queue_tail]    <= push_data;
            queue_slot[queue_tail]    <= push_slot;
            queue_last[queue_tail]    <= push_last;
        end

    // ------------------------------------------------------------------------
    // Choice of the next access
    // ------------------------------------------------------------------------

    reg                 group_active;
    reg [2:0]           group_word;
    reg                 group_maint;
    reg [SLOT_BITS-1:0] group_slot;
    reg                 group_s;
    reg                 group_short;
    reg                 group_keys;
    reg [1:0]           group_ways;
    reg [2:0]           slot_group_end;
    reg [16:0]          group_bucket;
    reg [16:0]          group_secondary;
    reg                 last_write;
    reg [6:0]           search_wait;
    reg [5:0]           write_wait;
    reg [18:0]          scrub_address;

    // Flags of the counters, registered from their next values
    reg  queue_ready;
    reg  queue_full_group;
    reg  search_overdue;
    reg  pressing;

    // A waiting holder, an overdue write or a high queue forces a burst that
    // runs until the queue is empty, so its idle cycle serves every queued
    // write. A full group of writes goes ahead of a search but never ahead
    // of a waiting slot read, and such a burst, like one begun on an idle
    // bank, stops for a slot read: writes pushed as fast as they leave must
    // not hold off the reads of frames that arrive together. WRITE_HIGH
    // leaves twelve free entries for the pushes made while a group of eight
    // finishes.
    reg  burst_drains;

    wire burst       = last_write && queue_ready && (burst_drains || !slot_want);
    wire forced      = queue_ready && (pressing || (queue_full_group && !slot_want));
    // A search goes ahead of reads only after SEARCH_WAIT cycles, longer
    // than eight lookups of frames that end together keep the bank wanted,
    // so such a burst finishes first. It then waits for at most one write
    // burst of the 64 writes that 16 slots can queue.
    wire search_turn = search_want && search_overdue;
    wire turnaround  = TURNAROUND != 0 && last_write;
    wire choose      = !scrub_run && !group_active;

    wire take_write  = choose && (burst || (forced && !search_turn) ||
                                  (queue_ready && !slot_want && !search_want));
    wire take_search = choose && !take_write && !turnaround && search_want &&
                       (search_turn || !slot_want);
    wire take_slot   = choose && !take_write && !turnaround && !take_search && slot_want;

    assign slot_start   = take_slot;
    assign search_start = take_search;
    assign idle         = !group_active && !queue_ready;

    // A search group always ends at word 3. The end is chosen from the
    // registered job kind, which keeps the grant off the end register.
    wire [2:0] group_end = group_maint ? 3'd3 : slot_group_end;

    // Group extent in group words. A group of S is never shortened: a lookup
    // that reads S has usually missed in P, and a key group after a short
    // group of S would add a whole read latency to it.
    wire       write_due   = queue_ready && (queue_full_group || pressing);
    wire       shorten     = !slot_pair && !slot_keys && !slot_group_s &&
                             (slot_more || write_due || search_want);
    wire [2:0] slot_first  = !slot_keys ? 3'd0 : slot_ways[0] ? 3'd2 : 3'd3;
    wire [2:0] slot_end    = slot_pair ? 3'd7 : slot_keys ? (slot_ways[1] ? 3'd3 : 3'd2) :
                             shorten   ? 3'd1 : 3'd3;
    wire       slot_single = slot_keys && slot_ways != 2'b11;

    // The address of a new group is chosen from the wants alone, not from
    // the grant. When the bank grants a read at all, search_pick holds
    // exactly when the grant is the search, so the grant's long path from
    // the write queue flags stays off the address register.
    wire       search_pick = search_want && (search_turn || !slot_want);
    wire [2:0] read_index  = group_active ? group_word : search_pick ? 3'd0 : slot_first;
    wire       read_last   = group_active ? group_word == group_end : !search_pick && slot_single;

    wire issue_read  = group_active || take_search || take_slot;
    wire issue_write = scrub_run || take_write;

    wire [5:0] queue_next  = queue_count + (push_valid ? 6'd1 : 6'd0) - (take_write ? 6'd1 : 6'd0);
    wire [6:0] search_next = (!search_want || take_search) ? 7'd0 :
                             search_wait + (search_wait != 7'd127 ? 7'd1 : 7'd0);
    wire [5:0] write_next  = (!queue_ready || take_write) ? 6'd0 :
                             write_wait + (write_wait != 6'd63 ? 6'd1 : 6'd0);

    wire [18:0]          head_address = queue_address[queue_head];
    wire [71:0]          head_data    = queue_data[queue_head];
    wire [SLOT_BITS-1:0] head_slot    = queue_slot[queue_head];
    wire                 head_last    = queue_last[queue_head];

    wire [16:0] read_bucket = group_active ? (group_word[2] ? group_secondary : group_bucket) :
                              search_pick  ? search_bucket : slot_bucket;
    wire [1:0]  read_word   = {read_index[0], read_index[1]};
    wire        read_s      = group_active ? (group_s || group_word[2]) : (!search_pick && slot_group_s);

    always @(posedge clk) begin
        command_address <= scrub_run   ? scrub_address :
                           issue_write ? head_address  : {read_bucket, read_word};
        command_data    <= scrub_run ? 72'd0 : head_data;
        command_write   <= issue_write;
        // The group registers follow the wants while no group runs and
        // hold from the grant on, so the grant enables none of them.
        if (!group_active) begin
            group_maint     <= search_pick;
            group_slot      <= slot_index;
            group_s         <= !search_pick && slot_group_s;
            group_short     <= !search_pick && shorten;
            group_keys      <= !search_pick && slot_keys;
            group_ways      <= slot_ways;
            slot_group_end  <= slot_end;
            group_bucket    <= read_bucket;
            group_secondary <= slot_secondary;
        end
        if (rst) begin
            command_valid <= 1'b0;
            group_active  <= 1'b0;
            group_word    <= 3'd0;
            last_write    <= 1'b0;
            burst_drains  <= 1'b0;
            queue_head    <= 5'd0;
            queue_tail    <= 5'd0;
            queue_count      <= 6'd0;
            queue_ready      <= 1'b0;
            queue_full_group <= 1'b0;
            pressing         <= 1'b0;
            search_wait      <= 7'd0;
            search_overdue   <= 1'b0;
            write_wait       <= 6'd0;
            scrub_address <= 19'd0;
            scrub_done    <= 1'b0;
        end else begin
            command_valid <= issue_read || issue_write;
            last_write    <= issue_write;
            burst_drains  <= take_write && ((last_write && burst_drains) || pressing);

            // A one-word key group leaves the bank free in the next cycle.
            // The group word follows the wants while no group runs, like the
            // group registers above, because it is read only in a group and
            // the grant through the write queue flags was its longest path.
            group_word <= read_index + 3'd1;
            if (take_search || (take_slot && !slot_single))
                group_active <= 1'b1;
            else if (group_active && group_word == group_end)
                group_active <= 1'b0;

            if (push_valid)
                queue_tail <= queue_tail + 5'd1;
            if (take_write)
                queue_head <= queue_head + 5'd1;
            queue_count      <= queue_next;
            queue_ready      <= queue_next != 6'd0;
            queue_full_group <= queue_next >= GROUP_WRITES;
            search_wait      <= search_next;
            search_overdue   <= search_next >= SEARCH_WAIT;
            write_wait       <= write_next;
            pressing         <= write_next >= WRITE_WAIT - 1 || any_waiting_next ||
                                queue_next >= WRITE_HIGH;

            scrub_done <= 1'b0;
            if (scrub_run) begin
                scrub_address <= scrub_address + 19'd1;
                if (scrub_address == SCRUB_LAST) begin
                    scrub_address <= 19'd0;
                    scrub_done    <= 1'b1;
                end
            end
        end
    end

    // synthesis translate_off
    always @(posedge clk)
        if (!rst && push_valid && queue_count == DEPTH)
            $error("state_bank: write queue overflow");

    always @(posedge clk)
        if (!rst && (take_search || take_slot) && search_pick != take_search)
            $error("state_bank: address choice differs from the grant");
    // synthesis translate_on

    // ------------------------------------------------------------------------
    // Release, two cycles after the last write of a slot
    // ------------------------------------------------------------------------

    // The released slot leaves as a one-hot mask, decoded a stage early.
    reg                 release_pipe;
    reg [SLOT_BITS-1:0] release_pipe_slot;

    always @(posedge clk) begin
        release_pipe_slot <= head_slot;
        if (rst) begin
            release_pipe <= 1'b0;
            release_mask <= {(1<<SLOT_BITS){1'b0}};
        end else begin
            release_pipe <= take_write && head_last;
            release_mask <= release_pipe ? {{((1<<SLOT_BITS)-1){1'b0}}, 1'b1} << release_pipe_slot
                                         : {(1<<SLOT_BITS){1'b0}};
        end
    end

    // ------------------------------------------------------------------------
    // Read-return tags
    // ------------------------------------------------------------------------

    localparam TAGS = SRAM_LATENCY + 1;

    reg [TAGS-1:0]      tag_valid;
    reg                 tag_maint [0:TAGS-1];
    reg [SLOT_BITS-1:0] tag_slot  [0:TAGS-1];
    reg [1:0]           tag_word  [0:TAGS-1];
    reg                 tag_s     [0:TAGS-1];
    reg                 tag_end   [0:TAGS-1];
    reg                 tag_last  [0:TAGS-1];
    reg                 tag_short [0:TAGS-1];
    reg                 tag_keys  [0:TAGS-1];
    reg [1:0]           tag_ways  [0:TAGS-1];
    integer             t;

    // A bucket ends at its last group word or at word 3 of the P half of a
    // group of eight.
    always @(posedge clk) begin
        tag_maint[0] <= group_active ? group_maint : search_pick;
        tag_slot[0]  <= group_active ? group_slot  : slot_index;
        tag_word[0]  <= read_word;
        tag_s[0]     <= read_s;
        tag_end[0]   <= read_last || read_index[1:0] == 2'd3;
        tag_last[0]  <= read_last;
        tag_short[0] <= group_active ? group_short : !search_pick && shorten;
        tag_keys[0]  <= group_active ? group_keys  : !search_pick && slot_keys;
        tag_ways[0]  <= group_active ? group_ways  : slot_ways;
        for (t = 1; t < TAGS; t = t + 1) begin
            tag_maint[t] <= tag_maint[t-1];
            tag_slot[t]  <= tag_slot[t-1];
            tag_word[t]  <= tag_word[t-1];
            tag_s[t]     <= tag_s[t-1];
            tag_end[t]   <= tag_end[t-1];
            tag_last[t]  <= tag_last[t-1];
            tag_short[t] <= tag_short[t-1];
            tag_keys[t]  <= tag_keys[t-1];
            tag_ways[t]  <= tag_ways[t-1];
        end
        if (rst)
            tag_valid <= {TAGS{1'b0}};
        else
            tag_valid <= {tag_valid[TAGS-2:0], issue_read && !scrub_run};
    end

    assign return_valid   = tag_valid[TAGS-1];
    assign return_maint   = tag_maint[TAGS-1];
    assign return_slot    = tag_slot[TAGS-1];
    assign return_word    = tag_word[TAGS-1];
    assign return_group_s = tag_s[TAGS-1];
    assign return_end     = tag_end[TAGS-1];
    assign return_last    = tag_last[TAGS-1];
    assign return_short   = tag_short[TAGS-1];
    assign return_keys    = tag_keys[TAGS-1];
    assign return_ways    = tag_ways[TAGS-1];
    assign early_slot     = tag_slot[TAGS-2];

    // synthesis translate_off
    always @(posedge clk)
        if (!rst && tag_valid[TAGS-1] != read_valid)
            $error("state_bank: read return out of step with its tag");
    // synthesis translate_on

endmodule
