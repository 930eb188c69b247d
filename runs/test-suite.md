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
