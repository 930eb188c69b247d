# Netlist smoke run of both variants

## 1 Run

The netlist run simulates one short top-level case of each variant on the
synthesized netlist of hcfw_top instead of the RTL, in the top-level
testbench (tests/tb/hcfw_tb.sv) and its peers, SPI host, MDIO responder and
SRAM model, and checks it against the reference model with
tests/tb/check_case.py, as the RTL cases are checked. Both variants are run
outside CI with

    make gate

which runs `nice -n 10 python3 tests/gate/run_gate.py --variants A B`. The
script takes each variant through the following steps, every one keyed on
the content of its inputs:

1. flow/synth.sh writes build/synth-a/hcfw_top.json and synth-b, both
   variants side by side.
2. tests/gate/netlist.sh turns the JSON into Verilog with Yosys
   (`read_json`, `rename hcfw_top hcfw_top_netlist`, `write_verilog
   -noattr`) in build/gate/netlist-a and netlist-b, keyed on the JSON.
3. tests/gate/build.sh builds the testbench around the netlist with
   Verilator into build/gate/obj-a and obj-b, one variant after the other
   with GATE_JOBS compile jobs (4 by default).
4. tests/tb/run_case.py generates the case top_gate_smoke, runs the netlist
   binary and checks the run, both variants side by side, in
   build/gate/top_gate_smoke-a and -b.
5. A copy of each passing run with one expected frame changed must fail the
   checker (section 6).

It prints one PASS or FAIL line per variant and exits with 1 when either
fails. GATE_CASE names another case, and `make gate-a` runs one variant.

## 2 Netlist and models

The netlist is flat. Its cells, from the `stat` of the netlist step, and the
model that simulates each kind are given in the following table.

| Cell            | Variant A | Variant B | Model                     |
|-----------------|-----------|-----------|---------------------------|
| LUT4            | 39,403    | 39,370    | Yosys ecp5/common_sim.vh  |
| TRELLIS_FF      | 42,164    | 43,030    | Yosys ecp5/common_sim.vh  |
| CCU2C           | 6,089     | 6,079     | Yosys ecp5/ccu2c_sim.vh   |
| TRELLIS_DPR16X4 | 1,186     | 1,198     | Yosys ecp5/common_sim.vh  |
| DP16KD          | 126       | 126       | tests/sim/ecp5_bram_sim.v |
| EHXPLLL         | 2         | 2         | tests/sim/ecp5_sim.v      |
| ODDRX1F         | 145       | 145       | tests/sim/ecp5_sim.v      |
| IDDRX1F         | 112       | 112       | tests/sim/ecp5_sim.v      |
| DELAYG          | 40        | 40        | tests/sim/ecp5_sim.v      |
| $_TBUF_         | 74        | 74        | tests/gate/ecp5_cells.v   |

Yosys's cells_sim.v declares DP16KD as a blackbox without behaviour, which
would clash with a model of it. tests/gate/ecp5_cells.v therefore includes
the two files from which cells_sim.v takes its logic, carry, distributed RAM
and flip-flop models (common_sim.vh and ccu2c_sim.vh, found through
`yosys-config --datdir`), and adds the Yosys tri-state cell that the JSON
netlist keeps for sram_dq, spi_miso and mdio. The PLL, DDR and delay cells
use the project's models of the RTL runs. The DP16KD model is new. Each
variant uses the block RAM in three configurations, all with NOREG output,
asynchronous reset mode and zero initial contents: 92 cells as 36-bit pseudo
dual-port RAMs (among them the tables of the ingress read sides), 32 as 9-bit
true dual-port RAMs (the byte lanes of the frame RAMs) and 2 as 18-bit RAMs
with byte enables (the drop log). tests/unit/ecp5_bram checks the model in
these configurations under Icarus and Verilator, and it runs in CI.

