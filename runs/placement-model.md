# Connection table placement model

## 1 Run

The placement model (model/placement/placement.c) fills the connection table
to 131,072 live connections and then churns it in steady state. Every open is
matched by one expiry, the expired entry stays in its slot until the sweep
passes its bucket, and eight lookups of live connections and one lookup of an
unknown key follow each open. It uses the keyed hash, the two-slot buckets,
the 3-bit overflow count, the breadth-first move job and the move home on a
secondary hit exactly as the specification defines them, and counts every
state word, key word and write the bank would see. The 2,000,000 measured
opens of each configuration follow a fill and a warm-up of three lifetimes
(393,216 opens) that are not measured.

All eleven configurations were run with the make target of
model/placement.mk:

    make -j 11 model-placement

which executes, for each configuration:

    gcc -O2 -Wall -Wextra -o build/placement/placement model/placement/placement.c -lm
    build/placement/placement OPTIONS --opens 2000000 > build/placement/NAME.txt

The options of each configuration are given with its table in section 4. A
run takes 12 to 20 s, and the eleven took 2 min 16 s of processor time and
15 s on 11 processors. The depth-2 configurations carry `--max-refused 0.1`,
so the model exits with status 3 and the target fails when more than 0.1% of
the measured opens are refused. The check was seen to fail on the depth-1
table:

    $ build/placement/placement --depth 1 --opens 1000000 --max-refused 0.1
    ...
    FAIL            refused 0.2928 % above the limit of 0.1000 %
    $ echo $?
    3

The model checks itself while it runs. At each of the 31 samples it counts
the table entries against its running count, and at the end it recounts the
overflow count of every bucket from the entries that live in their secondary
buckets. A mismatch, an overflow count outside 0 to 7 or a live connection
that a lookup cannot find stops it with exit status 2. No run stopped.

The hash was checked against an independent Python version of the same
definition on ten vectors from `--hash-vectors` (five with a random secret and
uniform keys, five with a zero secret and structured keys). All ten primary
and secondary buckets and 128-bit hash values agreed. The same comparison
against the hash of the reference model (tests/refmodel/hashing.py) on 400
vectors, 200 with a random secret and uniform keys (`--hash-vectors 200
--seed 11`) and 200 with the zero secret and structured keys
(`--hash-vectors 200 --seed 12 --zero-secret --keys structured`), agreed on
every vector.

## 2 Traffic and accounting

Keys are uniform random 106-bit 5-tuples with link number, with a random path
bit and a random 128-bit secret, all from a seeded xoshiro256** generator. The
structured configuration uses inside addresses in one /16, ephemeral inside
ports, mostly well-known outside ports, 70% TCP, 25% UDP and 5% ICMP, and the
zero secret of the configuration default, so it shows the hash on correlated
keys without a secret.

Lifetimes are exponential with a mean of 60 s in the main runs, so the
connection to expire is drawn uniformly from the live set. The idle time of
UDP and ICMP entries is 60 s, every entry lives at least its idle time, and
the exponential tail stands for the long-lived connections. The FIFO runs
give every connection the same 60 s lifetime, so the oldest expires first.
The short run uses a 4 s mean lifetime, which stands for short TCP
connections closed by FIN with the 2 s linger. Time advances by the lifetime
divided by 131,072 per open, and the sweep visits bucket b at b/131,072 s
into each second. An expired entry is freed by the next sweep visit of its
bucket, so the table holds on average 0.5 s of opens more than the live
connections (132,164 entries at 60 s, 147,588 at 4 s).

