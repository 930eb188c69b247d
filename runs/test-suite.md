# Test suite runs on clean clones

## 1 Runs

The CI entry point was run on a clean clone of main with an empty home
folder and the system path only, as CI runs it:

    git clone <main> /tmp/ci-N && cd /tmp/ci-N
    env -i PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin \
        HOME=<empty folder> bash -c 'time bash .ci/run'

The second run was pinned to cores 8 to 14 with `taskset -c 8-14`, because
eight place-and-route runs held cores 0 to 7 (runs/pnr-fanout-copies.md).
The runner starts as many tests side by side as the cores it may use.

## 2 Results

The results are given in the following table.

| Commit  | Cores | Beside it                           | Result               | Wall time   | CPU (user) |
|---------|------:|-------------------------------------|----------------------|------------:|-----------:|
| e9fc48f | 15    | state engine OOC runs, two syntheses | 100 passed, 2 failed | 40 min 1 s  | 462 min    |
| 147c61b | 7     | eight place-and-route runs           | 102 passed, 0 failed | 78 min 22 s | 538 min    |
| efc8777 | 8     | six place-and-route runs             | 102 passed, 0 failed | 64 min 39 s | 501 min    |
| 5aee730 | 12    | three place-and-route runs           | 102 passed, 0 failed | 42 min 27 s | 481 min    |

The two failures at e9fc48f were fixed before 147c61b:

- unit.state_engine_words passed all five of its checks, but its verdict
  line was followed by the simulator's `$finish` line, which its run script
  took as the last line. The script now drops that line, as the state
  engine unit test already did (988ac9f).
- case.top_reset_state of variant A stopped at 5.95 ms on a contention
  report of the SRAM model: a state reset had cleared the drive toggle of
  the data pins while its falling-edge copy still held a one (design
  review R48, fixed in 6d0d5c6).

The run at efc8777 was pinned to cores 7 to 14 with `taskset -c 7-14`, and
the run at 5aee730, whose RTL is that of efc8777, to the twelve cores that
three place-and-route runs left free. Two
earlier runs of this revision, on f631668 and 2c92226, were stopped before
their end because the next commit was ready, so their results are not
listed. The longest tests of the runs at 147c61b and efc8777 are given in
the following table.

| Test                         | 147c61b (s) | efc8777 (s) |
|------------------------------|------------:|------------:|
| case.top_idle_expiry.b       | 976.6       | 940.2       |
| case.top_new_secret.b        | 923.5       | 922.6       |
| unit.state_engine            | 869.5       | 838.1       |
| case.top_rx_clock_loss.b     | 868.1       | 779.3       |
| case.top_limiter.b           | 835.4       | 780.3       |
| case.top_repeated_commit.b   | 783.9       | 745.9       |
| case.top_new_secret          | 771.0       | 705.5       |

## 3 Time against the aim

The 102 tests took 542.4 min of test time in all at 147c61b, 509.7 min
at efc8777 and 488.3 min at 5aee730. On the 15 cores of this machine the
suite therefore needs at least 33 minutes whatever the order, against the aim of about 20 minutes,
so the aim cannot be met by scheduling alone. No run had the machine to
itself, so none gives the time of an unloaded 15-core run.

A case spends most of its simulated time before its own traffic: the
configuration, the rule image load over SPI at the 12.5 MHz SCK limit and
the scrub of 524,288 SRAM words after the state reset take the first 5.9 to
8 ms of every case (top_core_reset_rules of variant A ends its bring-up at
5.89 ms of 6.9 ms). The Verilator model of the whole design runs at about
21 µs of simulated time per second on one core. A profile of that case
with `perf record -e cpu-clock` over 60 s of its run gave the following
shares of the samples.

| Function                                      | Share |
|-----------------------------------------------|------:|
| `_eval_act` (logic evaluated for the triggers) | 31.7% |
| `_eval_triggers_vec__act`                     | 12.1% |
| `_eval_nba` (clocked logic)                   | 8.6%  |
| `_vl_insert_WW` (wide-word part selects)      | 10.7% |
| timing scheduler resume and queue handling    | 10.6% |

The act region holds the logic that the event controls of the design and
the testbench need, among them every asynchronous reset. The reference,
tx, core and state clocks and the eight RX clocks drift against each
other, so nearly every edge is a time slot of its own. No change of the testbench or of the Verilator options was
tried against these shares.

## 4 Not checked

No run of the final commit on all 15 cores without other work was made.
The runs do not include make rate, make gate, make fourstate or make
coverage, which lie outside CI.

## 5 Cases of the buffer drops and the moves counter

Three top-level cases were added to drive counters that had stayed zero:
top_core_check_drops (both variants), top_bypass_fill (variant A) and
top_state_moves (both variants). The reference model gained the header FIFO
and deadline outcomes of the bank check after a core reset and the bypass
fill-level drops that a case names (tests/tb/README.rst, section 4). The
testbench binaries were built with tests/tb/build.sh from the RTL and
testbench of 2dec85a, unchanged through e93906d, and each case was run
alone by tests/tb/run_case.py under `taskset`. Core 13 was not shared. Core
12 ran another engineer's simulations beside top_state_moves of variant B,
and a testbench build shared core 13 with top_state_moves of variant A, so
those two wall times are not those of a free core.

The new cases are given in the following table. The simulated time is the
`TB END` time of the run, and the wall time that of run_case.py.

| Case                 | Variant | Simulated | Wall    | Result | Counters reached                                              |
|----------------------|---------|----------:|--------:|--------|---------------------------------------------------------------|
| top_core_check_drops | A       | 6.541 ms  | 275 s   | pass   | T0 and P1: drop_late 16, rx_buffer_full 8; P0 and T1: drop_late 10 |
| top_core_check_drops | B       | 8.709 ms  | 357 s   | pass   | I0 and O1: drop_late 16, rx_buffer_full 8; O0 and I1: drop_late 10 |
| top_bypass_fill      | A       | 6.515 ms  | 287 s   | pass   | drop_bypass_full 1 on U0 and 1 on T1                          |
| top_state_moves      | A       | 6.640 ms  | 610 s   | pass   | moves 3 (two relocations and one move home), closed 1, opens 16 |
| top_state_moves      | B       | 8.718 ms  | 1,914 s | pass   | moves 3, closed 1, opens 16                                   |

In top_bypass_fill the merged egress took B0 6.7 µs (link 0) and 7.1 µs
(link 1) before the occupancy passed the fill level, freed it 6.9 and
7.2 µs before B1 passed it, and would have taken B1 9.3 and 9.0 µs after
the drop. The STATUS reads of top_core_check_drops found the check running
52 µs (A) and 115 µs (B) after the release of the core reset and ended at
76 µs and 140 µs.

The model change alters the expected outcomes of top_core_reset_rules,
which now decides 10 to 13 frames of each port as late instead of giving
them a range. The runs made with the changed model are given in the
following table.

| Test                      | Variant | Simulated | Wall  | Result | Note                                                  |
|---------------------------|---------|----------:|------:|--------|-------------------------------------------------------|
| top_core_reset_rules      | A       | 6.715 ms  | 302 s | pass   | drop_late 16 and rx_buffer_full 9 or 32 per port      |
| top_core_reset_rules      | B       | 8.793 ms  | 381 s | pass   | drop_late 16 or 17 and rx_buffer_full 80 per port     |
| top_rx_clock_loss         | A       | 9.836 ms  | 447 s | pass   | 560 frames whose only outcome is the EGRESS_DOWN discard, every counter compared |
| model.refmodel (unittest) | -       | -         | 0.4 s | pass   | 52 tests, 3 of them new                               |

Each new check was seen to fail once on a bad input, checked against the
same run with check_case.py or run on a copy of the tree. The bad inputs
were not committed. They are given in the following table.

| Check                                 | Bad input                                          | Result                                                        |
|---------------------------------------|----------------------------------------------------|---------------------------------------------------------------|
| top_core_check_drops A, counters      | model with a header FIFO of 15 records             | fail: rx_buffer_full 8 against 9, drop_late 16 against 15 on ports 0 and 6 |
| top_core_check_drops A, STATUS reads  | expected values of the two reads swapped           | fail on both reads                                            |
| top_bypass_fill A                     | frame 16 (B1 of T1) not named for the fill level   | fail: frame 16 not forwarded, drop_bypass_full 1 against 0    |
| top_state_moves A                     | expected relocations of the migration 1, not 2     | fail: moves 3 against 2                                       |
| top_state_moves B                     | move home expected to count no move                | fail: moves 3 against 2                                       |
| model tests of the bank check         | header FIFO of 15 records                          | 2 tests fail                                                  |
| model test of the fill-level drop     | named frame accepted without a bypass verdict      | 1 test fails                                                  |

No case makes the check after a core reset fail, so that check and the
pass of O frames on entries opened before a failed check stay untested at
the top level (README, known issue 15). top_bypass_fill names its dropped
frames instead of having the model derive them. make check was not run on
a clean clone with the new cases, and tests/durations.tsv was not changed,
because the runner's default of 480 s orders the new cases near their
measured times.

## 6 Case of the failed bank check

The check after a core reset (specification, section 8.3) had no top-level
case in which it failed. The host writes only the shadow bank, every
committed image rebuilds to its own CRC, and the testbench could not
change a lane word. The testbench gained the option `+rule_flip=L,W,B`,
which inverts one bit of one lane word of the active bank through a
hierarchical reference when the SPI script sets the mark `rule_flip`, so
the SPI path is untouched (tests/tb/README.rst, sections 2 and 6). The
reference model gained the failed check where it handles the core reset.
Every frame searched after the reset takes the configuration defaults,
STATUS bits 3 and 4 clear and IRQ_STATUS bit 1 sets at the end of the
check, and the commit count, ACTIVE_CRC and the connection table are kept.
The model now also clears the commit answer and the load at every core
reset, answers a commit during a check with NACK BUSY, and gives STATUS
bits 3 and 4, IRQ_STATUS bits 0 and 1 and the level of host_irq_n.

top_core_check_fails runs for both variants. It commits the rule set of
top_core_reset_rules (default bits 0xDD in variant A, 0x7F in B), sets
IRQ_ENABLE to 0x2, opens four flows on each link or segment and keeps
every port sending. 50 µs after the end of the bring-up it flips bit 60,
bit 6 of the destination address and part of image byte 14, in the word of
rule 127 of list 1 in A (lane 15, word 15) or of list 2 in B (lane 11,
word 31). Both rules are unused, so no search sees the flip. The core
reset follows 54.7 µs later. The case reads STATUS, IRQ_STATUS,
COMMIT_STATUS and ACTIVE_CRC and samples host_irq_n around the check,
commits once during the check and once after it, clears IRQ_STATUS bit 1,
and takes a counter snapshot at the end. The binaries were built by
tests/tb/build.sh from 4c59b9e, and the case of 3be89af was run by
tests/tb/run_case.py on a machine whose load average was 16 to 22 on 15
cores. The runs are given in the following table.

| Case                 | Variant | Frames | Simulated | Wall  | Result |
|----------------------|---------|-------:|----------:|------:|--------|
| top_core_check_fails | A       | 1,504  | 6.815 ms  | 559 s | pass   |
| top_core_check_fails | B       | 2,700  | 8.893 ms  | 694 s | pass   |

The register reads and pin samples of both runs are given in the following
table, with the offsets from the release of the core reset. STATUS is
shown under the mask 0x18 and IRQ_STATUS under 0x3.

