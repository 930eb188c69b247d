# Four-state reset run of both variants

## 1 Run

The four-state run simulates the RTL of hcfw_top in Icarus Verilog 13 with
the project's primitive models (tests/sim/ecp5_sim.v) and the SRAM bank model
(tests/sim/zbt_sram.v), from configuration through the release of every
domain reset and on to 120 µs. It checks that no output pin is X or Z after
the reset of its domain has ended, except where Z is the specified idle state
of a tri-state pin. Both variants are run side by side, outside CI, with

    make fourstate

which runs, under `nice -n 10`,

    python3 tests/fourstate/run_fourstate.py --variant A --run-us 120
    python3 tests/fourstate/run_fourstate.py --variant B --run-us 120

and prints one PASS or FAIL line per variant. It exits with 1 when either
variant fails. FOURSTATE_US sets the length, and `make fourstate-a` runs one
variant. The build and run files are in build/fourstate/a and b.

The testbench tests/fourstate/fourstate_tb.sv drives the board's inputs as
follows:

- clk_ref at 25 MHz, and the eight RX clocks at 125 MHz with the case kit's
  offsets of −90 to +85 ppm and staggered start phases, RX_CTL and RXD low,
- host_reset_n low until 1 µs, then high, as the host releases it after its
  own boot,
- spi_cs_n high and SCK low until 2 µs after the core release, then one read
  of ID, one write of MDIO_COMMAND (a clause 22 write to PHY 1, register 2)
  and, 30 µs later, one read of MDIO_STATUS, at 12.5 MHz in SPI mode 0,
- phy_irq_n high, and the SRAM bank model on the SRAM pins.

spi_miso and mdio have no pull-up in this testbench, so an undriven pin reads
Z and a driven unknown reads X.

## 2 Checks

A domain counts as released from the first falling edge of its reset net
(ref_rst, tx_rst, core_rst, state_rst), and every check of its pins runs
from then to the end of the run. Each check runs 1 ps after the change that
starts it, when the continuous assignments of the time step have settled.
The output pins of hcfw_top and their checks are given in the following
table.

| Pin                                 | Domain | Check after the release                                             |
|-------------------------------------|--------|---------------------------------------------------------------------|
| rgmii_txc[7:0], rgmii_tx_ctl[7:0]   | tx     | 0 or 1                                                              |
| rgmii_txd[31:0]                     | tx     | 0 or 1 while TX_CTL of the port is high                             |
| sram_clk[1:0]                       | state  | 0 or 1                                                              |
| sram_ce_n, sram_we_n, sram_adv_ld_n | state  | 0 or 1                                                              |
| sram_oe_n                           | state  | 0 or 1                                                              |
| sram_a[18:0]                        | state  | 0 or 1 at every rising edge of sram_clk[0] with sram_ce_n low       |
| sram_dq[71:0]                       | state  | known write data at the sampling edge (SRAM model)                  |
| spi_miso                            | core   | enable spi_miso_oe 0 or 1, Z while it is 0 and 0 or 1 while it is 1 |
| host_irq_n, mdc                     | core   | 0 or 1                                                              |
| mdio                                | core   | enable mdio_oe 0 or 1, Z while it is 0 and 0 or 1 while it is 1     |
| status_led[3:0], phy_reset_n[1:0]   | ref    | 0 or 1                                                              |

The run also fails when a domain is not released, when the host accesses did
not finish, when ID does not read 0x48434657, when MDIO_STATUS still shows
busy, or when the SRAM model reports an error after the state release (setup,
hold, contention, unknown write data, a read of a never-written word).

## 3 Length of the run

Both PLL models lock after 64 reference cycles (2.56 µs), and the lock is
held for 1,024 reference cycles (41 µs) before the tx, core and state holds
drop, so the domains are released at 43.76 µs (tx and state) and 43.77 µs
(core). The ref domain is released at 1.18 µs, five reference cycles after
host_reset_n rises. Every output register of hcfw_top takes its reset value
or its first data within a few cycles of its domain's release, so an output
left unknown by reset shows from then on. The 76 µs after the last release
hold about 9,500 tx cycles, 7,600 core cycles and 6,850 state cycles. In them
the scrub after configuration issues 6,855 SRAM write commands, both SPI
reads drive spi_miso (1,484 core cycles with the enable set), and the MDIO
write runs its full frame of 64 mdc cycles (25.6 µs, 2,559 core cycles with
mdio driven). A longer run adds no new source of unknowns to these pins
until the RX ports come up at 1.0 ms, which section 6 lists as unchecked.

## 4 Results

The results of `make fourstate` at commit 3e752b1 are given below.
The make run took 135 s in all, while the machine carried place-and-route
runs and CI.

    RELEASE ref 1.180 us, tx 43.764 us, core 43.770 us, state 43.764 us
    ACTIVITY tx transfer edges 0, SRAM commands 6855, SRAM words written 6853, 6853
    ACTIVITY spi_miso driven 1484 cycles, mdio driven 2559 cycles
    HOST ID 48434657, MDIO_STATUS 00000000
    END 120.000 us, 0 pin errors
    SRAM model errors after the state release 0, reports of its concatenated unknown checks set aside 22
    compile 2 s, run 74 s of 120.0 us simulated
    PASS fourstate A
    ...
    compile 2 s, run 133 s of 120.0 us simulated
    PASS fourstate B

The figures of both variants are identical to the last digit, since the
variants differ only in the core logic between the pins checked here.

