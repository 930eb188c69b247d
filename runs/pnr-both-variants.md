# Place and route of both variants, revised design

## 1 Runs

Both variants of commit 5f6550f were synthesized and placed with
nextpnr-ecp5 0.11.1, the static placer, the default router, seed 1 and both
constraint files, once with the shell regions and once without:

    make synth-a synth-b
    flow/pnr.sh A full 1
    flow/pnr.sh B full 1
    FLOORPLAN=0 flow/pnr.sh A full 1
    FLOORPLAN=0 flow/pnr.sh B full 1

The netlist holds the shell pipelining of the rx descriptor path and the
ingress read side, the registered counter read chain of the host interface,
the verdict order unit and revision 2 of the state engine as it stood at
that commit, before the review fixes R43, R45 and R47. The four runs ran
side by side with the test and rate runs of the same session, at a machine
load of 15 to 27 on 15 cores.

## 2 Results

The utilization after packing is given in the following table.

| Resource     | Variant A         | Variant B         | First run of A (86c0d56) |
|--------------|-------------------|-------------------|--------------------------|
| TRELLIS_COMB | 61,812 (73%)      | 61,788 (73%)      | 59,315 (71%)             |
| TRELLIS_FF   | 41,782 (49%)      | 42,648 (50%)      | 38,120 (46%)             |
| TRELLIS_RAMW | 1,186 (11%)       | 1,198 (11%)       | 914 (9%)                 |
| DP16KD       | 126 (60%)         | 126 (60%)         | 122 (59%)                |
| TRELLIS_IO   | 210 (57%)         | 210 (57%)         | 210 (57%)                |

The share of each shell instance inside its region, from the report stage
of flow/floorplan.py before routing, is given in the following table as
cells inside over cells of the instance.

| Region      | A bound              | A following               | B bound              | B following               |
|-------------|----------------------|---------------------------|----------------------|---------------------------|
| ports_left  | 8,955 of 8,955       | 13,506 of 14,456 (93.4%)  | 8,906 of 8,906       | 12,914 of 13,538 (95.4%)  |
| ports_right | 8,893 of 8,894       | 13,762 of 14,270 (96.4%)  | 8,845 of 8,845       | 12,751 of 13,675 (93.2%)  |
| sram_top    | 328 of 330 (99.4%)   | 19 of 21                  | 330 of 330           | 19 of 21                  |
| host_upper  | 4,305 of 4,309 (99.9%) | 3,692 of 3,741 (98.7%)  | 4,412 of 4,412       | 3,834 of 3,876 (98.9%)    |

The estimated frequency of each clock after placement is given in the
following table in MHz, against the first run of variant A after placement
and after routing.

| Clock           | Target | A, regions | A, none | B, regions | B, none | First A, placed | First A, routed |
|-----------------|-------:|-----------:|--------:|-----------:|--------:|----------------:|----------------:|
| core_clk        | 100    | 94.1       | 60.4    | 73.2       | 91.2    | 73.1            | 96.8            |
| state_clk       | 90     | 69.3       | 67.2    | 72.1       | 62.5    | 55.5            | 69.1            |
| tx_clk          | 125    | 80.3       | 67.8    | 64.3       | 69.6    | 69.6            | 85.2            |
| rgmii_rxc[0..7] | 125    | 71.1 to 126.1 | 78.3 to 118.8 | 87.7 to 120.5 | 72.7 to 126.1 | 63.1 to 83.3 | 87.9 to 103.5 |

The progress of the router is given in the following table as the overused
wire count of its progress lines, with the seconds of routing.

