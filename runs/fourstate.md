# Four-state reset run of both variants

## 1 Run

The four-state run simulates the RTL of hcfw_top in Icarus Verilog 13 with
the project's primitive models (tests/sim/ecp5_sim.v) and the SRAM bank model
(tests/sim/zbt_sram.v), from configuration through the release of every
domain reset, the PHY reset release and the port release, until one frame
has been forwarded out of every port. It checks that no output pin is X or Z
after the reset of its domain has ended, except where Z is the specified
idle state of a tri-state pin, and that the SRAM read data and the results
built from it stay known. Both variants are run side by side, outside CI,
with

    make fourstate

which runs, under `nice -n 10`,

    python3 tests/fourstate/run_fourstate.py --variant A --folder build/fourstate/a
    python3 tests/fourstate/run_fourstate.py --variant B --folder build/fourstate/b

and prints one PASS or FAIL line per variant. It exits with 1 when either
variant fails. FOURSTATE_DIR moves the build and run files out of
build/fourstate, and `make fourstate-a` runs one variant. The run ends 20 µs
after the last frame has left the device. FOURSTATE_US (--run-us) sets the
limit at which it ends earlier, 1,500 µs for variant A and 8,500 µs for
variant B by default.

The testbench tests/fourstate/fourstate_tb.sv drives the board's inputs as
follows:

- clk_ref at 25 MHz, and the eight RX clocks at 125 MHz with the case kit's
  offsets of −90 to +85 ppm and staggered start phases,
- host_reset_n low until 1 µs, then high, as the host releases it after its
  own boot,
- spi_cs_n high and SCK low until 2 µs after the core release, then one read
  of ID, one write of MDIO_COMMAND (a clause 22 write to PHY 1, register 2)
  and, 30 µs later, one read of MDIO_STATUS, at 12.5 MHz in SPI mode 0,
- in variant B, the load of a rule image with no rules and every default
  FORWARD (12,308 bytes in one LOAD_DATA transaction), a write of 0 to
  COMMIT and a read of COMMIT_STATUS,
- reads of STATUS every 10.36 µs until every port is up and no scrub runs,
- then one RGMII peer per port, on that port's RX clock, sends its frames
  in two rounds 20 µs apart, each nibble launched 2 ns before the RXC edge
  that samples it, and receives what the port transmits 2 ns after each
  TXC edge,
- phy_irq_n high, and the SRAM bank model on the SRAM pins.

Each frame is a 64-byte UDP frame built by run_fourstate.py with the
reference model's frame builders. The frames of each variant are given in
the following table.

| Variant | Round | Ingress to egress                               | Connection                                    |
|---------|-------|-------------------------------------------------|-----------------------------------------------|
| A       | 0     | T to P (ports 0 to 2, 4 to 6)                   | opens an encrypted-path entry (INSIDE lookup) |
| A       | 0     | U to C, C to U (1 to 3, 3 to 1, 5 to 7, 7 to 5) | none                                          |
| A       | 1     | P to T (2 to 0, 6 to 4)                         | answer, passes only on the entry (OUTSIDE)    |
| B       | 0     | I to O (0 to 1, 2 to 3, 4 to 5, 6 to 7)         | opens an entry (INSIDE lookup)                |
| B       | 1     | O to I (1 to 0, 3 to 2, 5 to 4, 7 to 6)         | answer, passes only on the entry (OUTSIDE)    |

Every port therefore receives one frame and transmits one, and every answer
leaves only when its lookup finds the entry that the opener created.

Two waits are shortened in this run alone, by parameter overrides
(defparam) in the testbench, which run_fourstate.py sets at compilation:

- PHY_RESET_CYCLES of clock_reset, 250,000 ref cycles (10 ms), is set to
  1,250 cycles (50 µs, --phy-reset-cycles). The clock_reset unit test
  checks the full count (section 4.3).
- SCRUB_WORDS of state_engine, 524,288 words (5.83 ms), is set to 8,192
  words (91 µs, --scrub-words), so the scrub after the state release clears
  buckets 0 to 2,047 only.

