# rx_port out-of-context timing

## 1 Run

rx_port was synthesized with synth_ecp5 and placed and routed alone by
nextpnr-ecp5 0.11.1 (LFE5U-85F, CABGA554, speed 8, `--out-of-context`, static
placer, one thread, default seed) at a target of 167 MHz. That is the 125 MHz
RX clock with one third margin. The command was:

    scripts/ooc_timing.sh rx_port 167 build/rx/ooc -- \
        rtl/common/crc32_byte.v tests/unit/rx_port/ooc_rgmii_rx.v \
        rtl/shell/rx_mac.v rtl/shell/header_parser.v rtl/shell/rx_port.v

nextpnr refuses DELAYG outside an I/O cell, and an out-of-context run has no
device pins:

    ERROR: DELAYG 'rgmii.lane[4].input_delay' must be connected directly to top level input or output

The run therefore replaces rtl/shell/rgmii_rx.v by
tests/unit/rx_port/ooc_rgmii_rx.v, a module of the same name and ports that
puts fabric flip-flops (one falling-edge stage, the rest rising-edge) in the
pipeline positions of the IDDRX1F registers and has no input delay. rx_mac, header_parser and the
counters are placed and timed as they are in the design.

## 2 Cause and fix, first runs

The first run failed at 154.5 MHz. Its critical path went from the protocol
register through the L4 length mux (ICMP echo or not), an adder of IHL * 4 and
the needed L4 bytes, and a 16-bit compare against the total length into
`l4_short`. That is two carry chains in one cycle. The sum is now registered
as `l4_limit` and compared one cycle later.

Two of the next three critical paths started at the MAC's `frame_start`. It
selected the byte index (0 on the first byte, the running position otherwise),
and the index fed a `< 64` compare and range compares that yosys built as
carry chains, which drove the clock enables of the field registers. The
parser now decodes fields from the registered position alone, gated by
`~in_start`, with a registered `position_low` flag and an equality case for
the address and ARP windows. The third path, the two-step checksum fold, got
one pipeline register.

Every check still settles before it is read. The earliest frame end after the
last IPv4 header byte is four cycles, and the checksum result is ready after
three. The earliest end after the first ICMP byte is five cycles, and the L4
length check is ready after three. The unit testbench (tests/unit/rx_port/run.sh)
passed after each change.

## 3 Results, first runs

The maximum frequency and the cell counts of each step are given in the
following table.

| Step | Critical path | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|
| First run | protocol to `l4_short`, add and compare | 154.5 (fail) | 995 | 753 |
| `l4_limit` registered | `frame_start` to index `< 64` to `arp_bad` enable | 174.0 | 1011 | 759 |
| `position_low` flag | checksum fold to `checksum_ok` | 180.1 | 1013 | 760 |
| Fold registered | `frame_start` to address window to `dst_addr` enable | 179.6 | 1022 | 777 |
| Windows decoded from position | protocol to `l4_limit` | 225.7 | 966 | 777 |
| Status names only (committed) | byte count to MAC `end_status` | 203.6 | 966 | 777 |

The last step only named the status codes in rx_mac and rx_port. The cell
counts stayed the same, yet Fmax moved from 225.7 to 203.6 MHz, so placement
alone moves this result by about 10%. The committed design leaves 18% of the
167 MHz period as slack (4.91 of 5.99 ns). Lines from the final report
(build/rx/ooc/pnr.log):

    Info: 	          TRELLIS_FF:     777/  83640     0%
    Info: 	        TRELLIS_COMB:     966/  83640     1%
    Info: 1.73 ns logic, 3.18 ns routing
    Info: Max frequency for clock 'rx_clk': 203.58 MHz (PASS at 167.00 MHz)

The final netlist holds 486 LUT4, 187 CCU2C and 777 flip-flops. The six
counters with their hold registers take 384 of the flip-flops and 96 of the
CCU2C. No DP16KD or multiplier is used.

## 4 Cause and fix, pipelining for the device

In the first place and route of variant A (runs/pnr-a-first.md) the worst
RX paths ended in the ingress buffer's write side, which took the frame end
and frame_good of the parser into its commit in the same cycle. Those paths
were cut in the write side (runs/tx-path-ooc.md, section 4). The parser's
frame_good itself combined the frame status with every header check, among
them a 17-bit compare of the total length against the byte position. The
rx_port netlist of commit a0125ac still reaches 203.6 MHz alone, with the
MAC's length compare into `end_status` as its worst path (4.91 ns, 6 carry
and 3 LUT).

The following changes were made. The unit testbench
(tests/unit/rx_port/run.sh) passed after each.

- The IPv4 and ARP check bits (version, IHL, total length against header
  length, L4 length, ARP fixed fields, not IPv4 or ARP) are combined into
  `checks_bad`, a flip-flop updated every cycle. The checksum result is
  still read directly, because it settles three cycles after the last
  header byte and a frame with consistent lengths can end four cycles after
  that byte.
- The total length check `bytes_missing` is registered on each byte and
  compares total_length + 16 with the index of that byte, so at the last
  byte it holds total_length + 17 > index of the last byte. frame_good then
  takes the frame end, the frame status and four flip-flops.
- The protocol classes (TCP, UDP, ICMP, L4 used) are registered. The
  protocol byte is at offset 23, and the L4 header starts at offset 34 or
  later.
- rx_mac keeps `too_long` (byte count 2,001) as a flip-flop, so the byte
  enables need no compare.

None of these changes moves frame_end or frame_good at the rx_port outputs.
The unit testbench gained a frame whose total length is one byte more than
the frame holds, which must end with status HEADER. The same frame with its
own total length passes. A planted bound of total_length + 15 failed the
testbench with 8 errors, and total_length + 17 failed it from the first
frame that ends exactly at its total length on.

