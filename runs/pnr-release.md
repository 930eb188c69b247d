# Release place and route of 96cf25c

## 1 Cause and fix

The release round of 081b9fd with the floorplan of f4a25b9 (section 6)
met every clock of variant A on seeds 2, 3 and 4 and left two misses in
variant B, both on seeds 1 and 4:

- state_clk (90.00 MHz with a slack under 1 ps below zero, and 88.11 MHz),
  from the read-side reset of the request FIFO through the request count
  (take_lookup) into a 32-bit live counter of the state engine. The counter
  was placed at (20,7) beside the host read chain and the FIFO near (61,64),
  so 4.74 ns of the 11.11 ns path was one net and the carry chain added
  about 1.6 ns after it.
- RX 6 (110.71 and 120.69 MHz) and on seed 4 RX 7 (124.16 MHz), from the
  room flag of the descriptor FIFO through the header FIFO write into the
  step register of the rx_buffer_full counter of the ingress buffer, placed
  46 rows from the write side (8.10 ns of routing in 9.03 ns).

Commit 96cf25c registers both event sources before the counters, without
changing any count:

- state_counters.v takes its 16 event bits into a register before the
  adders, so the request count and the carry chains fall in separate
  cycles. An event in the cycle before a snapshot lands in the new
  interval, as in the counter banks of the ports.
- ingress_write.v registers the buffer full event before it leaves the
  unit. With the step register of the counter bank it now crosses the
  distance in two register stages.

unit.state_engine (826.1 s) and unit.state_engine_words (155.8 s) pass on
96cf25c, unit.state_engine_latency fails with its listed figure (1,538.3 ns
in variant B, unchanged), and unit.ingress_buffer (22.6 s) and
unit.rx_port (3.1 s) pass, each run by tests/run_tests.py --only.
Synthesis took 325 s for variant A (47,570 flip-flops, 16 more) and 315 s
for variant B (47,986).

## 2 Per-port bands, tried and withdrawn

In the round of 081b9fd the cells of one port spread over up to 46 rows of
its side's region, and the header FIFO write of a port set the RX clock of
variant B. Commit d551c5a gave each port and its egress a band of 16 rows
of its side, in the order of their pins (port_0 y 31 to 46 down to port_3
y 79 to 94, and port_4 to port_7 alike on the right), and left the counter
nodes the whole side. The bands of ports 1 and 5 hold no block RAM site,
so the five DP16KD of each of these ports followed by wirelength. The
netlists of 96cf25c were placed and routed with these bands on seeds 1 to
4 of both variants, side by side with seeds 1 to 4 of variant B on the
floorplan of f4a25b9.

The bands made router1 converge faster in variant B. After about 4,200 s
of router1 the four banded runs of variant B had 12,115 to 56,176 arcs
left to route, against 91,796 and 97,541 for seeds 2 and 3 with one region
per side, which were stopped then.
They stopped two seeds of variant A in the strict legalisation, however,
and cost timing where a port's logic talks to the core or to another port.
Seeds 3 of both variants routed in 95 minutes and missed core_clk and
tx_clk:

| Run (bands, 96cf25c) | core (100) | tx (125) | state (90) | RX worst (125) | Hold | Following inside |
|---|---:|---:|---:|---:|---|---:|
| A, seed 1 | stalled in strict legalisation, stopped after 40 min | | | | | |
| A, seed 2 | stalled in strict legalisation, stopped after 40 min | | | | | |
| A, seed 3 | 92.57 (miss) | 107.20 (miss) | 102.26 | 148.81 | 0 violations | 54.0% min |
| A, seed 4 | stopped with 3,513 arcs left after 5,207 s of router1 | | | | | 68.3% min |
| B, seed 1 | stopped with 22,962 arcs left after 5,100 s | | | | | 72.7% min |
| B, seed 2 | stopped with 50,028 arcs left after 5,108 s | | | | | 71.6% min |
| B, seed 3 | 93.42 (miss) | 123.00 (miss) | 99.57 | 149.12 | 0 violations | 71.9% min |
| B, seed 4 | stopped with 19,670 arcs left after 5,195 s | | | | | 71.3% min |

