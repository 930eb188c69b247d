# Failing paths of the variant A route, out-of-context timing

## 1 Paths

Variant A of commit 5f6550f, placed and routed with the shell regions on
seed 1 (runs/pnr-both-variants.md), met core_clk and five RX clocks. The
worst paths of the clocks that failed are given in the following table,
from the critical path reports of that run.

| Clock | Target (MHz) | Routed (MHz) | Worst path | Delay | Logic levels |
|---|---:|---:|---|---:|---:|
| state_clk | 90 | 84.89 | maintenance `way` to `swept_free` through the expiry compare | 11.78 ns | 12 |
| tx_clk | 125 | 106.04 | verdict FIFO read pointer synchronizer to the verdict store of port 2 | 9.43 ns | 9 |
| rgmii_rxc[3] | 125 | 102.08 | header FIFO write-side reset to `base_word` of the write side | 9.80 ns | 5 |
| rgmii_rxc[2] | 125 | 119.47 | header FIFO synchronizer to the commit to the buffer-full event | 8.37 ns | 6 |
| rgmii_rxc[4] | 125 | 120.38 | header FIFO synchronizer to the commit to `base_word` | 8.31 ns | 6 |

Routing is 78% to 87% of each path. The RX clocks 0 and 6 met their target
with 0.16 and 0.15 ns of slack.

## 2 Causes and fixes

RX clocks 2, 3 and 4. The write side commits a frame when the header FIFO
and the descriptor FIFO are both ready. async_fifo derived its ready output
from the read pointer synchronizers through a five-bit compare and gated it
with the write-side reset synchronizer, so each path ran from a
synchronizer, through both compares and the commit, into the clock enables
of `base_word`, `seq` and the FIFO writes. On RX clock 3 the commit net
alone spanned 44 rows of the die (2.84 ns). The ready output of
async_fifo is now a flip-flop (`room`). It compares the write pointer after
the cycle's write with the read pointer of that cycle, so it can report full
for one cycle longer than before but never reports room that is not there.
The reset only clears it. The commit now reads five flip-flops.

tx_clk. The verdict FIFO's valid is decoded from the synchronizer outputs of
its write pointer, split by port, and carried to all eight buffers. In the
same cycle each read side pushed the verdict into its store, evicted the
oldest entry of a full store and moved the store pointers. The read side now
registers the verdict and its port match on arrival (`verdict_arrived`,
`verdict_entry`) and takes it into the store one tx cycle later. The path
from the FIFO then ends at the first flip-flop of each port.

state_clk. The routed path ran from the swept way through the age subtract
and idle compare of the selected word into `swept_free`. The RTL of commit
5afe25c already registers the expiry of both ways (`way_expired`), so that
path no longer exists. Timed alone on seed 1, the state engine of 5afe25c
misses its 120 MHz target at 119.09 MHz on the next path of the maintenance
unit: `quiet` through the act decode, the decision flags and the run case
into the 119-bit `step_key`, 8.40 ns with 6.56 ns of routing. The step and
hash contents are now selected by registered one-hot sources (`at_run_two`,
`at_run_one`, `at_run_place` beside the phase decodes) and loaded in every
act of a phase that can issue the request. The contents are read only while
the request is pending, and no request is pending during an act, so the load
no longer waits for `swept_free`, the stash expiry or `execute_stop`.

RX counters. RX clocks 6 and 7 were limited by the reset synchronizer of
their port in clock_reset, whose output gated the counter increments in
rx_port (3.88 and 3.76 ns of routing into a 32-bit carry chain). rx_port
now gates with a local flip-flop that rx_rst sets and the first edge after
its release clears. The events are zero in that added cycle, because they
were sampled while the parser was in reset, so no count changes.

## 3 Runs

Each netlist was synthesized with the yosys command of scripts/ooc_timing.sh
and placed with its nextpnr command plus `--seed 1` (nextpnr-ecp5 0.11.1,
Yosys 0.69), in folders under build/ooc. The state engine was also placed
with `--seed 2` and `--seed 3`. The ingress buffer with its two
device FIFOs is timed as tests/unit/ingress_buffer/crossing_path_ooc.v, which
adds the header FIFO and the verdict FIFO with its port decode as hcfw_top
connects them:

    scripts/ooc_timing.sh crossing_path_ooc 167 build/ooc/crossing -- \
        rtl/common/reset_sync.v rtl/common/sync_bit.v rtl/common/async_fifo.v \
        rtl/shell/ingress_counter_bank.v rtl/shell/ingress_frame_ram.v \
        rtl/shell/ingress_queue.v rtl/shell/ingress_write.v \
        rtl/shell/ingress_stream.v rtl/shell/ingress_read.v \
        rtl/shell/ingress_buffer.v tests/unit/ingress_buffer/crossing_path_ooc.v

ingress_buffer and rx_port use the file lists of runs/tx-path-ooc.md and
runs/rx-port-ooc.md, and the state engine that of runs/state-engine-ooc.md,
section 7. state_maintenance was also timed alone from its own file. Before
is commit 5afe25c for the shell units, whose shell and common files equal
those of the routed commit 5f6550f. The state units are given for both.
After is this commit.

## 4 Results

The maximum frequency of each unit on seed 1, with the worst path after the
change (logic levels as nextpnr steps, a carry cell counted per step), is
given in the following table.

