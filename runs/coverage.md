# Line coverage of the RTL by the top-level cases

## 1 Method

Line coverage is measured on the top-level testbench (hcfw_tb with
hcfw_top, tests/tb) built by Verilator 5.046 with `--coverage-line`. The
build is made by tests/tb/build.sh under `TB_COVERAGE=1`, into
build/tb/obj-cov for variant A and build/tb/obj-cov-b for variant B. The CI
build is unchanged. `run_case.py --coverage` runs a case on such a build
and passes `+verilator+coverage+file+` with the case folder, so every run
writes its own build/cov/cases/NAME/coverage.dat and a run that writes none
fails.

Verilator places a counter on every statement block: the body of an
always block, each branch of an if, each case item and each function
body. `verilator_coverage --write-info` gives every source line of a block
a count, and a line counts as covered when its count is nonzero. Lines that
hold only declarations, continuous assignments or instances carry no
counter, so six files of rtl/ have no line to count (section 3.3). Lines of
tests/sim (device primitives, SRAM model) and tests/tb are left out.

`make coverage` (tests/tb/coverage.mk, scripts/coverage_report.py) builds
both variants, runs every top-level case of both variants at most five side
by side under `nice -n 10`, merges the data of each variant and of both
with verilator_coverage, writes the annotated sources to build/cov/annotated
and prints the share per file of rtl/, per variant and for both variants
merged. The merged share is the figure for the target of 90%. It fails
below the threshold, and on a case run without a pass in its log, a passed
run without a data file, or a line of a data file or of the merged
listing that it cannot parse. Only the data of passed runs is counted.

Both variants are built from one source, and Verilator keeps the counters
of the branches selected by the parameter VARIANT (`IS_A`) in both builds.
Each variant therefore has the same 3,322 counted lines, including the
lines of the other variant, and its own total can never reach 100%. The
merged total has no such lines.

## 2 Runs

The runs were made at commits c433568 to 5793d5f on the shared machine
(15 cores, 48 GB). The RTL, tests/tb and the cases did not change between
them. Seven place-and-route runs at normal priority held seven cores
for most of the time, and the machine carried a load of 25 to 45, so each
simulation at nice 10 got 4% to 45% of a core. The full set was not run.
The steps are given in the following table.

| Start (UTC) | Command                                                                        | Result |
|-------------|--------------------------------------------------------------------------------|--------|
| 16:29       | `make coverage` (c433568)                                                      | both builds in 8 min; longest cases first |
| 17:27       | scheduler stopped                                                              | its five cases left running; top_host_readout passed at 17:44 after 67 min at 17% of a core; the other four stopped at 17:50 at about half their length |
| 17:50       | `make coverage COVERAGE_OPTIONS="--no-build --resume --shortest-first"` (dd458e5) | five runs |
| 18:20       | scheduler stopped, its running cases left to finish                           | |
| 18:28       | `make coverage COVERAGE_OPTIONS="--no-build --resume --breadth-first"` (8307308) | every case once, shortest first |
| 19:00       | scheduler stopped, its running cases left to finish                           | |
| 19:13       | five state cases started in the freed slots with the command of the scheduler | all passed by 19:46 |
| 19:42       | top_phy_interrupt of both variants in two freed slots                         | |
| 19:50       | `python3 scripts/coverage_report.py --no-run` (5793d5f)                        | report of section 3 |

The first runs took each case simulation to 4% of a core, so the long
cases first would have finished few runs in the time available. The later runs
therefore started the shortest cases first, then every case once before
its second variant. With 12 runs done (89.2% merged) the largest uncovered
blocks were the stash migration and the sweep of the state engine, so the
last five slots ran the five state cases of variant A that drive them
(tests/tb/README.rst, section 8): top_state_stash_migration,
top_state_step_latency, top_state_stash_full, top_state_stash_close and
top_state_age_boundary. Each of these was started with the command that
the scheduler uses (`run_case.py CASE --variant A --binary
build/tb/obj-cov/Vhcfw_tb --folder build/cov/cases/CASE --coverage`, log in
build/cov/logs).

The 24 case runs that passed are listed in the following table. Together
they took 12,717 s of CPU time and 9.7 h of wall time summed over the
slots.

| Variant | Case runs passed |
|---------|------------------|
| A (20)  | back_to_back, bypass_latency, commit_mid_traffic, core_reset_rules, crossing_buckets, fragment_bypass, host_readout, line_rate_64, mixed_sizes, phy_interrupt, reset_core, reset_rx, reset_tx, rx_errors, state_age_boundary, state_stash_close, state_stash_full, state_stash_migration, state_step_latency, tcp_paths |
| B (4)   | back_to_back, commit_mid_traffic, phy_interrupt, rx_errors |

