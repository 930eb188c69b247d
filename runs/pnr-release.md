# Release place and route of 2dec85a

## 1 Cause and fix

Every routed seed of efc8777 missed tx_clk but one (variant B, seed 3) and
core_clk but one (variant B, seed 2), on the same two paths each time
(runs/pnr-readback-chain.md, section 5):

- tx_clk: the read of the 128-entry LUT RAM of a stream queue into its head
  register, four levels whose routing spanned the 16 RAM cells of the queue
  (8.26 to 10.36 ns). The RAM cells are not bound to the port regions and
  were placed up to 40 tiles from the pointer and the head register, so
  both the address and the data crossed the device in one cycle.
- core_clk: the acceptance of a request by the verdict order unit, from the
  port and kind fields of the rule engines' request register through the
  room of the port, the request FIFO's write and the merge handshake into the
  write enables of the port's lookup RAMs (9 to 11 levels, 9.89 to 11.65 ns).

Commit 2dec85a changes both structures:

- A stream queue of more than 16 entries is kept in banks of 16. Each bank
  is read into its own register and the bank is chosen one cycle later by a
  registered select, so the address and the data of the RAM each have a full
  cycle. The verdict-to-first-word latency of the ingress buffer rises from
  15 to 18 to 16 to 19 tx cycles (tests/unit/ingress_buffer, specification
  4.4).
- verdict_order takes each request into a holding register with its port
  decoded, with a spare register behind it. The ready of the rule engines is
  then a register, the merge handshake no longer depends on the room of a
  port, and the write enables of the port RAMs come from registers through
  two levels. Each request spends one more core cycle in the unit.

Both units were timed alone with scripts/ooc_timing.sh, the tx path with the
ingress buffer and a merged egress port (tests/unit/ingress_buffer/
tx_path_ooc.v) and verdict_order with the rule engines' merge register and
the request FIFO in front of and behind it (tests/unit/verdict_order/
core_path_ooc.v, new). The results are given in the following table in MHz.

| Run                          | Target | Before (efc8777) | After (2dec85a) |
|------------------------------|-------:|-----------------:|----------------:|
| tx_path_ooc, tx_clk          | 167    | 185.29           | 185.08          |
| core_path_ooc, core clock    | 133    | 158.81           | 150.63          |

Alone, neither path was the worst before, because the out-of-context
placement keeps the RAM cells beside their registers. The worst path of
core_path_ooc is now the fill of the lookup verdict RAM from a result (six
levels, 6.64 ns), as it was before.

## 2 Flow checks

Four checks were added to every full run of flow/pnr.sh for this round:

- The hold check of nextpnr runs after routing and prints only violations,
  so flow/pnr.sh fails a run whose log does not show the post-route report
  or shows any violation (runs/hold-check.md, a751c47).
- The routed netlist is written and scripts/io_registers.py fails the run
  when an RGMII or SRAM pin loses its I/O cell register
  (runs/io-registers.md, 4a64e0d). The 72 output enables of sram_dq are
  driven from the fabric by design and are listed on every run.
- flow/floorplan.py reports the share of the bound and of the following
  cells of every shell instance inside its region (4a64e0d).
- scripts/flow_seed_table.py gathers the clocks, the hold result, the routed
  crossings, the use, the run time and the shell shares of the runs into the
  tables of section 3 (e2c6981).

## 3 Runs

The netlists of 2dec85a (synthesized once per variant) were placed and
routed on seeds 1 to 4 with the shell regions, eight runs side by side on
eight cores, with flow/pnr.sh of 4a64e0d:

    flow/pnr.sh A full N
    flow/pnr.sh B full N

