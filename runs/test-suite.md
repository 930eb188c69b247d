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