A case run of 6.6 to 9 ms of simulated time took 530 to 740 s of CPU time
on the coverage build (12 µs of simulated time per CPU second). No case run
failed. Four runs were stopped unfinished, and 34 were not started (section
6).

## 3 Results

### 3.1 Totals

The report of the 24 passed runs gives the totals in the following table.
Every added run can only add covered lines, because each build counts the
same 3,322 lines whether a run reaches them or not. The merged figure of
the full set is therefore at least the figure below.

| Data                    | Lines | Covered | Share  |
|-------------------------|------:|--------:|-------:|
| Variant A, 20 runs      | 3,322 | 3,164   | 95.2%  |
| Variant B, 4 runs       | 3,322 | 2,769   | 83.4%  |
| Both variants merged    | 3,322 | 3,176   | 95.6%  |

The target of 90% of the RTL lines is met by the merged figure of the runs
made. The report itself still ends in FAIL, because 38 case runs have no
passed log, so `make coverage` has not passed on the full set. The
variant B figure is low because only four variant B cases ran, none of
them a state case, and because it counts the lines of variant A.

The merged figure rose as runs were added, as given in the following table.

| Runs passed | Of them variant B | Merged share |
|------------:|------------------:|-------------:|
| 2           | 0                 | 85.0%        |
| 12          | 3                 | 89.2%        |
| 17          | 3                 | 89.9%        |
| 24          | 4                 | 95.6%        |

The five state cases raised state_maintenance.v from 46.4% to 87.5%,
state_stash.v from 66.7% to 98.5% and state_decide.v from 82.4% to 94.4%.

### 3.2 Least covered files

The 15 least covered files of rtl/, by the merged share, are given in the
following table.

| File                         | Lines | Covered | Uncovered | Both   | A      | B      |
|------------------------------|------:|--------:|----------:|-------:|-------:|-------:|
| rtl/shell/rx_mac.v           | 73    | 62      | 11        | 84.9%  | 84.9%  | 84.9%  |
| rtl/core/state_maintenance.v | 304   | 266     | 38        | 87.5%  | 87.5%  | 46.1%  |
| rtl/core/verdict_map.v       | 89    | 78      | 11        | 87.6%  | 77.5%  | 50.6%  |
| rtl/top/hcfw_top.v           | 34    | 30      | 4         | 88.2%  | 88.2%  | 85.3%  |
| rtl/core/state_counters.v    | 13    | 12      | 1         | 92.3%  | 92.3%  | 92.3%  |
| rtl/shell/rule_loader.v      | 340   | 320     | 20        | 94.1%  | 94.1%  | 65.3%  |
| rtl/core/state_decide.v      | 323   | 305     | 18        | 94.4%  | 94.4%  | 71.8%  |
| rtl/shell/header_parser.v    | 160   | 151     | 9         | 94.4%  | 94.4%  | 94.4%  |
| rtl/top/rx_clock_monitor.v   | 42    | 40      | 2         | 95.2%  | 95.2%  | 95.2%  |
| rtl/top/clock_reset.v        | 47    | 45      | 2         | 95.7%  | 95.7%  | 87.2%  |
| rtl/shell/host_regs.v        | 196   | 188     | 8         | 95.9%  | 95.9%  | 90.3%  |
| rtl/core/state_engine.v      | 292   | 281     | 11        | 96.2%  | 96.2%  | 92.8%  |
| rtl/shell/tx_mac.v           | 61    | 59      | 2         | 96.7%  | 96.7%  | 96.7%  |
| rtl/shell/host_spi.v         | 73    | 71      | 2         | 97.3%  | 97.3%  | 97.3%  |
| rtl/core/verdict_order.v     | 125   | 122     | 3         | 97.6%  | 97.6%  | 97.6%  |

Twenty-four further files are at 100%, and four are between 98.1% and 99.5%. Six files have no counted line
(section 3.3).

### 3.3 Files without a counted line

egress_port.v, host_interface.v, ingress_buffer.v and rgmii_tx.v of
rtl/shell and pll_state.v and pll_tx_core.v of rtl/top hold only
instances, continuous assignments and generate loops. Verilator places no
line counter in them, so they are outside both the covered and the total
lines. Their logic is counted in the modules they instantiate.

## 4 Largest uncovered blocks

