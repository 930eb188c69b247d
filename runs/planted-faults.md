# Planted faults in four more RTL areas and the placer settings

## 1 Cause

The planted faults of CI were drawn from four strata: the RTL of
rtl/common, clock_reset, the rule engine and the MACs (three rows), the pin
constraints, the clock constraints and the settings of flow/pnr.sh (one row
each).
No row sampled the state engine, the verdict order unit, the host register
file or the ingress buffer. No operator changed the placer or the seed, and
scripts/flow_settings_check.py read neither, so a change of either in
flow/pnr.sh passed CI.

## 2 Fix

scripts/plant_faults.py has five more strata, listed in the following
table. They come after the existing strata in the pool table, and each
stratum is shuffled with its own seed, so the candidates of the existing
strata and their shuffled order are unchanged. This was compared before
and after the change: 118, 630, 13 and 6 candidates in the same order for
rtl, pins, clocks and flow. The host register file is rtl/shell/host_regs.v.

| Stratum       | Files                      | Operators                                   | Check               |
|---------------|----------------------------|---------------------------------------------|---------------------|
| state_engine  | rtl/core/state_*.v         | invert_condition, swap_relational, constant_off_by_one, drop_reset_term | unit.state_engine |
| verdict_order | rtl/core/verdict_order.v   | the same                                    | unit.verdict_order  |
| host_regs     | rtl/shell/host_regs.v      | the same                                    | unit.host           |
| ingress       | rtl/shell/ingress_*.v      | the same                                    | unit.ingress_buffer |
| placement     | flow/pnr.sh                | change_placer, change_seed                  | flow.settings       |

change_placer replaces `--placer static` of a placement assignment by heap
or sa. change_seed raises the default seed of `seed=${3:-${SEED:-1}}` by one
or removes `--seed "$seed"` from a placement assignment. Both operators
cover the plain assignment and the one taken when FLOORPLAN=0, and their
anchors keep the guard, so the two lines are followed apart. The flow and
placement strata share flow/pnr.sh. A row's stratum is now found from its
file and its operator. Every RTL row, not only those of the first stratum,
must elaborate for both variants before it is drawn or run.

A draw elaborates every live RTL row again, now seven instead of three,
and unit.plant_faults draws four times. It reached its limit of 1,200 s at
a load of about 36. The verdict of each elaboration is now kept in
build/faults/elaborated under a hash of the RTL of the copy and the tool
versions, so a row is elaborated once per build folder. unit.plant_faults
then passed in 512.7 s with 12 elaborations at the same load.

Section 12.2 of the specification states the place and route settings:
the static placer, seed 1 and router1, with router2 on several threads for
a congested run. flow_settings_check.py compares the placer and the seed of
every placement assignment of flow/pnr.sh, plain and guarded, its default
seed and SEED of flow/flow.mk with that table. It prints the routing
array, which ROUTER and THREADS set per run, and does not compare it. The
check passes on the tree and fails on each of the 11 bad copies added to
tests/unit/flow_settings/run.sh, for example:

    caught placer_without_regions: FAIL: flow/pnr.sh:64: placer sa, the specification's placer is static
    caught seed_default: FAIL: flow/pnr.sh:16: default seed 2, the specification's seed is 1
    caught make_seed: FAIL: flow/flow.mk:9: SEED 3, the specification's seed is 1

## 3 Draw and results

One draw (`plant_faults.py draw`) added F07 to F11 and kept F01 to F06.
The rows were committed in 53d088c before any was run. F08 was not
caught and was shown to be equivalent (section 4). It stays listed with
status equivalent, and a second draw added F12 in the same stratum, which
was committed in 5cdbee5 before it was run. The rows and their results are
given in the following table. The times are those of the fault tests in
two runs of all fault tests, with the checks built and run in the faulty
copy. The first time of F12 comes from its own run after the second draw,
and that of F07 from `plant_faults.py run F07`. The final run, after the
last commit of the scripts, gave the same verdict and the same first error
for every row. fault.F07 could not run in either, because unit.state_engine
reached its limit on the tree (section 6), and F08 is not run as an
equivalent row.

