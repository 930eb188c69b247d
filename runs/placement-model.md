# Connection table placement model

## 1 Run

The placement model (model/placement/placement.c) fills the connection table
to 131,072 live connections and then churns it in steady state. Every open is
matched by one expiry, an expired entry stays in its way until the sweep
passes its bucket, and eight lookups of live connections and one lookup of an
unknown key follow each open. It uses the keyed hash, the two-way buckets,
the 3-bit overflow count and the move home on a secondary hit as the
specification defines them. The 2,000,000 measured opens of each
configuration follow a fill and a warm-up of three lifetimes (393,216 opens)
that are not measured.

Revision 2 of the state engine is modelled with a stash of pending opens. An
open whose primary bucket P and secondary bucket S have no room goes into
the stash and is answered at once, and no open waits for a move. After each
sweep job the maintenance unit may run one migration job, so at least one
sweep job runs between two migration jobs. A migration job takes the first
stash entry that is not waiting for a retry, searches breadth first to depth
2, executes the relocation steps of the path found deepest first, and writes
the entry into P or S with a final step. An entry whose search finds no room
goes to the back of the stash and is tried again only after the sweep has
visited both of its buckets. Stash entries are hit, refreshed and expired
like table entries, and a sweep visit of bucket b frees the expired stash
entries whose P is b. An open that finds the stash full is refused. Option
`--stash 0` gives the first build, whose open waits for its own move job.

All fifteen configurations were run with the make target of
model/placement.mk:

    make -j3 model-placement

which executes, for each configuration:

    gcc -O2 -Wall -Wextra -o build/placement/placement model/placement/placement.c -lm
    build/placement/placement OPTIONS --opens 2000000 > build/placement/NAME.txt

The options of each configuration are listed in model/placement.mk. The
fifteen runs took 40 s on 3 processors (1 min 44 s of processor time). The
configurations that carry `--max-refused 0.1` make the model exit with status
3, and the target fail, when more than 0.1% of the measured opens are
refused. The check was seen to fail on a stash of four entries:

    $ build/placement/placement --stash 4 --lifetime 4 --opens 2000000 --max-refused 0.1
    ...
    FAIL            refused 0.3916 % above the limit of 0.1000 %
    $ echo $?
    3

The model checks itself while it runs. At each of the 31 samples it counts
the table entries against its running count and checks the stash list
against the stash flags of the connections, and at the end it recounts the
overflow count of every bucket. A hit on a stashed connection that the table
also holds, a live connection that a lookup cannot find, a count mismatch or
an overflow count outside 0 to 7 stops it with exit status 2. No run
stopped.

The hash was compared with the hash of the reference model
(tests/refmodel/hashing.py) on 400 vectors from `--hash-vectors 200 --seed
11` (random secret, uniform keys) and `--hash-vectors 200 --seed 12
--zero-secret --keys structured`. The 128-bit hash value and both buckets
agreed on every vector. The comparison reported 20 mismatches of 20 when the
primary bucket of each vector was altered.

## 2 Accounting

A lookup reads the two state words of P, the key word of each entry whose
fingerprint, path and secondary bit match, and the two state words of S only
when P did not hold the key and the overflow count of P is not zero, or when
an opener finds P full. The stash compare costs no bank access. A refresh is
a hit whose bucket second differs from the stored last-seen second, so its
state word is written. A secondary hit with a free way in P moves the entry
home with three writes, or four when the free way is way 1. An open placed
in P writes two words and one placed in S writes three. A stash open and
every stash hit write nothing.

A migration job reads the state words of P and S. Its search reads a key
word for each candidate and the state words of each alternate bucket, as in
the first build. Each relocation step re-reads the four state words of the
two buckets it reserves and the key word of the entry it moves, then writes
three words, or four when the overflow count lives in a word not otherwise
written. The final step re-reads the four state words of P and S and writes
two words into P or three into S. The sweep reads two state words per bucket.
Each entry it frees costs a step that re-reads the two state words of the
bucket and writes one word, and a freed secondary entry adds the key word
and the slot-0 word of its primary as reads and the slot-0 word as a write.

The revision 2 state engine reads every bucket as one group of four words
(both state and key words), so every report also counts reads as groups. A
lookup then reads 4 words for P and 4 for S. A search reads 4 words per
bucket visit, with the alternate of each level-1 candidate read again at
level 2. Every step re-reads both groups of its key (8 words), and the sweep
reads one group per bucket and 8 words per freed entry. Writes are the same
in both counts.

## 3 Results

Revision 2 meets the target of at most 0.1% refused opens at 131,072 live
connections in every run that carries the limit. No open was refused with a
stash of 8 or 16 entries at a mean lifetime of 60 s, 4 s or 3 s. The
following table compares the configurations.

