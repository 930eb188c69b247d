# Transmit path out-of-context timing

## 1 Runs

ingress_buffer and egress_port were synthesized with synth_ecp5 and placed
and routed alone by nextpnr-ecp5 (LFE5U-85F, CABGA554, speed 8,
`--out-of-context`, static placer, one thread, default seed) at 167 MHz, the
125 MHz rx and tx clocks with one third margin. The commands were:

    scripts/ooc_timing.sh ingress_buffer 167 build/tx/ooc_ingress_buffer -- \
        rtl/common/reset_sync.v rtl/common/sync_bit.v rtl/common/async_fifo.v \
        rtl/shell/ingress_counter_bank.v rtl/shell/ingress_frame_ram.v \
        rtl/shell/ingress_queue.v rtl/shell/ingress_write.v \
        rtl/shell/ingress_stream.v rtl/shell/ingress_read.v \
        rtl/shell/ingress_buffer.v

    scripts/ooc_timing.sh egress_port 167 build/tx/ooc_egress_port -- \
        rtl/shell/ingress_counter_bank.v rtl/shell/egress_merge.v \
        rtl/shell/tx_mac.v tests/unit/egress_port/rgmii_tx_ooc_stub.v \
        rtl/shell/egress_port.v

The egress run was repeated with `-set MERGED 1` into
build/tx/ooc_egress_port_merged. nextpnr refuses ODDRX1F away from a pin:

    ERROR: ODDRX1F 'pins.data_pin[3].data_ddr' Q output must be connected only to a top level output

The egress runs therefore replace rtl/shell/rgmii_tx.v by
tests/unit/egress_port/rgmii_tx_ooc_stub.v, a module of the same name and
ports that folds the eight data bits, TX_EN and TX_ER onto the pin ports. The
registers of tx_mac that feed the DDR cells stay in the netlist and are timed.

## 2 Cause and fix

The first ingress run failed at 94.2 MHz (tx) and 118.0 MHz (rx). On tx, the
verdict age (a 12-bit subtract and a compare against 2,500) decided the LATE
drop, which stepped the pairing index and fed the adder of the count of held
frames in the same cycle. On rx, the buffer-full event came from the fit test
(write word minus free pointer, compared with 2,048) through the commit
decision into a 32-bit counter adder.

The fixes, in the order of the table in section 3, were these:

- The pairing comparison (own, newer, older, late) is registered and acted on
  in the next cycle; a cycle that acts or evicts a verdict discards the next
  result. Counter steps are registered inside ingress_counter_bank.
- The write side keeps an incremental write word. The buffer is full exactly
  when that word equals the free pointer with its wrap bit inverted, so the
  fit test is a 12-bit equality with no adder.
- The heads of the stream queues (distributed RAM, 128 deep) are read into
  registers; a head that is not yet current blocks freeing for one cycle.
- The bypass drop is a registered candidate, and the act needs only registers
  (unchanged queue head, stream not sending). The candidate frame is withheld
  from the egress for that cycle.
- Each table entry holds the cycle at which its verdict is late instead of
  its arrival time, so lateness is the sign of one 13-bit subtract.
- The free step is registered; a frame can only leave the stream queues in
  the meantime, never enter them.
- The verdict store head is registered, and an own verdict is found by
  equality instead of a subtract.
- The frame table and the frame store use the block RAM output registers
  (4.26 ns clock-to-output without them). Table fetches and buffer reads now
  take two cycles.
- The table room flag is registered and leaves one entry for the descriptor
  taken in its lag cycle.
- The held-frame count takes its three release events from separate
  registers.

The unit testbench (tests/unit/ingress_buffer/run.sh) passed after every
step. The verdict-to-first-word latency on an idle stream grew from 11 to 13
tx cycles and the LATE drop moved from 2,500 to 2,501 cycles after the
descriptor reached the table.

## 3 Results

The maximum frequency after each step is given in the following table.

| Step | tx critical path | tx (MHz) | rx (MHz) |
|---|---|---|---|
| First run | verdict age to LATE to held-count adder | 94.2 (fail) | 118.0 (fail) |
| Registered pairing and counter steps | stream queue head to bypass drop to read address | 112.5 (fail) | 146.4 (fail) |
| Incremental write word | stream queue head to bypass drop | 105.2 (fail) | pass |
| Registered queue heads | table fetch index to stream slot enable | 151.7 (fail) | pass |
| Bypass drop from registers | verdict age to late event | 161.2 (fail) | 198.9 |
| Stored deadline | stream queue empty to free step | 153.2 (fail) | pass |
| Registered free step | verdict store head to distance compare | 147.5 (fail) | pass |
| Registered verdict head, equality | table RAM output to fetch register | 165.6 (fail) | pass |
| RAM output registers | table room compare to descriptor take | 159.0 (fail) | pass |
| Registered table room | pairing events to held release sum | 153.2 (fail) | pass |
| Separate release registers (committed) | default stream completion to slot enable | 171.3 | 189.8 |

