# Interface review of concurrent requests

## 1 What was read

The review lists every place where two requests can meet on one address or
resource at the pins, registers, tables and memories of doc/interface.rst,
finds the outcome in the RTL and states it in the interface document. It was
made on commit de6833d (`git rev-parse --short HEAD`).

The files read are given in the following table.

| File | Read |
|---|---|
| doc/interface.rst | in full |
| doc/specification.rst | sections 2, 3.3 to 3.5, 5.3 to 5.12, 7.2 (bus copies), 8 |
| rtl/shell/host_spi.v, host_regs.v, host_interface.v, rule_loader.v, mdio_master.v, counter_read_node.v | in full |
| rtl/core/drop_log.v, verdict_sequencer.v, state_limiter.v, state_counters.v | in full |
| rtl/core/state_decide.v | classification, decision (D1, D2) |
| rtl/core/state_engine.v | intake, stash and maintenance wiring, scrub, counters |
| rtl/core/state_maintenance.v | job sequencer, enable handling |
| rtl/core/state_bank.v | scrub address and done only |
| rtl/core/rule_engine.v, rule_engines.v | issue, bank select sampling |
| rtl/top/clock_reset.v, bus_sync.v, rtl/common/sync_pulse.v, fanout_copies.v | in full |
| rtl/top/hcfw_top.v | snapshot crossings, configuration copy, status crossings, counter nodes |
| rtl/shell/egress_merge.v, ingress_read.v, ingress_counter_bank.v | grant and discard, verdict pairing, counters |
| tests/unit/host/tb_host_interface.sv | sequence and tasks |
| tests/unit/state_engine/tb_state_engine.sv | cases from state reset to scrub, relocation_behind |
| tests/unit/ingress_buffer/tb_ingress_buffer.sv | late verdict cases |
| tests/cases top_back_to_back, top_commit_mid_traffic, top_new_secret, top_reset_state, top_reset_rx, top_reset_tx, top_state_stash_full, top_state_stash_migration | in full |

## 2 Probes

Three probe testbenches were built with Verilator 5.046 on CPU core 7 in a
scratch directory and were not committed. Their results are given in the
following table.

| Probe | Set-up | Result |
|---|---|---|
| P1 state reset | bus_sync of the configuration word (core 100 MHz to state 90 MHz, reset value as in hcfw_top.v) feeding state_engine with SCRUB_WORDS = 64, secret 0x0123456789ABCDEF_FEDCBA9876543210, LIMIT_BURST 1000, LIMIT_RATE 1, state reset released | scrub_start in the second state cycle after the release, first configuration copy in the fourth. Latched secret 0 after configuration and after a later state reset. Limiter tokens 64 with burst 1000 |
| P2 drop log | host_interface with the SPI host of the host unit test at 12.5 MHz. Four-word DROP_LOG_DATA read of an empty log, one drop result pushed 29 SCK periods after CS_N fell (after the fetch of word 0, before its first bit) | words read 00000000 c6336407 0a000001 07d003e8, DROP_LOG_STATUS 0 afterwards, next record read whole (11006006 ...). Word 0 of the pushed record (31005006) was lost and the record popped |
| P3 commit answer | the same bench, COMMIT word with count 0 and no image | commit_done and COMMIT_STATUS set 50 ns after the last SCK rising edge. With the synchronizer phase free, 5 to 6 core cycles. The document said 2 core cycles |

## 3 Meetings

Each meeting, its outcome as built, the section of doc/interface.rst that
states it now and the test that covers it are given in the following table.
Status "before" marks an outcome the document already stated correctly,
"added" a meeting it did not state, and "corrected" one it stated
incompletely or wrongly.