A lookup reads the two state words of its primary bucket P, the key word of
each entry whose fingerprint, path and secondary bit match, and the two state
words of the secondary bucket S only when P did not hold the key and the
overflow count of P is not zero. A refresh is a hit whose bucket second
differs from the stored last-seen second, so its state word is written. A
secondary hit with a free slot in P moves the entry home with three writes,
or four when the free slot is slot 1, because the overflow count lives in the
slot-0 state word. An open placed in P writes two words, and one placed in S
writes three. A move job reads the four state words of P and S, then for each
candidate one key word and the two state words of its alternate bucket, and
each move writes the destination key and state words, the vacated state word
and, when it is not one of those, the slot-0 word holding the changed count.
After a move job the request reads P and S again. Secondary reads are all
words read outside P, so an open's move job counts there. The sweep reads two
state words per bucket, writes one word per freed entry, and for a freed
secondary entry reads its key word and reads and writes the slot-0 word of
its primary.

## 3 Results

Depth 2 meets the target of at most 0.1% refused opens at 131,072 live
connections in every run. Its worst main run refused 20 of 2,000,000 opens
(0.0010%), about a hundredth of the target, and the 4 s run with 12.6% more
table entries refused 0.0062%. Depth 1 refused 0.29% and depth 0 refused
9.4% to 9.5%, so the move depth is set to 2.

The report of the main run ends with these lines:

    refused         20  (0.0010 %), with free secondary slot blocked by count 7: 3
    in secondary    0.1457 of entries (mean of 31 samples)
    moves           200411 (0.10021 per open), paths of depth 1 188077, depth 2 6167
    moves home      348810 (0.17441 per open)
    count reaches 7 31 times, opens blocked by count 7 3

The following table compares the configurations. The overflow count reached 7
between 22 and 31 times per 2,000,000 opens in the 60 s runs and 63 times in
the 4 s run. A count of 7 refused 2 to 5 opens per 60 s run and 7 in the 4 s
run, where the secondary bucket still had room. About 0.0002% of buckets hold
a count of 7 at any time.

| Configuration | Refused | Refused, % | Entries in S | Move jobs per open | Moves per open | Depth-2 paths | Moves home per open | Count 7 reached | Opens blocked by 7 |
|---|---|---|---|---|---|---|---|---|---|
| depth0-exp | 190,415 | 9.5207 | 10.4 % | 0.00000 | 0.00000 | 0 | 0.11924 | 4 | 0 |
| depth1-exp | 5,893 | 0.2947 | 14.4 % | 0.09698 | 0.09403 | 0 | 0.17183 | 30 | 1 |
| depth2-exp | 20 | 0.0010 | 14.6 % | 0.09713 | 0.10021 | 6,167 | 0.17441 | 31 | 3 |
| depth0-fifo | 186,987 | 9.3493 | 11.5 % | 0.00000 | 0.00000 | 0 | 0.19141 | 0 | 0 |
| depth1-fifo | 5,799 | 0.2899 | 15.1 % | 0.09632 | 0.09342 | 0 | 0.21767 | 21 | 0 |
| depth2-fifo | 14 | 0.0007 | 15.3 % | 0.09685 | 0.09987 | 6,043 | 0.21855 | 24 | 2 |
| depth2-exp-seed2 | 20 | 0.0010 | 14.6 % | 0.09747 | 0.10053 | 6,140 | 0.17409 | 30 | 2 |
| depth2-exp-seed3 | 18 | 0.0009 | 14.5 % | 0.09714 | 0.10008 | 5,899 | 0.17445 | 22 | 3 |
| depth2-exp-short | 124 | 0.0062 | 18.2 % | 0.14125 | 0.14990 | 17,423 | 0.19867 | 63 | 7 |
| depth2-exp-structured | 7 | 0.0003 | 14.6 % | 0.09748 | 0.10049 | 6,026 | 0.17465 | 30 | 5 |
| depth2-exp-nohits | 7 | 0.0003 | 27.2 % | 0.08893 | 0.09131 | 4,772 | 0.00000 | 22 | 2 |

Moves home keep the share of entries in secondary buckets at 14.6%, against
27.2% with no hits. About 15% of hits therefore read the secondary bucket,
which costs 0.44 secondary words per refresh at 60 s and 0.62 at 4 s.