Results move by about 10% between runs whose critical path did not change,
so the static placer's placement alone accounts for part of each step. Lines
from the final ingress report (build/tx/ooc_ingress_buffer/pnr.log):

    Info: 	              DP16KD:       5/    208     2%
    Info: 	          TRELLIS_FF:    1060/  83640     1%
    Info: 	        TRELLIS_COMB:    2037/  83640     2%
    Info: 	        TRELLIS_RAMW:      68/  10455     0%
    Info: Max frequency for clock 'tx_clk': 171.29 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock 'rx_clk': 189.83 MHz (PASS at 167.00 MHz)

Lines from the egress reports (build/tx/ooc_egress_port/pnr.log and the
merged run):

    Info: 	          TRELLIS_FF:     225/  83640     0%
    Info: 	        TRELLIS_COMB:     311/  83640     0%
    Info: Max frequency for clock 'tx_clk': 235.46 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock 'tx_clk': 232.77 MHz (PASS at 167.00 MHz)

The cell counts from synthesis before and after are given in the following
table. The first column is a synthesis of the first ingress version, which
differs from the first timed one only in simulation-only reset masks.

| Cell | ingress_buffer first | ingress_buffer committed | egress_port (MERGED 0 / 1) |
|---|---|---|---|
| LUT4 | 1,064 | 935 | 199 / 200 |
| CCU2C | 255 | 260 | 45 / 45 |
| TRELLIS_DPR16X4 | 48 | 68 | 0 |
| TRELLIS_FF | 1,043 | 1,060 | 225 / 225 |
| DP16KD | 5 | 5 | 0 |

Of the ingress flip-flops, 384 are the six 32-bit counters with their hold
registers. The five block RAMs are the four byte lanes of the 8 KB store and
the 128-entry frame table. The 68 distributed RAM cells hold the two stream
queues (128 x 7 each), the verdict store (16 x 14) and the two crossing FIFOs.

## 4 Placement on device pins

The DDR output cells were checked in a second run with
tests/unit/egress_port/egress_port_pins.v (egress_port with a counting frame
source) and tests/unit/egress_port/egress_port_pins.lpf (port 0 transmit
pins of the pin plan, clock on H3):

    yosys -p "read_verilog -Irtl/include rtl/shell/ingress_counter_bank.v \
        rtl/shell/egress_merge.v rtl/shell/tx_mac.v rtl/shell/rgmii_tx.v \
        rtl/shell/egress_port.v tests/unit/egress_port/egress_port_pins.v; \
        synth_ecp5 -top egress_port_pins -json build/tx/pins/egress_port_pins.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
        --json build/tx/pins/egress_port_pins.json \
        --lpf tests/unit/egress_port/egress_port_pins.lpf --freq 125 --threads 1 \
        --textcfg build/tx/pins/egress_port_pins.config
    ecppack build/tx/pins/egress_port_pins.config build/tx/pins/egress_port_pins.bit

All six ODDRX1F cells (four data, TX_CTL, TXC) were packed into IOLOGIC next
to their pins and ecppack accepted the result. Lines from the report:

    Info: IOLOGIC component port.pins.clock_ddr connected to PIO Bel X0/Y53/PIOB
    Info: 	             IOLOGIC:       6/    224     2%
    Info: Max frequency for clock '$glbnet$clk_in$TRELLIS_IO_IN': 316.86 MHz (PASS at 125.00 MHz)
    Warning: Trellis limitation: DRIVE can only be set on 3V3 IO pins.

The warning means the DRIVE=8 setting of the 2.5 V transmit pins is ignored.

## 5 Not checked

- The RGMII output timing was not analysed. TXC and data leave edge-aligned
  from identical ODDRX1F cells and rely on the PHY's internal clock delay;
  board skew and the pin-to-pin skew of the cells were not computed.
- Hold time was not analysed.
- The clock crossings (descriptor and free-pointer FIFOs, flush handshake,
  dual-clock frame store) were not given routed delay bounds; nextpnr treats
  rx and tx as unrelated and times no path between them.
- The runs used one seed and no region constraint. The shell region of the
  full design was not part of them.
- rgmii_tx itself was timed only in the pin run, with a frame source in place
  of the ingress buffer.