A lookup reads the primary and secondary bucket of its key, which the keyed
hash places anywhere in the 131,072 buckets (state_engine.v, state_bank.v),
so a shortened scrub does not cover the words that the lookups of this run
read. The testbench therefore writes, at time 0, the zeros that the full
scrub leaves into words 8,192 to 524,287 of the SRAM model (516,096 words).
The state engine writes words 0 to 8,191 through the pins, and every word
that a lookup or the sweep reads holds what it would hold after a full
scrub. `--no-preload` leaves the words above the scrub unwritten, so that
the model returns X for them.

spi_miso and mdio have no pull-up in this testbench, so an undriven pin reads
Z and a driven unknown reads X.

## 2 Checks

A domain counts as released from the first falling edge of its reset net
(ref_rst, tx_rst, core_rst, state_rst), and every check of its pins runs
from then to the end of the run. Each check of a pin runs 1 ps after the
change that starts it, when the continuous assignments of the time step have
settled. The output pins of hcfw_top and their checks are given in the
following table.

| Pin                                 | Domain | Check after the release                                             |
|-------------------------------------|--------|---------------------------------------------------------------------|
| rgmii_txc[7:0], rgmii_tx_ctl[7:0]   | tx     | 0 or 1                                                              |
| rgmii_txd[31:0]                     | tx     | 0 or 1 while TX_CTL of the port is high                             |
| sram_clk[1:0]                       | state  | 0 or 1                                                              |
| sram_ce_n, sram_we_n, sram_adv_ld_n | state  | 0 or 1                                                              |
| sram_oe_n                           | state  | 0 or 1                                                              |
| sram_a[18:0]                        | state  | 0 or 1 at every rising edge of sram_clk[0] with sram_ce_n low       |
| sram_dq[71:0], write                | state  | known write data at the sampling edge (SRAM model)                  |
| sram_dq[71:0], read                 | state  | 0 or 1 at the capture registers (sram_read_data, table below)       |
| spi_miso                            | core   | enable spi_miso_oe 0 or 1, Z while it is 0 and 0 or 1 while it is 1 |
| host_irq_n, mdc                     | core   | 0 or 1                                                              |
| mdio                                | core   | enable mdio_oe 0 or 1, Z while it is 0 and 0 or 1 while it is 1     |
| status_led[3:0], phy_reset_n[1:0]   | ref    | 0 or 1                                                              |
| phy_reset_n[0]                      | ref    | rises PHY_RESET_CYCLES + 1 ref edges after the ref release          |

The read path is checked on the nets of hcfw_top behind the data pins, at
every rising edge of state_clk after the state release, with the value that
the edge takes. They are given in the following table.

| Net of hcfw_top                                          | Domain | Check                                    |
|----------------------------------------------------------|--------|------------------------------------------|
| sram_read_valid                                          | state  | 0 or 1                                   |
| sram_read_data[71:0] (sram_ctrl capture registers)       | state  | 0 or 1 in every cycle with the valid set |
| res_valid_state                                          | state  | 0 or 1                                   |
| res_data_state[127:0] (state engine result)              | state  | 0 or 1 while res_valid_state is set      |
| live_entries_state, stash_entries_state, scrubbing_state | state  | 0 or 1                                   |
| sram_command_valid, sram_command_write                   | state  | 0 or 1                                   |
| ordered_valid                                            | core   | 0 or 1                                   |
| ordered_data[127:0] (verdict order, to the tx domain)    | core   | 0 or 1 while ordered_valid is set        |

The run also fails when a domain is not released, when the host accesses did
not finish, when ID does not read 0x48434657, when MDIO_STATUS still shows
busy, when COMMIT_STATUS does not show ACK (variant B), when the ports are
not up or a scrub still runs 3 ms after the host starts to poll, or when the
SRAM model reports an error after the state release (setup, hold,
contention, unknown write data, a read of a never-written word). At the end
it compares, for every port, the frames it transmitted with the frames sent
to it: each must match byte for byte from the preamble to the FCS, and the
run fails when a port transmitted none or a number other than expected.