The worst core_clk path of variant A runs from the header FIFO read pointer
of port 0 in its band at y 41 through the pick of rule engine 0 at
(28,71), in the band of port 3, and the credits of verdict_order back into
the FIFO, 10.80 ns with 2.30 ns of logic. The rule engines and the verdict
order unit serve several ports, and the bands pull their ends 30 rows
apart. The worst tx_clk path of variant A runs from the read side of port
7 (y 84) to the merge of egress 5 (y 52) and back, 9.33 ns, because in
variant A egress p sends the default stream of port p XOR 2, two bands
away. Up to 46% of the following cells of an egress instance were placed
outside its band. The bands were withdrawn (a9aad2f), and the release runs
below use the regions of f4a25b9. The RX and state_clk paths of variant B
were instead taken off the counters by the RTL change of 96cf25c (section
1). The runs stopped early were ended by hand once seeds 3 had shown the
misses, to free their cores for the runs with one region per side.

## 3 Runs

The netlists of 96cf25c were synthesized once per variant and placed and
routed on seeds 1 to 4 with the regions of f4a25b9, eight runs side by
side, each on a core of its own, from a checkout of 96cf25c with an empty
build folder:

    flow/pnr.sh A full N
    flow/pnr.sh B full N

The results of variant A are given in the following table, with the
achieved frequency of each clock in MHz against the target in its header,
the worst RX clock of the eight, the hold and crossing checks of the log,
the logic cells and flip-flops after packing, the time of the whole run and
the lowest share of a shell instance inside its region
(scripts/flow_seed_table.py). Every routed run was packed by ecppack
inside flow/pnr.sh.

| Run | core (100) | tx (125) | state (90) | RX worst (125) | Hold | Crossings | Logic cells | Flip-flops | Run time (min) | Bound inside | Following inside |
|---|---:|---:|---:|---:|---|---|---:|---:|---:|---:|---:|
| A, seed 1 | 108.47 | 136.57 | 100.28 | 133.62 | 0 violations | 63 pairs, 0 fail | 65164 | 47570 | 70 | 98.8% min | 81.4% min |
| A, seed 2 | 111.62 | 126.95 | 101.41 | 140.63 | 0 violations | 63 pairs, 0 fail | 65164 | 47570 | 85 | 99.6% min | 83.8% min |
| A, seed 3 | 111.35 | 127.08 | 98.60 | 135.06 | 0 violations | 63 pairs, 0 fail | 65164 | 47570 | 50 | 98.2% min | 80.3% min |
| A, seed 4 | 106.73 | 132.75 | 89.03 (miss) | 121.92 (miss) | 0 violations | 63 pairs, 0 fail | 65164 | 47570 | 59 | 98.8% min | 80.3% min |

Seeds 1, 2 and 3 of variant A meet every clock and hold, the committed
seed 2 among them, so variant A meets the release condition of the
committed seed and one other seed at 96cf25c. Seed 4 misses state_clk
(89.03 MHz) and RX 0 (121.92 MHz). Every run has no hold violation, keeps
its 63 routed crossings within their bounds and has its 185 RGMII and SRAM
pins registered in their I/O cells. The changes of 96cf25c touch no worst
path of variant A, so its differences from the round of 081b9fd (section
6) are those of a new placement: seed 1 now meets tx_clk and seed 4 misses
state_clk and RX 0.

The share of the cells of each shell instance inside its region is given
in the following table in percent, for the bound and for the following
cells.