The testbench instantiates hcfw_top with the parameter VARIANT, which the
netlist lacks. tests/gate/hcfw_top_gate.v is a wrapper of that name and
parameter around the renamed netlist. It stops the run when VARIANT differs
from the netlist's variant, which the build passes as HCFW_GATE_VARIANT, and
it brings out the reset nets whose releases the testbench marks (ref_rst,
tx_rst, core_rst, state_rst and rx_rst), which keep their names in the flat
netlist. The only change to hcfw_tb.sv is an `ifdef HCFW_GATE` around the
forces of +fast_tick and +hash_pair, which name RTL hierarchy. The netlist
build refuses both options.

Yosys names the local wires of an inlined function after the source file,
with the absolute path of the tree. netlist.sh cuts the tree's path from
these names, so the netlist and the build keyed on it are the same in every
checkout. With the path cut, the netlist of this tree's own synthesis is
byte-identical to that of the JSON of the same synthesis key in another
build folder (`cmp`, both variants). The runs of section 4 rely on this.

## 3 Case

A case on the netlist must reach a state lookup in both directions, so it
needs the port release (1.0 ms) and the scrub after configuration
(5.83 ms), and variant B also the load and commit of a rule image (7.88 ms).
The shortest existing case that looks up in both directions,
top_back_to_back, ends its script at 6.76 ms (A) and 8.82 ms (B).
tests/cases/top_gate_smoke.py, a new case written with the case kit, ends at
6.68 ms and 8.71 ms, so it saves little simulated time, but it keeps the
stimulus of the netlist runs small and fixed. It also runs on the RTL in CI.

After the bring-up, each link of variant A and each segment of variant B
receives the frames given in the following table, 10 µs apart,
followed by a read of TABLE_STATUS and a counter snapshot.

| Frame                         | From          | Expected outcome                |
|-------------------------------|---------------|---------------------------------|
| UDP 5000 to 53                | T (A), I (B)  | forwarded, opens an entry       |
| UDP reply 53 to 5000          | P (A), O (B)  | forwarded on the entry          |
| TCP SYN, SYN-ACK, ACK         | both          | forwarded, entry to ESTABLISHED |
| UDP from an unknown host      | P (A), O (B)  | dropped, no state               |
| UDP 9 to 9, U to C and C to U | U, C (A only) | forwarded without a lookup      |

## 4 Results

### 4.1 The case on the RTL

The case passes on the RTL of both variants in the CI testbench builds
(`python3 tests/tb/run_case.py top_gate_smoke --variant A`, then B), which is
the reference for the netlist runs. Its report lines are given below.

    A: frames: 16 sent, 14 received
    A: model scenarios: 1, best 0 with 0 differences
    A: PASS
    B: frames: 24 sent, 20 received
    B: model scenarios: 1, best 0 with 0 differences
    B: PASS

The two frames of variant A and the four of variant B that are not received
are the unsolicited frames, which the model drops. The RTL run of variant A
ends at 6,485.361 µs of simulated time and took about 29 min on the loaded
machine.

### 4.2 The case on the netlist

The netlist runs were made, from the sources of commit 089bc3a, with binaries
built by tests/gate/build.sh from netlists written from the JSON of a
synthesis with the same key in another build folder, before the synthesis of
this tree had ended. After the path cut of section 2 those netlists are
byte-identical to the ones that `make gate` writes in this tree. Each run was
started by hand, as run_gate.py starts it, for example:

    python3 tests/tb/run_case.py top_gate_smoke --variant A \
        --binary build/gate/dev/Vhcfw_tb-a --folder build/gate/dev/top_gate_smoke-a

Both variants pass on their netlists. The report lines are given below.

    A: TB END 6485361.000 ns, SRAM words written 524288, 524288
    A: Verilator: cpu 2944.102 s on 1 threads; allocated 86 MB
    A: frames: 16 sent, 14 received
    A: model scenarios: 1, best 0 with 0 differences
    A: PASS
    B: TB END 8739921.000 ns, SRAM words written 524288, 524288
    B: Verilator: cpu 3515.484 s on 1 threads; allocated 86 MB
    B: frames: 24 sent, 20 received
    B: model scenarios: 1, best 0 with 0 differences
    B: PASS

The netlist run of each variant matches its RTL run at the pins to the
picosecond. The received frames of all eight ports with their times, the SPI
log with every register value read, and the marks of the reset releases and
polls are identical (`diff`). The times of the runs are given in the
following table.

