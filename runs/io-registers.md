# RGMII and SRAM pins in their I/O cell registers

## 1 Check

`scripts/io_registers.py NETLIST` reads the JSON that nextpnr-ecp5 writes
with `--write` after packing (`--pack-only` is enough) and checks every bit of rgmii_rxd, rgmii_rx_ctl,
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
- an output enable `T` driven by a fabric cell fails on every pin;
- every sram_dq pin must take its output enable on `IOLTO` from the
  `IOLTO` output of its I/O logic, whose tristate register has its data
  input `TSDATA0`, a clock and flip-flop mode, and the pad must select it
  (`TRIMUX_TSREG = IOLTO`); an sram_dq pad with no enable at all fails too;
- a port of the list missing from the netlist fails, so a renamed port is
  never read as a clean one.

It names each failing pin and ends with status 1.

`make io-registers-a` and `make io-registers-b` (flow/flow.mk) pack the
synthesized netlist with the flags of flow/pnr.sh, write
build/pack-a/packed.json (or pack-b) and run the check. Since 4a64e0d,
flow/pnr.sh also writes the routed netlist of every full run
(routed.json) and fails the run before its bitstream when the check fails
on it, so the check is made on the routed design as well.

## 2 Output enable of the data pins

Up to d551c5a the enable of each byte lane of sram_dq was the exclusive OR
of a rising-edge toggle and its falling-edge copy, so that the pins drove in
the first half of the write data cycle only. `T` of each of the 72 pads was
driven by a LUT (`sram_dq[n]$tr_io$invert_T`), and its routed delay tEN was
not extracted. The budget of specification section 11.3 held write data
setup only while tEN stayed under 1.313 ns.

The LUT is inserted by nextpnr itself. `nxio_to_tr` in `ecp5/cells.cc`
(YosysHQ/nextpnr at 0a52133) turns every `$_TBUF_` in front of an I/O buffer
into `T` through a new inverter LUT named `$invert_T`, so a behavioural
tristate (`assign pin = enable ? data : 1'bz`) can never have its enable
register in the I/O cell. The stored versions of `ecp5/pack.cc` (031725c8,
c0901fb9) pack only the DDR primitives and TSHX2DQA/TSHX2DQSA, which need a
DQS group, into the I/O logic. The installed 0.11.1 binary holds the
strings `syn_useioff`, `ioff_dir`, `TRIMUX_TSREG`, `IOLOGIC_MODE_TSREG` and
"Failed to pack flipflop '%s' with 'syn_useioff' set into IOLOGIC", and
Yosys 0.69 maps the Diamond I/O registers (OFS1P3BX and the like) to
TRELLIS_FF cells with `syn_useioff` and `ioff_dir = "output"`. The Trellis
timing model of speed grade 8 has a TSREG mode with 0.763 ns from CLK to
IOLTO.

Pack-only runs of a one-pin design on ball A2 (bank 0, an SIOLOGIC site),
with the pad instantiated as TRELLIS_IO, ODDRX1F data and IDDRX1F capture,
showed what the packer does with each kind of flip-flop on `T`. They are
given in the following table.

| Flip-flop on T                                   | Packed result                                                          |
|--------------------------------------------------|------------------------------------------------------------------------|
| OFS1P3BX                                         | SIOLOGIC in mode IDDRX1_ODDRX1 with TSREG.REGSET SET, TSDATA0 and IOLTO; pad TRIMUX_TSREG = IOLTO |
| plain RTL flip-flop                              | stays a TRELLIS_FF on `T`                                              |
| TRELLIS_FF instantiated with `syn_useioff`       | nextpnr ends with `std::out_of_range` (`dict::at`) after "Packing constants"; three such pins together ended in a segmentation fault |
| OFS1P3BX with OFS1P3DX data and IFS1P3DX capture | SIOLOGIC in mode IREG_OREG with all three registers                    |

The SIOLOGIC has a single-edge tristate register, so the half-cycle enable
cannot move into the cell. The enable now spans the whole write data cycle
(rtl/shell/sram_ctrl.v): each data pin is a TRELLIS_IO in mode BIDIR whose
`T` is an OFS1P3BX on the state clock with nothing between, nine flip-flops
(one per byte lane, kept apart by `keep`) mark the write data cycle a cycle
ahead, and a state reset gates their value on its way into the cells. The
bank still must not read in the cycle after a write, which the state engine
already keeps, and the sram_clk lag moved from 2.778 to 2.5 ns so that every
row of the budget is positive (specification section 11.3). No cycle of the
controller's protocol changed.

## 3 Results

`make pack-a` (728 s, synthesis 703 s of it) and `make io-registers-a`
(59 s) on the RTL of this change, with nextpnr-ecp5 0.11.1:

    io_registers: pack-a: 72 of 72 sram_dq output enables in the tristate registers of their I/O cells
    io_registers: pack-a: PASS, 185 pins of 12 ports registered in their I/O cells

185 pins are the 88 RGMII and 97 SRAM pins, and the packed netlist holds
185 I/O logic cells (113 IOLOGIC, 72 SIOLOGIC), all in mode IDDRX1_ODDRX1.
The 72 SIOLOGIC cells of sram_dq hold the tristate register with
TSREG.REGSET SET and GSR DISABLED, like the DDR cells of the design. Their
TSDATA0 inputs are driven by nine LUTs (`~drive_lane | state_rst`), eight
pins each, from the nine flip-flops `drive_lane`. The packer log names each
of the 72 `release_reg` cells as connected to its PIO. The results before
and after the change are given in the following table.