| # | Meeting | Outcome as built | Section | Status | Test |
|---|---|---|---|---|---|
| 1 | host write during a commit | cannot occur, answer within 6 core cycles of the last SCK edge, next word 256 or more core cycles later | 8.1, 14 intro, 14.1 | added, 8.1 figure corrected from 2 core cycles | host unit test, every commit reads the answer in the next transaction |
| 2 | commit and a load | NACK INCOMPLETE after COUNT, LOAD_DATA after an ACK without a load start dropped (flip clears the loading flag) | 8.1 step 2, 14.1 | corrected (old row named one transaction, which the address map rules out, and step 2 omitted the ACK) | none |
| 3 | LOAD_CONTROL during a load | restart from byte 0, rules written stay in the shadow bank | 8.1, 14.1 | added | none |
| 4 | commit and a rule search | bank sampled at the start of each header, flip cycle free | 14.1 | before | top_commit_mid_traffic (model takes both sides of the flip) |
| 5 | lane write and engine read | writes only to the shadow bank, 64-cycle guard after a flip | 8.2, 14.1 | before | host unit test, section second image and the flip guard (guard only) |
| 6 | commit and core reset | flip kept, repeated commit NACK COUNT, commit during the check NACK BUSY | 14.1 | before | host unit test, section ACK lost in a core reset |
| 7 | core reset during a load | load abandoned, LOAD_STATUS cleared, later words dropped, commit INCOMPLETE | 8.1, 14.1 | added | host unit test, section core reset in the middle of a load |
| 8 | load during the check after a core reset | allowed, commit BUSY until the check ends | 8.1, 14.1 | added | host unit test, section host core reset with committed rules |
| 9 | core reset during the check | check restarts, engines stay stopped | 14.1 | added | none |
| 10 | RESET write during a transaction | rx_n, tx, state at the word, core at CS_N rise | 14.1 | before | host unit test, sections reset request pulses and host core reset with committed rules |
| 11 | core reset during a transaction | ignored to CS_N rise, any core reset source | 5.1, 14.1 | corrected (sources named) | host unit test, section core reset in the middle of an SPI write |
| 12 | host reset pin during a transaction | as for a core reset, configuration registers kept | 5.1, 14.1 | added | none |
| 13 | IRQ_STATUS clearing write and a new event | event wins, bit 5 is an event like 0, 1, 2, 4 | 12, 14.1 | before, 12 corrected to include bit 5 | none |
| 14 | IDLE_* write and the entries | new value applies to every entry, free step re-checks at its decision | 6.1, 14.1 | added | none |
| 15 | LIMIT_RATE or LIMIT_BURST write and the limiter | lowered burst caps at once, tokens drain without refill while LIMIT_RATE is 0 | 14.1 | added | none |
| 16 | TABLE_STATUS read while entries change | two fields cross through separate bus copies | 6.1, 14.1 | added | none |
| 17 | counter read and counter increment | held values, one 32-bit word, a read never clears, event of the snapshot cycle in the next interval | 9, 14.2 | corrected (read side stated) | host unit test, sections counter snapshot and every counter address through the read chain |
| 18 | counter read during a snapshot | word can mix old and new bits, no synchronizer in the read chain | 9, 14.2 | added | none |
| 19 | snapshot during a snapshot | later write restarts, unreachable through the SPI port | 14.2 | corrected | none |
| 20 | snapshot and a port whose RX clock is stopped | rx counters copied when the clock returns, an even number of snapshots leaves no copy | 9, 14.2 | added (by reasoning on sync_pulse) | none |
| 21 | drop log push and pop in one cycle | both take effect, full log counts the loss | 10, 14.2 | before | host unit test, section drop log overflow (full log only) |
| 22 | drop log read while a record is written | oldest complete record only, record counts after its last word | 10, 14.2 | added | none |
| 23 | drop log read of an empty log while a record completes | 0 returned, word 0 of the new record lost, record popped after words 1 to 3 | 10, 14.2 | added | none (probe P2) |
| 24 | MDIO commands back to back | second ignored with all fields while busy, frame unchanged | 11, 14.2 | corrected | none |
| 25 | MDIO_STATUS read during a frame | busy 1, bits 15:0 partial for a read frame | 11, 14.2 | added | none |
| 26 | core reset during an MDIO frame | frame cut, mdc low, mdio released, MDIO_STATUS cleared | 11, 14.2 | added | none |
| 27 | two frames of one connection from two ports | serialized by reservations in request FIFO order | 14.3 | before | top_back_to_back (SYN and SYN-ACK, RST and ACK in one cycle) |
| 28 | two ports opening one connection in the same cycle | cannot occur, one opening port per link or segment | 14.3 | added | not applicable |
| 29 | two frames of one connection from one port | arrival order, no second entry or token | 14.3 | corrected (token) | top_back_to_back (eight openers), state engine unit case back-to-back requests of one key |
| 30 | FIN and RST in one frame | RST frees the entry, frame passes | 14.3 | added | none |
| 31 | FIN and RST of one connection from two ports at once | order free, FIN after RST passes from inside or NO_STATE from outside | 14.3 | added | none (top_back_to_back meets RST with ACK, not FIN) |
| 32 | FIN from both directions at once | either order ends in CLOSING | 14.3 | added | state engine unit case back-to-back requests of one key (one order only) |
| 33 | two opens of different keys and the last free way | older takes the way, younger to S, stash or refused | 14.3 | added | none |
| 34 | lookup and maintenance step on one bucket | wait for one step, stale step writes nothing | 14.3 | before | state engine unit case S hit behind a relocation step |
| 35 | lookup and sweep on one bucket | free step re-reads under reservation | 14.3 | before | none |
| 36 | open into the stash and the next frame | found in the stash or after placement | 14.3 | before | top_state_stash_migration |
| 37 | two opens with full buckets and the stash | decision order, TABLE_FULL forwards | 14.3 | before | top_state_stash_full |
| 38 | two opens and one limiter token | decision order, later open LIMITER | 14.3 | before | state engine unit case limiter |
| 39 | scrub request and lookups in flight | drain, then scrub, bypass answers | 14.3 | before | state engine unit case scrub with stash entries, top_new_secret |
| 40 | SCRUB write during a scrub | one more scrub, STATUS bit 2 stays set, one IRQ_STATUS bit 4 | 14.3 | corrected | none |
| 41 | new hash secret during lookups and moves | latched secret only, used by migration hashes too | 6.1, 14.3 | corrected | top_new_secret (secret written under traffic before SCRUB) |
| 42 | HASH_SECRET write between SCRUB and the scrub start | latched at the start, not at the SCRUB write | 6.1, 14.3 | added | none |
| 43 | state reset and lookups in flight | abandoned, DROP STATE_RESET in tag order | 14.4 | before | top_reset_state |
| 44 | state reset during a scrub | scrub restarts at word 0, one IRQ_STATUS bit 4 | 14.4 | added | none |
| 45 | state reset and the secret | zero secret latched | 6.1, 14.4 | added | none (probe P1) |
| 46 | state reset and the limiter | bucket starts with the smaller of LIMIT_BURST and 64 tokens | 14.4 | added | none (probe P1) |
| 47 | rx_n reset and verdicts of its port | discarded as older | 14.4 | before | top_reset_rx |
| 48 | tx reset and a frame in transmission | frame cut, outputs idle | 14.4 | before | top_reset_tx |
| 49 | verdict and frame of a down egress | EGRESS_DOWN, a frame already started is sent whole | 14.4 | corrected | none |
| 50 | direct and bypass frames for one egress | whole frames alternate | 14.4 | added | none |
| 51 | verdict and the 20 µs deadline | present verdict wins, later one discarded as older | 14.4 | added | ingress buffer unit test, cases late and late verdict after the drop (not the same cycle) |