The word counts of each class are given as mean / 99.99th percentile. The
99.99th percentile of an open is 48 words at depth 2 (55 in the 4 s run), and
the largest open seen in every depth-2 run is 59 words, which is the most a
depth-2 move job can cost: 4 state reads of the lookup, 4 of the move job, 12
words for the four level-1 candidates, 24 for the eight level-2 candidates, 4
for the re-read, 8 writes for two moves and 3 for the placement. A hit costs
at most 5 words, a refresh 9 and a miss 4.

## 4 Configurations

### depth0-exp

Options `--depth 0 --order exp --opens 2000000`. Fill refused 3228 of 134,300 opens. Table entries mean 132,060, maximum 132,144. Sweep 262,553 reads/s and 2,181 writes/s. Overflow counts 0 to 7: 0.912829, 0.072420, 0.012579, 0.001908, 0.000234, 0.000029, 0.000002, 0.000000.

| Class | Lookups | State reads | Key reads | Secondary reads | Writes | Total words |
|---|---|---|---|---|---|---|
| hit | 1,130,202 | 2.205 / 4 | 1.000 / 1 | 0.308 / 3 | 0.000 / 0 | 3.205 / 5 |
| refresh | 14,869,798 | 2.207 / 4 | 1.000 / 1 | 0.311 / 3 | 1.040 / 4 | 4.247 / 9 |
| open | 2,000,000 | 2.643 / 4 | 0.000 / 0 | 0.643 / 2 | 2.022 / 3 | 4.666 / 7 |
| miss | 2,000,000 | 2.175 / 4 | 0.000 / 0 | 0.175 / 2 | 0.000 / 0 | 2.175 / 4 |

### depth1-exp

Options `--depth 1 --order exp --opens 2000000`. Fill refused 44 of 131,116 opens. Table entries mean 132,161, maximum 132,238. Sweep 262,774 reads/s and 2,493 writes/s. Overflow counts 0 to 7: 0.885559, 0.089394, 0.020362, 0.003960, 0.000629, 0.000084, 0.000011, 0.000001.

| Class | Lookups | State reads | Key reads | Secondary reads | Writes | Total words |
|---|---|---|---|---|---|---|
| hit | 1,140,758 | 2.266 / 4 | 1.000 / 1 | 0.400 / 3 | 0.000 / 0 | 3.266 / 5 |
| refresh | 14,859,242 | 2.290 / 4 | 1.000 / 1 | 0.435 / 3 | 1.057 / 4 | 4.347 / 9 |
| open | 2,000,000 | 3.760 / 20 | 0.162 / 4 | 1.397 / 16 | 2.533 / 7 | 6.456 / 31 |
| miss | 2,000,000 | 2.229 / 4 | 0.000 / 0 | 0.229 / 2 | 0.000 / 0 | 2.229 / 4 |

### depth2-exp

Options `--depth 2 --order exp --max-refused 0.1 --opens 2000000`. Fill refused 0 of 131,072 opens. Table entries mean 132,164, maximum 132,244. Sweep 262,783 reads/s and 2,504 writes/s. Overflow counts 0 to 7: 0.884353, 0.090176, 0.020623, 0.004053, 0.000691, 0.000090, 0.000011, 0.000002.

| Class | Lookups | State reads | Key reads | Secondary reads | Writes | Total words |
|---|---|---|---|---|---|---|
| hit | 1,142,381 | 2.270 / 4 | 1.000 / 1 | 0.405 / 3 | 0.000 / 0 | 3.270 / 5 |
| refresh | 14,857,619 | 2.293 / 4 | 1.000 / 1 | 0.439 / 3 | 1.058 / 4 | 4.351 / 9 |
| open | 2,000,000 | 3.776 / 30 | 0.168 / 9 | 1.417 / 31 | 2.560 / 10 | 6.504 / 48 |
| miss | 2,000,000 | 2.231 / 4 | 0.000 / 0 | 0.231 / 2 | 0.000 / 0 | 2.231 / 4 |

