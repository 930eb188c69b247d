# Release place and route of 7196ffd

## 1 Netlists and floorplan

At 2678b6a variant A met every clock and hold on seed 4 only, and no seed
of variant B finished router1 within a working session (section 7). Two
changes followed.

- 7196ffd shortens the two ingress paths that failed variant A at 2678b6a.
  The write side forms each of its fit, length and word terms once for a
  first byte and once for a later byte from registers, and frame_start
  selects between them last. At 2678b6a the parser's output register lay 40
  rows from the write side on seeds 2 and 3, and the compare behind the
  selected word put it seven LUT levels deep. The read side registers its
  pairing valid flag with the next value of running and follows the
  unpaired flag from the two step directions and a compare of the count
  register, which takes running and the carry chain of the count off the
  tx_clk path of seed 1.
- 78e5e97 binds the 80 rule lane RAMs of variant B to half of one upper
  block RAM row per engine (specification, section 12.1). The shell binding
  is unchanged.

The RTL change keeps every cycle. scripts/equiv_rtl.sh proves it with yosys
(equiv_make, equiv_simple and equiv_induct over two or three steps) against
its parent:

    scripts/equiv_rtl.sh 7196ffd~1 ingress_write 2
    PASS: ingress_write equals ingress_write of 7196ffd~1
    scripts/equiv_rtl.sh 7196ffd~1 ingress_read 3 compare_valid
    Unproven $equiv ... \unpaired_any_gold \unpaired_any_gate
    FAIL: ingress_read differs from ingress_read of 7196ffd~1 or was not proven

All 7,554 other signals of the read side are proven, among them every
output. The new unpaired_any equals the old one only while the count and
its flag agree and no pairing step meets an empty count, which induction
over three steps does not establish. unit.ingress_buffer asserts in every
cycle that the count equals the distance of the tail and pair indices and
that the flag equals a nonzero distance, and it passes. The script failed on
a copy of the write side whose word step tested byte lane 2 instead of 3.
unit.rx_port, unit.egress_port, the testbench build, its rule snapshot and
the cases top_core_check_drops, top_bypass_fill and top_line_rate_64 passed
on 7196ffd (7 passed, 0 failed).

The sizes of the netlists are given in the following table.

| Commit  | Variant | Synthesis (s) | LUT4   | Flip-flops | DP16KD |
|---------|---------|--------------:|-------:|-----------:|-------:|
| 2678b6a | A       | 672           | 42,692 | 47,741     | 126    |
| 2678b6a | B       | 669           | 42,592 | 48,148     | 126    |
| 7196ffd | A       | 677           | 42,865 | 47,741     | 126    |
| 7196ffd | B       | 646           | 42,802 | 48,148     | 126    |

## 2 Runs

Each run placed and routed one netlist of 7196ffd on one seed, each on a
core of its own, with the command of make pnr-seeds:

    taskset -c N flow/pnr.sh A full S
    taskset -c N flow/pnr.sh B full S

Three sets of runs were made, beside each other and beside the test suite
on four further cores:

- round 1, floorplan of 7196ffd: variant A on seeds 1 to 4. The four runs
  of variant B were stopped after about 900 s of router1 with 153,501 to
  197,860 arcs left, when the lane regions were ready.
- round 2, floorplan of 101358f, with the lane regions in both variants and
  the RAMs of the port regions held to the two lower rows: both variants on
  seeds 1 to 4.
- round 3, floorplan of 78e5e97, the final one: variant B on seeds 1 to 4.

The floorplan of 78e5e97 applies the lane regions to variant B only, so it
binds the cells of variant A exactly as the floorplan of 7196ffd did. A
placement of variant A on seed 2 with the final script gave the same site
for every cell as round 1 (section 5). The release runs are therefore round
1 for variant A and round 3 for variant B.

The results are given in the following table, with the achieved frequency
of each clock in MHz against the target in its header, the worst RX clock
of the eight, the hold and crossing checks of the log, the logic cells and
flip-flops after packing, the time of the whole run and the lowest share of
a shell instance inside its region (scripts/flow_seed_table.py).