Of the 51 meetings, 16 were stated correctly before, 26 were added and 9
were corrected. Rows 43, 47 and 48 keep their earlier text, and their
outcome was checked against the specification, not traced through the
ingress buffer and state engine RTL in full.

## 4 Outcomes that are wrong or unsafe

The following outcomes of the RTL are stated as built in the document and
differ from the specification or put a user at risk. Items 2 and 5 were
fixed later and item 6 was stated exactly (section 6):

1. Row 45. Every state reset (RESET bit 10, host reset pin, PLL1 unlock)
   starts a scrub that latches the zero secret, because the state side of
   the configuration bus copy loads its reset value and the scrub starts
   before the first copy arrives. Specification section 8.1 says that the
   scrub latches the secret held in HASH_SECRET0 to HASH_SECRET3. Until the
   host writes SCRUB again the buckets of every key are known in advance.
2. Row 23. A DROP_LOG_DATA read fetched from an empty log advances the word
   index of a record that completes before the host clocks the first bit, so
   that record loses its word 0 (reason, port, sequence). A host that polls
   DROP_LOG_DATA without reading DROP_LOG_STATUS first gets such records.
3. Row 46. The limiter starts a state reset with at most 64 tokens, against
   a full bucket in specification sections 3.5 and 8.1.
4. Row 15. While LIMIT_RATE is 0 every open still takes a token, so turning
   the limiter on later can start from an empty bucket.