### depth0-fifo

Options `--depth 0 --order fifo --opens 2000000`. Fill refused 3228 of 134,300 opens. Table entries mean 132,062, maximum 132,135. Sweep 262,235 reads/s and 2,026 writes/s. Overflow counts 0 to 7: 0.904072, 0.079269, 0.014231, 0.002120, 0.000271, 0.000035, 0.000002, 0.000000.

| Class | Lookups | State reads | Key reads | Secondary reads | Writes | Total words |
|---|---|---|---|---|---|---|
| hit | 1,131,420 | 2.210 / 4 | 1.000 / 1 | 0.315 / 3 | 0.000 / 0 | 3.210 / 5 |
| refresh | 14,868,580 | 2.232 / 4 | 1.000 / 1 | 0.348 / 3 | 1.061 / 4 | 4.293 / 9 |
| open | 2,000,000 | 2.654 / 4 | 0.000 / 0 | 0.653 / 2 | 2.025 / 3 | 4.679 / 7 |
| miss | 2,000,000 | 2.192 / 4 | 0.000 / 0 | 0.192 / 2 | 0.000 / 0 | 2.192 / 4 |

### depth1-fifo

Options `--depth 1 --order fifo --opens 2000000`. Fill refused 44 of 131,116 opens. Table entries mean 132,161, maximum 132,233. Sweep 262,561 reads/s and 2,386 writes/s. Overflow counts 0 to 7: 0.879884, 0.093788, 0.021380, 0.004162, 0.000682, 0.000093, 0.000009, 0.000002.

| Class | Lookups | State reads | Key reads | Secondary reads | Writes | Total words |
|---|---|---|---|---|---|---|
| hit | 1,141,779 | 2.271 / 4 | 1.000 / 1 | 0.406 / 3 | 0.000 / 0 | 3.271 / 5 |
| refresh | 14,858,221 | 2.306 / 4 | 1.000 / 1 | 0.459 / 3 | 1.071 / 4 | 4.377 / 9 |
| open | 2,000,000 | 3.757 / 20 | 0.159 / 4 | 1.395 / 16 | 2.530 / 7 | 6.447 / 31 |
| miss | 2,000,000 | 2.240 / 4 | 0.000 / 0 | 0.240 / 2 | 0.000 / 0 | 2.240 / 4 |

### depth2-fifo

Options `--depth 2 --order fifo --max-refused 0.1 --opens 2000000`. Fill refused 0 of 131,072 opens. Table entries mean 132,165, maximum 132,234. Sweep 262,578 reads/s and 2,401 writes/s. Overflow counts 0 to 7: 0.878743, 0.094417, 0.021719, 0.004290, 0.000717, 0.000100, 0.000011, 0.000001.

| Class | Lookups | State reads | Key reads | Secondary reads | Writes | Total words |
|---|---|---|---|---|---|---|
| hit | 1,142,779 | 2.273 / 4 | 1.000 / 1 | 0.410 / 3 | 0.000 / 0 | 3.273 / 5 |
| refresh | 14,857,221 | 2.309 / 4 | 1.000 / 1 | 0.464 / 3 | 1.072 / 4 | 4.381 / 9 |
| open | 2,000,000 | 3.777 / 30 | 0.167 / 9 | 1.419 / 31 | 2.557 / 10 | 6.501 / 48 |
| miss | 2,000,000 | 2.243 / 4 | 0.000 / 0 | 0.243 / 2 | 0.000 / 0 | 2.243 / 4 |

### depth2-exp-seed2

Options `--depth 2 --order exp --seed 2 --max-refused 0.1 --opens 2000000`. Fill refused 0 of 131,072 opens. Table entries mean 132,164, maximum 132,241. Sweep 262,787 reads/s and 2,506 writes/s. Overflow counts 0 to 7: 0.884310, 0.090144, 0.020696, 0.004076, 0.000658, 0.000099, 0.000016, 0.000001.

