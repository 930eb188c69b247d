# Release run of 6e2bee7

## 1 What was run

Commit 6e2bee7 holds the last RTL change before the release. It was cloned
twice onto this machine, each clone with an empty build folder, and the
release run was made from the two clones side by side:

    git clone <repository> r10 && cd r10
    taskset -c 8-14 make -k -j7 model rate gate fourstate coverage
    taskset -c N flow/pnr.sh A|B full S        # S = 1 to 4, one core each

    git clone <repository> r10c && cd r10c
    taskset -c 3,5,7 env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=<empty> bash .ci/run

The first command is make results without its last target, pnr-seeds,
whose eight runs were started by hand as that target starts them, so that
each could be given a core of its own. The second clone ran the CI entry
point, which installs the tools and runs make check. Synthesis started at
09:15 UTC, and the run was stopped at 14:40 UTC, at the end of the
working session.

## 2 Results

The results are given in the following table against their targets.

| Item | Target | Result | Record |
|---|---|---|---|
| Models (make model) | no error, under 5 min | pass; state pipeline 977,148 states in 54 s; load and commit model no error; placement model within 0.1% refused | runs/state-pipeline-model.md |
| Rate runs, 64 bytes, keyed secret | line rate served, no unexplained loss, probes under 2 µs | pass; A 8,928,400/s, worst probe 1,630.5 ns; B 11,904,800/s, worst probe 1,891.4 ns, bank 81.7% busy, 6.174 words per lookup, engine worst 86 state cycles | runs/rate-runs.md |
| Rate runs, mixed sizes up to 2,000 bytes | as above | pass; A 1,460,200/s, worst probe 1,509.8 ns; B 2,004,000/s, worst probe 1,727.9 ns | runs/rate-runs.md |
| Netlist run (make gate) | passes | pass; A 2,747 s, B 3,535 s | runs/gate-smoke.md |
| Four-state run (make fourstate) | no unknown control output | pass; A 1,139 µs in 3,445 s, B 8,039 µs in 10,009 s | runs/fourstate.md |
| Line coverage (make coverage) | 90% merged, every file 80% | 98.1% merged over 83 case runs (A 97.7%, B 97.0%), lowest rx_mac.v 84.9%; 275 min of wall time | runs/coverage.md |
| Variant A, seeds 1 to 4 | every clock and hold on the committed seed and one other | not met; seed 3 meets every clock and hold, seed 1 misses tx_clk (123.50 MHz), seed 4 state_clk (86.90 MHz), committed seed 2 stalled in legalisation | runs/pnr-release.md |
| Variant B, seeds 1 to 4 | as above | not met; no seed finished router1 in about 17,000 s (17,921 to 66,691 arcs left) | runs/pnr-release.md |
| make check | every test passes | not finished; 48 of 148 tests had ended on three shared cores at the stop, none failed | this record |

The figures of the models, the rate runs, the coverage and the four-state
run are the same as those of ee1b753, whose RTL is that of 6e2bee7. The
netlist and four-state runs took two to four times their times of
ee1b753 because they shared the machine with eight place and route runs.

## 3 Not met and not run

The release is not declared. Neither variant meets the release condition
of the committed seed and one other seed, and make check did not end in
the working session. Variant B did not route in its session. The stall of
the committed seed of variant A, the two missed paths of variant A and the
routing time of variant B are described in runs/pnr-release.md, sections
4 and 5. make check was not measured on 15 idle cores, because the eight
place and route runs held the machine for the whole session.

## 4 Changes after this run

The RTL changed after this run, in 138e944 (the tx_clk pairing compare
and the state_clk grant chain, both keeping every cycle) and in 2678b6a
(the registered ARP compare of the header parser), and the floorplan lets
the flip-flops of carry-chain and LUT-RAM clusters follow. The figures
above are those of 6e2bee7. make check passed on a clean clone of 138e944
(148 of 148 tests), and at 2678b6a it failed only the planted fault F13
and the check of the fault table, which the commit after it fixes
(runs/test-suite.md, section 12), and
the place-and-route rounds of both commits are recorded in
runs/pnr-release.md. The models, rate, netlist, four-state and coverage
runs were not repeated on 2678b6a, so a release run of the release commit
is still needed.
