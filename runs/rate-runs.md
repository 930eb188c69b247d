# Rate runs of both variants

## 1 Run

A rate run simulates the complete design (hcfw_top with its testbench
peers, SRAM model and SPI host, tests/tb) in Verilator at line rate on all
eight ports for a measured window of 10 ms, behind 1 ms of warm-up traffic,
with the connection table at 131,072 live entries. The frames are of 64
bytes, or of a seeded mix of 64 to 2,000 bytes (section 2.1), and the table
is hashed with a nonzero secret written by the host, or with the zero
secret of configuration (section 2.3). The runs are made with two make
targets outside CI:

    make rate
    make rate-zero-secret

`make rate` runs the checker's own test (section 5) and then four runs,

    python3 tests/rate/run_rate.py --variant A --measure-ms 10 --jobs 3 --no-build
    python3 tests/rate/run_rate.py --variant B --measure-ms 10 --jobs 3 --no-build
    python3 tests/rate/run_rate.py --variant A --sizes mixed --measure-ms 10 --jobs 3 --no-build
    python3 tests/rate/run_rate.py --variant B --sizes mixed --measure-ms 10 --jobs 3 --no-build

after one build of each variant (`--build-only`). `make rate-zero-secret`
runs the 64-byte runs with `--secret zero`, the runs of sections 6 to 12.
RATE_JOBS sets the build jobs and RATE_MS the window. With `make -j3` three
runs go side by side.

Each run builds the top-level testbench with tests/tb/build.sh and the probe
module tests/rate/rate_probe.sv bound into it (build/rate/obj-a, obj-b),
writes the stimulus, the table preload and the expected outcome of every
frame with tests/rate/rate_case.py (build/rate/a, b, a-mixed, b-mixed,
a-zero, b-zero), simulates, and checks the run with
tests/rate/rate_check.py. The checker prints one PASS or FAIL line per
check and writes its figures to rate_figures.json.

## 2 Stimulus

### 2.1 Ports

Every peer sends frames back to back for 11.15 ms, each at its own
clock. The peers are set to the limits of the tolerance, +100 ppm or
-100 ppm, without drift, so that every lookup port carries line rate at its
own clock and an egress port fed by a +100 ppm peer runs 70 ppm over its
transmit clock (reference oscillator at +30 ppm). The frames and the peer
offset of each port are given in the following table.

| Port | A role | A frames                         | A ppm | B role | B frames                         | B ppm |
|------|--------|----------------------------------|-------|--------|----------------------------------|-------|
| 0    | T0     | SYN and FIN of short connections | +100  | I0     | SYN and FIN of short connections | +100  |
| 1    | U0     | TCP by BYPASS, unknown keys      | -100  | O0     | SYN-ACK and RST replies          | -100  |
| 2    | P0     | SYN-ACK and RST replies          | +100  | I1     | SYN and FIN of short connections | -100  |
| 3    | C0     | UDP, no lookup                   | +100  | O1     | SYN-ACK and RST replies          | +100  |
| 4    | T1     | SYN and RST of one connection    | +100  | I2     | SYN and FIN of short connections | +100  |
| 5    | U1     | TCP by BYPASS, unknown keys      | -100  | O2     | SYN-ACK and RST replies          | -100  |
| 6    | P1     | probes and unknown keys          | -100  | I3     | SYN and RST of one connection    | -100  |
| 7    | C1     | UDP, no lookup                   | +100  | O3     | probes and unknown keys          | +100  |

A short connection takes four frames, SYN from inside, SYN-ACK from outside,
FIN from inside and RST from outside, 16 or 17 frame slots (about 11 µs)
apart. Every one of them changes the entry (open, ESTABLISHED, FIN_IN,
free) and writes its state word, which is the peak mix of the bank budget.
A new connection starts every second slot, so each peak port alternates
between frames of two connections, and the patterns leave slots empty only
in their first and last 33 µs. The rule image of variant A gives every TCP
frame from U a BYPASS action, so that U looks up on the clear path. The
image of variant B holds no rules. Both images forward by default on every
port, and the commit is needed in variant B because I drops until the first
commit.

The egress ports bound what can pass. In variant A, T receives from P and,
by BYPASS, from U, so only one of them can pass at line rate. U0 and U1
therefore send keys that are not in the table, and their lookups miss and
drop. The lookups of variant A are thus half peak-mix lookups with a state
write (T0, P0, T1) and half misses (U0, U1 and three quarters of P1). In
variant B every egress has one source, and seven of the eight ports write on
every lookup.