The run was repeated at commit 5df78a7, which adds the registered fanout
copies of the domain resets and the tx snapshot and no longer resets the
drive toggle of the SRAM data pins. Both variants pass with the same
release times. The state engine issues 6,854 SRAM commands and 6,852
writes in the 120 µs, one fewer of each than before, which fits its domain
leaving reset a cycle later behind its fanout copy. The SRAM model set
aside 24 reports of its concatenated unknown checks (22 before). The runs
took 725 s (A) and 701 s (B) at nice 10 beside eight place-and-route runs
and CI.

The run was repeated at commit efc8777, with the rule read-back chain, the
registered descriptor of the ingress buffer, the verdict order search and
the state bank changes of this revision. Both variants pass with the same
release times, the same 6,854 SRAM commands and 6,852 writes, 24 reports
set aside, and no pin error. The runs took 572 s (A) and 628 s (B) at nice
10 beside six place-and-route runs and CI.

## 5 Causes and fixes

Icarus does not elaborate rtl/core/state_maintenance.v, because `quiet` and
`waiting` are used at line 300 and declared at lines 349 and 351. Verilog
requires a declaration before its first use, and Verilator and Yosys accept
the order, so only Icarus reports it:

    rtl/core/state_maintenance.v:300: error: Unable to bind wire/reg/memory `quiet' in `fourstate_tb.dut.state_engine.maintenance'
    rtl/core/state_maintenance.v:351:      : A symbol with that name was declared here. Check for declaration after use.

The RTL is not changed here. run_fourstate.py compiles, reads each such error
pair, and moves the declaration above the first use in a copy of the file
under build/fourstate/<variant>/rtl, then compiles again. A declaration with
an assignment is split into the declaration and an `assign` in its place. The
run prints every declaration it moved, and a declaration that the script
cannot split fails the run. The declaration order in state_maintenance.v
should be fixed in the RTL, after which the copy is no longer made.

Icarus 13 returns 1 from `$isunknown` for most arguments other than a plain
variable, whatever their value: `$isunknown({a, b})` with a = b = 0 gives 1.
The testbench therefore tests for unknowns with the reduction
`(^value) === 1'bx`. The SRAM model tests its control pins and its address
with `$isunknown` of a concatenation, so under Icarus it reports "unknown
CE#/ADV/LD#" and "unknown WE# or address" on edges where the testbench sees
known values. run_fourstate.py sets these two reports aside and counts every
other SRAM model report after the state release. The testbench checks the
same pins itself. Icarus 13 also matches a `case` on a `string` against the
wrong item, so the planted-fault selection compares the names one by one.

The first runs failed for the causes above and for two faults of the
testbench itself, which the following table lists with the run after the
fixes.

| Run              | Result                                                | Cause                                                                                                                           | Fix                                                                |
|------------------|-------------------------------------------------------|---------------------------------------------------------------------------------------------------------------------------------|--------------------------------------------------------------------|
| A, first compile | elaboration error                                     | declarations after use in state_maintenance.v                                                                                   | declarations moved in a copy                                       |
| A, 5 µs          | 1 pin error with known values, 426 SRAM model reports | `$isunknown` of a concatenation                                                                                                 | reduction test, two SRAM reports set aside                         |
| B, 120 µs        | 8 pin errors, ID read as xxxxxx57                     | tri-state checks in the time step of the enable change, and a read word built through an output argument bound to a part-select | checks 1 ps after the change, and the word shifted in byte by byte |
| A and B, 120 µs  | PASS, 0 pin errors                                    |                                                                                                                                 |                                                                    |

Before the state release the SRAM model sees sram_ce_n and sram_we_n unknown
at the first rising edge of sram_clk (2.634 µs), because the command
registers of sram_ctrl are reset synchronously and the state clock has not
yet had an edge. This falls inside the state reset and is not an error by
the rule of this run. On the device every register starts from its
configuration value.

## 6 Planted faults

Each check was seen to fail on a copy of the run with a planted fault. The
option `--stuck <pin>` forces X onto one control output at 60 µs, after
every release, and the run was shortened to 70 µs. The runs are given in the
following table.

| Variant | Forced to X      | Result | First report                                                     |
|---------|------------------|--------|------------------------------------------------------------------|
| A       | sram_we_n        | FAIL   | sram control clk 00 ce_n 0 we_n x adv_ld_n 0 oe_n 0 at 60.000 us |
| A       | host_irq_n       | FAIL   | core outputs host_irq_n x mdc 1 at 60.000 us                     |
| B       | mdio_oe (enable) | FAIL   | mdio enable is x at 60.000 us                                    |
| B       | rgmii_tx_ctl[3]  | FAIL   | rgmii_tx_ctl is 0000x000 at 60.000 us                            |

The command is, for example,

    python3 tests/fourstate/run_fourstate.py --variant A --run-us 70 --stuck sram_we_n

The sram_we_n run also failed on two SRAM model reports of unknown write
data, since the SRAM took the forced edges as write commands. The mdio_oe
run also failed on the host accesses, which end after 70 µs.

## 7 Unchecked

The following were not covered by this run:

- The TX data check never fired: no frame was transmitted (0 transfer
  edges), because the RX ports come up 1.0 ms after their clocks start, and
  variant B forwards nothing before a committed image. rgmii_txd was
  therefore checked only as far as rgmii_tx_ctl stayed low.
- The rx_n domains stay in reset for the whole run. No output pin belongs to
  an rx domain, but unknowns that could enter the tx and core domains
  through the ingress buffers and header FIFOs after the port release were
  not exercised.
- The SRAM read path, host_irq_n low, the heartbeat LED and the release of
  phy_reset_n at 10 ms were not reached.
- The checks use the project's behavioural PLL, DDR and delay models, whose
  registers start at 0, not the device's configuration behaviour.