The commits after 2dec85a change no RTL, and the commit that makes seed 2
the committed seed (5e5d3ad) changes only the default of a run that is given
no seed. Each routed run was packed by ecppack. The results are given in the
following table beside the routed runs of efc8777, with the achieved
frequency of each clock in MHz against the target in its header, the worst
RX clock of the eight, the hold and crossing checks of the log, the logic
cells and flip-flops after packing, the time of the whole run and the
lowest share of a shell instance inside its region (scripts/flow_seed_table.py).

| Run | core (100) | tx (125) | state (90) | RX worst (125) | Hold | Crossings | Logic cells | Flip-flops | Run time (min) | Bound inside | Following inside |
|---|---:|---:|---:|---:|---|---|---:|---:|---:|---:|---:|
| A, seed 1 | 109.57 | 123.55 (miss) | 96.66 | 123.58 (miss) | 0 violations | 63 pairs, 0 fail | 65409 | 46242 | 90 | 98.8% min | 83.3% min |
| A, seed 2 | 105.64 | 119.49 (miss) | 98.46 | 127.29 | 0 violations | 63 pairs, 0 fail | 65409 | 46242 | 91 | 99.6% min | 80.5% min |
| A, seed 3 | stalled in strict legalisation, ended after 1,800 s | | | | | | | | | - | - |
| A, seed 4 | 102.64 | 137.72 | 97.66 | 130.34 | 0 violations | 63 pairs, 0 fail | 65409 | 46242 | 69 | 99.7% min | 81.9% min |
| B, seed 1 | stalled in strict legalisation, ended after 1,800 s | | | | | | | | | - | - |
| B, seed 2 | 102.56 | 135.89 | 89.75 (miss) | 123.55 (miss) | 0 violations | 63 pairs, 0 fail | 65235 | 46658 | 230 | 98.6% min | 81.9% min |
| B, seed 3 | 109.99 | 137.21 | 87.88 (miss) | 124.19 (miss) | 0 violations | 63 pairs, 0 fail | 65235 | 46658 | 259 | 100.0% min | 87.2% min |
| B, seed 4 | stopped in routing at 18,558 overused wires after 14,987 s | | | | | | | | | 99.9% min | 80.2% min |

The routed runs of efc8777 are given in the following table for comparison
(runs/pnr-readback-chain.md, section 5), in MHz.

| Run       | core (100) | tx (125) | state (90) | RX worst (125) |
|-----------|-----------:|---------:|-----------:|---------------:|
| A, seed 1 | 91.46      | 109.40   | 92.66      | 136.39         |
| A, seed 2 | 99.60      | 102.87   | 92.59      | 126.77         |
| A, seed 3 | 98.02      | 96.51    | 94.02      | 124.89         |
| A, seed 4 | 96.19      | 109.76   | 91.58      | 132.36         |
| B, seed 2 | 101.10     | 121.02   | 93.34      | 134.17         |
| B, seed 3 | 85.84      | 136.02   | 89.31      | 120.82         |

Seed 4 of variant A meets every clock and hold, the first routed run of
either variant to do so, and its bitstream was packed. Every routed run
found no hold violation and kept its 63 routed crossings within their
bounds (scripts/flow_crossings.py). Seed 4 of variant B was stopped at
18,558 overused wires after 14,987 s of routing so that the test suite
could run on its core, and seeds 3 of A and 1 of B stalled in placement
(section 5). The committed seed 2 meets every clock in neither variant, so
the release condition of the committed seed and one other seed is not met.

The share of the cells of each shell instance inside its region is given
in the following table in percent, for the bound and for the following
cells. The regions and the bound cell types come from flow/floorplan.py
for both variants alike. A stalled run reports no shares, and the share of
seed 4 of variant B comes from its pre-route report.

