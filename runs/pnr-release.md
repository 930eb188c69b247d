# Release place and route of 7196ffd

## 1 Netlists and floorplan

At 2678b6a variant A met every clock and hold on seed 4 only, and no seed
of variant B finished router1 within a working session (section 7). One RTL
change and three floorplan changes followed.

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
  block RAM row per engine (specification, section 12.1).
- eea9c2c lets the whole rule loader of host_interface follow by
  wirelength, after three stalled seeds were traced to its rule word
  (section 6).
- eaf3c98, the final floorplan, binds the loader again and lets only its
  170 rule word flip-flops follow (section 2).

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

Each run placed and routed one netlist of 7196ffd on one seed, with the
command of make pnr-seeds:

    flow/pnr.sh A full S
    flow/pnr.sh B full S

Five rounds were made. Rounds 1 to 3 are those of the earlier form of this
record (commit 449cd0b) and are summarized in section 7.

- round 4, floorplan of eea9c2c: both variants on seeds 1 to 4, from the
  release run of eea9c2c (runs/release-1.0.md), each run on a core of its
  own beside the other stages of make results.
- round 5, floorplan of eaf3c98, the final one: both variants on seeds 1
  to 4, from the netlists of round 4, side by side with the last runs of
  round 4, the coverage run and make check.

The netlists of the two rounds are those of a clean synthesis of
eea9c2c, whose RTL is that of 7196ffd. They differ from the netlists of
rounds 1 to 3 only in the source file paths held in attributes and in the
names of 321 and 381 unused nets.

The results are given in the following table, with the achieved frequency
of each clock in MHz against the target in its header, the worst RX clock
of the eight, the hold and crossing checks of the log, the logic cells and
flip-flops after packing, the time of the whole run and the lowest share of
a shell instance inside its region (scripts/flow_seed_table.py).

| Run | core (100) | tx (125) | state (90) | RX worst (125) | Hold | Crossings | Logic cells | Flip-flops | Run time (min) | Bound inside | Following inside |
|---|---:|---:|---:|---:|---|---|---:|---:|---:|---:|---:|
| A, seed 1, round 5 | 105.17 | 146.69 | 99.47 | 132.68 | 0 violations | 61 pairs, 0 fail | 65443 | 47669 | 170 | 99.6% min | 7.0% min |
| A, seed 2, round 5 | 107.61 | 129.55 | 98.30 | 135.39 | 0 violations | 61 pairs, 0 fail | 65443 | 47669 | 122 | 99.7% min | 7.0% min |
| A, seed 3, round 5 | 115.97 | 141.10 | 98.54 | 134.23 | 0 violations | 61 pairs, 0 fail | 65443 | 47669 | 162 | 99.4% min | 5.1% min |
| A, seed 4, round 5 | 110.17 | 136.93 | 94.80 | 142.59 | 0 violations | 61 pairs, 0 fail | 65443 | 47669 | 111 | 99.1% min | 7.0% min |
| B, seed 1, round 5 | 112.11 | 118.34 (miss) | 101.26 | 126.39 | 0 violations | 61 pairs, 0 fail | 65424 | 48076 | 90 | 99.4% min | 5.1% min |
| B, seed 2, round 5 | 116.25 | 136.24 | 100.61 | 138.43 | 0 violations | 61 pairs, 0 fail | 65424 | 48076 | 90 | 99.6% min | 5.1% min |
| B, seed 3, round 5 | 114.76 | 126.44 | 98.75 | 136.11 | 0 violations | 61 pairs, 0 fail | 65424 | 48076 | 84 | 99.1% min | 5.1% min |
| B, seed 4, round 5 | 109.08 | 129.92 | 95.68 | 148.08 | 0 violations | 61 pairs, 0 fail | 65424 | 48076 | 81 | 99.4% min | 5.1% min |
| A, seed 1, round 4 | 110.28 | 123.69 (miss) | 106.04 | 145.90 | 0 violations | 61 pairs, 0 fail | 65443 | 47669 | 83 | 97.5% min | 5.7% min |
| A, seed 2, round 4 | 102.11 | 133.39 | 108.65 | 140.67 | 0 violations | 61 pairs, 0 fail | 65443 | 47669 | 72 | 100.0% min | 5.7% min |
| A, seed 3, round 4 | 100.07 | 129.92 | 104.62 | 150.11 | 0 violations | 61 pairs, 0 fail | 65443 | 47669 | 126 | 98.4% min | 5.7% min |
| A, seed 4, round 4 | 102.16 | 127.70 | 98.73 | 139.59 | 0 violations | 61 pairs, 0 fail | 65443 | 47669 | 226 | 98.4% min | 5.7% min |
| B, seed 1, round 4 | 97.53 (miss) | 134.25 | 91.33 | 131.51 | 0 violations | 61 pairs, 0 fail | 65424 | 48076 | 79 | 99.2% min | 5.1% min |
| B, seed 2, round 4 | 94.06 (miss) | 130.87 | 94.33 | 147.02 | 0 violations | 61 pairs, 0 fail | 65424 | 48076 | 76 | 98.1% min | 5.1% min |
| B, seed 3, round 4 | 111.45 | 125.13 | 96.26 | 141.60 | 0 violations | 61 pairs, 0 fail | 65424 | 48076 | 73 | 99.9% min | 5.1% min |
| B, seed 4, round 4 | 108.32 | 119.08 (miss) | 94.66 | 131.91 | 0 violations | 61 pairs, 0 fail | 65424 | 48076 | 74 | 99.6% min | 5.1% min |