In a mixed-size run every frame slot takes one size from a seeded draw
(random.Random(2000 + the variant's character code)) with the weights of the
following table, and slot k has the same size on every port. Slot k
therefore starts at nearly the same time on every port, and the connection
patterns, the frame order of the model and the 16-slot distance between
the frames of a connection are those of the 64-byte runs. The small frames
of all ports also arrive together, which is the densest lookup burst the mix
can make.

| Size        | Weight | Reason                                                  |
|-------------|--------|---------------------------------------------------------|
| 64 bytes    | 7      | lookup peak, as in the 64-byte runs                     |
| 576 bytes   | 4      | common mid-size frame of traffic mixes                  |
| 1,500 bytes | 1      | large frame of common traffic mixes                     |
| 2,000 bytes | 1      | longest frame accepted (specification, section 2)       |

The mix averages 481 bytes a frame and 4,007 ns a slot. A 2,000-byte frame
fills the ingress buffer most and holds its egress longest. The slots end
at least 64 slots after the window, so the idle slots at the ends of the
connection patterns stay outside it. The line rate of lookups of a
mixed-size run is that of its own slots: the lookup ports (six in A, eight
in B) times the slots whose last byte falls in the window at the nominal
clock, at +100 ppm, per second of window.

### 2.2 Probes

Link 1 of variant A and segment 3 of variant B carry the probes. Their
outside port (P1, O3) sends unknown keys, whose lookups miss and drop, and in
every fourth slot a probe: an ACK of a preloaded ESTABLISHED entry of that
link or segment, each probe with its own entry. The inside port (T1, I3)
opens and resets its own connections without replies, so the trusted or
inside egress (T1, I3) carries only the probes, 4,146 in a 64-byte run, and
each probe finds it idle. The latency of a probe is taken from the last byte
on its ingress pins to the first byte after the preamble on its egress pins.

A slot of the probe port takes a probe only when its last byte comes after
the previous probe would have left the egress with the latency at the 2 µs
limit, that is at least 2 µs plus the previous probe's frame, preamble and
gap after the previous probe's last byte. Every fourth 64-byte slot meets
this with 14 ns to spare, so the 64-byte runs keep their probes. In a
mixed-size run a probe of 2,000 bytes holds off the probes of the next
17 µs, and about 590 probes are sent, of every size of the mix.

### 2.3 Table preload

The table is preloaded, not filled by traffic. 131,072 live entries with
random keys (80% TCP ESTABLISHED, 20% UDP OPEN, random link or segment,
random path in variant A) are placed as the state engine places an open: in
the primary bucket if it has a free way, else in the secondary if it has one
and the primary's overflow count is below 7, else the key is left out and
another is drawn. About 1,356 further entries, one per bucket, are placed in
the buckets that the sweep passes during the run, with a last-seen time
4,000 s old. They are expired, so the sweep frees them during warm-up and the
window, which is the expiry side of the churn. The opens and resets of the
traffic are the other side.

The preload is written after the scrubs and the rule commit, at the mark
`preload`, through the write task of the SRAM model (tests/sim/zbt_sram.v,
`store`), about 264,850 words with parity. In a keyed run the host first
writes the secret 6a09e667 bb67ae85 3c6ef372 a54ff53a to HASH_SECRET0 to
HASH_SECRET3 after the configuration scrub, reads the four words back,
writes 1 to SCRUB, reads STATUS with bit 2 set and polls STATUS until bit 2
is clear, as the host bring-up of the README does. The scrub that follows
latches the secret, so the run takes a second full scrub of about 5.9 ms
before the preload. The buckets of every preloaded key are taken from the
reference model's keyed hash (tests/refmodel/hashing.py, `buckets`) with
that secret. In a zero-secret run the secret is the value from
configuration, which the configuration scrub latched. Live entries carry
last seen 32,767 (second -1), so their age is 0 or 1 s whichever side of
the phase their bucket lies.

Two preload hits check the preload through the design. Between the preload
and the traffic, the probe port sends an ACK of a preloaded entry in its
primary bucket and one of an entry in its secondary bucket, 1.0 and 2.5 µs
after the mark. In a keyed run both buckets of each key differ from those
of the zero secret. A hit is forwarded only if the design's keyed hash puts
the key where the preload did, so a preload under another secret fails the
secret check instead of measuring misses (section 5). The state engine's
live count (TABLE_STATUS [17:0]) does not see the preload. It counts opens
less frees from the scrub on, modulo 2^18, so after the run it reads the
change of the table and wraps below zero when the sweep has freed more
preloaded entries than the traffic left open.

## 3 Comparison with the reference model

The timeline model of the reference model (tests/refmodel/product.py) copies
and sorts the whole table for every frame. With the 131,072 preloaded
entries it took 1.13 s per frame (40 frames in 45.1 s), about 41 h for the
132,500 frames of a run, and it stops on every open whose buckets are full
(it does not decide moves or the stash). The rate checker therefore uses
tests/rate/rate_model.py, which applies the reference model's own parser,
rule search, verdict map, connection key and TCP state rules to a plain
table, frame by frame in slot order. This is exact for these runs, because
the frames of one connection are at least 10.75 µs apart, no host event
falls inside the traffic, no entry that the traffic touches reaches its
idle time, and no open is expected to be refused. A refused open shows as
a difference.

The checks of rate_check.py are listed in the following table.

| Check       | Fails when                                                                                                      |
|-------------|-----------------------------------------------------------------------------------------------------------------|
| simulation  | the run did not reach its end, or any %Error (SRAM model checks included)                                       |
| preload     | the probe log does not show the preload with the expected number of words                                       |
| setup       | VERSION is not the variant, the commit was not acknowledged, a poll timed out                                   |
| secret      | the secret did not read back, its scrub was not seen to start and end, or a preload hit was not forwarded       |
| line_rate   | a port was busy less than 99.9% of the window, or the frame sizes sent differ from the run's mix                |
| outcomes    | a frame was not sent, left a port the model does not give, or was not forwarded                                 |
| order       | an egress port sent the frames of one ingress port out of arrival order                                         |
| counters    | a port counter, or a global counter other than moves and expired, differs from the model                        |
| latency     | a probe was lost, took 2 µs or more, or a frame other than a probe or hit left the probe egress                 |
| lookup_rate | fewer lookups were served than offered in the window less 64, or fewer than 99.9% of the line rate were offered |
| figures     | a figure of the probe log is missing or inconsistent, or the window is short                                    |

The global counter of expired entries is checked against the preloaded
expired entries (0 to their number), and moves are reported only. The
global scrub count must be 2 in a keyed run and 1 in a zero-secret run. A
port is busy from the first preamble byte of a frame to the end of the
12-byte gap after it.

## 4 Probes of internal nets

The probe module is bound into hcfw_tb and reads the following nets of
hcfw_top, all in the state domain.

| Net                                    | Figure                                              |
|----------------------------------------|-----------------------------------------------------|
| sram_command_valid, sram_command_write | bank cycles: read, write, idle, idle after a write  |
| state_req_valid, state_req_ready       | lookups taken from the request FIFO                 |
| state_req_data[175:161] (tag)          | start of the engine latency of a lookup             |
| res_valid_state, res_ready_state       | lookups served (results written to the result FIFO) |
| res_data_state[23:9] (tag)             | end of the engine latency of a lookup               |
| stash_entries_state                    | stash occupancy, peak and trace                     |
| live_entries_state                     | live count at the window edges                      |

The state engine issues one command per state cycle or none, so the three
cycle counts add up to the cycles of the window. The bank efficiency is the
share of accesses in the cycles that were not idle for want of work: reads
and writes over reads, writes and idle cycles directly after a write. Idle
cycles after a write include every turnaround cycle and are an upper bound
of the turnaround cost. The probe module also writes a bank trace of reads,
writes and stash occupancy per 128 state cycles (rate_bank.log), every
change of the stash occupancy (rate_stash.log) and every lookup slower than
45 state cycles (rate_slow.log).

## 5 Checker test

The checker is tested by tests/rate/test_rate_check.py (`make
rate-check-test`, the first step of `make rate`). It generates a short
variant A case (50 µs of warm-up, a 40 µs window), writes the run files
that a correct design would leave (every frame where the model sends it,
900 ns probe latency, the model's counters), and checks that every check
passes. It then plants one error per check in a copy and requires that
exactly that check fails. Its output in the make run at commit a779e64
(section 6) is given below. Section 13.2 gives the output of the test as
extended for the secret and line_rate checks.

    clean run: every check passes
    planted simulation   -> fails simulation                     PASS
    planted preload      -> fails preload                        PASS
    planted setup        -> fails setup                          PASS
    planted outcomes     -> fails outcomes                       PASS
    planted order        -> fails order                          PASS
    planted counters     -> fails counters                       PASS
    planted latency      -> fails latency                        PASS
    planted lookup_rate  -> fails lookup_rate                    PASS
    planted figures      -> fails figures                        PASS
    PASS

The planted errors are an SRAM model error line without the end of the run,
two preload words missing, a NACK of the commit, a frame missing from P0's
egress, two frames of T0 swapped on P0, a drop_late count on port 0, a probe
1.2 µs late, 100 lookups fewer served, and the stash line missing from the
probe log.

## 6 Results

The runs of revision 2 of the state engine were made at commit a779e64 from
an empty build/rate folder, both variants side by side with one build job
each:

    rm -rf build/rate
    make -k -j2 rate RATE_JOBS=1

The make run ended with rate-a passing and rate-b failing (section 7).
Earlier runs of the design of commit d87d662 (the state engine as first
merged, before the last changes to state_maintenance, state_engine and
state_decide) gave the same figures to the last digit in both variants.

The first state engine was run for variant A only, at commit 33a711b (the
design at 6aad945 with the rate harness), because the testbench then built
variant A alone. Each simulation took 14 to 16 min for 17.9 ms (A) and
19.8 ms (B) of simulated time when run alone, and 34 to 35 min when both
ran side by side on the loaded machine. The figures of the 10 ms window are
given in the following table.

| Figure                                | A, first engine | A, revision 2  | B, revision 2  | Limit or target               |
|---------------------------------------|-----------------|----------------|----------------|-------------------------------|
| lookups offered in the window         | 89,289          | 89,289         | 119,052        |                               |
| lookups served per second             | 8,248,900       | 8,928,500      | 11,904,600     | 8,929,464 (A), 11,905,952 (B) |
| frames lost that the model forwards   | 7,671           | 0              | 4              | 0                             |
| frames forwarded that the model drops | 0               | 0              | 0              | 0                             |
| bank read cycles                      | 247,961         | 467,896        | 638,000        |                               |
| bank write cycles                     | 63,584          | 69,763         | 143,829        |                               |
| bank idle cycles                      | 588,482         | 362,368        | 118,198        |                               |
| of which directly after a write       | 57,895          | 40,488         | 58,113         |                               |
| bank busy share                       | 34.6%           | 59.7%          | 86.9%          |                               |
| bank efficiency                       | 84.3%           | 93.0%          | 93.1%          | 70% assumed                   |
| bank words per lookup served          | 3.777           | 6.022          | 6.567          | 4.568 budgeted                |
| stash peak occupancy                  | no stash        | 8              | 16             | 16 entries                    |
| opens refused (table or stash full)   | 132             | 0              | 5              | 0                             |
| probes forwarded                      | 3,847 of 4,146  | 4,146 of 4,146 | 4,146 of 4,146 | all                           |
| probe latency, worst                  | 17,403.6 ns     | 1,641.4 ns     | 2,303.8 ns     | 2,000 ns                      |
| probe latency, 99.99th percentile     | 17,403.6 ns     | 1,641.4 ns     | 2,303.8 ns     | 2,000 ns                      |
| probe latency, mean                   | 14,726.6 ns     | 1,266.4 ns     | 1,423.4 ns     |                               |
| engine latency, mean (state cycles)   | 36.3            | 31.4           | 37.4           |                               |
| engine latency, worst (state cycles)  | 90              | 101            | 104            |                               |

The window holds 900,027 state cycles in each run (90.003 MHz in the
simulation). The 99.99th percentile is taken by nearest rank, so with 4,146
probes it is the worst probe. The opens refused are global counter 1 at the
end of the run, the lost frames come from the per-frame comparison, and
every other figure comes from the probe module.

## 7 Causes and fixes

The first state engine did not keep up with variant A. It served 8,248,900
lookups per second against 8,929,464 offered, with only 34.6% of the bank
busy, so the four in-flight slots and not the bank set the rate, as the
budget of the first build predicted (at most 8.67M hits in P per second).
Requests backed up into the header FIFOs, 1,216 to 1,271 frames of every
port were dropped as buffer full, probes waited 14.7 µs on average, and 132
opens were refused while the single move job was busy. Revision 2 of the
state engine (16 slots, the result ahead of the write-back, the stash,
stepped migration and grouped writes) is the fix. Variant A then passes
every check, with 59.7% of the bank busy and a worst probe of 1,641.4 ns.

Variant B at revision 2 serves its line rate and forwards every frame in
order, but misses two targets. Both misses stay listed.

Five opens were refused with the stash full. The stash took 3,028 entries
in the window, 302,800 per second or 9% of the 3.3M opens per second, which
is the share of opens that find both buckets full at this load. Entries left
at the same rate. A migration job starts only after a sweep job, at most
131,072 per second, so at least 56% of the stash entries were freed in the
stash by the RST of their own connection, 32.9 µs after the open. The
occupancy therefore follows the arrivals and the connection lifetime. Its
mean over the window was 6.33 entries, and it stood at 16 for 0.17% of the
window (rate_stash.log). Two of the refused opens were peak connections of
segments 0 and 1, whose SYN-ACK and RST were then dropped with reason
NO_STATE, the 4 lost frames. The other three were SYN and RST pairs of I3,
which pass without an entry, so only the opens and closed counters differ.

Seven probes took 2 µs or more, the worst 2,303.8 ns. The bank was 86.9%
busy over the window at 6.567 words per lookup served (5.36 reads and 1.21
writes), against the 4.568 words of the specification's budget, because a
bucket is read as a group of four words and every lookup reads at least
one group. With 58,113 idle cycles after writes (one per 2.47 writes) the
bank was free for want of work in only 6.7% of the cycles. The bank trace
(rate_bank.log, 128 cycles a line) shows 13.3% of the intervals at 95%
busy or more. The 6 lookups that took over 90 state cycles all fell in such
intervals (mean 95.8% busy), and the 164 over 75 cycles in intervals of
85.2% or more. The mean engine latency was 37.4 state cycles and 26,408
lookups (22%) took more than 45. The probe latency misses therefore come
from bank saturation at the peak mix. No fix was made in this run record.

## 8 Rerun after the review fixes

Both variants were run again with the same command on commit 4322908, which
adds the fixes of design review R43, R45 and R47 to the state engine: write
bursts on the four-write trigger wait for a pending read group, a step reads
P and S as one group of eight, a lookup waits per bucket, migrations run back
to back while no sweep job is due, and sweep and migration jobs alternate
while both wait. The figures are given in the following table beside the
revision 2 runs of section 6.

| Figure                                | A, revision 2 | A, 4322908 | B, revision 2 | B, 4322908 | Target            |
|---------------------------------------|---------------|------------|---------------|------------|-------------------|
| lookups served per second             | 8,928,500     | 8,928,500  | 11,904,600    | 11,904,800 | line rate         |
| frames lost that the model forwards   | 0             | 0          | 4             | 0          | 0                 |
| opens refused (table or stash full)   | 0             | 0          | 5             | 0          | 0                 |
| stash peak occupancy, window          | 8             | 4          | 16            | 12         | 16 entries        |
| bank busy share                       | 59.7%         | 61.2%      | 86.9%         | 93.6%      |                   |
| bank efficiency                       | 93.0%         | 92.9%      | 93.1%         | 95.7%      | 70% assumed       |
| bank words per lookup served          | 6.022         | 6.174      | 6.567         | 7.075      | 4.568 budgeted    |
| probe latency, worst                  | 1,641.4 ns    | 1,673.4 ns | 2,303.8 ns    | 2,367.2 ns | 2,000 ns          |
| probes at or over 2 µs                | 0             | 0          | 7             | 22         | 0                 |
| probe latency, mean                   | 1,266.4 ns    | 1,267.3 ns | 1,423.4 ns    | 1,467.4 ns |                   |
| engine latency, mean (state cycles)   | 31.4          | 31.5       | 37.4          | 41.6       |                   |
| engine latency, worst (state cycles)  | 101           | 78         | 104           | 113        |                   |

Lines from the checker of the variant B rerun:

    frames: 132432 sent, 119986 received, 119986 forwarded by the model, 0 lost, 0 unexpected
    probe latency over 4146 of 4146 probes: worst 2367.2 ns, 99.99th percentile 2367.2 ns, mean 1467.4 ns, 22 at or over the limit of 2000 ns
    bank: 686020 reads, 156280 writes, 57727 idle of which 38085 after a write; busy 93.6%, efficiency 95.7%, 7.075 words per lookup
    CHECK outcomes     PASS
    CHECK latency      FAIL

The migration fixes removed the refused opens and the lost frames of
variant B, and variant A passes every check again. The probe latency of
variant B became worse. The steps now read eight words each and the stash
drains several times faster, so the bank carries 7.075 words per lookup and
is 93.6% busy, and a probe that meets a saturated stretch of the bank waits
longer. Fewer words per lookup are the fix, by reading the state words of a
bucket first and a key word only on a fingerprint match (design review R44),
which costs a dependent read in every hit and was not built.

## 9 Rerun with short read groups

Both variants were run again with the same command (`make -j2 rate`, 31 min
32 s) on commit 59ce88a, which reads the state words of a bucket first and
shortens a read group to those two words when other work waits at the bank,
followed by a key group of the candidate ways only (specification, section
5.4, design review R44). The figures are given in the following table beside
the runs of commit 4322908.

| Figure                                | A, 4322908 | A, 59ce88a | B, 4322908 | B, 59ce88a | Target            |
|---------------------------------------|------------|------------|------------|------------|-------------------|
| lookups served per second             | 8,928,500  | 8,928,500  | 11,904,800 | 11,904,400 | line rate         |
| frames lost that the model forwards   | 0          | 0          | 0          | 0          | 0                 |
| opens refused (table or stash full)   | 0          | 0          | 0          | 0          | 0                 |
| stash peak occupancy, window          | 4          | 4          | 12         | 10         | 16 entries        |
| bank busy share                       | 61.2%      | 58.9%      | 93.6%      | 81.2%      |                   |
| bank efficiency                       | 92.9%      | 92.5%      | 95.7%      | 91.5%      | 70% assumed       |
| bank words per lookup served          | 6.174      | 5.933      | 7.075      | 6.142      | 4.568 budgeted    |
| probe latency, worst                  | 1,673.4 ns | 1,706.8 ns | 2,367.2 ns | 1,935.9 ns | 2,000 ns          |
| probes at or over 2 µs                | 0          | 0          | 22         | 0          | 0                 |
| probe latency, mean                   | 1,267.3 ns | 1,282.2 ns | 1,467.4 ns | 1,388.9 ns |                   |
| engine latency, mean (state cycles)   | 31.5       | 31.4       | 41.6       | 37.2       |                   |
| engine latency, worst (state cycles)  | 78         | 67         | 113        | 81         |                   |

Lines from the checker of the variant B rerun:

    frames: 132432 sent, 119986 received, 119986 forwarded by the model, 0 lost, 0 unexpected
    probe latency over 4146 of 4146 probes: worst 1935.9 ns, 99.99th percentile 1935.9 ns, mean 1388.9 ns, 0 at or over the limit of 2000 ns
    bank: 573265 reads, 157920 writes, 168842 idle of which 68218 after a write; busy 81.2%, efficiency 91.5%, 6.142 words per lookup
    CHECK latency      PASS

Every check passes in both variants. The short groups take variant B from
7.075 to 6.142 words per lookup and its bank from 93.6% to 81.2% busy, so a
probe no longer meets a saturated stretch of the bank, and the worst probe
falls from 2,367.2 ns to 1,935.9 ns, 64.1 ns inside the limit. Variant A
gains less, because its bank is idle often enough that most groups stay
four words long. The words per lookup remain above the 4.568 budgeted for
word-by-word reads, because a group is shortened only when other work is
waiting at its start.

The run was made on 59ce88a. The commits after it up to the merge retime
the decision launch and the wait flags of the state engine without a change
of its cycle behaviour in the unit tests, and the rate runs were not
repeated on them.

## 10 Rerun on the retimed state engine

Both variants were run again on commit 5df78a7, which holds the retiming
commits of the state engine after 59ce88a, the registered fanout copies of
the domain resets and the tx snapshot, and the unreset drive toggle of the
SRAM data pins. The two variants ran side by side on two cores, beside
eight place-and-route runs:

    python3 tests/rate/test_rate_check.py
    python3 tests/rate/run_rate.py --variant A --measure-ms 10 --jobs 3
    python3 tests/rate/run_rate.py --variant B --measure-ms 10 --jobs 3

The simulations took 1,023 s (A) and 1,126 s (B). Every check passes in
both variants. The figures are given in the following table beside those
of 59ce88a.

| Figure                                | A, 59ce88a | A, 5df78a7 | B, 59ce88a | B, 5df78a7 | Target            |
|---------------------------------------|------------|------------|------------|------------|-------------------|
| lookups served per second             | 8,928,500  | 8,928,500  | 11,904,400 | 11,904,400 | line rate         |
| frames lost that the model forwards   | 0          | 0          | 0          | 0          | 0                 |
| opens refused (table or stash full)   | 0          | 0          | 0          | 0          | 0                 |
| stash peak occupancy, window          | 4          | 4          | 10         | 10         | 16 entries        |
| bank busy share                       | 58.9%      | 58.9%      | 81.2%      | 81.2%      |                   |
| bank efficiency                       | 92.5%      | 92.5%      | 91.5%      | 91.5%      | 70% assumed       |
| bank words per lookup served          | 5.933      | 5.933      | 6.142      | 6.142      | 4.568 budgeted    |
| probe latency, worst                  | 1,706.8 ns | 1,698.8 ns | 1,935.9 ns | 1,943.9 ns | 2,000 ns          |
| probes at or over 2 µs                | 0          | 0          | 0          | 0          | 0                 |
| probe latency, mean                   | 1,282.2 ns | 1,282.3 ns | 1,388.9 ns | 1,388.9 ns |                   |
| engine latency, mean (state cycles)   | 31.4       | 31.4       | 37.2       | 37.2       |                   |
| engine latency, worst (state cycles)  | 67         | 67         | 81         | 81         |                   |

Lines from the checker of the variant B rerun:

    frames: 132432 sent, 119986 received, 119986 forwarded by the model, 0 lost, 0 unexpected
    probe latency over 4146 of 4146 probes: worst 1943.9 ns, 99.99th percentile 1943.9 ns, mean 1388.9 ns, 0 at or over the limit of 2000 ns
    bank: 573265 reads, 157920 writes, 168842 idle of which 68218 after a write; busy 81.2%, efficiency 91.5%, 6.142 words per lookup

The bank and state engine figures are unchanged to the last digit, which
agrees with the unit tests: the retiming keeps the cycle behaviour of the
engine. The probe latencies move by up to 8 ns. The extra cycle of the
fanout copies shifts the release of the tx, core and state domains against
the stimulus, which would explain it, but the shift was not traced. The
worst probe of variant B is 56.1 ns inside the limit.

## 11 Rerun on the read-back chain revision

Both variants were run again on commit efc8777, which adds the rule
read-back chain and the group copies of the rule engines, the registered
descriptor of the ingress buffers, the side-by-side search of the verdict
order unit, the L4 capture of the parser and the state bank changes of
65bfd8d and efc8777. They ran one after the other on six cores beside six
place-and-route runs (`make rate`). The simulations took 947 s (A) and
1,034 s (B), and every check passes in both variants.

Every figure of the table of section 10 is unchanged to the last digit in
both variants: 8,928,500 and 11,904,400 lookups served per second, no frame
lost, no open refused, bank busy 58.9% and 81.2%, efficiency 92.5% and 91.5%,
5.933 and 6.142 words per lookup, worst probes 1,698.8 ns and 1,943.9 ns,
engine latency worst 67 and 81 state cycles. The registered descriptor adds
a tx cycle between the frame end and the read side, which is hidden behind
the verdict of every frame. Lines from the checker of the variant B run:

    frames: 132432 sent, 119986 received, 119986 forwarded by the model, 0 lost, 0 unexpected
    probe latency over 4146 of 4146 probes: worst 1943.9 ns, 99.99th percentile 1943.9 ns, mean 1388.9 ns, 0 at or over the limit of 2000 ns
    bank: 573265 reads, 157920 writes, 168842 idle of which 68218 after a write; busy 81.2%, efficiency 91.5%, 6.142 words per lookup

## 12 Rerun on the final revision

Both variants were run again on commit 2dec85a, the final RTL of the
release, which adds two cycles to the verdict path. The verdict order unit
takes each request into a holding register before it accepts it, one core
cycle, and the stream queue head of each ingress buffer is read in two tx
cycles, one more than before. The runs were made from an export of the
commit (git archive), side by side on one core beside other simulations
and place-and-route runs, with the commands of section 10 and one build
job:

    python3 tests/rate/test_rate_check.py
    python3 tests/rate/run_rate.py --variant A --measure-ms 10 --jobs 1
    python3 tests/rate/run_rate.py --variant B --measure-ms 10 --jobs 1

The simulations took 4,970 s (A) and 6,111 s (B). Every check passes in
both variants. The figures are given in the following table beside those of
efc8777 (section 11).

| Figure                                | A, efc8777 | A, 2dec85a | B, efc8777 | B, 2dec85a | Target            |
|---------------------------------------|------------|------------|------------|------------|-------------------|
| lookups served per second             | 8,928,500  | 8,928,500  | 11,904,400 | 11,904,500 | line rate         |
| frames lost that the model forwards   | 0          | 0          | 0          | 0          | 0                 |
| opens refused (table or stash full)   | 0          | 0          | 0          | 0          | 0                 |
| stash peak occupancy, window          | 4          | 4          | 10         | 10         | 16 entries        |
| bank busy share                       | 58.9%      | 58.9%      | 81.2%      | 81.2%      |                   |
| bank efficiency                       | 92.5%      | 92.5%      | 91.5%      | 91.5%      | 70% assumed       |
| bank words per lookup served          | 5.933      | 5.934      | 6.142      | 6.141      | 4.568 budgeted    |
| probe latency, worst                  | 1,698.8 ns | 1,730.8 ns | 1,943.9 ns | 1,943.9 ns | 2,000 ns          |
| probes at or over 2 µs                | 0          | 0          | 0          | 0          | 0                 |
| probe latency, mean                   | 1,282.3 ns | 1,300.6 ns | 1,388.9 ns | 1,407.4 ns |                   |
| engine latency, mean (state cycles)   | 31.4       | 31.4       | 37.2       | 37.2       |                   |
| engine latency, worst (state cycles)  | 67         | 67         | 81         | 81         |                   |

The mean probe latency rises by 18.3 ns (A) and 18.5 ns (B), the 10 ns of
the holding register and the 8 ns of the second queue read. The worst
probe of variant A rises by 32.0 ns, and the worst of variant B is another
probe at the same 1,943.9 ns, 56.1 ns inside the limit. The state engine
figures are unchanged, and the bank figures move in the last digit. The
later verdicts shift the release of buffer space against the stimulus,
which would explain it, but the shift was not traced. Lines from the
checker of the variant B run:

    frames: 132432 sent, 119986 received, 119986 forwarded by the model, 0 lost, 0 unexpected
    probe latency over 4146 of 4146 probes: worst 1943.9 ns, 99.99th percentile 1943.9 ns, mean 1407.4 ns, 0 at or over the limit of 2000 ns
    bank: 573143 reads, 157896 writes, 168988 idle of which 68096 after a write; busy 81.2%, efficiency 91.5%, 6.141 words per lookup
    state engine latency: mean 37.2, worst 81 state cycles, 15023 lookups over 45

The engine latency of variant B has a tail at this load. In the window 12
lookups took 70 state cycles or more and 5 took 76 or more (rate_slow.log).
The probes are 3.5% of the lookups, and none of them met such a lookup
time together with a long wait in its rule engine. Specification section
10.4 shows that such a coincidence leaves the egress later than 2 µs, so
the passing latency check of the rate runs does not show that the limit
holds at the peak mix.

## 13 Runs with a keyed secret and mixed frame sizes

### 13.1 Runs

The runs of sections 6 to 12 hashed the table with the zero secret and sent
64-byte frames only. The harness now writes a nonzero secret through the
host registers and scrubs before the preload, hashes the preload under that
secret and checks two preload hits through the design (section 2.3), and
adds one run per variant with mixed frame sizes up to 2,000 bytes (section
2.1). The zero-secret 64-byte runs are kept as `make rate-zero-secret` and
were repeated on the same RTL for comparison.

The six runs were made on the RTL of commit 081b9fd, which registers the
parser capture windows, holds the ingress stream slots in registers and
takes the state bank group word from the wants outside a group. It was
merged into the branch of the rate harness as 3c198b4, and both testbenches
were built there (`run_rate.py --build-only`, 68 s for variant A with three
jobs). The runs a, b and b-mixed were made at 5018d0c and the runs a-mixed,
a-zero and b-zero at ba3ebc0, which differs from 5018d0c in the checker
only (section 13.2). Three runs went side by side at a time on three cores
at nice 5, beside eight place-and-route runs and other simulations, with
the machine at a load of about 17 on 15 cores:

    python3 tests/rate/run_rate.py --variant A --sizes 64 --measure-ms 10 --jobs 3 --no-build
    python3 tests/rate/run_rate.py --variant B --sizes 64 --measure-ms 10 --jobs 3 --no-build
    python3 tests/rate/run_rate.py --variant B --sizes mixed --measure-ms 10 --jobs 3 --no-build
    python3 tests/rate/run_rate.py --variant A --sizes mixed --secret keyed --measure-ms 10 --jobs 3 --no-build
    python3 tests/rate/run_rate.py --variant A --sizes 64 --secret zero --measure-ms 10 --jobs 3 --no-build
    python3 tests/rate/run_rate.py --variant B --sizes 64 --secret zero --measure-ms 10 --jobs 3 --no-build

These are the steps of `make -j3 rate` and `make -j3 rate-zero-secret`
after the builds. Run a failed the line_rate check of 5018d0c, a fault of
the check (section 13.2). Every check passes in all six runs with the
checker of ba3ebc0, and again with that of 81fc486. The keyed runs take a
second scrub and reach the end of the script at 24.0 ms (A) and 25.9 ms
(B) of simulated time, against 17.9 and 19.8 ms without it.

Main was merged once more as 3400ae8, which adds testbench and reference
model changes but no RTL change after 081b9fd. The four runs of `make rate`
were repeated there with newly built testbenches, with the commands above
and `--folder build/rate/<run>-m`. Every check passes, and every figure of
rate_figures.json and every egress log is the same as in the first runs.
The simulations took 1,296 s (a), 1,400 s (b), 1,352 s (a-mixed) and
1,458 s (b-mixed) on a less loaded machine.

### 13.2 Checker

The checker has two new checks, secret and line_rate (section 3). In the
first run, a, line_rate failed on every port at 99.403% to 99.406% busy. The
peer logs the first byte of a frame at the rising edge of its clock, half a
byte after the byte starts, and the check counted from there to the end of
the gap after the logged last byte, 4 ns short in every frame, 4 ns of
672 ns at 64 bytes. The check now counts the length of frame, preamble and
gap at the nominal clock from the logged first byte (ba3ebc0), and the
checker test logs the first byte half a byte in, as the peer does. The
ports of every run are then at least 99.990% busy. That is back to back
for a peer at -100 ppm, whose bytes take 100 ppm longer than the nominal
byte time that the check counts. The other checks of run a passed in both versions.

The test now writes two clean runs, the keyed 64-byte run of variant A and
a zero-secret mixed-size run of variant B (250 µs of warm-up, since the
mixed sizes stretch the idle slots at the pattern starts), both with a
window of 60 slots of 64 bytes. It plants 13 errors, each of which must
fail exactly the checks given: a secret word read back wrong, the hit of
the entry in its secondary bucket missing from the probe egress as under a
preload of another secret (outcomes and secret), port 3 pausing 20 µs in
the window, and a mix that leaves out the 64-byte frames that were sent
(line_rate). Its output at 81fc486 is given below.

    clean A, keyed secret, 64 bytes: every check passes
    clean B, zero secret, mixed sizes: every check passes
    planted simulation   -> fails simulation                     PASS
    planted preload      -> fails preload                        PASS
    planted setup        -> fails setup                          PASS
    planted secret       -> fails secret                         PASS
    planted secret_hit   -> fails outcomes, secret               PASS
    planted line_rate    -> fails line_rate                      PASS
    planted sizes        -> fails line_rate                      PASS
    planted outcomes     -> fails outcomes                       PASS
    planted order        -> fails order                          PASS
    planted counters     -> fails counters                       PASS
    planted latency      -> fails latency                        PASS
    planted lookup_rate  -> fails lookup_rate                    PASS
    planted figures      -> fails figures                        PASS
    PASS

The secret check was also seen to fail through the design. A short keyed
run of variant A at ba3ebc0 took its preload hashed under the zero secret
while the design hashed with the keyed one:

    python3 tests/rate/run_rate.py --variant A --zero-preload --measure-ms 0.2 --warmup-ms 0.3 --jobs 1 --no-build --folder build/rate/a-zero-preload

It simulated 13.7 ms in 708 s. Both hits and all 240 probes were dropped
with reason NO_STATE, and the secret check failed with the following lines,
besides the outcomes, counters and latency checks:

    ERROR secret: hit 1 of the entry in primary bucket 93905 left on no port, model port 4, so the design does not hash its key there
    ERROR secret: hit 2 of the entry in secondary bucket 6674 left on no port, model port 4, so the design does not hash its key there
    CHECK secret       FAIL

The line_rate and lookup_rate checks failed as well, for another reason.
The counter snapshot at the start of the window reads 136 words over SPI,
which takes 383 µs, so the window of 200 µs ended 383 µs after its start
and ran past the end of the traffic. The window of the 10 ms runs is not
affected. run_rate.py now refuses a window shorter than the counter reads
at its start, which the rate case gives as measure_reads_ns.

### 13.3 Results

The figures of the 10 ms window are given in the following table. The line
rate of the mixed-size runs is that of their own slots (section 2.1).

| Figure                                | A, 64 B     | B, 64 B     | A, mixed    | B, mixed    | A, 64 B, zero | B, 64 B, zero | Target      |
|---------------------------------------|-------------|-------------|-------------|-------------|---------------|---------------|-------------|
| hash secret                           | keyed       | keyed       | keyed       | keyed       | zero          | zero          |             |
| line rate of lookups per second       | 8,929,464   | 11,905,952  | 1,459,946   | 2,004,200   | 8,929,464     | 11,905,952    |             |
| lookups offered per second            | 8,928,900   | 11,905,200  | 1,459,500   | 2,004,000   | 8,928,900     | 11,905,200    | line rate   |
| lookups served per second             | 8,928,400   | 11,904,800  | 1,460,200   | 2,004,000   | 8,928,500     | 11,904,500    | offered     |
| frames lost that the model forwards   | 0           | 0           | 0           | 0           | 0             | 0             | 0           |
| frames forwarded that the model drops | 0           | 0           | 0           | 0           | 0             | 0             | 0           |
| opens refused (table or stash full)   | 0           | 0           | 0           | 0           | 0             | 0             | 0           |
| preload hits forwarded                | 2 of 2      | 2 of 2      | 2 of 2      | 2 of 2      | 2 of 2        | 2 of 2        | all         |
| probes forwarded                      | 4,146       | 4,146       | 592         | 596         | 4,146         | 4,146         | all         |
| probe latency, worst                  | 1,735.6 ns  | 1,947.6 ns  | 1,629.7 ns  | 1,688.9 ns  | 1,745.3 ns    | 1,952.6 ns    | 2,000 ns    |
| probe latency, 99.9th percentile      | 1,711.6 ns  | 1,891.4 ns  | 1,629.7 ns  | 1,688.9 ns  | 1,705.8 ns    | 1,889.4 ns    | 2,000 ns    |
| probe latency, mean                   | 1,297.1 ns  | 1,407.0 ns  | 1,245.3 ns  | 1,279.9 ns  | 1,300.8 ns    | 1,406.7 ns    |             |
| probes at or over 2 µs                | 0           | 0           | 0           | 0           | 0             | 0             | 0           |
| bank busy share                       | 58.8%       | 81.3%       | 11.3%       | 16.4%       | 58.9%         | 81.2%         |             |
| bank efficiency                       | 92.6%       | 91.5%       | 92.5%       | 89.6%       | 92.5%         | 91.5%         | 70% assumed |
| bank words per lookup served          | 5.926       | 6.144       | 6.991       | 7.365       | 5.935         | 6.142         |             |
| stash peak occupancy, window          | 7           | 12          | 3           | 4           | 4             | 10            | 16 entries  |
| engine latency, mean (state cycles)   | 31.4        | 37.3        | 30.2        | 34.2        | 31.4          | 37.2          |             |
| engine latency, worst (state cycles)  | 68          | 87          | 63          | 71          | 67            | 81            |             |
| least busy port in the window         | 99.990%     | 99.990%     | 99.990%     | 99.990%     | 99.990%       | 99.990%       | 99.9%       |
| simulation time                       | 2,155 s     | 2,344 s     | 2,081 s     | 2,468 s     | 1,637 s       | 1,846 s       |             |

The lookups offered count the lookup frames whose last byte falls in the
window, and the lookups served count the results written in it, so a
mixed-size run can serve a few more than it was offered. With 592 and 596
probes the 99.9th percentile by nearest rank is the worst probe. Lines from
the checker of the keyed 64-byte run of variant B:

    frames: 132434 sent, 119988 received, 119988 forwarded by the model, 0 lost, 0 unexpected
    line rate: least busy port 99.990% of the window; frames sent by size: 64 bytes 132432
    probe latency over 4146 of 4146 probes: worst 1947.6 ns, 99.99th percentile 1947.6 ns, mean 1407.0 ns, 0 at or over the limit of 2000 ns
    probe latency 99.9th percentile 1891.4 ns
    bank: 573807 reads, 157655 writes, 168565 idle of which 67632 after a write; busy 81.3%, efficiency 91.5%, 6.144 words per lookup
    lookups: 119052 offered, 119048 requests taken, 119048 served, 11904800 served per second, line rate 11905952
    state engine latency: mean 37.3, worst 87 state cycles, 15304 lookups over 45

and of the mixed-size run of variant B:

    frames: 22114 sent, 19908 received, 19908 forwarded by the model, 0 lost, 0 unexpected
    line rate: least busy port 99.990% of the window; frames sent by size: 64 bytes 11966, 576 bytes 6722, 1500 bytes 1700, 2000 bytes 1724
    probe latency over 596 of 596 probes: worst 1688.9 ns, 99.99th percentile 1688.9 ns, mean 1279.9 ns, 0 at or over the limit of 2000 ns
    bank: 119972 reads, 27616 writes, 752439 idle of which 17060 after a write; busy 16.4%, efficiency 89.6%, 7.365 words per lookup
    lookups: 20040 offered, 20040 requests taken, 20040 served, 2004000 served per second, line rate 2004200

The probe latency of the mixed-size runs by probe size is given in the
following table, taken from the run files with the checker's own readers.

| Probe size  | A probes | A worst    | A mean     | B probes | B worst    | B mean     |
|-------------|----------|------------|------------|----------|------------|------------|
| 64 bytes    | 296      | 1,605.8 ns | 1,245.7 ns | 302      | 1,688.9 ns | 1,309.1 ns |
| 576 bytes   | 190      | 1,629.7 ns | 1,248.7 ns | 195      | 1,682.1 ns | 1,250.3 ns |
| 1,500 bytes | 52       | 1,484.9 ns | 1,236.5 ns | 45       | 1,550.2 ns | 1,254.8 ns |
| 2,000 bytes | 54       | 1,454.3 ns | 1,239.0 ns | 54       | 1,512.9 ns | 1,244.6 ns |

### 13.4 Discussion

The keyed secret changes where every preloaded key lies, so the keyed and
zero-secret runs differ as two draws of the same table statistics do. On
the same RTL the bank figures differ by less than 0.2% and the worst probe
by 9.7 ns (A) and 5.0 ns (B), in either direction. The worst engine latency
of variant B rose from 81 to 87 state cycles, and its stash peak from 10 to
12 entries. The zero-secret runs on 081b9fd match those of 2dec85a
(section 12) in the bank figures to the last digit or two, and their worst
probes are 14.5 ns (A) and 8.7 ns (B) later, 1,745.3 and 1,952.6 ns, with
mean latencies within 0.7 ns. The new RTL keeps the cycle behaviour of the
state engine, and the shift of the worst probe follows from other crossing
phases, which was not traced.

The mixed-size runs carry 16% (A) and 17% (B) of the lookups of the 64-byte
runs, and the bank is 11.3% and 16.4% busy. A lookup costs more words than
at 64 bytes, 6.991 and 7.365, for two reasons. With the bank mostly idle,
no other work waits at the start of a read group, so the groups are read
whole (section 5.4 of the specification). The sweep reads and writes at a
fixed rate of about 826,000 words per second (specification, section 10.3),
which is 0.57 (A) and 0.41 (B) words per lookup served here against 0.09
and 0.07 at 64 bytes. The probes of every size stay 310 ns or more inside
the limit, and the larger probes are no later than the 64-byte ones. This
agrees with the store-and-forward derivation of the specification (section
10.4): a frame is stored whole before its header is released, so the
latency from its last byte does not depend on its length. No frame was
dropped for buffer space in either variant with 2,000-byte frames on every
port (rx_buffer_full and drop_late are 0 on every port, as the model
predicts).

The worst probe of the keyed 64-byte run of variant B is 52.4 ns inside
the limit, and its state engine took up to 87 cycles, six more than the 81
of the runs since 59ce88a and of the zero-secret run on the same RTL. Known issue 4 of the README and section 10.4 of the
specification state that such a lookup, meeting a long rule engine wait,
leaves its egress later than 2 µs. The probes did not meet that
coincidence in this run either.

## 14 Rerun on the latency changes

The merge of ee1b753 changes the request merge of the rule engines, the
state bank arbitration (a group of S is always read whole, a search goes
ahead of reads after 96 cycles), the limiter and the SRAM data pin enables
and clock phase (runs/latency-bound.md, runs/io-registers.md). The first
adds bank words per lookup by derivation, so the four runs of `make rate`
were made again on ee1b753, from a checkout of that commit with an empty
build folder, on four cores beside the test suite:

    taskset -c 4-7 make -j4 rate RATE_JOBS=1

The simulations took 1,253 s (A), 1,327 s (A mixed), 1,362 s (B) and
1,408 s (B mixed), and every check passed in all four. The figures are
given in the following table beside the keyed runs of section 13 (RTL of
081b9fd).

| Figure                                | A, 64 B, 081b9fd | A, 64 B, ee1b753 | B, 64 B, 081b9fd | B, 64 B, ee1b753 | A, mixed, ee1b753 | B, mixed, ee1b753 |
|---------------------------------------|-----------:|-----------:|-----------:|-----------:|-----------:|-----------:|
| lookups served per second             | 8,928,400  | 8,928,400  | 11,904,800 | 11,904,800 | 1,460,200  | 2,004,000  |
| frames lost that the model forwards   | 0          | 0          | 0          | 0          | 0          | 0          |
| opens refused (table or stash full)   | 0          | 0          | 0          | 0          | 0          | 0          |
| probe latency, worst                  | 1,735.6 ns | 1,630.5 ns | 1,947.6 ns | 1,891.4 ns | 1,509.8 ns | 1,727.9 ns |
| probe latency, 99.9th percentile      | 1,711.6 ns | 1,587.8 ns | 1,891.4 ns | 1,836.8 ns | 1,509.8 ns | 1,727.9 ns |
| probe latency, mean                   | 1,297.1 ns | 1,289.5 ns | 1,407.0 ns | 1,438.5 ns | 1,245.4 ns | 1,278.0 ns |
| probes at or over 2 µs                | 0          | 0          | 0          | 0          | 0          | 0          |
| bank busy share                       | 58.8%      | 59.9%      | 81.3%      | 81.7%      | 11.4%      | 16.5%      |
| bank efficiency                       | 92.6%      | 92.9%      | 91.5%      | 91.5%      | 92.6%      | 89.8%      |
| bank words per lookup served          | 5.926      | 6.038      | 6.144      | 6.174      | 7.030      | 7.393      |
| stash peak occupancy, window          | 7          | 6          | 12         | 13         | 3          | 4          |
| engine latency, mean (state cycles)   | 31.4       | 31.3       | 37.3       | 36.6       | 30.2       | 34.1       |
| engine latency, worst (state cycles)  | 68         | 66         | 87         | 86         | 53         | 60         |

The whole groups of S cost 0.112 words per lookup in variant A and 0.030
in variant B at 64 bytes, less than the 0.209 of the derivation, because
most lookups of the rate runs hit in P. The bank of variant B stays 81.7%
busy. The worst probe fell by 105.1 ns in variant A and 56.2 ns in variant
B, with the merge serving a waiting engine in every cycle, and the worst
state engine latency of variant B is 86 cycles, one less than before. The
stash peaked at 13 entries of 16 in variant B, one more than before.

## 15 Rerun on the RTL of ac2046a

The RTL changed after release 1.0 in the stash retry marks, the
configuration values of the flip-flops read before the first reset edge,
the scrubbing level crossing and a verdict register of each port, which
adds one tx cycle to every verdict (runs/pnr-rtl-fixes.md, section 1). The
four runs of `make rate` were made again on a clean clone of 19c4319, whose
RTL is that of ac2046a, with an empty build folder, beside the coverage and
netlist runs:

    make -j4 rate

19c4319 also adds two figures to the bank probe. It counts the write bursts
and the choices that the bank made in the cycle after a write while a slot
read or a search was wanted. Such a choice can take no read, so it is the
idle cycle that costs the bank a read. rate_check.py fails a probe log
without these figures (tests/rate/test_rate_check.py, and seen failing with
the line removed).

The simulations took 1,136 s (A), 1,187 s (A mixed), 1,219 s (B) and
1,253 s (B mixed), and every check passed in all four. The figures are
given in the following table beside those of ee1b753 (section 14).

| Figure                                | A, 64 B, ee1b753 | A, 64 B, ac2046a | B, 64 B, ee1b753 | B, 64 B, ac2046a | A, mixed, ac2046a | B, mixed, ac2046a |
|---------------------------------------|-----------:|-----------:|-----------:|-----------:|-----------:|-----------:|
| lookups served per second             | 8,928,400  | 8,928,400  | 11,904,800 | 11,904,800 | 1,460,200  | 2,004,000  |
| frames lost that the model forwards   | 0          | 0          | 0          | 0          | 0          | 0          |
| opens refused (table or stash full)   | 0          | 0          | 0          | 0          | 0          | 0          |
| probe latency, worst                  | 1,630.5 ns | 1,661.9 ns | 1,891.4 ns | 1,891.4 ns | 1,518.9 ns | 1,727.9 ns |
| probe latency, 99.9th percentile      | 1,587.8 ns | 1,608.6 ns | 1,836.8 ns | 1,839.1 ns | 1,518.9 ns | 1,727.9 ns |
| probe latency, mean                   | 1,289.5 ns | 1,297.7 ns | 1,438.5 ns | 1,446.5 ns | 1,253.0 ns | 1,286.8 ns |
| probes at or over 2 µs                | 0          | 0          | 0          | 0          | 0          | 0          |
| bank busy share                       | 59.9%      | 59.9%      | 81.7%      | 81.7%      | 11.4%      | 16.5%      |
| bank efficiency                       | 92.9%      | 92.9%      | 91.5%      | 91.5%      | 92.6%      | 89.8%      |
| bank words per lookup served          | 6.038      | 6.038      | 6.174      | 6.174      | 7.030      | 7.393      |
| writes per burst                      | n/a        | 1.74       | n/a        | 2.30       | 1.54       | 1.64       |
| idle cycles after a write that held a wanted read, per write | n/a | 0.066 | n/a | 0.183 | 0.062 | 0.089 |
| stash peak occupancy, window          | 6          | 6          | 13         | 13         | 3          | 4          |
| engine latency, mean (state cycles)   | 31.3       | 31.3       | 36.6       | 36.6       | 30.2       | 34.1       |
| engine latency, worst (state cycles)  | 66         | 66         | 86         | 86         | 53         | 60         |

The bank and state engine figures equal those of ee1b753. The mean probe latency rose by 8.2 ns in
variant A and 8.0 ns in variant B at 64 bytes, one tx cycle of the verdict
register. The worst probe of variant A rose by 31.4 ns. That of variant B
stayed at 1,891.4 ns and that of the mixed run of B at 1,727.9 ns, and
which frames made the worst probes was not compared.

The keyed 64-byte run of variant B logged the following bank lines:

    bank: 577546 reads, 157492 writes, 164989 idle of which 68507 after a write; busy 81.7%, efficiency 91.5%, 6.174 words per lookup
    write bursts: 68508, 2.30 writes each; 28824 idle cycles after a write held a wanted read, 0.183 per write

Every burst is followed by one idle cycle, 0.43 per write, while the bank
budget of specification section 10.3 counts one per burst of four writes,
0.25 per write. A burst also starts whenever no read or search is wanted,
and it then stops for the next slot read, so bursts of one or two writes
fill the gaps between read groups. The idle cycle after such a burst is
free unless a read becomes wanted in it. Of the 68,507 idle cycles, 28,824
held a wanted read, 0.183 per write, which is inside the budget's figure.
The bank efficiency counted with these cycles only is 96.2%.

## 16 Rerun on the RTL of 86fde59

86fde59 counts in drop_reset the good frames that a reset discards at a
buffer write side and the descriptors lost in a flush, through two pulse
crossings and a count of outstanding descriptors per buffer. The data path
and the pairing of each buffer are unchanged. The four runs of `make rate`
were made again on a clean clone of 735c02a, whose RTL is that of 86fde59,
with an empty build folder, beside the place-and-route runs of both
variants, the coverage run, the netlist run and the four-state run:

    nice -n 5 make -j4 rate

The simulations took 3,665 s (A), 3,691 s (A mixed), 3,640 s (B) and
3,757 s (B mixed) on the loaded machine, and every check passed in all
four. The figures are given in the following table beside those of ac2046a
(section 15).

| Figure                                | A, 64 B, ac2046a | A, 64 B, 86fde59 | B, 64 B, ac2046a | B, 64 B, 86fde59 | A, mixed, 86fde59 | B, mixed, 86fde59 |
|---------------------------------------|-----------:|-----------:|-----------:|-----------:|-----------:|-----------:|
| lookups served per second             | 8,928,400  | 8,928,400  | 11,904,800 | 11,904,800 | 1,460,200  | 2,004,000  |
| frames lost that the model forwards   | 0          | 0          | 0          | 0          | 0          | 0          |
| opens refused (table or stash full)   | 0          | 0          | 0          | 0          | 0          | 0          |
| probe latency, worst                  | 1,661.9 ns | 1,661.9 ns | 1,891.4 ns | 1,891.4 ns | 1,518.9 ns | 1,727.9 ns |
| probe latency, 99.9th percentile      | 1,608.6 ns | 1,608.6 ns | 1,839.1 ns | 1,839.1 ns | 1,518.9 ns | 1,727.9 ns |
| probe latency, mean                   | 1,297.7 ns | 1,297.7 ns | 1,446.5 ns | 1,446.5 ns | 1,253.0 ns | 1,286.8 ns |
| probes at or over 2 µs                | 0          | 0          | 0          | 0          | 0          | 0          |
| bank busy share                       | 59.9%      | 59.9%      | 81.7%      | 81.7%      | 11.4%      | 16.5%      |
| bank efficiency                       | 92.9%      | 92.9%      | 91.5%      | 91.5%      | 92.6%      | 89.8%      |
| bank words per lookup served          | 6.038      | 6.038      | 6.174      | 6.174      | 7.030      | 7.393      |
| writes per burst                      | 1.74       | 1.74       | 2.30       | 2.30       | 1.54       | 1.64       |
| idle cycles after a write that held a wanted read, per write | 0.066 | 0.066 | 0.183 | 0.183 | 0.062 | 0.089 |
| stash peak occupancy, window          | 6          | 6          | 13         | 13         | 3          | 4          |
| engine latency, mean (state cycles)   | 31.3       | 31.3       | 36.6       | 36.6       | 30.2       | 34.1       |
| engine latency, worst (state cycles)  | 66         | 66         | 86         | 86         | 53         | 60         |

Every figure equals that of ac2046a in all four runs, as the change adds
no cycle to a frame, a verdict or a bank access, and no reset is written
in a rate run, so the new counts stay at zero there.

## 17 Failed or not checked

The following items failed or were not checked.

- Variant B failed the latency check at commit 4322908: 22 probes at or
  over 2 µs, the worst 2,367.2 ns (section 8). At revision 2 it also failed
  the outcomes and counters checks (section 7).
- The first state engine was not run for variant B, because the testbench
  then built variant A only.
- The timeline model of the reference model was not used (section 3), so
  the host timing windows and scenario branches of the case flow are not
  exercised, and the global counters moves and expired are not compared
  with a model.
- The table was preloaded, not filled through the RTL by traffic. A fill to
  128K live through the state engine has not been run.
- The live count register is not checked. It read 261,086 (A) and 261,123
  (B) at the end, which is the change of the table since the scrub modulo
  2^18 (opens less closes less 1,058 and 1,021 sweep frees). In the runs of
  section 13 it read 261,085 to 261,171.
- The runs up to section 12 hashed the table with the zero secret. The
  keyed runs of section 13 use one fixed secret, and no other secret was
  run. The preload hits tell a wrong secret from the right one only in a
  keyed run. In a zero-secret run they are plain hits.
- The sweep passed about 1,430 buckets during a run, 1.1% of the table. A
  full second of sweep and the refresh writes at the bucket second
  boundaries of a whole table were not simulated.
- Up to section 12 only 64-byte frames were sent. The mixed-size runs of
  section 13 give every port the same size in each slot, so the sizes of
  the ports are aligned rather than independent, and one seed was run per
  variant. A mixed-size run holds about 590 probes, so its 99.9th
  percentile is its worst probe and the latency tail is sampled seven
  times less than at 64 bytes. The peers did not drift, and no frame of a
  connection came from two ports within 3 µs.
- In variant A the U ports only missed, so BYPASS lookups that hit and the
  merge of P and U traffic on T were not loaded.
- The runs of 2dec85a (section 12) were made from an export of the commit,
  not from a clean clone, and without `make rate`. The probe latency check
  passes, but at the peak mix of variant B the state engine latency has a
  tail that can coincide with a long rule engine wait and exceed 2 µs
  (specification, section 10.4). No run of the probes was long enough to
  meet it. The keyed 64-byte run of variant B (section 13) took up to 87
  state cycles in the state engine, and its worst probe was 52.4 ns inside
  the limit.
- The runs of section 13 were made in a work tree with the steps of `make
  rate` and `make rate-zero-secret` run by hand after the builds, not by
  make from a clean clone. Run a failed the first version of the line_rate
  check (section 13.2), and its files were checked again with the fixed
  checker, not simulated again.
- The line_rate check reads the stimulus and the peers' sent logs. It shows
  that the peers sent back to back, not that the design took every frame,
  which the outcomes and counters checks show.
- The runs of section 14 used the RTL of ee1b753, which no routed run
  includes, and one seed per variant and size, like section 13.
- The runs of sections 15 and 16 used one seed per variant and size, like
  section 13. The count of idle cycles that held a wanted read takes the bank's
  own wants in the cycle after a write. A read delayed by a running burst
  is not counted, because the budget counts those cycles as writes.