## 3 Length of the run

Both PLL models lock after 64 reference cycles (2.56 µs), and the lock is
held for 1,024 reference cycles (41 µs) before the tx, core and state holds
drop, so the domains are released at 43.76 µs (tx and state) and 43.77 µs
(core). The ref domain is released at 1.18 µs, five reference cycles after
host_reset_n rises, and phy_reset_n rises 1,251 reference cycles later, at
51.22 µs. The scrub of 8,192 words ends about 91 µs after the state
release.

The RX clock monitor marks a port up after 1 ms (GOOD_CYCLES, 25,000 ref
cycles) of a good clock, and in the run of section 4.2 the host saw every
port up at 1,096.13 µs. In variant A the peers send from then on, the last
frame leaves about 3 µs after the second round starts, and the run ends at
1,139.13 µs. In variant B the image load alone takes 12,311 bytes × 640 ns
= 7.879 ms of SPI after the MDIO status read (91 µs), which sets the length
of that run to about 8 ms. The load cannot be shortened, because the image
length is fixed by the format (IMAGE_LENGTH_B) and 12.5 MHz is the fastest
SCK the register port takes.

## 4 Results

### 4.1 Runs to 120 µs

The run ended at 120 µs, before the port release, up to commit efc8777.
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

### 4.2 Run through traffic

The results of `make fourstate` at commit 4dcafec are given below. The
RTL, the models and the testbench were those of that commit, and
FOURSTATE_DIR put the build and run files outside the work tree.

    TB VARIANT A, PHY_RESET_CYCLES 1250, SCRUB_WORDS 8192, preloaded words 516096
    RELEASE ref 1.180 us, tx 43.764 us, core 43.770 us, state 43.764 us
    PHY RESET released 51.220 us, 1251 ref cycles after the ref release
    ACTIVITY tx transfer edges 576, SRAM commands 8789, SRAM words written 8192, 8192
    ACTIVITY SRAM write cycles 8197, 8197, read cycles 592, 592
    ACTIVITY read words captured 592, of lookups 16, state results 4, verdicts 8
    ACTIVITY spi_miso driven 51536 cycles, mdio driven 2559 cycles
    HOST ID 48434657, MDIO_STATUS 00000000, COMMIT_STATUS 00000000, STATUS 00ffff03, ready 1096.130 us
    FRAMES port 0 sent 1, out 1 of 1, differing 0
    ...
    FRAMES port 7 sent 1, out 1 of 1, differing 0
    END 1139.130 us, 0 pin errors
    SRAM model errors after the state release 0, reports of its concatenated unknown checks set aside 283
    compile 0 s, run 294 s of 1139.130 us simulated
    PASS fourstate A
    HOST image of 3077 words loaded, COMMIT_STATUS 00010002 at 7985.290 us
    HOST STATUS 00ffff1b at 7995.650 us
    TB VARIANT B, PHY_RESET_CYCLES 1250, SCRUB_WORDS 8192, preloaded words 516096
    RELEASE ref 1.180 us, tx 43.764 us, core 43.770 us, state 43.764 us
    PHY RESET released 51.220 us, 1251 ref cycles after the ref release
    ACTIVITY tx transfer edges 576, SRAM commands 12417, SRAM words written 8192, 8192
    ACTIVITY SRAM write cycles 8201, 8201, read cycles 4216, 4216
    ACTIVITY read words captured 4216, of lookups 24, state results 8, verdicts 8
    ACTIVITY spi_miso driven 791328 cycles, mdio driven 2559 cycles
    HOST ID 48434657, MDIO_STATUS 00000000, COMMIT_STATUS 00010002, STATUS 00ffff1b, ready 7995.650 us
    FRAMES port 0 sent 1, out 1 of 1, differing 0
    ...
    FRAMES port 7 sent 1, out 1 of 1, differing 0
    END 8038.650 us, 0 pin errors
    SRAM model errors after the state release 0, reports of its concatenated unknown checks set aside 2193
    compile 0 s, run 2155 s of 8038.650 us simulated
    PASS fourstate B