| Row | File                          | Operator            | Check               | Result                                                      | First run      | Final run |
|-----|-------------------------------|---------------------|---------------------|-------------------------------------------------------------|----------------|-----------|
| F01 | rtl/shell/tx_mac.v            | constant_off_by_one | unit.egress_port    | caught: frame length on the wire                            | 153.9 s        | 292.1 s   |
| F02 | rtl/core/rule_engine.v        | invert_condition    | unit.rule_engine    | caught: request differs from the reference                  | 323.1 s        | 237.0 s   |
| F03 | rtl/shell/rx_mac.v            | swap_relational     | unit.rx_port        | caught: frame 14 status 3, expected 0                       | 22.2 s         | 6.5 s     |
| F04 | constraints/hcfw_cabga554.lpf | change_io_type      | unit.pinplan        | caught: committed pins differ from the generator            | 2.7 s          | 5.9 s     |
| F05 | constraints/hcfw_clocks.lpf   | lower_frequency     | flow.settings       | caught: clk_ref is 22.5 MHz, clock ref is 25 MHz            | 1.2 s          | 1.1 s     |
| F06 | flow/pnr.sh                   | change_device       | flow.settings       | caught: device settings --speed 6                           | 1.1 s          | 1.4 s     |
| F07 | rtl/core/state_engine.v       | invert_condition    | unit.state_engine   | caught: never-written words read, table differs after scrub | 354.7 s, alone | not run   |
| F08 | rtl/core/verdict_order.v      | invert_condition    | unit.verdict_order  | not caught, equivalent                                      | 169.8 s        | not run   |
| F09 | rtl/shell/host_regs.v         | constant_off_by_one | unit.host           | caught: DROP_LOG_STATUS reads 00000000                      | 398.1 s        | 543.8 s   |
| F10 | rtl/shell/ingress_stream.v    | invert_condition    | unit.ingress_buffer | caught: frame 1 not delivered, then the scaled time limit   | 411.0 s        | 757.9 s   |
| F11 | flow/pnr.sh                   | change_placer       | flow.settings       | caught: flow/pnr.sh:64 placer heap                          | 0.8 s          | 0.8 s     |
| F12 | rtl/core/verdict_order.v      | constant_off_by_one | unit.verdict_order  | caught: port 5 verdict af3880, model af3680                 | 122.3 s        | 105.0 s   |

Every live row is caught, F07 in a run of its own (section 6), so the
planted faults go from 6 of 6 to 11 of 11 live rows caught, with one
equivalent row. The before-and-after figures are given in the following
table.

| Figure                                   | Before           | After                          |
|------------------------------------------|------------------|--------------------------------|
| Rows                                     | 6                | 12                             |
| Live rows caught                         | 6 of 6           | 11 of 11                       |
| Equivalent rows                          | 0                | 1 (F08)                        |
| Strata                                   | 4                | 9                              |
| Placer or seed change caught by CI       | no               | yes (flow.settings)            |
| Fault tests, sum of the first run times  | 504.2 s          | 1,791.1 s (F07 run alone)      |

A draw from an empty table at this commit gives other lines than F01 and
F03, because tx_mac.v and rx_mac.v have changed since those rows were
drawn. The committed rows stay, since a later draw only adds rows.

F01 was found by its anchor, because its line in tx_mac.v has been
rewritten since the draw (`wire word_end = (bytes_left == 3'd1);`), and the
fault followed it. F13 lost both its line and its anchor when 081b9fd
moved the frame start and byte valid into the ARP check of the parser
(`if (in_valid && !in_start && is_arp && ...)`), so its row was carried to
that line by hand with the anchor the operator gives for it
(`if ... in_valid`), the same inverted condition. unit.rx_port still
catches it (fault.F13, 9.9 s), and unit.plant_faults finds the table
current again. F10 was caught by the pairing error of the ingress
buffer testbench (`ERROR pairing: frame 1 not delivered on default`), after
which the testbench ran until the scaled time limit, 392 s in the first
run and 756 s in the final run.

## 4 F08

F08 inverts the condition that clears the full flag of a port queue in
verdict_order.v, line 229. The flag then clears in every cycle without an
issue and is set for one cycle after an issue that meets an acceptance at
the last free entry. The flag is read only as the room of the port, which
gates acceptance of a request. In hcfw_top, rule_engines takes a header
only while verdict_order admits it, and sends at most one request for each
header it takes.
The header credits, the requests in flight, the queue entries and the
credit being returned then add up to the queue depth of 32, so a request
of a port is never presented while its queue is full, and room never holds
a valid request, with or without F08. The ready of verdict_order while no
request is valid is not used by rule_engines (`merge_take = ~req_valid |
req_ready`).

tests/faults/F08/run.sh proves this with SymbiYosys by k-induction (depth
6, yices) on three copies of verdict_order.v at the design's depth of 32.
Each port carries the invariant of tests/faults/F08/proof.vh, and the
environment above is its assumption. The copy as built and the copy with
F08 planted through its table row are proved. A copy with one header
credit too many must fail the room assertion, and it does at step 4 of a
bounded run at depth 2:

    original: successful proof by k-induction.
    planted: successful proof by k-induction.
    extra_credit: failed assertion verdict_order._witness_.check_assert_proof_vh_31_938 at proof.vh:31.21-31.76 step 4
    PASS F08 proof

