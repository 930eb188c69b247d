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

## 2 Cause and fix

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

## 3 Results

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

## 4 Placement on device pins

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

## 5 Not checked

- The pin-to-IDDRX1F input timing was not analysed, because nextpnr does not
  time the RGMII inputs against RXC. The capture rests on DEL_VALUE = 56
  (1.4 ns), which compensates an assumed clock insertion delay and is checked
  only against that assumption in the unit testbench.
- Hold time was not analysed, and nextpnr reported no separate path for the
  half-cycle transfer from the falling-edge flip-flop of the stand-in.
- The run used one seed and no placement constraint. The shell region of the
  full design and the routing of the RX clock from its PCLK pin were not part
  of it.
