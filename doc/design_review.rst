======================================
hogchoker-fw Design Review
======================================

1 Method
========

The architecture was reviewed against the requirements before design work.
Each finding is a concrete case worked through the design step by step, with
its rates, buffer depths, clock crossings, resources or pins, and each one
shows a failure. Findings R1 to R11 come from that review of the
architecture, and R12 to R16 from a second review of the architecture plan.
Findings R17 to R22 were found while the specification was derived, by the
placement model and the latency schedule of make model-placement. Findings
R23 to R38 were found in the units as built, by their tests, their timing
runs and by reasoning over the RTL and the budgets of the specification.
Findings R39 to R42 restate the review of the plan's revision 2 of the state
engine. Findings R43 to R46 come from a review of the revised specification
sections and micro-architecture of that revision, made against the
requirements by concrete cases and recomputed budgets while the RTL was
written, and their fixes were built into the RTL afterwards. R47 and R48
were found by top-level cases, and R49 by the congestion maps of router2 on
variant A. No requirement was eased.

The severity is high when the case breaks a requirement in normal operation
or loses frames the requirement protects, medium when it needs a fault, an
unusual host action or a rare traffic pattern, or when it exceeds a resource
estimate, and low when it affects diagnostics only.

The status of each finding is one of the following:

- Fixed: the RTL contains the fix.
- Handled by the design: the case cannot occur, or is a documented
  limitation.
- Not built yet: the fix is specified and not in the RTL.
- Still open: no fix is decided or the fix does not meet the requirement.

The covered-by column names the test, model or run record that exists. A test
named as not written does not exist. Every test of the suite that the column
names passed in make check of 735c02a through .ci/run on a clean clone, 165
passed and 0 failed, and the runner lists no known failure
(tests/known_failures.txt). The unit tests of the state engine, rule engines,
ingress buffer, egress port, rx_port and host interface also run a planted
wrong expectation, which each must catch to pass.

2 Findings
==========

The findings are given in the following table.