| Unit | Clock | Target (MHz) | 5f6550f (MHz) | 5afe25c (MHz) | After (MHz) | Worst path after |
|---|---|---:|---:|---:|---:|---|
| crossing_path_ooc | rx_clk | 167 | same RTL | 187.97 | 215.19 | write word to frame store write enable, 4.65 ns, 4 levels |
| crossing_path_ooc | tx_clk | 167 | same RTL | 181.13 | 183.22 | verdict store head through the `older` subtract into the pairing comparison, 5.46 ns, 9 levels |
| crossing_path_ooc | core_clk | 133 | same RTL | 261.64 | 263.23 | verdict FIFO pointer to `room`, 3.80 ns, 8 levels |
| ingress_buffer | tx_clk | 167 | same RTL | 180.28 | 188.79 | `now` through the `overdue` subtract into the pairing comparison, 5.30 ns, 12 levels |
| ingress_buffer | rx_clk | 167 | same RTL | 236.91 | 238.15 | write word to frame store write enable, 4.20 ns, 4 levels |
| rx_port | rx_clk | 167 | same RTL | 205.38 | 216.26 | counter event to counter adder, 4.62 ns, 33 levels |
| state_maintenance | state_clk | 120 | 122.90 | 155.06 | 161.97 | phase to `waiting`, 6.17 ns, 7 levels |
| state_engine | state_clk | 120 | 119.02 | 119.09 | 124.66 | arbitration winner to bank command address, 8.02 ns, 7 levels |

Before the change the worst crossing_path_ooc path on rx_clk ran from a
header FIFO synchronizer into the descriptor FIFO write (5.32 ns, 5 levels).
The state engine was also placed on seeds 2 and 3, as given in the
following table.

| Netlist | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Worst paths |
|---|---:|---:|---:|---|
| state_engine, 5afe25c | 119.09 | 115.85 | 123.02 | maintenance `quiet` to `step_key` (seeds 1 and 3), `waiting` to `run` (seed 2) |
| state_engine, after | 124.66 | 123.55 | 129.97 | bank arbitration winner and wait masks (all seeds) |

Every worst path of the state engine after the change lies in state_bank.
The cell counts from the utilisation lines are given in the following
table.

| Unit | TRELLIS_COMB before | TRELLIS_COMB after | TRELLIS_FF before | TRELLIS_FF after |
|---|---:|---:|---:|---:|
| crossing_path_ooc | 2,369 | 2,390 | 1,173 | 1,193 |
| ingress_buffer | 2,030 | 2,041 | 1,085 | 1,103 |
| rx_port | 958 | 955 | 784 | 785 |
| state_maintenance | 2,254 | 2,124 | 1,336 | 1,336 |
| state_engine | 17,425 | 17,428 | 10,447 | 10,447 |

Lines from the reports after the change (build/ooc/cp-branch-s1,
build/ooc/se-branch-s1):

    Info: Max frequency for clock   'rx_clk': 215.19 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock   'tx_clk': 183.22 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock 'state_clk': 124.66 MHz (PASS at 120.00 MHz)

and from the state engine before it (build/ooc/se-main-s1):

    ERROR: Max frequency for clock 'state_clk': 119.09 MHz (FAIL at 120.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source maintenance.quiet_TRELLIS_FF_Q.Q
    Info:      setup  0.00  8.40 Source maintenance.step_key_TRELLIS_FF_Q_52.DI

## 5 Timing changes

The verdict register adds one tx cycle between a verdict leaving the
verdict FIFO and its frame. The other changes keep every cycle of the unit
testbenches. The intervals that move are given in the following table.

| Interval | Before | After | Source |
|---|---|---|---|
| verdict to first word on an idle stream | 14 to 17 tx cycles | 15 to 18 tx cycles | tests/unit/ingress_buffer, 8 frames, checked |
| verdict to first byte after the SFD | 28 to 31 tx cycles | 29 to 32 tx cycles | sum with the 15 cycles of tests/unit/egress_port, less the shared cycle |
| crossing FIFO ready after a read frees a full FIFO | with the synchronized read pointer | 1 write cycle later | RTL |
| crossing FIFO ready after the write-side reset ends | in the first cycle | 1 write cycle later | RTL |

The LATE drop stays at 2,501 tx cycles after the descriptor reached the
table. The logs of the state engine and rx_port testbenches are identical
before and after the change. The ingress_buffer log differs only in the
verdict-to-first-word range and in two frame exit times, 4 tx cycles later.

## 6 Tests

After the change, flow/lint.sh was clean for both variants, and the unit
testbenches of ingress_buffer, rx_port and state_engine passed. The
top-level cases top_line_rate_64, top_reset_rx, top_reset_tx,
top_reset_state, top_state_step_latency, top_bypass_latency and
top_rx_clock_loss passed in both variants (`tests/run_tests.py --suite sim
--jobs 3` over a folder holding these seven case files), 16 passed and 0
failed with the two testbench builds. The worst checked latencies of these
runs are given in the following table.

| Case | Variant A | Variant B |
|---|---:|---:|
| top_bypass_latency | 1,041.2 ns | 1,185.8 ns |
| top_state_step_latency | 1,239.8 ns | 1,378.9 ns |

## 7 Not checked

- Variant A was not placed and routed again, so the device figures of the
  changed paths are not known. The out-of-context runs cannot show the
  distance between the verdict FIFO and the ports, or between the header
  FIFO and the write side. By the routed delays of section 1, the path from
  the verdict FIFO synchronizer to the new port register is 7.0 ns, 1.0 ns
  inside the tx period.
- The shell units were placed on seed 1 only and the state engine on seeds
  1 to 3. Its worst seed leaves 3.55 MHz of margin, less than the spread
  between seeds (6.4 MHz here).
- Release of the asynchronous resets (recovery and removal) is not analysed
  by nextpnr. The reset synchronizer outputs still reach every flip-flop of
  their domain across the die.
- The pairing comparison of the read side (tx_clk, 9 to 12 levels alone)
  and the fit test of the write side (RX clock 0, 0.16 ns of slack in the
  route) were not changed.
