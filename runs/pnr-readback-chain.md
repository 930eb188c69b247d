# Place and route with the rule read-back chain

## 1 Cause

Every router1 run of variant A at 988ac9f stalled between 28,135 and 40,035
overused wires (runs/pnr-fanout-copies.md, section 4). To find where, the
netlist of d1fa361 was placed on seed 3 with the shell regions and routed by
router2 with its congestion maps written after each iteration:

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/synth-a/hcfw_top.json \
        --lpf constraints/hcfw_cabga554.lpf --lpf constraints/hcfw_clocks.lpf \
        --placer static --seed 3 --pre-place flow/floorplan.py --pre-route flow/floorplan.py \
        --router router2 --threads 3 --router2-heatmap build/diag-a-heat/heat

The overused wires fell to 27,305 at iteration 7 and rose again after it, as
in the router2 runs of 988ac9f. The congestion map of iteration 5 sums the
overuse of each net, and the nets were grouped by their instance path with
bit indices and lane, engine and port numbers removed. The largest groups
are given in the following table.

| Net group                                      | Overuse, iteration 5 |
|------------------------------------------------|---------------------:|
| rule_engines.lane_words (read-back OR inputs)  | 7,789                |
| lane ram_landing (RAM word, landing register)  | 5,333                |
| engine compare_header (match fields)           | 3,905                |
| lane ram_data (block RAM output)               | 3,576                |
| lane_write_data (loader to the lane RAMs)      | 3,368                |
| rule_engines.check_word (read-back OR tree)    | 2,059                |
| state_engine.maintenance.hash_path             | 1,224                |
| all nets                                       | 61,996               |

The rule engines hold 28,765 of the 61,996, the state engine 13,823. The
read-back of the lanes, which serves only the check after a core reset,
gathered all 16 lane words of 171 bits into one OR tree, and the write bus
of the loader reached the block RAM inputs of all 16 lanes. By coordinate,
the overuse lay between x 24 and 53 and y 18 and 54, over the right part of
the left port region, the host region and the left half of the core.

## 2 Fix

Three changes of the rule engines followed (runs/rule-engine-ooc.md,
section 4, specification section 6.4):

- f631668 made the read-back a registered chain through the lanes of all
  engines, registered the lane write bus once before the lanes and gave
  each group of four lanes its own copy of the match fields.
- 0e43dfa and 6df7622 take one chain stage per pair of lanes (eight stages,
  12 cycles), which saves 1,368 LUTs and flip-flops against a stage per
  lane, and register the write bus per group of four lanes.

The check after a core reset now reads the next rule while it rebuilds the
current one, so it takes about 64 µs in variant A and 128 µs in variant B
instead of 77 and 154 µs.

The same router2 run on the netlist of f631668 gave the following overused
wire counts per iteration.

| Iteration | d1fa361 | f631668 |
|----------:|--------:|--------:|
| 1         | 89,972  | 92,616  |
| 3         | 40,947  | 39,914  |
| 5         | 28,778  | 25,928  |
| 7         | 27,305  | 22,977  |
| 8         | 27,737  | 22,853  |
| 9         | 28,836  | 23,732  |

The summed overuse fell from 61,996 to 54,484 at iteration 5 and from
59,870 to 48,032 at iteration 8. The read-back nets left
the top of the list, and the write data register, then one register for all
lanes, and the lane RAM words led it (write data 3,450, ram_landing 4,055,
ram_data 2,511, rule_word 2,435). The hot area spread over x 18 to 90 at
the same rows. Router2 still diverged after iteration 8.

## 3 First routed run of variant A since 5f6550f

The netlist of f631668 was placed and routed on seed 3 with the shell
regions by flow/pnr.sh. Seed 1 had spent 20 minutes in the strict
legalisation of the static placer when it was stopped, and seeds 2 and 4
and two runs of variant B were stopped in routing for the next netlist:

    PNR_TIME_LIMIT=21600 flow/pnr.sh A full 3

Router1 reached zero overused wires after 871,105 iterations and 3,328 s,
and the run took 67 min in all, against 16,800 s of routing without an end
for every seed of 988ac9f. Its progress is given in the following table as
overused wires with the seconds of routing in parentheses.

| Iterations | A, seed 3, 988ac9f | A, seed 3, f631668 |
|-----------:|-------------------:|-------------------:|
| 200,000    | 175,858 (292)      | 172,794 (212)      |
| 400,000    | 121,916 (1,186)    | 102,718 (661)      |
| 600,000    | 81,505 (3,847)     | 53,711 (1,443)     |
| 800,000    | 55,032 (9,194)     | 19,020 (2,725)     |
| end        | 40,035 at 940,000 (16,070), stopped | routed at 871,105 (3,328) |