The full flag is redundant in the design as long as the credits hold, so
no unit test can catch F08 without a request that rule_engines never
sends. The verdict_order testbench already fails any request held for a
reason other than a full request FIFO.

## 5 Commands

The draw, the fault tests and the unit tests were run with:

    python3 scripts/plant_faults.py draw
    nice -n 10 python3 tests/run_tests.py --only 'fault.*' --jobs 4
    nice -n 10 python3 scripts/plant_faults.py run F07
    python3 scripts/plant_faults.py mark F08
    python3 scripts/plant_faults.py draw
    nice -n 10 python3 tests/run_tests.py --only 'fault.F12' --jobs 4
    nice -n 10 python3 tests/run_tests.py --only 'unit.plant_faults' --jobs 1
    nice -n 10 python3 tests/run_tests.py --only 'unit.flow_settings' --jobs 1
    nice -n 10 bash tests/faults/F08/run.sh
    nice -n 10 python3 tests/run_tests.py --only 'fault.*' --jobs 4

The final run, with the build folders of the unit tests removed first,
ended with:

    FAIL  unit.state_engine                        1200.0 s  time limit of 1200 s reached
    FAIL  fault.F07                                   0.0 s  cannot run: unit.state_engine failed
    failures not in known_failures.txt: unit.state_engine, fault.F07
    18 passed, 2 failed

The machine ran other simulations and place-and-route runs at the same
time, at a load of about 40 on 15 cores, so the times above are not CI
figures.

## 6 Not checked

- unit.state_engine did not finish within the runner's limit of 1,200 s on
  the tree in two runs under this load, so fault.F07 could not run through
  the runner. F07 was run alone with `plant_faults.py run F07`, which has no
  scaled limit. Its testbench, run alone on the tree from the current build,
  passed after 34 min 26 s of wall time (`887 results checked, 0 SRAM model
  errors`), and the contention run before it passed as well, so the check
  passes without F07 and fails with it. The committed figure of 135.1 s in
  tests/durations.tsv predates several state engine cases, so CI on a
  loaded machine can reach the limit on this test with or without F07.
- The F08 proof assumes that rule_engines sends at most one request for
  each admitted header. This assumption was not proved. The proof is not
  part of CI.
- A check that reaches its scaled time limit counts as failed, so a fault
  could count as caught by a slow copy alone. The limit is scaled from the
  check's time on the tree, which can be a run without a rebuild. In the
  separate run of F12, unit.verdict_order took 1.5 s on the tree with its
  build current, which gave a limit of 124 s while the copy built from
  scratch. F10 and F12 reported a testbench error before any limit.
- Every draw uses the scratch copy build/faults/draw, so two draws started
  together in one build folder overwrite each other's copy. The passing run
  of unit.plant_faults had no other draw beside it.
- ROUTER and THREADS are not compared and no operator changes them.
- The host_regs stratum holds host_regs.v only, not host_spi.v or
  host_interface.v. The ingress stratum holds the ingress_*.v files, not
  header_parser.v.
- Each new stratum keeps one live row, so each area is sampled by one fault.
- unit.plant_faults was not timed before the change.

## 7 Time-outs, eight more RTL units and the router

### 7.1 Cause

A check that reached its time limit in the faulty copy counted as failed,
so a stalled or slow copy counted as caught. F10 was caught in this way.
The ingress buffer testbench printed `ERROR pairing: frame 1 not delivered
on default` and then ran on, because its watchdog lay at 60 ms of
simulated time, 24 times the 2.485 ms of the passing run, until the
runner's limit ended it.

Eight RTL units had no row: the header parser, the egress merge queue, the
SRAM controller, the limiter, the counters and drop log, the MDIO master,
the RX clock monitor, and the reset and clock generation. The router and
the thread count of flow/pnr.sh were not compared with specification
section 12.2.

### 7.2 Fix

plant_faults.py reports each check of a faulty copy with one of the
outcomes in the following table. Only a check that ends by itself with a
failing exit status catches a fault.

| Result of the check in the faulty copy     | Reported as             | Fault       |
|--------------------------------------------|-------------------------|-------------|
| PASS                                       | passes                  | not caught  |
| exit status above 0                        | fails                   | caught      |
| runner's time limit reached                | timed out               | not caught  |
| runner not done within 3,600 s             | timed out               | not caught  |
| ended by a signal                          | ended by signal N       | not caught  |
| exit status 0 without PASS as last line    | ended without a verdict | not caught  |
| no result line, or cannot run              | fault test fails        | not decided |