| Class | Lookups | State reads | Key reads | Secondary reads | Writes | Total words |
|---|---|---|---|---|---|---|
| hit | 1,139,802 | 2.270 / 4 | 1.000 / 1 | 0.405 / 3 | 0.000 / 0 | 3.270 / 5 |
| refresh | 14,860,198 | 2.293 / 4 | 1.000 / 1 | 0.440 / 3 | 1.058 / 4 | 4.351 / 9 |
| open | 2,000,000 | 3.780 / 30 | 0.169 / 9 | 1.421 / 31 | 2.561 / 10 | 6.511 / 48 |
| miss | 2,000,000 | 2.231 / 4 | 0.000 / 0 | 0.231 / 2 | 0.000 / 0 | 2.231 / 4 |

### depth2-exp-seed3

Options `--depth 2 --order exp --seed 3 --max-refused 0.1 --opens 2000000`. Fill refused 0 of 131,072 opens. Table entries mean 132,164, maximum 132,237. Sweep 262,784 reads/s and 2,504 writes/s. Overflow counts 0 to 7: 0.884416, 0.090152, 0.020592, 0.004063, 0.000669, 0.000096, 0.000010, 0.000000.

| Class | Lookups | State reads | Key reads | Secondary reads | Writes | Total words |
|---|---|---|---|---|---|---|
| hit | 1,140,771 | 2.269 / 4 | 1.000 / 1 | 0.403 / 3 | 0.000 / 0 | 3.269 / 5 |
| refresh | 14,859,229 | 2.293 / 4 | 1.000 / 1 | 0.439 / 3 | 1.058 / 4 | 4.351 / 9 |
| open | 2,000,000 | 3.775 / 30 | 0.168 / 9 | 1.416 / 31 | 2.560 / 10 | 6.503 / 48 |
| miss | 2,000,000 | 2.231 / 4 | 0.000 / 0 | 0.231 / 2 | 0.000 / 0 | 2.231 / 4 |

### depth2-exp-short

Options `--depth 2 --order exp --lifetime 4 --max-refused 0.1 --opens 2000000`. Fill refused 0 of 131,072 opens. Table entries mean 147,588, maximum 147,830. Sweep 274,880 reads/s and 39,133 writes/s. Overflow counts 0 to 7: 0.843958, 0.117318, 0.030536, 0.006691, 0.001258, 0.000206, 0.000028, 0.000004.

| Class | Lookups | State reads | Key reads | Secondary reads | Writes | Total words |
|---|---|---|---|---|---|---|
| hit | 9,583,542 | 2.323 / 4 | 1.000 / 1 | 0.485 / 3 | 0.000 / 0 | 3.323 / 5 |
| refresh | 6,416,458 | 2.416 / 4 | 1.000 / 1 | 0.624 / 3 | 1.153 / 4 | 4.568 / 9 |
| open | 2,000,000 | 4.501 / 36 | 0.284 / 12 | 2.008 / 40 | 2.763 / 11 | 7.548 / 55 |
| miss | 2,000,000 | 2.311 / 4 | 0.000 / 0 | 0.311 / 2 | 0.000 / 0 | 2.311 / 4 |

### depth2-exp-structured

Options `--depth 2 --order exp --keys structured --zero-secret --max-refused 0.1 --opens 2000000`. Fill refused 0 of 131,072 opens. Table entries mean 132,164, maximum 132,241. Sweep 262,787 reads/s and 2,506 writes/s. Overflow counts 0 to 7: 0.884196, 0.090068, 0.020845, 0.004086, 0.000690, 0.000101, 0.000014, 0.000001.