| Instance | Cells | A1 | A2 | A3 | A4 | B1 | B2 | B3 | B4 |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|
| counter_node_left | bound | 98.8 | 100.0 | - | 99.7 | - | 100.0 | 100.0 | 100.0 |
| counter_node_left | following | 96.5 | 97.3 | - | 96.5 | - | 97.7 | 97.6 | 97.7 |
| counter_node_right | bound | 100.0 | 100.0 | - | 100.0 | - | 98.6 | 100.0 | 100.0 |
| counter_node_right | following | 92.2 | 94.5 | - | 92.1 | - | 93.4 | 95.7 | 94.1 |
| egress[0] | bound | 100.0 | 100.0 | - | 100.0 | - | 100.0 | 100.0 | 100.0 |
| egress[0] | following | 100.0 | 100.0 | - | 100.0 | - | 100.0 | 100.0 | 100.0 |
| egress[1] | bound | 100.0 | 100.0 | - | 100.0 | - | 100.0 | 100.0 | 100.0 |
| egress[1] | following | 100.0 | 99.3 | - | 81.9 | - | 100.0 | 100.0 | 99.3 |
| egress[2] | bound | 100.0 | 100.0 | - | 100.0 | - | 100.0 | 100.0 | 100.0 |
| egress[2] | following | 100.0 | 100.0 | - | 100.0 | - | 100.0 | 100.0 | 100.0 |
| egress[3] | bound | 100.0 | 100.0 | - | 100.0 | - | 100.0 | 100.0 | 100.0 |
| egress[3] | following | 95.6 | 86.1 | - | 99.3 | - | 100.0 | 100.0 | 100.0 |
| egress[4] | bound | 100.0 | 99.6 | - | 100.0 | - | 100.0 | 100.0 | 100.0 |
| egress[4] | following | 83.3 | 80.6 | - | 89.3 | - | 81.9 | 88.4 | 85.7 |
| egress[5] | bound | 100.0 | 100.0 | - | 100.0 | - | 100.0 | 100.0 | 100.0 |
| egress[5] | following | 99.3 | 80.5 | - | 85.2 | - | 100.0 | 100.0 | 100.0 |
| egress[6] | bound | 100.0 | 100.0 | - | 100.0 | - | 100.0 | 100.0 | 100.0 |
| egress[6] | following | 100.0 | 100.0 | - | 100.0 | - | 88.7 | 100.0 | 100.0 |
| egress[7] | bound | 100.0 | 100.0 | - | 100.0 | - | 100.0 | 100.0 | 100.0 |
| egress[7] | following | 85.7 | 100.0 | - | 90.5 | - | 85.3 | 88.4 | 80.2 |
| host_interface | bound | 100.0 | 100.0 | - | 100.0 | - | 99.9 | 100.0 | 99.9 |
| host_interface | following | 98.8 | 98.8 | - | 98.8 | - | 99.1 | 99.1 | 99.1 |
| port[0] | bound | 100.0 | 100.0 | - | 100.0 | - | 100.0 | 100.0 | 100.0 |
| port[0] | following | 98.5 | 97.4 | - | 97.7 | - | 92.1 | 93.5 | 96.4 |
| port[1] | bound | 100.0 | 100.0 | - | 100.0 | - | 100.0 | 100.0 | 100.0 |
| port[1] | following | 95.0 | 96.8 | - | 96.2 | - | 84.5 | 87.2 | 83.5 |
| port[2] | bound | 100.0 | 100.0 | - | 100.0 | - | 100.0 | 100.0 | 100.0 |
| port[2] | following | 97.6 | 99.5 | - | 100.0 | - | 100.0 | 100.0 | 99.7 |
| port[3] | bound | 100.0 | 100.0 | - | 100.0 | - | 100.0 | 100.0 | 100.0 |
| port[3] | following | 89.6 | 94.9 | - | 95.0 | - | 99.5 | 97.9 | 98.5 |
| port[4] | bound | 100.0 | 100.0 | - | 100.0 | - | 100.0 | 100.0 | 100.0 |
| port[4] | following | 95.4 | 93.6 | - | 97.8 | - | 99.1 | 95.8 | 90.8 |
| port[5] | bound | 100.0 | 100.0 | - | 100.0 | - | 100.0 | 100.0 | 100.0 |
| port[5] | following | 99.5 | 92.3 | - | 97.7 | - | 99.7 | 98.5 | 98.2 |
| port[6] | bound | 100.0 | 100.0 | - | 100.0 | - | 100.0 | 100.0 | 100.0 |
| port[6] | following | 99.4 | 99.9 | - | 99.9 | - | 90.0 | 98.1 | 98.5 |
| port[7] | bound | 100.0 | 100.0 | - | 100.0 | - | 100.0 | 100.0 | 100.0 |
| port[7] | following | 93.4 | 99.0 | - | 93.6 | - | 94.6 | 95.0 | 96.0 |
| sram_ctrl | bound | 100.0 | 100.0 | - | 100.0 | - | 100.0 | 100.0 | 100.0 |
| sram_ctrl | following | 90.5 | 90.5 | - | 85.7 | - | 90.5 | 90.5 | 90.5 |

