# Release place and route of 6e2bee7

## 1 Netlists

The round of 96cf25c (section 6) met every clock and hold of variant A on
seeds 1, 2 and 3 and left variant B unrouted. The RTL merged after it
changes no path named by that round. It adds the request merge of the rule
engines, whole groups of S and the search wait of the state bank, the
configuration copy in a unit of its own with the global reset on its state
side, the host register and drop log fixes, the EGRESS_DOWN discard count,
the SRAM data pin output enables in the tristate registers of their I/O
cells and the sram_clk lag of 2.5 ns. These changes are the last RTL
changes before the release, so this round is the release round and its
netlists are those of the release.

The netlists were synthesized once per variant from a clean clone of
6e2bee7 with an empty build folder. Their sizes are given in the following
table.

| Variant | Synthesis (s) | LUT4  | Flip-flops | DP16KD |
|---------|--------------:|------:|-----------:|-------:|
| A       | 604           | 42,530 | 47,663    | 126    |
| B       | 581           | 42,456 | 48,070    | 126    |

## 2 Runs

Each netlist was placed and routed on seeds 1 to 4 with the regions of
f4a25b9, eight runs side by side, each on a core of its own, as
make pnr-seeds runs them:

    taskset -c N flow/pnr.sh A full S
    taskset -c N flow/pnr.sh B full S

The machine was shared with the rest of the release run (runs/release-1.0.md)
on seven other cores, and from 12:00 with the test suite on three more.
The results are given in the following table, with the achieved frequency
of each clock in MHz against the target in its header, the worst RX clock
of the eight, the hold and crossing checks of the log, the logic cells and
flip-flops after packing, the time of the whole run and the lowest share of
a shell instance inside its region (scripts/flow_seed_table.py).

| Run | core (100) | tx (125) | state (90) | RX worst (125) | Hold | Crossings | Logic cells | Flip-flops | Run time (min) | Bound inside | Following inside |
|---|---:|---:|---:|---:|---|---|---:|---:|---:|---:|---:|
| A, seed 1 | 101.91 | 123.50 (miss) | 93.69 | 132.80 | 0 violations | 61 pairs, 0 fail | 64874 | 47591 | 154 | 99.3% min | 61.5% min |
| A, seed 2 | stalled in strict legalisation, ended by flow/pnr.sh after 1,800 s without progress | | | | | | | | | | |
| A, seed 3 | 102.21 | 135.21 | 102.91 | 141.30 | 0 violations | 61 pairs, 0 fail | 64874 | 47591 | 114 | 98.9% min | 69.2% min |
| A, seed 4 | 106.55 | 128.78 | 86.90 (miss) | 136.52 | 0 violations | 61 pairs, 0 fail | 64874 | 47591 | 137 | 99.6% min | 84.6% min |
| B, seed 1 | not routed, 27,184 arcs left after 16,987 s of router1 at the stop | | | | | | | | | 99.9% min | 86.6% min |
| B, seed 2 | not routed, 66,691 arcs left after 16,973 s of router1 at the stop | | | | | | | | | 100.0% min | 86.3% min |
| B, seed 3 | not routed, 17,921 arcs left after 17,022 s of router1 at the stop | | | | | | | | | 99.4% min | 86.6% min |
| B, seed 4 | not routed, 63,195 arcs left after 16,755 s of router1 at the stop | | | | | | | | | 99.4% min | 84.4% min |

Seed 3 of variant A meets every clock and hold. Seed 1 misses tx_clk by
0.097 ns and seed 4 misses state_clk by 0.396 ns. The committed seed 2
stalled in the strict legalisation of the static placer (section 5), so
variant A does not meet the release condition of the committed seed and
one other seed at 6e2bee7. The four runs of variant
B placed in about 13 minutes and had not finished router1 after about
17,000 s, when they were stopped at the end of the working session, so
variant B has no routed result at 6e2bee7 and does not meet the release
condition either. The region shares of variant B are those of its
placement, reported before routing, and its lowest following share leaves
sram_ctrl out, whose logic cells are counted only from a routed netlist.

Every routed run has no hold violation, keeps its routed crossings within
their bounds and has its 185 RGMII and SRAM pins registered in their I/O
cells, and was packed by ecppack inside flow/pnr.sh. The routed crossings
number 61 pairs against 63 at 96cf25c. The 58 pairs into a clock are
unchanged, and the pin outputs fall from 5 to 3 because the SRAM data
enables now leave from the tristate registers of the I/O cells, so no
fabric path of the state or SRAM clock reaches a pin.

Router1 took 7,911, 5,223 and 6,968 s on seeds 1, 3 and 4 of variant A,
against 2,971 to 5,102 s for the whole runs of 96cf25c. The runs of this
round shared the machine with the simulations of the release run, so
their times are not those of a run alone.

## 3 Shares inside the regions

The share of the cells of each shell instance inside its region is given
in the following table in percent, for the bound and for the following
cells.