When the runner in the copy is not done within 3,600 s, its whole process
group is now ended. Before, only the runner was ended and its simulation
went on. HCFW_FAULT_BUILD moves the copies, the scratch copy of a draw and
the elaboration verdicts out of build/faults of the tree.

The ingress buffer testbench now stops once the step that found the first
error has printed its errors, with `FAIL: N errors, stopped at T`, and its
watchdog is lowered to 5 ms, twice the passing run. Its passing output is
the same line for line before and after the change, down to `$finish
called at 2484653674900 (1fs)`, and the wrong-expectation run still fails.

Nine strata follow the existing ones, as listed in the following table.
A file held by two strata belongs to the later one, and a draw passes over
a candidate of an earlier stratum whose file a later stratum holds
(clock_reset.v in rtl, state_limiter.v and state_counters.v in
state_engine, ingress_counter_bank.v in ingress). The candidates of the
nine existing strata and their shuffled order are unchanged, which was
compared with the script of 4a64e0d: 119, 630, 13, 6, 284, 40, 84, 130 and
7 candidates.

| Stratum       | Files                                                        | Operators                      | Check                  |
|---------------|--------------------------------------------------------------|--------------------------------|------------------------|
| header_parser | rtl/shell/header_parser.v                                    | the four RTL operators         | unit.rx_port           |
| egress_merge  | rtl/shell/egress_merge.v                                     | the same                       | unit.egress_port       |
| sram_ctrl     | rtl/shell/sram_ctrl.v                                        | the same                       | unit.state_engine      |
| limiter       | rtl/core/state_limiter.v                                     | the same                       | unit.state_engine      |
| counters      | state_counters.v, drop_log.v, ingress_counter_bank.v, counter_read_node.v | the same          | by file: state_engine, host, ingress_buffer, host |
| mdio          | rtl/shell/mdio_master.v                                      | the same                       | unit.host              |
| clock_monitor | rtl/top/rx_clock_monitor.v                                   | the same                       | unit.rx_clock_monitor  |
| clock_reset   | rtl/top/clock_reset.v, pll_*.v, time_base.v                  | the same                       | by file: clock_reset, flow_scripts, time_base |
| routing       | flow/pnr.sh                                                  | change_router, change_threads  | flow.settings          |

The PLL files give no candidate, because their parameters carry no sized
constant and no condition. change_router swaps the default of
`router=${ROUTER:-router1}`, and change_threads raises the default of
`threads=${THREADS:-1}` by one.

flow_settings_check.py reads both defaults from flow/pnr.sh, checks that
the routing array passes `--router "$router"` and `--threads "$threads"`,
and compares them with the router and threads rows of specification
section 12.2. tests/unit/flow_settings has eight more bad copies, 28 in
all, and each is caught, for example:

    caught router_default: FAIL: flow/pnr.sh:48: default router router2, the specification's router is router1
    caught threads_default: FAIL: flow/pnr.sh:49: default thread count 4, the specification's thread count is 1
    caught router_fixed: FAIL: flow/pnr.sh:65: routing does not pass --router "$router" (--router router2)

### 7.3 Existing rows under the new rule

F10 was run again on an export of 4a64e0d, with the ingress buffer
testbench as it was and the new plant_faults.py, at the limit that make
check gives it, 3 × 25.1 s + 120 s = 195 s from tests/durations.tsv:

    unit.ingress_buffer      timed out: time limit of 195 s reached
                             first error before the limit: ERROR pairing: frame 1 not delivered on default
    FAIL F10: not caught by unit.ingress_buffer; only a check that ends with its own failing verdict catches a fault

With the stopping testbench, F10 is caught in 1.9 s of check time by the
same pairing error, and the testbench ends with `FAIL: 7 errors, stopped
at 100735307000`. F07 ends by its own verdict. Its copy fails the
contention run of unit.state_engine with `FAIL (2 errors)` after 466.0 s
(never-written words read, the table differs from the model after the
scrub), which the run script reports as `the SRAM model saw no contention
without the turnaround cycle`. Every other live row ended with a failing
exit status before any limit. The outcome of each live row before and
after the change is given in the following table.

