// ============================================================================
// ecp5_sim.v
// Behavioural models of the ECP5 primitives in the design
// ============================================================================

// The models keep the names, ports and parameters of the synthesis
// blackboxes. Verilator needs --timing and --timescale 1ns/1ps when other
// files carry no timescale of their own.

`timescale 1ns / 1ps

// Waivers for Verilator -Wall: every blackbox pin and parameter is kept even
// when the model ignores it, parameter strings are compared at their own
// widths, and the PLL model is procedural timing code with computed delays.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */

// ----------------------------------------------------------------------------
// IDDRX1F
// ----------------------------------------------------------------------------

// D is sampled on rising edge k and on the falling edge that follows it. Both
// samples are moved to Q0 and Q1 together on rising edge k+1, so one rising
// edge after the pair was sampled {Q1, Q0} holds the falling sample over the
// rising sample of the same SCLK period. An RGMII receiver therefore sees
// {Q1, Q0} as one byte, low nibble in Q0.

module IDDRX1F (D, SCLK, RST, Q0, Q1);
    parameter GSR = "ENABLED";
    input  D;
    input  SCLK;
    input  RST;
    output Q0;
    output Q1;

    reg rise_sample;
    reg fall_sample;
    reg rise_out;
    reg fall_out;

    initial begin
        rise_sample = 1'b0;
        fall_sample = 1'b0;
        rise_out    = 1'b0;
        fall_out    = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise_sample <= 1'b0;
            rise_out    <= 1'b0;
            fall_out    <= 1'b0;
        end else begin
            rise_sample <= D;
            rise_out    <= rise_sample;
            fall_out    <= fall_sample;
        end

    always @(negedge SCLK or posedge RST)
        if (RST)
            fall_sample <= 1'b0;
        else
            fall_sample <= D;

    assign Q0 = rise_out;
    assign Q1 = fall_out;

endmodule

// ----------------------------------------------------------------------------
// ODDRX1F
// ----------------------------------------------------------------------------

// D0 and D1 are sampled on rising edge k. Q drives D0 while SCLK is high and
// D1 while it is low in the period that starts at rising edge k+1. A clock
// forwarded through a second ODDRX1F (D0 = 1, D1 = 0) has the same latency,
// so it stays edge aligned with the data.
//
// Q is a register loaded at both edges rather than a multiplexer on SCLK.
// The clocks come from timed processes, and Verilator evaluates logic that
// reads such a clock level after every timed wakeup of the testbench, which
// for the 72 SRAM data pads was most of the simulation time. The waveform is
// the same, without the zero-time glitch of the multiplexer at each edge.

module ODDRX1F (SCLK, RST, D0, D1, Q);
    parameter GSR = "ENABLED";
    input  SCLK;
    input  RST;
    input  D0;
    input  D1;
    output Q;

    reg rise_sample;
    reg fall_sample;
    reg fall_hold;
    reg level;

    initial begin
        rise_sample = 1'b0;
        fall_sample = 1'b0;
        fall_hold   = 1'b0;
        level       = 1'b0;
    end

    always @(posedge SCLK or negedge SCLK or posedge RST)
        if (RST) begin
            rise_sample <= 1'b0;
            fall_sample <= 1'b0;
            fall_hold   <= 1'b0;
            level       <= 1'b0;
        end else if (SCLK) begin
            rise_sample <= D0;
            fall_sample <= D1;
            fall_hold   <= fall_sample;
            level       <= rise_sample;
        end else begin
            level       <= fall_hold;
        end

    assign Q = level;

endmodule

// ----------------------------------------------------------------------------
// OFS1P3BX
// ----------------------------------------------------------------------------

// Output register of the I/O cell with clock enable SP and asynchronous
// preset PD. It starts set, as the device loads it at configuration.

module OFS1P3BX (D, SP, SCLK, PD, Q);
    parameter GSR = "ENABLED";
    input  D;
    input  SP;
    input  SCLK;
    input  PD;
    output Q;

    reg state;

    initial state = 1'b1;

    always @(posedge SCLK or posedge PD)
        if (PD)
            state <= 1'b1;
        else if (SP)
            state <= D;

    assign Q = state;

endmodule

// ----------------------------------------------------------------------------
// TRELLIS_IO
// ----------------------------------------------------------------------------

// Pad buffer. T high releases the pad. The netlist run uses this model too,
// because Verilator rejects the Yosys model of the same name.

module TRELLIS_IO (B, I, T, O);
    parameter DIR = "INPUT";
    inout  B;
    input  I;
    input  T;
    output O;

    generate
        if (DIR == "INPUT") begin : input_only
            assign B = 1'bz;
        end else begin : driver
            assign B = T ? 1'bz : I;
        end
    endgenerate

    assign O = B;

endmodule

// ----------------------------------------------------------------------------
// DELAYG
// ----------------------------------------------------------------------------

// USER_DEFINED mode delays by DEL_VALUE taps of 25 ps with transport
// semantics. The factory modes (SCLK_ALIGNED and the like) are modelled as
// zero delay because their tap count is set by the device, not the design.

module DELAYG (A, Z);
    parameter DEL_MODE  = "USER_DEFINED";
    parameter DEL_VALUE = 0;
    input  A;
    output Z;

    localparam real TAP_NS   = 0.025;
    localparam real DELAY_NS = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE * TAP_NS : 0.0;

    reg delayed;

    initial begin
        delayed = 1'b0;
        if (DEL_VALUE < 0 || DEL_VALUE > 127)
            $fatal(1, "DELAYG %m: DEL_VALUE %0d outside 0..127", DEL_VALUE);
    end

    always @(A)
        delayed <= #(DELAY_NS) A;

    assign Z = delayed;

endmodule

// ----------------------------------------------------------------------------
// EHXPLLL
// ----------------------------------------------------------------------------

// The model measures the CLKI period and derives the output periods from the
// dividers, with the output named by FEEDBK_PATH aligned to CLKI. Another
// output lags it by the difference of their phases in VCO periods, where an
// output's phase is CPHASE - (DIV - 1) + FPHASE/8 (zero phase at CPHASE =
// DIV - 1). LOCK rises after SIM_LOCK_CYCLES input periods within 1% of each
// other and falls, with every output held low, when CLKI stops for two
// periods or RST is high. The outputs follow a changed input period but are
// not re-aligned to CLKI until the next lock. CLKFB is not used because the
// model assumes it is wired to the output that FEEDBK_PATH names.

module EHXPLLL (CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG, STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3, CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK
, CLKINTFB);
    parameter CLKI_DIV         = 1;
    parameter CLKFB_DIV        = 1;
    parameter CLKOP_DIV        = 8;
    parameter CLKOS_DIV        = 8;
    parameter CLKOS2_DIV       = 8;
    parameter CLKOS3_DIV       = 8;
    parameter CLKOP_ENABLE     = "ENABLED";
    parameter CLKOS_ENABLE     = "DISABLED";
    parameter CLKOS2_ENABLE    = "DISABLED";
    parameter CLKOS3_ENABLE    = "DISABLED";
    parameter CLKOP_CPHASE     = 0;
    parameter CLKOS_CPHASE     = 0;
    parameter CLKOS2_CPHASE    = 0;
    parameter CLKOS3_CPHASE    = 0;
    parameter CLKOP_FPHASE     = 0;
    parameter CLKOS_FPHASE     = 0;
    parameter CLKOS2_FPHASE    = 0;
    parameter CLKOS3_FPHASE    = 0;
    parameter FEEDBK_PATH      = "CLKOP";
    parameter CLKOP_TRIM_POL   = "RISING";
    parameter CLKOP_TRIM_DELAY = 0;
    parameter CLKOS_TRIM_POL   = "RISING";
    parameter CLKOS_TRIM_DELAY = 0;
    parameter OUTDIVIDER_MUXA  = "DIVA";
    parameter OUTDIVIDER_MUXB  = "DIVB";
    parameter OUTDIVIDER_MUXC  = "DIVC";
    parameter OUTDIVIDER_MUXD  = "DIVD";
    parameter PLL_LOCK_MODE    = 0;
    parameter PLL_LOCK_DELAY   = 200;
    parameter STDBY_ENABLE     = "DISABLED";
    parameter REFIN_RESET      = "DISABLED";
    parameter SYNC_ENABLE      = "DISABLED";
    parameter INT_LOCK_STICKY  = "ENABLED";
    parameter DPHASE_SOURCE    = "DISABLED";
    parameter PLLRST_ENA       = "DISABLED";
    parameter INTFB_WAKE       = "DISABLED";
    parameter SIM_LOCK_CYCLES  = 64;
    input  CLKI;
    input  CLKFB;
    input  PHASESEL1;
    input  PHASESEL0;
    input  PHASEDIR;
    input  PHASESTEP;
    input  PHASELOADREG;
    input  STDBY;
    input  PLLWAKESYNC;
    input  RST;
    input  ENCLKOP;
    input  ENCLKOS;
    input  ENCLKOS2;
    input  ENCLKOS3;
    output CLKOP;
    output CLKOS;
    output CLKOS2;
    output CLKOS3;
    output LOCK;
    output INTLOCK;
    output REFCLK;
    output CLKINTFB;

    // ------------------------------------------------------------------------
    // Divider and phase tables
    // ------------------------------------------------------------------------

    localparam FEEDBACK_INDEX = (FEEDBK_PATH == "CLKOP")  ? 0 :
                                (FEEDBK_PATH == "CLKOS")  ? 1 :
                                (FEEDBK_PATH == "CLKOS2") ? 2 :
                                (FEEDBK_PATH == "CLKOS3") ? 3 : -1;

    function integer divider_of;
        input integer index;
        case (index)
            0:       divider_of = CLKOP_DIV;
            1:       divider_of = CLKOS_DIV;
            2:       divider_of = CLKOS2_DIV;
            default: divider_of = CLKOS3_DIV;
        endcase
    endfunction

    // Phase in VCO periods after the output's own zero phase, CPHASE = DIV - 1
    function real phase_of;
        input integer index;
        case (index)
            0:       phase_of = CLKOP_CPHASE  - (CLKOP_DIV  - 1) + CLKOP_FPHASE  / 8.0;
            1:       phase_of = CLKOS_CPHASE  - (CLKOS_DIV  - 1) + CLKOS_FPHASE  / 8.0;
            2:       phase_of = CLKOS2_CPHASE - (CLKOS2_DIV - 1) + CLKOS2_FPHASE / 8.0;
            default: phase_of = CLKOS3_CPHASE - (CLKOS3_DIV - 1) + CLKOS3_FPHASE / 8.0;
        endcase
    endfunction

    function enabled_of;
        input integer index;
        case (index)
            0:       enabled_of = (CLKOP_ENABLE  == "ENABLED");
            1:       enabled_of = (CLKOS_ENABLE  == "ENABLED");
            2:       enabled_of = (CLKOS2_ENABLE == "ENABLED");
            default: enabled_of = (CLKOS3_ENABLE == "ENABLED");
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Input period measurement and lock
    // ------------------------------------------------------------------------

    real    input_period;
    real    last_input_edge;
    real    measured;
    real    anchor_time;
    real    pfd_mhz;
    real    vco_mhz;
    integer stable_cycles;
    reg     locked;

    initial begin
        input_period    = 0.0;
        last_input_edge = -1.0;
        anchor_time     = 0.0;
        stable_cycles   = 0;
        locked          = 1'b0;
        if (FEEDBACK_INDEX < 0)
            $fatal(1, "EHXPLLL %m: FEEDBK_PATH %s not modelled", FEEDBK_PATH);
    end

    always @(posedge CLKI) begin
        if (last_input_edge >= 0.0) begin
            measured = $realtime - last_input_edge;
            if (input_period > 0.0 && measured > 0.99 * input_period && measured < 1.01 * input_period)
                stable_cycles = stable_cycles + 1;
            else
                stable_cycles = 0;
            input_period = measured;
        end
        last_input_edge = $realtime;

        if (!locked && RST !== 1'b1 && stable_cycles >= SIM_LOCK_CYCLES) begin
            pfd_mhz = 1000.0 / (input_period * CLKI_DIV);
            vco_mhz = pfd_mhz * CLKFB_DIV * divider_of(FEEDBACK_INDEX);
            if (pfd_mhz < 3.125 || pfd_mhz > 400.0)
                $fatal(1, "EHXPLLL %m: PFD %f MHz outside 3.125..400", pfd_mhz);
            if (vco_mhz < 400.0 || vco_mhz > 800.0)
                $fatal(1, "EHXPLLL %m: VCO %f MHz outside 400..800", vco_mhz);
            anchor_time = $realtime;
            locked      = 1'b1;
        end
    end

    // Lost input or reset
    always begin
        if (input_period > 0.0)
            #(input_period);
        else
            #(100.0);
        if (locked && (RST === 1'b1 || $realtime - last_input_edge > 2.0 * input_period)) begin
            locked        = 1'b0;
            stable_cycles = 0;
        end
        if (RST === 1'b1)
            stable_cycles = 0;
    end

    // ------------------------------------------------------------------------
    // Output clocks
    // ------------------------------------------------------------------------

    wire [3:0] clock_out;

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : output_clock
            reg  level;
            real vco_period;
            real period;
            real offset;
            real next_edge;

            initial level = 1'b0;

            always begin
                level = 1'b0;
                wait (locked === 1'b1);

                vco_period = input_period * CLKI_DIV / (CLKFB_DIV * divider_of(FEEDBACK_INDEX));
                period     = vco_period * divider_of(n);
                offset     = (phase_of(n) - phase_of(FEEDBACK_INDEX)) * vco_period;
                while (offset < 0.0)
                    offset = offset + period;
                while (offset >= period)
                    offset = offset - period;
                next_edge = anchor_time + offset;

                while (locked === 1'b1 && enabled_of(n)) begin
                    if (next_edge > $realtime)
                        #(next_edge - $realtime);
                    if (locked === 1'b1)
                        level = 1'b1;
                    vco_period = input_period * CLKI_DIV / (CLKFB_DIV * divider_of(FEEDBACK_INDEX));
                    period     = vco_period * divider_of(n);
                    next_edge  = next_edge + period / 2.0;
                    #(next_edge - $realtime);
                    level     = 1'b0;
                    next_edge = next_edge + period / 2.0;
                end

                if (locked === 1'b1)
                    wait (locked !== 1'b1);
            end

            assign clock_out[n] = level;
        end
    endgenerate

    assign CLKOP    = clock_out[0];
    assign CLKOS    = clock_out[1];
    assign CLKOS2   = clock_out[2];
    assign CLKOS3   = clock_out[3];
    assign LOCK     = locked;
    assign INTLOCK  = locked;
    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;

endmodule

/* verilator lint_on DECLFILENAME */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on BLKSEQ */
/* verilator lint_on ZERODLY */