| Read                   | Offset (A, B)    | A          | B          | Meaning                              |
|------------------------|------------------|------------|------------|--------------------------------------|
| STATUS, after the flip | before the reset | 0x18       | 0x18       | bank valid, rules from the image     |
| IRQ_STATUS             | before the reset | 0x1        | 0x1        | answer of the bring-up commit        |
| STATUS                 | 0 µs             | 0x08       | 0x08       | check running                        |
| COMMIT_STATUS          | 20 µs, 40 µs     | 0x00010063 | 0x00010063 | NACK BUSY, count 1                   |
| STATUS                 | 52 µs, 115 µs    | 0x08       | 0x08       | check running                        |
| STATUS                 | 80 µs, 140 µs    | 0x00       | 0x00       | bank invalid, configuration defaults |
| IRQ_STATUS             | 80 µs, 140 µs    | 0x3        | 0x3        | check failed, commit answered        |
| host_irq_n             | 80 µs, 140 µs    | 0          | 0          | IRQ_ENABLE bit 1                     |
| ACTIVE_CRC             | 80 µs, 140 µs    | 0xF74030B8 | 0x45B3EE24 | CRC of the committed image, kept     |
| COMMIT_STATUS          | 90 µs, 160 µs    | 0x00010053 | 0x00010053 | NACK INCOMPLETE, count 1             |
| IRQ_STATUS, cleared    | 100 µs, 200 µs   | 0x1        | 0x1        | bit 1 cleared by writing 0x2         |
| host_irq_n             | 100 µs, 200 µs   | 1          | 1          | released                             |

The frames that end after the window in which the model lets a frame be
lost to the reset and the check (89 µs in A, 177 µs in B) have one outcome
each. They are given per port role in the following table, for one link or
segment. Every port of the same role shows the same counts.

| Variant | Port | Frames                                              | Outcome after the failed check                |
|---------|------|-----------------------------------------------------|-----------------------------------------------|
| A       | P    | 79 replies on entries opened before the check       | forwarded to T                                |
| A       | P    | 66 SNMP replies on entries opened after it          | forwarded to T                                |
| A       | T    | 78 frames of the open flows, 4 SNMP opens           | forwarded to P (the SNMP BYPASS rule is gone) |
| A       | U    | 79 to the discard port, 66 SNMP replies             | forwarded to C (DROP default and BYPASS gone) |
| A       | C    | 78 frames                                           | forwarded to U                                |
| B       | O    | 46 replies on entries opened before the check       | forwarded to I, on O3 too (DROP default gone) |
| B       | O    | 46 to the discard service, 39 replies to new flows  | dropped, NO_STATE (ACCEPT rule gone)          |
| B       | I    | 86 UDP frames of open and new flows, 46 telnet SYNs | dropped, DEFAULT (no entry opened)            |

Each new check was seen to fail once on a bad input. The case was run
again with the stimulus, script and expectations of the passing runs but
without `+rule_flip`, so the check passed, and the model unit tests were
run on a copy of the model with one of its changes taken out. The bad
inputs were not committed. They are given in the following table.

| Check                        | Bad input                        | Result                                            |
|------------------------------|----------------------------------|---------------------------------------------------|
| top_core_check_fails A       | run without `+rule_flip`         | fail: 430 frame differences, 4 reads, 22 counters |
| top_core_check_fails B       | run without `+rule_flip`         | fail: 835 frame differences, 4 reads, 33 counters |
| model test of the fallback   | rules kept after a failing check | 1 test fails                                      |
| model test of STATUS and IRQ | IRQ_STATUS bit 1 never set       | 1 test fails                                      |
| model test of refused flips  | flip of a rule in use accepted   | 1 test fails                                      |

The reads that failed without the flip were STATUS 0x18 after the check
and after the second commit, IRQ_STATUS 0x1 instead of 0x3 (under the
mask) and host_irq_n high.

The model change touches every core reset, so the cases that reset the
core and the model tests were run again on the same binaries. They are
given in the following table.

| Test                      | Variant | Frames | Wall  | Result |
|---------------------------|---------|-------:|------:|--------|
| top_core_reset_rules      | A       | 872    | 476 s | pass   |
| top_core_reset_rules      | B       | 1,744  | 612 s | pass   |
| top_core_check_drops      | A       | 80     | 446 s | pass   |
| top_core_check_drops      | B       | 80     | 616 s | pass   |
| top_reset_core            | A       | 736    | 451 s | pass   |
| top_reset_core            | B       | 752    | 451 s | pass   |
| model.refmodel (unittest) | -       | -      | 1.3 s | pass   |

model.refmodel holds 55 tests, 3 of them new, and was run through
`tests/run_tests.py --only model.refmodel`. Besides the runs, every case
of both variants was generated with `run_case.py --generate-only` from the
tree before the model change (880f8cb) and from 3be89af. The expected
outcomes, reads and counters of all 71 runs of the other cases were
identical. 94dffb7 changes the model only where it stopped with an error,
and the expected outcomes of top_core_check_fails generated from it are
those of the runs. model.refmodel passes at 94dffb7 as well.

The IRQ_STATUS reads under no mask found bit 2 (a port up bit changed) set
right after the release of the core reset in both runs of
top_core_check_fails, 0x04 in the read at 0 µs, although no port went
down. The port up synchronizers into the core clock are reset with the
core and rise again two cycles after the release, and host_regs.v takes
that rise as a change. The interface specification states that a core
reset clears bit 2, and says nothing of it being set again. No case
compares bit 2 after a core reset, and the model does not follow it.

Several things remain unchecked. status_led[1], which follows the valid
bit of the active bank, is not sampled by the testbench. The case flips
one image bit of an unused rule in one lane of each variant, so the
behaviour of searches on a corrupted rule before the reset, a flip of bits
171 to 179 of a lane word (which the check does not rebuild and no search
reads) and a flip in the other bank are not run. No image is loaded and
committed after the failed check, because a load takes 3.95 ms (A) and
7.88 ms (B), and no second core reset follows the failure, in which the
check is skipped. The model stops with an error on a core reset during a
failing check, on a flip that a search could see and on a commit or an
IRQ_STATUS clear at the end of a check, so no case reaches them. The
model's NACK code of a commit with several faults is the lowest code, not
the first in the order of the interface specification (section 8.2), so a
full-length image with a prefix length of 40 is predicted as NACK
INCOMPLETE (0x53 from the model), while the order of checks in
rule_loader.v gives FORMAT. No case commits such an image, and the RTL
answer was read from the source, not run. make check was not run on a
clean clone with the new case, and tests/durations.tsv was not changed,
because the runner's default of 480 s orders the new runs near their
measured times.

## 7 Bring-up snapshots

### 7.1 Cause

Every top-level case simulated its own configuration, rule image load at
the SPI limit, port release and scrub of 524,288 words before its own
traffic: 5.87 to 5.89 ms of simulated time in variant A and 7.97 ms in
variant B, where the 12,308-byte image load outlasts the scrub. At about
20 µs of simulated time per CPU second that is 283 to 390 s of CPU time
per case, and 47 of the 71 case tests begin with one of four bring-ups.

### 7.2 Choice

The three ways of the task were weighed as follows.

- Verilator `--savable`: Verilator 5.046 stops with "Unsupported: --timing
  and --savable not supported together", and `--binary` implies
  `--timing` (tried on a one-line module). The Save/Restore section of the
  Verilator guide states that unsupported features stop the build, and that
  the user's C++ wrapper must serialize the model and its time itself. The
  testbench needs `--timing`: every model (peers, SPI host, SRAM, clocks)
  is written with delays and event controls.
- Simulation-only scrub length: `SCRUB_WORDS` of state_engine is already a
  parameter, and the four-state run shortens it by defparam with the SRAM
  model preloaded (runs/fourstate.md). It would shorten the bring-up of
  variant A by up to 4.7 ms, but not of variant B, whose bring-up is the
  7.88 ms image load, and it needs a second testbench build per variant and
  model timing for the shortened scrub.
- Several cases in one simulation: the counters are cumulative, the
  table, limiter and time base carry over, and the model would have to
  take the cases as one run.

The bring-up is therefore saved and restored in memory: a run that has
simulated it stops at the SPI script command `X` and forks itself for each
case that begins with it (tests/tb/snapshot.cpp). A fork continues from the
exact state of the bring-up, which `--savable` would have restored from a
file.

### 7.3 Change

- tests/tb/snapshot.cpp (DPI, built with `-DHCFW_SNAPSHOT` by
  tests/tb/build.sh), tests/tb/snapshot.py (serve, stop, key, checks,
  comparison), tests/tb/snapshots.tsv (the users of each snapshot).
- Testbench: the command `X` in spi_host.sv; tb_pkg.sv holds the case
  folder and the event `refolder`; the peers, the MDIO responder, the SPI
  host and the marks reopen their files in the fork's case folder; the time
  limit is checked every 10 µs so a fork takes its case's limit. A full run
  of a case is unchanged: no frame, poll or mark moves.
- run_case.py `--snapshot <name>`; run_tests.py makes each snapshot a test
  that needs the testbench build (`tb.snapshot.<name>`,
  `tb.snapshot.<name>.b`) and each user a test that needs its snapshot, so
  the longest chain counts build, snapshot and case. It stops the snapshot
  runs at its end.
- No RTL file changed.

The snapshots are plain (9 users in variant A, 3 in B), rules (6, A),
segment (12, B) and state (9 in each variant), as listed in
tests/tb/README.rst, section 9. The 24 other case tests keep their full bring-up, among them
top_core_reset_rules, top_segment_classes, top_repeated_commit,
top_commit_mid_traffic and the `+fast_tick` and `+hash_pair` cases in both
variants, so the image load at the SPI limit, the scrub and the commit are
still run and checked in full runs of both variants, and once more in every
snapshot, whose reads, polls and marks every user checks.

### 7.4 Checks

A case runs from a snapshot only when its first script lines, images, peer
clocks and run options equal the snapshot's and no frame or clock stop of
it starts from a mark of the bring-up. Its key, a SHA-256 over the testbench
binary, those lines, images and options, must equal the snapshot's key, and
the snapshot's run must be alive. Otherwise the case fails with the reason.
A peer also stops a fork whose stimulus header differs; this check fired
once on the first trial, which compared against the drifting offset instead
of the header, and was fixed before the runs below.

The fork runs were compared with full runs of the same cases, byte for
byte in marks.log, spi.log, mdio.log, every port's .out and .sent and the
`TB END` line:

- tb.snapshot_same.plain and tb.snapshot_same.segment.b compare
  top_gate_smoke of each variant in every make check (both passed).
- The fork runs of top_back_to_back.b, top_bypass_fill,
  top_bypass_latency.b, top_core_check_drops (A and B), top_new_secret and
  top_reset_state of the run below equal the full runs of the unchanged
  testbench at 880f8cb, and so did top_gate_smoke of both variants in a
  trial.

unit.tb_snapshot (20 Python tests, 0.6 s) shows each check failing once on
a bad input: a rebuilt binary, another image, script line, run option or
peer clock, a frame and a clock stop from a bring-up mark, a missing, stale
or dead snapshot, a changed log, a bad or unknown row of snapshots.tsv, and
the runner's chain of a snapshot and its users.

### 7.5 Runs

Both runs were made on this machine beside eight place-and-route runs and
other simulations (load average 11 to 25 on 15 cores), with at
most 5 of my tests side by side under `nice -n 5`:

    # before: 880f8cb, suite sim (builds and cases), 4 jobs
    TB_BUILD_JOBS=2 nice -n 5 python3 tests/run_tests.py --suite sim --jobs 4
    # after: fresh clone of 373c942, suite ci, 5 jobs
    TB_BUILD_JOBS=1 nice -n 5 python3 tests/run_tests.py --suite ci --jobs 5
    # at the end, on that clone
    nice -n 5 python3 tests/run_tests.py --only 'fault.F0*' --jobs 5
    nice -n 5 python3 tests/run_tests.py --only 'fault.F1[56]' --jobs 3

