# Place and route of both variants after the routed-path fixes

## 1 Runs

Both variants of commit 5cbf27b were synthesized and placed with
nextpnr-ecp5 0.11.1, the static placer and both constraint files. The
netlist holds the fixes of runs/routed-paths-ooc.md (registered write room
of the crossing FIFOs, the verdict registered at each port, registered
maintenance step loads) and the state engine before the short read groups.
Nine runs were started side by side on 15 cores, each with its own core or
threads:

    make synth-a synth-b
    PNR_TIME_LIMIT=17400 flow/pnr.sh A full 3
    PNR_TIME_LIMIT=17400 flow/pnr.sh A full 4
    PNR_TIME_LIMIT=17400 flow/pnr.sh B full 1
    PNR_TIME_LIMIT=17400 flow/pnr.sh B full 3
    PNR_TIME_LIMIT=17400 ROUTER=router2 THREADS=3 flow/pnr.sh A full 3
    PNR_TIME_LIMIT=17400 ROUTER=router2 THREADS=3 flow/pnr.sh B full 1
    PNR_TIME_LIMIT=17400 FLOORPLAN=0 ROUTER=router2 THREADS=2 flow/pnr.sh B full 1
    PNR_TIME_LIMIT=11400 FLOORPLAN=0 flow/pnr.sh B full 1
    PNR_TIME_LIMIT=11400 FLOORPLAN=0 flow/pnr.sh B full 3

Seeds 1 and 2 of variant A and seed 2 of variant B were left out, because
the strict legaliser of the static placer stopped making progress on them
with the shell regions in two earlier attempts at this netlist. Seed 1 of
variant B and seed 4 of variant A spent several minutes in strict
legalisation here but completed it. The two runs without regions were
started 1 h 33 min after the others, when the router2 runs with regions
were stopped (section 3).

For the first 40 minutes the place-and-route processes shared one
scheduler group with each other, while the test runs of the same machine
had groups of their own, so each placer received 6% to 12% of a core. The
scheduler groups were switched off (`kernel.sched_autogroup_enabled = 0`)
and the runs then held a full core each. The placement times below
include that period.

## 2 Placement

The utilization after packing is given in the following table.

| Resource     | Variant A      | Variant B      | Variant A, 5f6550f |
|--------------|----------------|----------------|--------------------|
| TRELLIS_COMB | 62,437 (74%)   | 62,448 (74%)   | 61,812 (73%)       |
| TRELLIS_FF   | 42,164 (50%)   | 43,030 (51%)   | 41,782 (49%)       |
| TRELLIS_RAMW | 1,186 (11%)    | 1,198 (11%)    | 1,186 (11%)        |
| DP16KD       | 126 (60%)      | 126 (60%)      | 126 (60%)          |
| TRELLIS_IO   | 210 (57%)      | 210 (57%)      | 210 (57%)          |
| DCCA         | 13 (23%)       | 13 (23%)       | 13 (23%)           |

The estimated frequency of each clock after placement is given in the
following table in MHz, with the time of the placer's refinement. The
router2 runs share their placement with the router1 run of the same
variant, seed and regions.

| Run               | tx_clk (125) | state_clk (90) | core_clk (100) | RX clocks (125) | Refinement |
|-------------------|-------------:|---------------:|---------------:|----------------:|-----------:|
| A, seed 3         | 75.8         | 72.0           | 92.7           | 105.0 to 134.6  | 854 s      |
| A, seed 4         | 72.4         | 74.8           | 94.3           | 94.5 to 152.6   | 888 s      |
| B, seed 1         | 58.7         | 72.5           | 74.7           | 84.0 to 128.8   | 884 s      |
| B, seed 3         | 68.7         | 65.0           | 68.6           | 88.1 to 120.4   | 885 s      |
| B, seed 1, none   | 86.3         | 67.2           | 79.9           | 84.1 to 135.4   | 667 s      |
| B, seed 3, none   | 91.2         | 58.4           | 77.3           | 80.3 to 128.8   | 668 s      |
| A, 5f6550f seed 1 | 80.3         | 69.3           | 94.1           | 71.1 to 126.1   |            |

The share of each shell instance inside its region, from the report stage
of flow/floorplan.py before routing on seed 3, is given in the following
table as cells inside over cells of the instance.

| Region      | A bound              | A following               | B bound              | B following               |
|-------------|----------------------|---------------------------|----------------------|---------------------------|
| ports_left  | 8,988 of 8,989       | 13,574 of 14,408 (94.2%)  | 8,942 of 8,942       | 13,060 of 13,706 (95.3%)  |
| ports_right | 8,913 of 8,913       | 13,655 of 14,277 (95.6%)  | 8,863 of 8,865       | 12,533 of 13,629 (92.0%)  |
| sram_top    | 330 of 330           | 19 of 21                  | 330 of 330           | 19 of 21                  |
| host_upper  | 4,406 of 4,408       | 3,782 of 3,820 (99.0%)    | 4,316 of 4,318       | 3,677 of 3,718 (98.9%)    |