The routed timing of each clock is given in the following table beside
variant B of 988ac9f.

| Clock           | Target (MHz) | A, f631668 (MHz) | Slack (ns) | B, 988ac9f (MHz) |
|-----------------|-------------:|-----------------:|-----------:|-----------------:|
| clk_ref         | 25           | 134.73           | 32.578     | 132.68           |
| core_clk        | 100          | 94.81            | -0.547     | 100.46           |
| tx_clk          | 125          | 120.34           | -0.310     | 125.14           |
| state_clk       | 90           | 100.25           | 1.136      | 80.52            |
| rgmii_rxc[0..7] | 125          | 124.77 to 158.35 | -0.015 to 1.685 | 114.31 to 149.57 |

state_clk meets its target on the device for the first time, with 11% of
margin. The worst paths of the three failing clocks were:

| Clock        | Delay (ns) | Levels | From | To |
|--------------|-----------:|-------:|------|----|
| core_clk     | 10.547 | 13 | verdict_order issue register | verdict_order.grant_port |
| tx_clk       | 8.310  | 9  | port 1 descriptor FIFO read pointer | port 1 ingress_read pairing register |
| rgmii_rxc[3] | 8.015  | 3  | port 3 close_good | port 3 ingress_write.base_word (CE) |

The core path runs through the eight-port round-robin of the verdict order
unit, whose OR of the upper set stood in front of the lowest-port search.
The tx path runs from the gray read pointer of the descriptor FIFO through
its empty compare into the pairing logic. The RX path has three levels but
6.5 ns of routing: the commit term was merged with the write enable of the
header FIFO, 36 rows from the write side it enables. Commit 2c92226 searches
the lowest port of both sets side by side and registers each descriptor on
its way out of the crossing FIFO. The RX path was left as it is, because a
registered commit adds a cycle to every frame.

The routed crossings were checked with `python3 scripts/flow_crossings.py`
on the log of the run:

    worst paths under min(Ts, Td): 58 of 58 pairs into a clock
    crossings: 63 pairs, 0 fail

The shares of the shell instances inside their regions were 89.9% (ports
left) and 95.8% (ports right) of the following cells, and every bound cell
but three lay inside its region, each one tile out.

## 4 Routed runs of 6df7622 and 2c92226

The netlists of 6df7622 (chain per lane pair, group write copies) and
2c92226 (side-by-side round-robin search, registered descriptor) were placed
and routed with the same command, side by side with other runs and the test
suite. Every run of variant A routed. The runs of variant B of 6df7622 were
stopped at 73,000 to 85,000 overused wires after about 4,000 s of routing,
when the next netlist was ready, and seed 1 of variant B of 2c92226 stayed
30 minutes in the strict legalisation of the static placer, so flow/pnr.sh
ended it. The routed results are given in the following table in MHz.

| Run                | Router1 (s) | core_clk | tx_clk | state_clk | RX clocks        | Crossings |
|--------------------|------------:|---------:|-------:|----------:|-----------------:|-----------|
| A, seed 3, f631668 | 3,328       | 94.81    | 120.34 | 100.25    | 124.77 to 158.35 | 63, 0 fail |
| A, seed 1, 6df7622 | 5,167       | 85.59    | 102.32 | 82.12     | 122.49 to 167.03 | 63, 0 fail |
| A, seed 3, 6df7622 | 5,196       | 104.65   | 103.04 | 75.83     | 125.57 to 167.31 | 63, 0 fail |
| A, seed 3, 2c92226 | 2,758       | 96.92    | 110.58 | 75.61     | 124.61 to 176.74 | 63, 0 fail |

The worst paths of the failing clocks were these:

- state_clk on all three runs of 6df7622 and 2c92226: the registered
  winner flag through the bank's grant into the clock enable of the group
  end register, 10 levels, 12.18 to 13.23 ns.
- core_clk on seed 1 of 6df7622 and on 2c92226: the request register of
  the rule engines through the acceptance of the verdict order unit into
  the write enable of a lookup sequence RAM, 11 levels, 10.32 to 11.68 ns.
- tx_clk: the head of the default stream queue of the read side (4 levels,
  9.77 ns, 6df7622) and a registered copy of the tx reset into the pairing
  logic of port 4 (5 levels, 9.04 ns, 2c92226).
- RX clocks: the MAC's frame_valid into the address capture of the parser
  of port 2 (4 levels, 8.03 ns, 2c92226) and of port 3 (6df7622).

The state path is the grant path of runs/state-engine-ooc.md, section 9,
which the address register no longer takes but the group registers still
did. Commit efc8777 loads them from the wants while no group
runs and holds them from the grant on, so the grant enables none of them.
The core, tx and RX paths move between seeds and were not changed.