| Configuration | Stash | Lifetime | Refused | Refused, % | Stash peak | Opens stashed per open | Relocations per open | Searches failed | Longest stay in stash | Entries in S |
|---|---|---|---|---|---|---|---|---|---|---|
| rev1-exp | none | 60 s | 20 | 0.0010 | - | - | 0.10021 | - | - | 14.6 % |
| stash16-exp | 16 | 60 s | 0 | 0 | 2 | 0.09765 | 0.10075 | 46 | 9.5 s | 14.6 % |
| stash8-exp | 8 | 60 s | 0 | 0 | 2 | 0.09765 | 0.10075 | 46 | 9.5 s | 14.6 % |
| stash16-fifo | 16 | 60 s, FIFO | 0 | 0 | 3 | 0.09683 | 0.09984 | 102 | 16.7 s | 15.3 % |
| stash16-exp-seed2 | 16 | 60 s | 0 | 0 | 3 | 0.09719 | 0.10014 | 64 | 14.6 s | 14.5 % |
| stash16-exp-seed3 | 16 | 60 s | 0 | 0 | 3 | 0.09700 | 0.10007 | 26 | 5.9 s | 14.5 % |
| stash16-exp-structured | 16 | 60 s | 0 | 0 | 3 | 0.09737 | 0.10036 | 43 | 5.7 s | 14.6 % |
| stash16-exp-nohits | 16 | 60 s | 0 | 0 | 2 | 0.08927 | 0.09169 | 33 | 14.5 s | 27.2 % |
| stash16-short | 16 | 4 s | 0 | 0 | 8 | 0.14242 | 0.15135 | 135 | 1.6 s | 18.2 % |
| stash8-short | 8 | 4 s | 0 | 0 | 8 | 0.14242 | 0.15135 | 135 | 1.6 s | 18.2 % |
| stash16-3s | 16 | 3 s | 0 | 0 | 10 | 0.16193 | 0.17456 | 298 | 1.4 s | 19.8 % |
| stash4-short | 4 | 4 s | 7,831 | 0.3916 | 4 | 0.13765 | 0.14612 | 108 | 1.8 s | 18.0 % |
| stash16-depth1-exp | 16, depth 1 | 60 s | 82,766 | 4.1383 | 16 | 0.05499 | 0.05446 | 14,537 | 39.1 s | 12.8 % |
| stash16-2s | 16 | 2 s | 70,437 | 3.5219 | 16 | 0.16629 | 0.18341 | 651 | 1.6 s | 21.7 % |
| stash64-2s | 64 | 2 s | 0 | 0 | 44 | 0.20921 | 0.23437 | 1,372 | 1.5 s | 23.5 % |

About one open in ten at 60 s, and one in seven at 4 s, goes through the
stash. Nearly every stashed entry is placed by its first migration job, a
sweep period of 7.6 µs after its open. The stash occupancy is set by the few
entries whose search failed, because each of them waits up to a second for
the sweep to pass both of its buckets, and by how full the table is. An
entry can fail several times in a row, so at 60 s one stayed 9.5 s in the
stash (16.7 s in the FIFO run). It was served from the stash throughout.

Stash sizes 8 and 16 give the same result at 60 s and 4 s, because the
occupancy never exceeded 8. At 4 s the peak of 8 was reached in 0.0013% of
the samples, so 8 entries have no margin at the short-connection peak, while
16 entries hold the 3 s run (peak 10) as well. Depth 1 is not enough even
with the stash: its failed searches keep the stash full and 4.1% of opens
are refused.

The distribution of the stash occupancy, sampled after each open, is given
in the following table for four runs.

| Entries | stash16-exp (60 s) | stash16-short (4 s) | stash16-3s (3 s) | stash64-2s (2 s) |
|---|---|---|---|---|
| 0 | 86.10 % | 19.00 % | 0.29 % | 0 |
| 1 | 13.44 % | 35.12 % | 4.06 % | 0 |
| 2 | 0.45 % | 27.38 % | 10.11 % | 0 |
| 3 | 0 | 11.79 % | 21.28 % | 0 |
| 4 | 0 | 3.33 % | 26.05 % | 0 |
| 5 | 0 | 2.49 % | 16.71 % | 0 |
| 6 | 0 | 0.82 % | 11.19 % | 0 |
| 7 | 0 | 0.081 % | 6.76 % | 0 |
| 8 | 0 | 0.0013 % | 2.71 % | 0 |
| 9 | 0 | 0 | 0.76 % | 0 |
| 10 | 0 | 0 | 0.079 % | 0 |
| 13 to 26 | 0 | 0 | 0 | 49.8 % |
| 27 to 44 | 0 | 0 | 0 | 50.2 % |

## 4 Figures for the bank budget

The peak mix is the short-connection run stash16-short (mean lifetime 4 s),
in which every lookup is taken as a refresh. Its refresh class gives the
words per lookup in the following table, together with the other classes of
the same run. Each entry is mean / largest.

