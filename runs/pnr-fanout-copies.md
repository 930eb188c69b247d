# Place and route with registered fanout copies

## 1 Cause and fix

The nine runs of 5cbf27b (runs/pnr-routed-path-fixes.md) did not converge
within 2 to 3 hours of routing. Router1 slowed to 100 to 220 s per thousand
arcs for long stretches, and the netlist carried the tx reset, the tx
snapshot and its clear on general routing with 2,104 to 3,601 loads each,
across both sides of the die. Router1 keeps the arcs that use each wire;
a wire near the source of such a net is shared by nearly all of its arcs,
so one rip-up of it puts thousands of arcs back in the queue.

Commit 4320387 gives each unit that takes the tx, core or state reset or
the tx snapshot and its clear a registered copy of its own
(rtl/common/fanout_copies.v, specification section 8.1). flow/synth.tcl
marks the copies keep after proc, because opt_merge folds identical
flip-flops back into one. The fanout of these nets in the synthesized
netlist of variant B, from `scripts/flow_fanout.py
build/synth-b/hcfw_top.json`, is given in the following table.

| Net                      | Domain    | Loads, e9fc48f | Largest copy, 988ac9f |
|--------------------------|-----------|---------------:|----------------------:|
| tx_rst                   | tx_clk    | 3,601          | 360                   |
| tx_snapshot              | tx_clk    | 3,584          | 320                   |
| tx_snapshot_clear        | tx_clk    | 2,104          | 197                   |
| core_rst                 | core_clk  | 1,268          | 700 (host interface)  |
| state_rst                | state_clk | 1,175          | 833 (state engine)    |

The source of each copy drives 4 to 17 loads. The largest data nets left
are the snapshot pulse and clear inside the verdict sequencer (1,035 and
1,088 loads, all in that unit) and the copies above that stay inside the
host interface and the state engine.

## 2 Runs

Both variants of commit 988ac9f were synthesized and placed with
nextpnr-ecp5 0.11.1, the static placer, router1 and both constraint files,
eight runs side by side on cores 0 to 7:

    make synth-a synth-b
    PNR_TIME_LIMIT=16800 flow/pnr.sh A full 1
    PNR_TIME_LIMIT=16800 flow/pnr.sh A full 3
    PNR_TIME_LIMIT=16800 flow/pnr.sh A full 4
    PNR_TIME_LIMIT=16800 FLOORPLAN=0 flow/pnr.sh A full 3
    PNR_TIME_LIMIT=16800 flow/pnr.sh B full 1
    PNR_TIME_LIMIT=16800 flow/pnr.sh B full 3
    PNR_TIME_LIMIT=16800 FLOORPLAN=0 flow/pnr.sh B full 1
    PNR_TIME_LIMIT=16800 FLOORPLAN=0 flow/pnr.sh B full 3

Commit 988ac9f holds the fanout copies and the state engine of 829bfee.
The commits after it to the landed state change the reset of the SRAM
drive toggle (6d0d5c6) and the end register of the bank's read group
(5df78a7), a few flip-flops each, and were not placed. Two router2 runs
(ROUTER=router2 THREADS=2, seed 3 with the regions, both variants) were
started 2 h 17 min later on the cores that CI had freed.

## 3 Placement

The utilization after packing is given in the following table.

| Resource     | Variant A      | Variant B      | Variant A, 5cbf27b |
|--------------|----------------|----------------|--------------------|
| TRELLIS_COMB | 64,482 (77%)   | 64,431 (77%)   | 62,437 (74%)       |
| TRELLIS_FF   | 42,789 (51%)   | 43,655 (52%)   | 42,164 (50%)       |
| TRELLIS_RAMW | 1,230 (11%)    | 1,242 (11%)    | 1,186 (11%)        |
| DP16KD       | 126 (60%)      | 126 (60%)      | 126 (60%)          |
| TRELLIS_IO   | 210 (57%)      | 210 (57%)      | 210 (57%)          |
| DCCA         | 13 (23%)       | 13 (23%)       | 13 (23%)           |

The short read groups of the state engine account for most of the 2,045
combinational cells added since 5cbf27b.