5. Row 18. The counter read chain samples the hold registers of the rx, tx
   and state domains without a synchronizer and does not wait for
   COUNTER_STATUS bit 0. Specification section 7.2 says that the host
   interface drives the hold registers only after the snapshot is done, which
   the RTL leaves to the host.
6. Row 20. A snapshot while a port's RX clock is stopped is applied late or
   not at all for counters 0 to 6 of that port.

Outcomes 1, 3 and 4 were fixed later on the RTL, and doc/interface.rst
sections 6.1, 14.1 and 14.4 now state the fixed outcomes. Rows 15, 45 and 46
of section 3 keep the outcomes of de6833d. The changes and the tests that
show them are given in the following table.

| Outcome | Change | Commit | Test, failing before and passing after |
|---|---|---|---|
| 1, row 45 | The state side of the configuration copy moved into config_crossing.v and takes the global reset of the state domain instead of the state reset, so the copy follows the host registers through a state reset | f53a7f6 (move alone), cdd901a | unit.config_crossing: on f53a7f6 the secret is 0 and LIMIT_BURST 64 in the first state cycle after a state reset, after a reset with registers written during it and after the host reset pin. top_state_reset_config, both variants |
| 3, row 46 | The same change. The limiter clips its full bucket to the host's LIMIT_BURST in the first cycle after the reset | cdd901a | unit.config_crossing (LIMIT_BURST 1,000 and 65,535 read as 64 before). top_state_reset_config, both variants |
| 4, row 15 | state_limiter.v takes a token only while LIMIT_RATE is nonzero | 48bf6c6 | unit.state_limiter: on the limiter of d551c5a, 0 opens instead of 64 after 200 opens with LIMIT_RATE 0, and 0 instead of 5 after 50 |

top_state_reset_config writes a secret, a LIMIT_BURST of 100 and a
LIMIT_RATE of 1, resets the state domain and then opens 90 connections
between two millisecond pulses, among them four that the zero secret would
put into the stash. On cdd901a both variants passed in full runs with their
own bring-up, variant A in 1,006 s and variant B in 910 s. Variant A read
TABLE_STATUS 0x0000005a (90 live entries, none stashed) and the global
counters opens 90, refused_limiter 0 and scrubs 2. Variant A of the case,
built on the RTL of d551c5a with the tests of this change, failed in
681 s: 18 opens were refused with LIMITER (72 passed, 64 tokens and eight
refills), and TABLE_STATUS read 0x00400048, 72 live entries with 4 in the
stash under the zero secret.

The tests of the change were run on the RTL of cdd901a on the three cores
left beside the place-and-route runs, at a load of about 23, through
tests/run_tests.py with one job, except where a direct run is named. Their
results are given in the following table.

| Test | Result | Time (s) |
|---|---|---:|
| unit.bus_sync, unit.config_crossing, unit.state_limiter | pass | 0.2, 0.4, 35.1 |
| model.refmodel, unit.flow_crossings | pass | 4.1, 12.0 |
| unit.state_engine | runner limit reached, then pass when run directly | 1,200, 2,615 |
| unit.plant_faults | runner limit reached, then pass when run directly | 1,200, 150 |
| case.top_limiter, case.top_limiter.b | pass | 148.0, 843.6 |
| case.top_new_secret, case.top_reset_state | pass | 665.8, 331.1 |
| case.top_new_secret.b, case.top_reset_state.b | not run: tb.snapshot.segment.b reached its limit | 1,800 |
| top_state_reset_config, A and B, full runs | pass | 1,006, 910 |
| top_state_reset_config, A, full run on the RTL of d551c5a | fail, as expected | 681 |

The segment snapshot of variant B took 553 s in the runner's last recorded
times, and the plain snapshot of variant A took 1,335 s here against 414 s
there, so the load alone explains the limit. Neither case of variant B was
run in another way.