| Instance | Cells | A, seed 1 | A, seed 2 | A, seed 3 | A, seed 4 |
|---|---|---:|---:|---:|---:|
| counter_node_left | bound | 98.8 | 100.0 | 100.0 | 98.8 |
| counter_node_left | following | 96.4 | 97.3 | 97.4 | 96.8 |
| counter_node_right | bound | 100.0 | 99.6 | 98.2 | 100.0 |
| counter_node_right | following | 88.1 | 87.2 | 89.8 | 88.6 |
| egress[0] | bound | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[0] | following | 99.5 | 100.0 | 100.0 | 100.0 |
| egress[1] | bound | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[1] | following | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[2] | bound | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[2] | following | 99.2 | 98.9 | 100.0 | 84.4 |
| egress[3] | bound | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[3] | following | 86.8 | 100.0 | 96.2 | 87.3 |
| egress[4] | bound | 100.0 | 99.6 | 100.0 | 100.0 |
| egress[4] | following | 88.9 | 84.4 | 83.9 | 84.7 |
| egress[5] | bound | 100.0 | 99.6 | 100.0 | 100.0 |
| egress[5] | following | 100.0 | 84.0 | 100.0 | 84.0 |
| egress[6] | bound | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[6] | following | 83.6 | 100.0 | 84.2 | 80.3 |
| egress[7] | bound | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[7] | following | 81.4 | 83.8 | 80.3 | 100.0 |
| host_interface | bound | 100.0 | 100.0 | 100.0 | 99.9 |
| host_interface | following | 98.9 | 99.1 | 98.9 | 99.0 |
| port[0] | bound | 100.0 | 100.0 | 100.0 | 100.0 |
| port[0] | following | 96.8 | 96.6 | 96.1 | 96.5 |
| port[1] | bound | 100.0 | 100.0 | 100.0 | 100.0 |
| port[1] | following | 96.4 | 94.3 | 95.5 | 95.3 |
| port[2] | bound | 100.0 | 100.0 | 100.0 | 100.0 |
| port[2] | following | 99.0 | 99.9 | 97.3 | 99.9 |
| port[3] | bound | 100.0 | 100.0 | 100.0 | 99.9 |
| port[3] | following | 93.3 | 95.7 | 97.2 | 96.9 |
| port[4] | bound | 100.0 | 100.0 | 100.0 | 100.0 |
| port[4] | following | 96.1 | 97.3 | 94.7 | 95.0 |
| port[5] | bound | 100.0 | 100.0 | 100.0 | 100.0 |
| port[5] | following | 100.0 | 94.3 | 99.9 | 95.7 |
| port[6] | bound | 100.0 | 100.0 | 99.9 | 100.0 |
| port[6] | following | 94.5 | 100.0 | 93.2 | 92.3 |
| port[7] | bound | 100.0 | 100.0 | 100.0 | 100.0 |
| port[7] | following | 97.8 | 96.6 | 96.0 | 99.9 |
| sram_ctrl | bound | 100.0 | 100.0 | 100.0 | 100.0 |
| sram_ctrl | following | 90.5 | 90.5 | 90.5 | 81.0 |

The four runs of variant B placed in about 13 minutes and were stopped
after about 3,450 s of router1, when it was clear that none could finish
before the end of the working session. They had the following numbers of
arcs left to route, against 60,000 to 87,000 for the runs of 081b9fd at
3,500 s, which then took 12,135 to 14,679 s or did not finish.

| Run | Router1 time (s) | Arcs left |
|---|---:|---:|
| B, seed 1 | 3,444 | 111,145 |
| B, seed 2 | 3,437 | 92,818 |
| B, seed 3 | 3,428 | 101,164 |
| B, seed 4 | 3,555 | 123,830 |

Variant B therefore has no routed result at 96cf25c, and whether the
registered events close its state_clk and RX misses is not known. Its
latest routed results remain those of 081b9fd (section 6).

## 4 Worst paths

The worst path of each failing or thin clock in the runs of variant A is
given in the following table.

| Run | Clock | Delay (ns) | Levels | From | To |
|-----|-------|-----------:|-------:|------|----|
| A, seed 1 | RX 0      | 7.484  | 8  | port[0] parser.position_next | port[0] parser.arp_bad |
| A, seed 2 | tx_clk    | 7.877  | 6  | port[1] read_side.confirmed_next | port[1] other_queue.read_pointer |
| A, seed 2 | state_clk | 9.861  | 9  | state_engine.word_print | state_engine.want |
| A, seed 3 | tx_clk    | 7.869  | 7  | port[0] read_side.pair_index | port[0] read_side.pair_drop |
| A, seed 3 | state_clk | 10.142 | 10 | state_engine.word_good | state_engine.decide_pending |
| A, seed 4 | state_clk | 11.232 | 9  | state_engine.waiting_any | state_engine.winner_valid |
| A, seed 4 | RX 0      | 8.202  | 4  | port[0] mac.frame_data | port[0] parser.arp_bad (synchronous reset) |

The state_clk miss of seed 4 runs from the registered waiting flag of the
state engine at (72,71) through the write arbitration of the bank at
(93,35), the winner logic at (68,48) and the key ways at (97,47) into the
winner flag, 9.21 ns of routing in 11.23 ns. The state engine has no region
and spreads over the middle of the device, so its grant chain crosses it
twice. The RX 0 miss of seed 4 and the worst RX path of every seed end at the
ARP check of the parser (arp_bad) of port 0 or 1, whose synchronous reset
is decoded from the MAC data, 2.67 ns away on seed 4 inside ports_left. Both are candidates for
a register stage before the next round, as is the tx_clk path of seed 3
into the drop decision of an ingress buffer read side (0.131 ns).