Both variants release the domains at the same times as the 120 µs runs,
and phy_reset_n at 51.22 µs, 1,251 ref cycles after the ref release. Every
port transmitted the one frame sent to it, identical from the preamble to
the FCS, and the 576 transfer edges are the 8 frames of 72 bytes on the
pins, so rgmii_txd was checked in every nibble of them. Every answer of
round 1 passed, which an OUTSIDE lookup does only on the entry that its
opener created. Whether each answer found its entry in the SRAM bank or in
the stash was not recorded. The lookups read 16
words in variant A (4 results) and 24 in variant B (8 results), and the
maintenance searches read the other 576 and 4,192 words. No read word, no
result and no verdict was unknown. In variant B the commit was answered ACK
with count 1, and STATUS 00ffff1b shows the active bank valid and the rules
from a committed image.

The make run took 35 min 55 s on two cores at nice 10, while the other
cores carried place-and-route runs. After variant A ended, variant B shared
the two cores with the planted-fault runs of section 6. The figures before
and after the extension are given in the following table.

| Figure                                | 120 µs run, efc8777  | A, 4dcafec   | B, 4dcafec   |
|---------------------------------------|----------------------|--------------|--------------|
| end of the run                        | 120.000 µs           | 1,139.130 µs | 8,038.650 µs |
| phy_reset_n release                   | not reached          | 51.220 µs    | 51.220 µs    |
| every port up and no scrub, as polled | not reached          | 1,096.130 µs | 7,995.650 µs |
| TX transfer edges checked             | 0                    | 576          | 576          |
| frames out, of 8                      | 0                    | 8            | 8            |
| SRAM write cycles                     | 6,852                | 8,197        | 8,201        |
| SRAM read words captured              | 0                    | 592          | 4,216        |
| of them read by lookups               | 0                    | 16           | 24           |
| state results, verdicts               | 0, 0                 | 4, 8         | 8, 8         |
| pin errors                            | 0                    | 0            | 0            |
| run time                              | 572 s (A), 628 s (B) | 294 s        | 2,155 s      |

In variant B the host polls STATUS only after the image load, so its ports
were up long before 7,995.65 µs.

### 4.3 Full PHY reset count

Since this run shortens the PHY reset, tests/unit/clock_reset checks the
full count in tb_phy_reset.sv. It runs clock_reset with its default
PHY_RESET_CYCLES and only clk_ref running, and counts the rising ref edges
from the ref release to the rise of phy_reset_n, after configuration and
again after the host reset pin. Both must be 250,001, the count given in
specification section 11. run.sh then builds the same testbench with
PHY_RESET_CYCLES overridden to 249,999 and requires it to fail. The results
at commit 4dcafec are given below.

    configuration: phy_reset_n released at ref edge 250001 after the ref release, 10000.780 us
    host reset pin: phy_reset_n released at ref edge 250001 after the ref release, 20002.380 us
    PASS tb_phy_reset
    negative run caught: ERROR: configuration: phy_reset_n rose at ref edge 250000 after the release, not 250001 at 10000740000
    PASS clock_reset

The unit test took 13 s on an idle core, most of it in the two 20 ms runs
of tb_phy_reset.

## 5 Causes and fixes

Icarus does not elaborate rtl/core/state_maintenance.v, because `quiet` and
`waiting` are used at line 300 and declared at lines 349 and 351. Verilog
requires a declaration before its first use, and Verilator and Yosys accept
the order, so only Icarus reports it:

    rtl/core/state_maintenance.v:300: error: Unable to bind wire/reg/memory `quiet' in `fourstate_tb.dut.state_engine.maintenance'
    rtl/core/state_maintenance.v:351:      : A symbol with that name was declared here. Check for declaration after use.

