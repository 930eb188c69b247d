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
build/tx/ooc_egress_port_merged. For section 4, a third netlist,
tests/unit/ingress_buffer/tx_path_ooc.v, joins one ingress_buffer to a
merged egress_port, so that the handshakes between the read side, the merge
and the TX MAC are timed in one run:

    scripts/ooc_timing.sh tx_path_ooc 167 build/ooc/final/tx_path -- \
        rtl/common/reset_sync.v rtl/common/sync_bit.v rtl/common/async_fifo.v \
        rtl/shell/ingress_counter_bank.v rtl/shell/ingress_frame_ram.v \
        rtl/shell/ingress_queue.v rtl/shell/ingress_write.v \
        rtl/shell/ingress_stream.v rtl/shell/ingress_read.v \
        rtl/shell/ingress_buffer.v rtl/shell/egress_merge.v rtl/shell/tx_mac.v \
        tests/unit/egress_port/rgmii_tx_ooc_stub.v rtl/shell/egress_port.v \
        tests/unit/ingress_buffer/tx_path_ooc.v

nextpnr refuses ODDRX1F away from a pin:

    ERROR: ODDRX1F 'pins.data_pin[3].data_ddr' Q output must be connected only to a top level output

The egress runs therefore replace rtl/shell/rgmii_tx.v by
tests/unit/egress_port/rgmii_tx_ooc_stub.v, a module of the same name and
ports that folds the eight data bits, TX_EN and TX_ER onto the pin ports. The
registers of tx_mac that feed the DDR cells stay in the netlist and are timed.

## 2 Cause and fix, first runs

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
- The frame table and the frame store reads get a second register after
  the block RAM, so the 4.26 ns clock-to-output of the DP16KD drives one
  register only. Table fetches and buffer reads now take two cycles.
- The table room flag is registered and leaves one entry for the descriptor
  taken in its lag cycle.
- The held-frame count takes its three release events from separate
  registers.

The unit testbench (tests/unit/ingress_buffer/run.sh) passed after every
step. The verdict-to-first-word latency on an idle stream grew from 11 to 13
tx cycles and the LATE drop moved from 2,500 to 2,501 cycles after the
descriptor reached the table.

## 3 Results, first runs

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
| Second RAM read register | table room compare to descriptor take | 159.0 (fail) | pass |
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

## 4 Cause and fix, pipelining for the device

The first place and route of variant A (runs/pnr-a-first.md) missed tx_clk
and every RX clock. Its worst tx path ran 11.73 ns through 13 logic levels
from the read side of port 0 to its bypass drop, and the worst RX paths ran
11.37 ns (8 levels) and 11.22 ns (6 levels) from the frame end into the
descriptor and base registers of the write side. Alone, the same RTL
(commit a0125ac, which adds the STATE_RESET count and the port id fix to
the netlist of section 3) now fails at 162.5 MHz on tx. Joined to a merged
egress port it reaches 139.7 MHz, because the read side, egress_merge and
tx_mac formed one combinational loop: a stream's valid chose the merge
source and started the MAC, and the MAC's ready returned through the merge
to pop the stream's queue.

The paths were cut at the following points. The unit testbenches
(tests/unit/ingress_buffer/run.sh, tests/unit/egress_port/run.sh) passed
after every step.

- Write side (ingress_write.v): the store write is registered, and the
  end-of-frame decision (frame end, frame_good, fit, length and the next
  base word) is registered one cycle before the commit. The commit is then
  three flip-flops and the two FIFO ready flags. The MAC leaves at least
  two idle cycles after a frame end, and one suffices for base_word.
- Read side flags (ingress_read.v): running and clear are decoded into
  flip-flops. The comparison stage also registers the step of the pairing
  head, its drop and the destination of an own verdict, so each acts
  through one LUT.
