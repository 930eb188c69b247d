// ============================================================================
// lint_cells.v
// ECP5 cells missing from the Yosys blackbox library
// ============================================================================

// The Yosys blackbox library of the lint holds no pad buffer or Diamond I/O
// register, which synthesis maps from its cell models instead.

(* blackbox *)
module OFS1P3BX (D, SP, SCLK, PD, Q);
    parameter GSR = "ENABLED";
    input  D;
    input  SP;
    input  SCLK;
    input  PD;
    output Q;
endmodule

(* blackbox *)
module TRELLIS_IO (B, I, T, O);
    parameter DIR = "INPUT";
    inout  B;
    input  I;
    input  T;
    output O;
endmodule