| Run                      | Simulated  | Processor time | Wall time | Note                          |
|--------------------------|------------|----------------|-----------|-------------------------------|
| RTL, variant A           | 6,485.4 µs | 569 s          | 1,724 s   | CI testbench build            |
| RTL, variant B           | 8,739.9 µs | 646 s          | 1,070 s   | CI testbench build            |
| netlist, variant A       | 6,485.4 µs | 2,944 s        | 6,079 s   | PASS, 5.2 times the RTL's CPU |
| netlist, variant B       | 8,739.9 µs | 3,515 s        | 6,566 s   | PASS, 5.4 times the RTL's CPU |
| netlist build, variant A | n/a        | n/a            | 3,695 s   | two compile jobs              |
| netlist build, variant B | n/a        | n/a            | 4,095 s   | two compile jobs              |

All runs were made at nice 10 beside place-and-route runs and CI, at a load
of 25 to 40 on 15 cores, so each process had about half a core.

## 5 Causes and fixes

The netlist showed three gaps in the cell models before the first build:

- cells_sim.v gives DP16KD no behaviour, so the model of
  tests/sim/ecp5_bram_sim.v was written, and the build takes the Yosys
  models from the files that cells_sim.v includes, without its blackbox,
- the JSON netlist keeps 74 Yosys `$_TBUF_` cells for the tri-state pins,
  which ecp5_cells.v now models,
- 92 of the 126 DP16KD cells are 36-bit pseudo dual-port RAMs, which Yosys
  maps onto DP16KD with DATA_WIDTH 36 on both ports, so the model has that
  mode as well.

The build itself is the long step on this shared machine. The first build of
variant A ran Verilator with -O3 and four compile jobs. At nice 10 beside
five place-and-route runs and CI, its Verilator pass had used 2 min 40 s of
processor time after 21 min. It was stopped, and both variants were built
side by side with two compile jobs each and without -O3, which was not
measured separately. The generated model is split into files of 20,000
statements, which Verilator's makefile gathers into a few large compile
units, so the 26 MB model header is parsed only a few times. The netlist
also held the tree's absolute path, in the names of function-local wires,
so the same synthesis gave a different netlist, and a new build, in every
checkout. netlist.sh now cuts the path.

The figures before and after are given in the following table.

| Item                              | Before                                        | After                                     |
|-----------------------------------|-----------------------------------------------|-------------------------------------------|
| DP16KD                            | blackbox only                                 | project model, 9, 18 and 36 bits          |
| tri-state pins                    | `$_TBUF_` undefined                           | modelled in ecp5_cells.v                  |
| build of both variants            | A alone, 2 min 40 s of CPU in 21 min, stopped | side by side, 3,695 s (A) and 4,095 s (B) |
| netlist of the same synthesis key | differs by tree (10,054 diff lines)           | byte-identical                            |

## 6 Negative checks

After each passing run, run_gate.py changes byte 30 of the first expected
frame in a copy of the run folder and requires check_case.py to fail the
copy. The check was seen to fail on the RTL runs of the case:

    (True, 'frame 1 byte 30 changed: port 2: frame never sent: 02005e10000202005e1000010800...')
    (True, 'frame 1 byte 30 changed: port 1: frame never sent: 02005e10000202005e1000010800...')

The same check was seen to fail on the netlist runs of both variants:

    A: (True, 'frame 1 byte 30 changed: port 2: frame never sent: 02005e10000202005e1000010800...')
    B: (True, 'frame 1 byte 30 changed: port 1: frame never sent: 02005e10000202005e1000010800...')

A broken netlist cell was not run. It needs a further build and run of
about three hours per variant on this machine.

## 7 Rerun on ee1b753

The SRAM controller of 8dd154d instantiates the pad buffer of each data pin
with its tristate register, so the netlist holds 72 TRELLIS_IO cells. The
Yosys model of that cell compares its T input with z, and Verilator
refused it (`Unsupported: tristate in top-level IO: 'T'`), so the gate
testbench of both variants failed to build on ee1b753. Since 06c9f01
tests/gate/build.sh includes the Yosys models without TRELLIS_IO, and the
pad model of tests/sim/ecp5_sim.v serves the netlist as it serves the RTL.
build.sh fails when the cell is still in the filtered models or a flip-flop
model is missing from them.