+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| No. | Severity | Failing case                 | Status and fix                   | Covered by                               |
+=====+==========+==============================+==================================+==========================================+
| R1  | high     | Variant A, port T: a 64-byte | Fixed. The ingress buffer is     | Ingress buffer unit test                 |
|     |          | BYPASS frame arrives behind  | read four bytes per cycle by two | (tests/unit/ingress_buffer/run.sh), both |
|     |          | a 2,000-byte frame for P.    | streams, default and bypass,     | stream orders: passes. Top-level case    |
|     |          | With one read stream it      | each in arrival order, so a      | top_bypass_latency with the 2 µs check:  |
|     |          | leaves U about 17 µs after   | frame never waits behind a frame | passes, worst checked latency 1,087 ns.  |
|     |          | its last byte, on an idle U. | for the other destination.       |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R2  | high     | Variant B, 128K connections  | Fixed for the refresh spike.     | Word counts from make model-placement    |
|     |          | at 11.9 Mpps: after each     | Each bucket has its own second   | (placement model run record, runs        |
|     |          | tick every connection writes | boundary, the mutable fields     | depth2-exp and depth2-exp-short). A rate |
|     |          | its last-seen time, and      | share one word and moves home    | run of variant B with 128K connections:  |
|     |          | short TCP connections write  | keep secondary reads low. The    | not written.                             |
|     |          | on nearly every frame.       | peak budget of variant B is 121% |                                          |
|     |          | Demand reaches 74 to 100M    | of the usable bank, which R25    |                                          |
|     |          | words per second against 63M | covers.                          |                                          |
|     |          | usable for about 10 ms each  |                                  |                                          |
|     |          | second, and frames are       |                                  |                                          |
|     |          | dropped.                     |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R3  | high     | Request X misses in its      | Fixed. Each request reserves     | make model-state on the committed model, |
|     |          | primary bucket and needs its | both of its buckets when its     | which includes slot-first bank priority, |
|     |          | secondary S, which younger   | hash arrives and waits only for  | per-port retirement and one move job at  |
|     |          | request Y holds while it     | older holders, so X holds S      | a time: passes. State engine unit case   |
|     |          | waits behind X. The in-order | before Y is allocated. The       | crossing buckets                         |
|     |          | pipeline stops, and every    | maintenance unit never waits on  | (tests/unit/state_engine/run.sh):        |
|     |          | verdict stops.               | a request while it holds a       | passes. Top-level cases                  |
|     |          |                              | bucket. No request is squashed   | top_crossing_buckets and                 |
|     |          |                              | or replayed.                     | top_back_to_back: pass.                  |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R4  | high     | A tx or rx_n reset, or a     | Fixed. A header is released only | Ingress buffer unit test, pairing        |
|     |          | full buffer, leaves verdicts | for a stored frame. Frames and   | outcomes, full buffer and rx and tx      |
|     |          | without frames. Pairing by   | verdicts are paired by sequence  | reset in mid-frame: passes. RX clock     |
|     |          | position then drops or       | number with three outcomes, the  | monitor unit test: passes. Top-level     |
|     |          | offsets every later frame,   | sequence number is never cleared | cases top_reset_rx, top_reset_tx and     |
|     |          | and the port never recovers. | by a reset, and a verdict more   | top_reset_core: pass. top_reset_state:   |
|     |          |                              | than 20 µs late drops its frame. | passes since commit 648b8af (R27).       |
|     |          |                              |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R5  | high     | A core reset marked both     | Fixed. The committed rule state  | make model-commit (load and commit model |
|     |          | rule banks invalid. Variant  | is cleared only by               | run record): passes. Host unit test      |
|     |          | B then forwarded every       | configuration. After a core      | (tests/unit/host/run.sh), corrupted      |
|     |          | inside frame with no rules,  | reset the active bank is checked | active bank: passes. Top-level case      |
|     |          | and variant A lost its       | against its CRC, and a failure   | top_core_reset_rules: passes since       |
|     |          | bypass and ARP rules until   | falls back to the configuration  | commit e5be868 (R38).                    |
|     |          | the host noticed.            | defaults and raises the host     |                                          |
|     |          |                              | interrupt.                       |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R6  | medium   | The ACK of a commit is lost  | Fixed. A commit carries the      | make model-commit and its four directed  |
|     |          | and the host repeats the     | expected count, which is checked | cases in the host unit test: pass.       |
|     |          | commit. The shadow bank      | first, and a flip needs a        | Top-level cases top_repeated_commit and  |
|     |          | still holds the old image,   | complete write of the shadow     | top_commit_mid_traffic: pass.            |
|     |          | which passes the checks, so  | bank since the last flip.        |                                          |
|     |          | the old rules return         |                                  |                                          |
|     |          | silently.                    |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R7  | medium   | tx and core both come from   | Handled by the design. Every     | Crossing list checked against the        |
|     |          | PLL0, and their nearest      | pair of clocks is asynchronous,  | netlist with routed delays from a        |
|     |          | edges are 2 ns apart. A      | and every crossing uses a        | full-size run: not written. No full-size |
|     |          | direct path between them     | synchronizer or a gray-coded     | run exists.                              |
|     |          | either fails timing or is    | FIFO and is listed in the        |                                          |
|     |          | timed wrongly.               | specification.                   |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R8  | medium   | A refusal of 0.03% came from | Fixed. Moves breadth first up to | make model-placement, runs depth1-exp    |
|     |          | filling an empty table. With | depth 2 and moves home on        | and depth2-exp. State engine unit cases  |
|     |          | expiry and churn at 128K     | secondary hits. The placement    | of level-one and level-two moves: pass.  |
|     |          | live connections, 0.22% of   | model refuses 0.0010% of opens   | A run that fills the table to 128K       |
|     |          | opens were refused with one  | at depth 2 at 131,072 live       | through the RTL: not written.            |
|     |          | move level.                  | connections.                     |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R9  | medium   | Variant B: three inside      | Fixed by revision 2. An open     | State engine unit case verdict before    |
|     |          | ports each open a connection | that needs a move goes into the  | the move: passes. Latency derivation of  |
|     |          | that needs a move within 300 | stash and gets its verdict at    | the specification, section 10.4. Keyed   |
|     |          | ns, and an outside frame     | once, and a frame of the same    | rate runs at 64 bytes on the RTL of      |
|     |          | behind them waits 2.2 µs.    | buckets waits for at most one    | ac2046a: worst probes 1,661.9 ns (A) and |
|     |          |                              | migration step, never for a      | 1,891.4 ns (B) (runs/rate-runs.md,       |
|     |          |                              | whole job (R24, R39).            | section 15).                             |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R10 | medium   | The host writes a new hash   | Fixed. The secret is latched in  | State engine unit case scrub in          |
|     |          | secret, or a core reset      | the state domain only at the     | mid-traffic: passes. Top-level case      |
|     |          | restores the old one, under  | start of a scrub, which clears   | top_new_secret: passes.                  |
|     |          | a full table. Established    | the table, and the secret        |                                          |
|     |          | entries become unreachable,  | register is cleared only by      |                                          |
|     |          | and moves corrupt unrelated  | configuration.                   |                                          |
|     |          | overflow counts.             |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R11 | low      | A fragmented bypass datagram | Handled by the design as a       | Top-level case top_fragment_bypass,      |
|     |          | sends its first fragment to  | documented limitation. Non-first | checking that no non-first fragment      |
|     |          | U and the rest to P.         | fragments never take BYPASS, so  | reaches U: passes. The reference model   |
|     |          |                              | a fragmented bypass datagram is  | covers the verdict.                      |
|     |          |                              | never delivered in clear. No     |                                          |
|     |          |                              | fragment table is kept.          |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R12 | high     | An open finds P and S full   | Fixed, and the move job that the | make model-state (revision 2): passes.   |
|     |          | and asks for a move. The     | first fix kept is replaced by    | State engine unit test, frames of a      |
|     |          | next frame of the same       | the pending-open stash of        | stash entry during its migration:        |
|     |          | connection, allocated behind | revision 2 (R39). No request     | passes.                                  |
|     |          | it, waits for P. With moves  | waits for a move job.            |                                          |
|     |          | issued only when no lookup   |                                  |                                          |
|     |          | waits, the move never        |                                  |                                          |
|     |          | starts, the open never       |                                  |                                          |
|     |          | writes back, and the state   |                                  |                                          |
|     |          | engine deadlocks.            |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R13 | high     | A peer at +100 ppm sends     | Fixed. The TX MAC ends the gap   | Egress port unit test                    |
|     |          | 64-byte frames at line rate  | after 11 bytes when the next     | (tests/unit/egress_port/run.sh), short   |
|     |          | toward an egress whose TX    | frame waits, which raises its    | and normal gaps counted: passes.         |
|     |          | MAC runs from the board      | rate by 1.18%, so the buffer     | Top-level case top_line_rate_64 with     |
|     |          | oscillator at −100 ppm. 298  | drains.                          | peer clocks between −90 and +85 ppm:     |
|     |          | frames per second more       |                                  | passes. A 0.33 s fill is not simulated.  |
|     |          | arrive than leave, and the 8 |                                  |                                          |
|     |          | KB buffer fills in 0.33 s,   |                                  |                                          |
|     |          | after which frames are       |                                  |                                          |
|     |          | dropped.                     |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R14 | high     | Variant A: C sends to U at   | Fixed, with a fill level of 960  | Ingress buffer unit test, fill-level     |
|     |          | line rate and T sends BYPASS | words (3,840 bytes). A bypass    | traffic with a peak of 1,082 words:      |
|     |          | frames to U at line rate, so | frame at the oldest position is  | passes. Top-level case with U congested  |
|     |          | U is congested. The bypass   | dropped above the level with     | by C and T: not written.                 |
|     |          | frames of T wait at the      | reason BYPASS_FULL. The worst    |                                          |
|     |          | oldest position of T's       | use is 2,008 of 2,048 words. R33 |                                          |
|     |          | buffer, whose space is freed | and R34 cover what the level     |                                          |
|     |          | in arrival order, so the     | still allows.                    |                                          |
|     |          | buffer fills and frames of T |                                  |                                          |
|     |          | bound for P are dropped.     |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R15 | medium   | An entry refreshed in bucket | Fixed. A move stores last seen   | Placement model (translation only, no    |
|     |          | A just after A's second      | in B = now(B) − (now(A) − last   | expiry). Directed state engine case      |
|     |          | boundary is moved into       | seen in A), modulo 2^15, and     | across a bucket boundary: not written.   |
|     |          | bucket B whose boundary has  | idle times are limited to 16,383 |                                          |
|     |          | not passed yet. Without      | s.                               |                                          |
|     |          | translation its age in B is  |                                  |                                          |
|     |          | −1, read as 32,767 s with    |                                  |                                          |
|     |          | the 15-bit last-seen field,  |                                  |                                          |
|     |          | and the sweep frees a live   |                                  |                                          |
|     |          | connection.                  |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R16 | medium   | Variant B: the latency       | Fixed by revision 2 (16 slots,   | Top-level cases                          |
|     |          | estimate of 1.70 µs used the | results ahead of the write-back, | top_state_secondary_latency and          |
|     |          | average bank load. Eight     | R43). The derived sum for eight  | top_state_step_latency in both variants, |
|     |          | headers arriving together,   | aligned hits in S with moves     | and the probe frames of the rate runs    |
|     |          | every lookup a secondary hit | home and a sweep search group is | (Specification, section 10.7).           |
|     |          | that changes state (9        | 1,909.9 ns in variant B and      |                                          |
|     |          | words), give 1.82 µs from    | 1,893.2 ns in variant A          |                                          |
|     |          | worst-case word counts with  | (Specification, section 10.4).   |                                          |
|     |          | 4 in-flight slots, close to  |                                  |                                          |
|     |          | the 2 µs limit.              |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R17 | high     | Variant B: the oldest of     | Fixed by revision 2. An open     | State engine unit case verdict before    |
|     |          | eight headers arriving       | that needs a move goes into the  | the move, second move refused, port      |
|     |          | together is an open that     | stash and gives up its slot at   | order, with the 15-cycle arbitration     |
|     |          | needs a depth-1 move job (31 | once (R24, R39), and 16 slots    | check: passes. make model-state, covers  |
|     |          | words). Its job has the age  | take the eight headers, so the   | of the maintenance unit losing its       |
|     |          | of the open and is served    | eight-frame case is the one      | cycles to slots, a younger slot retiring |
|     |          | first, and the youngest      | derived in the specification,    | first and an opener deciding while a     |
|     |          | frame leaves 2.19 µs after   | section 10.4 (R16).              | move runs: passes.                       |
|     |          | its last byte. A depth-2 job |                                  |                                          |
|     |          | (59 words) gives 2.67 µs in  |                                  |                                          |
|     |          | variant B and 2.35 µs in     |                                  |                                          |
|     |          | variant A. About 9.7% of     |                                  |                                          |
|     |          | opens at 128K live           |                                  |                                          |
|     |          | connections need a move job. |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R18 | high     | Short TCP connections at     | Fixed by the amended rules. Move | State engine unit cases table full and   |
|     |          | line rate on every port open | jobs take only spare bank cycles | limiter: pass. A rate run with an inside |
|     |          | 2M connections per second,   | and one exists at a time, so a   | SYN flood against a full table: not      |
|     |          | and the table is full within | full table refuses further opens | written.                                 |
|     |          | 0.1 s. Every later open runs | at once with TABLE_FULL and      |                                          |
|     |          | a depth-2 move job that      | forwards their frames. The       |                                          |
|     |          | fails after 48 reads. With   | replies of such connections are  |                                          |
|     |          | the configuration default    | dropped with NO_STATE.           |                                          |
|     |          | LIMIT_RATE = 0 (limiter      |                                  |                                          |
|     |          | off), variant B needs 141M   |                                  |                                          |
|     |          | words per second (157% of    |                                  |                                          |
|     |          | the raw bank), an inside SYN |                                  |                                          |
|     |          | flood 313M. The state engine |                                  |                                          |
|     |          | falls behind and frames of   |                                  |                                          |
|     |          | every segment are dropped.   |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R19 | medium   | The hash secret is zero      | Still open. The host must write  | Placement model run                      |
|     |          | after configuration, so the  | a random secret and request a    | depth2-exp-structured shows normal       |
|     |          | buckets of every key are     | scrub before the firewall        | placement of correlated keys with the    |
|     |          | known. A peer can choose     | carries untrusted traffic. The   | zero secret. The adversarial case is not |
|     |          | keys whose entries all live  | device has no random source of   | tested.                                  |
|     |          | in their secondary buckets   | its own.                         |                                          |
|     |          | behind full primaries: every |                                  |                                          |
|     |          | lookup reads 6 words, 71.4M  |                                  |                                          |
|     |          | words per second in variant  |                                  |                                          |
|     |          | B against 63M usable, and    |                                  |                                          |
|     |          | overflow counts reach 7 and  |                                  |                                          |
|     |          | refuse opens.                |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R20 | medium   | A sweep job holds bucket b   | Fixed. The sweep skips an entry  | make model-state, cover the sweep frees  |
|     |          | and needs the primary bucket | whose primary bucket is held,    | a secondary entry: passes. The skip of a |
|     |          | of an expired secondary      | and a sweep that finds its own   | held bucket is not a model case.         |
|     |          | entry of b, which a request  | bucket held skips that bucket    |                                          |
|     |          | holds. That request was      | for the pass. Both are freed a   |                                          |
|     |          | allocated after the sweep    | second later.                    |                                          |
|     |          | reserved b, holds b in its   |                                  |                                          |
|     |          | own pair and waits for the   |                                  |                                          |
|     |          | maintenance unit. If the     |                                  |                                          |
|     |          | sweep waited, neither would  |                                  |                                          |
|     |          | move.                        |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R21 | high     | The SRAM controller writes   | Fixed in the RTL. A read never   | State engine unit test with tCLZ and     |
|     |          | in one cycle and reads in    | follows a write in the next      | tCHZ in its bank model: passes. The      |
|     |          | the next. The SRAM samples   | cycle, and the data pins drive   | top-level cases stopped by bus           |
|     |          | the write data at its edge   | for the whole write data cycle,  | contention before now pass on a clean    |
|     |          | and starts driving read data | their enable in the tristate     | clone of commit 648b8af.                 |
|     |          | 1.0 ns (tCLZ) later. An      | register of each I/O cell. The   |                                          |
|     |          | output enable of the data    | idle cycle costs bank time       |                                          |
|     |          | pins switched by the state   | (R25).                           |                                          |
|     |          | clock releases the bus only  |                                  |                                          |
|     |          | at the next state edge, T −  |                                  |                                          |
|     |          | φ = 8.3 ns after that SRAM   |                                  |                                          |
|     |          | edge with φ = 2.778 ns, so   |                                  |                                          |
|     |          | the bus is driven from both  |                                  |                                          |
|     |          | sides for about 7 ns in      |                                  |                                          |
|     |          | every write-read pair.       |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R22 | low      | The drop log keeps 256       | Fixed. DROP_LOG_STATUS bits 8 to | Host unit test, a full log with 256      |
|     |          | records, and an 8-bit        | 0 hold the count, 0 to 256.      | records and 6 lost: passes.              |
|     |          | records-waiting field cannot |                                  |                                          |
|     |          | show 256, so a full log      |                                  |                                          |
|     |          | reads as empty.              |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R23 | high     | Variant B, 64-byte frames at | Fixed. Revision 2 has 16 slots,  | Keyed rate runs at 64 bytes on the RTL   |
|     |          | line rate on every port:     | and a lookup reads the state     | of ee1b753, in the release run of 1.0    |
|     |          | 11.9M lookups per second     | words of its bucket first (R44). | and on the RTL of ac2046a: A 8,928,400   |
|     |          | reach the state engine. Each | At the peak mix 16 slots serve   | and B 11,904,800 lookups served per      |
|     |          | of its 4 slots is busy for   | up to 48.1M lookups per second   | second, the rate offered, no frame lost  |
|     |          | the latency of its request,  | on an idle bank (Specification,  | that the model forwards                  |
|     |          | 41.5 state cycles for a hit  | section 10.3).                   | (runs/rate-runs.md, sections 14 and 15,  |
|     |          | in P, so the engine serves   |                                  | runs/release-1.0.md). Top-level case     |
|     |          | at most 8.7M hits per        |                                  | top_line_rate_64: passes.                |
|     |          | second. Variant A needs 4.4  |                                  |                                          |
|     |          | slots. Requests back up and  |                                  |                                          |
|     |          | frames are dropped at        |                                  |                                          |
|     |          | reception or for late        |                                  |                                          |
|     |          | verdicts.                    |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R24 | high     | An open that needs a move    | Fixed for the wait on a whole    | State engine unit test, frames during a  |
|     |          | job keeps P and S until the  | job. Revision 2 has no move job. | migration (60 cycles): passes. Top-level |
|     |          | job ends. The next frame of  | Such an open goes into the stash | case top_state_stash_migration, both     |
|     |          | its connection, or any frame | and releases its buckets at      | variants: passes, worst 1,345.4 ns (A)   |
|     |          | of those buckets, waits for  | once, and a frame of its         | and 1,371.8 ns (B) (Specification,       |
|     |          | the whole job: 2.2 µs for    | connection waits for at most one | section 10.7).                           |
|     |          | the level-1 case and 4.2 µs  | step (R39). Still open for the   |                                          |
|     |          | for the level-2 case of the  | bound. Frames of a stashed       |                                          |
|     |          | unit test on an idle bank.   | connection during its migration  |                                          |
|     |          | The job gets only spare bank | take 60 state cycles in the unit |                                          |
|     |          | cycles, so under load it     | case, and the sum of worst       |                                          |
|     |          | takes longer, up to about 15 | stages is 2,028 ns               |                                          |
|     |          | cycles per job word.         | (Specification, section 10.4),   |                                          |
|     |          |                              | so no derivation shows the 2 µs  |                                          |
|     |          |                              | limit for them.                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R25 | high     | Variant B at the peak of the | Fixed. Writes are queued and     | Bank budget of the specification,        |
|     |          | bank budget: the             | leave in bursts with one idle    | section 10.3 (derived). Keyed rate run   |
|     |          | write-to-read idle cycle     | cycle after each, and a lookup   | of variant B at 64 bytes on the RTL of   |
|     |          | adds up to 14.6M idle cycles | in P reads a short group of its  | ee1b753 and in the release run of 1.0:   |
|     |          | per second, 76.3M bank       | state words when other work      | bank 81.7% busy at 6.174 words per       |
|     |          | cycles per second against    | waits (R44). The peak of variant | lookup, 91.5% efficiency, lookups served |
|     |          | 63.0M usable at the assumed  | B takes 62,238,000 bank cycles   | at the rate offered (runs/rate-runs.md,  |
|     |          | 70% efficiency.              | per second, 98.8% of the usable  | section 14, runs/release-1.0.md).        |
|     |          |                              | figure, and variant A 74.9%      |                                          |
|     |          |                              | (Specification, section 10.3).   |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R26 | high     | The SRAM pin timing rests on | Still open. A part must be       | Not covered. The unit bank model and the |
|     |          | assumed part figures. The    | chosen and the routed delays of  | testbench SRAM model check the schedule, |
|     |          | fabric output enable of the  | the SRAM pins checked against    | not the pin delays.                      |
|     |          | data pins and its half-cycle | it.                              |                                          |
|     |          | drive have no constraint or  |                                  |                                          |
|     |          | extracted delay, and the     |                                  |                                          |
|     |          | setup and hold figures       |                                  |                                          |
|     |          | differ between the testbench |                                  |                                          |
|     |          | SRAM model and the PLL phase |                                  |                                          |
|     |          | derivation.                  |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R27 | low      | A state reset cleared the    | Fixed. The state counters keep   | Top-level case top_reset_state: failed   |
|     |          | global counters and their    | their live and held values       | on the global counters before the fix    |
|     |          | held values, so opens, moves | through a state reset.           | (opens 16 against 30 to 35, scrubs 1     |
|     |          | and scrubs counted before it |                                  | against 2). It passes on a clean clone   |
|     |          | were lost, against the rule  |                                  | of commit 648b8af.                       |
|     |          | that no domain reset clears  |                                  |                                          |
|     |          | a counter.                   |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R28 | low      | An OUTSIDE frame answered    | Fixed. The ingress buffer counts | Ingress buffer unit test, a STATE_RESET  |
|     |          | with STATE_RESET during a    | a frame dropped by a STATE_RESET | and a NO_STATE drop: passes.             |
|     |          | scrub was dropped, logged    | verdict as drop_reset.           |                                          |
|     |          | and counted in no port       |                                  |                                          |
|     |          | counter.                     |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R29 | low      | Frames discarded at a port   | Fixed. The egress merge sends a  | Egress port unit test (discard pulses)   |
|     |          | that is down (EGRESS_DOWN)   | pulse per discarded frame to the | and ingress buffer unit test (discards   |
|     |          | are not counted, because the | ingress buffer of the stream,    | at a down egress, frames after an rx     |
|     |          | egress port has only its two | which counts it in drop_reset of | reset and in reception at a tx reset, a  |
|     |          | counters. Good frames that a | its port. The write side flags   | descriptor lost to a tx reset, an rx     |
|     |          | reset discards at a buffer   | each good frame end that closes  | reset in the commit cycle): pass, the    |
|     |          | write side, and a descriptor | no frame, and the tx side counts | reset steps fail on the RTL of 93667d1.  |
|     |          | lost when a reset flushes    | the committed descriptors lost   | top_reset_tx_reception, both variants,   |
|     |          | the buffer, are counted      | in a flush, both in drop_reset   | compares every port counter with the     |
|     |          | nowhere.                     | (specification, section 8.1).    | model: passes, and fails on 93667d1.     |
|     |          |                              |                                  | top_rx_clock_loss, both variants:        |
|     |          |                              |                                  | passes.                                  |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R30 | high     | The RGMII receive capture    | Still open. The delay must be    | rx_port unit test with behavioural I/O   |
|     |          | uses a DELAYG value of 56    | trimmed from a full-size run and | models: passes, which does not check the |
|     |          | taps (1.4 ns) and takes the  | the edge assignment checked.     | window. rx_port timing on device pins    |
|     |          | IDDRX1F Q0 output as the     |                                  | (rx_port out-of-context run record)      |
|     |          | rising-edge data. Neither    |                                  | covers the fabric only.                  |
|     |          | has been checked against     |                                  |                                          |
|     |          | routed clock insertion       |                                  |                                          |
|     |          | delays, so every port can    |                                  |                                          |
|     |          | sample at the edge of the    |                                  |                                          |
|     |          | data window.                 |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R31 | medium   | The host register bank reads | Fixed. The held counters are     | Host unit test with the read latency     |
|     |          | 152 held counter words of 32 | read through a registered chain  | checked on every counter address:        |
|     |          | bits through one multiplexer | of three read nodes, one beside  | passes. host_interface alone 168.3 MHz   |
|     |          | of 5,368 LUT4, and the host  | each group of counters, so no    | (A) and 169.6 MHz (B) against 133 MHz    |
|     |          | interface with the verdict   | read crosses the die in one      | (runs/host-ooc.md).                      |
|     |          | sequencer takes 7,659 LUT4   | cycle. A word reaches the read   |                                          |
|     |          | against an estimate of       | register 12 core cycles after    |                                          |
|     |          | 1,500.                       | its fetch.                       |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R32 | medium   | The state engine misses its  | Fixed. Revision 2 reaches 123.14 | State engine out-of-context run record,  |
|     |          | out-of-context target of 120 | to 124.92 MHz alone on seeds 1   | section 7. sram_ctrl is not part of      |
|     |          | MHz, which leaves a third of | to 4.                            | these runs.                              |
|     |          | margin over the 90 MHz state |                                  |                                          |
|     |          | clock for the full device.   |                                  |                                          |
|     |          | Its last netlist reaches     |                                  |                                          |
|     |          | 104.90 to 110.99 MHz on four |                                  |                                          |
|     |          | seeds, a margin of at least  |                                  |                                          |
|     |          | 14%.                         |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R33 | medium   | Variant A: T receives at     | Still open. The fill level is    | Not covered. The ingress buffer unit     |
|     |          | line rate while a 2,000-byte | below the 4,270 bytes the        | test drives the congested case only.     |
|     |          | bypass frame at the oldest   | default stream can hold.         |                                          |
|     |          | position waits for one       |                                  |                                          |
|     |          | 2,000-byte frame from C on   |                                  |                                          |
|     |          | U. 4,020 bytes exceed the    |                                  |                                          |
|     |          | fill level of 3,840 bytes,   |                                  |                                          |
|     |          | so the bypass frame is       |                                  |                                          |
|     |          | dropped although U is only   |                                  |                                          |
|     |          | busy.                        |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R34 | medium   | A verdict stall of 20 µs     | Still open.                      | Not covered.                             |
|     |          | while a bypass frame is      |                                  |                                          |
|     |          | being sent on U lets 2,500   |                                  |                                          |
|     |          | bytes arrive behind the held |                                  |                                          |
|     |          | space, which can overflow    |                                  |                                          |
|     |          | the buffer of T and lose a   |                                  |                                          |
|     |          | frame bound for P.           |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R35 | low      | A SCRUB write during a       | Handled by the design as         | Not covered.                             |
|     |          | running scrub starts a       | documented behaviour             |                                          |
|     |          | second full scrub, so the    | (Specification, section 5.9).    |                                          |
|     |          | table answers without state  |                                  |                                          |
|     |          | for 11.7 ms instead of 5.83  |                                  |                                          |
|     |          | ms.                          |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R36 | low      | A VARIANT parameter other    | Fixed. hcfw_top names a module   | flow.lint: a lint with VARIANT "C" must  |
|     |          | than A builds variant B      | that does not exist when VARIANT | fail at the variant check: passes, and   |
|     |          | without a warning.           | is neither A nor B, so           | fails with the check removed.            |
|     |          |                              | elaboration stops with the       |                                          |
|     |          |                              | check's name in the message.     |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R37 | low      | The host waits a fixed 64    | Handled by the design while the  | Host unit test with its own lane model:  |
|     |          | core cycles after a flip     | SPI limit holds.                 | passes. The lane model is not the rule   |
|     |          | before lane writes. The      |                                  | engine.                                  |
|     |          | engines need 18 or 34 edges, |                                  |                                          |
|     |          | and the margin assumes SCK   |                                  |                                          |
|     |          | at most 12.5 MHz.            |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R38 | high     | A core reset under traffic   | Fixed. The check read the lanes  | Top-level case top_core_reset_rules:     |
|     |          | with a committed rule set:   | one cycle early for the 5-cycle  | passes on a clean clone of 648b8af.      |
|     |          | the check after the reset    | read-back of the rule engines,   | Host unit test with a 5-cycle lane       |
|     |          | clears STATUS bit 3 and sets | so the CRC failed. The loader    | model, corrupted bank: passes.           |
|     |          | IRQ_STATUS bit 1 although    | now waits 5 cycles (e5be868).    |                                          |
|     |          | the bank is intact, so every |                                  |                                          |
|     |          | port falls back to its       |                                  |                                          |
|     |          | configuration default until  |                                  |                                          |
|     |          | the next commit.             |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R39 | high     | Variant B at 128K live: two  | Fixed in revision 2. Such an     | State engine unit test, frames during a  |
|     |          | back-to-back frames of a new | open goes into the pending-open  | migration (60 cycles) and a hit in S     |
|     |          | flow whose P and S are both  | stash and releases its buckets   | behind a relocation step (56): passes.   |
|     |          | full. The first waits for a  | at once. Searches reserve        | Top-level cases                          |
|     |          | move job that holds both     | nothing, and each relocation,    | top_state_stash_migration and            |
|     |          | buckets, and the second      | placement or free is a short     | top_state_step_latency, both variants.   |
|     |          | waits for the whole job,     | step that reserves only the two  |                                          |
|     |          | about 2.7 µs at level 1 or   | buckets of the key it moves      |                                          |
|     |          | 4.6 µs at level 2. A sweep   | (Specification, section 5.6).    |                                          |
|     |          | job that frees a secondary   |                                  |                                          |
|     |          | entry holds a hit in S in    |                                  |                                          |
|     |          | the same way.                |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R40 | high     | A stash entry whose move     | Fixed. A failed entry gets a     | State engine unit test, a failed move    |
|     |          | search finds no room stays   | retry flag and is tried again    | search under a full table with the sweep |
|     |          | oldest and is retried at     | only after the sweep has passed  | going on, a stashed entry expiring on    |
|     |          | once. Move jobs then keep    | both its buckets, and a failed   | time and one closed by RST: passes. Top- |
|     |          | the maintenance unit from    | migration job is followed by a   | level case top_state_stash_close, both   |
|     |          | the sweep, no entry expires, | sweep job. Stash entries expire  | variants.                                |
|     |          | and within about a second    | and close like table entries and |                                          |
|     |          | every open is refused.       | are never discarded while live.  |                                          |
|     |          | Discarding the entry instead |                                  |                                          |
|     |          | would lose a connection that |                                  |                                          |
|     |          | may be established.          |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R41 | high     | An early return-path lookup  | Handled by the design. No early  | By construction. No top-level case with  |
|     |          | that refreshes its entry     | lookup is built. Every request   | a drop rule in front of an established   |
|     |          | before the rule verdict      | reaches the state engine after   | connection was written.                  |
|     |          | keeps a silent connection    | its rule verdict, and a frame    |                                          |
|     |          | alive for frames that a rule | that a rule drops is answered in |                                          |
|     |          | drops, and a rule-dropped    | the core without a lookup        |                                          |
|     |          | RST or SYN-ACK frees or      | (Specification, section 4.2).    |                                          |
|     |          | advances an entry.           |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R42 | high     | Variant A: a state reset     | Fixed. The verdict order unit    | verdict_order unit test with 13 state    |
|     |          | flushes the result crossing  | answers every lookup still       | resets: passes. Top-level cases          |
|     |          | while a U lookup result is   | waiting with DROP (STATE_RESET)  | top_reset_state and                      |
|     |          | in it. A sequencer that is   | while the crossings are flushed, | top_state_reset_stash, both variants:    |
|     |          | not reset keeps every later  | and accepts no request until     | pass.                                    |
|     |          | U verdict behind the lost    | that is done (Specification,     |                                          |
|     |          | one, and every U frame is    | section 4.2).                    |                                          |
|     |          | dropped as late until a core |                                  |                                          |
|     |          | reset.                       |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R43 | high     | Variant B: eight frames end  | Fixed. A burst on the four-write | State engine unit test, both cases       |
|     |          | together and all hit in S    | trigger no longer goes ahead of  | checked against 65 cycles: passes. Top-  |
|     |          | with a move home. The four-  | a waiting read group, a queue of | level cases top_state_secondary_latency  |
|     |          | write trigger of the write   | 20 writes forces one, a step     | and top_state_step_latency, both         |
|     |          | queue runs a burst of 16     | reads P and S as one group of    | variants.                                |
|     |          | writes between the read      | eight, and a lookup waits for    |                                          |
|     |          | groups, and the youngest     | the holders of each bucket only  |                                          |
|     |          | result is written at state   | before reading it. The two cases |                                          |
|     |          | cycle 76, 2,086 ns from last | now take 59 and 56 cycles.       |                                          |
|     |          | byte in to first byte out. A |                                  |                                          |
|     |          | hit in S behind a relocation |                                  |                                          |
|     |          | step on its bucket waits     |                                  |                                          |
|     |          | while the step reads P, then |                                  |                                          |
|     |          | S, then writes, 2,041 to     |                                  |                                          |
|     |          | 2,052 ns.                    |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R44 | high     | Variant B at the short-      | Fixed. A lookup reads the state  | Specification, section 10.3 (derived).   |
|     |          | connection peak: every       | words of a bucket first. When    | State engine unit test: saturated case   |
|     |          | bucket is read as a group of | another read group, a due write  | 2,245 cycles with 1,302 reads and 753    |
|     |          | four words, 5.987 words per  | burst or a search waits at its   | writes for 512 lookups (2,819 cycles,    |
|     |          | lookup against 4.570 word by | start, the group stops after the | 2,006 reads before), latency and budget  |
|     |          | word, and the bank needs     | two state words, and the key     | checks pass. unit.state_engine_words:    |
|     |          | 76,977,000 cycles per        | words of the candidate ways      | all five checks pass, 5.488 words per    |
|     |          | second, 122% of the          | follow as a key group under the  | lookup at the peak mix against 6.191.    |
|     |          | 62,994,000 that 70%          | same reservations                | Rate run of variant B at commit 59ce88a: |
|     |          | efficiency leaves. At commit | (Specification, sections 5.4 and | bank 81.2% busy at 6.142 words per       |
|     |          | 4322908 the rate run of      | 5.10). An idle bank reads four   | lookup, no probe at or over 2 µs, the    |
|     |          | variant B kept its bank      | words, so a hit in P takes 27    | worst 1,935.9 ns; at commit 5df78a7 the  |
|     |          | 93.6% busy at 7.075 words    | cycles and a hit in S 41 (43     | same bank figures and 1,943.9 ns.        |
|     |          | per lookup and 95.7%         | before, because the S group is   |                                          |
|     |          | efficiency, and 22 of 4,146  | now requested without a decision |                                          |
|     |          | probes took 2 µs or more,    | on P). The budget of variant B   |                                          |
|     |          | the worst 2,367 ns.          | falls to 59,776,000 cycles,      |                                          |
|     |          |                              | 94.9% of the usable figure.      |                                          |
|     |          |                              | Eight aligned hits in S with a   |                                          |
|     |          |                              | move home now take 64 cycles     |                                          |
|     |          |                              | against 59, because their        |                                          |
|     |          |                              | decisions leave the decision     |                                          |
|     |          |                              | stage four cycles apart.         |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R45 | medium   | Migration was paced by the   | Fixed. Migration jobs run back   | State engine unit test, stashed opens    |
|     |          | sweep, one migration job per | to back while they succeed and   | faster than one per sweep period:        |
|     |          | sweep job, at most 131,072   | no sweep job is due, and         | passes. Rate run of variant B at commit  |
|     |          | per second. Variant B,       | alternate with sweep jobs while  | 4322908: no open refused and no frame    |
|     |          | LIMIT_RATE 0, short TCP      | both wait. The unit test drains  | lost (5 and 4 before).                   |
|     |          | connections at line rate:    | 4.33 entries per sweep period.   |                                          |
|     |          | about 1,984,000 opens per    |                                  |                                          |
|     |          | second, about 10% through    |                                  |                                          |
|     |          | the stash, so the 16 entries |                                  |                                          |
|     |          | fill within 0.3 ms and about |                                  |                                          |
|     |          | 3% of opens are refused.     |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R46 | low      | A core reset alone flushes   | Fixed. A result fills its entry  | verdict_order unit test with 4 core      |
|     |          | the crossings while the      | only when its sequence number    | resets: passes.                          |
|     |          | state engine keeps running,  | matches the oldest waiting       |                                          |
|     |          | and up to 16 results of      | lookup of its port, and is       |                                          |
|     |          | older lookups arrive after   | discarded otherwise.             |                                          |
|     |          | it. Matched by position they |                                  |                                          |
|     |          | would fill the entries of    |                                  |                                          |
|     |          | new frames and could send a  |                                  |                                          |
|     |          | trusted-side frame with a    |                                  |                                          |
|     |          | stale verdict.               |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R47 | medium   | After a scrub the sweep lags | Fixed. The pointer moves past an | Top-level case                           |
|     |          | the phase by several hundred | ineligible entry while a sweep   | top_state_stash_migration, variant A:    |
|     |          | buckets, so a sweep job is   | job starts, and sweep and        | failed before the fix and passes after   |
|     |          | due all the time. The        | migration jobs alternate while   | it. State engine unit test: passes.      |
|     |          | maintenance unit moved its   | both wait.                       |                                          |
|     |          | stash pointer only when no   |                                  |                                          |
|     |          | sweep job was due, and a     |                                  |                                          |
|     |          | stash entry not at the       |                                  |                                          |
|     |          | pointer waited about 570 µs  |                                  |                                          |
|     |          | for its migration instead of |                                  |                                          |
|     |          | one sweep period.            |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R48 | high     | A state reset cleared the    | Fixed. The enable is now the     | Top-level case top_reset_state, variant  |
|     |          | write-enable toggle of the   | tristate register of each I/O    | A: the SRAM model reported contention at |
|     |          | SRAM data pins at a rising   | cell, loaded from the write      | 5.95 ms before the fix and passes after  |
|     |          | edge while its falling-edge  | pipeline, so it holds no         | it, and again with the enable in the I/O |
|     |          | copy still held a one, so    | half-cycle state, and a write    | cells (runs/io-registers.md, section 4). |
|     |          | the pins drove for half a    | data cycle that starts at the    |                                          |
|     |          | cycle against the bank's     | edge taking a state reset is not |                                          |
|     |          | read data of an access in    | driven (rtl/shell/sram_ctrl.v).  |                                          |
|     |          | flight.                      |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
| R49 | high     | Variant A at 988ac9f:        | Fixed. Read-back through a       | Router2 map of f631668: 54,484 summed    |
|     |          | router1 stalled between      | registered chain of eight stages | overuse and 22,853 overused wires at     |
|     |          | 28,135 and 40,035 overused   | of two lanes (12 cycles, held    | best, against 61,996 and 27,305. Rule    |
|     |          | wires on three seeds. The    | reads), the lane write bus and   | engine and host unit tests,              |
|     |          | router2 congestion map put   | the match fields registered per  | top_core_reset_rules in both variants:   |
|     |          | the rule engines at 28,765   | group of four lanes, and the     | pass. Routed runs:                       |
|     |          | of 61,996 summed overuse,    | check after a core reset reads   | runs/pnr-readback-chain.md.              |
|     |          | led by the read-back OR tree | the next rule while it rebuilds  |                                          |
|     |          | that gathered 16 lane words  | the current one (f631668 to      |                                          |
|     |          | of 171 bits in one place and | 6df7622).                        |                                          |
|     |          | the lane write bus that      |                                  |                                          |
|     |          | reached all 16 lanes.        |                                  |                                          |
+-----+----------+------------------------------+----------------------------------+------------------------------------------+