| Row | Check               | Before                          | After                                   |
|-----|---------------------|---------------------------------|-----------------------------------------|
| F01 | unit.egress_port    | caught                          | caught, 160.9 s                         |
| F02 | unit.rule_engine    | caught                          | caught, 171.1 s                         |
| F03 | unit.rx_port        | caught                          | caught, 3.2 s                           |
| F04 | unit.pinplan        | caught                          | caught, 2.2 s                           |
| F05 | flow.settings       | caught                          | caught, 0.2 s                           |
| F06 | flow.settings       | caught                          | caught, 0.2 s                           |
| F07 | unit.state_engine   | caught                          | caught, 466.0 s                         |
| F09 | unit.host           | caught                          | caught, 335.7 s                         |
| F10 | unit.ingress_buffer | caught by the time limit        | caught, 1.9 s (not caught at 4a64e0d)   |
| F11 | flow.settings       | caught                          | caught, 0.2 s                           |
| F12 | unit.verdict_order  | caught                          | caught, 128.9 s                         |

### 7.4 Draw and results

One draw added F13 to F21, one row for each new stratum, and kept F01 to
F12. The rows were committed in e93906d before any was run. Every row was
run with `plant_faults.py run` on one core, with no scaled limit, so each
check had the runner's own limit of 1,200 s. The rows and their results
are given in the following table, with the check time in the faulty copy
and the time of the whole fault test.

| Row | File                        | Operator            | Check                 | Result                                                            | Check     | Fault test |
|-----|-----------------------------|---------------------|-----------------------|-------------------------------------------------------------------|-----------|------------|
| F13 | rtl/shell/header_parser.v   | invert_condition    | unit.rx_port          | caught: frame 5 status 4, expected 0                              | 3.0 s     | 4.1 s      |
| F14 | rtl/shell/egress_merge.v    | constant_off_by_one | unit.egress_port      | caught: offer to first byte after the SFD 14 tx cycles, expected 15 | 296.7 s | 298.9 s    |
| F15 | rtl/shell/sram_ctrl.v       | constant_off_by_one | unit.sram_ctrl        | caught: 72 data pins driven outside a write data cycle            | 5.0 s     | 5.9 s      |
| F16 | rtl/core/state_limiter.v    | constant_off_by_one | unit.state_limiter    | caught: 65534 opens with a token at burst 0xFFFF, expected 65535  | 5.8 s     | 6.5 s      |
| F17 | rtl/core/drop_log.v         | constant_off_by_one | unit.host             | caught: DROP_LOG_STATUS reads 00000000                            | 333.5 s   | 334.3 s    |
| F18 | rtl/shell/mdio_master.v     | invert_condition    | unit.host             | caught: MDIO write frame 0000000000000001                         | 207.5 s   | 208.4 s    |
| F19 | rtl/top/rx_clock_monitor.v  | invert_condition    | unit.rx_clock_monitor | caught: port 0 up at 1100100000                                   | 24.1 s    | 25.3 s     |
| F20 | rtl/top/clock_reset.v       | constant_off_by_one | unit.clock_reset      | caught: phy_reset_n rose at ref edge 250000, not 250001           | 20.1 s    | 21.4 s     |
| F21 | flow/pnr.sh                 | change_router       | flow.settings         | caught: flow/pnr.sh:48 default router router2                     | 0.2 s     | 1.2 s      |

F20 was not caught at e93906d, when unit.clock_reset checked only that the
PHY resets were released by a deadline. It is caught from 4dcafec on,
which added the check of the full PHY reset count to that unit test.

F15 and F16 were drawn with unit.state_engine as their check, which
missed both (section 7.5). Their rows in the table above give the unit
tests that replaced it and the times of the run of section 7.5.

The check of F15 and F16 built two Verilator models of the state engine
from scratch in the copy. On one core this took longer than the runner's
limit of 1,200 s: `plant_faults.py run F15` ended with `timed out: time
limit of 1200 s reached` while the copy was still compiling. Both rows
were therefore planted in a copy by the script's own functions and the
unit script was run there without a limit. Both copies passed after
1,389.6 s and 1,779.5 s, with the contention run first and then `887
results checked, 0 SRAM model errors` and `PASS`, the same as the tree.

The planted faults go from 11 of 11 to 18 of 20 live rows caught, with
F15 and F16 listed as misses in tests/known_failures.txt and F08 still
equivalent. The before-and-after figures are given in the following
table.

| Figure                                      | Before              | After                        |
|---------------------------------------------|---------------------|------------------------------|
| Rows                                        | 12                  | 21                           |
| Live rows caught                            | 11 of 11            | 18 of 20                     |
| Rows caught only by a time limit            | 1 (F10)             | 0                            |
| Listed misses                               | 0                   | 2 (F15, F16)                 |
| Strata                                      | 9                   | 18                           |
| Router or thread change caught by CI        | no                  | yes (flow.settings)          |
| Bad copies of unit.flow_settings            | 20                  | 28                           |

### 7.5 F15 and F16

