# Place and route of the stash, start-value, crossing and verdict fixes

## 1 Netlists

Release 1.0 placed and routed the RTL of 7196ffd (runs/pnr-release.md). Three
faults found at the top level were then mended in both variants, and a
fourth change followed from the first layout of the mended RTL:

- 1621ac7: the sweep's marks for the stash retry rule land on the stash
  entry that produced them (specification, section 5.8).
- 5663bb1, b8b660b and 2bf0557: every flip-flop whose start value reaches
  state that only configuration sets, or a pin, at its first edge has a
  configuration value equal to its reset value, and the reset
  synchronizers start asserted (specification, section 8.2).
- 3ef5508: the scrubbing level is registered in the state domain before its
  synchronizer (specification, section 7.2).
- ac2046a: each port takes its verdicts from a register of its own between
  the verdict FIFO and the port (section 4).

The sizes of the netlists are given in the following table
(build/synth-*/stat.txt).

| RTL     | Variant | Synthesis (s) | LUT4   | Flip-flops | DP16KD |
|---------|---------|--------------:|-------:|-----------:|-------:|
| 7196ffd | A       | 677           | 42,865 | 47,741     | 126    |
| 7196ffd | B       | 646           | 42,802 | 48,148     | 126    |
| 2bf0557 | A       | 462           | 42,808 | 47,747     | 126    |
| 2bf0557 | B       | 446           | 42,731 | 48,154     | 126    |
| ac2046a | A       | 484           | 42,870 | 48,052     | 126    |
| ac2046a | B       | 472           | 42,795 | 48,459     | 126    |

Every TRELLIS_FF of these netlists has GSR disabled and its REGSET from its
reset value, so a configuration value equal to the reset value adds no
cell. Of the six flip-flops that 2bf0557 adds in variant A, the registered
stash mark index takes four and the scrubbing level one. Of the 305 that
ac2046a adds, the per-port verdict copies take 192 and the verdict_entry
registers of the read sides 105: synthesis had merged the eight into the
one of port 0 while every port took the same verdict bus, and they now take
different copies.

## 2 Runs

Each run placed and routed one netlist on one seed with the release
settings and the floorplan of eaf3c98, with the command of make pnr-seeds:

    flow/pnr.sh A full S
    flow/pnr.sh B full S

Two rounds were made, each with both variants on seeds 1 to 4, each run on
a core of its own:

- round 6, the netlists of 2bf0557, beside make check of cb78d93 and the
  four-state run;
- round 7, the netlists of ac2046a, beside make check of 8107f0e and the
  four-state run of the same RTL.

The results of round 6 are given in the following table, with the achieved
frequency of each clock in MHz against the target in its header, the worst
RX clock of the eight, the hold and crossing checks of the log, the logic
cells and flip-flops after packing, the time of the whole run and the
lowest share of a shell instance inside its region
(scripts/flow_seed_table.py).

| Run | core (100) | tx (125) | state (90) | RX worst (125) | Hold | Crossings | Logic cells | Flip-flops | Run time (min) | Bound inside | Following inside |
|---|---:|---:|---:|---:|---|---|---:|---:|---:|---:|---:|
| A, seed 1 | 109.06 | 143.08 | 104.94 | 134.92 | 0 violations | 61 pairs, 0 fail | 65424 | 47675 | 104 | 98.2% min | 7.0% min |
| A, seed 2 | 116.47 | 132.64 | 101.13 | 135.91 | 0 violations | 61 pairs, 0 fail | 65424 | 47675 | 86 | 98.5% min | 5.7% min |
| A, seed 3 | not routed, last log line: Strict legalising 72200 cells... | | | | | | | | | - | - |
| A, seed 4 | 113.22 | 125.79 | 103.53 | 134.63 | 0 violations | 61 pairs, 0 fail | 65424 | 47675 | 104 | 99.7% min | 7.0% min |
| B, seed 1 | not routed, last log line: Strict legalising 72510 cells... | | | | | | | | | - | - |
| B, seed 2 | 111.30 | 122.68 (miss) | 98.33 | 137.85 | 0 violations | 61 pairs, 0 fail | 65363 | 48082 | 131 | 99.4% min | 7.0% min |
| B, seed 3 | 108.77 | 116.29 (miss) | 93.55 | 148.06 | 0 violations | 61 pairs, 0 fail | 65363 | 48082 | 85 | 99.9% min | 5.1% min |
| B, seed 4 | 117.43 | 116.86 (miss) | 101.02 | 142.78 | 0 violations | 61 pairs, 0 fail | 65363 | 48082 | 80 | 99.2% min | 5.1% min |

