// ============================================================================
// pll_state.v
// PLL1: 90 MHz state clock and shifted SRAM clock
// ============================================================================

// PFD 25 / 5 = 5 MHz, VCO 5 x 18 x 5 = 450 MHz, CLKOP and CLKOS 450 / 5 =
// 90 MHz (11.111 ns). CLKOS drives the ODDRX1F cells that forward sram_clk
// and lags CLKOP by 1 1/8 VCO periods (CPHASE 5, FPHASE 1), which is 2.5 ns
// or 81 degrees. The phase moves in steps of 1/8 VCO period, 0.278 ns.
//
// The lag is bounded by three setup relations at the pins, with the I/O cell
// delays of the Trellis timing model and assumed SRAM, skew and board figures:
//   address and control at the SRAM     lag > 2.034 ns
//   write data at the SRAM              lag > 2.228 ns
//   read data at the IDDRX1F            lag < 2.721 ns
// 2.5 ns is the one step inside, with 0.466, 0.272 and 0.221 ns of margin.
// The step below, 2.222 ns, misses the write data setup by 6 ps.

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
        .CLKOS_FPHASE     (1)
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