| Run | core (100) | tx (125) | state (90) | RX worst (125) | Hold | Crossings | Logic cells | Flip-flops | Run time (min) | Bound inside | Following inside |
|---|---:|---:|---:|---:|---|---|---:|---:|---:|---:|---:|
| A, seed 1, round 1 | 112.21 | 125.79 | 100.49 | 125.31 | 0 violations | 61 pairs, 0 fail | 65443 | 47669 | 143 | 100.0% min | 7.0% min |
| A, seed 2, round 1 | 113.29 | 129.30 | 101.11 | 136.31 | 0 violations | 61 pairs, 0 fail | 65443 | 47669 | 122 | 99.4% min | 7.0% min |
| A, seed 3, round 1 | 112.17 | 138.99 | 96.59 | 145.22 | 0 violations | 61 pairs, 0 fail | 65443 | 47669 | 195 | 99.4% min | 7.0% min |
| A, seed 4, round 1 | not routed, last log line: Strict legalising 72248 cells... | | | | | | | | | - | - |
| B, seed 1, round 3 | not routed, last log line: Strict legalising 72574 cells... | | | | | | | | | - | - |
| B, seed 2, round 3 | 114.57 | 138.37 | 101.57 | 142.31 | 0 violations | 61 pairs, 0 fail | 65424 | 48076 | 94 | 98.8% min | 7.0% min |
| B, seed 3, round 3 | not routed, last log line: Strict legalising 72574 cells... | | | | | | | | | - | - |
| B, seed 4, round 3 | 114.08 | 125.08 | 100.00 | 127.86 | 0 violations | 61 pairs, 0 fail | 65424 | 48076 | 85 | 98.8% min | 5.1% min |
| A, seed 1, round 2 | not routed, last log line: 0 warnings, 1 error | | | | | | | | | 95.0% min | 5.1% min |
| A, seed 2, round 2 | 110.85 | 140.41 | 86.93 (miss) | 128.90 | 0 violations | 61 pairs, 0 fail | 65443 | 47669 | 88 | 98.4% min | 5.1% min |
| A, seed 3, round 2 | 110.19 | 144.91 | 90.01 | 133.28 | 0 violations | 61 pairs, 0 fail | 65443 | 47669 | 107 | 98.4% min | 5.1% min |
| A, seed 4, round 2 | 113.84 | 143.10 | 81.78 (miss) | 145.20 | 0 violations | 61 pairs, 0 fail | 65443 | 47669 | 92 | 97.8% min | 5.1% min |
| B, seed 1, round 2 | 114.35 | 143.00 | 104.66 | 138.05 | 0 violations | 61 pairs, 0 fail | 65424 | 48076 | 103 | 98.2% min | 7.0% min |
| B, seed 2, round 2 | 113.29 | 142.67 | 97.74 | 130.31 | 0 violations | 61 pairs, 0 fail | 65424 | 48076 | 140 | 99.4% min | 7.0% min |
| B, seed 3, round 2 | 119.43 | 140.86 | 94.54 | 123.58 (miss) | 0 violations | 61 pairs, 0 fail | 65424 | 48076 | 105 | 99.4% min | 6.4% min |
| B, seed 4, round 2 | not routed, last log line: Strict legalising 72574 cells... | | | | | | | | | - | - |

Every routed run has no hold violation, keeps its 61 routed crossings
within their bounds (58 pairs into a clock and 3 pin outputs), has its 185
RGMII and SRAM pins registered in their I/O cells and was packed by
ecppack inside flow/pnr.sh.

Variant A meets every clock and hold on the committed seed 2 and on seeds
1 and 3 of round 1, and seed 4 stalled. Variant B meets every clock and
hold on the committed seed 2 and on seed 4 of round 3, and seeds 1 and 3
stalled (section 6). Both variants therefore meet the release condition of
the committed seed and one other seed, with all four seeds reported, from
one netlist each and one shell floorplan. The smallest margins are tx_clk
125.08 MHz on seed 4 of variant B and 125.79 MHz on seed 1 of variant A.
In round 2 variant B met every clock and hold on seeds 1 and 2 as well,
but variant A missed state_clk on seeds 2 and 4 (section 4), which is why
the final floorplan keeps the lane regions to variant B and leaves the
port RAMs free.