Outcomes 2, 5 and 6 are open.

## 5 Not read or not checked

- No test suite, top-level case or make target was run. The probes of
  section 2 are the only simulations, and they ran units, not the top level.
- Row 20 rests on reasoning about sync_pulse and the counter banks and was
  not simulated. Row 9 and rows 30 to 33 rest on reading the RTL alone.
- Not read: rx_port.v beyond its counters, ingress_write.v, ingress_queue.v,
  ingress_stream.v, egress_port.v beyond its merge, tx_mac.v, verdict_order.v,
  verdict_map.v, state_stash.v, connection_hash.v, sram_ctrl.v, the rest of
  state_engine.v and state_bank.v, the Murphi models and the reference model.
- Cases read only to their header (top_state_reset_stash,
  top_crossing_buckets, top_idle_expiry, top_limiter and others) are not
  named as covering any row.
- The 20 µs deadline, the egress merge and the resets of rx_n and tx were
  checked at the units named in section 1 only, not for every path of a
  frame through the buffer.

## 6 Fixes after the review

Six outcomes were taken up after the review, four of section 4 and README
known issues 12 and 15. Commit 512e354 changes the host interface, a0f75f2
counts the frames discarded at a down egress, and the commit that adds
this section states the outcomes in doc/interface.rst and
doc/specification.rst.

Drop log (row 23, section 4 item 2). The read index of the log moved when
the host clocked the first bit of a word, under the emptiness of that
moment, while the word itself had been fetched 8 SCK periods earlier. A
record completed in between was advanced past its word 0. drop_log.v now
keeps, at each DROP_LOG_DATA fetch, whether the fetched word came from a
waiting record, and only such a word moves the index and the pop. The 0 of
an empty log moves nothing, and the next read returns word 0, which is
never 0 because its reason is 1 to 8.

Counter read during a snapshot (row 18, section 4 item 5). host_regs.v
holds a counter read fetched while the snapshot settles or counts, and
sends it into the read chain in the cycle after COUNTER_STATUS bit 0 is
set. At the SPI timing the first word of a read transaction is fetched at
least 193 core cycles after a COUNTER_CONTROL word, against the 73 of the
snapshot, so the wait is reached only by a bus driven directly.

Port up interrupt after a core reset (README known issue 15). The port up
synchronizers of hcfw_top reset with the core and rise in the second
cycle after the release, while host_regs compared the levels from the
first. Changes now count from the fourth cycle, and a change during the
reset shows in STATUS only.

Failed bank check (README known issue 15). rule_loader.v keeps a
check-failed flag with the committed rule state, set in the cycle in which
the valid bit clears and cleared by the next flip, read as STATUS bit 5.
ACTIVE_CRC and the commit count keep the values of the failed image, which
the documents now state, because the count orders the commits.

Snapshot with a stopped RX clock (row 20, section 4 item 6). The RTL is
unchanged. A late copy holds the counts of the snapshot time, because no
frame ends while the port is down, and a fix that applies the
snapshot at its time needs copies of the 56 rx_n hold words in the core
domain. The outcome is stated exactly in interface section 9 and
specification sections 7.2 and 13, with the host's rule.

EGRESS_DOWN (row 49, README known issue 12). egress_merge.v sends a
registered pulse per discarded frame at its first word, and the ingress
buffer of the stream registers it again and adds it to drop_reset of its
port. The reference model counts the discard there too.

The host unit test cannot be built on the RTL before 512e354, whose ports
it connects, so each fix was taken back in a copy of the tree with the
ports kept (the pulses and the flag held at zero, the old conditions of
the read index, the counter request and the port up comparison). The
host unit test of variant A then ends with the following lines:

    FAIL 4023435 ns: IRQ_STATUS commit done not cleared by writing 1
    FAIL 35943915 ns: STATUS 00ffff03 after a failed re-check
    FAIL 35961845 ns: STATUS 00ffff03 after a core reset that follows a failure
    FAIL 40270095 ns: IRQ_STATUS reads 00000004 after a core reset with no port change
    FAIL 40520825 ns: record after an empty read starts c6336407 0a000001 07d003e8
    FAIL 40526105 ns: DROP_LOG_STATUS reads 00000000 with one word left
    FAIL 40531385 ns: last word of the record reads 00000000
    FAIL 41236865 ns: 2 counter requests, the last 2 cycles after its fetch, snapshot done 0
    FAIL: 8 of 23026 checks failed, variant A