Variant A met every clock and hold on seeds 1, 2 and 4. Every routed run of
variant B missed tx_clk, on the path of section 4. Seed 3 of variant A and
seed 1 of variant B stayed 30 minutes in strict legalisation and
flow/pnr.sh ended them (section 3).

The results of round 7 are given in the following table.

| Run | core (100) | tx (125) | state (90) | RX worst (125) | Hold | Crossings | Logic cells | Flip-flops | Run time (min) | Bound inside | Following inside |
|---|---:|---:|---:|---:|---|---|---:|---:|---:|---:|---:|
| A, seed 1 | 114.05 | 145.43 | 97.66 | 136.76 | 0 violations | 61 pairs, 0 fail | 65476 | 47980 | 122 | 98.5% min | 5.7% min |
| A, seed 2 | 116.08 | 145.16 | 97.62 | 125.63 | 0 violations | 61 pairs, 0 fail | 65476 | 47980 | 88 | 99.4% min | 6.4% min |
| A, seed 3 | 107.00 | 132.01 | 99.74 | 138.81 | 0 violations | 61 pairs, 0 fail | 65476 | 47980 | 100 | 99.4% min | 6.4% min |
| A, seed 4 | 108.70 | 142.45 | 99.29 | 143.51 | 0 violations | 61 pairs, 0 fail | 65476 | 47980 | 117 | 99.6% min | 5.7% min |
| B, seed 1 | 106.26 | 142.17 | 97.70 | 143.39 | 0 violations | 61 pairs, 0 fail | 65457 | 48387 | 131 | 99.2% min | 7.0% min |
| B, seed 2 | 104.25 | 139.72 | 90.55 | 151.08 | 0 violations | 61 pairs, 0 fail | 65457 | 48387 | 118 | 99.1% min | 5.1% min |
| B, seed 3 | 106.32 | 139.82 | 94.57 | 140.13 | 0 violations | 61 pairs, 0 fail | 65457 | 48387 | 108 | 99.4% min | 5.1% min |
| B, seed 4 | 111.05 | 138.29 | 93.26 | 139.61 | 0 violations | 61 pairs, 0 fail | 65457 | 48387 | 117 | 99.4% min | 5.1% min |

Every seed of both variants met every clock and hold in round 7. Every
routed run of both rounds has no hold violation, keeps its 61 routed
crossings within their bounds (58 pairs into a clock and 3 pin outputs), has
its 185 RGMII and SRAM pins registered in their I/O cells with the 72 SRAM
data output enables in their tristate registers, and was packed by ecppack
inside flow/pnr.sh. The smallest margins of round 7 are state_clk at 90.55
MHz (0.067 ns) and core_clk at 104.25 MHz on seed 2 of variant B, and the RX
clock of port 3 at 125.63 MHz (0.040 ns) on seed 2 of variant A. Router1
took 4,208 to 6,202 s in variant A and 5,409 to 6,807 s in variant B, beside
make check and the four-state run.

## 3 Legalisation and routing stalls

scripts/flow_legalise_probe.sh sampled the two stalled placements of round
6 three times, 20 s apart, 21 minutes into their legalisation. In seed 3 of
variant A the bound flip-flops of sram_ctrl moved, 63 and 64 of them between
two samples, 60 and 61 of those the 72 issue_data registers:

    sample 3, 05:10:36
    bound flip-flops 20640, unplaced 10461, moved since the last sample 64
      moved       61  sram_top sram_ctrl.issue_data
      moved        2  sram_top sram_ctrl.write_delay
      moved        1  sram_top sram_ctrl.issue_valid

In seed 1 of variant B the loader and register flip-flops of the host
region moved, 124 and 132 between two samples, among them
lane_write_data, check_word, active_crc and the idle time registers:

    sample 3, 05:10:36
    bound flip-flops 20517, unplaced 994, moved since the last sample 132
      moved       79  host_upper host_interface.loader.check_word
      moved       12  host_upper host_interface.loader.active_crc
      moved       10  host_upper host_interface.spi.shift_in