F15 resets the write pipeline of sram_ctrl.v to 3'd1 instead of 3'd0. In
the fourth cycle after the last cycle of each state reset the data pins
then drive for half a cycle without a write command. A state reset starts
a scrub, during which every lookup is bypassed and the bank is only
written, so no read is in flight then and the SRAM model of
unit.state_engine sees no contention. The drive is a change at the pins,
so F15 is not equivalent. No test looked at the data pins outside a write
or a read.

F16 resets the token bucket of the limiter to 0xFFFE instead of 0xFFFF.
The bucket is capped at LIMIT_BURST in the first cycle after the reset. At
a LIMIT_BURST of 0xFFFE both designs start at 0xFFFE, so the fault shows
only with LIMIT_BURST at 0xFFFF, the top of its range, held through the
reset. The bucket then starts one token short of full, and the
65,535th open after the reset is refused. unit.state_engine uses bursts of
64 and 2 only.

Two unit tests replace unit.state_engine as the checks of the two rows.
They are written from specification sections 3.5, 5.13 and 8.1 and the
LIMIT_RATE and LIMIT_BURST rows of the interface specification. Both run
under Icarus in seconds, and each must fail its negative runs, which are
listed in the following table.

| Test               | Design and models                   | Negative runs                                               |
|--------------------|-------------------------------------|-------------------------------------------------------------|
| unit.sram_ctrl     | sram_ctrl.v, ecp5_sim.v, zbt_sram.v | write data expected one cycle late, a read after each write |
| unit.state_limiter | state_limiter.v                     | 65,536 opens expected at a LIMIT_BURST of 0xFFFF            |

unit.sram_ctrl presents writes, reads and idle cycles, 700 steps of them
at random, and state resets of 20, 8, 1 and 2 cycles. In both halves of
every cycle it checks that the data pins are undriven outside the first
half of each write data cycle and carry the write data in it. It also
checks the address and control pins from edge t + 3, the read data in
cycle t + 7, that the reads in flight at a reset return nothing, and that
the bank keeps its words through the resets.

unit.state_limiter counts the opens that find a token. It checks a full
bucket after a reset at a LIMIT_BURST of 1, 64, 0xFFFE and 0xFFFF, opens
without refusal at a LIMIT_RATE of 0 that still empty the bucket, the
refill of LIMIT_RATE each millisecond, capped at LIMIT_BURST also where
the sum passes 0xFFFF, a lowered LIMIT_BURST that caps the bucket at once
and a raised one that fills by LIMIT_RATE.

Each data pin of the SRAM controller testbench reaches the bank model
through a resistive switch (rtran), like a series resistor on the board.
A drive then shows at strong strength on its own side only, so the
testbench sees a drive of the controller even while the bank drives,
including the bank's invalid window after T_CLZ, where a four-state bus
shows X for one driver and for two alike. The model's own contention
check does not see through the switch, and the testbench check takes its
place. The model tests its control inputs with $isunknown of a
concatenation, which Icarus 13 answers with 1 whatever the value, so
these two reports are set aside as in the four-state run, and the
testbench checks the control pins itself. Every other model report fails
the test. The tree gave:

    297 writes, 345 reads, 342 read returns checked, 3 abandoned, 4 state resets
    4552 pin samples, 594 in write data cycles, 0 with both sides driving, 0 with a stray drive
    PASS tb_sram_ctrl
    0 SRAM model reports, 3130 set aside
    negative run caught: ERROR: 72 data pins driven in cycle 38 outside a write data cycle at 418125
    negative run caught: ERROR: controller and bank drive the data pins at once in cycle 53 at 587775

    burst 0xFFFE after a reset: 65534 opens with a token
    burst 0xFFFF after a reset: 65535 opens with a token
    two opens and a refill of 3 at burst 0xFFFF: 65535 opens with a token
    PASS tb_state_limiter
    negative run caught: ERROR: burst 0xFFFF after a reset: 65535 opens with a token, expected 65536 at 5838767000

plant_faults.py names the same checks for later draws in the two files,
in place of unit.state_engine in the sram_ctrl and limiter strata of
section 7.2, and unit.plant_faults checks both.

Both rows were then run through tests/run_tests.py at 8f9b8ef, which ran
the two unit tests on the tree first and gave each check its scaled limit
(169 s and 154 s). Each check ended with its own failing verdict:

    unit.sram_ctrl           fails: exit status 1: ERROR: 72 data pins driven in cycle 23 outside a write data cycle at 251475
    PASS F15 caught by unit.sram_ctrl
    unit.state_limiter       fails: exit status 1: ERROR: burst 0xFFFF after a reset: 65534 opens with a token, expected 65535 at 5838723000
    PASS F16 caught by unit.state_limiter

