# Place and route of the reset drop count

## 1 Netlists

A tx or rx_n reset, and the flush handshake after it, held the write side of
an ingress buffer while the MAC went on counting frames, so a good frame
discarded there counted in rx_frames and in no drop counter. 86fde59 counts
these frames, and the descriptors that a flush removes from the descriptor
FIFO, in drop_reset of their port (specification, section 8.1). Each buffer
gains a good-end flag and two toggles in rx, two pulse synchronizers into
tx, a 4-bit count of outstanding descriptors and a 4-bit drop step, 17
flip-flops. The data path and every cycle of a frame are unchanged, and the
rate runs on this RTL give the figures of ac2046a (runs/rate-runs.md,
section 16).

The sizes of the netlists are given in the following table
(build/synth-*/stat.txt).

| RTL     | Variant | Synthesis (s) | LUT4   | Flip-flops | DP16KD |
|---------|---------|--------------:|-------:|-----------:|-------:|
| ac2046a | A       | 484           | 42,870 | 48,052     | 126    |
| ac2046a | B       | 472           | 42,795 | 48,459     | 126    |
| 86fde59 | A       | 416           | 43,148 | 48,188     | 126    |
| 86fde59 | B       | 391           | 43,074 | 48,595     | 126    |

The 136 new flip-flops are the 17 of each of the eight buffers. The LUT4
count rose by 278 in A and 279 in B.

## 2 Runs

Each run placed and routed one netlist of 86fde59 on one seed with the
command of make pnr-seeds:

    flow/pnr.sh A full S
    flow/pnr.sh B full S

Two rounds were made:

- round 8, the floorplan of eaf3c98, in a clean clone of 86fde59. Seed 1 of
  variant B stalled in the strict legalisation and was stopped after 17
  minutes there (section 3). Seeds 1 and 3 of variant A and seed 4 of
  variant B were stopped in routing at the same time to free their cores
  for round 9, and placed and routed again from the start when round 9
  had ended.
- round 9, the floorplan of 04c3431, in which the SRAM command registers
  follow by wirelength, in a clean clone of 04c3431 with the netlists of
  round 8, all eight runs side by side.

The results of round 9 are given in the following table, with the achieved
frequency of each clock in MHz against the target in its header, the worst
RX clock of the eight, the hold and crossing checks of the log, the logic
cells and flip-flops after packing, the time of the whole run and the
lowest share of a shell instance inside its region
(scripts/flow_seed_table.py).

| Run | core (100) | tx (125) | state (90) | RX worst (125) | Hold | Crossings | Logic cells | Flip-flops | Run time (min) | Bound inside | Following inside |
|---|---:|---:|---:|---:|---|---|---:|---:|---:|---:|---:|
| A, seed 1 | 100.87 | 140.41 | 94.08 | 108.89 (miss) | 0 violations | 61 pairs, 0 fail | 65764 | 48116 | 97 | 99.4% min | 31.5% min |
| A, seed 2 | 103.36 | 136.09 | 95.64 | 130.31 | 0 violations | 61 pairs, 0 fail | 65764 | 48116 | 106 | 99.6% min | 25.4% min |
| A, seed 3 | 105.97 | 130.87 | 98.09 | 132.66 | 0 violations | 61 pairs, 0 fail | 65764 | 48116 | 101 | 96.4% min | 31.0% min |
| A, seed 4 | 107.18 | 138.62 | 88.79 (miss) | 129.47 | 0 violations | 61 pairs, 0 fail | 65764 | 48116 | 84 | 98.9% min | 32.7% min |
| B, seed 1 | 110.10 | 144.26 | 101.19 | 145.56 | 0 violations | 61 pairs, 0 fail | 65744 | 48523 | 89 | 98.3% min | 31.5% min |
| B, seed 2 | 104.56 | 132.94 | 92.82 | 141.00 | 0 violations | 61 pairs, 0 fail | 65744 | 48523 | 99 | 97.8% min | 30.2% min |
| B, seed 3 | 104.85 | 127.13 | 93.54 | 151.56 | 0 violations | 61 pairs, 0 fail | 65744 | 48523 | 106 | 99.6% min | 25.4% min |
| B, seed 4 | 107.16 | 142.84 | 97.03 | 144.32 | 0 violations | 61 pairs, 0 fail | 65744 | 48523 | 110 | 99.6% min | 29.8% min |

The results of round 8 are given in the following table.

