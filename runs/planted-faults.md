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
fault followed it. F10 was caught by the pairing error of the ingress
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