| Instance | Cells | A, seed 1 | A, seed 3 | A, seed 4 |
|---|---|---:|---:|---:|
| counter_node_left | bound | 100.0 | 100.0 | 99.7 |
| counter_node_left | following | 97.3 | 97.3 | 96.0 |
| counter_node_right | bound | 100.0 | 98.9 | 99.6 |
| counter_node_right | following | 87.0 | 88.1 | 93.2 |
| egress[0] | bound | 100.0 | 100.0 | 100.0 |
| egress[0] | following | 100.0 | 100.0 | 100.0 |
| egress[1] | bound | 100.0 | 100.0 | 100.0 |
| egress[1] | following | 100.0 | 100.0 | 100.0 |
| egress[2] | bound | 100.0 | 100.0 | 100.0 |
| egress[2] | following | 99.5 | 99.5 | 98.9 |
| egress[3] | bound | 100.0 | 100.0 | 100.0 |
| egress[3] | following | 99.5 | 92.0 | 99.2 |
| egress[4] | bound | 100.0 | 100.0 | 100.0 |
| egress[4] | following | 99.0 | 99.0 | 99.0 |
| egress[5] | bound | 100.0 | 100.0 | 100.0 |
| egress[5] | following | 99.5 | 85.7 | 84.6 |
| egress[6] | bound | 100.0 | 100.0 | 100.0 |
| egress[6] | following | 86.7 | 88.8 | 100.0 |
| egress[7] | bound | 99.3 | 100.0 | 100.0 |
| egress[7] | following | 86.2 | 100.0 | 86.0 |
| host_interface | bound | 100.0 | 100.0 | 99.9 |
| host_interface | following | 98.8 | 98.9 | 99.0 |
| port[0] | bound | 100.0 | 100.0 | 100.0 |
| port[0] | following | 96.5 | 96.3 | 96.5 |
| port[1] | bound | 100.0 | 100.0 | 100.0 |
| port[1] | following | 96.3 | 94.6 | 97.1 |
| port[2] | bound | 100.0 | 100.0 | 100.0 |
| port[2] | following | 98.1 | 99.2 | 97.1 |
| port[3] | bound | 100.0 | 100.0 | 100.0 |
| port[3] | following | 98.3 | 94.2 | 95.8 |
| port[4] | bound | 100.0 | 100.0 | 100.0 |
| port[4] | following | 95.7 | 96.8 | 96.2 |
| port[5] | bound | 100.0 | 100.0 | 100.0 |
| port[5] | following | 99.9 | 96.8 | 96.0 |
| port[6] | bound | 99.9 | 100.0 | 100.0 |
| port[6] | following | 95.5 | 93.8 | 100.0 |
| port[7] | bound | 100.0 | 100.0 | 100.0 |
| port[7] | following | 93.4 | 99.8 | 92.9 |
| sram_ctrl | bound | 100.0 | 100.0 | 100.0 |
| sram_ctrl | following, logic | 61.5 | 69.2 | 84.6 |

The following cells of sram_ctrl now include the 72 pads and 72 I/O logic
cells of the SRAM data pins, which the pin constraints place in the I/O
tiles of the top edge, outside the region. The floorplan script counts them
and reports 5.1 to 7.0% inside. The last row of the table gives the share
of its 13 logic cells instead, counted from the routed netlist, and the
lowest following shares of section 2 leave the pads out in the same way.

## 4 Worst paths

The worst path of each failing or thin clock is given in the following
table.

| Run | Clock | Delay (ns) | Levels | Logic (ns) | From | To |
|-----|-------|-----------:|-------:|-----------:|------|----|
| A, seed 1 | tx_clk    | 8.097  | 9  | 2.02 | port[5] read_side.tail_index | port[5] read_side.pair_drop |
| A, seed 1 | state_clk | 10.673 | 10 | 2.19 | state_engine.bucket_short | state_engine.decide_pending |
| A, seed 3 | core_clk  | 9.784  | 7  | 1.65 | core_reset_copies.copy[1] | verdict_order.held_data |
| A, seed 4 | state_clk | 11.507 | 9  | 2.02 | state_engine.waiting_any | state_engine.winner_valid |

The tx_clk miss of seed 1 is logic depth. From the tail index of the read
side of port 5, five LUT levels of the bypass drop decision feed the step
logic of the tx counter bank and three more levels the drop flag of the
output pair, all inside a box of 6 by 7 tiles with 0.12 to 0.99 ns per net.
The state_clk miss of seed 4 is the same path as on seed 4 of 96cf25c. The
registered waiting flag at (73,74) reaches the write arbitration of the
bank at (91,35) over 2.80 ns, whose grant returns to the winner logic at
(69,51) over 2.23 ns and to the key ways at (90,51), 9.49 ns of routing in
11.51 ns. The state engine has no region, and its grant chain crosses the
middle of the device twice. Both paths are candidates for a register stage
in the next RTL change, the tx path by registering the bypass drop
decision before the counter step, the state path by taking the bank grant
into the winner flag a cycle later.

The placement of seed 3 of variant A, the only seed that meets every
clock, is drawn in runs/img/pnr-a-6e2bee7-seed3.png, and that of the
committed seed of variant B in runs/img/pnr-b-6e2bee7-seed2.png after
placement only. The
committed seed of variant A has no placement to draw.

