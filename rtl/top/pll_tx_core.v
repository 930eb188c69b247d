// ============================================================================
// pll_tx_core.v
// PLL0: 125 MHz tx and 100 MHz core from 25 MHz
// ============================================================================

// PFD 25 MHz, VCO 25 x 5 x 4 = 500 MHz, CLKOP 500 / 4 = 125 MHz, CLKOS
// 500 / 5 = 100 MHz. CPHASE = DIV - 1 is zero phase. Every pair of clocks in
// the design is treated as asynchronous, so the alignment of tx and core edges
// is never relied on.

module pll_tx_core (
    input  wire clk_ref,
    output wire tx_clk,
    output wire core_clk,
    output wire locked
);

    (* FREQUENCY_PIN_CLKI  = "25"  *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "100" *)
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
        .CLKI_DIV         (1),
        .CLKFB_DIV        (5),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (4),
        .CLKOP_CPHASE     (3),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (5),
        .CLKOS_CPHASE     (4),
        .CLKOS_FPHASE     (0)
    ) pll (
        .CLKI             (clk_ref),
        .CLKFB            (tx_clk),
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
        .CLKOP            (tx_clk),
        .CLKOS            (core_clk),
        .CLKOS2           (),
        .CLKOS3           (),
        .LOCK             (locked),
        .INTLOCK          (),
        .REFCLK           (),
        .CLKINTFB         ()
    );

endmodule
