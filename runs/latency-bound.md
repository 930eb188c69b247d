# Latency bound of aligned hits in S

## 1 Cause

Specification section 10.4 follows the youngest of eight frames that end
together on all eight ports, each hitting in its secondary bucket and moving
home, from clock edge to clock edge. On the RTL of d551c5a the state engine
latency test (unit.state_engine_latency) gave 1,493.9 ns from the engine
start to the result in variant B, and 1,538.3 ns with a sweep search group,
against the 1,492 ns that keeps the 2 µs limit with the routed crossing
bounds. Three causes were examined.

The request merge of rule_engines.v searched its next pick from the engine
it was serving, so the fourth of four requests that reach the merge together
left 6 core cycles late in variant B. The pick now searches from the engine
after the one served in that cycle, and the fourth request leaves 3 cycles
late. This alone left the state engine figure at 1,493.9 ns, because the
state engine takes a request every second state cycle and its decision stage
one slot every fourth cycle, so the requests that arrive earlier wait there
instead.

A per-cycle trace of the worst burst showed where the youngest lookup spent
its time. The lookups of each wave read their groups of S short, because
the other lookups of the wave were ready at the start of each group, and
then waited a whole read latency for a key group of S. The four decisions of the
second wave then left four cycles apart. A group of S is now always read
whole. The state engine figure fell to 1,393.9 ns in variant B and 1,367.2
ns in variant A.

The maintenance search group went ahead of the lookups once it had waited 12
cycles and added 4 state cycles to the burst. SEARCH_WAIT is now 96 cycles,
longer than the 74 cycles for which the bursts of the test kept a search
waiting, so the burst finishes its reads first. A search is still granted
within 162 state cycles at any load (specification section 5.10), and the
state engine testbench of unit.state_engine and unit.state_engine_latency
now fails a search that waits longer.

## 2 Experiments

The settings were made plusargs of scratch builds of the latency test and
were not committed. The state engine figure of the worst lookup, from its engine start
to its result, is given in the following table for each setting, with the
merge change in place.

| Setting | B, no sweep | B, sweep | A, no sweep | A, sweep | Longest search wait |
|---|---|---|---|---|---|
| merge change only, SEARCH_WAIT 12 | 1,493.9 | 1,538.3 | 1,427.2 | 1,471.7 | 19 |
| SEARCH_WAIT 127 | 1,493.9 | 1,516.1 | 1,427.2 | 1,471.7 | 42 |
| write wait 64 instead of 32 | 1,493.9 | 1,538.3 | 1,427.2 | 1,471.7 | 19 |
| search yields while a lookup is undecided, SEARCH_WAIT 127 | 1,493.9 | 1,493.9 | 1,427.2 | 1,449.4 | 100 |
| the same, writes held while a lookup is undecided | 1,371.7 | 1,760.5 | 1,549.4 | 1,666.1 | 113 |
| groups of S always whole, SEARCH_WAIT 12 | 1,393.9 | 1,438.3 | 1,367.2 | 1,410.5 | 40 |
| groups of S always whole, SEARCH_WAIT 127 | 1,393.9 | 1,393.9 | 1,367.2 | 1,377.2 | 74 |

Held writes leave longer forced bursts, which is the likely cause of the
losses with them, but that run was not traced. A search that yields to every
undecided lookup would, by reasoning, wait its full limit at line rate,
where a lookup is nearly always in flight, and slow the stash migration, so
it was not kept.

## 3 Results

Lines from the runs of the committed RTL:

    variant B, eight lookups, no maintenance work: worst 1393.9 ns from the engine start to the result (53 cycles from readable), header 1 of engine 0
    variant B, eight lookups, sweep search group: worst 1393.9 ns from the engine start to the result (53 cycles from readable), header 1 of engine 0
    variant A, six lookups, no maintenance work: worst 1367.2 ns from the engine start to the result (52 cycles from readable), header 3 of engine 0
    variant A, six lookups, sweep search group: worst 1377.2 ns from the engine start to the result (53 cycles from readable), header 3 of engine 0
    longest wait of a search for the bank: 74 cycles
    aligned headers, one per engine: latency 42 to 45 cycles
    words per lookup     5.516  (every group short 4.707, four-word groups 6.191)
    Info: Max frequency for clock 'core_clk': 149.12 MHz (PASS at 133.00 MHz)
    Info: Max frequency for clock 'state_clk': 123.90 MHz (PASS at 120.00 MHz)
    worst checked latency 1831.5 ns            (top_state_move_home_latency, variant B)
    977148 states, 3240953 rules fired in 44s.  (make model-state)

The figures before and after are given in the following table. The derived
totals add the 508 ns of the other intervals of specification section 10.4.

