# First place and route of variant A

## 1 Run

The complete variant A netlist of commit 86c0d56 (state engine of commit
419b110) was placed and routed once on the LFE5U-85F CABGA554, speed 8, with
nextpnr-ecp5 0.11.1, the static placer, seed 1 and both constraint files:

    make synth-a
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/synth-a/hcfw_top.json \
        --lpf constraints/hcfw_cabga554.lpf --lpf constraints/hcfw_clocks.lpf \
        --placer static --seed 1 --report report.json --placed-svg placed.svg -l nextpnr.log
    scripts/flow_placement_png.py placed.svg runs/img/pnr-a-seed1.png

The shell floorplan was left out. At that commit its check before routing
stopped the flow when 8 of 336 bound SRAM controller flip-flops lay one to
three tiles outside their region (runs/shell-floorplan.md), so `make pnr-a`
could not complete. The check now tolerates such cells, and `make pnr-a` runs
the same settings with the floorplan. The run took 68 min 37 s on one core:
13 min to place and 55 min (3,323 s) to route. The router needed 650,000
iterations, because about 110,000 wires were overused at first.

## 2 Results

Routing completed, and every clock but the 25 MHz reference fails. Lines from
the report:

    Info: Routing complete.
    ERROR: Max frequency for clock                     '$glbnet$tx_clk': 85.24 MHz (FAIL at 125.00 MHz)
    ERROR: Max frequency for clock                  '$glbnet$state_clk': 69.06 MHz (FAIL at 90.00 MHz)
    ERROR: Max frequency for clock '$glbnet$rgmii_rxc[4]$TRELLIS_IO_IN': 87.94 MHz (FAIL at 125.00 MHz)
    ERROR: Max frequency for clock                   '$glbnet$core_clk': 96.84 MHz (FAIL at 100.00 MHz)

The utilization is given in the following table.

| Resource     | Used   | Available | Share |
|--------------|-------:|----------:|------:|
| TRELLIS_COMB | 59,315 | 83,640    | 70.9% |
| TRELLIS_FF   | 38,120 | 83,640    | 45.6% |
| TRELLIS_RAMW | 914    | 10,455    | 8.7%  |
| DP16KD       | 122    | 208       | 58.7% |
| TRELLIS_IO   | 210    | 365       | 57.5% |
| IOLOGIC      | 113    | 224       | 50.4% |
| SIOLOGIC     | 72     | 141       | 51.1% |
| EHXPLLL      | 2      | 4         | 50.0% |
| DCCA         | 13     | 56        | 23.2% |

The achieved frequency of each clock against its target, after placement and
after routing, is given in the following table.

| Clock           | Target (MHz) | Placed (MHz)  | Routed (MHz)   | Unit alone (MHz) |
|-----------------|-------------:|--------------:|---------------:|-----------------:|
| clk_ref         | 25           | 86.7          | 133.2          |                  |
| core_clk        | 100          | 73.1          | 96.8           | 147.6 to 170.5   |
| state_clk       | 90           | 55.5          | 69.1           | 91.3 to 93.4     |
| tx_clk          | 125          | 69.6          | 85.2           | 171.3            |
| rgmii_rxc[0..7] | 125          | 63.1 to 83.3  | 87.9 to 103.5  | 189.8            |

The worst path of each failing domain is listed in the following table.

| Clock         | Delay (ns) | Levels | From                                             | To                                           |
|---------------|-----------:|-------:|--------------------------------------------------|----------------------------------------------|
| state_clk     | 14.48      | 14     | state_engine.phase[3]                            | result_fifo.memory (LUT RAM write)           |
| tx_clk        | 11.73      | 13     | port[0].ingress_buffer.read_side.state_next      | port[0].ingress_buffer.read_side bypass drop |
| rgmii_rxc[4]  | 11.37      | 8      | port[4].ingress_buffer.desc_length               | port[4].ingress_buffer.write_side.base_word  |
| rgmii_rxc[7]  | 11.22      | 6      | port[7].rx_port.parser.arp_bad                   | port[7].ingress_buffer.write_side.base_word  |
| core_clk      | 10.33      | 9      | host_interface.regs.index_copy                   | host_interface.regs.split_word (counter read) |

The picture runs/img/pnr-a-seed1.png shows the used bels per tile, with the
shell regions outlined for reference. Logic fills the whole device evenly,
because no region was applied.

## 3 Cause

The units met their targets alone, and the full device takes back 20 to 45%.
Two causes stand out in the paths. First, the design is spread over the whole
die at 71% logic use, so nets between a unit's RAM, its control and the
crossing FIFOs run across many tiles. The rx domains lose most on the path
from the end-of-frame decision into the ingress buffer's descriptor and base
registers, which were timed alone only with the write side next to its RAM.
Second, the state engine alone reached only 91 to 93 MHz in this netlist,
and its worst path now ends in the LUT RAM of the result FIFO, so the result
output needs a register stage before the crossing. The state engine has
since reached 104.9 to 111.0 MHz alone (runs/state-engine-ooc.md), which is
not yet in a device run.

## 4 Crossings

The routed delay of the worst path of each clock pair was read from the
cross-domain section of the report. The largest were core to an
unconstrained port 7.18 ns, reference to an unconstrained port 6.59 ns,
reference to rgmii_rxc[7] 7.04 ns and tx to core 5.82 ns. Every pair is below
8 ns, the period of the fastest destination clock. Each crossing was not
matched to its synchronizer in this run, so the crossing list is not checked.

## 5 Not checked

Hold was not reported separately by this nextpnr version. Seeds 2 to 4, variant
B, the floorplan and the bitstream (ecppack) were not run for this netlist.
The SRAM and RGMII pin timing is not analysed by nextpnr. The netlist predates
the last state engine timing passes and the counter and re-check fixes of
commits 2856561 and 648b8af.
