# Rule engine unit test

## 1 Run

The unit testbench tests/unit/rule_engine/rule_engine_tb.sv drives
rule_engines in both variants with Icarus Verilog 13 and checks every lookup
request against a behavioural reference. The reference keeps the rules as
plain fields per bank and list, finds the first match by scanning rules 0 to
127 in order, and applies the role policy of the specification to build the
expected request. It was run with:

    tests/unit/rule_engine/run.sh

The script compiles both variants, runs them and a third run of variant A with
`+inject_error` in parallel, and passes only when both variants print PASS
with exit status 0 and the third run fails. It takes 42 s of wall time (118 s
of processor time) with seed 1. Seeds 2 and 3 (`SEED=2`, `SEED=3`) also
passed. The run on seed 1 ended with:

    PASS rule_engines variant A seed 1
    PASS rule_engines variant B seed 1
    negative run: wrong expectation detected (20 errors shown)
    PASS rule_engine

## 2 Checks

The testbench runs nine phases in order. Their checks and the figures they
printed on seed 1 are listed in the following table.

| Phase | Check | Variant A | Variant B |
|---|---|---|---|
| 1 Read-back | 2,000 random lane and address reads, each held and compared 12 cycles after it is presented (five cycles, one read per cycle, before 0e43dfa), and no header taken while engines_enable = 0 | pass | pass |
| 2 Configuration defaults | rules_valid = 0 gives no match and the defaults A: FORWARD, B: I DROP, O FORWARD | pass | pass |
| 3 Random traffic | four rule densities, two index sweeps, 20% input gaps, 60% req_ready | pass | pass |
| 4 Throughput | shortest interval between headers of one engine | 16 cycles | 32 cycles |
| 4 Throughput | headers per engine and cycles for back-to-back input | 240 in 3,854 | 120 in 3,858 |
| 4 Latency | header taken to request transferred, idle engine | 26 cycles | 42 cycles |
| 5 Bank flip | flip at every offset from before the start to after the result, banks built so a mixed search reports another index | pass | pass |
| 6 Flips under traffic | 40 flips, shadow writes from 128/L + 2 edges after each flip, random rules_valid | pass | pass |
| 7 Back-pressure | headers taken and not answered after a long stall (4 queue entries per engine and the output register) | 9 | 17 |
| 7 Merge rate | requests passed in the 16 cycles after the stall ends | 9 | 16 |
| 8 Disable | engines_enable falls in the cycle after a start, read-back from 128/L cycles later | pass | pass |
| 9 Reset | core_rst under traffic, no hdr_ready or req_valid in reset, headers taken after it | pass | pass |

Every request is compared in full (176 bits) with the reference, in order per
port. The testbench also fails when a coverage bin stays empty: a first match
at every rule index 0 to 127, no match, two hits in one word, an earlier word
beating a lower lane, each lookup kind, each reason the engines produce, and
every role and action pair. Seed 1 checked 8,048 requests in A and 8,168 in
B. In A it counted 656 words with two or more hits and 2,569 cases of an
earlier word winning over a lower lane.

The read-back bound was checked to be exact for the five-cycle read-back.
With the read-back moved one cycle earlier in phase 8 (a scratch copy),
variant B reported read-back errors. The 12-cycle latency of the read-back
chain of 0e43dfa was probed the same way: with the testbench comparing 11
cycles after each read is presented (a scratch copy), variant B reported
read-back errors from phase 1 on. The 8 cycles the chain needs to empty
after a search were not probed alone. The unit run and the lane-write
assertion of rule_engine.v passed in both variants at 6df7622.

## 3 Negative run and fault probes

The run with `+inject_error` expects index 6 where the reference finds rule 5
and fails with exit status 1, as the script requires. Six faults were planted
by hand in scratch copies of the RTL and run on variant A. Each was caught, as
listed in the following table.

| Fault | First check that failed | Errors |
|---|---|---|
| Lane address uses the live bank_select | request differs | 39 |
| Highest hitting lane wins a word | request differs | 655 |
| One credit more than queue entries | stall did not stop at the queue depth | 3 |
| Read-back lane select one cycle early | read-back word differs | 2,988 |
| U ACCEPT sent to the default egress | request differs | 253 |
| Compare header loaded one stage early | request differs | 7,602 |

While the start logic was shortened for timing (runs/rule-engine-ooc.md), the
first version let the engine take a header during reset, because the free
flag reset to 1. Phase 9 caught it (`hdr_ready asserted ... in reset`), and the
flag now resets to 0.

## 4 Not checked

The testbench uses Icarus only, and it was not compiled with Verilator. The
header sources drop hdr_valid at random, which a FIFO never does except on a
flush, to exercise the live valid check. The RTL RAM model returns the old
word when a read and a write meet on one address, whereas the block RAM gives
an undefined word, so the guard after a flip is exercised at its bound but a
violation of it would not be seen. The netlist was not simulated. The unit was
not run with the real header and request crossing FIFOs or the rule loader.