## 4 Worst paths

core_clk now meets its target on every routed seed of variant A. Its worst
paths end at the read side of the header FIFOs, from their pointers or from
the grant of a rule engine (8 to 9 levels, 9.13 to 9.74 ns), and no longer
at the acceptance of the verdict order unit. tx_clk meets
its target on seed 4 of variant A (137.72 MHz, against 96.51 to 109.76 MHz
at efc8777) and misses on seeds 1 and 2 by 1.2% and 4.4% on these paths:

| Run       | Delay (ns) | Levels | From | To |
|-----------|-----------:|-------:|------|----|
| A, seed 1 | 8.09       | 4      | default_stream.read_slot of port 2 | default_queue.read_pointer (clock enable) |
| A, seed 2 | 8.37       | 2      | other_stream.read_slot of port 3 | egress[2] merge held_data |

Both run through the LUT RAM of a stream's slot table, whose cells lay 30 to
40 tiles from the read side (at (31,39) and (50,44), against registers at
(7,69) and (12,84)), and routing is 6.98 and 7.61 ns of the two paths. The
banked stream queue moved off the worst path, but the shell's other LUT RAMs
still follow their registers by wirelength only. The RX miss of seed 1 of
variant A (port 3, 123.58 MHz) is the MAC's frame_valid into the address
capture of the parser, five levels with 6.9 ns of routing. state_clk meets
its target on every routed seed of variant A with 7 to 9% of margin, its
worst path the word flags of a read group into the want register of the
state engine (10 levels, 10.16 to 10.35 ns).

In variant B tx_clk and core_clk meet their targets on both routed seeds
(135.89 and 137.21 MHz, 102.56 and 109.99 MHz). state_clk misses by 0.3% on
seed 2 and 2.4% on seed 3, from the registered waiting flag of the state
engine into a group word register of the bank (8 levels, 11.14 and
11.38 ns), the path of known issue 13 whose delay is mostly routing. RX 7
of seed 2 (123.55 MHz) and RX 4 of seed 3 (124.19 MHz) miss on the MAC's
frame_valid into the parser's address capture, five levels with about
7 ns of routing, the same path as RX 3 of variant A, seed 1.

## 5 Placement stalls

Seed 3 of variant A and seed 1 of variant B stopped in the strict
legalisation of the static placer (`Strict legalising 70491 cells...`),
and flow/pnr.sh ended both after 1,800 s without a change of the log.
The same had happened to seed 1 of variant B of 2c92226 and to seed 1 of
variant A of f631668.

The legaliser of the static placer (placer_static.cc of nextpnr, read with
the search tool) places the largest macros first and searches for each cell
at random positions around its solver position, widening the radius up to
the whole device. A cell of a cluster, such as a LUT and the flip-flop it
feeds, may only take bels whose occupants are neither in a cluster nor bound
strongly, and its flip-flop must lie inside its region. The search loop of
one cell has no exit, so a cluster that finds no legal site in its region
keeps the placer in the loop. In this netlist 70,491 entries were queued for
about 111,700 logic cells and flip-flops of variant A, so about 41,000
cells travel in clusters, most of them flip-flops with the LUT that feeds
them.

