# State engine out-of-context timing

## 1 Runs

The second revision of the state engine (state_engine with state_decide,
state_bank, state_stash, state_maintenance, state_limiter, state_counters
and connection_hash, without sram_ctrl) was synthesized and placed alone
at a target of 120 MHz. The state clock runs at 90 MHz, so 120 MHz leaves a
third of margin. Each netlist was synthesized with the yosys command of
scripts/ooc_timing.sh and placed with its nextpnr command plus `--seed N`,
seeds 1 to 3 side by side and seed 4 for the last netlists, because the
script itself places one seed only:

    scripts/ooc_timing.sh state_engine 120 build/state/ooc -- \
        rtl/core/state_engine.v rtl/core/state_decide.v rtl/core/state_maintenance.v \
        rtl/core/state_limiter.v rtl/core/state_counters.v rtl/core/connection_hash.v \
        rtl/core/state_stash.v rtl/core/state_bank.v
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
        --json build/state/ooc/state_engine.json --freq 120 --placer static \
        --report build/state/ooc/report_N.json --log build/state/ooc/pnr_N.log \
        --threads 1 -q --seed N

Runs 1 and 2 used the script alone (its default seed). A placement took 4
to 13 minutes. The reference is the first build, which reached 107.1 MHz
on the default seed of the script (appendix A).

## 2 Causes and fixes

Run 1 placed the first complete netlist of the revision at 60.82 MHz. Its
path ran from the target select of the maintenance buffers through a
DSP multiplier: the buffer word index was written as a product. Run 2
decodes the target, and reached 80.57 MHz. Its path ran from the stash
scan index through the stash multiplexer, the expiry arithmetic and the
sweep sequencer into the clock enables of the maintenance registers.

Run 3 reworked the maintenance unit: every decision of its sequencer reads
registered flags, and each action is followed by two quiet cycles so the
flags catch up (wait states still react every cycle). Step and hash keys
are registered when issued. The decision pipeline got a parity stage (D4)
between the composition and the write serializer and computes the expiry
of all four ways in parallel; the read return registers the word parity
apart from the fingerprint and key compares; the next intake slot is chosen
from the free slots alone (intakes are two cycles apart). Its three seeds
reached 96.9 to 104.8 MHz; the path ran from the stash valid bits through
the lowest-free-entry encoder into the insert enables of the stash.

Run 4 registers the lowest free stash entry and the full flag (decisions,
the only stash writers, are at least four cycles apart) and reached 91.5
to 102.3 MHz: the path moved to the intake decision, which drove the
request RAM and the 16 by 16 age and port-order matrices, and to the
scrub flag entering the maintenance enables. Run 5 writes the request RAM
and the matrices a cycle after the intake, registers the maintenance
enable (the scrub waits until the unit has seen it) and selects a result
at most every second cycle. One seed passed (120.92 MHz).

Run 6 clears the slot flags at retirement, so the intake only marks a slot
busy, and reads the request RAM for the stash probe a cycle after the
grant. Run 7 registers the counter flags of the bank arbiter (write queue,
write wait, search wait) from their next values, takes the command data
off the access choice, and gives the maintenance wait states a phase bit
of their own. Run 8 computes the next TCP state and the change flag of
every way in parallel and registers the limiter's token flag and the
sweep's due flag: all three seeds reached 117.9 to 118.3 MHz, limited by
the maintenance sequencer and the expiry select of the decision.

Run 9 loads the step and hash request contents in a block of its own from
registered phase decodes, registers the sweep expiry per way and selects
the expiry of the hit way a stage after its compare (D2). Three of four
seeds passed. Run 10 clears the port-order columns a cycle after the
answer. Run 11 lets the registered step request alone select the hash
input and the entered request fields, which removes the intake decision
from those 119-bit multiplexers; runs 9 and 10 had failed on that path.

Every netlist from run 3 on passed the unit test (tests/unit/state_engine)
before it was placed.

## 3 Report lines

