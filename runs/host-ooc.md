# Host interface timed alone

## 1 Run

host_interface was synthesized and placed alone for the 100 MHz core clock
with a 133 MHz target, which leaves about 25% for the placement of the full
design. The commands were:

    H="rtl/shell/host_interface.v rtl/shell/host_spi.v rtl/shell/host_regs.v \
       rtl/shell/rule_loader.v rtl/shell/mdio_master.v rtl/core/verdict_sequencer.v \
       rtl/core/drop_log.v rtl/common/sync_bit.v rtl/common/crc32_byte.v"
    scripts/ooc_timing.sh host_interface 133 build/host/ooc_a -- $H
    scripts/ooc_timing.sh host_interface 133 build/host/ooc_b -set VARIANT '"B"' -- $H

Both variants meet the target. The final results are given in the following
table.

| Variant | Fmax | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D | Run time |
|---|---|---|---|---|---|---|
| A | 152.39 MHz | 9,061 | 5,568 | 2 | 0 | 3 min 6 s |
| B | 147.62 MHz | 9,096 | 5,570 | 2 | 0 | 3 min 3 s |

The report lines of the final runs are:

    A: Info: Max frequency for clock 'core_clk': 152.39 MHz (PASS at 133.00 MHz)
    B: Info: Max frequency for clock 'core_clk': 147.62 MHz (PASS at 133.00 MHz)

The critical path of variant A runs from a copy of the counter index to the
split counter word (6.56 ns, 1.48 ns logic). The critical path of variant B
runs from ver_valid through res_ready and the take decision to the registered
counter event (6.77 ns, 1.48 ns logic).

## 2 Causes and fixes

The first run reached 82.77 MHz. The index of the late and newer counters was
written as an arithmetic expression, and yosys built it with a MULT18X18D and
an adder in front of the multiplexer. A loop over the eight ports replaced it.
The verdict counters were also given a registered one-hot event word, so that
the take decision no longer fans out to all 1,024 counter bits.

The second run reached 125.69 MHz on the drop log read, where the 4.26 ns
clock-to-output delay of the block RAM fed the empty test and the register
multiplexer. The read word now passes through one more fabric register.

The third run reached 126.63 MHz on the decode of the 16-bit read address
into the register multiplexer, and the fourth 122.19 MHz on the 16:1 counter
multiplexer, whose index fanned out to about 3,800 LUTs. The read path now
has five register stages: a word within each block of sixteen addresses, with
a copy of the counter index for each port, then the block, the port and the
final word. Reads are fetched at least 64 core cycles before the word is
shifted out, so the five cycles cost nothing at the port.

The fifth run reached 140.41 MHz, and yosys warned of conflicting drivers
because two always blocks shared one loop variable. Separate loop variables
removed the warning. The sequence of runs is shown in the following table.

| Run | Change before the run | Fmax A |
|---|---|---|
| 1 | none | 82.77 MHz |
| 2 | split counter loop, registered counter events | 125.69 MHz |
| 3 | drop log read register | 126.63 MHz |
| 4 | read address decode in stages | 122.19 MHz |
| 5 | per-port counter index, 4:1 stages | 140.41 MHz |
| 6 | separate loop variables | 152.39 MHz (B 147.62 MHz) |

## 3 Size

The unit is larger than the estimate of the requirements for the host bus and
rule loader. A hierarchical synthesis (synth_ecp5 -nowidelut -noflatten)
gives the following counts.

| Module | LUT4 | CCU2C | TRELLIS_FF | DP16KD |
|---|---|---|---|---|
| host_regs | 5,368 | 20 | 1,954 | 0 |
| verdict_sequencer | 1,200 | 512 | 2,210 | 0 |
| rule_loader (with two crc32_byte) | 724 | 59 | 867 | 0 |
| drop_log | 183 | 26 | 294 | 2 |
| mdio_master | 98 | 9 | 99 | 0 |
| host_spi | 86 | 11 | 136 | 0 |

Most of host_regs is the counter read multiplexer. The held counters arrive
as flat vectors, 152 words of 32 bits (128 port counters, 8 global counters
and the 16 late and newer counts), so selecting one word takes about 4,900
multiplexer inputs whatever the structure. The 32 verdict counters of the
sequencer are 1,024 flip-flops with their own carry chains.

## 4 Not checked

Only the static placer on one seed was run. Paths from and to the module
ports are not timed in this out-of-context run. Wide LUTs (PFUMX, L6MUX) were
left off by the script, and the full design may map the multiplexer
differently.
