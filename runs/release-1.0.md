# Release run of 1.0

## 1 What was run

Release 1.0 is commit 8bf3b75. Its RTL is that of 7196ffd, its floorplan
that of eaf3c98, and its test suite that of 449cd0b with the faster merge of
the reference model. The release run was made in three clones of this
machine, each with an empty build folder, as the commits changed during
the run:

    git clone <repository> r20 && cd r20            # eea9c2c
    make -k -j5 model rate fourstate coverage
    make -j2 synth-a synth-b
    taskset -c N flow/pnr.sh A|B full S             # S = 1 to 4, round 4
    nice -n 10 python3 tests/gate/run_gate.py --variants A B --case top_gate_smoke --jobs 4 --no-synth

    git clone <repository> r21 && cd r21            # eaf3c98
    cp -a ../r20/build/synth-a ../r20/build/synth-b build/
    flow/pnr.sh A|B full S                          # S = 1 to 4, round 5

    git clone <repository> r22 && cd r22            # 8bf3b75
    env -i PATH=... HOME=<empty> bash -c 'time bash .ci/run'

The first clone ran make results. Its pnr-seeds target was started by hand
as the target starts it, so that each run had a core of its own, and the
netlist run was started after synthesis with the netlists of that clone,
as make gate takes them when they are up to date. Its place-and-route runs
are round 4 of runs/pnr-release.md. Because round 4 missed core_clk on the
committed seed of variant B, the floorplan was changed in eaf3c98, and the
second clone placed and routed the same netlists again (round 5). The third
clone ran the CI entry point on the release commit.

The stages of the first clone other than pnr-seeds read no file that
changed between eea9c2c and 8bf3b75 but tests/refmodel/product.py, whose
new merge generates the same stimulus and expected outcomes for all 83 case
runs (runs/test-suite.md, section 15). Their results stand for the release
commit on that ground, not by a run of it. The first clone started at 04:25
UTC, its make results ended at 07:23, and the third clone ran from 07:23
to 08:02.

## 2 Results

The results are given in the following table against their targets.

| Item | Target | Result | Record |
|---|---|---|---|
| Models (make model) | no error, under 5 min | pass; state pipeline 977,148 states in 58 s; load and commit model 59,007 states, no error; placement model within 0.1% refused in every run | runs/state-pipeline-model.md |
| Rate runs, 64 bytes, keyed secret | line rate served, no unexplained loss, probes under 2 µs | pass; A 8,928,400/s, worst probe 1,630.5 ns, engine worst 66 state cycles; B 11,904,800/s, worst probe 1,891.4 ns, bank 81.7% busy, 91.5% efficiency, 6.174 words per lookup, engine worst 86 state cycles | runs/rate-runs.md |
| Rate runs, mixed sizes up to 2,000 bytes | as above | pass; A 1,460,200/s, worst probe 1,509.8 ns; B 2,004,000/s, worst probe 1,727.9 ns | runs/rate-runs.md |
| Netlist run (make gate) | passes | pass; A 2,513 s, B 3,421 s, each with its wrong-frame check caught | runs/gate-smoke.md |
| Four-state run (make fourstate) | no unknown control output | pass; A 1,139.13 µs in 1,734 s, B 8,038.65 µs in 10,098 s, 0 pin errors, 0 SRAM model errors after the state release | runs/fourstate.md |
| Line coverage (make coverage) | 90% merged, every file 80% | 98.1% merged over 83 case runs (A 97.7%, B 97.0%), lowest rx_mac.v 84.9%; 178.1 min of wall time, 14.56 h summed | runs/coverage.md |
| Variant A, seeds 1 to 4 | every clock and hold on the committed seed and one other | met in round 5 on every seed; seed 2 (core 107.61, tx 129.55, state 98.30, RX 135.39 MHz or more) seed 4 (110.17, 136.93, 94.80, 142.59), seed 1 (105.17, 146.69, 99.47, 132.68) and seed 3 (115.97, 141.10, 98.54, 134.23), all four seeds | runs/pnr-release.md |
| Variant B, seeds 1 to 4 | as above | met in round 5; seed 2 (116.25, 136.24, 100.61, 138.43), seed 3 (114.76, 126.44, 98.75, 136.11) and seed 4 (109.08, 129.92, 95.68, 148.08); seed 1 misses tx_clk at 118.34 MHz | runs/pnr-release.md |
| Hold, crossings, I/O registers | 0 violations, every crossing in bound, every pin in its I/O cell | every routed run of rounds 4 and 5: 0 hold violations, 61 crossings within bounds, 185 RGMII and SRAM pins registered in their I/O cells, 72 of 72 SRAM data output enables in their tristate registers | runs/pnr-release.md, runs/io-registers.md |
| make check | every test passes | 148 passed, 0 failed in 38 min 38 s on 15 cores beside up to six place-and-route runs | runs/test-suite.md, section 16 |

The figures of the models, the rate runs, the coverage and the four-state
run are those of ee1b753 and 6e2bee7, whose RTL and test cases give the
same results.

## 3 Not met and not run

Seed 1 of variant B misses tx_clk in round 5, on the verdict FIFO path of
runs/pnr-release.md, section 2. make check took 38 min 38 s
beside the place-and-route runs and 32 min 46 s on 15 cores at 449cd0b,
against the 25-minute limit (runs/test-suite.md, sections 15 and 16). The
release commit was not run through make results in one clone, as
section 1 describes, and no bitstream was loaded into a device. The
netlist run, the four-state run and the place-and-route runs shared the
machine, so their run times are not those of a run alone.