The run at 880f8cb was stopped after 13 cases, since at 4 jobs under this
load it would have needed about four hours. The after run gave 123 passed
and 5 failed: unit.state_engine reached its 1,200 s limit while its two
builds and its run shared the machine, which stopped fault.F07, F15 and F16,
and unit.state_engine_latency failed as listed in known_failures.txt. Every
case test, snapshot and comparison passed. The fault runs at the end passed
unit.state_engine in 388.2 and 382.0 s, caught F01 to F07 and F09, and did
not catch F15 and F16, as listed in tests/known_failures.txt.

The before time of a case is its time in the run at 880f8cb where it ran
there, else its time in the after run plus the time of its snapshot test
for a fork, else its after time, since the test did not change. The CPU
columns are the simulation's own CPU time from Verilator's end report,
which depends far less on the load than the wall time: for a fork its
tail, and in the before column the full run at 880f8cb where it ran there,
else the tail plus the snapshot's CPU time. The case tests are
given in the following table.

| Test | Simulated | Run | Before | Before from | After | CPU before | CPU after |
|------|----------:|-----|-------:|-------------|------:|-----------:|----------:|
| case.top_new_secret.b | 14.80 ms | fork | 1354 s | after + snapshot | 800 s | 705 s | 329 s |
| case.top_connection_close.b | 14.44 ms | full | 1252 s | 880f8cb run | 975 s | 712 s | 735 s |
| case.top_connection_close | 12.46 ms | full | 1130 s | 880f8cb run | 887 s | 626 s | 608 s |
| case.top_idle_expiry.b | 20.54 ms | full | 1075 s | after run | 1075 s | 1022 s | 1022 s |
| case.top_new_secret | 12.70 ms | fork | 1000 s | 880f8cb run | 651 s | 658 s | 349 s |
| case.top_limiter.b | 17.03 ms | fork | 994 s | after + snapshot | 571 s | 830 s | 543 s |
| case.top_rx_clock_loss.b | 17.72 ms | fork | 957 s | after + snapshot | 535 s | 814 s | 527 s |
| case.top_state_reset_stash.b | 14.40 ms | fork | 913 s | after + snapshot | 306 s | 694 s | 304 s |
| case.top_reset_state.b | 14.44 ms | fork | 869 s | after + snapshot | 316 s | 685 s | 308 s |
| case.top_reset_state | 12.33 ms | fork | 864 s | 880f8cb run | 497 s | 630 s | 322 s |
| case.top_bypass_latency.b | 9.22 ms | fork | 790 s | 880f8cb run | 110 s | 464 s | 62 s |
| case.top_repeated_commit.b | 15.96 ms | full | 741 s | after run | 741 s | 740 s | 740 s |
| case.top_commit_mid_traffic.b | 8.63 ms | full | 736 s | 880f8cb run | 681 s | 441 s | 432 s |
| case.top_core_check_drops.b | 8.71 ms | fork | 736 s | 880f8cb run | 60 s | 419 s | 36 s |
| case.top_table_full.b | 14.55 ms | full | 733 s | after run | 733 s | 723 s | 723 s |
| case.top_state_reset_stash | 12.32 ms | fork | 699 s | after + snapshot | 295 s | 577 s | 293 s |
| case.top_idle_expiry | 12.64 ms | full | 690 s | after run | 690 s | 626 s | 626 s |
| case.top_state_stash_close.b | 9.01 ms | fork | 669 s | after + snapshot | 62 s | 438 s | 49 s |
| case.top_state_age_boundary.b | 8.92 ms | fork | 665 s | after + snapshot | 58 s | 432 s | 42 s |
| case.top_core_check_drops | 6.54 ms | fork | 661 s | 880f8cb run | 54 s | 347 s | 29 s |
| case.top_state_step_latency.b | 8.90 ms | fork | 653 s | after + snapshot | 46 s | 434 s | 44 s |
| case.top_state_move_home_latency.b | 8.81 ms | fork | 649 s | after + snapshot | 42 s | 428 s | 38 s |
| case.top_state_moves.b | 8.72 ms | fork | 648 s | after + snapshot | 41 s | 422 s | 32 s |
| case.top_core_reset_rules.b | 8.79 ms | full | 645 s | 880f8cb run | 592 s | 400 s | 438 s |
| case.top_state_stash_migration.b | 8.75 ms | fork | 644 s | after + snapshot | 37 s | 426 s | 36 s |
| case.top_state_stash_full.b | 8.54 ms | fork | 636 s | after + snapshot | 28 s | 418 s | 28 s |
| case.top_state_secondary_latency.b | 8.58 ms | fork | 635 s | after + snapshot | 28 s | 416 s | 26 s |
| case.top_mixed_sizes.b | 8.91 ms | fork | 621 s | after + snapshot | 68 s | 434 s | 57 s |
| case.top_back_to_back.b | 8.86 ms | fork | 614 s | 880f8cb run | 80 s | 470 s | 48 s |
| case.top_gate_smoke.b | 8.74 ms | full | 613 s | 880f8cb run | 732 s | 410 s | 441 s |
| case.top_rx_clock_loss | 9.84 ms | fork | 602 s | after + snapshot | 183 s | 458 s | 176 s |
| case.top_crossing_buckets.b | 8.60 ms | fork | 600 s | after + snapshot | 47 s | 406 s | 30 s |
| case.top_limiter | 9.03 ms | fork | 599 s | after + snapshot | 185 s | 445 s | 159 s |
| case.top_rx_errors.b | 8.95 ms | fork | 598 s | after + snapshot | 44 s | 420 s | 44 s |
| case.top_host_readout.b | 9.39 ms | full | 592 s | after run | 592 s | 481 s | 481 s |
| case.top_reset_rx.b | 8.60 ms | fork | 589 s | after + snapshot | 35 s | 411 s | 35 s |
| case.top_tcp_paths.b | 8.60 ms | fork | 586 s | after + snapshot | 33 s | 409 s | 32 s |
| case.top_reset_tx.b | 8.60 ms | fork | 585 s | after + snapshot | 32 s | 407 s | 31 s |
| case.top_state_age_boundary | 7.07 ms | fork | 500 s | after + snapshot | 96 s | 334 s | 51 s |
| case.top_rules_data_port | 7.07 ms | fork | 477 s | after + snapshot | 58 s | 340 s | 57 s |
| case.top_state_stash_close | 7.16 ms | fork | 471 s | after + snapshot | 67 s | 341 s | 58 s |
| case.top_mixed_sizes | 6.82 ms | fork | 466 s | after + snapshot | 52 s | 337 s | 51 s |
| case.top_gate_smoke | 6.49 ms | full | 464 s | 880f8cb run | 560 s | 296 s | 323 s |
| case.top_host_readout | 7.31 ms | full | 463 s | after run | 463 s | 365 s | 365 s |
| case.top_state_step_latency | 7.05 ms | fork | 457 s | after + snapshot | 53 s | 335 s | 51 s |
| case.top_bypass_latency | 6.67 ms | fork | 457 s | after + snapshot | 38 s | 320 s | 37 s |
| case.top_back_to_back | 6.56 ms | fork | 457 s | after + snapshot | 43 s | 328 s | 42 s |
| case.top_reset_core.b | 6.50 ms | fork | 456 s | after + snapshot | 33 s | 319 s | 32 s |
| case.top_line_rate_64.b | 8.74 ms | full | 455 s | after run | 455 s | 426 s | 426 s |
| case.top_crossing_buckets | 6.50 ms | fork | 452 s | after + snapshot | 38 s | 315 s | 29 s |
| case.top_tcp_paths | 6.52 ms | fork | 448 s | after + snapshot | 29 s | 311 s | 29 s |
| case.top_state_moves | 6.64 ms | fork | 447 s | after + snapshot | 43 s | 315 s | 31 s |
| case.top_reset_core | 6.49 ms | fork | 446 s | after + snapshot | 33 s | 318 s | 32 s |
| case.top_reset_rx | 6.50 ms | fork | 444 s | after + snapshot | 30 s | 315 s | 29 s |
| case.top_reset_tx | 6.50 ms | fork | 444 s | after + snapshot | 30 s | 315 s | 29 s |
| case.top_rules_data_port.b | 9.61 ms | full | 441 s | after run | 441 s | 440 s | 440 s |
| case.top_state_move_home_latency | 6.67 ms | fork | 440 s | after + snapshot | 36 s | 317 s | 33 s |
| case.top_state_stash_migration | 6.67 ms | fork | 439 s | after + snapshot | 35 s | 318 s | 34 s |
| case.top_state_stash_full | 6.46 ms | fork | 430 s | after + snapshot | 26 s | 310 s | 26 s |
| case.top_state_secondary_latency | 6.49 ms | fork | 429 s | after + snapshot | 25 s | 308 s | 24 s |
| case.top_bypass_fill | 6.51 ms | fork | 420 s | 880f8cb run | 59 s | 353 s | 34 s |
| case.top_repeated_commit | 8.10 ms | full | 398 s | after run | 398 s | 393 s | 393 s |
| case.top_segment_classes.b | 8.55 ms | full | 383 s | after run | 383 s | 382 s | 382 s |
| case.top_commit_mid_traffic | 6.55 ms | full | 352 s | after run | 352 s | 315 s | 315 s |
| case.top_core_reset_rules | 6.71 ms | full | 345 s | after run | 345 s | 338 s | 338 s |
| case.top_table_full | 6.65 ms | full | 328 s | after run | 328 s | 324 s | 324 s |
| case.top_line_rate_64 | 6.53 ms | full | 320 s | after run | 320 s | 317 s | 317 s |
| case.top_fragment_bypass | 6.41 ms | full | 308 s | after run | 308 s | 306 s | 306 s |
| case.top_rx_errors | 2.07 ms | full | 97 s | after run | 97 s | 97 s | 97 s |
| case.top_phy_interrupt.b | 0.21 ms | full | 10 s | after run | 10 s | 9 s | 9 s |
| case.top_phy_interrupt | 0.21 ms | full | 9 s | after run | 9 s | 9 s | 9 s |

The sums are given in the following table.

| Tests                                  | Before     | After      |
|----------------------------------------|-----------:|-----------:|
| 71 case tests, wall time               | 693.1 min  | 303.9 min  |
| 6 snapshot tests, wall time            | -          | 47.0 min   |
| 2 comparisons and unit.tb_snapshot     | -          | 1.1 min    |
| case simulations, CPU time             | 507.5 min  | 250.1 min  |
| 6 snapshot simulations, CPU time       | -          | 32.3 min   |
| every test of make check, wall time    | 782.3 min  | 441.2 min  |

The 47 forks took 101.2 min of wall time, against 483.5 min for the same
cases with their bring-up. The composed before figures agree with the 13
measured ones within the spread of the load: the composed CPU time of those
13 cases is 6,126 s against 6,228 s measured at 880f8cb, and single cases
differ by up to 10% either way.

### 7.6 Wall time on 15 cores (derived, not measured)

No run had 15 free cores. The following figures are derived from the test
times above by replaying the runner's own order (longest chain first) on
15 workers, with the dependencies of each tree. In the CPU-based column
each case and snapshot takes its simulation's CPU time plus 10 s (5 s for
a snapshot) and every other test its measured wall time. In all columns
unit.state_engine, fault.F07, F15 and F16 take their times from the fault
runs at the end (382.0, 199.6, 750.1 and 724.9 s), since they could not run
in the after run; the wall time of make check in the sums above counts them
the same way.

