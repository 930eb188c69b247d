// ============================================================================
// pll_state.v
// PLL1: 90 MHz state clock and shifted SRAM clock
// ============================================================================

// PFD 25 / 5 = 5 MHz, VCO 5 x 18 x 5 = 450 MHz, CLKOP and CLKOS 450 / 5 =
// 90 MHz (11.111 ns). CLKOS drives the ODDRX1F cells that forward sram_clk
// and lags CLKOP by 1 2/8 VCO periods (CPHASE 5, FPHASE 2), which is 2.778 ns
// or 90 degrees.
//
// Derivation of the lag, with these assumed figures (to be replaced by the
// SRAM datasheet and the routed I/O delays):
//   SRAM setup tS 1.4 ns, hold tH 0.4 ns, clock to output tCO 3.2 ns max,
//   output hold tDOH 1.0 ns min
//   FPGA output register or ODDRX1F to pad 1.0 ns min, 2.5 ns max, equal for
//   the forwarded clock and the address, control and data outputs
//   FPGA input register setup 0.5 ns, hold 0.6 ns at the pad
//   skew between CLKOP and CLKOS at the I/O cells and between outputs 0.5 ns
//   board flight 0.5 ns each way, clock traces matched to address and data
// Writes: the SRAM samples at the lag L what state edge n launched, so
// L - 0.5 >= 1.4 and 11.111 - L - 0.5 >= 0.4, which gives 1.9 <= L <= 10.2.
// Reads: data launched by the SRAM clock edge after state edge n is captured
// on state edge n+1. It is valid no later than L + 2.5 + 0.5 + 3.2 + 0.5 and
// held until 11.111 + L + 1.0 + 0.5 + 1.0 + 0.5, so L + 6.7 + 0.5 + 0.5 <=
// 11.111 (L <= 3.41) and hold holds for any L >= 0. The window is 1.9 to
// 3.41 ns; 2.778 ns leaves 0.88 ns on write setup and 0.63 ns on read setup.

module pll_state (
    input  wire clk_ref,
    output wire state_clk,
    output wire sram_clk_shifted,
    output wire locked
);

    (* FREQUENCY_PIN_CLKI  = "25" *)
    (* FREQUENCY_PIN_CLKOP = "90" *)
    (* FREQUENCY_PIN_CLKOS = "90" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (5),
        .CLKFB_DIV        (18),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (5),
        .CLKOP_CPHASE     (4),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (5),
        .CLKOS_CPHASE     (5),
        .CLKOS_FPHASE     (2)
    ) pll (
        .CLKI             (clk_ref),
        .CLKFB            (state_clk),
        .PHASESEL1        (1'b0),
        .PHASESEL0        (1'b0),
        .PHASEDIR         (1'b0),
        .PHASESTEP        (1'b0),
        .PHASELOADREG     (1'b0),
        .STDBY            (1'b0),
        .PLLWAKESYNC      (1'b0),
        .RST              (1'b0),
        .ENCLKOP          (1'b0),
        .ENCLKOS          (1'b0),
        .ENCLKOS2         (1'b0),
        .ENCLKOS3         (1'b0),
        .CLKOP            (state_clk),
        .CLKOS            (sram_clk_shifted),
        .CLKOS2           (),
        .CLKOS3           (),
        .LOCK             (locked),
        .INTLOCK          (),
        .REFCLK           (),
        .CLKINTFB         ()
    );

endmodule