Every routed run has no hold violation, keeps its 61 routed crossings within
their bounds (58 pairs into a clock and 3 pin outputs), has its 185 RGMII
and SRAM pins registered in their I/O cells and was packed by ecppack inside
flow/pnr.sh. Router1 of variant B took 3,488 to 4,122 s in round 5 and 2,957
to 3,375 s in round 4, and that of variant A 3,038 to 12,237 s in round 4
and 5,262 to 8,852 s in round 5, beside up to 20 other jobs.

In round 5 variant A meets every clock and hold on all four seeds. Variant B
meets them on the committed seed 2 and on seeds 3 and 4, and seed 1 misses
tx_clk. Both variants therefore meet the release condition of the committed
seed and one other seed, from one netlist each and one shell floorplan, and
every seed of both variants placed and routed. The smallest margins of the passing runs
are state_clk 94.80 MHz on seed 4 of variant A and core_clk 105.17 MHz on
seed 1 of variant A.

In round 4 every seed of both variants left the strict legalisation, which
three of eight had not done with the floorplan of 78e5e97. The loader then
followed the lanes, and the path into its rule word, from the loader's
registers through the field enables (15 to 17 LUT levels), set core_clk in
every run of variant A and missed it on seeds 1 and 2 of variant B:

| Run, round 4 | core_clk (MHz) | Levels | From                                        | To                          |
|--------------|---------------:|-------:|---------------------------------------------|-----------------------------|
| A, seed 1    | 110.28         | 16     | host_interface.regs.loader_word             | loader.rule_word            |
| A, seed 2    | 102.11         | 16     | loader control register                     | loader.rule_word            |
| A, seed 3    | 100.07         | 15     | host_interface.regs.loader_word             | loader.rule_word            |
| B, seed 1    | 97.53          | 17     | loader control register                     | loader.rule_word            |
| B, seed 2    | 94.06          | 16     | loader control register                     | loader.rule_word            |
| B, seed 4    | 108.32         | 17     | loader control register                     | loader.lane_write_enable    |

Bound to the host region as in rounds 1 to 3, this path met with margin,
since the loader and the register port lay together. Round 5 therefore
binds the loader again and lets only the rule word follow, the group that
stalled the legaliser. Its rule word sits between the bound loader logic
and the bound lane write register, so the detail placement keeps it near
the host region.

The tx_clk misses of seed 1 of variant A in round 4 (123.69 MHz), seed 4
of variant B in round 4 (119.08 MHz) and seed 1 of variant B in round 5
(118.34 MHz) are the same path in three places: the synchronized pointer
of the verdict FIFO (verdict_fifo.pointer_sync, tx side) through its full
compare into the push of the verdict store of one port, five or six levels
from the core into a port region. This path was not changed.

The placement of the committed seed of each variant in round 5 is drawn as
used bels per tile, with the shell regions outlined, in
runs/img/pnr-a-eaf3c98-seed2.png and runs/img/pnr-b-eaf3c98-seed2.png.

