# Release place and route of 2678b6a

## 1 Netlists

The release round of 6e2bee7 (section 6) met every clock and hold of
variant A on seed 3 only. Seed 1 missed tx_clk on nine LUT levels from the
tail index of an ingress read side into the pairing compare, seed 4 missed
state_clk on the grant chain of the state engine, the committed seed 2
stalled in the strict legalisation of the static placer, and variant B did
not finish routing. Two rounds followed, each from a clean clone with an
empty build folder.

- 138e944 starts the pairing compare of the ingress read side at a
  registered unpaired flag instead of a compare of the tail and pair
  indices, registers the pressing flag of the state bank from the next
  value of the waiting holders, and takes the winner flag of the state
  engine from two ready reductions made ahead of the bank grant. The
  three changes keep every cycle. The floorplan lets the flip-flops fed
  by a carry chain or a LUT RAM follow their cluster (section 5).
- 2678b6a registers the compare of the fixed ARP bytes of the header
  parser before it sets arp_bad. At 138e944 the ARP check failed an RX
  clock on every seed (section 4).

unit.ingress_buffer checks in every cycle that the unpaired count equals
the distance of the tail and pair indices, and fails on a copy whose count
misses the step of a dropped frame. unit.state_engine and
unit.state_engine_latency print the same lines on the RTL of 6e2bee7 and
138e944, so the latencies and bank figures of the state engine are
unchanged. unit.rx_port passes at 2678b6a and fails on a copy in which
arp_bad is never set.

The commit after 2678b6a writes the arp_miss register of the parser with
an if statement, so that the planted fault F13 finds its original line
again (runs/test-suite.md, section 12). The logic is the same, but yosys
maps it differently: the netlist of variant A has 98,868 cells against
98,812, and its content differs beyond the source attributes. The routed
runs of this record are those of the netlists of 2678b6a and were not
repeated for that commit.

The sizes of the netlists are given in the following table.

| Commit  | Variant | Synthesis (s) | LUT4   | Flip-flops | DP16KD |
|---------|---------|--------------:|-------:|-----------:|-------:|
| 6e2bee7 | A       | 604           | 42,530 | 47,663     | 126    |
| 6e2bee7 | B       | 581           | 42,456 | 48,070     | 126    |
| 138e944 | A       | 658           | 42,763 | 47,733     | 126    |
| 138e944 | B       | 620           | 42,586 | 48,140     | 126    |
| 2678b6a | A       | 672           | 42,692 | 47,741     | 126    |
| 2678b6a | B       | 669           | 42,592 | 48,148     | 126    |

## 2 Runs

Each netlist was placed and routed on seeds 1 to 4 with the regions of
f4a25b9 and the binding rule of 138e944, eight runs side by side, each on
a core of its own, as make pnr-seeds runs them:

    taskset -c N flow/pnr.sh A full S
    taskset -c N flow/pnr.sh B full S

The test suite ran on the seven other cores (runs/test-suite.md, section
12). The four runs of variant B of 138e944 were stopped after about
6,200 s of router1, with 81,712 to 100,097 arcs left, when the netlist of
2678b6a was ready, so that both variants of one commit would be routed.
The results of variant A are given in the following table, with the
achieved frequency of each clock in MHz against the target in its header,
the worst RX clock of the eight, the hold and crossing checks of the log,
the logic cells and flip-flops after packing, the time of the whole run
and the lowest share of a shell instance inside its region
(scripts/flow_seed_table.py).

| Run | core (100) | tx (125) | state (90) | RX worst (125) | Hold | Crossings | Logic cells | Flip-flops | Run time (min) | Bound inside | Following inside |
|---|---:|---:|---:|---:|---|---|---:|---:|---:|---:|---:|
| A, seed 1 | 103.25 | 113.70 (miss) | 100.41 | 128.16 | 0 violations | 61 pairs, 0 fail | 65142 | 47669 | 86 | 98.5% min | 5.7% min |
| A, seed 2 | 109.66 | 129.03 | 96.90 | 121.60 (miss) | 0 violations | 61 pairs, 0 fail | 65142 | 47669 | 90 | 97.5% min | 7.0% min |
| A, seed 3 | 111.07 | 126.12 | 96.56 | 117.56 (miss) | 0 violations | 61 pairs, 0 fail | 65142 | 47669 | 119 | 97.3% min | 7.0% min |
| A, seed 4 | 112.44 | 137.42 | 96.04 | 142.94 | 0 violations | 61 pairs, 0 fail | 65142 | 47669 | 98 | 99.7% min | 7.0% min |
| B, seeds 1 to 4 | not finished, 94,894 to 136,237 arcs left after 5,196 to 5,306 s of router1 when this record was written | | | | | | | | | | |

