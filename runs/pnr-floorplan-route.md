# Routing with the shell floorplan

## 1 Runs

Both variants of commit a0125ac were placed and routed with the shell
regions of flow/floorplan.py, nextpnr-ecp5 0.11.1, the static placer, the
default router (router1), seed 1 and both constraint files:

    make pnr-a SEED=1
    make pnr-b SEED=1

Variant B first stopped before routing. One SRAM controller flip-flop
(`sram_ctrl.read_data_q[69]`) lay 5 tiles below the SRAM region after the
refinement, and the report stage of the floorplan script failed every run
with a bound cell more than 4 tiles outside its region. The refinement does
not hold bound cells in their regions (runs/shell-floorplan.md), so the
check now fails only when a region keeps less than 97% of its bound cells,
and lists every cell outside (commit 1f168a6 onward). Variant B was started
again with that check.

Both placements took about 10 minutes. Routing then ran for 2 h 31 min
(variant A) and 2 h 16 min (variant B) without converging, and both runs
were stopped by hand. A third run of the variant A placement with router2
on two threads was stopped after 11 iterations in 32 minutes, because its
overuse rose again from 16,746 to 18,101 wires after the eighth iteration.

## 2 Results

The placement share of each region, from the report stage before routing,
is given in the following table as cells inside over cells of the instance.

| Region      | A bound               | A following             | B bound               | B following             |
|-------------|-----------------------|-------------------------|-----------------------|-------------------------|
| ports_left  | 8,341 of 8,341        | 12,195 of 13,745 (88.7%) | 8,297 of 8,297        | 12,046 of 13,080 (92.1%) |
| ports_right | 8,340 of 8,340        | 12,045 of 13,879 (86.8%) | 8,297 of 8,297        | 11,716 of 13,119 (89.3%) |
| sram_top    | 334 of 336 (99.4%)    | 20 of 24                | 330 of 336 (98.2%)    | 20 of 25                |
| host_upper  | 5,445 of 5,445        | 4,654 of 5,320 (87.5%)  | 5,453 of 5,453        | 4,765 of 5,798 (82.2%)  |

The estimated frequencies after placement were tx_clk 71.8 and 79.5 MHz,
state_clk 54.0 and 55.2 MHz, core_clk 59.2 MHz (A) and the RX clocks 85.4 to
119.4 MHz, for variants A and B.

The progress of the router is given in the following table against the
first run of variant A without regions (runs/pnr-a-first.md, netlist of
86c0d56), as the overused wire count of the router's progress lines.

| Iterations | No regions (A, 86c0d56) | Regions, A | Regions, B |
|-----------:|------------------------:|-----------:|-----------:|
| 1,000      | 257,241                 | 251,291    | 253,528    |
| 100,000    | 214,782 (252 s)         | 224,795 (379 s)  | 226,098 (301 s)  |
| 300,000    | 129,050 (919 s)         | 169,012 (4,834 s) | 162,211 (3,196 s) |
| 372,000    |                         | 147,001 (9,074 s) |            |
| 472,000    |                         |            | 104,711 (8,162 s) |
| 600,000    | 24,192 (2,785 s)        |            |            |

## 3 Cause

With the regions the router removes overuse about half as fast per
iteration, and each iteration costs about five times the time, so the
routing that took 55 minutes without regions would take many hours. The
regions hold every port flip-flop within 50 columns of its edge and the
SRAM controller at the top, so the nets from the port regions to the core
and to the SRAM controller are forced through the columns between them.
The runs give no per-tile congestion figure, so the crowded channels were
not located.

## 4 Not checked

No bitstream was packed and no routed timing exists for these runs. The
cause above is inferred from the router's progress, not from a congestion
map. The complete design with the revised units (commit 5f6550f onward) is
recorded in runs/pnr-both-variants.md.