- Bypass drop: the registered candidate is confirmed in a second register
  if its queue head is unchanged and the stream idle, and the drop acts on
  the confirmed register. The stream is withheld by a third register from
  the candidate cycle on, so it cannot start the frame in between.
- Stream heads: each stream takes its head entry from a register loaded
  with the fetched entry, offered only when the head does not leave its
  queue in that cycle. The stream keeps words_to_read in place of a
  ten-bit compare of words_left.
- Frame table: `no_rw_check` removes the read-during-write bypass that
  yosys placed after the block RAM. A read of the entry being written is
  fetched as not valid, because the tail entry is never a client's entry.
- Egress (egress_merge.v): the source grant is registered between frames
  and one word is held for the MAC, so the ready outputs depend on
  flip-flops only. The MAC takes a word every four cycles and the register
  refills in two. tx_mac counts the bytes left in a word instead of adding
  and comparing the byte index.

Note that yosys maps only the first read register into the DP16KD
(REGMODE NOREG), so the 4.26 ns clock-to-output of the block RAM stays on
the path to the fabric register that follows it. In an intermediate run
this path, with the bypass LUT still in it, was the worst at 5.76 ns.

## 5 Results after pipelining

The runs used nextpnr-ecp5 0.11.1 and Yosys 0.69 with the commands of
section 1, writing to build/ooc/base and build/ooc/final. Before is the RTL
of commit a0125ac, after is this commit. The maximum frequency, the worst
path and its logic levels (nextpnr logic steps, a carry chain counted per
cell) are given in the following table.

| Netlist | Clock | Before (MHz) | Before worst path | After (MHz) | After worst path |
|---|---|---:|---|---:|---|
| ingress_buffer | tx_clk | 162.5 (fail) | read-side state to stream queue write, 6.15 ns, 5 LUT | 187.8 | verdict head to age compare to candidate, 5.33 ns, 3 LUT and 8 carry |
| ingress_buffer | rx_clk | 173.5 | write word to fit to commit to seq, 5.76 ns, 5 LUT | 228.0 | base word to next word adder, 4.39 ns, 2 LUT and 7 carry |
| egress_port, MERGED 0 | tx_clk | 235.5 | MAC state to word intake, 4.25 ns, 4 LUT | 263.8 | merge take to held word, 3.79 ns, 4 LUT |
| egress_port, MERGED 1 | tx_clk | 232.8 | MAC state to word intake, 4.30 ns, 4 LUT | 254.3 | MAC state to MAC take to held word, 3.93 ns, 4 LUT |
| tx_path_ooc | tx_clk | 139.7 (fail) | read-side state to pairing step to pair index, 7.16 ns, 6 LUT | 184.2 | stream word through the merge handshake to queue pop, 5.43 ns, 5 LUT |
| tx_path_ooc | rx_clk | 197.5 | frame end to commit to descriptor FIFO, 5.06 ns, 5 LUT | 244.3 | byte offset to next word adder, 4.09 ns, 2 LUT and 10 carry |

Every unit now keeps more than a third of margin over 125 MHz. The tx side
of ingress_buffer leaves 11% of the 5.99 ns period as slack, and nextpnr
reports 1.75 ns logic and 3.58 ns routing on its worst path. Lines from the
final reports (build/ooc/final/ingress_buffer/pnr.log,
build/ooc/final/egress_port/pnr.log, build/ooc/final/tx_path/pnr.log):

    Info: 	          TRELLIS_FF:    1085/  83640     1%
    Info: 	        TRELLIS_COMB:    2030/  83640     2%
    Info: Max frequency for clock 'tx_clk': 187.76 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock 'rx_clk': 228.00 MHz (PASS at 167.00 MHz)

    Info: Max frequency for clock 'tx_clk': 254.26 MHz (PASS at 167.00 MHz)

    Info: Max frequency for clock 'rx_clk': 244.26 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock 'tx_clk': 184.20 MHz (PASS at 167.00 MHz)