Lines of the logs of the committed seeds of round 5, with the RX clocks 1
to 6 left out, and the hold line of their excerpts:

    A, seed 2, round 5
    Max frequency for clock                     '$glbnet$tx_clk': 129.55 MHz (PASS at 125.00 MHz)
    Max frequency for clock                  '$glbnet$state_clk': 98.30 MHz (PASS at 90.00 MHz)
    Max frequency for clock '$glbnet$rgmii_rxc[7]$TRELLIS_IO_IN': 161.58 MHz (PASS at 125.00 MHz)
    Max frequency for clock '$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN': 143.93 MHz (PASS at 125.00 MHz)
    Max frequency for clock                   '$glbnet$core_clk': 107.61 MHz (PASS at 100.00 MHz)
    Max frequency for clock      '$glbnet$clk_ref$TRELLIS_IO_IN': 147.47 MHz (PASS at 25.00 MHz)
    Hold check (nextpnr, after routing): 0 violations, PASS.

    B, seed 2, round 5
    Max frequency for clock                     '$glbnet$tx_clk': 136.24 MHz (PASS at 125.00 MHz)
    Max frequency for clock                  '$glbnet$state_clk': 100.61 MHz (PASS at 90.00 MHz)
    Max frequency for clock '$glbnet$rgmii_rxc[7]$TRELLIS_IO_IN': 175.04 MHz (PASS at 125.00 MHz)
    Max frequency for clock '$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN': 144.80 MHz (PASS at 125.00 MHz)
    Max frequency for clock                   '$glbnet$core_clk': 116.25 MHz (PASS at 100.00 MHz)
    Max frequency for clock      '$glbnet$clk_ref$TRELLIS_IO_IN': 134.59 MHz (PASS at 25.00 MHz)
    Hold check (nextpnr, after routing): 0 violations, PASS.

## 3 Shares inside the regions

The share of the cells of each shell instance inside its region is given
in the following table in percent, for the bound and the following cells of
the committed seeds of round 5.

| Instance | Cells | A, seed 2 | B, seed 2 |
|---|---|---:|---:|
| counter_node_left | bound | 100.0 | 100.0 |
| counter_node_left | following | 97.7 | 97.7 |
| counter_node_right | bound | 100.0 | 100.0 |
| counter_node_right | following | 92.5 | 91.2 |
| egress[0] | bound | 100.0 | 100.0 |
| egress[0] | following | 100.0 | 100.0 |
| egress[1] | bound | 100.0 | 100.0 |
| egress[1] | following | 97.5 | 100.0 |
| egress[2] | bound | 100.0 | 100.0 |
| egress[2] | following | 84.3 | 100.0 |
| egress[3] | bound | 100.0 | 100.0 |
| egress[3] | following | 100.0 | 100.0 |
| egress[4] | bound | 100.0 | 100.0 |
| egress[4] | following | 89.3 | 100.0 |
| egress[5] | bound | 100.0 | 99.6 |
| egress[5] | following | 89.0 | 85.2 |
| egress[6] | bound | 100.0 | 100.0 |
| egress[6] | following | 100.0 | 78.5 |
| egress[7] | bound | 100.0 | 100.0 |
| egress[7] | following | 100.0 | 100.0 |
| host_interface | bound | 99.7 | 99.9 |
| host_interface | following | 96.6 | 97.8 |
| port[0] | bound | 100.0 | 100.0 |
| port[0] | following | 94.7 | 91.6 |
| port[1] | bound | 100.0 | 100.0 |
| port[1] | following | 95.9 | 85.1 |
| port[2] | bound | 100.0 | 100.0 |
| port[2] | following | 88.1 | 100.0 |
| port[3] | bound | 100.0 | 100.0 |
| port[3] | following | 97.5 | 100.0 |
| port[4] | bound | 100.0 | 100.0 |
| port[4] | following | 95.1 | 93.1 |
| port[5] | bound | 100.0 | 99.9 |
| port[5] | following | 88.5 | 86.7 |
| port[6] | bound | 100.0 | 100.0 |
| port[6] | following | 98.1 | 91.9 |
| port[7] | bound | 100.0 | 100.0 |
| port[7] | following | 100.0 | 99.7 |
| sram_ctrl | bound | 100.0 | 99.7 |
| sram_ctrl | following | 7.0 | 5.1 |