| Figure                                  | Before, wall | After, wall | Before, CPU-based | After, CPU-based |
|-----------------------------------------|-------------:|------------:|------------------:|-----------------:|
| Test time in all                        | 782.3 min    | 441.2 min   | 606.8 min         | 384.5 min        |
| Test time / 15                          | 52.2 min     | 29.4 min    | 40.5 min          | 25.6 min         |
| Longest chain                           | 27.0 min     | 27.0 min    | 21.6 min          | 21.6 min         |
| Runner order replayed on 15 workers     | 55.5 min     | 30.5 min    | 41.9 min          | 26.8 min         |

The longest chain is tb.build.b (264.8 s with one compile job; CI builds
with all cores) followed by top_idle_expiry.b (1,075 s wall, 1,022 s CPU),
which keeps its full bring-up because of `+fast_tick`. The chain of
tb.build.b, tb.snapshot.segment.b and top_new_secret.b comes next (22.6 min
wall), and unit.state_engine followed by a fault on a faulty copy
(fault.F15, which is not caught and so runs the whole check on its copy)
takes 18.9 min, and unit.state_engine alone reached its 1,200 s limit in the
after run under heavier load (README, known issue 17). The snapshots leave make check about 27 to 31 minutes on 15
idle cores by these figures, against 42 to 56 before: still above the
25-minute limit by the measured wall times, near it by the CPU-based
figures, and above the aim of 20 minutes in both.
The remaining case time is in the 24 full-bring-up tests (171.5 min CPU),
of which the `+fast_tick`, `+hash_pair` and repeated-commit cases of
variant B take 12 to 17 minutes each, and in the six cases whose own state
reset runs a second full scrub (top_new_secret, top_reset_state,
top_state_reset_stash in both variants, 5.4 to 5.8 min CPU each).

tests/durations.tsv, which sets the runner's start order, was rewritten by
`run_tests.py --record-durations` from the after run and the fault runs, so
the snapshot tests and the variant B cases, which it lacked, are no longer
ordered by the runner's defaults. Its figures are wall times under the load
above.

### 7.7 Not measured

- No run of make check on 15 idle cores, and no run of .ci/run on a clean
  clone with an empty home folder: the after run was a fresh clone of the
  branch run with my home folder, and its testbench builds used one
  compile job each.
- The before times of 58 case tests are composed, not measured (section
  6.5), and the non-case tests were run once, after the change, which does
  not touch them.
- fault.F15, F16, F07 and unit.state_engine were timed in the fault runs
  at the end, on a lighter load than the rest of the after run.
- The snapshot runs and their forks hold about 70 MB each; the memory of
  a make check with all six snapshots alive was not measured beyond that.

## 8 Clean clone of 23b2f72

The merge of the bring-up snapshots, the failed bank check case, the new
sram_ctrl and state_limiter unit tests and the RTL of 081b9fd was run as CI
runs it, on a clean clone with an empty home folder and the system path
only, pinned to cores 4 to 14 because four place-and-route runs of variant
B held cores 0 to 3 and a coverage run of four jobs at nice 10 shared the
others:

    git clone <main> /tmp/ci-9 && cd /tmp/ci-9
    taskset -c 4-14 env -i PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin \
        HOME=<empty folder> bash -c 'time bash .ci/run'

It ended with `129 passed, 3 failed` after 36 min 28 s of wall time and
263.5 min of user CPU time. The failures were the following:

- unit.state_engine_latency, listed in tests/known_failures.txt
  (specification 10.4).
- fault.F13: `line deleted (neither the original text nor the anchor 'if
  ... is_arp' is found)`. The capture window change of 081b9fd rewrote the
  ARP check of the parser so that it begins with the byte valid, and the
  row lost both its text and its anchor.
- unit.plant_faults, whose redraw of the table no longer matched the
  committed rows, for the same reason.

The F13 row was carried to the rewritten line (runs/planted-faults.md,
section 3) in 56b24d0, after which fault.F13 (9.9 s) and unit.plant_faults
(145.6 s) passed when run alone. The suite was not run again in full. The
longest tests of the run are given in the following table.

| Test                         | Time (s) |
|------------------------------|---------:|
| case.top_idle_expiry.b       | 1,114.5  |
| unit.state_engine            | 848.1    |
| case.top_repeated_commit.b   | 817.5    |
| case.top_connection_close.b  | 767.8    |
| case.top_table_full.b        | 735.8    |
| tb.snapshot.segment.b        | 463.0    |

The longest chain is tb.build.b (52.3 s) and case.top_idle_expiry.b, about
19.5 min, which keeps its full bring-up for +fast_tick. On 15 idle cores
the 263.5 min of CPU time would take about 18 min, so the suite is bounded
by that chain, about 20 min, but no run on 15 idle cores was made.


## 9 Cases of the state reset, limiter, drop log and check outcomes

Four outcomes that the specification and the interface specification state
had no top-level case, because the RTL does not show them as built (known
issues 8 and 15 of README.md). After a state reset the scrub must latch the
host's secret and the limiter bucket must be full (specification, sections
3.5, 5.3 and 8.1). With LIMIT_RATE at 0 an open must take no token. A
DROP_LOG_DATA read of an empty log must lose no word of a record that
completes during the read (interface specification, sections 5.1 and 10).
After a failed bank check the registers must show the failure, and a core
reset must leave IRQ_STATUS bit 2 clear while no port up bit changes
(interface specification, sections 6.1 and 12).

The testbench gained three script commands (tests/tb/README.rst, section
2). B logs the four words of a bucket of the SRAM model, G logs
status_led[3:0], and F makes the rule flip that the run option
`+rule_flip` made before, so a case can fail the bank check after the fork
of a bring-up snapshot. The checker compares the keys of the valid ways of
a bucket with those the model holds there, and it accepts words of an empty
log ahead of a whole drop log record. The model's limiter now starts with
the reset value of LIMIT_BURST (64) at configuration, follows LIMIT_RATE
and LIMIT_BURST writes, refills to LIMIT_BURST at a state reset and takes
no token while LIMIT_RATE is 0. The cases are described in
tests/tb/README.rst, section 10.

The cases were run by `tests/run_tests.py --suite sim --cases <folder of the
four cases> --only 'case.*' --jobs 2` on the RTL of d551c5a with the
testbench of 640543f and the cases of e9d0f1c (which differ from the run
only in the unchecked address field of a bucket read), on cores 12 to 14
shared with other runs at a load average of 23 to 27. The runner built both
testbenches and the plain, rules and segment snapshots first. Its report
lines were the following:

    PASS  tb.build                                  211.7 s
    PASS  tb.build.b                                202.0 s
    PASS  tb.snapshot.plain                         868.3 s
    PASS  tb.snapshot.rules                         913.7 s
    PASS  tb.snapshot.segment.b                    1395.0 s
    FAIL  case.top_core_check_registers             103.1 s  exit status 1: ERROR: read port_event_cleared: ['00000004'], expected ['00000000']
    FAIL  case.top_drop_log_empty_read               77.0 s  exit status 1: ERROR: read log_trial1: 00000000 0a640901 0a000901 00000000 ...
    FAIL  case.top_limiter_off                      199.6 s  exit status 1: ERROR: frame 27 from port 0 was not forwarded, model allows [2] (open)
    FAIL  case.top_state_reset_secret               742.0 s  exit status 1: ERROR: frame 73 from port 0 was not forwarded, model allows [2] (open)
    5 passed, 8 failed

The runs are given in the following table, with the simulated time of the
whole case, bring-up included.

| Case                      | Variant | Snapshot | Frames | Simulated | Wall    | Result |
|---------------------------|---------|----------|-------:|----------:|--------:|--------|
| top_state_reset_secret    | A       | plain    | 124    | 13.59 ms  | 742.0 s | fail   |
| top_state_reset_secret    | B       | segment  | 124    | 15.59 ms  | 701.7 s | fail   |
| top_limiter_off           | A       | plain    | 44     | 7.57 ms   | 199.6 s | fail   |
| top_limiter_off           | B       | segment  | 44     | 9.57 ms   | 165.0 s | fail   |
| top_drop_log_empty_read   | A       | plain    | 12     | 6.85 ms   | 77.0 s  | fail   |
| top_drop_log_empty_read   | B       | segment  | 12     | 8.71 ms   | 94.3 s  | fail   |
| top_core_check_registers  | A       | rules    | 0      | 6.84 ms   | 103.1 s | fail   |
| top_core_check_registers  | B       | segment  | 0      | 8.78 ms   | 98.4 s  | fail   |

Every run fails for the behaviour that the specifications describe as
built, and for no other difference. The model's outcomes and the run are
compared in the following table.

| Outcome                                          | Model (A, B)  | RTL of d551c5a (A, B)          |
|--------------------------------------------------|---------------|--------------------------------|
| first four opens per link or segment after the state reset, in the primary bucket of the host's secret | 8, 16 | 0, 0 (all in the bucket of the zero secret) |
| opens passed of the 120 after the state reset    | 120, 120      | 72, 71                         |
| opens refused 60 µs later                        | 4, 4          | 4, 4                           |
| opens passed of the 16 after the limiter is turned on | 16, 16   | 2, 1                           |
| drop log bursts of 12 with word 0 lost           | 0, 0          | 4 (trials 1, 2, 9, 10), 4 (trials 0, 1, 8, 9) |
| IRQ_STATUS bit 2 after the core reset, after the check and after the clear of bit 1 | 0, 0 | 1, 1 |
| STATUS bits 3 and 4, IRQ_STATUS bit 1, COMMIT_STATUS, ACTIVE_CRC, status_led[2:0] around the failed check | as the model | as the model |
| IRQ_STATUS bit 2 and STATUS bit 23 46 µs after the RX clock of port 7 stopped | 1 and 0 | 1 and 0 |

In the drop log runs the lost word shows as a burst that begins with 0
and continues with words 1 to 3 of the record, for instance
`00000000 0a000901 0a640901 9c400017` where the model gives
`10000006 0a000901 0a640901 9c400017` (variant B, trial 0). Trials whose
record completed outside the window of a word fetched from the empty log
passed in both variants, so the check also passes a burst that begins with
words of the empty log and holds the whole record.

Each new check was seen to fail on a bad input. The bucket, drop log,
limiter and IRQ_STATUS bit 2 checks fail on the RTL of d551c5a above. The
checker's bucket and empty-log comparisons are shown passing and failing
by unit.tb_check (13 tests: a key in the wrong bucket, on the other path or
in an invalid way, a short read, a lost word 0, a missing or cut record).
Four new tests of model.refmodel cover the limiter and one the bucket read.
Run against the model of d551c5a, three of the limiter tests and the bucket
test fail, and the fourth (no token while LIMIT_RATE is 0) fails on a copy
of the new model that takes a token at LIMIT_RATE 0. The G command is shown
live only by the two values it read, 0x7 before the flip and 0x5 after the
check; no run compared it with a wrong level.

The change of the rule flip from a run option to the script command F
touches top_core_check_fails. Its run for both variants, and the expected
outcomes of top_limiter, top_host_readout, top_core_check_fails,
top_reset_state and top_state_reset_stash generated from d551c5a and from
the new model, are given below.

| Test                                   | Variant | Wall  | Result                                      |
|----------------------------------------|---------|------:|---------------------------------------------|
| top_core_check_fails, rule flip by F   | A       | 513 s | pass, 1,504 frames, 0 differences           |
| top_core_check_fails, rule flip by F   | B       | 806 s | pass, 2,700 frames, 0 differences           |
| expected outcomes of five cases        | A, B    | -     | frames, scenarios, reads, snapshots and marks equal; only the run option `+rule_flip` of top_core_check_fails is gone |
| model.refmodel                         | -       | 3.9 s | pass, 60 tests                              |
| unit.tb_check                          | -       | 0.5 s | pass, 13 tests                              |
| unit.tb_snapshot                       | -       | 2.2 s | pass                                        |