The first line is the port up event of the initial reset release, which
drives host_irq_n through IRQ_ENABLE. The drop log words are those of
probe P2 of section 2. In the same copy the egress port unit test reports
`discard pulses while down: direct 0, bypass 0` and the ingress buffer
unit test `drop_reset 4` against 8 at its new check.

The outcomes before and after are given in the following table.

| # | Meeting | Before (d551c5a) | After | Change | Test |
|---|---|---|---|---|---|
| 23 | drop log read of an empty log while a record completes | 0, then words 1 to 3, word 0 lost | 0, then words 0 to 2, word 3 on the next read | 512e354 | host unit test, section drop log read of an empty log while a record completes |
| 18 | counter read during a snapshot | hold registers sampled at once | read waits until the snapshot is done | 512e354 | host unit test, section counter read fetched while a snapshot runs, on the register map alone |
| - | core reset with every port up | IRQ_STATUS bit 2 set | bit 2 clear, a later change sets it | 512e354 | host unit test, section core reset with every port up |
| - | failed check after a core reset | STATUS bits 3 and 4 clear, nothing that lasts through the next core reset | STATUS bit 5 set until the next ACK, ACTIVE_CRC and count kept | 512e354 | host unit test, section corrupted active bank fails the re-check; top_core_check_fails compares bit 5 with the model |
| 20 | snapshot with a stopped RX clock | stated in part | stated exactly, RTL unchanged | documents only | none |
| 49 | frame for a down egress | discarded, counted in no counter | discarded, counted in drop_reset of its ingress port | a0f75f2 | egress port and ingress buffer unit tests; top_rx_clock_loss compares drop_reset with the model |

The tests of the following table were run on a0f75f2 with
tests/run_tests.py and two jobs, on cores shared with place-and-route runs
and the simulations of other trees, in 58 minutes. All 16 passed.

| Test | Result | Time (s) |
|---|---|---:|
| unit.host | pass | 196.5 |
| unit.egress_port | pass | 146.6 |
| unit.ingress_buffer | pass | 19.4 |
| unit.plant_faults | pass | 189.4 |
| model.refmodel | pass | 0.6 |
| flow.lint | pass | 6.6 |
| tb.build, tb.build.b | pass | 235.4, 253.4 |
| tb.snapshot.rules, tb.snapshot.plain.b | pass | 702.8, 712.4 |
| case.top_host_readout, .b | pass | 734.2, 850.7 |
| case.top_core_check_fails, .b | pass | 479.3, 801.1 |
| case.top_rx_clock_loss, .b | pass | 300.9, 1068.7 |

In top_rx_clock_loss the model gives 560 frames of each variant whose only
outcome is the EGRESS_DOWN discard, now counted in drop_reset, and 118 that
may be discarded or sent, and every counter matched. The same case of
variant A with the model of a0f75f2 on the RTL of d551c5a (tb.build 45.5 s,
tb.snapshot.rules 339.4 s, case 215.1 s) fails with the following lines:

    ERROR: counter end port 0 drop_reset = 0, model 40..171
    ERROR: counter end port 1 drop_reset = 0, model 39..177
    ERROR: counter end port 2 drop_reset = 0, model 147..147
    ERROR: counter end port 3 drop_reset = 0, model 155..155
    ERROR: counter end port 4 drop_reset = 0, model 108..108
    ERROR: counter end port 5 drop_reset = 0, model 115..115

The host fixes were shown failing in a copy with their behaviour taken back,
not on the RTL before them. No place-and-route run was made, so the new tx
paths from each egress port to the ingress buffer of another port are not
timed, and neither the four-state run, the netlist run nor make check was
run. Row 20 still rests on reasoning. The first run of the new ingress
buffer check passed with an unknown drop_reset, because its comparison used
`!=` and the new register had no configuration value in simulation. Both
were corrected in a0f75f2 before the runs above.
