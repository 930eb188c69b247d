// ============================================================================
// time_base.v
// Phase and millisecond pulses for the state domain
// ============================================================================

// The accumulator adds 131072 per ref cycle modulo 25,000,000, so it wraps
// exactly 131072 times per second of the reference. The pulse crossings are
// reset only by the global reset so that a state reset alone cannot make a
// false pulse.

module time_base #(
    parameter REF_HZ      = 25000000,
    parameter PHASE_STEPS = 131072,
    parameter MS_CYCLES   = 25000
) (
    input  wire clk_ref,
    input  wire ref_rst,
    input  wire state_clk,
    input  wire state_global_rst,
    output wire phase_pulse,
    output wire ms_pulse,
    output reg  ms_pulse_ref
);

    // ------------------------------------------------------------------------
    // Phase accumulator
    // ------------------------------------------------------------------------

    reg  [24:0] accumulator;
    reg         phase_pulse_ref;
    wire [25:0] accumulator_next = {1'b0, accumulator} + PHASE_STEPS[25:0];

    always @(posedge clk_ref or posedge ref_rst)
        if (ref_rst) begin
            accumulator     <= 25'd0;
            phase_pulse_ref <= 1'b0;
        end else if (accumulator_next >= REF_HZ[25:0]) begin
            accumulator     <= accumulator_next[24:0] - REF_HZ[24:0];
            phase_pulse_ref <= 1'b1;
        end else begin
            accumulator     <= accumulator_next[24:0];
            phase_pulse_ref <= 1'b0;
        end

    // ------------------------------------------------------------------------
    // Millisecond divider
    // ------------------------------------------------------------------------

    reg [14:0] ms_count;

    always @(posedge clk_ref or posedge ref_rst)
        if (ref_rst) begin
            ms_count     <= 15'd0;
            ms_pulse_ref <= 1'b0;
        end else if (ms_count == MS_CYCLES[14:0] - 1'b1) begin
            ms_count     <= 15'd0;
            ms_pulse_ref <= 1'b1;
        end else begin
            ms_count     <= ms_count + 1'b1;
            ms_pulse_ref <= 1'b0;
        end

    // ------------------------------------------------------------------------
    // Crossings into state
    // ------------------------------------------------------------------------

    sync_pulse sync_phase (
        .src_clk   (clk_ref),
        .src_rst   (ref_rst),
        .pulse_in  (phase_pulse_ref),
        .dst_clk   (state_clk),
        .dst_rst   (state_global_rst),
        .pulse_out (phase_pulse)
    );

    sync_pulse sync_ms (
        .src_clk   (clk_ref),
        .src_rst   (ref_rst),
        .pulse_in  (ms_pulse_ref),
        .dst_clk   (state_clk),
        .dst_rst   (state_global_rst),
        .pulse_out (ms_pulse)
    );

endmodule
