# Release place and route of 081b9fd and f4a25b9

## 1 Cause and fix

The release runs of 2dec85a (the version of this record at commit a97a711,
summarized in section 3 below) left three kinds of miss:

- tx_clk on seeds 1 and 2 of variant A (123.55 and 119.49 MHz), through the
  two-word output slot of an ingress stream. The slot was an array of two
  37-bit words, which Yosys mapped to LUT RAM. LUT RAM is not bound to the
  port regions, and its cells were placed 30 to 40 tiles from the stream's
  registers and the egress merge that reads them, so 6.98 and 7.61 ns of
  the 8.09 and 8.37 ns paths were routing.
- state_clk on seeds 2 and 3 of variant B (89.75 and 87.88 MHz), from the
  registered waiting flag of the state engine through the write pressure,
  the grant of the bank and the start of a read group into the group word
  register of the bank (8 levels, 11.14 and 11.38 ns).
- One RX clock on three runs (123.55 to 124.19 MHz), from the MAC's
  frame_valid into the address capture of the parser, five levels with
  about 7 ns of routing: the byte valid, the frame start, the position
  window and the protocol flags met in the enables of the 64 address
  flip-flops.

Commit 081b9fd changes the three structures without changing any cycle of
behaviour:

- The output slots of an ingress stream are two registers with their own
  load enables and a 2:1 read multiplexer.
- The parser decodes its capture windows from the next byte position and
  registers them with the position, so each capture enable is the byte
  valid, the frame start and one or two registered flags.
- The group word of the state bank follows the wants while no group runs,
  as the other group registers already did, because it is read only inside
  a group. The grant no longer reaches it.

The unit tests of the three units pass on 081b9fd: unit.rx_port,
unit.ingress_buffer, unit.egress_port (134.6 s) and unit.state_engine
(746.8 s), run by tests/run_tests.py --only.

## 2 Placement stall and floorplan change

The first runs of 081b9fd used the floorplan of 2dec85a, in which every
flip-flop of a shell instance is bound to its region. The output slots of
the ingress streams, 1,184 flip-flops in all, were new bound cells of the
port regions, whose flip-flop fill in variant A rose to 45% of the sites
with 62% of the logic sites taken by following cells (44% and 59% in
variant B). Seeds 1, 2 and 4 of variant A stayed in the strict
legalisation of the static placer (`Strict legalising 72134 cells...`) for
22 minutes without a change of the log and were stopped. Seed 3 of variant A and all four seeds of variant B legalised.

Seed 2 of variant A was then placed with `--no-route` in three ways, each
changing one thing. The results are given in the following table.

| Placement of variant A, seed 2                                  | Bound flip-flops, ports_left | Strict legalisation |
|-----------------------------------------------------------------|-----------------------------:|---------------------|
| floorplan of 2dec85a                                            | 10,131                       | stalled, stopped after 22 min |
| flip-flops fed by a LUT left unbound                            | 4,733                        | done |
| port regions grown (ports_left y 26 to 94, ports_right y 16 to 94, host_upper y 1 to 24) | 10,131 | done |
| output slot flip-flops of the ingress streams left unbound      | 9,539                        | done |

The last change is the smallest and keeps the regions and every other
binding, so f4a25b9 adopts it for both variants: flow/floorplan.py leaves
the slot flip-flops (`.slot_even`, `.slot_odd`) to follow by wirelength, as
it already does for LUTs and LUT RAM. A rule that would leave every
flip-flop loaded straight from a block RAM unbound was also tried. It
catches only 268 flip-flops per port region in the packed netlist, because
most slot bits pass through a LUT after the frame RAM, so it was not used.
All eight runs of f4a25b9 legalised. The cause of the stall inside the
legaliser is discussed in section 6.

## 3 Runs

The netlists of 081b9fd were synthesized once per variant (flow/synth.sh,
321 s for A and 313 s for B) and placed and routed on seeds 1 to 4 with the
shell regions of f4a25b9, eight runs side by side, each pinned to a core of
its own:

    flow/pnr.sh A full N
    flow/pnr.sh B full N

The commits after 081b9fd change no RTL, and f4a25b9 changes only the
bound cells of flow/floorplan.py. Every routed run was packed by ecppack
inside flow/pnr.sh. The results are given in the following table, with the
achieved frequency of each clock in MHz against the target in its header,
the worst RX clock of the eight, the hold and crossing checks of the log,
the logic cells and flip-flops after packing, the time of the whole run and
the lowest share of a shell instance inside its region
(scripts/flow_seed_table.py).