Three placements of the stalled seeds were made on the netlists of 2dec85a,
with `--no-route`, to find what holds the legaliser:

| Placement                                              | Seed  | Strict legalisation |
|--------------------------------------------------------|-------|---------------------|
| shell regions, flip-flops fed by a LUT left unbound    | A, 3  | done in under 3 min |
| the same                                               | B, 1  | not done after 16 min, stopped |
| no shell regions                                       | B, 1  | done in under 10 min |

The regions are therefore part of the cause, but unbinding the clustered
flip-flops was not enough for seed 1 of variant B. With half of the port
flip-flops unbound the regions would also lose much of their hold on the
shell, so the binding of flow/floorplan.py was left unchanged. The committed
seed was moved from 1 to 2 (5e5d3ad, specification 12.2) before the routed
results of seeds 1 and 2 were known, because seed 2 placed and routed in
every netlist of both variants.

A fourth placement bound the LUT RAMs of the shell instances (TRELLIS_RAMW
and the LUT RAM cells) to their regions as well, since the remaining tx
misses run through such RAMs (section 4). It stayed in the strict
legalisation for over 15 minutes on seeds 1 and 2 of variant A and was
stopped, so the LUT RAMs still follow by wirelength.

## 6 Routing time of variant B

Variant B routes more slowly than variant A with router1 (section 3). To
find where, the netlist of efc8777 was placed on seed 1 with the shell
regions and routed by router2 on three threads with its congestion maps
written after each iteration, as in runs/pnr-readback-chain.md, section 1.
Its overused wires per iteration are given in the following table beside
variant A of f631668.

| Iteration | A, f631668 | B, efc8777 |
|----------:|-----------:|-----------:|
| 1         | 92,616     | 93,288     |
| 3         | 39,914     | 43,698     |
| 5         | 25,928     | 31,279     |
| 6         |            | 30,138     |
| 7         | 22,977     | 30,279     |
| 9         | 23,732     | 33,180     |
| 11        |            | 37,028     |

Router2 diverged after iteration 6, as it did for variant A. Of the 67,046
summed overuse of iteration 5, the rule engines held 33,060 (49%), against
28,765 of 61,996 (46%) in variant A of d1fa361 before the read-back chain.
Their largest groups are given in the following table.

| Net group of the rule engines                  | Overuse, iteration 5 |
|------------------------------------------------|---------------------:|
| lane rule_word (registered rule of each lane)  | 6,770                |
| group data_fanout_copy (lane write data)       | 4,482                |
| engine compare_header (header at the compare)  | 4,462                |
| lane ram_landing (RAM word, landing register)  | 4,004                |
| lane ram_data (block RAM output)               | 3,514                |

Variant B has four engines of four lanes where variant A has two of eight,
so it holds twice the compare headers and request paths for the same 16
lanes, and each engine's group of four lanes takes its own copy of the
write data. By coordinate the overuse was spread over x 32 to 95 and y 16 to
55, the centre of the device between and above the port regions, with no
single hot spot. No change was made for it in this revision, since the RTL
of the release runs was fixed first.

## 7 Not checked

The committed seed misses tx_clk in variant A and state_clk and RX 7 in
variant B, and seeds 3 of A and 1 of B did not place, so neither variant
has two seeds that meet every clock. Seed 4 of variant B was stopped before
it routed. The cause of the placement stalls is only narrowed down, and
neither of the two binding changes tried was adopted. The hold check covers
register paths inside one clock only (runs/hold-check.md), and no I/O path
is timed by nextpnr. The runs shared the machine with the test suite and
other simulations, so their run times are not those of a run alone. No
bitstream was loaded into a device.