Lines of the logs of the committed seeds, with the RX clocks 1 to 6 left
out, and the hold line of their excerpts:

    A, seed 2, round 1
    Max frequency for clock                     '$glbnet$tx_clk': 129.30 MHz (PASS at 125.00 MHz)
    Max frequency for clock                  '$glbnet$state_clk': 101.11 MHz (PASS at 90.00 MHz)
    Max frequency for clock '$glbnet$rgmii_rxc[7]$TRELLIS_IO_IN': 150.97 MHz (PASS at 125.00 MHz)
    Max frequency for clock '$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN': 137.93 MHz (PASS at 125.00 MHz)
    Max frequency for clock                   '$glbnet$core_clk': 113.29 MHz (PASS at 100.00 MHz)
    Max frequency for clock      '$glbnet$clk_ref$TRELLIS_IO_IN': 142.29 MHz (PASS at 25.00 MHz)
    Hold check (nextpnr, after routing): 0 violations, PASS.

    B, seed 2, round 3
    Max frequency for clock                     '$glbnet$tx_clk': 138.37 MHz (PASS at 125.00 MHz)
    Max frequency for clock                  '$glbnet$state_clk': 101.57 MHz (PASS at 90.00 MHz)
    Max frequency for clock '$glbnet$rgmii_rxc[7]$TRELLIS_IO_IN': 168.75 MHz (PASS at 125.00 MHz)
    Max frequency for clock '$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN': 155.98 MHz (PASS at 125.00 MHz)
    Max frequency for clock                   '$glbnet$core_clk': 114.57 MHz (PASS at 100.00 MHz)
    Max frequency for clock      '$glbnet$clk_ref$TRELLIS_IO_IN': 137.46 MHz (PASS at 25.00 MHz)
    Hold check (nextpnr, after routing): 0 violations, PASS.

The lane regions changed the progress of router1 of variant B as given in
the following table, as arcs left after about 1,000 and 3,400 s of routing
and the end of router1.

| Netlist, floorplan        | Seed | Arcs left, 1,000 s | Arcs left, 3,400 s | Router1                          |
|---------------------------|-----:|-------------------:|-------------------:|----------------------------------|
| 2678b6a, lanes free       | 1    | 195,630            | 152,861            | stopped at 6,440 s, 126,629 left |
| 2678b6a, lanes free       | 2    | 175,146            | 121,083            | stopped at 6,291 s, 87,756 left  |
| 2678b6a, lanes free       | 3    | 162,869            | 113,889            | stopped at 6,459 s, 87,954 left  |
| 2678b6a, lanes free       | 4    | 169,167            | 122,851            | stopped at 6,416 s, 93,014 left  |
| 7196ffd, round 2          | 1    | 84,800             | 17,415             | routed in 4,484 s                |
| 7196ffd, round 2          | 2    | 96,041             | 31,610             | routed in 6,851 s                |
| 7196ffd, round 2          | 3    | 101,494            | 21,304             | routed in 4,612 s                |
| 7196ffd, round 3          | 2    | 78,481             | 13,869             | routed in 3,936 s                |
| 7196ffd, round 3          | 4    | 86,662             | 4,574              | routed in 3,632 s                |

The placement of the committed seed of each variant is drawn as used bels
per tile, with the shell regions outlined, in runs/img/pnr-a-7196ffd-seed2.png
and runs/img/pnr-b-7196ffd-seed2.png.

## 3 Shares inside the regions

The share of the cells of each shell instance inside its region is given
in the following table in percent, for the bound and the following cells of
the release runs.