The lowest following share is that of sram_ctrl, whose following cells
include the 72 pads and 72 I/O logic cells of the SRAM data pins on the
top edge, outside its region (section 3).

Seed 4 of variant A meets every clock and hold at 2678b6a. Seed 1
misses tx_clk (113.70 MHz) and the committed seed 2 misses RX 0 (121.60
MHz), and seed 3 misses RX 0 (117.56 MHz), so variant A does not meet
the release condition of the committed seed and one other seed. The four
runs of variant B had not finished router1 when this record was written. Every routed run has no
hold violation, keeps its 61 routed crossings within their bounds (58
pairs into a clock and 3 pin outputs) and has its 185 RGMII and SRAM pins
registered in their I/O cells, and was packed by ecppack inside
flow/pnr.sh.

At 138e944, seeds 1 to 4 of variant A met core_clk, tx_clk and state_clk
and missed an RX clock each, by 0.062 to 0.830 ns, with no hold violation
and 61 crossings within bounds on each.

## 3 Shares inside the regions

The share of the cells of each shell instance inside its region is given
in the following table in percent, for the bound and for the following
cells of the runs of 2678b6a.

| Instance | Cells | A, seed 1 | A, seed 2 | A, seed 3 | A, seed 4 |
|---|---|---:|---:|---:|---:|
| counter_node_left | bound | 98.5 | 99.4 | 97.3 | 100.0 |
| counter_node_left | following | 96.9 | 97.0 | 97.2 | 97.0 |
| counter_node_right | bound | 100.0 | 97.5 | 99.3 | 100.0 |
| counter_node_right | following | 89.8 | 87.4 | 83.2 | 84.7 |
| egress[0] | bound | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[0] | following | 100.0 | 100.0 | 100.0 | 99.5 |
| egress[1] | bound | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[1] | following | 87.6 | 99.0 | 100.0 | 99.5 |
| egress[2] | bound | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[2] | following | 99.2 | 98.4 | 91.4 | 99.5 |
| egress[3] | bound | 100.0 | 100.0 | 99.6 | 100.0 |
| egress[3] | following | 98.7 | 100.0 | 99.0 | 100.0 |
| egress[4] | bound | 99.2 | 100.0 | 100.0 | 100.0 |
| egress[4] | following | 86.3 | 82.2 | 83.7 | 86.0 |
| egress[5] | bound | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[5] | following | 100.0 | 99.5 | 100.0 | 100.0 |
| egress[6] | bound | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[6] | following | 78.5 | 99.5 | 91.1 | 78.7 |
| egress[7] | bound | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[7] | following | 78.6 | 79.1 | 77.5 | 84.9 |
| host_interface | bound | 100.0 | 99.8 | 99.9 | 99.7 |
| host_interface | following | 96.1 | 97.4 | 97.7 | 96.1 |
| port[0] | bound | 100.0 | 100.0 | 100.0 | 100.0 |
| port[0] | following | 97.0 | 94.9 | 97.3 | 98.6 |
| port[1] | bound | 100.0 | 100.0 | 100.0 | 100.0 |
| port[1] | following | 92.2 | 93.3 | 93.3 | 92.5 |
| port[2] | bound | 100.0 | 100.0 | 100.0 | 100.0 |
| port[2] | following | 97.7 | 93.8 | 92.5 | 90.4 |
| port[3] | bound | 100.0 | 100.0 | 100.0 | 100.0 |
| port[3] | following | 95.9 | 97.5 | 97.7 | 96.8 |
| port[4] | bound | 100.0 | 99.9 | 100.0 | 100.0 |
| port[4] | following | 96.0 | 96.8 | 96.8 | 97.8 |
| port[5] | bound | 100.0 | 100.0 | 100.0 | 100.0 |
| port[5] | following | 96.6 | 90.6 | 95.7 | 97.0 |
| port[6] | bound | 99.9 | 100.0 | 100.0 | 99.9 |
| port[6] | following | 93.8 | 99.9 | 96.7 | 93.0 |
| port[7] | bound | 100.0 | 100.0 | 100.0 | 100.0 |
| port[7] | following | 94.9 | 92.7 | 94.2 | 93.7 |
| sram_ctrl | bound | 99.7 | 99.7 | 100.0 | 100.0 |
| sram_ctrl | following | 5.7 | 7.0 | 7.0 | 7.0 |

Since 138e944 the flip-flops fed by carry chains and LUT RAMs are counted
with the following cells. With them, the following cells of the port
regions stay 91 to 100% inside per instance on every seed of 138e944,
against 84.6 to 100% at 6e2bee7.