The lowest following share is that of sram_ctrl, whose following cells
include the 72 pads and 72 I/O logic cells of the SRAM data pins on the top
edge, outside its region. In round 5 the 170 rule word flip-flops count
among the following cells of host_interface.

## 4 Worst paths

The worst path of each clock of the committed seeds of round 5 is given in
the following table, from the excerpts of flow/pnr.sh.

| Run       | Clock        | Delay (ns) | Levels | From                                            | To                                         |
|-----------|--------------|-----------:|-------:|-------------------------------------------------|--------------------------------------------|
| A, seed 2 | state_clk    | 10.173     | 10     | state_engine.word_print                         | state_engine.decide_pending                |
| A, seed 2 | core_clk     | 9.293      | 11     | verdict_order.port[0].issue_here                | verdict_order.grant_port                   |
| A, seed 2 | tx_clk       | 7.719      | 6      | port[4] read side candidate_next                | port[4] read side other_queue.read_pointer |
| A, seed 2 | rgmii_rxc[2] | 7.386      | 3      | port[2] MAC frame_valid                         | port[2] parser dst_addr                    |
| B, seed 2 | state_clk    | 9.939      | 10     | state_engine.word_good                          | state_engine.decide_pending                |
| B, seed 2 | core_clk     | 8.602      | 7      | rule_engines.engine[2].search.pick_index        | port[7] header FIFO pointer synchronizer   |
| B, seed 2 | tx_clk       | 7.340      | 5      | verdict_fifo.pointer_sync[4], tx side           | port[4] read side verdict_store push       |

The core_clk path of variant B ends in the first stage of a synchronizer
of the header FIFO of port 7, which is its write side in core_clk. The
pin outputs of MDC and MDIO (9.450 and 8.810 ns from core_clk) are
budgeted in specification section 11.3, not by nextpnr.

The round 2 misses, with the lane regions in variant A, are described in
this record at commit 449cd0b.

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

## 6 Legalisation

With the floorplan of 78e5e97, seed 4 of variant A (round 1) and seeds 1
and 3 of variant B (round 3) stayed 30 minutes in the strict legalisation
of the static placer, and flow/pnr.sh ended them. Round 3 had inferred that
the port RAMs took the row 46 sites of the lane regions. Their logs showed
otherwise: each run had legalised its 536 block RAM and multiplier cells
("HPWL after legalise") and stopped in the logic step, as had seed 4 of
variant B in round 2:

    Info: Strict legalising 536 cells...
    Info: HPWL after legalise: 434319.781250 (delta: 32844.187500)
    ...
    Info: Strict legalising 72574 cells...

The three runs were repeated with the same netlists, seeds and floorplan
and sampled in the stalled logic step through the Python interpreter of
nextpnr, at first by hand and then with scripts/flow_legalise_probe.sh. The
script attaches gdb, reads the site of every bound flip-flop and names the
groups that moved since the last sample. Its samples of seed 1 of variant B
read as follows:

    sample 2, 05:05:12
    bound flip-flops 20592, unplaced 1554, moved since the last sample 45
      moved       45  host_upper host_interface.loader.rule_word
      unplaced   441  ports_right egress
      unplaced   441  ports_left egress
      unplaced   171  host_upper host_interface.loader.lane_write_data
      unplaced   171  host_upper host_interface.loader.check_word
      unplaced   168  host_upper host_interface.loader.rule_word

In all three runs only rule word flip-flops of the rule loader moved, and
in some samples one rules_valid flip-flop of the loader, 26 to 59 of them between two samples 20 s apart, while 14 to 169 of
them waited in the queue. They take their data from the eight bits of one
byte, share their reset and differ only in the enable of their field. The
solver pulls them towards the lanes, so each is legalised beyond the rip-up
radius, ranks the same sites of the host region first and displaces the
one that holds the site (specification, section 12.3). The probe failed on a
placer run whose pre-placement script defines no floorplan functions
("NameError: name 'region_of' is not defined").

eea9c2c let the whole loader follow. In round 4 all eight seeds left the
legalisation within 15 minutes of their start, and the probe was not
needed. With eaf3c98, which binds the loader again and lets only the rule
word follow, all eight seeds of round 5 left it as well (section 2).