The placement of the committed seed of variant A is drawn in
runs/img/pnr-a-96cf25c-seed2.png, and that of variant B in
runs/img/pnr-b-96cf25c-seed2.png after placement only, since its routing
was stopped.

## 5 Placement stalls

The strict legalisation of the static placer has stopped making progress
on some seeds of the recent netlists, and flow/pnr.sh ends such a run after
1,800 s without a change of its log. The release rounds are given in the
following table, eight seeds each.

| Netlist and floorplan                          | Stalled seeds   | Legalised |
|------------------------------------------------|-----------------|----------:|
| 2dec85a                                        | A 3, B 1        | 6 of 8    |
| 081b9fd, output slots bound                    | A 1, A 2, A 4   | 5 of 8    |
| 081b9fd, output slots following (f4a25b9)      | none            | 8 of 8    |
| 96cf25c, per-port bands (d551c5a)              | A 1, A 2        | 6 of 8    |
| 96cf25c, regions of f4a25b9                    | none            | 8 of 8    |

The legaliser of the static placer (common/place/placer_static.cc of
nextpnr) searches for each cell at random positions around its solver
position without an exit, and a cluster whose flip-flop is bound finds no
legal site once its region is locally full. The bands of d551c5a cut each
side into four regions of 16 rows with the same fill, and two seeds of
variant A stopped there. The exact cell that holds the loop is not known,
and a later netlist can stall again. The seed of a release run is never
changed to avoid a stall.

## 6 Earlier round of 081b9fd

The round of 081b9fd with the floorplan of f4a25b9 is recorded in full in
this file at commit 8a388fb. Its results are given in the following table
beside those of 96cf25c, in MHz.

| Run       | core, 081b9fd | core, 96cf25c | tx, 081b9fd | tx, 96cf25c | state, 081b9fd | state, 96cf25c | RX worst, 081b9fd | RX worst, 96cf25c |
|-----------|--------------:|--------------:|------------:|------------:|---------------:|---------------:|------------------:|------------------:|
| A, seed 1 | 104.41        | 108.47        | 119.18 (miss) | 136.57    | 98.71          | 100.28         | 129.92            | 133.62            |
| A, seed 2 | 104.87        | 111.62        | 125.66      | 126.95      | 98.89          | 101.41         | 143.66            | 140.63            |
| A, seed 3 | 112.65        | 111.35        | 127.44      | 127.08      | 96.39          | 98.60          | 148.43            | 135.06            |
| A, seed 4 | 110.50        | 106.73        | 125.91      | 132.75      | 101.73         | 89.03 (miss)   | 126.76            | 121.92 (miss)     |
| B, seed 1 | 102.86        | stopped       | 135.34      | stopped     | 90.00 (miss)   | stopped        | 110.71 (miss)     | stopped           |
| B, seed 2 | not finished  | stopped       | not finished | stopped    | not finished   | stopped        | not finished      | stopped           |
| B, seed 3 | not finished  | stopped       | not finished | stopped    | not finished   | stopped        | not finished      | stopped           |
| B, seed 4 | 100.41        | stopped       | 148.57      | stopped     | 88.11 (miss)   | stopped        | 120.69 (miss)     | stopped           |

In that round seeds 1 and 4 of variant B took 14,679 and 12,135 s of
router1, and seeds 2 and 3 were stopped at 20,836 and 21,834 overused
wires after about 15,000 s. Half of the congestion of variant B lies in the
rule engines, whose four engines of four lanes hold twice the compare
headers and request paths of variant A (runs/pnr-readback-chain.md and this
file at 8a388fb, section 6).

## 7 Not checked

Variant B has no routed run at 96cf25c, so the release condition is met
by variant A only, and the effect of the registered events on the
state_clk and RX misses of variant B is not known. The runs of variant B
were stopped because router1 needs 12,000 s or more for variant B on this
machine, which did not fit the rest of the working session after the
banded round (section 2) had taken its first hour and a half. The bands
were judged on one routed seed per variant.

The RTL changes merged after 96cf25c (the latency changes of the rule
engine merge and the state bank, the host-side and state-side fixes of the
interface review, and the SRAM output enables and clock phase) were not
placed or routed, so no figure of this record holds for them. The hold
check covers register paths inside one clock only (runs/hold-check.md),
and no I/O path is timed by nextpnr. The runs shared the machine with the
test suite and other simulations, so their run times are not those of a
run alone. Every routed run was packed, and no bitstream was loaded into a
device.