The pictures runs/img/pnr-a-5cbf27b-seed3.png and
runs/img/pnr-b-5cbf27b-seed3.png show the used bels per tile after
placement on seed 3 with the regions outlined.

## 3 Routing

No run converged. The router1 runs were stopped by hand after 3 h 6 min
to 3 h 12 min of routing with regions and 1 h 57 min without, to free the
machine for the test suite, because none was on course to finish within
its limit. The progress of router1 is given in the following table as the
overused wire count of its progress lines, with the seconds of routing in
parentheses.

| Iterations |                  A, seed 3 |                  A, seed 4 |                   B, seed 1 |                   B, seed 3 |            B, seed 1, none |           B, seed 3, none |
|-----------:|---------------------------:|---------------------------:|----------------------------:|----------------------------:|---------------------------:|--------------------------:|
| 100,000    |            231,719 (1,050) |            244,524 (2,524) |               233,276 (673) |               223,883 (526) |              232,305 (574) |             230,358 (782) |
| 200,000    |            191,990 (1,867) |            196,896 (3,027) |             204,164 (1,647) |             187,793 (1,033) |            181,758 (1,463) |           175,522 (1,286) |
| 300,000    |            163,974 (3,514) |            163,756 (5,106) |             182,321 (3,015) |             163,730 (2,222) |            150,601 (3,127) |           137,045 (2,283) |
| 400,000    |            140,505 (6,382) |            138,092 (8,385) |             165,155 (7,740) |             144,402 (4,936) |            132,395 (5,697) |           109,825 (3,524) |
| 500,000    |            118,280 (9,788) |           110,906 (10,435) |                             |             125,382 (8,601) |                            |            91,245 (5,451) |
| last seen  | 98,731 at 594,000 (11,493) | 88,128 at 587,000 (11,254) | 152,102 at 471,000 (11,247) | 112,437 at 578,000 (11,176) | 120,705 at 474,000 (6,975) | 83,255 at 554,000 (7,017) |

The router2 runs reported the overused wires of each iteration. They are
given in the following table.

| Iteration | A, seed 3 | B, seed 1 | B, seed 1, none |
|----------:|----------:|----------:|----------------:|
| 5         | 27,315    | 33,691    | 30,164          |
| 7         | 26,234    | 30,140    | 23,690          |
| 9         | 27,608    | 33,424    | 23,933          |
| 11        | 30,391    | 38,217    | 25,552          |
| 16        |           |           | 29,179          |
| 22        |           |           | 35,420          |

After its seventh iteration the overuse of every router2 run rose again,
at about five minutes per iteration. The two runs with regions were
stopped after iteration 11 (1 h 33 min after the start) and the run
without regions after iteration 22, so router2 gave no routed result
either. It had also risen after the eighth iteration in the earlier
attempt of runs/pnr-floorplan-route.md.

## 4 Cause

The runs without regions route faster than those with them in variant B,
as in earlier runs, and seed 3 without regions reached the lowest overuse
of all. Every router1 run slows from about 10 s to between 100 and 220 s
per thousand iterations for long stretches once the overuse falls below
about 180,000 wires, and the slow stretches recur. The earlier routed run
of variant A at 5f6550f needed 1,005,125 iterations and 4 h 25 min of
routing, and none of these runs reached 600,000 iterations within its
limit.

The netlist holds several nets of high fanout on general routing, because
the 13 clocks take 13 of the 16 global nets and nextpnr promoted nothing
else. Their fanout, counted on the synthesized netlist of variant B, is
given in the following table.

| Net                                     | Domain    | Loads |
|-----------------------------------------|-----------|------:|
| tx_rst                                  | tx_clk    | 3,601 |
| tx_snapshot                             | tx_clk    | 3,584 |
| tx_snapshot_clear (synchronizer output) | tx_clk    | 2,104 |
| core_rst                                | core_clk  | 1,268 |
| state_rst                               | state_clk | 1,137 |
| snapshot_clear of the host registers    | core_clk  | 1,088 |
| snapshot_pulse                          | core_clk  | 1,035 |
| rx_snapshot, each port                  | RX clocks | 448   |

The tx snapshot nets reach the counters of all eight ports, on both sides
of the die. A net of this size spans the die in one cycle and, when it is
ripped up, puts thousands of arcs back in the router's queue. Whether these
nets cause the slow stretches was not measured. The next run should carry
a registered copy of tx_rst, tx_snapshot and tx_snapshot_clear per port,
as rx_port already has for rx_rst, and the same for the core and state
snapshot and reset nets, before a fourth routing attempt.

## 5 Not checked

No routed timing, worst path or bitstream exists for these runs. The routed figures of variant A at 5f6550f
(runs/pnr-both-variants.md) remain the latest. Variant B has no routed
figure. The effect of the high-fanout nets on the router was reasoned from
the netlist, not measured.