The before run of ingress_buffer ended with:

    ERROR: Max frequency for clock 'tx_clk': 162.50 MHz (FAIL at 167.00 MHz)

The cell counts from synthesis are given in the following table.

| Cell | ingress_buffer before | ingress_buffer after | egress_port MERGED 0 / 1 before | egress_port MERGED 0 / 1 after |
|---|---:|---:|---:|---:|
| LUT4 | 951 | 916 | 199 / 200 | 202 / 208 |
| CCU2C | 261 | 264 | 45 / 45 | 45 / 45 |
| TRELLIS_DPR16X4 | 68 | 68 | 0 | 0 |
| TRELLIS_FF | 1,062 | 1,085 | 225 / 225 | 263 / 264 |
| DP16KD | 5 | 5 | 0 | 0 |

## 6 Latency

The added registers lengthen the paths from the frame end and from the
verdict. The latencies before and after, from the unit testbenches and the
top-level case, are given in the following table.

| Interval | Before | After | Source |
|---|---|---|---|
| good frame end at the buffer input to header and descriptor | same rx cycle | 1 rx cycle | tests/unit/ingress_buffer, checked |
| last FCS nibble at the pins to header record released | 7 rx cycles | 8 rx cycles | derived, MAC 5 and parser 2 cycles |
| verdict to first word on an idle stream | 13 to 16 tx cycles | 14 to 17 tx cycles | tests/unit/ingress_buffer, 8 frames, checked |
| first word offered to first byte after the SFD at the PHY | 13 tx cycles | 15 tx cycles | tests/unit/egress_port, checked |
| verdict to first byte after the SFD | 25 to 28 tx cycles | 28 to 31 tx cycles | sum of the two above, less the shared cycle |
| bypass drop after the candidate | 1 tx cycle | 2 tx cycles | RTL |
| worst checked latency, top_bypass_latency | 1,087.3 ns | 1,126.6 ns | top-level case on a0125ac and on this commit |

The verdict-to-first-word range comes from the rotation of the four table
fetch clients. The stages outside the state engine in the 2 µs budget grow
by 1 rx and 3 tx cycles, 32 ns, so the state engine is left 727 ns instead
of 759 ns. The top-level case measured 39.3 ns more, 7.3 ns above the added
cycles, and the remainder was not traced to a stage. The LATE drop stays at
2,501 tx cycles after the descriptor reached the table.

## 7 Placement on device pins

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

The run was repeated with the same commands on the pipelined egress. All six
ODDRX1F cells packed into IOLOGIC and ecppack accepted the result:

    Info: 	             IOLOGIC:       6/    224     2%
    Info: Max frequency for clock '$glbnet$clk_in$TRELLIS_IO_IN': 319.28 MHz (PASS at 125.00 MHz)

## 8 Not checked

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
- Variant A was not placed and routed again with the pipelined units. The
  device paths of runs/pnr-a-first.md were cut at their end points and
  checked alone only.
- tx_path_ooc feeds both inputs of the merged egress from one buffer. In
  the device the two streams come from the buffers of two other ports,
  with longer wires.
- Each figure of section 5 comes from one placement with the default seed.
  Runs whose critical path did not change moved by about 10%.
- The block RAMs are read without their output registers, because yosys
  maps none (REGMODE NOREG), and no DP16KD was instantiated by hand.
- The verdict-to-first-byte range of section 6 is the sum of two unit
  measurements. Only the top-level case measures the whole path.
- The worst-use derivation of the bypass fill level (specification,
  section 10.5) predates the extra cycle of the bypass drop. That cycle
  lets about one more byte arrive, against an allowance of 38 words, and
  the derivation was not redone.
- The egress output register accepts one word in two cycles, half the rate
  of the previous handshake. The MAC needs one word in four cycles, and the
  line-rate runs of the egress testbench sent no TX_ER, but no analysis of
  that margin was made beyond the RTL.