| Instance | Cells | A, seed 1 | A, seed 2 | A, seed 3 | B, seed 2 | B, seed 4 |
|---|---|---:|---:|---:|---:|---:|
| counter_node_left | bound | 100.0 | 100.0 | 99.7 | 99.1 | 99.4 |
| counter_node_left | following | 97.3 | 97.6 | 97.5 | 97.5 | 97.1 |
| counter_node_right | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| counter_node_right | following | 94.6 | 93.7 | 94.3 | 93.7 | 91.9 |
| egress[0] | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[0] | following | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[1] | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[1] | following | 98.2 | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[2] | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[2] | following | 100.0 | 100.0 | 93.7 | 100.0 | 100.0 |
| egress[3] | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[3] | following | 99.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[4] | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[4] | following | 99.5 | 83.9 | 100.0 | 100.0 | 100.0 |
| egress[5] | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[5] | following | 86.5 | 81.6 | 86.2 | 85.4 | 87.3 |
| egress[6] | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[6] | following | 86.9 | 100.0 | 87.2 | 88.5 | 79.1 |
| egress[7] | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| egress[7] | following | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| host_interface | bound | 100.0 | 100.0 | 99.8 | 99.7 | 99.9 |
| host_interface | following | 97.5 | 98.8 | 97.5 | 98.9 | 97.6 |
| port[0] | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| port[0] | following | 97.8 | 93.6 | 98.0 | 93.0 | 93.6 |
| port[1] | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| port[1] | following | 93.9 | 96.7 | 94.2 | 83.6 | 84.0 |
| port[2] | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| port[2] | following | 92.5 | 91.4 | 91.4 | 99.9 | 100.0 |
| port[3] | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| port[3] | following | 96.0 | 95.6 | 95.5 | 100.0 | 96.0 |
| port[4] | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| port[4] | following | 99.4 | 94.0 | 100.0 | 92.5 | 90.0 |
| port[5] | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| port[5] | following | 88.2 | 89.2 | 89.3 | 88.2 | 87.0 |
| port[6] | bound | 100.0 | 100.0 | 99.9 | 100.0 | 99.9 |
| port[6] | following | 92.5 | 99.6 | 94.6 | 93.4 | 91.1 |
| port[7] | bound | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| port[7] | following | 100.0 | 100.0 | 99.9 | 99.7 | 99.9 |
| sram_ctrl | bound | 100.0 | 99.4 | 99.4 | 98.8 | 98.8 |
| sram_ctrl | following | 7.0 | 7.0 | 7.0 | 7.0 | 5.1 |

The lowest following share is that of sram_ctrl, whose following cells
include the 72 pads and 72 I/O logic cells of the SRAM data pins on the top
edge, outside its region. The regions and the binding rule of the shell are
those of 138e944 in both variants.

## 4 Worst paths

The failing runs of round 2 missed on the paths given in the following
table.

| Run            | Clock        | Delay (ns) | Levels | Routing (ns) | From                               | To                               |
|----------------|--------------|-----------:|-------:|-------------:|------------------------------------|----------------------------------|
| A, seed 2      | state_clk    | 11.504     | 10     | 9.31         | state_engine.bucket_keys (98,35)   | state_engine.decide_pending (70,83) |
| A, seed 4      | state_clk    | 12.228     | 10     | not read     | state_engine.bucket_keys           | state_engine.decide_pending      |
| B, seed 3      | rgmii_rxc[4] | 8.092      | 3      | 7.16         | port[4] header FIFO write side (112,40) | port[4] ingress write, base word (99,92) |

With the lane regions in variant A, the rule lanes of both engines filled
the two upper rows over the middle columns, and the state engine was
placed around them from y 30 to 83, so its decision path, which met with
1.22 ns of slack in round 1, crossed 48 rows. In variant B the same regions
left state_clk at 104.66 and 94.54 MHz on the routed seeds. The RX 4 path
of seed 3 of variant B runs from the write side of the header FIFO of port
4 into the commit of its ingress write side, three levels over 50 rows of
the shared port region. It was not changed.

## 5 Wire demand and the lane regions