The machine ran place-and-route runs at a load of about 20, so the times
are not CI figures. In the copy of F15 the testbench saw a stray drive of all 72 pins after
each of the four resets, in cycles 23, 568, 811 and 949, the fourth cycle
after the last cycle of each reset, and nowhere else. In the copy of F16
every other count equals that of the tree. Both rows are removed from
tests/known_failures.txt. The before-and-after figures are given in the
following table.

| Figure                  | Before                           | After                              |
|-------------------------|----------------------------------|------------------------------------|
| Live rows caught        | 18 of 20                         | 20 of 20, 18 of them from 7.4      |
| Listed misses           | 2 (F15, F16)                     | 0                                  |
| Check of F15            | unit.state_engine, passes        | unit.sram_ctrl, fails in 5.0 s     |
| Check of F16            | unit.state_engine, passes        | unit.state_limiter, fails in 5.8 s |
| Check time on the tree  | 34 min 26 s alone (section 6)    | 16.5 s and 11.4 s                  |
| Fault tests F15 and F16 | could not end through the runner | 5.9 s and 6.5 s                    |

F16 is caught at the limiter's own ports, not at the device's. In hcfw_top
the limiter takes LIMIT_BURST from the state domain copy of the
configuration registers (config_sync), which the state reset loads with
its reset value of 64 at once and holds until the first copy arrives after
the reset. The limiter and config_sync take copies of the state reset that switch in
the same cycle, so the limiter's registered burst size is 64 in the first
cycle after every state reset. token_take is a register of state_decide
cleared by the same reset, so no open takes a token in that cycle, and the
bucket is capped to 64 with or without F16. The token flags of 0xFFFE and
0xFFFF are equal, so token_ok does not differ during the reset either. The
fault therefore changes no pin and no host register of the device, which
agrees with the interface specification (section 14.4, the bucket starts
with the smaller of LIMIT_BURST and 64).

tests/faults/F16/run.sh proves the limiter part of this with SymbiYosys by
k-induction (depth 4, yices) on two copies of state_limiter.v, as built and
with F16 planted through its table row, side by side on the same inputs.
The environment of hcfw_top enters as two assumptions: LIMIT_BURST is 64
while the reset is high, and no token is taken in the first cycle after
it. The proof asserts equal token_ok outputs and an equal bucket from the
second cycle after the reset. Without the first assumption the bucket
assertion must fail, and it does at step 3 of a bounded run:

    masked: successful proof by k-induction.
    unmasked: failed assertion masking._witness_.check_assert_masking_sv_106_16 at masking.sv:106.17-106.59 step 3
    PASS F16 proof

The two assumptions were read from hcfw_top.v, bus_sync.v and
state_decide.v and are not proved. No top-level case can catch F16, and a
change that lets the configured LIMIT_BURST reach the limiter through a
state reset would make it visible at the device, where unit.state_limiter
already fails. F16 stays a live row, since the limiter's own ports show
it.

### 7.6 Commands

The runs were made on one core, with the copies and the build folders
outside the tree:

    export HCFW_FAULT_BUILD=/var/cache/hogchoker-fw/h7/faults
    taskset -c 12 python3 scripts/plant_faults.py run F07
    BUILD_DIR=... taskset -c 12 bash tests/unit/ingress_buffer/run.sh
    taskset -c 12 python3 scripts/plant_faults.py run F10
    taskset -c 12 python3 scripts/plant_faults.py draw
    taskset -c 12 python3 scripts/plant_faults.py run F01 ... F21
    BUILD_DIR=... taskset -c 12 bash tests/unit/flow_settings/run.sh
    BUILD_DIR=... taskset -c 12 bash tests/unit/plant_faults/run.sh

The first runs of F01 to F21 used the work tree as it was on disk, with
edits of other files that were not committed, among them a new case of the
state engine testbench, which reported a latency over its budget in the
copy of F15. They were repeated on an export of 7b118eb, and the figures
above come from that export, except F07 and the second run of F10. The
copy of F07 was taken from the work tree at 4a64e0d, whose RTL, state
engine testbench and SRAM model equal those of 7b118eb, and F10 was run
again on an export of 4a64e0d. unit.plant_faults passed its 34 cases in 184.4 s and
unit.flow_settings passed. The core was shared with the other runs of this
record and the machine ran other work at a load of 15 to 18, so the times
are not CI figures.