Every seed placed, seed 1 of variant A with the regions included, which
stalled in strict legalisation at 5cbf27b. The estimated frequency of each
clock after placement is given in the following table in MHz, with the
time of the placer's refinement.

| Run               | tx_clk (125) | state_clk (90) | core_clk (100) | RX clocks (125) | Refinement |
|-------------------|-------------:|---------------:|---------------:|----------------:|-----------:|
| A, seed 1         | 75.0         | 64.9           | 88.1           | 103.8 to 136.3  | 448 s      |
| A, seed 3         | 76.4         | 66.0           | 85.9           | 81.8 to 124.0   | 379 s      |
| A, seed 4         | 72.3         | 65.9           | 82.8           | 89.6 to 128.2   | 433 s      |
| A, seed 3, none   | 89.1         | 55.3           | 82.1           | 93.3 to 133.3   | 387 s      |
| B, seed 1         | 76.1         | 57.3           | 77.6           | 79.8 to 111.5   | 333 s      |
| B, seed 3         | 88.6         | 56.7           | 82.8           | 86.2 to 121.4   | 343 s      |
| B, seed 1, none   | 73.3         | 57.5           | 70.9           | 84.8 to 133.2   | 474 s      |
| B, seed 3, none   | 68.1         | 58.7           | 90.0           | 90.2 to 124.3   | 328 s      |

The share of each shell instance inside its region, from the report stage
of flow/floorplan.py before routing on seed 3, is given in the following
table as cells inside over cells of the instance.

| Region      | A bound              | A following               | B bound              | B following               |
|-------------|----------------------|---------------------------|----------------------|---------------------------|
| ports_left  | 8,986 of 8,988       | 13,422 of 14,382 (93.3%)  | 8,941 of 8,941       | 12,727 of 13,615 (93.5%)  |
| ports_right | 8,915 of 8,915       | 13,804 of 14,497 (95.2%)  | 8,867 of 8,867       | 13,051 of 13,674 (95.4%)  |
| sram_top    | 330 of 330           | 19 of 21                  | 330 of 330           | 19 of 21                  |
| host_upper  | 4,306 of 4,314       | 3,672 of 3,711 (98.9%)    | 4,407 of 4,410       | 3,771 of 3,815 (98.8%)    |

## 4 Routing

The progress of router1 is given in the following table as the overused
wire count of its progress lines, with the seconds of routing in
parentheses, beside seed 3 of 5cbf27b (runs/pnr-routed-path-fixes.md).
Seven runs ended at the 16,800 s limit of flow/pnr.sh. The limit of seed 3
of variant B was lifted by hand at 12,100 s of routing, with SIGSTOP on the
timeout wrapper of flow/pnr.sh and SIGCONT once nextpnr had ended, because
its overuse was falling fast; the same was done for seeds 1 and 4 of
variant A and undone after 25 minutes without progress.

| Iterations | A, seed 3, 5cbf27b | A, seed 1 | A, seed 3 | A, seed 4 | B, seed 3, 5cbf27b | B, seed 1 | B, seed 3 |
|-----------:|-------------------:|----------:|----------:|----------:|-------------------:|----------:|----------:|
| 200,000 | 191,990 (1,867) | 178,936 (303) | 175,858 (292) | 181,642 (337) | 187,793 (1,033) | 189,654 (388) | 181,820 (350) |
| 400,000 | 140,505 (6,382) | 121,352 (1,149) | 121,916 (1,186) | 122,729 (1,152) | 144,402 (4,936) | 136,081 (1,209) | 124,087 (1,050) |
| 600,000 | | 84,244 (3,668) | 81,505 (3,847) | 86,666 (3,444) | | 101,019 (2,827) | 86,982 (2,479) |
| 800,000 | | 52,881 (9,669) | 55,032 (9,194) | 58,603 (8,103) | | 77,013 (5,755) | 57,449 (4,609) |
| 1,000,000 | | | | 33,014 (14,827) | | 53,398 (10,089) | 34,637 (7,568) |
| 1,200,000 | | | | | | 34,837 (15,861) | 17,958 (12,201) |
| last seen | 98,731 at 594,000 (11,493) | 34,065 at 950,000 (15,878) | 40,035 at 940,000 (16,070) | 28,135 at 1,029,000 (15,920) | 112,437 at 578,000 (11,176) | 34,689 at 1,205,000 (16,077) | routed (16,520) |