| Figure | d551c5a | This change |
|---|---|---|
| merge wait of the last of aligned requests, B and A | 6 and 2 core cycles | 3 and 1 |
| rule engine unit test, aligned headers, B and A | 42 to 48, 26 to 28 cycles | 42 to 45, 26 to 27 |
| latency test, B without and with the sweep | 1,493.9 and 1,538.3 ns | 1,393.9 and 1,393.9 ns |
| latency test, A without and with the sweep | 1,427.2 and 1,471.7 ns | 1,367.2 and 1,377.2 ns |
| derived worst case with routed bounds, B and A | 2,046.3 and 1,979.7 ns | 1,901.9 and 1,885.2 ns |
| eight and six hits in S, unit.state_engine | 64 and 57 cycles | 54 and 53 cycles |
| stash drain, unit.state_engine | 4.33 entries per sweep period | 4.33 |
| peak mix of B, unit.state_engine_words | 5.488 words, 71.7% busy | 5.516 words, 72.1% busy |
| bank budget of B and A, specification 10.3 | 94.9% and 71.9% of usable | 98.8% and 74.9% |
| rule_engines alone, B and A, default seed | 143.74 and 154.68 MHz (6df7622) | 149.12 and 176.21 MHz |
| state_engine alone | 127.00 and 129.30 MHz on seeds 1 and 2 (efc8777) | 123.90 MHz on the script's seed, 125.80 MHz on seed 2 |
| top_state_move_home_latency, A and B | 1,731.7 and 1,929.0 ns (081b9fd) | 1,725.6 and 1,831.5 ns |
| top_state_step_latency, A and B | 1,247.8 and 1,363.5 ns (081b9fd) | 1,247.8 and 1,363.5 ns |
| top_state_secondary_latency, A and B | 1,726.3 and 1,807.4 ns (081b9fd) | 1,726.8 and 1,809.6 ns |

The out-of-context runs used scripts/ooc_timing.sh at 133 MHz for
rule_engines and 120 MHz for state_engine, and seed 2 of the state engine
was placed from the same netlist with `--seed 2`. The worst rule engine
paths of both variants run from a lane RAM to its landing register. The
worst state engine paths run from the read return into the decision launch
(default seed) and into the key word register (seed 2), with about 6.2 ns
of routing in 8 ns.

The tests of this change were run with tests/run_tests.py, one job each
beside other work, with the times given in the following table.

| Test | Result | Time |
|---|---|---|
| unit.state_engine | pass | 1,119.7 s |
| unit.state_engine_latency | pass | 224.3 s |
| unit.state_engine_words | pass | 264.1 s |
| unit.rule_engine | pass | 135.0 s |
| unit.verdict_order | pass | 22.5 s |
| unit.plant_faults | pass | 200.5 s |
| case.top_state_move_home_latency, A and B | pass | 38.7 and 53.1 s |
| case.top_state_step_latency, A and B | pass | 56.1 and 47.2 s |
| case.top_state_secondary_latency, A and B | pass | 30.8 and 32.3 s |
| make model-state | no error | 61 s |

## 4 Checks shown failing

The old RTL fails each new or changed check. unit.state_engine_latency on
d551c5a failed at 1,538.3 ns in variant B (668 s). The aligned-header check
of the rule engine unit test failed on the old merge at 48 cycles in B and
28 in A. The new check of unit.state_engine_words that every group of S is
whole failed on the old bank arbiter in checks 2 and 4. The search wait
assertion failed in the latency test built with a bound of 50 cycles.

## 5 Not checked

The rate runs were not repeated, so the latency tail at the peak mix, the
bank load with whole groups of S and the stash migration at line rate are
not measured for this RTL. No routed run includes the change, and the rule
engines were placed on one seed per variant. The worst core_clk path of
variant B in the routed runs of f4a25b9 runs from the rule loader to the
issue flag of engine 3. The merge does not feed that flag: engine_ready
reaches the request queue and the credit counter of an engine, both
registered, and the new logic adds the served engine only to the input of
the registered pick. This was read from the RTL, not from a netlist or a
routed run. The largest search wait seen in any test is 74 cycles, so the
bound of 162 cycles rests on its derivation, and no test loads the bank at
line rate while a search waits. The state pipeline model and the job order
did not change, and the model was run once more as a check.
unit.state_engine was built before two testbench edits that leave its run
unchanged: the wait for the end of the time step after the verdict, where
its run ends anyway, and the search wait bound made a parameter. The other
latency cases, the fault rows of CI and make check were not run. The
aligned hits in S without moves home take 2.2 ns longer in variant B,
because their groups of S are read whole.