The largest runs of uncovered lines, read from the annotated sources of
build/cov/annotated, are described in the following table.

| Lines | Place                                   | Content |
|------:|-----------------------------------------|---------|
| 14    | rule_loader.v 484-497                   | Refusal codes of a commit: count mismatch, busy, incomplete image, format, variant and length errors. Error path, no case run refuses a commit. |
| 14    | state_maintenance.v 590-622             | Depth-2 search of a migration job (TWO_WAY, TWO_BREAD, TWO_ROOM) and the failure after the last candidate. The jobs that ran found room at level one. |
| 8     | state_decide.v 451-458                  | Relocation of an entry from S back to P. |
| 7     | state_decide.v 380-387                  | Homing of a live entry of S into a free way of P on a hit. |
| 6     | rx_mac.v 128-133                        | Cut of a frame at its 2,001st byte. Error path. |
| 4+2   | state_engine.v 899-912                  | Result of a request that carries no lookup (is_none). |
| 4     | host_regs.v 163-166                     | Writes of the hash secret. Host-only registers, which no finished run writes. |
| 3     | state_decide.v 186-188                  | FIN from the outside first (FIN_OUT). |
| 3+3+3+2 | verdict_map.v 108-110, 120-122, 137-138, 175-177 | Rule actions per role that no run used: a U rule other than FORWARD or BYPASS, ACCEPT on P, BYPASS in variant B (bad action), and an ARP frame whose rule asks for a state check. |
| 2     | state_engine.v 1057-1058                | Scrub ordered by the host, which no finished run orders. |

The remaining uncovered lines are single branches of two lines or fewer,
mostly the `!enable` exits of the maintenance phases, taken only when a
state reset or the bypass stops the unit in the middle of a job.

## 5 Checks of the report

The report was seen to fail on bad input, each time with exit status 1:

- The data file of the passed run top_tcp_paths moved away:
  `ERROR: case.top_tcp_paths passed without a data file` and FAIL.
- A line `C garbled` appended to that data file:
  `FAIL: .../top_tcp_paths/coverage.dat line 3739 is not a coverage point: 'C garbled'`.
- A threshold of 96% on the data of section 3:
  `ERROR: 95.6% of the RTL lines covered, below 96.0%`, with the files
  furthest below.
- The log of a probe run of top_phy_interrupt (build/cov-probe) ending in a failure line:
  `ERROR: case.top_phy_interrupt.b did not pass` and FAIL.

Every one of these runs, and the run of section 3, also ends in FAIL for
the 38 case runs without a passed log.

## 6 Full run of every case

`make coverage COVERAGE_JOBS=4` was run on an export of 99573b5, whose RTL
is that of the release round 081b9fd and whose case set adds
top_core_check_fails. It built both variants and ran all 73 case runs of
both variants, at nice 10 beside place-and-route runs and the test suite,
in 188.2 min of wall time and 12.21 h of summed run time. Every case run
passed, and each wrote its data file (297,193 coverage points read). The
report passed its threshold of 90%.

The merged share is 98.2% (3,466 of 3,531 counted lines), 97.7% for variant
A alone and 97.0% for variant B alone. Every file is above 80%. The files
under 95% are given in the following table.

| File                         | Lines | Hit | Both   | A      | B      |
|------------------------------|------:|----:|-------:|-------:|-------:|
| rtl/shell/rx_mac.v           | 73    | 62  | 84.9%  | 84.9%  | 84.9%  |
| rtl/core/state_counters.v    | 13    | 12  | 92.3%  | 92.3%  | 92.3%  |
| rtl/top/hcfw_top.v           | 34    | 32  | 94.1%  | 94.1%  | 91.2%  |
| rtl/core/state_maintenance.v | 304   | 288 | 94.7%  | 94.4%  | 94.4%  |

The largest uncovered blocks are the following:

- rtl/core/state_decide.v 437 to 444 (8 lines), an else branch of the
  decision pipeline.
- rtl/shell/rule_loader.v 491 to 498 (8 lines), the NACK of an image with
  a wrong magic word, which no case loads.
- rtl/shell/rx_mac.v 128 to 133 (6 lines), the branch for a frame whose
  RX_DV is still high when it becomes too long, which no top-level case
  reaches. Whether unit.rx_port reaches it was not measured.
- rtl/core/state_engine.v 1129 to 1142 (6 lines), the path of a request of
  kind NONE that reaches the state engine.
- Single lines of rtl/core/state_maintenance.v, among them the stops of the
  maintenance unit while it is disabled, a failed migration job and the
  linger time of TCP_CLOSING.