| Run | core (100) | tx (125) | state (90) | RX worst (125) | Hold | Crossings | Logic cells | Flip-flops | Run time (min) | Bound inside | Following inside |
|---|---:|---:|---:|---:|---|---|---:|---:|---:|---:|---:|
| A, seed 1 | 104.41 | 119.18 (miss) | 98.71 | 129.92 | 0 violations | 63 pairs, 0 fail | 65178 | 47554 | 50 | 98.2% min | 84.4% min |
| A, seed 2 | 104.87 | 125.66 | 98.89 | 143.66 | 0 violations | 63 pairs, 0 fail | 65178 | 47554 | 60 | 99.4% min | 81.0% min |
| A, seed 3 | 112.65 | 127.44 | 96.39 | 148.43 | 0 violations | 63 pairs, 0 fail | 65178 | 47554 | 58 | 99.8% min | 84.4% min |
| A, seed 4 | 110.50 | 125.91 | 101.73 | 126.76 | 0 violations | 63 pairs, 0 fail | 65178 | 47554 | 72 | 99.6% min | 83.0% min |
| B, seed 1 | 102.86 | 135.34 | 90.00 (miss) | 110.71 (miss) | 0 violations | 63 pairs, 0 fail | 65154 | 47970 | 256 | 99.6% min | 84.2% min |
| B, seed 2 | routing, 20,836 overused wires after 14,981 s of router1 when stopped | | | | | | | | | 97.1% min | 80.3% min |
| B, seed 3 | routing, 21,834 overused wires after 15,097 s of router1 when stopped | | | | | | | | | 100.0% min | 84.2% min |
| B, seed 4 | 100.41 | 148.57 | 88.11 (miss) | 120.69 (miss) | 0 violations | 63 pairs, 0 fail | 65154 | 47970 | 216 | 97.8% min | 89.5% min |

Seeds 2, 3 and 4 of variant A meet every clock and hold, the committed
seed 2 among them, and every run of variant A kept its 63 routed crossings
within their bounds. Seed 1 of variant A misses tx_clk by 4.7%. Every seed
of both variants legalised. Seeds 1 and 4 of variant B routed in 14,679
and 12,135 s of router1. Both meet core_clk and tx_clk and miss state_clk
(90.00 MHz with a negative slack under 1 ps, and 88.11 MHz) and RX 6
(110.71 and 120.69 MHz), and seed 4 also RX 7 (124.16 MHz). Seeds 2 and 3
of variant B had not finished routing when the round was stopped, so their
clocks are not known, and their shares in the table below come from the
pre-route report.

The results of the earlier netlists are given in the following table for
comparison, in MHz (2dec85a from the record of that round, commit a97a711
of this file, and efc8777 from runs/pnr-readback-chain.md, section 5).

| Run       | core, efc8777 | core, 2dec85a | tx, efc8777 | tx, 2dec85a | state, efc8777 | state, 2dec85a | RX worst, efc8777 | RX worst, 2dec85a |
|-----------|--------------:|--------------:|------------:|------------:|---------------:|---------------:|------------------:|------------------:|
| A, seed 1 | 91.46         | 109.57        | 109.40      | 123.55      | 92.66          | 96.66          | 136.39            | 123.58            |
| A, seed 2 | 99.60         | 105.64        | 102.87      | 119.49      | 92.59          | 98.46          | 126.77            | 127.29            |
| A, seed 3 | 98.02         | stalled       | 96.51       | stalled     | 94.02          | stalled        | 124.89            | stalled           |
| A, seed 4 | 96.19         | 102.64        | 109.76      | 137.72      | 91.58          | 97.66          | 132.36            | 130.34            |
| B, seed 1 | not routed    | stalled       | not routed  | stalled     | not routed     | stalled        | not routed        | stalled           |
| B, seed 2 | 101.10        | 102.56        | 121.02      | 135.89      | 93.34          | 89.75          | 134.17            | 123.55            |
| B, seed 3 | 85.84         | 109.99        | 136.02      | 137.21      | 89.31          | 87.88          | 120.82            | 124.19            |
| B, seed 4 | not routed    | not routed    | not routed  | not routed  | not routed     | not routed     | not routed        | not routed        |

The share of the cells of each shell instance inside its region is given
in the following table in percent, for the bound and for the following
cells. The regions and the bound cells come from flow/floorplan.py for both
variants alike.

