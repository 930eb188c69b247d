# Shell floorplan with the static placer

## 1 Runs

The shell regions of flow/floorplan.py were tried with nextpnr-ecp5 0.11.1
(LFE5U-85F, CABGA554, speed 8, seed 1, both LPF files), first on a small
design and then on hcfw_top variant A. The full-design runs up to the last
table row used a snapshot of the repository in which the state engine and the
SRAM controller were port-only stand-ins, so their cell counts are about
35,200 placed logic and flip-flop cells. The last row is the complete design
of `make pnr-a`.

The small design held two 24-bit counters under instances `left` and `right`,
each bound to a rectangle on its side of the die. With the static placer every
counter cell landed inside its rectangle (x 10 to 13 and x 111 to 114). When
the left rectangle was cut to one tile for its 48 cells, the static placer ran
until the 600 s limit without a message, while the heap placer stopped with

    ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_2$CCU2_COMB0' of type 'TRELLIS_COMB' after 10001 attempts

## 2 Cause and fix

The static placer solves positions without regard to regions and applies a
region only in its last strict legalisation, where it searches at random
around the solved position with a growing radius. With every logic cell of a
shell instance bound (about 12,000 logic cells per port region at 58 to 80%
of its sites) that legalisation was still running when each of three runs was
stopped by hand, after 23, about 15 and 29 minutes. A carry chain whose cells
carried names of two instances could never be placed, so the binding was made
per chain for a time; no such chain was found in this design.

The script now binds flip-flops, block RAM and multipliers only. The logic
between them follows by wirelength, and the legalisation takes seconds. The
fill of the bound cells in each region is checked against 60% before
placement, because an over-full region stalls the static placer without an
error. The heap placer failed with any region on the full design, on
unbound read-multiplexer LUTs of the host interface, and placed the same
netlist without regions, so it is not used.

The script runs again before routing and reports the share of each instance
inside its region. The complete design showed 8 of 336 bound SRAM controller
flip-flops outside the SRAM region, and the run stopped there. A second run
named them: 5 flip-flops of `read_data_q`, `issue_data` and `issue_address`
one to three tiles past the lower edge (y 13 and 15 against 12). The
refinement after legalisation therefore does not hold every bound cell in its
region. The report now lists such cells and fails only beyond 4 tiles.

## 3 Results

The following table gives the outcome of each run.

| Run | Placer | Bound | Outcome |
|---|---|---|---|
| small, regions of 19 x 51 tiles | static | all cells | every bound cell inside |
| small, one-tile region | static | all cells | no end in 600 s |
| small, one-tile region | heap | all cells | error, no legal placement |
| stand-ins, ports 37 x 56 tiles (80% logic) | static | all cells | stopped in legalisation at 23 min |
| stand-ins, ports 42 x 65 tiles (64%) | static | all cells | stopped in legalisation at about 15 min |
| stand-ins, ports 50 x 65 tiles (58%) | static | all cells | stopped in legalisation at 29 min |
| stand-ins, ports 50 x 65 tiles | heap | all cells | error on an unbound host LUT |
| stand-ins, ports 50 x 65 tiles | heap | flip-flops | error on an unbound host LUT |
| stand-ins, no regions | heap | none | placed |
| stand-ins, ports 50 x 65 tiles | static | flip-flops | placed, see below |
| complete design, `make pnr-a` | static | flip-flops | placed, 8 SRAM flip-flops outside |
| complete design, same settings | static | flip-flops | placed, 5 SRAM flip-flops 1 to 3 tiles outside |

The placement report of the last two static runs is given in the following
table, as cells inside their region over cells of the instance.

| Region | Stand-ins, bound | Stand-ins, following | Complete, bound | Complete, following |
|---|---|---|---|---|
| ports_left | 7,811 of 7,811 | 10,712 of 12,514 (85.6%) | 8,333 of 8,333 | 12,822 of 13,759 (93.2%) |
| ports_right | 7,827 of 7,827 | 10,889 of 12,251 (88.9%) | 8,332 of 8,332 | 11,749 of 13,655 (86.0%) |
| host_upper | 1,694 of 1,694 | 1,617 of 3,414 (47.4%) | 5,542 of 5,542 | 5,688 of 6,485 (87.7%) |
| sram_top | none | none | 328 of 336 | not reported |

The stand-in run with flip-flops bound went on through routing under
`flow/pnr.sh A full 1` and took 139 minutes in all. It met neither tx, core
nor any RX clock, which are the units' own paths at that snapshot (for example
17.1 ns from `host_interface.regs.read_address` to `split_word` on core_clk,
58.33 MHz against 100). nextpnr still wrote the textual configuration, and
ecppack packed it into a 1,149,232-byte bitstream in 3 s; the flow itself
writes no bitstream after a timing failure.

The same stand-in netlist placed and routed without regions gives the
comparison in the following table (achieved MHz, seed 1, one run each).

| Clock | Target | No regions | Flip-flops bound |
|---|---|---|---|
| clk_ref | 25 | 158.60 | 162.55 |
| tx_clk | 125 | 69.85 | 72.97 |
| core_clk | 100 | 66.09 | 58.33 |
| state_clk | 90 | 319.59 | 354.74 |
| rgmii_rxc[0] to [3] | 125 | 80.12 to 102.69 | 83.77 to 101.37 |
| rgmii_rxc[4] to [7] | 125 | 82.32 to 95.89 | 93.08 to 104.48 |

## 4 Not checked

Why the refinement moves bound cells past a region edge was not traced in
nextpnr. The last `make pnr-a` run of the complete design placed (450 s of
annealing refinement, 2 SRAM flip-flops 1 and 4 tiles outside) and was
stopped by hand in routing after 46 minutes with 200,873 arcs left, so the
complete design has no routed figure here. The timing comparison above rests
on one seed of a stand-in netlist, and no run compared the two variants'
shell placement.