Seed 1 of variant A in round 2 legalised and placed, but the detail
placement left 16 of the 320 bound flip-flops of sram_ctrl (the read data
registers) 1 to 3 tiles below its region, 95.0% against the limit of 97%,
and the report of flow/floorplan.py ended the run before routing. No limit
was changed.

## 7 Earlier rounds

Rounds 1 to 3 placed the netlists of 7196ffd with the floorplans of
7196ffd (round 1, variant A, bound as 78e5e97 binds variant A), 101358f
(round 2, lane regions in both variants and port RAMs held to the lower
rows) and 78e5e97 (round 3, variant B). Their results are given in the
following table, and the full text is this record at commit 449cd0b.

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

Rounds 1 and 3 met the release condition in both variants, with three of
eight seeds stalled (section 6). The progress of router1 of variant B with
and without the lane regions is given in the following table, as arcs left
after about 1,000 and 3,400 s of routing and the end of router1.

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

The results of variant A at 2678b6a are given in the following table
beside those of round 1, in MHz.

| Run       | core, 2678b6a | core, 7196ffd | tx, 2678b6a   | tx, 7196ffd | state, 2678b6a | state, 7196ffd | RX worst, 2678b6a | RX worst, 7196ffd |
|-----------|--------------:|--------------:|--------------:|------------:|---------------:|---------------:|------------------:|------------------:|
| A, seed 1 | 103.25        | 112.21        | 113.70 (miss) | 125.79      | 100.41         | 100.49         | 128.16            | 125.31            |
| A, seed 2 | 109.66        | 113.29        | 129.03        | 129.30      | 96.90          | 101.11         | 121.60 (miss)     | 136.31            |
| A, seed 3 | 111.07        | 112.17        | 126.12        | 138.99      | 96.56          | 96.59          | 117.56 (miss)     | 145.22            |
| A, seed 4 | 112.44        | stalled       | 137.42        | stalled     | 96.04          | stalled        | 142.94            | stalled           |

At 2678b6a no seed of variant B finished router1 in about 5,300 s, and
the last routed runs of variant B were those of 081b9fd.

The routed runs of efc8777, the last before the changes of the tx_clk
queue read and the verdict order acceptance, are given in the following
table beside the committed seeds of round 5 (runs/pnr-readback-chain.md,
section 5), in MHz. Seeds 1 and 4 of variant B of efc8777 had not
finished routing when that record was written.

| Run              | core_clk (100) | tx_clk (125) | state_clk (90) | RX worst (125) |
|------------------|---------------:|-------------:|---------------:|---------------:|
| A, seed 1, efc8777 | 91.46 (miss) | 109.40 (miss) | 92.66         | 136.39         |
| A, seed 2, efc8777 | 99.60 (miss) | 102.87 (miss) | 92.59         | 126.77         |
| A, seed 3, efc8777 | 98.02 (miss) | 96.51 (miss)  | 94.02         | 124.89 (miss)  |
| A, seed 4, efc8777 | 96.19 (miss) | 109.76 (miss) | 91.58         | 132.36         |
| B, seed 2, efc8777 | 101.10       | 121.02 (miss) | 93.34         | 134.17         |
| B, seed 3, efc8777 | 85.84 (miss) | 136.02        | 89.31 (miss)  | 120.82 (miss)  |
| A, seed 2, eaf3c98 | 107.61       | 129.55        | 98.30         | 135.39         |
| B, seed 2, eaf3c98 | 116.25       | 136.24        | 100.61        | 138.43         |

## 8 Not checked

The hold check covers register paths inside one clock only
(runs/hold-check.md), and no I/O path is timed by nextpnr. No bitstream was
loaded into a device. The runs shared the machine with each other and with
the other stages of the release run, so their run times are not those of a
run alone. The probe of section 6 was run on three stalled seeds and one
failing input; the stall of seed 4 of variant B in round 2 was not traced.
The loader path of section 2 keeps its 15 to 17 levels, and the verdict FIFO
path into the verdict store was not changed. The crossing delays of specification section 7.2 are those of rounds 1
and 3; round 5 was checked against the bounds of that section, and its
delays were not copied into the table.