| Run | core (100) | tx (125) | state (90) | RX worst (125) | Hold | Crossings | Logic cells | Flip-flops | Run time (min) | Bound inside | Following inside |
|---|---:|---:|---:|---:|---|---|---:|---:|---:|---:|---:|
| A, seed 1 | 104.21 | 137.97 | 100.65 | 113.38 (miss) | 0 violations | 61 pairs, 0 fail | 65764 | 48116 | 117 | 98.8% min | 7.0% min |
| A, seed 2 | 106.79 | 137.57 | 103.79 | 132.89 | 0 violations | 61 pairs, 0 fail | 65764 | 48116 | 127 | 99.1% min | 6.4% min |
| A, seed 3 | 103.57 | 137.36 | 98.36 | 132.24 | 0 violations | 61 pairs, 0 fail | 65764 | 48116 | 127 | 98.5% min | 5.7% min |
| A, seed 4 | 102.28 | 134.90 | 90.97 | 142.29 | 0 violations | 61 pairs, 0 fail | 65764 | 48116 | 102 | 99.6% min | 5.7% min |
| B, seed 1 | not routed, last log line: Strict legalising 73184 cells... | | | | | | | | | - | - |
| B, seed 2 | 107.58 | 148.70 | 95.65 | 137.34 | 0 violations | 61 pairs, 0 fail | 65744 | 48523 | 113 | 99.6% min | 5.1% min |
| B, seed 3 | 111.15 | 137.49 | 99.64 | 126.90 | 0 violations | 61 pairs, 0 fail | 65744 | 48523 | 101 | 99.1% min | 7.0% min |
| B, seed 4 | 109.59 | 138.41 | 90.77 | 149.39 | 0 violations | 61 pairs, 0 fail | 65744 | 48523 | 113 | 99.4% min | 5.1% min |

Every routed run has no hold violation, keeps its 61 routed crossings within
their bounds (58 pairs into a clock and 3 pin outputs), has its 185 RGMII
and SRAM pins registered in their I/O cells with the 72 SRAM data output
enables in their tristate registers, and was packed by ecppack inside
flow/pnr.sh. No path through the new logic appears in a critical path
report of any run. Router1 of round 9 took 3,741 to 5,236 s.

In round 9 variant B meets every clock and hold on all four seeds and
variant A on seeds 2 and 3. Seed 1 of variant A misses the RX clock of
port 2 and seed 4 misses state_clk (section 4). Both variants therefore
meet the release condition of the committed seed and one other seed, from
one netlist each and one shell floorplan, and every seed of both variants
placed and routed. In round 8 seeds 2 to 4 of both variants met every
clock and hold, seed 1 of variant A missed the RX clock of port 2 at
113.38 MHz on the path that misses on the same seed in round 9, and seed 1
of variant B did not leave the legalisation. Router1 of the three runs of
round 8 made again took 4,702 to 5,908 s.

The placement of the committed seed of each variant in round 9 is drawn as
used bels per tile, with the shell regions outlined, in
runs/img/pnr-a-04c3431-seed2.png and runs/img/pnr-b-04c3431-seed2.png.

Lines of the logs of the committed seeds of round 9, with the RX clocks 1
to 6 left out, and the hold line of their excerpts:

    A, seed 2, round 9
    Max frequency for clock                     '$glbnet$tx_clk': 136.09 MHz (PASS at 125.00 MHz)
    Max frequency for clock                  '$glbnet$state_clk': 95.64 MHz (PASS at 90.00 MHz)
    Max frequency for clock '$glbnet$rgmii_rxc[7]$TRELLIS_IO_IN': 151.24 MHz (PASS at 125.00 MHz)
    Max frequency for clock '$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN': 164.39 MHz (PASS at 125.00 MHz)
    Max frequency for clock                   '$glbnet$core_clk': 103.36 MHz (PASS at 100.00 MHz)
    Max frequency for clock      '$glbnet$clk_ref$TRELLIS_IO_IN': 136.87 MHz (PASS at 25.00 MHz)
    Hold check (nextpnr, after routing): 0 violations, PASS.

    B, seed 2, round 9
    Max frequency for clock                     '$glbnet$tx_clk': 132.94 MHz (PASS at 125.00 MHz)
    Max frequency for clock                  '$glbnet$state_clk': 92.82 MHz (PASS at 90.00 MHz)
    Max frequency for clock '$glbnet$rgmii_rxc[7]$TRELLIS_IO_IN': 141.00 MHz (PASS at 125.00 MHz)
    Max frequency for clock '$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN': 156.72 MHz (PASS at 125.00 MHz)
    Max frequency for clock                   '$glbnet$core_clk': 104.56 MHz (PASS at 100.00 MHz)
    Max frequency for clock      '$glbnet$clk_ref$TRELLIS_IO_IN': 133.17 MHz (PASS at 25.00 MHz)
    Hold check (nextpnr, after routing): 0 violations, PASS.