| Instance | Cells | A, seed 1 | A, seed 2 | A, seed 3 | A, seed 4 | B, seed 1 | B, seed 2 | B, seed 3 | B, seed 4 |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|
| counter_node_left | bound | 98.2 | 99.4 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| counter_node_left | following | 97.0 | 97.1 | 97.5 | 97.2 | 97.7 | 97.7 | 97.7 | 97.7 |
| counter_node_right | bound | 100.0 | 100.0 | 100.0 | 99.6 | 99.6 | 97.1 | 100.0 | 97.8 |
| counter_node_right | following | 85.8 | 83.5 | 85.5 | 83.0 | 88.1 | 90.7 | 94.0 | 90.4 |
| egress[0] | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[0] | following | 99.5 | 100.0 | 99.5 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[1] | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[1] | following | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[2] | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[2] | following | 98.9 | 96.7 | 98.9 | 94.8 | 100.0 | 100.0 | 99.5 | 100.0 |
| egress[3] | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[3] | following | 99.5 | 99.5 | 100.0 | 98.9 | 100.0 | 99.5 | 99.5 | 100.0 |
| egress[4] | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[4] | following | 88.7 | 89.4 | 87.9 | 91.0 | 90.5 | 89.2 | 94.1 | 93.0 |
| egress[5] | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[5] | following | 100.0 | 100.0 | 87.0 | 89.9 | 85.3 | 100.0 | 100.0 | 100.0 |
| egress[6] | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[6] | following | 84.4 | 86.3 | 100.0 | 100.0 | 84.2 | 80.3 | 84.2 | 92.1 |
| egress[7] | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[7] | following | 98.9 | 84.4 | 84.4 | 84.4 | 100.0 | 98.9 | 98.9 | 99.5 |
| host_interface | bound | 100.0 | 99.9 | 99.8 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| host_interface | following | 98.5 | 98.7 | 98.7 | 98.8 | 99.0 | 99.1 | 99.1 | 99.0 |
| port[0] | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| port[0] | following | 96.3 | 96.7 | 97.3 | 96.5 | 94.1 | 93.1 | 93.7 | 92.7 |
| port[1] | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| port[1] | following | 95.6 | 96.9 | 96.7 | 96.3 | 88.2 | 91.3 | 88.6 | 90.6 |
| port[2] | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| port[2] | following | 99.7 | 99.9 | 99.1 | 99.9 | 99.9 | 100.0 | 99.6 | 100.0 |
| port[3] | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| port[3] | following | 97.1 | 97.4 | 97.4 | 95.7 | 100.0 | 99.7 | 99.9 | 100.0 |
| port[4] | bound | 100.0 | 100.0 | 100.0 | 99.9 | 100.0 | 99.9 | 100.0 | 100.0 |
| port[4] | following | 98.2 | 96.1 | 97.7 | 96.9 | 95.8 | 95.2 | 93.7 | 92.1 |
| port[5] | bound | 100.0 | 100.0 | 100.0 | 99.8 | 100.0 | 100.0 | 100.0 | 100.0 |
| port[5] | following | 99.9 | 99.5 | 96.8 | 95.9 | 96.0 | 98.8 | 98.8 | 99.4 |
| port[6] | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| port[6] | following | 93.0 | 98.6 | 100.0 | 99.9 | 91.2 | 93.7 | 95.1 | 89.5 |
| port[7] | bound | 99.9 | 99.9 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| port[7] | following | 94.0 | 93.5 | 93.7 | 95.1 | 98.5 | 96.0 | 98.1 | 98.2 |
| sram_ctrl | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| sram_ctrl | following | 90.5 | 81.0 | 90.5 | 90.5 | 90.5 | 90.5 | 85.7 | 90.5 |

## 4 Worst paths

The report excerpt of the committed seed of variant A (flow/pnr.sh,
build/pnr-a-seed2/excerpt.md) gives the following clocks and hold line.

| Clock        | Target (MHz) | Achieved (MHz) | Slack (ns) |
|--------------|-------------:|---------------:|-----------:|
| core_clk     | 100.00       | 104.87         | 0.464      |
| tx_clk       | 125.00       | 125.66         | 0.042      |
| state_clk    | 90.00        | 98.89          | 0.999      |
| rgmii_rxc[0] | 125.00       | 143.66         | 1.039      |
| rgmii_rxc[7] | 125.00       | 144.97         | 1.102      |

    Hold check (nextpnr, after routing): 0 violations, PASS.
    io_registers: pnr-a-seed2: PASS, 185 pins of 12 ports registered in their I/O cells