top_core_check_fails was run by `tests/tb/run_case.py` with its full
bring-up on the binaries of the runner above. The expected outcomes were
generated with `run_case.py --generate-only` from both trees for the cases
that write LIMIT_RATE or LIMIT_BURST, flip a rule bit or reset the state
domain, and compared field by field.

Several things were not run or not checked. make check was not run, on a
clean clone or otherwise, so the other cases, the bring-up comparison
tb.snapshot_same and the planted faults did not run on the new testbench,
and tests/durations.tsv was not changed (the runner's default of 480 s
orders the new runs). The netlist build of the testbench (make gate) was
not built with the new script commands, where F stops the run with an
error. The expected outcomes of the other cases were not generated again.
The cases run on the RTL of d551c5a only, so they have not yet been seen
to pass, and a change that meets one outcome in a way these cases do not
foresee can still fail them. In top_state_reset_secret a bucket read shows
where an entry was written, not that a later lookup finds it there. The
drop log case reaches the window of a word fetched from the empty log by
stepping the frame end over 3,840 ns, and it does not measure the record
latency. Where the interface specification leaves IRQ_STATUS bit 2 and
status_led[1] open is listed in tests/tb/README.rst, section 10.

The host-side changes of 512e354 (drop log word index, port up compare
after a core reset, STATUS bit 5) were then merged (fb9098c), and the two
cases of those outcomes were run on that tree by `tests/run_tests.py --only
<both cases> --jobs 2 --known /dev/null`, with the testbenches and the
plain, rules and segment snapshots built by the same run:

    PASS  case.top_core_check_registers              43.5 s
    PASS  case.top_core_check_registers.b            41.9 s
    PASS  case.top_drop_log_empty_read               41.9 s
    PASS  case.top_drop_log_empty_read.b             42.0 s

Their four entries were removed from tests/known_failures.txt. The state
reset and limiter cases remain listed there until the state-domain changes
are merged.

## 10 Schedule replay and shorter bring-ups

### 10.1 Cause

The clean clone of section 8 ran 398.1 min of test time on 11 cores, and
its test times, replayed on 15 cores in the runner's order, give 26 min
48 s. The last CI run of a clean clone of main before this change took
1,692 s with the tool setup of .ci/run. The runner already starts the
ready test with the longest chain first (its expected time plus the
longest chain of the tests that need it), and the replay shows the last
tests ending within seconds of each other, so the time is set by the total
test time, not by the order.

Part of that total was bring-up time that the cases did not need:

- top_idle_expiry, top_table_full, top_limiter and top_rx_clock_loss of
  variant B loaded the forwarding image after the scrub
  (`forward_defaults`), one after the other, so their bring-up ended about
  6.0 ms of simulated time later than that of every other case of variant
  B, which loads its image during the scrub. top_limiter and
  top_rx_clock_loss forked from the plain snapshot and simulated the load
  in each fork.
- top_rules_data_port and top_connection_close of variant B loaded the
  same forwarding image during the scrub, but each simulated its own
  bring-up.
- unit.state_engine ran the case that sweeps a full second of 131,072
  buckets after all its other cases, and fault.F07 reruns the whole test
  on a faulty copy only after it has passed.

### 10.2 Replay of the runner's schedule

scripts/ci_schedule.py builds the test list of a suite with the runner's
own functions, takes each test's time from a durations file (by default
tests/durations.tsv) and replays the runner's start rule on N jobs: a test
starts when its needs have passed and a job is free, the ready test with
the longest chain first, with the chains computed from the start-order file
(`--order`, by default the same file). It prints the total test time, that
time per job, the longest chain and the expected wall time. With
`--cpu-from BUILD` every case and snapshot test whose folder in that build
holds a CPU figure takes it instead of its wall time, plus 10 s for a case
and 5 s for a snapshot, as in section 7.6. A durations line that does not
parse, a missing file, circular needs and an unparsed CPU line end it with
`FAIL ci_schedule` and exit status 1. unit.ci_schedule checks the replay on
small graphs and each of these failures. It failed, as intended, when the
script was changed to accept a line with three fields.

The replay was checked against the runs of section 8 and of the last CI
run, as given in the following table. A clean clone orders its tests by
the committed durations.tsv, so the replay of the clean clone of 23b2f72
takes its own test times and that file's order. The last CI run is taken
to have used all 15 cores.

| Run                                  | Jobs | Test times              | Measured                | Replayed    |
|--------------------------------------|-----:|-------------------------|-------------------------|------------:|
| Clean clone of 23b2f72 (section 8)   | 11   | its own                 | 36 min 28 s             | 36 min 17 s |
| The same, longest chain              | -    | its own                 | about 19.5 min          | 19 min 27 s |
| Last CI run of a clean clone of main | 15   | committed durations.tsv | 28 min 12 s, with setup | 30 min 11 s |

The replay of the clean clone is 11 s short of its run. The committed
figures of the last row come from a run at 373c942 beside place-and-route
runs, with five tests side by side, so they are longer than the same tests
on a free core and the replay lies above that run.

### 10.3 Change

- `forward_bring_up` in casekit.py loads the forwarding image of variant B
  during the scrub and commits it after, and the four cases above use it.
  Their scripts of variant A are unchanged, line for line. Their traffic,
  checks and time limits are unchanged, and the marks after the bring-up
  that the traffic starts from move 6.0 ms earlier.
- Two bring-up snapshots of variant B, given in the following table
  (tests/tb/README.rst, section 9).

| Snapshot | Bring-up                                        | Users                                                   |
|----------|-------------------------------------------------|---------------------------------------------------------|
| forward  | `forward_bring_up`, 7,969 µs                    | top_limiter, top_rx_clock_loss, top_rules_data_port     |
| tick     | the same under `+fast_tick`, 7,969 µs           | top_idle_expiry, top_connection_close                   |

- unit.state_engine_second runs the failed move search with the full
  second of sweep and stash expiry, and the scrub with stash entries,
  under `+full_second_only`, after the reset and first scrub that every
  run of the testbench begins with. unit.state_engine runs the other
  cases. The planted-fault row F07 keeps unit.state_engine as its check.
- The runner's order was already longest chain first and is unchanged.
  tests/durations.tsv was rewritten (section 10.5).

No case lost a check, a frame or a time limit. top_core_reset_rules and
top_gate_smoke keep their full bring-up in both variants, as do the cases
with `+hash_pair`, top_repeated_commit, top_segment_classes and the cases
of variant A with `+fast_tick`, so the image load at the SPI limit, the
scrub and the commit are still run in full in both variants. 23 of the 73
case tests now simulate their own bring-up, against 26 before.

### 10.4 Runs

Each changed test was run alone on this branch, on three cores shared
with other simulations and builds (load average 12 to 28 on the 15 cores).
The cases and snapshots ran through `tests/run_tests.py --jobs 2` with
`TB_BUILD_JOBS=2`, the two state engine unit tests by their run.sh with
their builds, and F07 by `scripts/plant_faults.py run F07`:

    TB_BUILD_JOBS=2 python3 tests/run_tests.py --jobs 2 \
        --only case.top_limiter.b --only case.top_rx_clock_loss.b \
        --only case.top_rules_data_port.b --only case.top_idle_expiry.b \
        --only case.top_connection_close.b --only case.top_table_full.b
    TB_BUILD_JOBS=2 python3 tests/run_tests.py --jobs 2 \
        --only tb.snapshot.forward.b --only tb.snapshot.tick.b

The first run of the two state engine unit tests through the runner, at a
load average of about 25, reached the unit limit of 1,200 s in both before
their main simulations began, since their builds took 12 to 15 min. In the
next run unit.state_engine_second passed its checks and printed PASS, but
its initial block went on into the first case of the full run and printed
that case's header after the verdict, so the run script failed it.
finish_run now holds its caller after the verdict, and both tests passed
in the runs below. Every run of the table passed. The before figures are
those of the clean clone of section 8, whose load was lighter, so the CPU
columns compare better than the wall columns. The runs are given in the
following table.

| Test                          | Simulated before | Simulated after | Wall before | Wall after | CPU before | CPU after | Load average |
|-------------------------------|-----------------:|----------------:|------------:|-----------:|-----------:|----------:|-------------:|
| case.top_idle_expiry.b        | 20.54 ms         | 6.54 ms (fork)  | 1,114.5 s   | 623.4 s    | 1,035.7 s  | 345.9 s   | 20 to 28     |
| case.top_connection_close.b   | 14.44 ms         | 6.47 ms (fork)  | 767.8 s     | 526.8 s    | 715.8 s    | 319.0 s   | 20 to 28     |
| case.top_table_full.b         | 14.55 ms         | 8.74 ms         | 735.8 s     | 718.1 s    | 703.6 s    | 453.1 s   | 20 to 28     |
| case.top_rx_clock_loss.b      | 17.72 ms         | 3.94 ms (fork)  | 605.6 s     | 339.7 s    | 574.4 s    | 201.5 s   | 20 to 28     |
| case.top_limiter.b            | 17.03 ms         | 3.06 ms (fork)  | 573.1 s     | 242.5 s    | 549.7 s    | 149.4 s   | 20 to 28     |
| case.top_rules_data_port.b    | 9.61 ms          | 1.64 ms (fork)  | 485.8 s     | 161.7 s    | 457.6 s    | 83.8 s    | 20 to 28     |
| tb.snapshot.forward.b         | -                | 7.97 ms         | -           | 489.3 s    | -          | 418.9 s   | 14 to 17     |
| tb.snapshot.tick.b            | -                | 7.97 ms         | -           | 491.2 s    | -          | 420.7 s   | 14 to 17     |
| unit.state_engine             | -                | -               | 848.1 s     | 505.8 s    | -          | 595.8 s   | 12 to 17     |
| unit.state_engine_second      | -                | -               | -           | 629.3 s    | -          | 631.4 s   | 12 to 17     |
| fault.F07                     | -                | -               | 206.3 s     | 214.5 s    | -          | 262.0 s   | 14 to 18     |

The simulated time after a fork counts from the end of its snapshot. The
CPU of a case or snapshot is its simulation's own, from Verilator's end
report or the snapshot test's cpu line; that of a unit test or F07 is the
user time of the whole command, builds included, at three compile jobs.
The six cases took 4,037 s of simulation CPU before and 1,553 s after, and
the two snapshots add 840 s, so the case simulations of make check need
about 27 min less CPU time. In the run of the cases the two snapshots, side by
side at a load average of 20 to 28, took 1,058.7 and 1,089.2 s.

### 10.5 Prediction on 15 idle cores

tests/durations.tsv was rewritten by `run_tests.py --record-durations`
from the test times of the clean clone of section 8, the runs of section
9.4 for the changed tests, and two figures of runs alone from section 8
(fault.F13 9.9 s and unit.plant_faults 145.6 s), which had failed in the
clean clone. unit.state_engine_latency keeps its 273.6 s of that clone,
where it ran to its listed failure. The file it replaces came from a run at
373c942 under heavier load. The test list of the before column is that of
main (d551c5a) with unit.ci_schedule, the list of the after column that of
this branch (2 snapshot tests and 1 unit test more).

The replays on 15 jobs are given in the following table. The CPU basis
takes every case and snapshot test at its simulation's CPU time (clean
clone of section 8, and the runs of section 10.4 for the changed ones) and
every other test at its time in the durations file. The snapshot tests of
the clean clone printed no CPU time, so they keep their wall times there.

