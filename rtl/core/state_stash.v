// ============================================================================
// state_stash.v
// Pending-open stash: entries, key compare and updates
// ============================================================================

`include "hcfw_defs.vh"

module state_stash #(
    parameter ENTRIES = 16,
    parameter INDEX   = 4
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   clear,

    input  wire                   compare_valid,
    input  wire [`KEY_WIDTH-1:0]  compare_key,
    input  wire                   compare_path,
    output reg                    compare_done,
    output reg                    compare_hit,
    output reg  [INDEX-1:0]       compare_index,

    input  wire [INDEX-1:0]       read_index,
    output wire [2:0]             read_state,
    output wire [14:0]            read_seen,

    input  wire                   update_valid,
    input  wire [INDEX-1:0]       update_index,
    input  wire [2:0]             update_state,
    input  wire [14:0]            update_seen,
    input  wire                   free_valid,
    input  wire [INDEX-1:0]       free_index,
    input  wire                   insert_valid,
    input  wire [`KEY_WIDTH-1:0]  insert_key,
    input  wire                   insert_path,
    input  wire [2:0]             insert_state,
    input  wire [14:0]            insert_seen,
    input  wire [16:0]            insert_primary,
    input  wire [16:0]            insert_secondary,
    output wire                   full,
    output reg  [4:0]             occupancy,

    input  wire [INDEX-1:0]       scan_index,
    output wire                   scan_valid,
    output wire [`KEY_WIDTH-1:0]  scan_key,
    output wire                   scan_path,
    output wire [2:0]             scan_state,
    output wire [14:0]            scan_seen,
    output wire [16:0]            scan_primary,
    output wire [16:0]            scan_secondary,
    output wire                   scan_eligible,
    input  wire                   mark_primary,
    input  wire                   mark_secondary,
    input  wire                   set_retry,
    input  wire                   clear_retry
);

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    reg [ENTRIES-1:0]    valid;
    reg [ENTRIES-1:0]    retry;
    reg [ENTRIES-1:0]    passed_primary;
    reg [ENTRIES-1:0]    passed_secondary;
    reg [`KEY_WIDTH-1:0] key       [0:ENTRIES-1];
    reg                  path      [0:ENTRIES-1];
    reg [2:0]            state     [0:ENTRIES-1];
    reg [14:0]           seen      [0:ENTRIES-1];
    reg [16:0]           primary   [0:ENTRIES-1];
    reg [16:0]           secondary [0:ENTRIES-1];

    // Lowest free entry, registered. It lags the valid bits by a cycle,
    // which is safe because decisions, the only writers, are at least four
    // cycles apart.
    reg [INDEX-1:0] lowest;
    reg [INDEX-1:0] free_slot;
    reg             full_now;
    integer         f;

    always @(*) begin
        lowest = {INDEX{1'b0}};
        for (f = ENTRIES - 1; f >= 0; f = f - 1)
            if (!valid[f])
                lowest = f[INDEX-1:0];
    end

    always @(posedge clk) begin
        free_slot <= lowest;
        full_now  <= &valid;
    end

    // The sweep registers its marks in the edge that moves scan_index on, so
    // each mark applies to the index of the cycle before.
    reg [INDEX-1:0] mark_index;

    always @(posedge clk)
        mark_index <= scan_index;

    assign full = full_now;

    always @(posedge clk) begin
        if (rst || clear) begin
            valid            <= {ENTRIES{1'b0}};
            retry            <= {ENTRIES{1'b0}};
            passed_primary   <= {ENTRIES{1'b0}};
            passed_secondary <= {ENTRIES{1'b0}};
        end else begin
            if (free_valid)
                valid[free_index] <= 1'b0;
            if (insert_valid && !full) begin
                valid[free_slot]            <= 1'b1;
                retry[free_slot]            <= 1'b0;
                passed_primary[free_slot]   <= 1'b0;
                passed_secondary[free_slot] <= 1'b0;
            end
            if (mark_primary)
                passed_primary[mark_index] <= 1'b1;
            if (mark_secondary)
                passed_secondary[mark_index] <= 1'b1;
            if (set_retry) begin
                retry[scan_index]            <= 1'b1;
                passed_primary[scan_index]   <= 1'b0;
                passed_secondary[scan_index] <= 1'b0;
            end else if (clear_retry)
                retry[scan_index] <= 1'b0;
        end

        if (insert_valid && !full) begin
            key[free_slot]       <= insert_key;
            path[free_slot]      <= insert_path;
            state[free_slot]     <= insert_state;
            seen[free_slot]      <= insert_seen;
            primary[free_slot]   <= insert_primary;
            secondary[free_slot] <= insert_secondary;
        end
        if (update_valid) begin
            state[update_index] <= update_state;
            seen[update_index]  <= update_seen;
        end
    end

    always @(posedge clk)
        if (rst || clear)
            occupancy <= 5'd0;
        else
            occupancy <= occupancy + ((insert_valid && !full) ? 5'd1 : 5'd0)
                                   - (free_valid ? 5'd1 : 5'd0);

    assign read_state = state[read_index];
    assign read_seen  = seen[read_index];

    assign scan_valid     = valid[scan_index];
    assign scan_key       = key[scan_index];
    assign scan_path      = path[scan_index];
    assign scan_state     = state[scan_index];
    assign scan_seen      = seen[scan_index];
    assign scan_primary   = primary[scan_index];
    assign scan_secondary = secondary[scan_index];
    assign scan_eligible  = valid[scan_index] &&
                            (!retry[scan_index] ||
                             (passed_primary[scan_index] && passed_secondary[scan_index]));

    // ------------------------------------------------------------------------
    // Key compare, two register stages
    // ------------------------------------------------------------------------

    // The 119 compared bits are split into four slices, each compared in
    // the first stage; the second stage joins them and encodes the index.
    wire [118:0] probe = {compare_path, compare_key};

    reg [4*ENTRIES-1:0] slice_equal;
    reg [ENTRIES-1:0]   probe_valid;
    reg                 stage_valid;
    integer             e;

    always @(posedge clk) begin
        for (e = 0; e < ENTRIES; e = e + 1) begin
            slice_equal[4*e]   <= probe[29:0]   == key[e][29:0];
            slice_equal[4*e+1] <= probe[59:30]  == key[e][59:30];
            slice_equal[4*e+2] <= probe[89:60]  == key[e][89:60];
            slice_equal[4*e+3] <= probe[118:90] == {path[e], key[e][117:90]};
        end
        probe_valid <= valid;
        stage_valid <= compare_valid & ~rst;
    end

    reg [INDEX-1:0] hit_index;
    reg             hit_any;
    integer         h;

    always @(*) begin
        hit_index = {INDEX{1'b0}};
        hit_any   = 1'b0;
        for (h = 0; h < ENTRIES; h = h + 1)
            if (probe_valid[h] && &slice_equal[4*h +: 4]) begin
                hit_index = h[INDEX-1:0];
                hit_any   = 1'b1;
            end
    end

    always @(posedge clk) begin
        compare_done  <= stage_valid & ~rst;
        compare_hit   <= hit_any;
        compare_index <= hit_index;
    end

endmodule