## 4 Worst paths

The worst paths of the clocks of variant A at 138e944 are given in the
following table.

| Seed | Clock       | Delay (ns) | Levels | From                                  | To                          |
|-----:|-------------|-----------:|-------:|---------------------------------------|-----------------------------|
| 1    | state_clk   | 10.018     | 9      | state_engine.winner_valid             | state_engine.bank.search_overdue |
| 3    | state_clk   | 10.520     | 11     | state_engine.word_good                | state_engine.decide_pending |
| 3    | core_clk    | 9.820      | 8      | rule_engines.engine[1].search.grant   | port[6].header_fifo pointer synchronizer |
| 1    | rgmii_rxc[3] | 8.083     | 4      | port[3].rx_port.mac.frame_data        | port[3].rx_port.parser.arp_bad |
| 2    | rgmii_rxc[1] | 8.155     | 4      | port[1].rx_port.mac.frame_data        | port[1].rx_port.parser.arp_bad |
| 2    | rgmii_rxc[3] | 8.062     | 5      | port[3].ingress_buffer.desc_fifo write pointer | same register      |
| 3    | rgmii_rxc[3] | 8.830     | 4      | port[3].rx_port.mac.frame_data        | port[3].rx_port.parser.arp_bad |
| 4    | rgmii_rxc[3] | 8.522     | 4      | port[3].rx_port.mac.frame_data        | port[3].rx_port.parser.arp_bad |

The tx_clk paths of the pairing compare and the state_clk path from the
waiting flag into the winner flag left the lists: tx_clk reached 131.51 to
137.61 MHz and state_clk 95.06 to 100.12 MHz on all four seeds, against
123.50 and 86.90 MHz on the failing seeds of 6e2bee7. Every seed missed an
RX clock instead, five times on the ARP check of the parser. Yosys had put
the set of arp_bad on the LSR pin of its flip-flop, decoded from the data
byte, the window and the expected byte, so the flip-flop had a control
set that no other flip-flop shared. The legaliser placed it 30 to 40 tiles
from the compare, at (48,68) for a compare at (12,32) on seed 2, and the
LSR net took 2.66 to 3.49 ns of the 8.06 to 8.83 ns. 2678b6a registers
the compare first, so the LSR of arp_bad is now driven by a flip-flop,
and the compare ends in a flip-flop without a control set of its own.

The remaining RX miss of seed 2 runs from the write pointer of the
descriptor FIFO of port 3 through the frame-end decision into the write of
the header FIFO and back into the pointer, five levels with 6.77 ns of
routing in 8.06 ns. The descriptor FIFO lies at y 85 to 86 and the header
FIFO at y 52, because the four ports of one side share one region. This
path was not changed.

At 2678b6a the ARP check left the lists. The worst paths of the failing
clocks are given in the following table.

| Seed | Clock        | Delay (ns) | Levels | Routing (ns) | From                                   | To                                |
|-----:|--------------|-----------:|-------:|-------------:|----------------------------------------|-----------------------------------|
| 1    | tx_clk       | 8.795      | 8      | 6.67         | port[4].ingress_buffer.tx_counters step | port[4] read side, bypass drop logic |
| 2    | rgmii_rxc[0] | 8.224      | 8      | not read     | port[0].rx_port.parser check register   | port[0].rx_port.parser.frame_good |
| 3    | rgmii_rxc[0] | 8.506      | 8      | not read     | port[0].rx_port.parser check register   | port[0].rx_port.parser.frame_good |

The tx_clk path of seed 1 leaves the step register of the tx counters of
port 4 at (99,71), reaches (113,88) and returns through seven levels
spread over (108,81) to (113,84), so 6.67 ns of its 8.80 ns are routing.
It is not the pairing compare of 138e944 but a neighbouring cone of the
same read side, and it met 125 MHz on seeds 2 and 4 (129.03 and 137.42
MHz). The RX 0 path of seed 2 runs from the registered checks into the
frame_good decision of the parser, and so does that of seed 3. Neither
path was changed in this round.

The placement of the committed seed of both variants at 2678b6a is drawn
as used bels per tile, with the regions outlined, in
runs/img/pnr-a-2678b6a-seed2.png (routed) and
runs/img/pnr-b-2678b6a-seed2.png (placed, routing unfinished).

## 5 Legalisation with the cluster rule