The runs without the regions made less progress: seed 3 of variant A
ended at 96,604 overused wires, and seeds 1 and 3 of variant B at 93,159
and 115,321. The two router2 runs reached their lowest overuse at
iteration 7 (A, 26,100) and 6 (B, 29,551) and rose again after it, as at
5cbf27b, and were stopped after iterations 10 and 9.

The fanout copies take the router to 100,000 overused wires in about 40
minutes against 2 to 3 hours at 5cbf27b. The placement of the older runs
was slowed for its first 40 minutes by other work of the machine (section
1 of runs/pnr-routed-path-fixes.md), but their routing ran on a core each,
so the gain of the routing phase belongs to the netlist. Below about 60,000
overused wires every run of variant A slowed to 30 to 60 s per thousand
iterations and made little progress in its last two hours; the cause of
that stall was not found.

## 5 Routed result of variant B

Seed 3 of variant B with the regions routed after 1,315,957 iterations and
16,520 s of router1, 17,256 s in all. flow/pnr.sh ended it as a failure at
its time limit, so the bitstream was packed by hand from the routed
configuration (`ecppack --compress build/pnr-b-seed3/hcfw_top.config --bit
build/pnr-b-seed3/hcfw_top.bit`, 1,647,624 bytes, not committed). The
routed timing is given in the following table, from the report of the
run.

| Clock           | Target (MHz) | Routed (MHz)     | Slack (ns)        | A, 5f6550f, routed |
|-----------------|-------------:|-----------------:|------------------:|-------------------:|
| clk_ref         | 25           | 132.68           | 32.463            | 139.26             |
| core_clk        | 100          | 100.46           | 0.046             | 109.87             |
| tx_clk          | 125          | 125.14           | 0.009             | 106.04             |
| state_clk       | 90           | 80.52            | -1.309            | 84.89              |
| rgmii_rxc[0..7] | 125          | 114.31 to 149.57 | -0.748 to 1.314   | 102.08 to 155.64   |

core_clk, tx_clk and six of the eight RX clocks meet their targets. The
RX clocks of ports 3 and 7 reach 114.31 and 118.23 MHz, and state_clk
80.52 MHz. The worst path of each failing domain is listed below.

| Clock        | Delay (ns) | Levels | From | To |
|--------------|-----------:|-------:|------|----|
| state_clk    | 12.420 | 10 | state_engine.winner_valid | state_engine.bank.command_address |
| rgmii_rxc[3] | 8.748  | 7  | port[3].rx_port.mac.frame_valid | port[3].rx_port.parser.src_port (CE) |
| rgmii_rxc[7] | 8.46   | 10 | port[7].rx_port.parser.bytes_missing | port[7].rx_port.parser.src_port (CE) |

The state path runs from the registered arbitration result through the
bank's choice of the next access and the bucket multiplexer into the
address register, the path that limits the engine out of context as
well (runs/state-engine-ooc.md, section 7), with about 80% of its delay in
routing. The routed crossings were checked with `python3
scripts/flow_crossings.py build/pnr-b-seed3/nextpnr.log`:

    worst paths under min(Ts, Td): 58 of 58 pairs into a clock
    crossings: 63 pairs, 0 fail

Every late clear crossing from the tx fanout copies into the rx counters
took 2.61 to 3.42 ns against its bound of 40 ns.

The pictures runs/img/pnr-a-988ac9f-seed3.png and
runs/img/pnr-b-988ac9f-seed3.png show the used bels per tile after
placement on seed 3 with the regions outlined.

## 6 Not checked

Variant A has no routed run of this netlist; its latest routed figures
remain those of 5f6550f (runs/pnr-both-variants.md). The routed netlist of
variant B is that of 988ac9f, not of the landed commit (section 2). Only
one seed of variant B routed, hold was not reported by this nextpnr, and
the bitstream was not loaded into a device. The effect of the fanout copies
on router1 is measured against runs made under different machine load in
their placement phase, and the stall of variant A below 60,000 overused
wires is not explained.
