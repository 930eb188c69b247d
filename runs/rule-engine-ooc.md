# Rule engines out-of-context timing

## 1 Run

rule_engines was synthesized with synth_ecp5 and placed and routed alone by
nextpnr-ecp5 0.11.1 (LFE5U-85F, CABGA554, speed 8, `--out-of-context`, static
placer, one thread) at 133 MHz. That is the 100 MHz core clock with one third
margin. The variant reaches yosys through chparam as an 8-bit string:

    scripts/ooc_timing.sh rule_engines 133 build/rules/ooc_a -set VARIANT '"A"' -- \
        rtl/core/rule_engines.v rtl/core/rule_engine.v \
        rtl/core/rule_lane.v rtl/core/verdict_map.v
    scripts/ooc_timing.sh rule_engines 133 build/rules/ooc_b -set VARIANT '"B"' -- \
        rtl/core/rule_engines.v rtl/core/rule_engine.v \
        rtl/core/rule_lane.v rtl/core/verdict_map.v

The single quotes keep the double quotes in the yosys command, which then
reads `chparam -set VARIANT "A" rule_engines`. The RTL compares VARIANT with
"A", so `-set VARIANT 65` and `-set VARIANT 66` elaborate the same two and
four engines. This was checked with yosys `hierarchy` only, not placed. The
script places with the default seed. Seeds 2 and 3 were placed from the same
netlist by hand:

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
        --json build/rules/ooc_b/rule_engines.json --freq 133 --placer static \
        --log build/rules/ooc_b_seed2.log --threads 1 -q --seed 2

A script run takes four to five minutes.

## 2 Cause and fix

The first run met 133 MHz in variant A (144.3 MHz) and failed in variant B at
115.7 MHz. B's critical path started at the request queue count of engine 0,
went through the round-robin pick of the request merge and across the device
into the LUT-RAM read mux of engine 1, and ended at `req_data`. It had 1.65 ns
of logic and 6.99 ns of routing. The four engines lie far apart because their
block RAMs are spread over the RAM rows, and the pick was decoded from the
live queue state in the same cycle as the transfer. The merge now registers
its pick one cycle ahead. The live valid of the picked engine only gates the
pop, so a pick of an engine that has just emptied costs one idle cycle. The
merge therefore passes at least one request every two cycles (eight in 16
cycles) against an offered peak of two in 16 cycles in both variants. In the
same step the 16-to-1 read-back mux of 180 bits became an OR tree. Each lane
clears its rule word register when it is neither searching nor selected, which
removed about 1,400 LUT4.

The second run passed on the default seed (A 151.0 MHz, B 143.4 MHz) and
failed on seed 2 of B at 121.0 MHz. That path ran from the grant register
through the hdr_valid mux to `start`, and from `start` into the credit counter
and the 144 header capture enables, with 6.97 ns of routing. A registered free
flag, a credit taken one cycle after the start, and capture registers that
load on the free flag alone took `start` off the long paths. The next start
comes at least 128/L cycles later, so the late credit cannot be overtaken.

In the third run all six placements passed, but every critical path was the
DP16KD clock-to-output (4.10 to 4.26 ns) followed by a route of 2.3 to 3.3 ns
to the rule word register. The placer pulls that register towards the compare
logic, about 60 columns from its RAM, and the worst seed left 0.01 ns of
slack (133.6 MHz). Yosys maps the lane RAM to PDPW16KD without the output
register of the block, so each lane now registers the RAM word once more
(`ram_landing`) before it travels to the compare. This costs 2,900 flip-flops
and one cycle of latency. A request now leaves 128/L + 10 cycles after its
header is taken, and read-back takes five cycles.

## 3 Results

The maximum frequency of each step is given in the following table for the
default seed and seeds 2 and 3.

| Step | A seed 1 | A seed 2 | A seed 3 | B seed 1 | B seed 2 | B seed 3 | Worst path |
|---|---|---|---|---|---|---|---|
| First run | 144.3 | not run | not run | 115.7 (fail) | not run | not run | B: queue count to merge pick to `req_data` |
| Registered merge pick, OR read-back | 151.0 | not run | not run | 143.4 | 121.0 (fail) | 135.8 | grant to `start` to credit counter |
| Registered start | 138.6 | 135.5 | 133.6 | 151.9 | 144.4 | 142.8 | DP16KD output to rule word register |
| RAM landing register (committed) | 161.9 | 167.2 | 153.2 | 163.3 | 154.1 | 170.5 | A seed 3: DP16KD output to landing register |

The cell counts of each step are given in the following table. LUT4, CCU2C
and TRELLIS_DPR16X4 are counted by yosys, TRELLIS_COMB and TRELLIS_FF by
nextpnr. Every step uses 80 DP16KD, five per lane in 512 x 36 mode, and no
multiplier.