The worst path of each clock in the runs of variant A is given in the
following table.

| Run | Clock | Delay (ns) | Levels | From | To |
|-----|-------|-----------:|-------:|------|----|
| A, seed 1 | tx_clk    | 8.391  | 6  | egress[0].port_down_sync | port[1] other_queue.read_pointer (clock enable) |
| A, seed 2 | tx_clk    | 7.958  | 6  | egress[0] merge pick_other | port[1] other_queue.read_pointer |
| A, seed 2 | state_clk | 10.112 | 10 | state_engine.word_print | state_engine.decide_pending |
| A, seed 2 | core_clk  | 9.536  | 9  | port[2] header FIFO write pointer, synchronized | port[0] header FIFO read pointer |
| A, seed 2 | RX 0      | 6.961  | 9  | port[0] mac.frame_valid | port[0] parser.arp_bad |
| A, seed 3 | state_clk | 10.375 | 12 | state_engine.d0_words | state_engine.decide.c_way_expired |
| A, seed 4 | tx_clk    | 7.942  | 6  | egress[0].port_down_sync | port[1] other_queue.read_pointer |
| A, seed 4 | RX 0      | 7.889  | 4  | port[0] mac.frame_data | port[0] parser.arp_bad |

The output slots and the parser windows moved off the worst paths. The tx
paths now end at the read pointer of the bypass stream queue of port 1,
from the discard and pick decision of the egress merge of port 0, whose
registers lie 30 to 40 rows from those of the queue (at (22,60) and (6,73)
against (8,33) and (7,35) on seed 1), so routing is 6.92 ns of the 8.39 ns.
Both instances sit in ports_left, which holds four ports and four egress
ports, 50 by 64 tiles, and their cells are not kept near each other inside
it. Seed 1 misses tx_clk by 4.7%, and seeds 2 and 4 meet it by 0.042 and
0.058 ns. The RX paths keep 0.111 ns or more, the worst now the ARP field
check of the parser. state_clk keeps 7 to 13% of margin in variant A, and
core_clk 4.4 to 12.7%, its worst paths through the header FIFO pointers.

Seeds 1 and 4 of variant B, the two routed at the end of the round, miss
state_clk and RX 6 on the same paths. The worst paths of seed 4 are given
in the following table. On seed 1 the state path takes 11.111 ns and the
RX 6 path 9.033 ns.

| Clock     | Delay (ns) | Levels | From | To |
|-----------|-----------:|-------:|------|----|
| state_clk | 11.350     | 36     | request FIFO read-side reset, at (56,8) | state_engine.counters.live[7], at (20,7) |
| RX 6      | 8.286      | 3      | port[6] descriptor FIFO pointer synchronizer | port[6] rx_counters buffer full step |
| RX 7      | 8.054      | 5      | port[7] parser.frame_good | port[7] header FIFO write, counted |
| core_clk  | 9.959      | 6      | host_interface.loader.last_rule | rule_engines.engine[3].search.issue_free |

All three misses are routing, 8.75, 7.35 and 6.76 ns of them. The state
path leaves the request FIFO at (66,63), where the state engine takes the
request, and runs to the live counters of the state engine,
which were placed at (20,7) beside the host read chain, then through a
32-bit carry chain. The RX paths run from the header FIFO write of a port
to the counters of its ingress buffer, 46 rows apart inside ports_right.
Each has a fix that keeps its behaviour: the request count registered
before it leaves the state engine, and the buffer full event registered
before the counter. Neither was made in this round.

The placements of the committed seed are drawn in
runs/img/pnr-a-f4a25b9-seed2.png and runs/img/pnr-b-f4a25b9-seed2.png, the
second after placement only, since that run did not finish routing.

## 5 Placement stalls

The strict legalisation of the static placer has stopped making progress
on some seeds of the recent netlists, and flow/pnr.sh ends such a run after
1,800 s without a change of its log. It stopped seed 1 of variant A of
f631668 and seed 1 of variant B of 2c92226. The release rounds since are
given in the following table, eight seeds each.

| Netlist and floorplan                 | Stalled seeds   | Legalised |
|---------------------------------------|-----------------|----------:|
| 2dec85a                               | A 3, B 1        | 6 of 8    |
| 081b9fd, output slots bound           | A 1, A 2, A 4   | 5 of 8    |
| 081b9fd, output slots following (f4a25b9) | none        | 8 of 8    |