| Item                          | d551c5a                                                  | This change                                   |
|-------------------------------|----------------------------------------------------------|-----------------------------------------------|
| sram_dq output enable         | LUT on `T` from two fabric flip-flops per lane           | tristate register of the SIOLOGIC, on `IOLTO` |
| enable delay in the budget    | tEN, routed, not extracted                               | 0.763 ns, Trellis TSREG                       |
| make io-registers-a           | PASS, 72 enables from the fabric allowed                 | PASS, 72 of 72 enables registered             |
| I/O logic cells               | 185                                                      | 185                                           |

## 4 Tests of the change

The tests were run through tests/run_tests.py with one or two jobs, on the
RTL of 8dd154d and 7a5a728 and the testbenches of 8fa344b, beside the
place-and-route runs of the machine (load average about 21 on 5 cores). The
results are given in the following table.

| Test                      | Result                                                         | Time    |
|---------------------------|----------------------------------------------------------------|---------|
| unit.sram_ctrl            | PASS, 4,552 pin samples, 1,188 in write data cycles, no contention; both negative runs caught | 16 s |
| fault.F15                 | PASS, caught by unit.sram_ctrl (72 pins driven outside a write data cycle) | 23 s |
| unit.clock_reset          | PASS                                                           | 20 s    |
| unit.plant_faults         | PASS, after the fault elaboration reads flow/lint_cells.v      | 301 s   |
| unit.flow_scripts         | PASS                                                           | 2 s     |
| unit.flow_settings        | PASS                                                           | 5 s     |
| make pll-check            | PASS, sram_clk_shifted 81.0 deg, 2.500 ns                      | 1 s     |
| flow/lint.sh              | both variants clean                                            | 8 s     |
| make pack-a               | done, 185 I/O logic cells                                      | 728 s   |
| make io-registers-a       | PASS, 72 of 72 enables registered                              | 59 s    |
| case.top_gate_smoke (A)   | PASS, with tb.build and tb.snapshot.plain                      | 485 s   |
| case.top_reset_state (A)  | PASS, no SRAM model report                                     | 381 s   |
| unit.state_engine         | PASS, 887 results, no SRAM model error; contention run 34 reports | 820 s |
| unit.state_engine_words   | PASS                                                           | 191 s   |
| unit.state_engine_latency | FAIL as listed in tests/known_failures.txt, variant B 1,538.3 ns | 236 s |

unit.plant_faults first failed, because its Verilator elaboration of each
faulty copy did not know OFS1P3BX and TRELLIS_IO. The first run of
unit.state_engine failed in its contention build, where four verdicts
differ because the pins now drive through the capture edge of the read
data (8fa344b).

## 5 Bad inputs

A copy of the packed variant A netlist with the pad of sram_dq[5] set back
to `TRIMUX_TSREG = PADDT` and the enable of sram_dq[40] moved from `IOLTO`
to `T`, driven by its lane LUT:

    io_registers: pack-a-bad: 70 of 72 sram_dq output enables in the tristate registers of their I/O cells
    io_registers: FAIL sram_dq[5]: output enable: the pad selects PADDT, not the tristate register (TRIMUX_TSREG)
    io_registers: FAIL sram_dq[40]: output enable driven by fabric cell sram_ctrl.release_next_LUT4_Z_7 (TRELLIS_COMB)
    io_registers: FAIL sram_dq[40]: output enable: taken from the fabric on T, not from the tristate register (IOLTO)
    io_registers: pack-a-bad: FAIL, 2 of 185 pins not registered in their I/O cells

The packed one-pin design with a plain RTL flip-flop on `T` (section 2):

    io_registers: FAIL sram_dq: output enable driven by fabric cell plain_TRELLIS_FF_Q (TRELLIS_FF)
    io_registers: FAIL sram_dq: output enable: taken from the fabric on T, not from the tristate register (IOLTO)

The earlier bad inputs of this record, rgmii_txd[1] and rgmii_rxd[1]
through fabric flip-flops in a synthesized and packed netlist and a packed
netlist of efc8777 with the ODDRX1F of sram_we_n removed, failed by name
then and were not run again.

tests/unit/flow_scripts runs the check on two typed netlists of a few cells
in tests/cases/io_registers. good.json (an output and an input through I/O
logic, an sram_dq pin with its enable in the tristate register) passes.
bad.json fails on rgmii_txd driven by a fabric flip-flop, rgmii_rxd read by
one, sram_a whose I/O logic is a delay only (mode NONE), sram_dq[0] whose
enable comes from a fabric LUT on `T` and sram_dq[1] with no enable, and
good.json against the full port list fails on the missing SRAM control
ports.

## 6 Not checked

- Variant B was not packed for this change (make io-registers-b not run).
  Its sram_ctrl is the same module. No case of variant B, no other case of
  variant A, the netlist run and the four-state run were made.
- No routed run was made. nextpnr times the fabric path from `drive_lane`
  through the lane LUT to `TSDATA0` as a register input of the state clock,
  and ignores `IOLTO` to the pad, which the budget of section 11.3 covers
  with the Trellis figures.
- The tristate register starts set (released) only if the device loads it
  at configuration with GSR disabled, which the design assumes for every
  register.
- The enable of a write data cycle is loaded one edge after its data enters
  the ODDRX1F. That alignment rests on the one-cycle latency of the
  behavioural ODDRX1F model, which has not been compared with the device.
- The packer source of the installed 0.11.1 was not among the stored
  versions read. Its behaviour was taken from the pack-only runs above.