| Iterations | A, regions        | A, none            | B, regions        | B, none           |
|-----------:|------------------:|-------------------:|------------------:|------------------:|
| 1,000      | 275,692           | 275,647            | 277,041           | 277,228           |
| 200,000    | 191,551 (1,791 s) | 167,789 (325 s)    | 179,837 (693 s)   | 187,736 (459 s)   |
| 400,000    | 124,132 (2,886 s) |                    | 128,237 (1,728 s) | 127,941 (1,096 s) |
| 600,000    | 75,549 (4,313 s)  |                    | 92,864 (4,624 s)  | 88,655 (2,810 s)  |
| 700,000    | 59,292 (8,138 s)  |                    | 79,224 (8,460 s)  | 68,756 (4,546 s)  |
| last seen  | 0 at 1,005,125 (15,873 s), routed | 105,194 at 392,000 (7,442 s) | 74,861 at 731,000 (10,257 s) | 48,704 at 825,000 (9,942 s) |

The pictures runs/img/pnr-a-regions.png and runs/img/pnr-b-regions.png show
the used bels per tile after placement with the shell regions, outlined.
Logic fills the whole die evenly in both variants, and the regions hold
their bound cells.

## 3 Cause

Variant A with the shell regions routed after 1,005,125 iterations and 4 h
25 min of routing, 4 h 33 min in all (16,393 s). The run of variant A
without regions slowed to 190 s per thousand iterations at 392,000
iterations with 105,194 wires overused and was stopped. Both runs of
variant B slowed to 120 to 340 s per thousand iterations near 75,000 and
49,000 overused wires and were stopped after about 2 h 50 min of routing,
so variant B has no routed figure.

The routed timing of variant A with regions is given in the following
table, from the report of the run.

| Clock        | Target (MHz) | Routed (MHz) | Slack (ns) | First run of A, routed |
|--------------|-------------:|-------------:|-----------:|-----------------------:|
| clk_ref      | 25           | 139.26       | 32.819     | 133.2                  |
| core_clk     | 100          | 109.87       | 0.898      | 96.8                   |
| state_clk    | 90           | 84.89        | -0.669     | 69.1                   |
| tx_clk       | 125          | 106.04       | -1.430     | 85.2                   |
| rgmii_rxc[0..7] | 125       | 102.08 to 155.64 | -1.796 to 1.575 | 87.9 to 103.5 |

The RX clocks of ports 0, 1 and 5 to 7 meet 125 MHz, and ports 2, 3 and 4
reach 119.47, 102.08 and 120.38 MHz. core_clk meets its target. The worst
path of each failing domain is listed below.

| Clock        | Delay (ns) | Levels | From | To |
|--------------|-----------:|-------:|------|----|
| state_clk    | 11.780 | 12 | state_engine.maintenance.way | state_engine.maintenance.swept_free |
| rgmii_rxc[3] | 9.796  | 5  | port[3].header_fifo reset of the pointer synchronizer | port[3].ingress_buffer.write_side.base_word |
| tx_clk       | 9.430  | 9  | verdict_fifo.pointer_sync[3] | port[2].ingress_buffer.read_side.verdict_store.read_pointer |

nextpnr ended with an error on the failing clocks, so flow/pnr.sh stopped
before the bitstream. The bitstream was packed by hand from the routed
configuration of the run (`ecppack --compress hcfw_top.config --bit
hcfw_top.bit`, 1,598,993 bytes, not committed). The picture
runs/img/pnr-a-regions.png now shows the routed run's placement. The router of this nextpnr version slows
down sharply once the overuse falls below about 100,000 wires, and the
runs shared the machine with the test and rate runs, so each iteration took
several times as long as in the first run of variant A (600,000 iterations
in 2,785 s there).

After placement the revised design estimates higher than the first run on
core_clk and state_clk in variant A with regions (94.1 and 69.3 MHz against
73.1 and 55.5 MHz), which follows the counter read chain and the revised
state engine. The placed estimate of the first run rose by 22 to 39% after
routing, so the placed figures here do not yet say whether any clock meets
its target.

## 4 Not checked

No routed timing exists for variant B and for variant A without regions.
The routed crossing delays of variant A were not matched to their
synchronizers, and hold was not reported. Seeds 2 to 4 were not run. The netlist predates the state
engine fixes of commits 9973a32 to 4322908.
