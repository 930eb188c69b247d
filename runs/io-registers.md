# RGMII and SRAM pins in their I/O cell registers

## 1 Check

`scripts/io_registers.py NETLIST` reads the JSON that nextpnr-ecp5 writes
with `--write` after packing (`--pack-only` is enough, 12 s for the whole
design on one core) and checks every bit of rgmii_rxd, rgmii_rx_ctl,
rgmii_txd, rgmii_tx_ctl, rgmii_txc, sram_dq, sram_a, sram_we_n,
sram_adv_ld_n, sram_ce_n, sram_oe_n and sram_clk. Each pin is found by its
pad net (port `B` of its TRELLIS_IO), and:

- an output pin must take its data on `IOLDO` from an IOLOGIC or SIOLOGIC
  cell in a registering mode (IDDRX1_ODDRX1, IREG_OREG, IDDRXN, ODDRXN or
  MIDDRX_MODDRX), with a clock and output data; the direct input `I` must be
  unconnected, so no fabric cell drives the pad;
- an input pin's pad output `O` must be read only by such an I/O logic cell,
  which must give registered data (RXDATA or INFF), so no fabric cell reads
  the pad;
- an output enable `T` driven by a fabric cell fails, except on sram_dq
  (below), where each one is counted and printed as allowed;
- a port of the list missing from the netlist fails, so a renamed port is
  never read as a clean one.

It names each failing pin and ends with status 1.

`make io-registers-a` and `make io-registers-b` (flow/flow.mk) pack the
synthesized netlist with the flags of flow/pnr.sh, write
build/pack-a/packed.json (or pack-b) and run the check. Since 4a64e0d,
flow/pnr.sh also writes the routed netlist of every full run
(routed.json) and fails the run before its bitstream when the check fails
on it, so the check is made on the routed design as well.

## 2 Results

On the synthesized netlists of efc8777, packed with nextpnr-ecp5 0.11.1, and
again through the make targets on a copy of the tree:

    io_registers: pack-a: 72 sram_dq output enables from the fabric, allowed: ...
    io_registers: pack-a: PASS, 185 pins of 12 ports registered in their I/O cells
    io_registers: pack-b: 72 sram_dq output enables from the fabric, allowed: ...
    io_registers: pack-b: PASS, 185 pins of 12 ports registered in their I/O cells

185 pins are the 88 RGMII and 97 SRAM pins, and the packed netlist holds
exactly 185 I/O logic cells (113 IOLOGIC, 72 SIOLOGIC), all in mode
IDDRX1_ODDRX1. RGMII receive data and control go through their input delay
(`INDD`/`DI`) into the IDDRX1F; rgmii_rxc drives only its global buffer and
is not on the list.

The one fabric path at these pins is the output enable of sram_dq: `T` of
each of the 72 pads is driven by a LUT (`sram_dq[n]$tr_io$invert_T`) from
`drive = drive_toggle ^ drive_follow`, a rising- and a falling-edge
flip-flop per byte lane (rtl/shell/sram_ctrl.v). The SIOLOGIC of the top
bank has a single tristate data input (TSDATA0, a single-edge register), so
this half-cycle enable cannot be registered in the cell, as the RTL states.
Its timing to the pins therefore depends on fabric routing and is not
covered by any check here or by nextpnr (runs/hold-check.md, section 4);
it stays in the hand budget of the specification.

## 3 Bad inputs

A real netlist, exp/iobad.v (rgmii_txd[0] through ODDRX1F, rgmii_rxd[0]
through IDDRX1F, rgmii_txd[1] and rgmii_rxd[1] through fabric flip-flops),
synthesized and packed with the pins located as in the LPF (nextpnr refuses
I/O logic on an unconstrained pin):

    io_registers: FAIL rgmii_txd[1]: output driven by fabric cell fabric_out_TRELLIS_FF_Q (TRELLIS_FF) through I
    io_registers: FAIL rgmii_rxd[1]: input read by fabric cell fabric_in_TRELLIS_FF_Q (TRELLIS_FF) on M
    io_registers: iobad: FAIL, 2 of 4 pins not registered in their I/O cells

The packer does not move a fabric flip-flop into the I/O cell by itself.

A copy of the packed variant A netlist with the ODDRX1F of sram_we_n removed
and its data wired to the pad's `I`:

    io_registers: FAIL sram_we_n: output driven by fabric cell sram_ctrl.control_LUT4_Z (TRELLIS_COMB) through I
    io_registers: pack-a-moved: FAIL, 1 of 185 pins not registered in their I/O cells

tests/unit/flow_scripts runs the check on two typed netlists of a few cells
in tests/cases/io_registers: good.json (an output and an input through I/O
logic, an sram_dq pin with its fabric enable) passes; bad.json fails on
rgmii_txd driven by a fabric flip-flop, rgmii_rxd read by one, and sram_a
whose I/O logic is a delay only (mode NONE); good.json against the full port
list fails on the missing SRAM control ports.