| Class | Lookups | State reads | Key reads | Reads outside P | Writes | Words | Words as groups |
|---|---|---|---|---|---|---|---|
| hit | 9,582,780 | 2.325 / 4 | 1.000 / 1 | 0.487 / 3 | 0 / 0 | 3.325 / 5 | 4.650 / 8 |
| refresh | 6,417,060 | 2.417 / 4 | 1.000 / 1 | 0.626 / 3 | 1.152 / 4 | 4.570 / 9 | 5.987 / 12 |
| open | 2,000,000 | 2.805 / 4 | 0 / 0 | 0.805 / 2 | 1.950 / 3 | 4.755 / 7 | 7.560 / 11 |
| miss | 2,000,000 | 2.312 / 4 | 0 / 0 | 0.312 / 2 | 0 / 0 | 2.312 / 4 | 4.624 / 8 |
| stash hit | 160 | 3.013 / 4 | 0 / 0 | 1.013 / 2 | 0 / 0 | 3.013 / 4 | 6.025 / 8 |

The figures the budget needs are these:

- Words per lookup at the peak mix: 4.570 when only the needed words are
  read, and 5.987 when every bucket is read as a group of four words, as the
  revision 2 state engine does. The group reads add 1.417 words per lookup.
- Secondary-read share: 20.9% of refreshes read S, which is 0.626 words per
  refresh outside P (0.417 state and 0.209 key words), or 0.834 words as
  groups.
- Moves per open: 0.151 relocation steps and 0.199 moves home per open at
  4 s, and 0.101 and 0.175 at 60 s.
- Migration: 2.759 reads and 0.818 writes per open at 4 s, or 4.690 group
  reads and 0.818 writes. The largest migration job took 65 words, or 107 as
  groups, and an open now takes at most 7 words (11 as groups) instead of 59.
- Sweep at 4 s: 340,490 reads, or 786,441 as groups, and 39,173 writes per
  second.
- Stash peak: 8 at 4 s, 10 at 3 s, 2 to 3 at 60 s.

At 11,905,952 lookups per second in variant B, 5.987 words per lookup need
71.3M bank words per second before the sweep, migration and any idle cycle.
That is 79% of the raw 90M words per second and above the 63.0M usable at
the assumed 70% efficiency. With 4.570 words per lookup the same load needs
54.4M.

## 5 Before and after

The first build and revision 2 at the 60 s main run are compared in the
following table.

| Figure | rev1-exp | stash16-exp |
|---|---|---|
| Opens refused | 20 (0.0010 %) | 0 |
| Words per open, mean | 6.504 | 4.683 |
| Words per open, largest | 59 | 7 |
| Move or migration words per open, outside the open | 0 | 2.336 |
| Relocations per open | 0.100 | 0.101 |
| Refresh words, mean | 4.351 | 4.352 |
| All lookups, words as groups | 5.911 | 5.634 |
| Sweep reads per second | 262,783 | 267,154 |
| Stash peak | - | 2 |

The move work left the open, so an open no longer holds its buckets for a
move job of up to 59 words. The refusals of the first build came from move
jobs that found no path at the moment of the open. With the stash, the same
entries are placed by a later migration after expiries have freed room.

## 6 Stress beyond the short-connection peak

The runs with a mean lifetime of 2 s (65,536 opens per second at 131,072
live connections) carry no refusal limit, because they lie beyond the
short-connection peak of the specification. With 16 stash entries 3.52% of
opens are refused. The table then holds 163,502 entries on average, 62% of
its 262,144 ways, because expired entries wait up to a second for the sweep,
and 651 searches failed in 2,000,000 opens. Each failed entry stays up to a
second, so the stash stays full. With 64 entries the peak was 44 and no open
was refused.

The new-connection limiter admits up to LIMIT_RATE opens per millisecond. At
the LIMIT_RATE of 128 used in the bank budget, 128,000 opens per second at
131,072 live connections is a mean lifetime of about 1 s, where a stash of 16
entries is not enough in this model.

## 7 Latency schedule

The make target still runs model/placement/latency_bound.py, whose output is
unchanged. It schedules the first build (4 slots, a move job inside the open)
and was not updated for revision 2, whose latency the state engine unit test
measures.

## 8 Not modelled

The model is sequential. It has no in-flight table and no reservation, so a
step never fails its confirmation and every failed migration is a search
that found no path. A migration job takes no time and runs right after a
sweep job. The bank time of a job, bank priority and the latency of a
request are not modelled.

Expiry is drawn, not computed from idle timers. Each connection has a
lifetime fixed at its open, traffic only reaches live connections, and TCP
state changes, RST and the FIN linger are not modelled, so a hit writes its
state word only when its last-seen second changes. The limiter, parity, the
scrub and a change of the secret are not modelled. An expired entry that the
sweep has not freed yet is not reused by an open or a migration. A stash hit
never moves its entry into P even when P has room.

Only 131,072 live connections were run, and the opens of the 1 s lifetime of
the limiter's rate were not run.