## 5 Routed runs of efc8777

The netlist of efc8777, the landed RTL of this revision, was placed and
routed on seeds 1 to 4 of both variants with the shell regions, six runs
side by side beside the test suite and the rate runs, and seeds 1 and 4 of
variant B an hour later:

    PNR_TIME_LIMIT=21600 flow/pnr.sh A full N
    PNR_TIME_LIMIT=21600 flow/pnr.sh B full N

Every seed placed. The utilization after packing was 65,078 logic cells
(77.8%) and 45,203 flip-flops in variant A and 64,952 (77.7%) and 45,855 in
variant B, with 126 DP16KD in each. The routed results are given in the
following table in MHz, beside the first run of variant A
(runs/pnr-a-first.md, 86c0d56 without the shell regions).

| Run                 | Router1 (s) | core_clk (100) | tx_clk (125) | state_clk (90) | RX clocks (125)   |
|---------------------|------------:|---------------:|-------------:|---------------:|------------------:|
| A, first run, seed 1 | 3,323      | 96.8           | 85.2         | 69.1           | 87.9 to 103.5     |
| A, seed 1           | 6,835       | 91.46          | 109.40       | 92.66          | 136.39 to 166.17  |
| A, seed 2           | 5,436       | 99.60          | 102.87       | 92.59          | 126.77 to 178.70  |
| A, seed 3           | 4,992       | 98.02          | 96.51        | 94.02          | 124.89 to 174.89  |
| A, seed 4           | 3,238       | 96.19          | 109.76       | 91.58          | 132.36 to 163.85  |
| B, seed 2           | 5,442       | 101.10         | 121.02       | 93.34          | 134.17 to 168.01  |
| B, seed 3           | 9,383       | 85.84          | 136.02       | 89.31          | 120.82 to 166.28  |

state_clk meets its target on every routed seed of variant A and on seed
2 of variant B, with 1.7 to 4.5% of margin, and misses by 0.8% on seed 3 of
variant B, from the registered waiting flag through the arbitration into
the winner flag (9 levels, 11.20 ns). The RX clocks meet theirs but port 0
of seed 3 of variant A, which misses by 0.007 ns, and port 7 of seed 3 of
variant B (120.82 MHz, the descriptor FIFO write pointer, 5 levels).
Variant B of seed 2 meets every clock but tx_clk, and seed 3 meets tx_clk
at 136.02 MHz but misses core_clk. In
each run the flow_crossings check of the log reported 63 crossings and 0
failures, and at most seven bound cells of a region lay outside it. The
share of the following cells inside their region was 91.8 to 94.6% (ports
left) and 95.5 to 96.2% (ports right) in variant A and 93.0 to 93.4% and
94.1 to 95.1% in variant B. Each run was packed by flow/pnr.sh, which ends it as a failure
because clocks miss their targets.

The worst paths of tx_clk and core_clk were the same on every seed:

| Clock    | Delay (ns)     | Levels | From | To |
|----------|---------------:|-------:|------|----|
| tx_clk   | 8.26 to 10.36  | 4      | default_queue.read_pointer of the read side | default_queue head register |
| core_clk | 9.89 to 11.65  | 9 to 11 | rule_engines.req_data | a lookup sequence RAM of verdict_order (write enable) |

The tx path is the read of the 128-entry LUT RAM of a stream queue into its
head register, four levels whose routing spans the 16 RAM cells of the
queue, in port 3 of variant A and port 2 of variant B. The core path is the
acceptance of a request by the verdict order unit, from the port and kind
fields of the request register through the room of its port into the write
enables of the port's RAMs. Neither was changed in this revision.

The runs still open when this record was written are given in the following
table with their overused wires and seconds of routing.

| Run       | Overused wires | Routing (s) |
|-----------|---------------:|------------:|
| B, seed 1 | 40,333         | 5,813       |
| B, seed 4 | 23,789         | 5,993       |

The pictures runs/img/pnr-a-efc8777-seed4.png and
runs/img/pnr-b-efc8777-seed2.png show the used bels per tile after
placement with the regions outlined.

## 6 Not checked

No seed meets every clock, so the release condition of the committed seed
and one other is not met. Seeds 1 and 4 of variant B had not finished
routing when this record was written, and seed 1 of
variant B of 2c92226 stalled in the strict legalisation of the static
placer. Hold was not reported by this nextpnr, and no bitstream was loaded
into a device. The runs shared the machine with each other and with the
test suite, so their run times are not those of a run alone. The heatmaps
of section 1 come from router2, whose routing diverged, and were read for
the location of the overuse only.