## 5 Placement stall of seed 2 of variant A

Seed 2 of variant A entered the strict legalisation of its 71,880 cells at
09:38 and wrote nothing more, and flow/pnr.sh ended it at 10:08. The
strict legaliser of the static placer (common/place/placer_static.cc of
nextpnr) places each cell at random positions around its solver position
and widens the radius after every tenth failure. A cell without relative
constraints can rip up a weakly bound cell, and the legaliser ends with
an error after max(5,000, 8 x cells) such attempts. A cell with relative
constraints, such as a carry chain or a LUT and flip-flop pair, is tried
in a loop that has no such limit. The loop refuses every position where
one member falls outside its region or onto a cell of another cluster, so
a cluster whose region has no free run of sites of its shape is never
placed and the run never ends.

The same netlist and seed were placed without the regions
(FLOORPLAN=0 flow/pnr.sh A full 2), and the strict legalisation ended in
about 14 minutes, against up to 8 minutes on the other seeds. The stall
therefore comes from the regions. That run routed in 139 minutes and met core_clk
(116.27 MHz) and every RX clock (129.92 MHz or more) but missed tx_clk
(109.52) and state_clk (83.86), so the regions are needed for timing as
well.

The release rounds are given in the following table, eight seeds each.

| Netlist and floorplan                          | Stalled seeds   | Legalised |
|------------------------------------------------|-----------------|----------:|
| 2dec85a                                        | A 3, B 1        | 6 of 8    |
| 081b9fd, output slots bound                    | A 1, A 2, A 4   | 5 of 8    |
| 081b9fd, output slots following (f4a25b9)      | none            | 8 of 8    |
| 96cf25c, per-port bands (d551c5a)              | A 1, A 2        | 6 of 8    |
| 96cf25c, regions of f4a25b9                    | none            | 8 of 8    |
| 6e2bee7, regions of f4a25b9                    | A 2             | 7 of 8    |

The bound cells of 6e2bee7 fill 41 to 43% of the flip-flop sites of the
port and host regions, against 60% allowed by the fill check of
flow/floorplan.py, and the following logic 58 to 62% of their logic
sites. The cluster that holds the loop is not known, because the nextpnr
binary of this machine has no symbols and its Python bindings do not show
clusters. The seed of a release run is never changed to avoid a stall, and
the floorplan was not changed during the round, because the runs of
variant B, which share it, were then 45 minutes into routing.

## 6 Earlier rounds

The rounds of 96cf25c and 081b9fd with the floorplan of f4a25b9, and the
per-port bands tried and withdrawn at 96cf25c, are recorded in full in
this file at commit 6e2bee7. Their results are given in the following table
beside those of 6e2bee7, in MHz.

| Run       | core, 96cf25c | core, 6e2bee7 | tx, 96cf25c | tx, 6e2bee7 | state, 96cf25c | state, 6e2bee7 | RX worst, 96cf25c | RX worst, 6e2bee7 |
|-----------|--------------:|--------------:|------------:|------------:|---------------:|---------------:|------------------:|------------------:|
| A, seed 1 | 108.47        | 101.91        | 136.57      | 123.50 (miss) | 100.28       | 93.69          | 133.62            | 132.80            |
| A, seed 2 | 111.62        | stalled       | 126.95      | stalled     | 101.41         | stalled        | 140.63            | stalled           |
| A, seed 3 | 111.35        | 102.21        | 127.08      | 135.21      | 98.60          | 102.91         | 135.06            | 141.30            |
| A, seed 4 | 106.73        | 106.55        | 132.75      | 128.78      | 89.03 (miss)   | 86.90 (miss)   | 121.92 (miss)     | 136.52            |

At 081b9fd, seeds 1 and 4 of variant B routed in 14,679 and 12,135 s of
router1 and met core_clk (102.86, 100.41 MHz) and tx_clk (135.34, 148.57
MHz) but missed state_clk (90.00 with a slack under 1 ps below zero, and
88.11 MHz) and RX 6 (110.71, 120.69 MHz); seeds 2 and 3 were stopped at
about 21,000 overused wires after about 15,000 s. At 96cf25c the four runs
of variant B were stopped after about 3,450 s of router1 with 92,818 to
123,830 arcs left. Half of the congestion of variant B lies in the rule
engines, whose four engines of four lanes hold twice the compare headers
and request paths of variant A (runs/pnr-readback-chain.md).

## 7 Not checked

Variant B has no routed run at 6e2bee7 or 96cf25c. Router1 left 17,921
to 66,691 arcs after about 17,000 s, against 12,135 and 14,679 s for the
two seeds of 081b9fd that finished, and the runs shared the machine with
the simulations of the release run. Whether the registered events of
96cf25c close the state_clk and RX misses of variant B is therefore still
not known. No floorplan change was tried for the stall of seed 2 of
variant A, and the cluster that holds it was not found. The two paths of
section 4 were not changed, because any RTL change needs a new round of
both variants. The hold check covers register paths inside one clock only
(runs/hold-check.md), and no I/O path is timed by nextpnr. Every routed
run was packed, and no bitstream was loaded into a device.