| Figure                | Before, old durations.tsv | Before, clean clone | Before, CPU basis | After, durations.tsv | After, CPU basis |
|-----------------------|--------------------------:|--------------------:|------------------:|---------------------:|-----------------:|
| Test time             | 444.6 min                 | 398.2 min           | 386.4 min         | 392.4 min            | 364.9 min        |
| Test time / 15        | 29 min 38 s               | 26 min 33 s         | 25 min 46 s       | 26 min 10 s          | 24 min 20 s      |
| Longest chain         | 26 min 58 s               | 19 min 27 s         | 18 min 18 s       | 19 min 27 s          | 14 min 17 s      |
| Replayed wall time    | 30 min 12 s               | 26 min 48 s         | 26 min 02 s       | 26 min 19 s          | 24 min 33 s      |

The commands of the two after columns are:

    python3 scripts/ci_schedule.py --jobs 15
    python3 scripts/ci_schedule.py --jobs 15 --cpu-from <clean clone>/build --cpu-from build

make check on 15 idle cores is therefore predicted at about 24.5 min, by
the CPU basis, and 26.3 min by the wall times of tests/durations.tsv, in
which the changed tests ran at about twice the load of the clean clone.
These are predictions, not measurements. In both, the last tests end within
seconds of each other, so the wall time is set by the test time, not by
the order or a chain. The longest chain is tb.build.b, tb.snapshot.tick.b and
top_idle_expiry.b by the durations file (1,167 s), and tb.build.b,
tb.snapshot.segment.b and top_new_secret.b by CPU (857 s).
unit.state_engine with fault.F07 takes 720 s.

### 10.6 Not checked

- No run of make check on a clean clone was made with these changes, and
  none on 15 idle cores. The aim of about 20 minutes is not met by either
  prediction, and the 25-minute limit only by the CPU basis.
- The fork runs of the new snapshots were not compared with full runs of
  the same cases byte for byte; the snapshot key and the bring-up checks of
  section 7.4 apply to them as to the others.
- The changed cases of variant B were checked against the model, not
  against their runs before the change, because their traffic starts
  6.0 ms earlier and every outcome that depends on the time base moves.
- fault.F07 was run before the last change of finish_run, which only holds
  the initial block after a verdict. The other planted faults were not run.
- Of the 392.4 min of tests/durations.tsv, the case tests take 260 min,
  the snapshots 53, the unit tests 43, the planted faults 17 and the two
  packs 16. The 23 case tests with their own bring-up and the six cases
  with a second full scrub after their own state reset hold most of the
  case time. Of the 23, only top_core_check_fails shares its bring-up with
  another case, top_core_reset_rules, which keeps its full bring-up by the
  rule of tests/tb/README.rst, section 9.

## 11 Clean clone of ee1b753

make check was run through .ci/run from a clean clone of ee1b753, with an
empty build folder and an empty HOME, on 11 cores (taskset -c 0-3,8-14).
The other cores ran the four rate runs of runs/rate-runs.md, section 14,
and the rest of the machine took the netlist and four-state runs and a
second run of the state engine unit tests, so up to eight other
simulations ran beside it:

    git clone /work/main /tmp/ci-10
    env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=/tmp/ci10-home bash -c 'time bash .ci/run'

Its closing lines were the following:

    PASS  case.top_limiter_off                      125.0 s  (listed as a known failure, now passes)
    PASS  case.top_state_reset_secret               523.3 s  (listed as a known failure, now passes)
    148 passed, 0 failed
    real	56m30.876s
    user	223m17.574s

Every test passed, every planted fault was caught by its own checks, and
the four case tests of the state reset secret and the limiter, listed as
known failures until the state-domain changes, passed in both variants.
Their entries were removed from tests/known_failures.txt, which now lists
no test. The longest tests were top_repeated_commit.b (1,032.3 s),
top_connection_close (938.9 s) and top_core_check_fails.b (931.1 s) of
wall time under that load.

The run compares with the clean clone of 23b2f72 (section 8) as follows.

| Run                         | Cores | Beside it                         | Tests | Failed | Wall        | CPU         |
|-----------------------------|------:|-----------------------------------|------:|-------:|------------:|------------:|
| 23b2f72                     | 11    | four place-and-route runs, coverage | 132 | 3      | 36 min 28 s | 263.5 min   |
| ee1b753                     | 11    | four rate runs, netlist and four-state runs, unit tests | 148 | 0 | 56 min 31 s | 223.3 min |

The CPU time fell by 40 min with 16 more tests, from the shorter bring-ups
of section 10, while the wall time rose with the heavier load beside it.
Replayed on 15 jobs by `scripts/ci_schedule.py --jobs 15 --cpu-from build`
in that clone, with the case and snapshot tests at their simulation CPU
time and the others at tests/durations.tsv, make check is predicted at
25 min 45 s, with a longest chain of 13 min 15 s (tb.build.b,
tb.snapshot.state.b, top_state_reset_config.b). No run on 15 idle cores
was made, and the wall times of this run, taken under load, were not
written to tests/durations.tsv.

## 12 Time limit of the state engine unit tests

The CI run of c17b3ac, .ci/run on all 15 cores of this machine kind, ended
with 147 passed and 1 failed after 47 min 35 s, tool setup included. unit.state_engine_second
reached the runner's unit limit of 1,200 s, and unit.state_engine took
1,018.3 s against 505.8 s in tests/durations.tsv:

    PASS  unit.state_engine                        1018.3 s
    FAIL  unit.state_engine_second                 1200.0 s  time limit of 1200 s reached
    failures not in known_failures.txt: unit.state_engine_second
    147 passed, 1 failed

With a simulation on every core, each one runs at about half its speed
alone. The four state engine unit tests simulate as long as a top-level
case, so from 138e944 they take the case limit of 3,600 s (LONG_UNITS of
tests/run_tests.py), and the other unit tests keep 1,200 s. A faster build
was tried first: unit.state_engine_second on the RTL of c17b3ac, run
directly beside one other simulation, took 17 min 7 s with the build
options of the unit test (about 4 min of build and 13 min of simulation)
and 16 min 31 s with those of the top-level testbench (-O3 and
OPT_FAST=-O2), whose build took 6 min 20 s and its simulation 10 min 10 s.
The gain was too small to keep the test under 1,200 s at full load, so the
build options were not changed.

make check was then run through .ci/run from clean clones of 138e944 and
2678b6a, with an empty HOME and an empty build folder, on cores 8 to 14
beside the eight place-and-route runs of runs/pnr-release.md on cores 0
to 7. The results are given in the following table.

| Commit  | Cores | Beside it                  | Result               | Wall         | CPU (user)  |
|---------|------:|----------------------------|----------------------|-------------:|------------:|
| c17b3ac | 15    | nothing                    | 147 passed, 1 failed | 47 min 35 s  | not known   |
| 138e944 | 7     | eight place-and-route runs | 148 passed, 0 failed | 104 min 24 s | 432.7 min   |
| 2678b6a | 7     | eight place-and-route runs | 146 passed, 2 failed | 94 min 43 s  | 395.2 min   |

At 138e944 the state engine unit tests took 1,080.7 s (unit.state_engine),
1,379.2 s (unit.state_engine_second), 473.7 s and 301.7 s, so
unit.state_engine_second would have failed again at the old limit. The
CPU time of 432.7 min against 223.3 min at ee1b753 (section 11) was taken
beside eight place-and-route runs on the same memory, so it does not
measure the work of the suite. No run on 15 idle cores was made in this round.

The two failures at 2678b6a were fault.F13 and unit.plant_faults. 2678b6a
rewrote the line of F13, the ARP compare of the header parser, as an
assignment to the new arp_miss register, so the fault found neither its
original line nor a single line of its anchor (`if ... in_valid`, seven
matches), and the committed table was no longer current. The following
commit writes arp_miss with an if statement whose condition line is the
original line of F13, so the row and its fault are unchanged. unit.rx_port,
unit.plant_faults and fault.F13 then passed (3 passed, 0 failed, F13
caught by unit.rx_port). On that commit the testbench builds of both
variants, tb.snapshot.rules, case.top_segment_classes.b (ARP verdicts of
every segment), case.top_tcp_paths and the fast flow and script unit tests
passed as well (15 tests, 0 failed). The rest of make check was not run
again on that commit.

## 13 Cost of the testbench models

### 13.1 Cause

Two runs of the tree at 2cf2446 were profiled with `perf record -F 99`,
each pinned to one or three of cores 8 to 11 while place-and-route runs
held the other cores: the full run of top_gate_smoke of variant B through
run_case.py, and unit.state_engine_second through its run script. The case
took 697.4 s of user CPU for 8.74 ms of simulated time (12.5 µs per
second). Its shares of the samples are given in the following table.

| Function                                              | Share |
|-------------------------------------------------------|------:|
| `_eval_act`, the dispatch of the act region           | 25.2% |
| `_eval_triggers_vec__act`                             | 13.0% |
| act region logic (`_act_comb`, `_act_sequent`)        | 8.1%  |
| `_vl_insert_WW` and `VL_SHIFTL_WWI` (wide shifts)     | 15.8% |
| clocked logic (`_eval_nba` and its functions)         | 12.2% |
| timing scheduler: resume, queues, coroutines, heap    | 20.4% |
| other                                                 | 5.0%  |

The unit test took 1,387.7 s of user CPU, 32.2% of its samples in the
Verilator build (about 450 s) and 67.8% in the simulation (about 940 s).
The wide shifts took 44.1% of all samples, 65% of the simulation.
The testbench build of variant B, made once per variant in make check,
took 227.2 s of user CPU on four compile jobs (76 s of wall time), so the
build time of the case tests is small beside their simulations.

The wide shifts are the resolution of the 72 SRAM data pins. Each
TRELLIS_IO pad of sram_ctrl drives one bit of sram_dq, and Verilator
resolves each driver with a 72-bit enable and value shifted to its bit, 144
out-of-line shifts for one evaluation. Call counts of a bench of sram_ctrl
and the SRAM model under callgrind showed about ten evaluations per state
clock cycle. They came from the trigger
`@([true] __VdlySched.awaitingCurrentTime())`, which is set in every time
step in which a delay of any process ends. Verilator evaluates there all
logic that reads a variable written by a process with timing controls, and
two such reads fed the pads:

- the ODDRX1F model drove Q as `SCLK ? rise_out : fall_out`, and SCLK is
  the output level written by the timed process of the EHXPLLL model;
- the ZBT device model wrote drive_enable and drive_value in the forked
  processes of its output timing.

With both removed the bench ran 0.82 G instructions instead of 3.70 G.
Either change alone gained at most 10%, because the other still held the
pads in the act region.

The dispatch, the triggers and the scheduler, 59% of the case, are paid per
time step. The eight link partners drift against each other and against
the design clocks, and each woke its clock process twice per half period of
RXC, to launch the data 2 ns before the edge and for the edge. That is 32
of the time steps in every 8 ns, and half of them come also from an idle
port, whose data pins do not change at the launch.

### 13.2 Change

The changes are given in the following table. No RTL file, case, check,
time limit or Verilator option changed.

| Commit  | File                              | Change                                                       |
|---------|-----------------------------------|--------------------------------------------------------------|
| d07f7df | tests/sim/ecp5_sim.v              | ODDRX1F drives Q from a register loaded at both SCLK edges    |
| d07f7df | tests/sim/zbt_sram.v              | the timed output processes set next_enable and next_value and raise drive_change, on which an always block writes drive_enable and drive_value |
| ec82c7c | tests/unit/state_engine/build.sh  | one build of tb_state_engine per option set, keyed on the Verilator version, the options and the sources, built once under flock for unit.state_engine, unit.state_engine_second and unit.state_engine_latency |
| d9ba23d | tests/tb/rgmii_peer.sv            | the clock process skips the launch time step when the transmitter waits for no RXC edge, no frame start of its own is due in the time step and the pins already hold the launch values |