The new checks of F15 and F16 were run at 8f9b8ef on two cores, with the
copies in build/faults:

    BUILD_DIR=... nice -n 5 bash tests/unit/sram_ctrl/run.sh
    BUILD_DIR=... nice -n 5 bash tests/unit/state_limiter/run.sh
    nice -n 5 python3 tests/run_tests.py --only 'fault.F1[56]' --jobs 2
    nice -n 5 python3 tests/run_tests.py --only 'unit.plant_faults' --jobs 1
    BUILD_DIR=... nice -n 5 bash tests/faults/F16/run.sh

The runner passed unit.sram_ctrl, unit.state_limiter, fault.F15 and
fault.F16, and unit.plant_faults passed in 30.2 s with the elaboration
verdicts of the build folder current.

### 7.7 Not checked

- make check was not run. F15 and F16 were run through tests/run_tests.py.
  The other rows were run one by one with `plant_faults.py run`, which
  gives each check the runner's own limit instead of the scaled one, and
  were not run again after the checks of F15 and F16 changed.
- The scaled limit of tests/run_tests.py comes from the check's time on
  the tree in the same run, which can be a run with its build current,
  while a faulty copy builds from scratch. unit.verdict_order took 0.8 s
  on the tree with its build current, a limit of 122 s, and 97.0 to
  128.9 s in the copies of F12. Under the new rule such a row can be
  reported as not caught on a loaded machine.
- The check of a faulty copy is capped at the runner's unit limit of
  1,200 s, even when the scaled limit is higher. unit.state_engine in a
  copy exceeds it on one core, and F07 ends within it only because its
  contention run fails.
- F16 is caught at the limiter's ports only. In hcfw_top it changes no pin
  and no host register (section 7.5). The proof of tests/faults/F16 rests
  on two assumptions about hcfw_top that are not proved, and it is not
  part of CI.
- unit.sram_ctrl resets the controller only while no write lies between
  its address and its data cycle, because the bank would take that word
  from undriven pins. What a state reset does to such a write is not
  specified beyond the scrub that follows it.
- The series switch of unit.sram_ctrl hides the data pins from the SRAM
  model's own contention check, whose place the testbench check takes.
  unit.sram_ctrl uses the nominal timing of the model at one bank clock
  lag of 90 degrees, with no routed delays.
- unit.state_limiter takes tokens four cycles apart, the closest spacing of
  the decision stage. Closer takes, which the limiter's flags allow for, are
  not tested.
- unit.plant_faults has no case for the new outcomes. The time-out rule
  was seen to fail a fault once, on F10 at 4a64e0d and on F15 through the
  runner, and the signal rule on the first run of F16, whose check was
  ended by SIGTERM.
- The state engine run script names a failing contention run as missing
  contention, as for F07.
- The ingress buffer watchdog of 5 ms leaves a factor of two over the
  passing run. A change that lengthens that run beyond 5 ms fails the
  test with `FAIL: time-out` until the watchdog is raised.

### 7.8 F16 after the configuration copy change

Commit cdd901a resets the state side of the configuration copy with the
global reset only, so the limiter takes the host's LIMIT_BURST through a
state reset instead of the reset value 64. The masking argument of section
7.5 no longer holds, and F16 was examined again on that RTL. With
LIMIT_BURST below 0xFFFF in the last cycle of the reset, both buckets are
capped to LIMIT_BURST in the first cycle after it, as before. With
LIMIT_BURST at 0xFFFF the faulty bucket starts at 0xFFFE.

tests/faults/F16/masking.sv now assumes LIMIT_BURST other than 0xFFFF while
the reset is high, in place of 64, and keeps the assumption that no token
is taken in the first cycle after the reset. tests/faults/F16/run.sh gave
on cdd901a:

    masked: successful proof by k-induction.
    unmasked: failed assertion masking._witness_.check_assert_masking_sv_108_16 at masking.sv:108.17-108.59 step 3
    PASS F16 proof

At the device pins the missing token shows only in a narrow case, which
was derived from state_limiter.v and not simulated. A refill with a
LIMIT_RATE of 1 or more while the bucket is at 0xFFFE raises both designs
to 0xFFFF, and the 5.83 ms scrub of the reset holds five or six refills
before any open can take a token. The pins can therefore differ only when
LIMIT_RATE is 0 through the scrub, the first open after LIMIT_RATE is set
comes before the next millisecond pulse, and about 65,535 opens then empty
the bucket faster than LIMIT_RATE refills it. At the peak lookup rate of
variant B, 11,905,952 per second, with every lookup an open, that takes
5.5 ms and places 65,535 entries. No top-level case comes near this, and
such a case was not written, so the row keeps unit.state_limiter as its
check. The row itself is unchanged, since neither its line nor its check
moved.