Seed 2 of variant A of 6e2bee7 stalled in the strict legalisation of the
static placer with the regions and legalised without them (specification,
section 12.3). The legaliser of common/place/placer_static.cc of nextpnr
tries a cluster at random root positions around its solver position until
every member lands on a free site that its region allows, with no limit
on the attempts, and it refuses a position that holds a member of another
cluster. The cells of the netlist were listed by a pre-placement script
that names the driver of the data input of each bound flip-flop. Of the
bound flip-flops, 1,080 in the port regions and 1,052 in the host region
are fed by carry chains and 1,086 in the port regions by LUT RAMs, so they
belong to clusters that span several slices.

The same netlist and seed were placed with these flip-flops unbound, with
the regions and the command of flow/pnr.sh and --no-route:

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/synth-a/hcfw_top.json \
        --lpf constraints/hcfw_cabga554.lpf --lpf constraints/hcfw_clocks.lpf \
        --placer static --seed 2 --pre-place flow/floorplan.py --no-route

The placement ended in 18.5 minutes, with the strict legalisation done
within about 12 minutes of the start. The rule was adopted for both
variants in 138e944, and every seed of both variants of 138e944 and
2678b6a legalised, as given in the following table with the earlier
rounds.

| Netlist and floorplan                          | Stalled seeds   | Legalised |
|------------------------------------------------|-----------------|----------:|
| 2dec85a                                        | A 3, B 1        | 6 of 8    |
| 081b9fd, output slots bound                    | A 1, A 2, A 4   | 5 of 8    |
| 081b9fd, output slots following (f4a25b9)      | none            | 8 of 8    |
| 96cf25c, per-port bands (d551c5a)              | A 1, A 2        | 6 of 8    |
| 96cf25c, regions of f4a25b9                    | none            | 8 of 8    |
| 6e2bee7, regions of f4a25b9                    | A 2             | 7 of 8    |
| 6e2bee7, seed 2 of A, cluster flip-flops following | none        | 1 of 1    |
| 138e944, cluster flip-flops following          | none            | 8 of 8    |
| 2678b6a, cluster flip-flops following          | none            | 8 of 8    |

Two rounds without a stall do not show that no seed can stall. A cluster
of LUT and flip-flop within one slice keeps its bound flip-flop, and the
loop has no limit, so flow/pnr.sh still ends a run without progress after
30 minutes.

## 6 Earlier rounds

The rounds of 6e2bee7, 96cf25c and 081b9fd are recorded in full in this
file at commit c17b3ac. The results of variant A are given in the
following table beside those of 138e944, in MHz.

| Run       | core, 6e2bee7 | core, 138e944 | tx, 6e2bee7   | tx, 138e944 | state, 6e2bee7 | state, 138e944 | RX worst, 6e2bee7 | RX worst, 138e944 |
|-----------|--------------:|--------------:|--------------:|------------:|---------------:|---------------:|------------------:|------------------:|
| A, seed 1 | 101.91        | 107.64        | 123.50 (miss) | 131.51      | 93.69          | 99.82          | 132.80            | 123.72 (miss)     |
| A, seed 2 | stalled       | 107.20        | stalled       | 135.24      | stalled        | 100.12         | stalled           | 122.62 (miss)     |
| A, seed 3 | 102.21        | 101.83        | 135.21        | 133.94      | 102.91         | 95.06          | 141.30            | 113.25 (miss)     |
| A, seed 4 | 106.55        | 107.38        | 128.78        | 137.61      | 86.90 (miss)   | 96.23          | 136.52            | 117.34 (miss)     |

At 6e2bee7 no seed of variant B finished router1 in about 17,000 s
(17,921 to 66,691 arcs left). Its latest routed results are those of
081b9fd, where seeds 1 and 4 met core_clk and tx_clk and missed state_clk
(90.00 and 88.11 MHz) and RX 6 (110.71 and 120.69 MHz). At about 6,200 s
of router1, the runs of 6e2bee7 had 67,191 to 115,620 arcs left and those
of 138e944 81,712 to 100,097, so variant B still converges about three
times slower than variant A, whose runs of 138e944 finished router1 in
4,021 to 6,662 s. Half of the congestion of variant B lies in the rule
engines, whose four engines of four lanes hold twice the compare headers
and request paths of variant A (runs/pnr-readback-chain.md).

## 7 Not checked

Every seed of variant B of 2678b6a was still in router1 when this record
was written, so variant B has no result, and no seed of it has been routed
since 081b9fd. The release condition is
met by neither variant. No floorplan change for the spread of the four
ports of one side over their shared region was tried, and the paths of
section 4 at 2678b6a were not changed. The hold check covers register
paths inside one clock only (runs/hold-check.md), and no I/O path is timed
by nextpnr. Every routed run was packed, and no bitstream was loaded into
a device. The runs shared the machine with the test suite, so their run
times are not those of a run alone.
