======================================
hogchoker-fw Design Review
======================================

1 Method
========

The architecture was reviewed against the requirements before design work.
Each finding is a concrete case worked through the design step by step, with
its rates, buffer depths, clock crossings, resources or pins, and each one
shows a failure. Findings R1 to R11 come from that review of the
architecture. Findings R12 onward were found while the specification was
derived, by working the same kinds of case through the fixed interface
definitions and by the placement model and latency schedule of make
model-placement. No requirement was eased.

The severity is high when the case breaks a requirement in normal operation
or loses frames the requirement protects, medium when it needs a fault, an
unusual host action or a rare traffic pattern, and low when it affects
diagnostics only. A test named as not written yet does not exist at the time
of this table.

2 Findings
==========

The findings are given in the following table.

+-----+----------+--------------------------+--------------------------+---------------------------+
| No. | Severity | Failing case             | Fix, or the reason for   | Covered by                |
|     |          |                          | none                     |                           |
+=====+==========+==========================+==========================+===========================+
| R1  | high     | Variant A, port T: a     | The ingress buffer is    | Top-level testbench case  |
|     |          | 64-byte BYPASS frame     | read four bytes per      | with both orders (bypass  |
|     |          | arrives behind a         | cycle by two streams,    | behind default, default   |
|     |          | 2,000-byte frame for P.  | default and bypass, each | behind bypass) on T and   |
|     |          | With one read stream it  | in arrival order, so a   | U, checking the 2 µs      |
|     |          | leaves U about 17 µs     | frame never waits behind | latency on the idle port: |
|     |          | after its last byte, on  | a frame for the other    | not written yet.          |
|     |          | an idle U.               | destination.             |                           |
+-----+----------+--------------------------+--------------------------+---------------------------+
| R2  | high     | Variant B, 128K          | Each bucket has its own  | Placement model runs of   |
|     |          | connections at 11.9      | second boundary, so      | make model-placement for  |
|     |          | Mpps: after each tick    | refresh writes spread    | the word counts.          |
|     |          | every connection writes  | over the second. The     | Verilator rate run of     |
|     |          | its last-seen time, and  | mutable fields share one | variant B with 128K       |
|     |          | short TCP connections    | word, so a state change  | connections across        |
|     |          | write on nearly every    | writes one word. Moves   | several ticks and with    |
|     |          | frame. Demand reaches 74 | home keep secondary      | short TCP connections at  |
|     |          | to 100M words per second | reads low. The           | line rate, reporting bank |
|     |          | against 63M usable for   | controller issues one    | load, drops and worst     |
|     |          | about 10 ms each second, | access per cycle with no | latency: not written yet. |
|     |          | and frames are dropped.  | turnaround cycle. The    |                           |
|     |          |                          | peak is budgeted at      |                           |
|     |          |                          | 61.7M words per second,  |                           |
|     |          |                          | 97.9% of the usable 63M, |                           |
|     |          |                          | with the limiter set     |                           |
|     |          |                          | (see R18).               |                           |
+-----+----------+--------------------------+--------------------------+---------------------------+
| R3  | high     | Request X misses in its  | Each request reserves    | Murphi model of the state |
|     |          | primary bucket and needs | both of its buckets at   | pipeline with crossing    |
|     |          | its secondary S, which   | allocation and waits     | primary and secondary     |
|     |          | younger request Y holds  | only for older holders   | buckets (make model-      |
|     |          | while it waits behind X. | through its wait mask,   | state). Directed          |
|     |          | The in-order pipeline    | so X holds S before Y is | testbench case with       |
|     |          | stops, and every verdict | allocated and Y waits    | forced hash values: not   |
|     |          | stops.                   | for X. The maintenance   | written yet.              |
|     |          |                          | unit never waits on a    |                           |
|     |          |                          | request while it holds a |                           |
|     |          |                          | bucket. Waits form no    |                           |
|     |          |                          | cycle, and no request is |                           |
|     |          |                          | squashed or replayed.    |                           |
+-----+----------+--------------------------+--------------------------+---------------------------+
| R4  | high     | A tx or rx_n reset, or a | A header is released     | Each domain reset alone   |
|     |          | full buffer, leaves      | only for a stored frame. | in mid-traffic, a full    |
|     |          | verdicts without frames. | Frames and verdicts are  | buffer and a lost RX      |
|     |          | Pairing by position then | paired by sequence       | clock, each followed by   |
|     |          | drops or offsets every   | number with three        | traffic that must be      |
|     |          | later frame, and the     | outcomes (own, newer,    | forwarded within 10 ms:   |
|     |          | port never recovers.     | older), the sequence     | top-level testbench cases |
|     |          |                          | number is never cleared  | not written yet.          |
|     |          |                          | by a reset, and a        |                           |
|     |          |                          | verdict more than 20 µs  |                           |
|     |          |                          | late drops its frame.    |                           |
+-----+----------+--------------------------+--------------------------+---------------------------+
| R5  | high     | A core reset marked both | The committed rule state | Load and commit Murphi    |
|     |          | rule banks invalid.      | is cleared only by       | model (make model-        |
|     |          | Variant B then forwarded | configuration. After a   | commit). Core reset in    |
|     |          | every inside frame with  | core reset the active    | mid-traffic with a        |
|     |          | no rules, and variant A  | bank is checked against  | committed rule set, and a |
|     |          | lost its bypass and ARP  | its CRC, and a failure   | corrupted-bank case:      |
|     |          | rules until the host     | falls back to the        | testbench cases not       |
|     |          | noticed.                 | configuration defaults   | written yet.              |
|     |          |                          | and raises the host      |                           |
|     |          |                          | interrupt.               |                           |
+-----+----------+--------------------------+--------------------------+---------------------------+
| R6  | medium   | The ACK of a commit is   | A commit carries the     | Load and commit Murphi    |
|     |          | lost and the host        | expected count, which is | model (make model-commit) |
|     |          | repeats the commit. The  | checked first, and a     | and its four directed     |
|     |          | shadow bank still holds  | flip needs a complete    | cases in the host unit    |
|     |          | the old image, which     | write of the shadow bank | testbench.                |
|     |          | passes the checks, so    | since the last flip.     |                           |
|     |          | the old rules return     |                          |                           |
|     |          | silently.                |                          |                           |
+-----+----------+--------------------------+--------------------------+---------------------------+
| R7  | medium   | tx and core both come    | Every pair of clocks is  | Crossing list checked     |
|     |          | from PLL0, and their     | asynchronous, and every  | against the netlist, with |
|     |          | nearest edges are 2 ns   | crossing uses a          | the routed delay of each  |
|     |          | apart. A direct path     | synchronizer or a gray-  | crossing from the full-   |
|     |          | between them either      | coded FIFO and is listed | size run: not written     |
|     |          | fails timing or is timed | in the specification.    | yet.                      |
|     |          | wrongly.                 |                          |                           |
+-----+----------+--------------------------+--------------------------+---------------------------+
| R8  | medium   | A refusal of 0.03% came  | Moves breadth first up   | Placement model runs      |
|     |          | from filling an empty    | to depth 2 and moves     | depth1-exp and depth2-exp |
|     |          | table. With expiry and   | home on secondary hits.  | with their refusal limit  |
|     |          | churn at 128K live       | The placement model      | (make model-placement).   |
|     |          | connections, 0.22% of    | refuses 0.0010% of opens | Verilator run that fills  |
|     |          | opens were refused with  | at depth 2 (0.29% at     | the table to 128K through |
|     |          | one move level.          | depth 1) at 131,072 live | the RTL: not written yet. |
|     |          |                          | connections in steady    |                           |
|     |          |                          | state.                   |                           |
+-----+----------+--------------------------+--------------------------+---------------------------+
| R9  | medium   | Variant B: three inside  | The latency bound is     | Latency schedule of make  |
|     |          | ports each open a        | derived from worst-case  | model-placement. Rate     |
|     |          | connection that needs a  | word counts. The fix of  | runs with churn reporting |
|     |          | move within 300 ns, and  | the architecture,        | the worst latency: not    |
|     |          | an outside frame behind  | issuing moves only when  | written yet.              |
|     |          | them waits 2.2 µs.       | no lookup waits, was     |                           |
|     |          |                          | withdrawn because of     |                           |
|     |          |                          | R12. The case is open as |                           |
|     |          |                          | R17.                     |                           |
+-----+----------+--------------------------+--------------------------+---------------------------+
| R10 | medium   | The host writes a new    | The secret is latched in | Testbench case that       |
|     |          | hash secret, or a core   | the state domain only at | changes the secret under  |
|     |          | reset restores the old   | the start of a scrub,    | traffic and checks the    |
|     |          | one, under a full table. | which clears the table,  | scrub, the counters and   |
|     |          | Established entries      | and the secret register  | later opens: not written  |
|     |          | become unreachable, and  | is cleared only by       | yet.                      |
|     |          | moves corrupt unrelated  | configuration.           |                           |
|     |          | overflow counts.         |                          |                           |
+-----+----------+--------------------------+--------------------------+---------------------------+
| R11 | low      | A fragmented bypass      | No fragment table. Non-  | Testbench case with a     |
|     |          | datagram sends its first | first fragments never    | fragmented datagram       |
|     |          | fragment to U and the    | take BYPASS, so a        | matching a BYPASS rule,   |
|     |          | rest to P.               | fragmented bypass        | checking that no later    |
|     |          |                          | datagram is never        | fragment reaches U: not   |
|     |          |                          | delivered in clear. This | written yet. The          |
|     |          |                          | is a documented          | reference model covers    |
|     |          |                          | limitation.              | the verdict.              |
+-----+----------+--------------------------+--------------------------+---------------------------+
| R12 | high     | An open finds P and S    | Move jobs are issued     | Murphi model of the state |
|     |          | full and asks for a      | whenever the maintenance | pipeline (make model-     |
|     |          | move. The next frame of  | unit is free. The job    | state). Directed          |
|     |          | the same connection,     | acts on P and S under    | testbench case with       |
|     |          | allocated behind it,     | the reservation of the   | forced hash values: not   |
|     |          | waits for P. With moves  | open, skips alternate    | written yet.              |
|     |          | issued only when no      | buckets held by any      |                           |
|     |          | lookup waits, the move   | request and never waits  |                           |
|     |          | never starts, the open   | on a request while it    |                           |
|     |          | never writes back, and   | holds a bucket, so the   |                           |
|     |          | the state engine         | open completes and the   |                           |
|     |          | deadlocks.               | waiting frame reads its  |                           |
|     |          |                          | result after at most one |                           |
|     |          |                          | move job.                |                           |
+-----+----------+--------------------------+--------------------------+---------------------------+
| R13 | high     | A peer at +100 ppm sends | The TX MAC shortens the  | Top-level testbench with  |
|     |          | 64-byte frames at line   | gap from 12 to 11 bytes  | the peer at +100 ppm and  |
|     |          | rate toward an egress    | while its source has     | the board clocks at −100  |
|     |          | whose TX MAC runs from   | another frame waiting,   | ppm at line rate: not     |
|     |          | the board oscillator at  | which raises its rate by | written yet. A 0.33 s     |
|     |          | −100 ppm. 298 frames per | 1.18%, so the buffer     | fill needs a Verilator    |
|     |          | second more arrive than  | drains. About one gap in | rate run or an            |
|     |          | leave, and the 8 KB      | 60 is shortened at this  | exaggerated offset.       |
|     |          | buffer fills in 0.33 s,  | offset.                  |                           |
|     |          | after which frames are   |                          |                           |
|     |          | dropped.                 |                          |                           |
+-----+----------+--------------------------+--------------------------+---------------------------+
| R14 | high     | Variant A: C sends to U  | When the occupancy       | Top-level testbench case  |
|     |          | at line rate and T sends | exceeds the bypass fill  | with U congested by C and |
|     |          | BYPASS frames to U at    | level of 5,120 bytes,    | T, checking that no frame |
|     |          | line rate, so U is       | the oldest bypass frame  | bound for P is lost: not  |
|     |          | congested. The bypass    | that is not being read   | written yet.              |
|     |          | frames of T wait at the  | is dropped with reason   |                           |
|     |          | oldest position of T's   | BYPASS_FULL. The worst   |                           |
|     |          | buffer, whose space is   | use is then 7,140 of     |                           |
|     |          | freed in arrival order,  | 8,192 bytes, and the     |                           |
|     |          | so the buffer fills and  | default stream is never  |                           |
|     |          | frames of T bound for P  | dropped at the level.    |                           |
|     |          | are dropped.             |                          |                           |
+-----+----------+--------------------------+--------------------------+---------------------------+
| R15 | medium   | An entry refreshed in    | A move stores last seen  | Placement model (moves    |
|     |          | bucket A just after A's  | in B = now(B) − (now(A)  | translate the last-seen   |
|     |          | second boundary is moved | − last seen in A),       | second, not checked       |
|     |          | into bucket B whose      | modulo 2^15, so the age  | against an expiry).       |
|     |          | boundary has not passed  | is kept. Idle times are  | Directed state engine     |
|     |          | yet. Without translation | limited to 16,383 s.     | case with forced hash     |
|     |          | its age in B is −1, read |                          | values across a bucket    |
|     |          | as 32,767 s with the     |                          | boundary: not written     |
|     |          | 15-bit last-seen field,  |                          | yet.                      |
|     |          | and the sweep frees a    |                          |                           |
|     |          | live connection.         |                          |                           |
+-----+----------+--------------------------+--------------------------+---------------------------+
| R16 | medium   | Variant B: the latency   | The bound is derived     | Latency schedule of make  |
|     |          | estimate of 1.70 µs used | from worst-case word     | model-placement.          |
|     |          | the average bank load.   | counts by the latency    | Verilator rate run        |
|     |          | Eight headers arriving   | schedule. It holds       | measuring the worst       |
|     |          | together, every lookup a | without move jobs: 1.57  | latency: not written yet. |
|     |          | secondary hit that       | µs in variant A and 1.82 |                           |
|     |          | changes state (9 words), | µs in variant B.         |                           |
|     |          | give 1.82 µs from worst- |                          |                           |
|     |          | case word counts with 4  |                          |                           |
|     |          | in-flight slots, close   |                          |                           |
|     |          | to the 2 µs limit.       |                          |                           |
+-----+----------+--------------------------+--------------------------+---------------------------+
| R17 | high     | Variant B: the oldest of | Open. The state engine   | Latency schedule of make  |
|     |          | eight headers arriving   | must bound the bank time | model-placement, which    |
|     |          | together is an open that | that a move job can take | reports the case as       |
|     |          | needs a depth-1 move job | ahead of younger         | exceeded. No RTL test     |
|     |          | (31 words). Its job has  | lookups. Candidates are  | yet.                      |
|     |          | the age of the open and  | a move job at the        |                           |
|     |          | is served first, and the | youngest bus priority    |                           |
|     |          | youngest frame leaves    | with a guaranteed share, |                           |
|     |          | 2.19 µs after its last   | answering the open at    |                           |
|     |          | byte. A depth-2 job (59  | once and placing it in   |                           |
|     |          | words) gives 2.67 µs in  | the background, or a cap |                           |
|     |          | variant B and 2.35 µs in | on move words within any |                           |
|     |          | variant A. About 9.7% of | 2 µs window. Eight slots |                           |
|     |          | opens at 128K live       | instead of four do not   |                           |
|     |          | connections need a move  | help (2.09 µs with a     |                           |
|     |          | job.                     | depth-1 job in variant   |                           |
|     |          |                          | B).                      |                           |
+-----+----------+--------------------------+--------------------------+---------------------------+
| R18 | high     | Short TCP connections at | Open. The bank budget    | Bank budget of the        |
|     |          | line rate on every port  | holds with LIMIT_RATE at | specification. Verilator  |
|     |          | open 2M connections per  | most 128 opens per ms.   | rate run with an inside   |
|     |          | second, and the table is | The configuration        | SYN flood against a full  |
|     |          | full within 0.1 s. Every | default leaves the       | table: not written yet.   |
|     |          | later open runs a        | limiter off, so either   |                           |
|     |          | depth-2 move job that    | the host must set it, or |                           |
|     |          | fails after 48 reads.    | its reset value changes, |                           |
|     |          | With the configuration   | or the state engine caps |                           |
|     |          | default LIMIT_RATE = 0   | move jobs per            |                           |
|     |          | (limiter off), variant B | millisecond and refuses  |                           |
|     |          | needs 141M words per     | opens beyond the cap.    |                           |
|     |          | second (157% of the raw  | The limiter is shared by |                           |
|     |          | bank), an inside SYN     | all segments, so a flood |                           |
|     |          | flood 313M. The state    | in one segment also      |                           |
|     |          | engine falls behind and  | refuses opens in the     |                           |
|     |          | frames of every segment  | others.                  |                           |
|     |          | are dropped.             |                          |                           |
+-----+----------+--------------------------+--------------------------+---------------------------+
| R19 | medium   | The hash secret is zero  | The host must write a    | Placement model run       |
|     |          | after configuration, so  | random secret and        | depth2-exp-structured     |
|     |          | the buckets of every key | request a scrub before   | shows normal placement of |
|     |          | are known. A peer can    | the firewall carries     | correlated keys with the  |
|     |          | choose keys whose        | untrusted traffic. The   | zero secret. The          |
|     |          | entries all live in      | device has no random     | adversarial case is not   |
|     |          | their secondary buckets  | source of its own.       | tested.                   |
|     |          | behind full primaries:   |                          |                           |
|     |          | every lookup reads 6     |                          |                           |
|     |          | words, 71.4M words per   |                          |                           |
|     |          | second in variant B      |                          |                           |
|     |          | against 63M usable, and  |                          |                           |
|     |          | overflow counts reach 7  |                          |                           |
|     |          | and refuse opens.        |                          |                           |
+-----+----------+--------------------------+--------------------------+---------------------------+
| R20 | medium   | A sweep job holds bucket | The sweep skips such an  | Murphi model of the state |
|     |          | b and needs the primary  | entry for this pass and  | pipeline (make model-     |
|     |          | bucket of an expired     | frees it a second later. | state).                   |
|     |          | secondary entry of b,    | A sweep job whose own    |                           |
|     |          | which a request holds.   | bucket is held waits     |                           |
|     |          | That request was         | without holding any      |                           |
|     |          | allocated after the      | bucket.                  |                           |
|     |          | sweep reserved b, holds  |                          |                           |
|     |          | b in its own pair and    |                          |                           |
|     |          | waits for the            |                          |                           |
|     |          | maintenance unit. If the |                          |                           |
|     |          | sweep waited, neither    |                          |                           |
|     |          | would move.              |                          |                           |
+-----+----------+--------------------------+--------------------------+---------------------------+
| R21 | high     | The SRAM controller      | The data pins must       | SRAM model of the         |
|     |          | writes in one cycle and  | release the bus within   | testbench, which flags    |
|     |          | reads in the next. The   | tCLZ of the SRAM edge    | bus contention, in the    |
|     |          | SRAM samples the write   | that samples the write   | controller's unit         |
|     |          | data at its edge and     | data, so their output    | testbench: not written    |
|     |          | starts driving read data | enable switches on a     | yet.                      |
|     |          | 1.0 ns (tCLZ) later. An  | clock aligned with       |                           |
|     |          | output enable of the     | sram_clk, or a write is  |                           |
|     |          | data pins switched by    | never followed at once   |                           |
|     |          | the state clock releases | by a read. The choice    |                           |
|     |          | the bus only at the next | belongs to the SRAM      |                           |
|     |          | state edge, T − φ = 8.3  | controller.              |                           |
|     |          | ns after that SRAM edge  |                          |                           |
|     |          | with φ = 2.778 ns, so    |                          |                           |
|     |          | the bus is driven from   |                          |                           |
|     |          | both sides for about 7   |                          |                           |
|     |          | ns in every write-read   |                          |                           |
|     |          | pair.                    |                          |                           |
+-----+----------+--------------------------+--------------------------+---------------------------+
| R22 | low      | The drop log keeps 256   | DROP_LOG_STATUS bits 8   | Drop log unit test        |
|     |          | records, and an 8-bit    | to 0 hold the count, 0   | filling 256 records: not  |
|     |          | records-waiting field    | to 256.                  | written yet.              |
|     |          | cannot show 256, so a    |                          |                           |
|     |          | full log reads as empty. |                          |                           |
+-----+----------+--------------------------+--------------------------+---------------------------+