The ODDRX1F output takes the same values at the same edges as before,
without the zero-time glitch of the multiplexer between the SCLK edge and
the nonblocking update. The ZBT device drives the same values at the same
times, one evaluation later within the time step. The transmitter of a
link partner writes the launch values only when an RXC edge resumes it,
so a launch that finds it waiting for no edge cannot change the pins. A
skipping clock process sleeps for the launch delay, rounded to the
picosecond as before, plus the 2 ns lead, so every RXC edge keeps its
picosecond. The contention build of unit.state_engine has its own key.

### 13.3 Checks

The logs of a run of the new testbench were compared byte for byte with a
run of the tree at 2cf2446, on the same binary options and cores: marks.log,
spi.log, mdio.log, every port's .out and .sent and the `TB END` line, as
tests/tb/snapshot.py compares a fork with a full run. The .sent lines give
the time of the first and last byte of every frame to the picosecond, so a
moved RXC edge shows there. The comparisons are given in the following
table.

| Case                     | Run   | Tree    | CPU before | CPU after | Logs      |
|--------------------------|-------|---------|-----------:|----------:|-----------|
| top_gate_smoke.b         | full  | d07f7df | 740.6 s    | 556.2 s   | identical |
| top_gate_smoke.b         | full  | d9ba23d | 740.6 s    | 397.7 s   | identical |
| top_phy_interrupt        | full  | d9ba23d | 16.9 s     | 13.8 s    | identical |
| top_phy_interrupt.b      | full  | d9ba23d | 22.9 s     | 13.9 s    | identical |
| top_rx_errors            | full  | d9ba23d | 193.0 s    | 116.3 s   | identical |
| top_gate_smoke           | full  | d9ba23d | 674.9 s    | 390.8 s   | identical |
The CPU columns are the user time of run_case.py, or the simulation's own
CPU time for top_rx_errors and top_gate_smoke, whose after runs are
those of make check. The runs
of one row were made at about the same time but not always side by side,
and the load beside them differed (section 13.4).

In make check (section 13.4) the contention check of unit.state_engine
fired without the turnaround cycle with 14 reports, tb.snapshot_same.plain
and tb.snapshot_same.segment.b found the fork runs equal to the full runs,
and every planted fault was caught, among them F01 and F14 (unit.egress_port,
on the ODDRX1F model), F07 (unit.state_engine) and F15 (unit.sram_ctrl, on
both changed models). Before that, unit.ecp5_sim, which checks both
ODDRX1F phases under Icarus and Verilator, unit.sram_ctrl, unit.egress_port
and model.zbt_sram passed on d07f7df, and the run log of unit.egress_port
equalled that of 2cf2446 but for the file path in its `$finish` line.

### 13.4 Runs

make check was run as CI runs it, on a clean clone of d9ba23d with an empty
home folder and an empty build folder, pinned to cores 8 to 11, so the
runner took 4 jobs and each testbench build 4 compile jobs. The other
cores ran place-and-route and other simulations (load average 14 to 23 on
the 15 cores):

    git clone -b ci-speed <work clone> <folder> && cd <folder>
    HOME=<empty folder> /usr/bin/time -v taskset -c 8-11 make check

Its closing lines were the following:

    PASS  case.top_tcp_paths.b                       42.9 s
    148 passed, 0 failed
    Elapsed (wall clock) time (h:mm:ss or m:ss): 2:19:53
    User time (seconds): 19876.25

Every test passed and every planted fault was caught by its own check.
The longest tests of the run are given in the following table, beside
their figures in the tests/durations.tsv that the run replaced, which came
from other runs under another load (sections 8 and 10.4).

| Test                          | This run (s) | Former durations.tsv (s) | Simulation CPU (s) |
|-------------------------------|-------------:|-------------------------:|-------------------:|
| case.top_new_secret.b         | 1,373.1      | 570.2                    | 440.8              |
| case.top_repeated_commit.b    | 959.6        | 817.5                    | 942.1              |
| unit.state_engine_second      | 945.1        | 629.3                    | -                  |
| flow.pack_a                   | 811.4        | 491.1                    | -                  |
| case.top_idle_expiry          | 789.3        | 640.2                    | 761.0              |
| case.top_connection_close     | 741.8        | 656.5                    | 723.8              |
| unit.state_engine             | 663.9        | 505.8                    | -                  |
| fault.F07                     | 661.7        | 214.5                    | -                  |
| case.top_gate_smoke.b         | 603.3        | 455.2                    | -                  |
| unit.state_engine_latency     | 32.9         | 273.6                    | -                  |

The old testbench took 740.6 s for top_gate_smoke.b on these cores at
this load against 455.2 s in the former file, so the figures of this run
are not comparable with that file test by test, and no run of the whole
suite at 2cf2446 was made on these cores. The fork of top_new_secret.b
used 440.8 s of CPU in 1,373.1 s. unit.state_engine_second built the
shared binary while unit.state_engine built its contention binary, and
unit.state_engine_latency found the binary built and ran in 32.9 s.
fault.F07 builds both binaries again in its faulty copy.
tests/durations.tsv was rewritten from this run by
`run_tests.py --record-durations`.

### 13.5 Prediction on 15 cores

The replays of scripts/ci_schedule.py on this run are given in the
following table. The CPU basis takes each case and snapshot test at its
simulation's CPU time from the build folder of the run.

| Figure              | Test times of the run | CPU basis   |
|---------------------|----------------------:|------------:|
| Test time           | 558.3 min             | 516.1 min   |
| Test time / 15      | 37 min 13 s           | 34 min 24 s |
| Longest chain       | 35 min 34 s           | 22 min 6 s  |
| Replayed on 15 jobs | 37 min 23 s           | 34 min 37 s |

On 4 jobs the replay gives 139 min 34 s against the 139 min 53 s of the
run. The longest chain of the test times is tb.build.b,
tb.snapshot.segment.b and top_new_secret.b, and by CPU unit.state_engine
and fault.F07. Both replays lie above the 25-minute limit, but they rest on
test times taken about 1.6 times slower than the former file, by the ratio
of top_gate_smoke.b. These are predictions from a loaded machine, not a
measurement on 15 idle cores.

### 13.6 Not checked

- No run of make check on 15 idle cores, and no run of the whole suite at
  2cf2446 on the cores of the run above, so the summed CPU time has no
  measured before figure.
- Byte comparisons with 2cf2446 were made for the six runs of section
  13.3 only. The other cases were checked against the reference model in
  make check, and the fork runs against full runs by the two
  tb.snapshot_same tests, both on the new testbench. A full run of
  top_fragment_bypass on the old testbench, started beside the end of make
  check, was stopped before its end and not compared.
- The launch skip of the link partner rests on the transmitter writing the
  launch values only when resumed by an RXC edge, and on Verilator
  evaluating the triggers of a time step after the processes that a delay
  resumed in it. A frame start that falls on the picosecond of an RXC edge
  was not constructed on purpose.
- make fourstate, make gate, make coverage and make rate, which use the
  changed models and link partner, were not run. Under Icarus the new
  ODDRX1F differs from the old one only while SCLK is X or Z.
- The count of 14 contention reports of unit.state_engine was not
  compared with the old model, whose count was not recorded.

## 14 Clean clone of 9aae2c7

make check was run through .ci/run from a clean clone of 9aae2c7, which
holds the model changes of section 13 and the ingress path changes of
7196ffd, with an empty HOME and an empty build folder, on ten cores (2, 6
to 14) beside four place-and-route runs on the other cores:

    taskset -c 2,6,7,8,9,10,11,12,13,14 env -i PATH=... HOME=<empty> bash -c 'time bash .ci/run'

It ended with the following lines:

    148 passed, 0 failed
    real	46m19.548s
    user	293m17.320s

The longest tests were case.top_new_secret.b (787.9 s), flow.pack_b
(783.1 s), flow.pack_a (774.7 s), unit.state_engine_second (750.0 s) and
case.top_repeated_commit.b (715.8 s). The run is not one on 15 idle cores,
so it does not show whether make check meets its 25-minute limit.

The directed latency cases of specification section 10.7 printed the
following worst checked latencies, the same as on the RTL of 5e6efb0 and
081b9fd:

| Case                         | A (ns)  | B (ns)  |
|------------------------------|--------:|--------:|
| top_bypass_latency           | 1,055.5 | 1,202.9 |
| top_state_stash_migration    | 1,345.4 | 1,371.8 |
| top_state_step_latency       | 1,247.8 | 1,363.5 |
| top_state_reset_stash        | 1,222.6 | 1,398.3 |
| top_state_stash_full         | 1,262.8 | 1,391.4 |
| top_state_secondary_latency  | 1,726.8 | 1,809.6 |
| top_state_move_home_latency  | 1,725.6 | 1,831.5 |

make fourstate was run on a clone of the same code (3aa3daf) beside the
place-and-route runs. Variant A passed with the models of section 13:

    END 1139.130 us, 0 pin errors
    SRAM model errors after the state release 0, reports of its concatenated unknown checks set aside 283
    PASS fourstate A

The run of variant B had not ended when this record was written, so the
four-state run of variant B on the new models is not checked.


## 15 Clean clone of 449cd0b on 15 cores

make check was run through .ci/run from a clean clone of 449cd0b, with an
empty HOME and an empty build folder, on all 15 cores:

    env -i PATH=... HOME=<empty> bash -c 'time bash .ci/run'

No other test ran, but one to three nextpnr placements of the legalisation
trace of runs/pnr-release.md (section 6) shared the machine for its whole
length, each on one core. It ended with the following lines:

    148 passed, 0 failed
    real	32m46.030s
    user	282m24.126s

The CI run of the same commit, on the same machine with nothing else
running and with its tool setup, took 32 min 29 s. Both runs miss the aim
of about 20 minutes and the 25-minute limit. tests/durations.tsv now holds
the test times of this run (tests/run_tests.py --record-durations), and
scripts/ci_schedule.py replays them on 15 jobs as given in the following
table.

| Replay                                        | Test time (min) | Longest chain      | Predicted wall |
|-----------------------------------------------|----------------:|--------------------|---------------:|
| test times of this run                        | 486.4           | 22 min 13 s        | 32 min 32 s    |
| case and snapshot tests at their CPU time     | 438.6           | 18 min 48 s        | 29 min 18 s    |

The longest chain is no longer what sets the wall time: 15 tests ran at
every minute of the run, and the wall time follows the summed test time
divided by 15. Of the 486.4 min, the 83 case runs took 299.7 min, 242.9 min
of it simulation CPU time by Verilator's end report. The 60 cases that fork
from a bring-up snapshot took 142.7 min (106.8 min of simulation), and the
23 cases with a bring-up of their own took 157.1 min (136.1 min). The five
longest tests are given in the following table.

| Test                        | Test time (s) | Simulation CPU (s) | Bring-up      |
|-----------------------------|--------------:|-------------------:|---------------|
| case.top_repeated_commit.b  | 824.5         | 739.7              | its own       |
| flow.pack_a                 | 819.9         | -                  | -             |
| case.top_new_secret.b       | 793.8         | 320.6              | snapshot      |
| flow.pack_b                 | 791.2         | -                  | -             |
| unit.state_engine_second    | 666.5         | -                  | -             |

The 23 cases with their own bring-up begin with script lines that no
snapshot has. They run with another option (+fast_tick in
top_connection_close and top_idle_expiry, +hash_pair in top_table_full),
load another image or load it before the ports are up (top_repeated_commit,
top_host_readout, top_core_check_fails), or keep the full bring-up at the
SPI limit on purpose (top_gate_smoke, role compare). A snapshot serves a
case only when the case begins with the snapshot's own lines, so each of
these bring-ups would need a snapshot of its own, and a snapshot pays off
only where two or more cases share its lines. Which of the 23 share their
first lines was not worked out, and no case was changed.
case.top_new_secret.b spent 794 s for 321 s of simulation CPU, the lowest
share of any case, and its cause was not looked into.