The RTL is not changed here. run_fourstate.py compiles, reads each such error
pair, and moves the declaration above the first use in a copy of the file
under the run folder (build/fourstate/<variant>/rtl), then compiles again.
A declaration with an assignment is split into the declaration and an
`assign` in its place. The run prints every declaration it moved, and a
declaration that the script cannot split fails the run. At commit 4dcafec
state_maintenance.v declares both nets before their use, and no copy is
made.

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

The extension to traffic met three causes of its own. The first compile of
the extended testbench failed because the planted-fault block waited on
ready_at above its declaration, which Icarus reports like the RTL case
above. The block was moved below the checks. A scrub shortened to 8,192
words leaves every bucket above 2,047 unwritten, while the keyed hash
places the buckets of the run's keys anywhere in the table. The run with
`--no-preload` (section 6) shows the first lookup reading word 5bfa4
(bucket 94,185), which the SRAM model returns as X, and the X spreading to
the live entry count and costing four ports their frames, so the testbench
preloads the words above the scrub. The reports of the SRAM model's
concatenated unknown checks begin with the traffic in both variants, 24
after the state release and then 259 in A and 2,169 in B from the first
frames on. The testbench's own checks of sram_ce_n, sram_adv_ld_n,
sram_we_n and sram_a, which use the reduction test, found no unknown value
on those pins, so the reports are taken as the Icarus fault described
above. Why they gather at the traffic was not investigated.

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

The checks added with the traffic were seen to fail on planted faults of
variant A at commit 4dcafec, each in a full run. `--stuck` names the fault,
and `--no-preload` leaves the SRAM words above the scrub unwritten. The
runs are given in the following table.

| Fault                                                                                    | Result | Reports                                                                                                                           |
|------------------------------------------------------------------------------------------|--------|-----------------------------------------------------------------------------------------------------------------------------------|
| rgmii_txd5: rgmii_txd[21] X for 8 ns, 100 ns into the first transfer of port 5           | FAIL   | rgmii_txd port 5 is 00x0 while TX_CTL is high at 1097.728 us, then the frame out of port 5 differs from the frame sent to it      |
| sram_dq40: sram_dq[40] X for 12 ns from the first drive of SRAM 1 after the ports are up | FAIL   | sram read data is 0000000X0000000000 at 1097.264 us, 2 SRAM model reports of contention, port 4 forwarded 0 frames of 1           |
| rgmii_tx_ctl6_low: rgmii_tx_ctl[6] held low from 60 µs                                   | FAIL   | port 6 forwarded 0 frames of 1                                                                                                    |
| phy_reset_n0: phy_reset_n[0] held low from 40 to 60 µs                                   | FAIL   | phy_reset_n released 1470 ref cycles after the ref release, not 1251                                                              |
| no preload: words 8,192 to 524,287 never written                                         | FAIL   | read of never-written word 5bfa4 at 1097.223 us (SRAM model), sram read data is xxxxxxxxxxxxxxxxxx at 1097.264 us, 100,309 errors |

The no-preload run went on to unknown live entry and stash counts from
1097.353 µs, and ports 0, 2, 4 and 6 forwarded none of their frames.

In the sram_dq40 run the X was captured at 1097.264 µs, during the
lookups of the first round, and the answer from port 6 to port 4 was not
forwarded, while the results and verdicts stayed known. A run that misses
the frame of a port waits 200 µs for it after the second round starts and
ends 20 µs later, at 1,336.13 µs.

## 7 Rerun on ee1b753

The four-state run was made again on the RTL of ee1b753 (SRAM data pin
enables in the I/O tristate registers, the 2.5 ns sram_clk lag, the
configuration copy, the latency and host-side changes), by `make
fourstate` from a checkout of that commit beside the rate runs. Both
variants passed:

    compile 1 s, run 446 s of 1139.130 us simulated
    PASS fourstate A
    END 8038.650 us, 0 pin errors
    SRAM model errors after the state release 0, reports of its concatenated unknown checks set aside 2193
    compile 1 s, run 2624 s of 8038.650 us simulated
    PASS fourstate B

## 8 Reruns on 2bf0557 and ac2046a