Both are the displacement cycle of runs/pnr-release.md, section 6, and of
specification section 12.3: bound flip-flops with common inputs whose
solver positions lie far from their region take each other's sites beyond
the rip-up radius. No setting was changed, because the layout is made with
the release settings, and the legaliser still has no limit (README, known
issue 2). In round 7 every seed of both variants left the legalisation.

Router1 of seed 2 of variant B in round 6 spent its first 20 minutes on one
net. Its first 6,000 iterations took 1,196 s, and 5,952 of the 6,000 arcs
were routed with rip-up while the remaining count stayed at 292,563. A read
of the bound wires through the placer's Python interpreter found only the
global clocks and ref_rst routed, 92 wires towards the 584 LSR sinks of
ref_rst, whose driver lay at X16/Y63 and whose sinks spread over 201 tiles.
The router then left that net and routed the rest at the rate of the other
seeds, and the run ended after 131 minutes. Why it cycled on ref_rst was not
found. A router2 run of the same placement, started as a fallback, was
stopped after router1 had left that net.

## 4 The tx_clk path

The tx_clk misses of round 6 (seeds 2, 3 and 4 of variant B) and of seed 1
of variant B in round 5 are one path. It starts at the synchronized read
pointer of the verdict FIFO, passes the empty compare, the valid and the
port decode of the verdict, and ends at the verdict_arrived register of one
port's read side, six LUT levels with about 7 ns of routing. Seed 3 of
variant B in round 6 reads as follows:

    Source verdict_fifo.pointer_sync[4].rd_to_wr.d_TRELLIS_FF_Q.Q
    ...
    Sink port[5].ingress_buffer.read_side.verdict_store.push_LUT4_Z_C_TRELLIS_FF_Q.DI
    setup  0.00  8.60
    1.48 ns logic, 7.12 ns routing

The FIFO lies in the middle of the die and the read sides of the ports in
the port regions at both edges, so the routing alone took most of the
8 ns period. ac2046a gives each port a register of its own for the decoded
valid and a copy of the verdict, which the placer puts between the FIFO and
the port, and the data copies carry the fanout_copy name that synthesis
keeps apart (flow/synth.tcl). A verdict reaches its store one tx cycle
later, which raises the derived latency of specification section 10.4 by
8 ns to 1,909.9 ns in variant B and 1,893.2 ns in variant A. The latency
cases of both variants and unit.state_engine_latency pass on it.

## 5 Worst paths

The worst paths of the committed seeds of round 7 are given in the
following table, from the excerpts of flow/pnr.sh.

| Run       | Clock     | Delay (ns) | Levels | From                                       | To                                          |
|-----------|-----------|-----------:|-------:|--------------------------------------------|---------------------------------------------|
| A, seed 2 | state_clk | 10.244     | 11     | state_engine.word_print                    | state_engine.decide_pending                 |
| A, seed 2 | core_clk  | 8.615      | 10     | verdict_order.port[0].issue_here           | verdict_order.grant_port                    |
| A, seed 2 | rxc[3]    | 7.960      | 5      | port[3] parser frame_good pipeline         | port[3] parser frame_good pipeline          |
| B, seed 2 | state_clk | 11.044     | 8      | state_engine.maintenance.search_want       | state_engine.maintenance.phase              |
| B, seed 2 | core_clk  | 9.592      | 8      | state_flush_sync output                    | request_fifo pointer synchronizer, core side |
| B, seed 2 | tx_clk    | 7.157      | 5      | verdict_fifo.pointer_sync[2], tx side      | verdict copy of port 1                      |

The tx_clk path of variant B now ends at a register of the verdict copy of
port 1, which yosys names after the read-side net it feeds, 0.84 ns inside
the period. The state_clk path of seed 2 of variant B, from the
search request of the maintenance unit into its phase register, leaves
0.067 ns. The pin outputs of MDC and MDIO (9.668 ns in A and 9.446 ns in B
from core_clk) are budgeted in specification section 11.3, not by nextpnr.

## 6 Not checked

The hold check covers register paths inside one clock only
(runs/hold-check.md), and no I/O path is timed by nextpnr. No bitstream was
loaded into a device. The runs shared the machine with each other, with a
make check and with the four-state run, so their run times are not those of
a run alone. The cause of the router1 cycle of section 3 was not found. The
rule loader path of 15 to 17 levels (runs/pnr-release.md, section 2) was not
changed. No ECO or metal-change script or patch exists for these layouts,
since every result comes from the whole flow on the committed netlist.
