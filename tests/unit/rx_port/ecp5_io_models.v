// ============================================================================
// ecp5_io_models.v
// Behavioural DELAYG and IDDRX1F with setup and hold checks
// ============================================================================

`timescale 1ns / 1ps

// ----------------------------------------------------------------------------
// Input delay, 25 ps per tap
// ----------------------------------------------------------------------------

module DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    output reg  Z
);

    localparam real DELAY_NS = DEL_VALUE * 0.025;

    initial
        Z = 1'b0;

    always @(A)
        Z <= #(DELAY_NS) A;

endmodule

// ----------------------------------------------------------------------------
// DDR input register
// ----------------------------------------------------------------------------

// A sample whose data changed inside the setup or hold window of its edge
// is replaced by X, so a misaligned capture shows up in the frame checks.
module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    real setup_ns = 0.5;
    real hold_ns  = 0.5;

    integer  violations = 0;
    realtime last_change = -100.0;
    realtime last_edge   = -100.0;
    reg      last_rising = 1'b0;
    reg      rise_sample;
    reg      fall_sample;

    always @(D) begin
        last_change = $realtime;
        if ($realtime - last_edge < hold_ns) begin
            violations = violations + 1;
            if (last_rising)
                rise_sample = 1'bx;
            else
                fall_sample = 1'bx;
        end
    end

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise_sample <= 1'b0;
            fall_sample <= 1'b0;
            Q0          <= 1'b0;
            Q1          <= 1'b0;
        end else begin
            if ($realtime - last_change < setup_ns)
                violations = violations + 1;
            rise_sample <= ($realtime - last_change < setup_ns) ? 1'bx : D;
            last_edge    = $realtime;
            last_rising  = 1'b1;
            Q0          <= rise_sample;
            Q1          <= fall_sample;
        end

    always @(negedge SCLK)
        if (!RST) begin
            if ($realtime - last_change < setup_ns)
                violations = violations + 1;
            fall_sample <= ($realtime - last_change < setup_ns) ? 1'bx : D;
            last_edge    = $realtime;
            last_rising  = 1'b0;
        end

endmodule