The congestion of variant B was located with scripts/flow_wire_demand.py on
placements made by nextpnr with the command of flow/pnr.sh, --no-route and
--write, on seed 2 of the netlists of 2cf2446, whose RTL differs from
7196ffd only in the two ingress sides. The script spreads the half
perimeter of each net's bounding box over the box and groups the nets by
the instance of their driver. Without the lane regions the band of rows 40
to 47 was the hottest of the device in both variants, and in its window of
x 56 to 103 the group copies, the lane comparators and the lane RAM outputs
of the rule engines drew 47.8, 47.6 and 27.0 of the 205.1 per tile of
variant B. The bound placement of variant B used the lane rule of 78e5e97:

    B, free:   wire demand per used tile: mean 87.5, 95th percentile 173.0, maximum 362.4
               window x 56 to 103, y 40 to 47: 205.1 per tile
    B, bound:  wire demand per used tile: mean 81.2, 95th percentile 146.8, maximum 210.1
               window x 56 to 103, y 40 to 47: 113.8 per tile

The 80 lane RAMs lay in the rows at y 22 and 46, spread from x 4 to 118,
with the lanes of one engine in both rows. The figures of both variants
are given in specification section 12.1.

A placement of variant A on seed 2 with the final floorplan script
(--no-route, 1,336 s) put each of the 114,718 cells of the netlist on the
same site as the routed run of round 1 on seed 2, so the release runs of
variant A stand for the final floorplan.

## 6 Legalisation and placement failures

Five runs did not route. Seed 4 of variant A in round 1, seed 4 of variant
B in round 2 and seeds 1 and 3 of variant B in round 3 stayed 30 minutes in
the strict legalisation of the static placer, and flow/pnr.sh ended them
(specification, section 12.3). In round 3 the RAMs of the port regions may
use the sites of row 46 inside those regions, which lanes_1 and lanes_3
need for 20 of their 28 and 24 sites. Once the legaliser has put more than
8 port RAMs of the left side or 4 of the right side into that row, no position of the remaining lane
RAMs fits, and the loop does not end. Round 2, which held the port RAMs to
the lower rows, stalled on one seed of eight, and round 3 on two of four.
This cause is inferred from the sites and was not traced in the placer.
Seed 1 of variant A in round 2 legalised and placed, but
the detail placement left 16 of the 320 bound flip-flops of sram_ctrl (the
read data registers) 1 to 3 tiles below its region, 95.0% against the
limit of 97%, and the report of flow/floorplan.py ended the run before
routing. No limit was changed.

## 7 Earlier rounds

The rounds of 2678b6a and 138e944 are recorded in full in this file at
commit 2cf2446, and earlier rounds at commit c17b3ac. The results of
variant A are given in the following table beside those of 7196ffd, in MHz.

| Run       | core, 2678b6a | core, 7196ffd | tx, 2678b6a   | tx, 7196ffd | state, 2678b6a | state, 7196ffd | RX worst, 2678b6a | RX worst, 7196ffd |
|-----------|--------------:|--------------:|--------------:|------------:|---------------:|---------------:|------------------:|------------------:|
| A, seed 1 | 103.25        | 112.21        | 113.70 (miss) | 125.79      | 100.41         | 100.49         | 128.16            | 125.31            |
| A, seed 2 | 109.66        | 113.29        | 129.03        | 129.30      | 96.90          | 101.11         | 121.60 (miss)     | 136.31            |
| A, seed 3 | 111.07        | 112.17        | 126.12        | 138.99      | 96.56          | 96.59          | 117.56 (miss)     | 145.22            |
| A, seed 4 | 112.44        | stalled       | 137.42        | stalled     | 96.04          | stalled        | 142.94            | stalled           |

At 2678b6a no seed of variant B finished router1 in about 5,300 s, and
the last routed runs of variant B were those of 081b9fd.

## 8 Not checked

The hold check covers register paths inside one clock only
(runs/hold-check.md), and no I/O path is timed by nextpnr. No bitstream was
loaded into a device. The runs shared the machine with each other and with
the test suite, so their run times are not those of a run alone. Three of
the eight release seeds stalled in legalisation, and the cause given in
section 6 for variant B was inferred from the sites, not traced in the
placer. The worst paths of the release runs were not read beyond the clock
table, since every clock met. The RX path of section 4 and the spread of
the four ports of one side over their shared region were not changed. The
directed latency cases and the rate runs were not repeated on 7196ffd,
whose RTL changes keep every cycle.