## 5 Results after pipelining

The run used nextpnr-ecp5 0.11.1 and Yosys 0.69 with the command of section
1, writing to build/ooc/base/rx_port and build/ooc/final/rx_port. Before is
the RTL of commit a0125ac, after is this commit. The results are given in
the following table, with the worst path and its logic levels (nextpnr
logic steps, a carry chain counted per cell).

| Netlist | Fmax (MHz) | Worst path | TRELLIS_COMB | TRELLIS_FF |
|---|---:|---|---:|---:|
| rx_port before | 203.6 | MAC byte count to length compare to `end_status`, 4.91 ns, 6 carry and 3 LUT | 966 | 777 |
| rx_port after | 221.4 | byte position to IPv4 header walk to `src_port` enable, 4.52 ns, 5 LUT | 958 | 784 |

The design leaves 25% of the 167 MHz period as slack (4.52 of 5.99 ns).
Lines from the final report (build/ooc/final/rx_port/pnr.log):

    Info: 	          TRELLIS_FF:     784/  83640     0%
    Info: 	        TRELLIS_COMB:     958/  83640     1%
    Info: 1.29 ns logic, 3.22 ns routing
    Info: Max frequency for clock 'rx_clk': 221.43 MHz (PASS at 167.00 MHz)

The netlist holds 482 LUT4, 185 CCU2C and 784 flip-flops.

## 6 Placement on device pins

The I/O cells were checked in a second run. tests/unit/rx_port/rx_port_pins.v
folds the rx_port outputs into four pins, and tests/unit/rx_port/rx_port_pins.lpf
puts it on the port 0 sites of the pin plan (RXC on H3). The commands were:

    yosys -p "read_verilog -Irtl/include rtl/common/crc32_byte.v \
        rtl/shell/rgmii_rx.v rtl/shell/rx_mac.v rtl/shell/header_parser.v \
        rtl/shell/rx_port.v tests/unit/rx_port/rx_port_pins.v; \
        synth_ecp5 -top rx_port_pins -json build/rx/pins/rx_port_pins.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
        --json build/rx/pins/rx_port_pins.json \
        --lpf tests/unit/rx_port/rx_port_pins.lpf --freq 125 --threads 1 \
        --textcfg build/rx/pins/rx_port_pins.config
    ecppack build/rx/pins/rx_port_pins.config build/rx/pins/rx_port_pins.bit

All five DELAYG and IDDRX1F pairs were packed into IOLOGIC next to their
pins, RXC was promoted to a global clock, and ecppack accepted the result. The
configuration holds `IOLOGICB.MODE IDDRX1_ODDRX1` and
`IOLOGICB.DELAY.DEL_VALUE 0111000` (56 taps). Lines from the report:

    Info: IOLOGIC component port.rgmii.lane[4].input_delay connected to PIO Bel X0/Y47/PIOB
    Info:     promoting clock net rxc$TRELLIS_IO_IN to global network
    Info: 	             IOLOGIC:       5/    224     2%
    Info: Max frequency for clock '$glbnet$rxc$TRELLIS_IO_IN': 195.43 MHz (PASS at 125.00 MHz)

The run was repeated with the same commands on the pipelined design. The
cells packed as before, ecppack accepted the result, and the configuration
again holds DEL_VALUE 0111000 on all five lanes:

    Info: 	             IOLOGIC:       5/    224     2%
    Info: Max frequency for clock '$glbnet$rxc$TRELLIS_IO_IN': 215.56 MHz (PASS at 125.00 MHz)

## 7 L4 capture apart from the header walk

The routed run of variant B at 988ac9f (runs/pnr-fanout-copies.md, section
5) missed the RX clocks of ports 3 and 7 at 114.31 and 118.23 MHz. Both
paths ended on the clock enable of the parser's src_port register, one
starting at the MAC's frame_valid 41 rows away (2.52 ns of routing, 7
levels), the other at bytes_missing (10 levels). The enable passed through
the priority chain of the frame start, the first IPv4 byte and the header
walk before the L4 state. in_l4 is never set at offset 14 or inside the
IPv4 header, so commit f267e48 captures the L4 fields in a block of their
own that only the frame start overrides. unit.rx_port passed.

Both netlists were placed with the command of section 1, its default seed,
side by side with other work of the machine.

| Netlist | Fmax (MHz) | Worst path | TRELLIS_COMB | TRELLIS_FF |
|---|---:|---|---:|---:|
| d1fa361 | 206.78 | MAC frame_valid to `dst_addr` enable, 4.84 ns | 955 | 785 |
| f267e48 | 218.20 | FCS event to counter adder, 4.58 ns | 953 | 785 |

The parser no longer holds the worst path of the unit alone. The distance
between the MAC and the parser in the shell region is not part of this run.

## 8 Not checked

- The pin-to-IDDRX1F input timing was not analysed, because nextpnr does not
  time the RGMII inputs against RXC. The capture rests on DEL_VALUE = 56
  (1.4 ns), which compensates an assumed clock insertion delay and is checked
  only against that assumption in the unit testbench.
- Hold time was not analysed, and nextpnr reported no separate path for the
  half-cycle transfer from the falling-edge flip-flop of the stand-in.
- The run used one seed and no placement constraint. The shell region of the
  full design and the routing of the RX clock from its PCLK pin were not part
  of it.
- Variant A was not placed and routed again with the pipelined parser and
  write side. The device paths of runs/pnr-a-first.md were checked alone
  only.
- That every check settles before the frame end is shown by the timing
  argument of section 4 and by the generated cases, not by a formal check.