The generation of case.top_new_secret.b was then timed alone: the reference
model took 668 s of CPU time to derive the expected outcomes of its 5,344
frames, against 0.3 to 54 s for every other case run. Its merge of the
scenarios after each frame copied every outcome list of the history, which
made the model quadratic in the frames of a case. The merge now copies a
history and each of its lists only before it changes them. The stimulus,
the SPI script and the expected outcomes of all 83 case runs were generated
with the old and the new model on the same commit and are identical byte
for byte, once the case folder in the image path of the SPI script is set
aside. The generation of case.top_new_secret.b took 64 s and that of
case.top_new_secret 16 s instead of 54 s, on a loaded machine, and the
unit tests of the model (model.refmodel) pass. No make check was run with
the new model.

## 16 Clean clone of 8bf3b75

make check was run through .ci/run from a clean clone of 8bf3b75, the
release commit, which holds the merge of section 15, with an empty HOME
and an empty build folder, on all 15 cores beside up to six place-and-route
runs of round 5 (runs/pnr-release.md):

    env -i PATH=... HOME=<empty> bash -c 'time bash .ci/run'

It ended with the following lines:

    148 passed, 0 failed
    real	38m38.301s
    user	279m27.085s

The summed test time was 573.7 min against 486.4 min at 449cd0b, as the
place-and-route runs took part of the machine. case.top_new_secret.b took
546.3 s against 793.8 s, while the other 82 case runs took 0.77 to 1.39
times their time of section 15 (median 1.13), so the merge of section 15
took about 300 to 400 s off that case. The run
is not one on 15 idle cores, and tests/durations.tsv keeps the times of
section 15.

## 17 Start values, stash retry and synchronizer sources

Three faults were found at the top level and mended (runs/pnr-rtl-fixes.md,
section 1), and each got a test that fails before the mend and passes after
it. The tests are listed in the following table with the RTL they failed on.

| Test                              | Fails on | Result there                                   | Passes on |
|-----------------------------------|----------|------------------------------------------------|-----------|
| case.top_state_stash_retry, A and B | 88cf239 | four entries stashed where the model allows three; stash entry 0 never placed | 3ef5508 and later |
| case.top_start_state_6, A and B   | 88cf239  | COMMIT_STATUS 0x00010000, a random ACTIVE_CRC, a valid bank before any commit | 2bf0557 and later |
| case.top_start_state_1 to 6, A and B | 3ef5508 | one byte on the RGMII TX pins of some ports at 2,631.9 ns (seeds 1, 2, 3, 5 and 6), a read of an unwritten SRAM word (seed 4) | 2bf0557 and later |
| unit.rtl_structure, sources       | 88cf239  | scrubbing_sync fed from the OR of scrub_pending and scrub_running | 3ef5508 and later |
| unit.rtl_structure, start values  | 88cf239, fdf783d | 69 flip-flops of variant A without a configuration value, commit_accept and check_fail among them; then txd, tx_en, tx_er, issue_valid, issue_write and issue_address | 2bf0557 and later |

The random start-state cases run from seeds 1 to 6 because the fault of
88cf239 showed on seed 6 of both variants and on seeds 9, 11, 13 and 15 of
variant A of the 16 tried (README, known issue 22). The stash retry case
runs from the state snapshot, the start-state cases from power-up, since
their start state differs from every snapshot. unit.rtl_structure
elaborates both variants once for both structural checks and shows each
failing on a typed-in netlist.

make check of cb78d93 on a clean clone, through .ci/run with an empty HOME,
on 7 cores beside the eight place-and-route runs of round 6 and the
four-state run, ended with the following lines:

    FAIL  unit.state_engine_second                  514.6 s  exit status 1: ERROR 132906546905: tag 000c egress 0 reason 6, expected 1 0
    162 passed, 1 failed
    real	54m43.282s

The state engine unit testbench predicted a request sent one state cycle
after a scrub request from the scrubbing output, which is now registered
one cycle later, and 8c197d5 predicts from the engine's own flags. make
check of 8107f0e, with the verdict copies of ac2046a, on a clean clone on 6
cores beside the eight runs of round 7 and the four-state run, ended with
the following lines:

    163 passed, 0 failed
    real	56m22.656s
    user	207m54.473s

The new tests took the times given in the following table in that run.

| Test                          | Time (s), A  | Time (s), B  |
|-------------------------------|-------------:|-------------:|
| case.top_start_state_1 to 6   | 27.3 to 33.0 | 29.9 to 37.2 |
| case.top_state_stash_retry    | 65.5         | 50.4         |

unit.rtl_structure took 40.6 s for both variants.

make check of 8107f0e was run once more on a clean clone through .ci/run
with an empty HOME, on 13 of the 15 cores, beside the last two routing runs
of round 7, each on a core of its own, for its first 9 minutes:

    163 passed, 0 failed
    real	23m0.942s
    user	182m55.979s

make check of b5e2074, whose code is that of 8107f0e, was then run the same
way on all 15 cores with nothing else running:

    163 passed, 0 failed
    real	20m23.933s
    user	183m18.816s

The summed test time of the 8107f0e run was 294.8 min, against 486.4 min for
the 148 tests of section 15 on the machine of the earlier runs, and
flow.pack_a took 530.4 s against 819.9 s there, so this machine runs the
tests in about 0.6 of their earlier time. The runs meet the 25-minute limit,
and the one on 15 cores meets the aim of about 20 minutes. The CI run of
38b0c83 on this machine passed in 1,249 s.

make check of f46f502, with the reference model change of 06d5131, was run
the same way on a clean clone beside the coverage run of runs/coverage.md,
section 7, which held seven niced case runs:

    163 passed, 0 failed
    real	21m25.964s
    user	185m42.811s

tests/durations.tsv keeps the times of section 15, with the new tests added
at their times of the runs above.

## 18 Bounds of resets written to RESET

The specification, section 8.2, derives that a reset of rx_n, tx or state
written to RESET holds its domain within 293.4 ns of the SCK rise that
samples the last bit of its word and ends within 995.7 ns of it, with the
clocks at −100 ppm. 1e0df4d adds a check of both bounds to the testbench
(tests/tb/README.rst, section 2). A domain counts as held one domain period
after its fanout copy of the reset asserts, or after rx_rst in an rx
domain. The end is not checked while a later word, an unlocked PLL, a port
down or the ref reset holds the domain.

The first version waited for the next edge of the domain clock. Run side by
side with the testbench of 19c4319, top_line_rate_64 of variant A then took
257.2 s against 233.7 s, although it writes no RESET word, so the wait is
replaced by the slowest period of the domain: 8.001 ns for rx and tx and
11.113 ns for state. Three runs side by side then took 230.6 s with the
check, 227.8 s with the testbench of 19c4319 and 226.4 s with the check
left out of the build.

The cases that write RESET with rx_n, tx or state bits, top_reset_rx with
a reset of every other port alone after its traffic (9b079a6), were run
with the period-based check and, for this record alone, a print of the
measured times. The times from the SCK rise are given in the following
table over both variants.

| Domain | Words | Held after     | Ended after    | Cases                                              |
|--------|------:|----------------|----------------|----------------------------------------------------|
| rx0 to rx7 | 16 | 173.0–213.6 ns | 861.5–907.0 ns | top_reset_rx                                       |
| tx     | 2     | 184.4–209.3 ns | 880.4–905.3 ns | top_reset_tx                                       |
| state  | 8     | 174.2–213.2 ns | 881.2–924.0 ns | top_reset_state, top_state_reset_config, top_state_reset_secret, top_state_reset_stash |

Every case passes with the check. With the hold bound cut to 180 ns for
one run, top_reset_tx and top_reset_rx of both variants failed, and with
the end bound cut to 880 ns, top_reset_tx of both variants and
top_reset_state of variant A failed, with lines such as the following:

    %Error: hcfw_tb.sv:236: Assertion failed in hcfw_tb.__VforkTask_8: TB RESET BOUND tx: word at 5951753.000 ns, not held within 180.0 ns
    %Error: hcfw_tb.sv:241: Assertion failed in hcfw_tb.__VforkTask_9: TB RESET BOUND state: word at 5951753.000 ns, not ended within 880.0 ns

No case writes RESET while a port is down or a PLL is unlocked, so the
exception for other causes has not run. The netlist run has no check.

make check of 6214c4f on a clean clone through .ci/run with an empty HOME,
on all 15 cores with nothing else running, ended with the following lines:

    163 passed, 0 failed
    real	24m25.420s
    user	222m27.878s

The summed time of the unit, model, flow and fault tests rose from 4,641 s
in the run of f46f502 (section 17) to 5,215 s, 12% more, and that of the
case and testbench tests from 14,335 s to 16,476 s, 15% more. The former
are barely touched by the changes since, so most of the rise lies with the
machine, for a reason not found. The run meets the 25-minute limit but
not the aim of about 20 minutes.


## 19 Good frames discarded by a reset

86fde59 counts in drop_reset the good frames that a reset discards at a
buffer write side and the descriptors lost in a flush (specification,
section 8.1). unit.ingress_buffer adds one reset drop for frame 5003, which
starts in the first cycle after an rx reset ends, and one for frame 5012,
in reception at a tx reset, and two steps: a tx reset one tx edge after the
commit of frame 5020, while its descriptor is still in the descriptor FIFO,
and an rx reset in the commit cycle of frame 5030. Run on the RTL of
93667d1 with the stop at the first error lifted for this record, each of
the four steps counted one reset drop fewer than expected:

    rx reset counters: rx_buffer_full 3, drop_late 3 (late 2, newer 1), bypass_full 44, drop_reset 2
    ERROR 2373658577000: drop_reset counter
    lost descriptor counters: rx_buffer_full 3, drop_late 3 (late 2, newer 1), bypass_full 44, drop_reset 4
    ERROR 2486085818000: drop_reset counter

On 86fde59 every step passes, with drop_reset 3, 6, 7 and 8 after the four
steps and 12 after the discards at a down egress.

The reference model decides the good frames that a tx reset surely
discards at their write side, from the hold bound of specification section
8.2, and top_reset_tx_reception checks two of them on quiet ports of both
variants, a 1,200-byte frame in reception at the reset and a 64-byte frame
that ends while the write sides are held, with every port counter compared
between two snapshots. The model also decides six frames of the traffic
on the other ports in each variant. On the RTL of 93667d1 both variants
fail with the following lines, and variant B also on ports 3 and 7, where
frames of the traffic were in reception at the reset. On the other ports
with such frames, frames flushed from the buffers kept the old count
inside the model's range.

    ERROR: counter end port 2 drop_reset = 0, model 1..1
    ERROR: counter end port 5 drop_reset = 0, model 1..1

The expected outcomes of the other 97 case runs, generated with the old
and the new model, are identical.

make check of 735c02a on a clean clone through .ci/run with an empty HOME,
beside the coverage run, the four-state run of variant B and three
place-and-route runs, ended with the following lines:

    165 passed, 0 failed
    real	33m26.974s
    user	248m40.003s

The two new case runs took 57.2 s (A) and 55.1 s (B) there. make check of
9071ccf, whose tests and RTL are those of 735c02a, was run the same way
beside three place-and-route runs, which ended about 25 minutes into it:

    165 passed, 0 failed
    real	28m51.255s
    user	242m30.124s

Neither run had the machine to itself, so they do not show whether make
check on idle cores still meets the 25-minute limit.
