# State engine out-of-context timing

## 1 Runs

The state engine (state_engine with state_decide, state_maintenance,
state_limiter, state_counters and connection_hash, without sram_ctrl) was
synthesized and placed alone with the command below, at a target of 120 MHz.
The state clock runs at 90 MHz, so 120 MHz leaves a third of margin.

    scripts/ooc_timing.sh state_engine 120 build/state/ooc -- \
        rtl/core/state_engine.v rtl/core/state_decide.v rtl/core/state_maintenance.v \
        rtl/core/state_limiter.v rtl/core/state_counters.v rtl/core/connection_hash.v

Each run took between 3 min 16 s and 4 min 6 s. The target was not reached.
The best run reached 77.94 MHz.

## 2 Causes and fixes

The first run failed at 54.64 MHz. Its critical path started at the phase
counter and ran through the bucket-second arithmetic of the sweep (a compare
of the phase with the bucket, two subtractions and the idle compare) into the
clock enables of the maintenance word registers. The bucket seconds of both
copies and the expiry flags of the swept ways are now registered a cycle
ahead of use, and the decision pipeline got a stage of its own for the bucket
seconds.

The second run reached 58.18 MHz. The path ran from a wait mask through the
slot offer and the arbitration into the 16-way word multiplexer that feeds
the command register. The grant is now registered and the command data is
selected from it a cycle later. Reads and writes pass the same stage, so the
distance between a write address and the next read address is unchanged.

The third run reached 68.73 MHz. The path ran from the classified hit flags
through the decision logic, including a 72-bit compare of the refreshed state
word, into the slot phase. The compare now looks only at the TCP state and the
last-seen field, and the decision results are registered before they reach
the slot (run four, 68.47 MHz, with the path moved to the arbitration again).

The fourth and fifth paths ran from the maintenance offer through the winner
into the slot phase, because a slot entered its release on the grant of its
last write. The slot now releases in the cycle after that grant, one cycle
later than the model's rule, which is safe because a later release only
delays waiting slots (run five, 76.93 MHz). Its path then ran from the sweep
pointer through the reservation compare into the maintenance reservation
registers. The compare is registered and covers the slot allocated in the
next cycle (run six, 77.94 MHz).

## 3 Report lines

The closing lines of the best run were:

    ERROR: Max frequency for clock 'state_clk': 77.94 MHz (FAIL at 120.00 MHz)
    Info:     TRELLIS_FF:    6115/  83640     7%
    Info:   TRELLIS_COMB:   14127/  83640    16%
    Info:   clk-to-q  0.40  0.40 Source maintenance.word[0]_TRELLIS_FF_Q_26.Q
    Info:      setup  0.00  12.83 Source maintenance.word[0]_TRELLIS_FF_Q_57.CE

The remaining path has 12 logic levels, 2.16 ns of logic and 10.27 ns of
routing. It runs from a maintenance word register through the expiry flag
and the job phase decode back into the clock enables of the word registers,
which have many write sources (read return, entry move, sweep, overflow
update).

## 4 Before and after

The following table lists every run.

| Run | Change before the run                                   | Fmax (MHz) | LUT4 + carry cells | Flip-flops |
|-----|---------------------------------------------------------|-----------:|-------------------:|-----------:|
| 1   | first complete engine                                   | 54.64      | 14051              | 5321       |
| 2   | registered bucket seconds and expiry flags              | 58.18      | 14278              | 5683       |
| 3   | registered grant before the command selection           | 68.73      | 14309              | 5783       |
| 4   | narrow change compare, registered decision results      | 68.47      | 14048              | 6094       |
| 5   | release one cycle after the last write grant            | 76.93      | 14172              | 6094       |
| 6   | registered reservation check with one-cycle look-ahead  | 77.94      | 14127              | 6115       |

## 5 Not met and not checked

The 120 MHz target is not met; the best figure is 77.94 MHz, which is below
the 90 MHz state clock as well. The next causes in line are the maintenance
word registers (split the read-return path from the compose path, or give
each job its own copy registers), the slot offer and arbitration (register
each slot's next offer), and the 14,000 LUTs, mostly the multiplexers of the
slot word arrays. The unit test passed after runs 5 and 6. sram_ctrl was not
part of these runs, its I/O timing against the bank is not checked here, and
only the default placer seed was run.