`make gate` was then run from a checkout of ee1b753 with the three changed
files of 06c9f01, beside the four-state run of variant B, after synthesis (401 s for
A, 387 s for B) and the first build of variant A (716 s):

    PASS gate A: case top_gate_smoke in 1134 s
    PASS gate B: case top_gate_smoke in 1474 s
    gate: 2114 s in all

Both variants pass with their negative check caught, identical at the pins
to the reference model as before.

## 8 Rerun on the RTL of ac2046a

The RTL of ac2046a differs from that of ee1b753 in the stash retry marks,
the configuration values of the flip-flops read before the first reset
edge, the scrubbing level crossing and a verdict register of each port
(runs/pnr-rtl-fixes.md, section 1). `make gate` was run on a clean clone of
584bd1c, whose RTL is that of ac2046a, with an empty build folder, beside
the coverage run and the rate runs of runs/rate-runs.md, section 15. The
synthesis took 351 s (A) and 387 s (B), and the gate builds 944 s (A) and
937 s (B), side by side. The run ended with the following lines:

    PASS gate A: case top_gate_smoke in 1203 s
    PASS gate B: case top_gate_smoke in 1615 s
    gate: 2572 s in all

Both variants pass, identical at the pins to the reference model, and each
negative check with a wrong expected frame is caught.

## 9 Rerun on the RTL of 86fde59

86fde59 adds to each ingress buffer the count of good frames discarded by a
reset and of descriptors lost in a flush (runs/pnr-reset-drops.md, section
1). `make gate GATE_JOBS=2` was run in a clean clone of 86fde59, whose
netlists came from the synthesis of the place-and-route round there (416 s
for A, 391 s for B), beside eight place-and-route runs and the four-state
run. The gate builds took 1,286 s (A) and 1,282 s (B), and the run ended
with the following lines:

    A: negative check with a wrong expected frame caught: frame 1 byte 30 changed: port 2: frame never sent: ...
    B: negative check with a wrong expected frame caught: frame 1 byte 30 changed: port 1: frame never sent: ...
    PASS gate A: case top_gate_smoke in 5785 s
    PASS gate B: case top_gate_smoke in 6321 s
    gate: 7621 s in all

Both variants pass with 0 differences to the single model scenario, and
each negative check is caught. The simulations took 4.8 (A) and 3.9 (B)
times as long as in section 8, as they shared the machine with the
place-and-route runs.

## 10 Unchecked

The following are not covered by the netlist run:

- The run has no timing. Cells switch in zero time, so it checks the logic
  of synthesis, not place and route, setup and hold or the I/O timing.
- Verilator is two-state, so unknowns from registers without reset are not
  seen in the netlist. The four-state check is the Icarus run on the RTL
  (runs/fourstate.md).
- The PLL, DDR and delay cells are the project's behavioural models, and the
  DP16KD model is checked only by its own unit test, not against the vendor
  model. GSR is not modelled, and every flip-flop starts from its set or
  reset value.
- One short case per variant is run. Cases with +fast_tick or +hash_pair
  cannot run on the netlist, because they force RTL nets.
- In the first run, `make gate` itself did not run to its end. It was started
  at commit 089bc3a at 18:17 UTC. Synthesis was up to date (keys
  059dc561451a8d3e and caf74baec7d64f75), the flow wrote both netlists, and
  both builds passed side by side in 2,980 s (A) and 3,112 s (B). Its two
  simulations started at 19:09 UTC. That of variant A passed at 20:14 UTC
  (3,900 s, 2,674 s of CPU, frames identical to the RTL run). That of
  variant B was stopped at 20:21 UTC, unfinished, to meet the deadline of
  this record, so the make target printed no PASS line. Variant B on its
  netlist rests on the run of section 4.2, whose netlist is byte-identical.
- A broken netlist cell was not planted (section 6).