| Class | Lookups | State reads | Key reads | Secondary reads | Writes | Total words |
|---|---|---|---|---|---|---|
| hit | 1,141,701 | 2.272 / 4 | 1.000 / 1 | 0.407 / 3 | 0.000 / 0 | 3.272 / 5 |
| refresh | 14,858,299 | 2.294 / 4 | 1.000 / 1 | 0.441 / 3 | 1.058 / 4 | 4.352 / 9 |
| open | 2,000,000 | 3.781 / 30 | 0.169 / 9 | 1.421 / 31 | 2.562 / 10 | 6.511 / 48 |
| miss | 2,000,000 | 2.232 / 4 | 0.000 / 0 | 0.232 / 2 | 0.000 / 0 | 2.232 / 4 |

### depth2-exp-nohits

Options `--depth 2 --order exp --hits 0 --max-refused 0.1 --opens 2000000`. Fill refused 0 of 131,072 opens. Table entries mean 132,163, maximum 132,246. Sweep 263,335 reads/s and 2,780 writes/s. Overflow counts 0 to 7: 0.781686, 0.172111, 0.037832, 0.007089, 0.001092, 0.000169, 0.000019, 0.000001.

| Class | Lookups | State reads | Key reads | Secondary reads | Writes | Total words |
|---|---|---|---|---|---|---|
| open | 2,000,000 | 3.823 / 28 | 0.149 / 8 | 1.492 / 28 | 2.524 / 10 | 6.495 / 46 |
| miss | 2,000,000 | 2.437 / 4 | 0.000 / 0 | 0.437 / 2 | 0.000 / 0 | 2.437 / 4 |

## 5 Latency schedule

The same make target runs model/placement/latency_bound.py, which turns the
worst-case word counts into a latency bound from last byte in to first byte
out. Eight headers arrive together, and every lookup among them hits in its
secondary bucket and moves its entry home into slot 1 (9 words). A sweep job
of 10 words runs ahead of them. The schedule allocates the 4 in-flight slots
and retires them in age order, gives each bank cycle to the oldest request
that is ready and lets a dependent access issue 6 state cycles after the read
it depends on. The stage latencies outside the state engine are the pipeline
depths listed in the script. The output was:

    slots 4, read gap 6 state cycles, sweep job 10 words, limit 2000 ns
    variant  case                       state ns     total ns  result
    A        secondary hits                 1391         1568  meets
    A        one depth-1 move job           1702         1879  meets
    A        one depth-2 move job           2168         2346  EXCEEDS
    B        secondary hits                 1639         1817  meets
    B        one depth-1 move job           2017         2194  EXCEEDS
    B        one depth-2 move job           2495         2672  EXCEEDS

The 2 µs limit holds for eight secondary hits with state changes. It fails in
variant B when the oldest of the eight is an open with any move job, and in
variant A with a depth-2 move job, because the move job takes the age of its
open and its 31 or 59 words are served before every younger lookup. With 8
slots instead of 4 (`--slots 8`) variant B still exceeds the limit with a
depth-1 job (2,094 ns), so the limit is set by the bank words of the move job
and not by the slot count. This failure stands until the state engine bounds
the bank time a move job takes ahead of younger lookups.

## 6 Not modelled

The model is sequential. It has no in-flight table, no wait masks and no
reservation, so a move never skips a candidate whose bucket another request
holds, and the RTL can refuse slightly more often. A move takes no time, and
the bus arbitration and the latency of a request are not modelled.

Expiry is drawn, not computed from idle timers. Each connection has a
lifetime fixed at its open, traffic only reaches live connections, and TCP
state changes, RST and the FIN linger are not modelled, so a hit writes its
state word only when its last-seen second changes. The budgets take every
lookup as writing instead. The limiter, parity, the scrub and a change of the
secret are not modelled. An expired entry that the sweep has not freed yet
is not reused by an open. The word accounting assumes that the move job reads
the state words of P and S itself and that the request reads them again after
the move job, which the state engine may avoid.

Only 131,072 live connections were run. The table was not driven past its
capacity, so the cost of opens refused after a failed move job in a full
table, up to 59 words each, is not represented in the averages.