All four seeds of run 11 met the target. The closing lines of its worst
seed (seed 2) were:

    Info: Max frequency for clock 'state_clk': 120.34 MHz (PASS at 120.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source bank.group_active_TRELLIS_FF_Q.Q
    Info:      setup  0.29  8.31 Source stash.valid_TRELLIS_FF_Q_5.LSR
    Info: 1.58 ns logic, 6.73 ns routing
    Info:         logic LUTs:  14206/83640    16%
    Info:           RAM LUTs:    920/10455     8%
    Info:           TRELLIS_FF:   10151/  83640    12%

Its path runs from the bank's group flag through the idle flag and the
scrub start into the clear of the stash valid bits. The other seeds
reached 123.52 MHz (seed 1), 120.83 MHz (seed 3) and 124.86 MHz (seed 4).

## 4 Before and after

The following table lists every run of the revision against the first
build. Cell counts are those of seed 1 (or the single seed).

| Run | Change before the run                                           | Fmax per seed 1, 2, 3, 4 (MHz)   | LUT4 | Flip-flops |
|-----|-----------------------------------------------------------------|----------------------------------|-----:|-----------:|
| A   | first build, four slots (appendix A, run 19)                    | 107.10 (default seed)            | 13533 | 7670 |
| 1   | revision 2, first complete netlist                              | 60.82 (default seed)             | 21921 | 9255 |
| 2   | maintenance buffer target decoded                               | 80.57 (default seed)             | 15792 | 9253 |
| 3   | registered maintenance flags, parity stage, parallel expiry     | 104.80, 96.94, 102.43            | 16299 | 9959 |
| 4   | registered lowest free stash entry                              | 97.07, 91.48, 102.25             | 16350 | 9964 |
| 5   | intake bookkeeping a cycle late, registered maintenance enable  | 111.50, 120.92, 106.52           | 16235 | 10111 |
| 6   | slot flags cleared at retirement, probe read after the grant    | 107.20, 115.29, 109.67           | 16212 | 10116 |
| 7   | registered bank counter flags, wait-state phase bit             | 124.10, 113.10, 108.38           | 16243 | 10121 |
| 8   | parallel next state, registered token and sweep-due flags       | 118.30, 118.33, 117.86           | 16360 | 10123 |
| 9   | step contents from registered phase decodes, D2 expiry select   | 126.10, 126.76, 115.69, 126.34   | 16486 | 10135 |
| 10  | port-order columns cleared a cycle late                         | 126.12, 110.35, 125.45, 116.21   | 16541 | 10151 |
| 11  | step request alone selects the intake fields                    | 123.52, 120.34, 120.83, 124.86               | 16494 | 10151 |

## 5 Resources

The following table gives the cells of the run 11 netlist, from the yosys
statistics of synth_ecp5 and the utilisation lines of nextpnr (seed 1).

| Resource                                   | Count  |
|--------------------------------------------|-------:|
| LUT4 (logic)                               | 14,206 |
| CCU2C carry cells (908 LUT4)               | 454    |
| TRELLIS_DPR16X4 distributed RAM            | 230    |
| LUT4 used as RAM (with 460 RAMW)           | 920    |
| Flip-flops                                 | 10,151 |
| DP16KD block RAM (EBR)                     | 0      |
| MULT18X18D                                 | 0      |

The requirements estimate 6,000 LUTs and 8 block RAMs for the
connection-state engine. The design uses no block RAM: per-slot request
data, the P image of a slot and the write queue are distributed RAM, and
the stash keys are flip-flops because all sixteen are compared at once. No
breakdown of the LUT count by submodule was made.

## 6 Not met and not checked

The 120 MHz target is met on four seeds of the last netlist, the worst by
0.34 MHz, so a later change of any of the paths above can lose it again;
routing is about 80 % of the worst path. Runs 3 to 10 each missed it on at
least one seed. Only the engine without sram_ctrl was placed: the I/O
timing of sram_ctrl against the bank was not placed or analysed by the
tools, and no full-device placement with this engine was run. The figures
hold for the out-of-context placement, which the full device does not
give back.

## 7 Scheduling changes

The bank and maintenance scheduling was changed after run 11: write bursts
yield to slot reads unless a holder waits, a write is overdue or the queue
is high, a lookup waits for the holders of its S only before its S group,
a step reads P and S as one group of eight, and a due sweep job goes
before a migration job. The netlists were synthesized with the yosys
command of scripts/ooc_timing.sh, the files read in the order state_engine,
state_bank, state_decide, state_maintenance, state_stash, state_limiter,
state_counters, connection_hash, and placed with the nextpnr command of
section 1 for seeds 1 to 4. The netlist of run 11 was placed again with
the same file order as the reference (run 11r), because the file order
changes the netlist names and with them the placement.

Run 12 placed the scheduling changes. Its seed 1 failed at 117.30 MHz on a
path from a holder flag through the all-idle reduction of the scrub start
into the clear of the stash and the scrub counter, the path that limited
seed 2 of run 11 as well. Run 13 registers the scrub start (a scrub begins
a cycle after its conditions hold; while a scrub is pending no slot
becomes a holder and no job or bank access begins) and lets bursts forced
by a trigger drain the write queue again. All four seeds met the target.

The closing lines of the worst seed of run 13 (seed 3) were:

    Info: Max frequency for clock 'state_clk': 123.14 MHz (PASS at 120.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source winner_TRELLIS_FF_Q_1.Q
    Info:      setup  0.00  8.12 Source bank.command_address_TRELLIS_FF_Q_13.DI
    Info: 1.84 ns logic, 6.29 ns routing
    Info:         logic LUTs:  14789/83640    17%
    Info:           TRELLIS_FF:   10446/  83640    12%

Its path runs from the registered arbitration winner through the bucket
multiplexer, which now also selects the S bucket of a group of eight, into
the bank address register.

The following table compares the runs. Cell counts are those of seed 1.

| Run | Change before the run                                      | Fmax per seed 1, 2, 3, 4 (MHz) | Logic LUTs | Flip-flops |
|-----|------------------------------------------------------------|--------------------------------|-----------:|-----------:|
| 11r | run 11 netlist, file order of this section                 | 129.84, 120.29, 125.11, 127.76 | 14304      | 10151      |
| 12  | write bursts, per-bucket waits, group of eight, job order  | 117.30, 122.94, 122.37, 124.88 | 14855      | 10444      |
| 13  | registered scrub start, forced bursts drain the queue      | 124.92, 123.98, 123.14, 124.21 | 14789      | 10446      |

The second wait mask of every slot (256 flip-flops) accounts for most of
the added flip-flops. Run 13 was placed from the tree whose unit test
passed (tests/unit/state_engine). Only the engine without sram_ctrl was
placed, as in section 6.

## 8 Short read groups

The short read groups (state words first, the key words of candidate ways
as a key group of their own, specification section 5.4) moved the worst
paths into the return of a read group: the way flags of the returning
slot, read from the slot RAMs by group_slot, passed through the S request
into the bucket register of the slot and the decision launch. Each netlist
below was synthesized with the yosys command of scripts/ooc_timing.sh in
the file order of section 7 and placed with the nextpnr command of section
1 on seeds 1 to 4, plus the default seed of the script:

    OUT=build/state/ooc3
    scripts/ooc_timing.sh state_engine 120 $OUT -- \
        rtl/core/state_engine.v rtl/core/state_bank.v rtl/core/state_decide.v \
        rtl/core/state_maintenance.v rtl/core/state_stash.v rtl/core/state_limiter.v \
        rtl/core/state_counters.v rtl/core/connection_hash.v
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
        --json $OUT/state_engine.json --freq 120 --placer static \
        --report $OUT/report_N.json --log $OUT/pnr_N.log --threads 1 -q --seed N

The four seeds of abfd49b, 829bfee and 5df78a7 were placed side by side,
each on a core of its own. Each placement took 3 to 4 minutes.

Commit 829bfee reads the way flags, the overflow bit of P and the opener
flag of the returning slot a cycle ahead, beside group_slot, with the
overflow bit taken straight from the bank when its own state word returns
in that cycle. A slot has one group in flight, so no write of its flags
falls between the read and the use. The S bucket of a slot is written a
cycle after its request, which the arbiter reads no earlier, because the
want flag set by the request and the winner chosen from it are both
registered. Two simulation assertions in state_engine.v check both claims
in every unit and top-level run. The next paths of 829bfee ran from the
registered waiting flag through the bank's choice of the next access into
the end register of the read group, which yosys had mapped to the LSR pin
because a search group ends at the constant 3, and from the maintenance
phase into its resume register, again through LSR.

Commit 5df78a7 keeps the end of a slot group in its own register
and takes the end of a search group from the registered job kind
(group_maint), which is exactly the former value and takes the grant off
that register. Its worst paths are all on DI pins: the S flag of a slot
through the arbitration into the winner register (seed 1, 8 levels), and
the way compare of the decision stage through the stash expiry and the
RST decision into d_entry_seen (seed 3, 8 levels, 1.84 ns logic and 6.54 ns
routing).

The runs are compared in the following table. The figures of 6196276 and
3d86800 are those of their commit messages, whose cell counts were not
kept.

| Netlist | Change before the run                                         | Fmax per seed 1, 2, 3, 4 (MHz)     | Default seed | Logic LUTs | Flip-flops |
|---------|---------------------------------------------------------------|------------------------------------|-------------:|-----------:|-----------:|
| 6196276 | staged decision launch, D0 slot registered a cycle ahead      | 96.0 to 117.4 on seed 2 only       |              |            |            |
| 3d86800 | empty-wait flags beside the masks, registered P-hit compare   | 117.55, 129.07, 115.26, not run    |              |            |            |
| abfd49b | released slot delivered one-hot a stage earlier               | 114.32, 119.88, 121.83, 121.89     |              | 16,247     | 10,982     |
| 829bfee | slot flags read a cycle ahead, S bucket written a cycle later | 119.15, 124.52, 124.27, 114.63     | 127.68       | 16,178     | 11,011     |
| 5df78a7 | group end from the registered job kind                        | 124.94, 128.67, 119.35, 122.70     | 129.47       | 16,248     | 11,011     |

The closing lines of seed 1 of the last netlist were:

    Info:   clk-to-q  0.40  0.40 Source read_s_TRELLIS_FF_Q_7.Q
    Info:      setup  0.00  8.00 Source winner_TRELLIS_FF_Q_11.DI
    Info: 1.65 ns logic, 6.35 ns routing
    Info: Max frequency for clock 'state_clk': 124.94 MHz (PASS at 120.00 MHz)

The 120 MHz target is met on seed 1, the committed seed of the flow, and on
seeds 2 and 4. Seed 3 misses it by 0.65 MHz on the decision path above.
Routing is 77 to 80% of the worst path on every seed, so the margin of a
few MHz can be lost again by any change of these paths. Only the engine
without sram_ctrl was placed, as in section 6.

## 9 Address choice from the wants

The routed run of variant B at 988ac9f (runs/pnr-fanout-copies.md, section
5) missed state_clk at 80.52 MHz on a path from the registered winner flag
through the bank's grant of a write, the slot grant and the read index into
the command address register, with three long hops between the slot
arbitration and the bank. Commit 65bfd8d chooses the bucket and the first
word of a new read group from the wants alone (search_pick), which equals
the search grant whenever the bank grants a read, so the grant of a write
now reaches the address register only as the select of its last
multiplexer. A simulation assertion in state_bank.v checks that the two
agree on every grant, and unit.state_engine and unit.state_engine_words
passed.

The netlist was synthesized and placed as in section 8 on seeds 1 to 4,
side by side with other work of the machine, without the default seed.

| Netlist | Change before the run                    | Fmax per seed 1, 2, 3, 4 (MHz)   |
|---------|------------------------------------------|----------------------------------|
| 5df78a7 | group end from the registered job kind   | 124.94, 128.67, 119.35, 122.70   |
| 65bfd8d | address of a new group from the wants    | 129.79, 116.69, 123.67, 130.58   |

Seed 2 missed the target on a path of the decision launch, not of the bank:

    Info:   clk-to-q  0.40  0.40 Source decide_pending_TRELLIS_FF_Q_5.Q
    Info:      setup  0.29  8.57 Source chosen_slot_TRELLIS_FF_Q_2.LSR
    Info: 2.12 ns logic, 6.45 ns routing

It runs from the pending set through the oldest-pending select and its
index encoder into the chosen slot register, which yosys mapped to the LSR
pin, in eight levels. The committed seed and seeds 3 and 4 meet the target.
The engine was placed alone, so the bank-to-arbitration distance of the
full device is not part of these figures.

The routed runs of variant A at 6df7622 and 2c92226 then missed state_clk
on a path from the winner flag through the grant into the enable of the
group end register (runs/pnr-readback-chain.md, section 4). Commit efc8777
loads every group register of the bank from the wants while no group runs
and holds it from the grant on, so the grant enables none of them. Its four
seeds were placed at nice 10 beside the routed runs, and all of them meet
the target.

| Netlist | Change before the run                    | Fmax per seed 1, 2, 3, 4 (MHz)   | Logic LUTs | Flip-flops |
|---------|------------------------------------------|----------------------------------|-----------:|-----------:|
| 65bfd8d | address of a new group from the wants    | 129.79, 116.69, 123.67, 130.58   |            |            |
| efc8777 | group registers from the wants           | 127.00, 129.30, 125.79, 125.31   | 16,244     | 11,002     |

The worst paths of efc8777 end in the slot want flags (seed 1), the stash
compare index (seed 2), the step key of the maintenance unit (seed 3) and
the select slot of the decision launch (seed 4), at 7.73 to 7.98 ns.

## 10 Limiter token take at LIMIT_RATE 0

Commit 48bf6c6 lets the limiter take a token only while LIMIT_RATE is
nonzero. The take enable of the bucket and the refill hold now combine the
registered take with the registered flag of a zero LIMIT_RATE, one LUT from
two flip-flops, beside the compare chains that decide the refill. The limiter
alone was synthesized and placed with scripts/ooc_timing.sh at 120 MHz on its
default seed, before and after the change, while the whole state engine was
not placed again:

    scripts/ooc_timing.sh state_limiter 120 build/ooc/limiter_new -- rtl/core/state_limiter.v
    scripts/ooc_timing.sh state_limiter 120 build/ooc/limiter_old -- <state_limiter.v of d551c5a>

The closing lines of the run after the change were:

    Info: Max frequency for clock 'clk': 200.00 MHz (PASS at 120.00 MHz)
    Info:           TRELLIS_FF:      71/  83640     0%
    Info:         TRELLIS_COMB:     198/  83640     0%

The figures are given in the following table.

| Figure                    | d551c5a                | 48bf6c6                |
|---------------------------|------------------------|------------------------|
| Fmax, default seed        | 210.88 MHz             | 200.00 MHz             |
| Worst path                | 4.74 ns, 2.01 ns logic | 5.00 ns, 1.48 ns logic |
| Start and end of the path | tokens to tokens       | clip_level to tokens   |
| Logic cells, flip-flops   | 197, 71                | 198, 71                |

In both runs the worst path passes the compare chain of the refill into the
bucket register, not the new take enable, and the difference is routing,
3.53 ns against 2.73 ns on one placement each. The token flag that leaves
the limiter is registered in the state engine, as before. Not checked: the
state engine was not placed out of context again on this netlist, so its
figures of section 3 and the 120 MHz margin of the full engine are those of
efc8777.

## 11 Appendix A: first build

The record of the first build, with four slots and one idle bank cycle
after every write, follows as it was written for that build.

### A.1 Runs

The state engine (state_engine with state_decide, state_maintenance,
state_limiter, state_counters and connection_hash, without sram_ctrl) was
synthesized and placed alone with the command below, at a target of 120 MHz.
The state clock runs at 90 MHz, so 120 MHz leaves a third of margin.

    scripts/ooc_timing.sh state_engine 120 build/state/ooc -- \
        rtl/core/state_engine.v rtl/core/state_decide.v rtl/core/state_maintenance.v \
        rtl/core/state_limiter.v rtl/core/state_counters.v rtl/core/connection_hash.v

Each run took between 3 min 16 s and 4 min 6 s. The target was not reached.
The best run reached 77.94 MHz.

### A.2 Causes and fixes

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

### A.3 Report lines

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

### A.4 Before and after

The following table lists every run.

| Run | Change before the run                                   | Fmax (MHz) | LUT4 + carry cells | Flip-flops |
|-----|---------------------------------------------------------|-----------:|-------------------:|-----------:|
| 1   | first complete engine                                   | 54.64      | 14051              | 5321       |
| 2   | registered bucket seconds and expiry flags              | 58.18      | 14278              | 5683       |
| 3   | registered grant before the command selection           | 68.73      | 14309              | 5783       |
| 4   | narrow change compare, registered decision results      | 68.47      | 14048              | 6094       |
| 5   | release one cycle after the last write grant            | 76.93      | 14172              | 6094       |
| 6   | registered reservation check with one-cycle look-ahead  | 77.94      | 14127              | 6115       |

### A.5 Not met and not checked

The 120 MHz target is not met; the best figure is 77.94 MHz, which is below
the 90 MHz state clock as well. The next causes in line are the maintenance
word registers (split the read-return path from the compose path, or give
each job its own copy registers), the slot offer and arbitration (register
each slot's next offer), and the 14,000 LUTs, mostly the multiplexers of the
slot word arrays. The unit test passed after runs 5 and 6. sram_ctrl was not
part of these runs, its I/O timing against the bank is not checked here, and
only the default placer seed was run.

### A.6 Second pass: causes and fixes

The second pass placed each change with four to six placer seeds side by
side, because the spread between seeds of one netlist reached 14 MHz. The
synthesis is that of scripts/ooc_timing.sh, and each seed was placed with the
same nextpnr command plus `--seed N`. Run 7 repeats the netlist of run 6 with
seeds 1 to 3; its default-seed figure (run 6) lies inside that range.

Run 8 attacked the paths of run 7. The maintenance word registers lost their
parity trees from the clock enables: each bucket copy of the maintenance unit
and each cell of a slot now carries a registered parity flag, set from the
read data at the return and on every composed write. The bus offers of the
slots and of the maintenance unit became registers; an agent granted in one
cycle offers nothing in the next, when its registered offer would still show
the access just granted. The set of deciding slots became a register too.

Run 9 moved the decision unit's classification into a register stage (hit
cell, hit entry, next TCP state, refreshed and translated last-seen times,
free ways) and gave the limiter a token check that counts the take in flight.
The same run brought the slot-first bank priority, the per-port retirement,
the verdict before a move job, the single move job and the age
matrix that replaces the slot ring. Its path ran from the maintenance phase
through the scrub offer and the arbitration back into the maintenance state.
Run 10 lets the scrub win every cycle without a grant (no slot holds a bucket
during a scrub) and lets the maintenance unit take over its grant a cycle
later, in the cycle in which its offer is empty, so the grant no longer
reaches its mask and phase registers in the cycle of the arbitration.

Runs 11 and 12 registered the slot for the next request (a cycle ahead, the
slot taken now left out), the decision selection, the key and path of a
returning read (selected a cycle before the data arrives), the compare of the
alternate bucket with the buckets held, and one-hot clears of the granted
read and write bits. The maintenance unit now keeps its own freshness flag
for the registered reservation check instead of comparing the bucket with
its copy of the cycle before. The seed spread of runs 11 and 12 hid most of
the gain.

Run 13 replaced the twelve-step priority chain of the maintenance offer with
a six-cell encoder for reads and one for writes, and rebuilt the limiter so
that a take and a refill never meet in one cycle and each update passes one
carry chain; the token flags follow the count a cycle late and the takes of
the last two cycles are subtracted from them. Run 14 gave the decision itself
a register stage: the action, write masks, verdict and events are registered
and the new words are composed from them a cycle later. The move and token
checks cover the added stage (a move decided in the stage counts as a move
job requested, and the limiter takes its token from the stage register).

Runs 15 to 18 removed the remaining index decoders from the hot paths: the
arbitration yields a one-hot grant (the maintenance grant is computed beside
it), the entry-move composition and the compare of the alternate with P and S
are registered a cycle ahead of their phase, and the selection, decision,
allocation and intake write the slot phases through one-hot vectors. Run 18
also registers the move request handed to the maintenance unit.

Every step left the unit test passing before it was committed. The lookup
latency grew by the registered offers (one idle cycle between accesses of one
agent), the two decision stages and the return key stage; the unit test's
level-one and level-two move cases and the port-order case pass with it.

### A.7 Second pass: report lines

Seed 1 of run 17:

    ERROR: Max frequency for clock 'state_clk': 115.97 MHz (FAIL at 120.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source phase[0]_TRELLIS_FF_Q.Q
    Info:      setup  0.00  8.62 Source maintenance.bucket[1]_TRELLIS_FF_Q_14.DI
    Info: 2.02 ns logic, 6.61 ns routing
    Info:           TRELLIS_FF:    7589/  83640     9%
    Info:         TRELLIS_COMB:   13636/  83640    16%

The paths of run 17 run from a slot phase through the move request into the
maintenance bucket registers (registered in run 18), from the maintenance
expiry flags through the sweep phase into the word clock enables, from the
slot phases through the scrub and sweep start into the maintenance
reservations, and from the registered maintenance offer through the taken
grant into the next offer. They have 9 to 11 logic levels with 6.4 to 7.3 ns
of routing.

The default seed of scripts/ooc_timing.sh, run on the netlist of run 18 with
the command of section 1 and the output directory build/state2/ooc, gave:

    ERROR: Max frequency for clock 'state_clk': 107.49 MHz (FAIL at 120.00 MHz)
    Info:           TRELLIS_FF:    7666/  83640     9%
    Info:         TRELLIS_COMB:   13554/  83640    16%

The paths of run 18 run from the maintenance job through the reservation
check of the maintenance bucket, from the limiter flags through the decision
stage, from the slot phases through the verdict order into the answered
flags, from the granted slot through the 16-way word multiplexer and the key
parity into the command data, and from the registered maintenance offer into
the next offer. All have 9 or 10 logic levels and 6.8 to 7.7 ns of routing.

### A.8 Second pass: before and after

Seeds 1 to 4 (1 to 3 in runs 7 to 9, 1 to 6 in run 18) of each netlist. The
cell counts are those of seed 1.

| Run | Change before the run                                        | Fmax per seed (MHz)                       | Best (MHz) | LUT4 + carry cells | Flip-flops |
|-----|--------------------------------------------------------------|-------------------------------------------|-----------:|-------------------:|-----------:|
| 7   | netlist of run 6, three seeds                                | 72.51, 77.35, 76.95                       | 77.35      | 14127              | 6115       |
| 8   | parity flags, registered offers and deciding set, slot-first priority | 81.58, 78.53, 79.20              | 81.58      | 14037              | 6212       |
| 9   | registered classification, token in flight, age matrix, new rules | 85.81, 85.78, 95.29                  | 95.29      | 14390              | 6831       |
| 10  | maintenance grant taken a cycle late, scrub always granted   | 93.38, 91.26, 92.51, 92.76                | 93.38      | 14239              | 6832       |
| 11  | registered intake slot and selection, check freshness flag   | 82.29, 88.00, 81.41, 87.84                | 88.00      | 14020              | 6823       |
| 12  | early return key, registered held compare, one-hot clears    | 87.18, 95.15, 92.88, 91.89                | 95.15      | 14039              | 6943       |
| 13  | flat offer encoder, limiter with one carry chain per update  | 102.59, 100.78, 101.26, 108.57            | 108.57     | 14208              | 6995       |
| 14  | decision register stage                                      | 105.53, 97.44, 103.69, 99.91              | 105.53     | 13749              | 7496       |
| 15  | one-hot grant, entry move and alternate compares registered  | 107.97, 107.87, 105.43, 94.08             | 107.97     | 13630              | 7579       |
| 16  | one-hot selection write                                      | 102.67, 110.24, 109.17, 112.26            | 112.26     | 13680              | 7579       |
| 17  | one-hot decision and allocation phase writes                 | 115.97, 115.79, 107.22, 109.19            | 115.97     | 13636              | 7589       |
| 18  | one-hot intake, registered move request                      | 109.60, 107.68, 107.74, 105.03, 109.90, 106.43 | 109.90 | 13554              | 7666       |
| 19  | key-word parity kept per slot, one-hot answered flags        | 109.40, 110.99, 109.40, 104.90            | 110.99     | 13533              | 7670       |

The paths of run 19 run from the returning key through the fingerprint
compare into the match flags, from the maintenance expiry flags into the word
clock enables of the sweep, from the reservation check through the sweep
start into the maintenance reservations, and from the maintenance job
through the move request into its bucket registers (9 to 10 logic levels,
6.8 to 7.5 ns of routing).

### A.9 Second pass: not met and not checked

The 120 MHz target is not met. The best seed reaches 115.97 MHz (run 17) and
the last netlist 104.90 to 110.99 MHz on four seeds. The default seed of the
script gave 107.49 MHz on the netlist of run 18 and 107.10 MHz on that of
run 19 (output directory build/state2/ooc_final). The 90 MHz state clock is met by every seed since run 13
with at least 14 % of margin, which is less than the third that the full
device takes back. The remaining paths are spread over the maintenance unit,
the read return, the decision stage and the move request, each two or three
logic levels too deep, and their routing is about 70 % of the delay; a
further register stage in the maintenance unit's sweep and check phases and
in the read return would be the next steps.

Only the out-of-context engine without sram_ctrl was placed. The I/O timing
of sram_ctrl against the bank was not placed or analysed by the tools; its
hand-over follows from the figures of the bank model. The LUT count fell by
about 600 cells and the flip-flops rose by about 1,550, mostly the word
copies of the two decision stages, the registered return key and the
registered offers.