- rtl/shell/header_parser.v 224, the ARP fixed-field mismatch, which no
  top-level case sends.

No file is under 80%, so no group of lines needed a written reason or a
new case for the target. The groups above are candidates for cases.

## 7 Full run on the RTL of ac2046a

`make coverage COVERAGE_JOBS=7` was run on a clean clone of 584bd1c, whose
RTL is that of ac2046a, with an empty build folder, at nice 10 beside the
netlist run, the rate runs and a make check. It built both variants and ran
all 97 case runs of both variants, the 83 of the release run of 1.0 with
top_state_stash_retry and top_start_state_1 to 6, in 89.4 min of wall time
and 10.15 h of summed run time. Every case run passed and wrote its data
file (429,843 coverage points read), and the report passed its threshold
of 90%.

The merged share is 98.6% (3,563 of 3,614 counted lines), 98.2% for variant
A alone and 97.5% for variant B alone. Every file is above 80%. The files
under 95% are given in the following table.

| File                         | Lines | Hit | Both   | A      | B      |
|------------------------------|------:|----:|-------:|-------:|-------:|
| rtl/shell/rx_mac.v           | 73    | 62  | 84.9%  | 84.9%  | 84.9%  |
| rtl/top/hcfw_top.v           | 26    | 24  | 92.3%  | 92.3%  | 88.5%  |
| rtl/core/state_counters.v    | 15    | 14  | 93.3%  | 93.3%  | 93.3%  |

The largest uncovered blocks are those of section 6: the NACK of a wrong
magic word in rule_loader.v (511 to 518), the too-long branch of rx_mac.v
(128 to 133), the path of a request of kind NONE in state_engine.v and the
stops of the maintenance unit while it is disabled. The else branch of
state_decide.v that section 6 lists is now covered, and state_maintenance.v
rose from 94.7% to 95.7%.

## 8 Full run on the RTL of 86fde59

86fde59 counts the good frames that a reset discards at a buffer write side
(runs/pnr-reset-drops.md, section 1), and top_reset_tx_reception adds two
case runs. `make coverage COVERAGE_JOBS=5` was started on a clean clone of
735c02a, whose RTL is that of 86fde59, with an empty build folder, beside
the place-and-route, netlist, four-state and rate runs and a make check.
It built both variants and had finished 30 case runs when it was stopped
to raise the jobs, and it was started again on the same folder with the
runner's resume option, which runs again every case run that has no
passing log and data file:

    make coverage COVERAGE_JOBS=10 COVERAGE_OPTIONS="--resume --no-build"

The second part ran the other 69 case runs in 44.7 min of wall time and
6.99 h of summed run time. All 99 case runs passed and wrote their data
files (446,825 coverage points read), and the report passed its threshold
of 90%.

The merged share is 98.6% (3,577 of 3,628 counted lines), 98.2% for variant
A alone and 97.5% for variant B alone, as on ac2046a. ingress_write.v,
ingress_buffer.v and sync_pulse.v, which 86fde59 changes, are covered to
100%, with 81, 22 and 11 counted lines. Every file is above 80%, and the
files under 95% are those of section 7 with the same shares: rx_mac.v
84.9%, hcfw_top.v 92.3% and state_counters.v 93.3%.

## 9 Not run and unchecked

The list below was written for the partial runs of section 2. The full run
of section 6 replaces its first four items.


- 38 of the 62 case runs have no data. top_connection_close, top_new_secret
  and top_reset_state of both variants were stopped unfinished at about half
  their length, after the machine gave each simulation 4% of a core. The
  other 34 were not started: the variant B runs of every case except
  back_to_back, commit_mid_traffic, phy_interrupt and rx_errors, and the
  variant A runs of idle_expiry, limiter, repeated_commit, rules_data_port,
  rx_clock_loss, state_reset_stash, state_secondary_latency and table_full,
  and the B-only top_segment_classes.
- The order of the later runs was chosen for a run that would be stopped,
  and the last five cases were chosen from the gaps of the first 12 runs.
  The figures of section 3 are therefore not a sample of the full set. They
  are a lower bound of its merged share.
- The variant B figure rests on four cases only.
- Whether every case passes on the coverage builds is checked for the 24
  runs only.
- Toggle and branch coverage were not measured. A line counts as covered
  when any counter on it is nonzero, so the untaken arm of a conditional
  expression on a covered line is not seen.
- The overhead of the coverage build against the CI build was not measured.
