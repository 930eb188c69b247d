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