## 3 Legalisation stall and the command registers

Seed 1 of variant B in round 8 logged "Strict legalising 73184 cells..." at
22:15 and wrote no line after it. scripts/flow_legalise_probe.sh sampled
the running placer three times, 20 s apart, 16 minutes later:

    sample 2, 22:31:20
    bound flip-flops 20692, unplaced 10532, moved since the last sample 87
      moved       71  sram_top sram_ctrl.issue_data
      moved       13  sram_top sram_ctrl.issue_address
      moved        2  sram_top sram_ctrl.write_delay
      moved        1  sram_top sram_ctrl.issue_valid

The third sample moved 86, with the same 71 and 13. These are the command
registers of sram_ctrl, which take the address and data of the state
engine's command from the middle of the die and share their clock and
reset. The same group stalled seed 3 of variant A at 2bf0557
(runs/pnr-rtl-fixes.md, section 3). It is the displacement cycle of
specification section 12.3, which the 170 rule word flip-flops of the
loader showed at 7196ffd, and the fix follows that of the rule word:
04c3431 lets issue_data and issue_address follow by wirelength, and the
rest of sram_ctrl stays bound to sram_top. In round 9 every seed of both
variants left the legalisation, seed 1 of variant B included, and
sram_ctrl kept 25.4 to 32.7% of its following cells inside sram_top
against 5.1 to 7.0% in round 8, as the 91 registers now lie between the
state engine and the pins.

## 4 Clock misses

Two runs of variant A in round 9 miss one clock each, and seed 1 of
variant A misses in round 8 as well. No path passes the new logic, and each
is mostly routing between cells of one unit that the placer put far apart,
as given in the following table from the critical path reports of the
logs.

| Run                | Clock  |    MHz | Delay (ns) | Levels | Logic (ns) | Routing (ns) | From                            | To                              |
|--------------------|--------|-------:|-----------:|-------:|-----------:|-------------:|---------------------------------|---------------------------------|
| A, seed 1, round 9 | rxc[2] | 108.89 |       9.18 |      3 |       0.94 |         8.25 | port[2].rx_port.mac.frame_valid | port[2].rx_port.parser.dst_addr |
| A, seed 4, round 9 | state  |  88.79 |      11.26 |      8 |       1.84 |         9.43 | state_engine.winner_valid       | state_engine.bank.group_active  |
| A, seed 1, round 8 | rxc[2] | 113.38 |       8.82 |      3 |       0.94 |         7.89 | port[2].rx_port.mac.frame_valid | port[2].rx_port.parser.dst_addr |

The RX path of seed 1 runs from the MAC of port 2 at tile (5,89) through
the parser's EtherType and ARP decode at (6,32) and its destination byte
enable at (29,57) to the destination address register at (47,33), across
most of the 64 rows of the left port region, which four ports share with
their egress units. Seed 1 of round 8 placed the same path in the same way,
from (5,87) through (9,35) and (31,57) to (14,62), so this miss comes with
the netlist and the seed and not with the floorplan of 04c3431. The state path of seed 4 leaves winner_valid at
(74,71), passes the bank's burst and write decision at (93,38), returns
to the enable of the key capture at (69,72) and ends at the group flag at
(90,37), three routes of 2.5 to 2.8 ns each. The same path set state_clk
on seed 4 of round 8 at 10.993 ns (90.97 MHz, a pass by 0.12 ns), and
paths of this state engine have been placement-bound since 2dec85a (README,
known issue 13). Both variants meet the release condition in round 9 on the
committed seed 2 and at least one other seed: variant A on seeds 2 and 3,
variant B on all four.

## 5 Not checked

The hold check covers register paths inside one clock only
(runs/hold-check.md), and no I/O path is timed by nextpnr. No bitstream was
loaded into a device. The runs shared the machine with each other, with the
netlist, four-state, rate and coverage runs and with make check, so their
run times are not those of a run alone. Seed 1 of variant B has no routed
result with the floorplan of eaf3c98, and the misses of seeds 1 and 4 of
variant A were not mended.
No ECO or metal-change script or patch exists for these layouts, since
every result comes from the whole flow on the committed netlist.