| Step | Variant | LUT4 | CCU2C | DPR16X4 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|
| First run | A | 6,405 | 518 | 88 | 8,235 | 4,686 |
| First run | B | 6,766 | 524 | 176 | 9,144 | 5,667 |
| Registered merge pick, OR read-back | A | 5,016 | 518 | 88 | 6,846 | 4,696 |
| Registered merge pick, OR read-back | B | 5,322 | 524 | 176 | 7,700 | 5,678 |
| Registered start | A | 5,025 | 518 | 88 | 6,855 | 4,698 |
| Registered start | B | 5,353 | 524 | 176 | 7,731 | 5,682 |
| RAM landing register (committed) | A | 4,998 | 518 | 88 | 6,828 | 7,598 |
| RAM landing register (committed) | B | 5,344 | 524 | 176 | 7,722 | 8,602 |

The committed lane synthesized alone takes 170 LUT4, 32 CCU2C, 393
flip-flops and five DP16KD, so the 16 lanes hold 2,720 of the LUT4 and 6,288
of the flip-flops. The request queues of the engines are inferred as
TRELLIS_DPR16X4.

Lines from the final report of variant B on the default seed
(build/rules/ooc_b/pnr.log):

    Info: 	              DP16KD:      80/    208    38%
    Info: 	          TRELLIS_FF:    8602/  83640    10%
    Info: 	        TRELLIS_COMB:    7722/  83640     9%
    Info: 1.29 ns logic, 4.83 ns routing
    Info: Max frequency for clock 'core_clk': 163.27 MHz (PASS at 133.00 MHz)

Its critical path now runs from the result header through the verdict map
into the write data of the request queue, six LUT levels inside one engine.

## 4 Read-back chain and write register

The router2 congestion map of variant A at d1fa361 (runs/pnr-readback-chain.md)
put the read-back of the lanes at the top of the congested nets: the OR
tree of section 2 gathers 16 lane words of 171 bits into one place, and the
lane write bus of the loader fans out to all 16 lanes. Commit f631668 makes
the read-back a registered chain through the lanes of all engines, in which
each lane ORs its word into the chain, registers the lane write bus once
before the lanes, and gives each group of four lanes its own registered
copy of the 109 match-field bits. Synthesis merges the write address and
data registers of the engines, which have the same inputs, and in this run
also the match-field copies of one engine, because the keep attribute is
set by flow/synth.tcl only. Read-back now takes 20 cycles and needs its lane
and address held (specification section 6.4). The unit testbench of the rule
engines reads every word that way, and the assertion on a delayed write was
seen to fire on a flip in the cycle after a write in a separate bench.

Both variants were placed with the command of section 1 and its default
seed, side by side with other work of the machine.

| Netlist | Variant | Fmax (MHz) | LUT4 | CCU2C | DPR16X4 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---:|---:|---:|---:|---:|---:|
| RAM landing register | A | 161.9 | 4,998 | 518 | 88 | 6,828 | 7,598 |
| RAM landing register | B | 163.3 | 5,344 | 524 | 176 | 7,722 | 8,602 |
| Read-back chain (f631668) | A | 164.37 | 6,809 | 518 | 88 | 8,639 | 10,498 |
| Read-back chain (f631668) | B | 165.89 | 7,148 | 524 | 176 | 9,526 | 11,502 |
| Chain per lane pair, group write copies (6df7622) | A | 154.68 | 5,536 | 518 | 88 | 7,366 | 9,060 |
| Chain per lane pair, group write copies (6df7622) | B | 143.74 | 5,860 | 524 | 176 | 8,238 | 10,064 |

The chain of f631668 costs one LUT4 and one flip-flop per bit and lane
(2,736 of each), less the OR tree of about 900 LUT4 and the read-back
output register, and the write registers and match-field copies add about
400 flip-flops. Its worst path in variant B runs from the result header
through the verdict map into the request queue (6.03 ns), as before.
Commit 6df7622 takes one chain stage per pair of lanes (1,368 bits of LUT
and flip-flop, 12 cycles of latency) and registers the write bus per group
of four lanes. Its worst path in both variants is the block RAM output into
the landing register (A 4.10 ns of clock-to-output and 2.37 ns of routing,
B 4.26 and 2.69 ns), the path of the RAM landing step above.

## 5 Not checked

Hold time was not examined, and nextpnr printed no hold figure in these runs.
Paths from and to the unit ports are not timed against the units that drive
them (the header FIFOs, the host interface and the request FIFO). The unit was
not placed inside the full design, where the block RAM rows are shared with
other units and the landing register may end farther from its RAM. The first
two steps were placed on the default seed only, apart from B in the second
step. The placements of the third step were not committed as such, and the
committed RTL is the fourth step.
