# Host interface timed alone

## 1 Run

host_interface was synthesized and placed alone for the 100 MHz core clock
with a 133 MHz target, which leaves about 25% for the placement of the full
design. The port read nodes of the counter chain sit outside the unit in
hcfw_top, so one of them was timed alone as well. The commands were:

    H="rtl/shell/host_interface.v rtl/shell/host_spi.v rtl/shell/host_regs.v \
       rtl/shell/counter_read_node.v rtl/shell/rule_loader.v rtl/shell/mdio_master.v \
       rtl/core/verdict_sequencer.v rtl/core/drop_log.v rtl/common/sync_bit.v \
       rtl/common/crc32_byte.v"
    scripts/ooc_timing.sh host_interface 133 build/host/ooc_a -- $H
    scripts/ooc_timing.sh host_interface 133 build/host/ooc_b -set VARIANT '"B"' -- $H
    scripts/ooc_timing.sh counter_read_node 133 build/host/ooc_node -- rtl/shell/counter_read_node.v

The LUT counts per module come from a hierarchical synthesis of the same
files, `synth_ecp5 -nowidelut -noflatten -top host_interface` followed by
`stat`, once on the sources before the change and once after.

## 2 Cause and fix

The host interface took 9,061 logic cells alone, most of them in the read
multiplexer of the held counters in host_regs, and the worst core_clk path of
the first routed run of variant A (runs/pnr-a-first.md) ran from
`host_interface.regs.index_copy` through that multiplexer to `split_word`
(10.33 ns, 9 levels). The multiplexer took its
152 words of 32 bits from both port regions, from the state engine and from
the verdict sequencer, so one register stage of it spanned the die whatever
the placement.

The multiplexer is replaced by a chain of three read nodes
(counter_read_node). The core node in host_interface holds the 32 verdict
counters and the 8 global counters. One node beside ports 0 to 3 and one
beside ports 4 to 7 are instantiated in hcfw_top, and each holds the 14
receive and transmit counters of its four ports. Each node registers the
address and passes it on, decodes it into a one-hot slot select, ORs the
selected words of each group of slots, then of the node, and returns its word
ORed into the registered data of the next node. A node that does not hold the
address adds zero. Every hop between nodes is a register-to-register path,
and the widest logic level is a 16-slot AND-OR within a node.

A counter word reaches the read data register 12 core cycles after the SPI
port fetches it. The port fetches each word 8 SCK cycles, 64 core cycles at
12.5 MHz, before its first bit leaves, so 52 cycles of margin remain. The
test bench measures the 12 cycles on every counter read. COUNTER_STATUS bit
0 is still set 64 core cycles after the snapshot pulse, 73 after the write
strobe. The hold copy in the slowest counting domain, state_clk, ends about
six core cycles after the pulse, so a read fetched after done finds settled
values in every node.

## 3 Results

Both variants meet the target, and the critical path has moved out of the
read path into the rule loader. The report lines are:

    A:    Info: Max frequency for clock 'core_clk': 168.27 MHz (PASS at 133.00 MHz)
    B:    Info: Max frequency for clock 'core_clk': 169.58 MHz (PASS at 133.00 MHz)
    node: Info: Max frequency for clock 'clk': 302.48 MHz (PASS at 133.00 MHz)

The critical path of variant A runs from the image byte count of the rule
loader through its rule-end decode to `lane_write_enable` (5.94 ns, 1.97 ns
logic). Variant B has the same path (5.90 ns). The port node alone is limited
by the select-to-group AND-OR (3.31 ns).

The before and after figures are given in the following table. The Fmax and
placed cell counts before are those of the previous record of this file (six
runs ending at 152.39 and 147.62 MHz). The host_regs counts before come from
the hierarchical synthesis of the sources before the change. The read path
before is host_regs before less host_regs after, since the multiplexer had
no module of its own.

| Figure | Before | After |
|---|---:|---:|
| Fmax variant A | 152.39 MHz | 168.27 MHz |
| Fmax variant B | 147.62 MHz | 169.58 MHz |
| TRELLIS_COMB, host_interface alone, A (port nodes outside after) | 9,061 | 4,337 |
| TRELLIS_FF, host_interface alone, A (port nodes outside after) | 5,568 | 4,489 |
| host_regs LUT4 | 5,357 | 560 |
| host_regs TRELLIS_FF | 1,954 | 582 |
| read path LUT4 | about 4,797 (in host_regs) | 3,821 |
| read path TRELLIS_FF | 1,372 (in host_regs) | 835 |

The hierarchical synthesis of the complete variant A design by
scripts/unit_resources.py agrees. The host interface took 6,698 LUT4, 637
CCU2C and 5,568 flip-flops on the sources before the change. After it, the
host interface takes 2,923 LUT4 and 4,489 flip-flops, and the two port nodes
2,757 LUT4 and 550 flip-flops, so the read path fell from about 4,808 to
3,790 LUT4.

The flattened netlist of `make synth-a` has 36,489 LUT4 and 38,337
flip-flops, against 37,498 and 38,866 for the sources before the change. The
cell names of a flattened netlist do not separate the multiplexer from the
logic merged with it, so the read path is counted from the hierarchical runs.

The read path after is the sum of the three nodes, given in the following
table. The core node count comes from the hierarchical synthesis of
host_interface, and each port node was synthesized alone with its FIRST_PORT.

| Node | Words | LUT4 | TRELLIS_FF |
|---|---:|---:|---:|
| core (verdict and global counters) | 40 | 1,033 | 289 |
| ports 0 to 3 | 56 | 1,406 | 273 |
| ports 4 to 7 | 56 | 1,382 | 273 |

The AND-OR form takes about two thirds of a LUT4 per word bit without wide
LUT muxes, so the chain cannot be much smaller than 3,200 LUT4 for 152 words.
What it removes is the span: each node is driven by the counters beside it.

## 4 Not checked

Only the static placer on one seed was run. Paths from and to the module
ports are not timed out of context, which includes the hops between the
nodes and the paths from the held counters into the nodes. The held counters
cross from their own domains into core_clk without a timing constraint and
are read only after COUNTER_STATUS bit 0 is set. The flow floorplan binds
`host_interface.` to host_upper but does not bind the port nodes, which
follow their counters by wirelength. The chain has not been placed and routed
in the complete design.