The run was made again by `make fourstate` on the RTL of 2bf0557, with the
configuration values of the flip-flops read before the first reset edge,
and on the RTL of ac2046a, which adds the per-port verdict registers, each
beside one round of place and route (runs/pnr-rtl-fixes.md). Both variants
passed on both, with 0 pin errors and 0 SRAM model errors after the state
release, and the same 283 (A) and 2,193 (B) reports of concatenated unknown
checks set aside. The ends of the runs on ac2046a read as follows:

    END 1139.130 us, 0 pin errors
    compile 1 s, run 1263 s of 1139.130 us simulated
    PASS fourstate A
    END 8038.650 us, 0 pin errors
    compile 1 s, run 4964 s of 8038.650 us simulated
    PASS fourstate B

On 2bf0557 variant A ran 671 s and variant B 6,998 s. The run on the RTL
of 7196ffd passed as well, although commit_accept and check_fail there
started unknown and wrote the committed rule state at the first core edge:
an if statement of the RTL takes an unknown condition as false in Icarus,
so the unknown never reached the rule state. A four-state run of the
elaborated netlist would have shown it, and the random start-state cases
and scripts/start_values.py now check it (runs/test-suite.md, section
17).

## 9 Rerun on 86fde59

The run was made again by `make fourstate` in a clean clone of 86fde59,
which counts the good frames that a reset discards at a buffer write side
(runs/pnr-reset-drops.md, section 1), beside the place-and-route, netlist,
rate and coverage runs and a make check. Every new flip-flop has a
configuration value of 0, equal to its reset value where it has one, and
the read side's crossing_reset now has its reset value 1 as configuration
value, as scripts/start_values.py requires. Both variants passed with 0 pin errors, 0
SRAM model errors after the state release and the same 283 (A) and 2,193
(B) reports of concatenated unknown checks set aside as on ac2046a:

    END 1139.130 us, 0 pin errors
    compile 1 s, run 609 s of 1139.130 us simulated
    PASS fourstate A
    END 8038.650 us, 0 pin errors
    compile 1 s, run 11588 s of 8038.650 us simulated
    PASS fourstate B

Variant B took 2.3 times its time on ac2046a because it shared the machine.

## 10 Unchecked

The following were not covered by this run:

- The scrub after the state release covers 8,192 words, not 524,288. The
  other words come from the testbench's preload with the zeros that the
  full scrub writes, so the write of those words through the pins, the
  scrub end after 5.83 ms and the lookups during a full scrub were not run
  in four states.
- phy_reset_n is released after 1,251 ref cycles, not 250,001. The full
  count is checked only by the clock_reset unit test (section 4.3).
- The traffic is one 64-byte UDP frame into and out of every port. No TCP
  frame, no back-to-back frames, no bypass stream (a BYPASS verdict of
  variant A), no drop, no frame with an RX error and no frame during a
  reset were sent, so the ingress buffer, the egress merge and the state
  engine were checked on their plainest paths only. The lookups read 16 of
  the words captured in variant A and 24 in variant B, and the maintenance
  searches the rest.
- The image of variant B holds no rules, so no rule lane matched and the
  verdicts came from the default actions.
- The peers' RX clocks run from time 0, as before, and not from the PHY
  reset release, so the ports come up 1 ms after configuration rather than
  1 ms after phy_reset_n rises.
- rgmii_txd is checked only while TX_CTL is high, and between frames an
  unknown data pin is not an error by the rule of this run.
- The read path is checked at the capture registers and at the state
  engine's results, status and verdicts. The internal state of the state
  engine between them (slot table, stash, decision pipeline) is not
  checked directly, only through its outputs.
- host_irq_n low and a change of the heartbeat LED were not looked for.
- The SRAM model's reports of its concatenated unknown checks are set aside
  (section 5), 283 in variant A and 2,193 in variant B after the state
  release in this run, and the testbench checks those pins itself.
- The checks use the project's behavioural PLL, DDR and delay models, whose
  registers start at 0, not the device's configuration behaviour.