The legaliser of the static placer (common/place/placer_static.cc of
nextpnr) places the largest macros first and searches for each cell
at random positions around its solver position, widening the radius up to
the whole device. A cluster, such as a LUT with the flip-flop it feeds, may
only take bels whose occupants are neither in a cluster nor bound strongly,
every placed cluster is bound strongly, and its flip-flop must lie inside
its region. The search loop of one cell has no exit, so a cluster that finds
no legal site left in its region keeps the placer in the loop. The new
bound flip-flops of the output slots added 592 cells to each port region,
whose logic sites were already 62% taken by following cells in variant A.

On the netlists of 2dec85a, unbinding the flip-flops fed by a LUT let seed
3 of variant A legalise in under 3 minutes but not seed 1 of variant B
(stopped after 16 minutes), seed 1 of variant B legalised without the
regions in under 10 minutes, and binding the shell LUT RAMs as well stalled
seeds 1 and 2 of variant A for over 15 minutes. Section 2 gives the three
placements of 081b9fd. The regions and their fill are part of the cause,
the exact cell that holds the loop is not known, and a later netlist can
stall again. The seed of a release run is never changed to avoid a stall.

## 6 Routing time of variant B

Router1 took 2,243 to 3,536 s for variant A, and 12,135 and 14,679 s for
seeds 4 and 1 of variant B. The other seeds of variant B were still routing when the round
was stopped, as given in the following table, with the overused wires an
hour before the stop for comparison.

| Run | Router1 time at the stop (s) | Overused wires at the stop | An hour earlier |
|---|---:|---:|---:|
| B, seed 2 | 14,981 | 20,836 | 33,565 |
| B, seed 3 | 15,097 | 21,834 | 36,800 |

The runs of variant A went from 17,000 overused wires to none in about
350 s, while seed 1 of variant B took over an hour for the same fall.
Whether seeds 2 and 3 would have routed within the 21,600 s limit of
flow/pnr.sh is not known.

Variant B routes more slowly than variant A with router1 (section 3). To
find where, the netlist of efc8777 was placed on seed 1 with the shell
regions and routed by router2 on three threads with its congestion maps
written after each iteration, as in runs/pnr-readback-chain.md, section 1.
Its overused wires per iteration are given in the following table beside
variant A of f631668.

| Iteration | A, f631668 | B, efc8777 |
|----------:|-----------:|-----------:|
| 1         | 92,616     | 93,288     |
| 3         | 39,914     | 43,698     |
| 5         | 25,928     | 31,279     |
| 6         |            | 30,138     |
| 7         | 22,977     | 30,279     |
| 9         | 23,732     | 33,180     |
| 11        |            | 37,028     |

Router2 diverged after iteration 6, as it did for variant A. Of the 67,046
summed overuse of iteration 5, the rule engines held 33,060 (49%), against
28,765 of 61,996 (46%) in variant A of d1fa361 before the read-back chain.
Their largest groups are given in the following table.

| Net group of the rule engines                  | Overuse, iteration 5 |
|------------------------------------------------|---------------------:|
| lane rule_word (registered rule of each lane)  | 6,770                |
| group data_fanout_copy (lane write data)       | 4,482                |
| engine compare_header (header at the compare)  | 4,462                |
| lane ram_landing (RAM word, landing register)  | 4,004                |
| lane ram_data (block RAM output)               | 3,514                |

Variant B has four engines of four lanes where variant A has two of eight,
so it holds twice the compare headers and request paths for the same 16
lanes, and each engine's group of four lanes takes its own copy of the
write data. By coordinate the overuse was spread over x 32 to 95 and y 16 to
55, the centre of the device between and above the port regions, with no
single hot spot. No change was made for it in this revision, since the RTL
of the release runs was fixed first.

## 7 Not checked

Variant A meets every clock and hold on the committed seed 2 and on seeds 3
and 4, so it meets the release condition of the committed seed and one
other seed. Variant B does not: seeds 1 and 4 miss state_clk and RX 6, and
seeds 2 and 3 had not finished routing when the round ended, so the
committed seed of variant B has no routed result at f4a25b9. The latency
bound of specification 10.4 is not met by derivation in variant B, and no
RTL change of this round addresses it. The hold check covers register paths
inside one clock only (runs/hold-check.md), and no I/O path is timed by
nextpnr. The runs shared the machine with the test suite, a coverage run and
other simulations, so their run times are not those of a run alone. Every
routed run was packed, and no bitstream was loaded into a device.
