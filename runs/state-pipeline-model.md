# State pipeline model run

## 1 Design modelled

The model model/state_pipeline.m follows revision 2 of the connection-state
engine. Lookups and the steps of the maintenance unit share one in-flight
table. A slot reserves the primary bucket P and the secondary bucket S of its
key at allocation and waits for every older holder of either bucket. The
steps are RELOCATE (an entry between its P and S), PLACE (a stash entry into
P, else S), FREE (an expired table entry) and STASH_FREE (an expired stash
entry). The move search and the sweep scan read the bank without any
reservation and issue one step at a time, and every step re-reads both
buckets of its key and confirms what the search saw before it writes.

An open whose P and S have no room goes into the stash and is answered at
once. A lookup compares its key with the stash when its first group read
starts, after its wait has cleared, and a stash hit is updated under the
lookup's own reservations. A result leaves ahead of its write-back when no
older lookup of the same ingress port is unanswered. The order queues of the
core hold the lookups and the no-lookup requests of each port in tag order,
and a no-lookup request is answered in the core without entering the engine.
A state reset flushes the request and result crossings, abandons every slot
and step, clears table and stash, and answers every lookup still waiting in
an order queue with DROP, reason STATE_RESET.

The model is a transaction model. Each of the following actions is one atomic
transition, and every order of the transitions of different units is
explored:

| Action                        | Unit           | Effect                                                      |
|-------------------------------|----------------|-------------------------------------------------------------|
| request arrives               | core           | order queue entry, and for a lookup a request FIFO entry    |
| request or step takes a slot  | intake         | age and wait mask set                                       |
| slot reads P                  | slot           | group read of P, stash compare, decision if S is not needed |
| slot reads S                  | slot           | group read of S and decision                                |
| write reaches the bank        | bank           | one bucket written, release after the slot's last write     |
| result leaves the engine      | retirement     | result FIFO written                                         |
| result reaches the order queue| core           | oldest waiting lookup of the port answered, heads leave     |
| maintenance search reads      | maintenance    | one unreserved group read, then a step or the next read     |
| sweep or migration job starts | maintenance    | one job at a time                                           |
| entry expires                 | time           | a table or stash entry that no slot holds expires           |
| state reset                   | reset          | flush, scrub and order queue answers as above               |

Bank priority, write grouping and the pipeline latencies are not modelled.
The interleaving covers every order of group reads, bank writes and releases
that they can produce, and some orders that the fixed latencies exclude, so a
counterexample must be checked against the RTL timing before it is taken as
a design error. The latency figures are measured by the state engine unit
test, not by this model.

## 2 Command and result

The model was checked with the make target of model/state_pipeline.mk on one
thread:

    make model-state

which runs:

    rumur --deadlock-detection off --threads 1 --output build/model/state_pipeline/state_pipeline.c model/state_pipeline.m
    gcc -O2 -mcx16 -o build/model/state_pipeline/state_pipeline build/model/state_pipeline/state_pipeline.c -lpthread
    timeout 300 build/model/state_pipeline/state_pipeline

The closing lines of the run were:

    cover "a migration job fails" hit 33387 times
    cover "the sweep has passed both buckets of a retry" hit 414 times
    cover "a close frees a stash entry" hit 21187 times
    cover "a hit in S moves its entry home" hit 25573 times
    cover "a lookup updates its stash entry" hit 42374 times
    cover "an open reopens an expired stash entry" hit 4652 times
    cover "a relocation step writes" hit 20715 times
    cover "a level-2 relocation step writes" hit 740 times
    cover "a relocation step fails its confirmation" hit 3355 times
    cover "a place step writes into S" hit 34698 times
    cover "a place step fails its confirmation" hit 22223 times
    cover "a free step of the sweep writes" hit 6046 times
    cover "a free step finds its entry live again" hit 2711 times
    cover "a stash free step of the sweep runs" hit 1620 times
    cover "a state reset answers a waiting lookup" hit 771623 times
    cover "a lookup waits for a step" hit 134715 times
    cover "a step waits for a lookup" hit 119234 times
    cover "a younger result of another port leaves first" hit 13830 times
    Status:
        No error found.
    State Space Explored:
        1916627 states, 5664696 rules fired in 172s.

The target took 3 min 4 s including generation and compilation, on a
machine whose load average was between 15 and 18 during the run. A cover
that is never reached counts as an error in rumur, so every listed scenario
occurred. Deadlock detection of the verifier is off because a drained model
with no budget left has no enabled rule. The progress check is the invariant
"pipeline progresses while work is pending": whenever a slot, a FIFO, an
order queue, the write queue or a maintenance job holds work, some design
transition must be enabled.

## 3 Properties

The model checks the following properties. A key is quiet when no slot holds
either of its buckets and no write to them is queued.

| Property                                            | Kind      | Checked                                   |
|-----------------------------------------------------|-----------|-------------------------------------------|
| no duplicate key in table and stash                 | invariant | every quiet key                           |
| table and stash agree with completed requests       | invariant | every quiet key, live or not              |
| live entries carry the last version                 | invariant | every quiet live key, table and stash     |
| overflow counts exact                               | invariant | buckets whose dependants are quiet        |
| entries live in their own buckets                   | invariant | quiet buckets                             |
| pipeline progresses while work is pending           | invariant | every state                               |
| false miss of a live key                            | assertion | every lookup decision                     |
| hit on a key that is not live                       | assertion | every lookup decision                     |
| lost update, table entry and stash entry            | assertion | every lookup decision                     |
| stash hit names the entry of another key            | assertion | every stash hit                           |
| result matched with another lookup of its port      | assertion | every result entering an order queue      |
| result without a waiting lookup                     | assertion | every result entering an order queue      |

A lost update is caught by a version bit per key that every completed update
inverts. The decision of a later request of the same key must read the bit
that the earlier one wrote, in the table or in the stash.

## 4 Sizes and cuts

The model runs at the size given in the following table. Buckets have one
way, so three keys can fill both buckets of a third and force it into the
stash, and the overflow count saturates at one. A move of level 2 needs a
fourth bucket and key, which only one scenario uses.

| Parameter                        | Model                                | RTL          |
|----------------------------------|--------------------------------------|--------------|
| slots                            | 2                                    | 16           |
| buckets, ways                    | 4, 1 (3 used outside DEEP_MIGRATION) | 131,072, 2   |
| keys                             | 4 (3 outside DEEP_MIGRATION)         | any          |
| P and S of keys 0 to 3           | 0 1, 0 2, 1 2, 2 3                   | keyed hash   |
| stash entries                    | 1                                    | 16           |
| overflow count limit             | 1                                    | 7            |
| move depth of the search         | 1 (2 in DEEP_MIGRATION)              | 2            |
| ports with an order queue        | 2, depth 2 each                      | 8, depth 32  |
| write queue                      | 4 bucket writes                      | 32 words     |

Every consistent placement of the keys in the table and the stash is a start
state. Four scenarios share one run through the start state, which keeps the
run within five minutes on one thread:

| Scenario            | Requests                                  | Sweep jobs | Expiries                    | State resets | Move depth |
|---------------------|-------------------------------------------|------------|-----------------------------|--------------|------------|
| TWO_LOOKUPS         | 2 lookups of one port                     | 0          | 1, before the first request | 0            | 1          |
| LOOKUP_AND_SWEEPS   | 1 lookup                                  | 2          | 1                           | 0            | 1          |
| REQUESTS_AND_RESET  | 2 lookups or no-lookup requests, any port | 0          | 0                           | 1            | 1          |
| DEEP_MIGRATION      | 1 lookup, four keys                       | 0          | 1                           | 0            | 2          |

A lookup is OPEN (an INSIDE opener), UPDATE (a frame that changes its entry
on a hit) or CLOSE (RST). A migration job can start whenever the maintenance
unit is idle and a sweep job has finished since the last migration job, and
a sweep job can start on any bucket. TWO_LOOKUPS allows its expiry only
before the first request. An expiry between two lookups that do not overlap
leaves the same table as an expiry before a single lookup, which
LOOKUP_AND_SWEEPS covers. An expiry while two lookups are in flight is not
covered.

The model leaves out the following:

- Move level 2 together with two lookups, a sweep or a state reset. Level 2
  runs only against one lookup.
- A stash of more than one entry, so the round-robin pointer of the
  migration and reuse of a stash entry by another key are not exercised. With
  three keys in one-way buckets the stash can never be full when an open
  needs it, so the refusal with the stash full is not reached either.
- The second way of a bucket. The free-way choice and an overflow count held
  in a word that the entry itself does not occupy are not exercised.
- Cycle timing, bank priority, the write grouping and the hash and read
  latencies (section 1).
- Words within a bucket. A bucket write lands as one transition, so a search
  never reads a new state word beside an old key word. The step confirmation
  compares the whole key, so such a read can only make a step fail.
- The host SCRUB and lookups answered during a scrub. The scrub of a state
  reset is done within the reset transition.
- The limiter, the counters, the TCP state machine and the last-seen time.
  Expiry is an event that can strike any entry whose buckets no slot holds,
  and the translation of last seen on a relocation is not checked.
- Liveness beyond the progress invariant. Starvation of the sweep by
  migration, or of a stash entry by its retries, is not checked.
- Fingerprint collisions. State words hold whole keys.

## 5 Checks seen to fail

Each check was seen to fail on a planted fault. The faults are kept in
model/state_pipeline_faults.py, which plants each in a copy of the model and
expects its check to report it first:

    make model-state-faults

The run took 5 min 50 s on 3 processors. Its results are given in the
following table, where Steps is the length of the counterexample, start state
included.

| Fault                                                         | First report                                        | Steps |
|---------------------------------------------------------------|-----------------------------------------------------|-------|
| PLACE step reserves only P                                    | table and stash agree with completed requests       | 13    |
| lookup compares the stash at allocation, before its wait      | table and stash agree with completed requests       | 7     |
| wait clears when the last write issues, before it lands       | false miss of a live key                            | 7     |
| same, with UPDATE requests only                               | lost update: table entry misses an update           | 7     |
| same, with CLOSE followed by UPDATE                           | hit on a key that is not live                       | 7     |
| results leave in slot age order across ports only             | result matched with another lookup of its port      | 9     |
| state reset leaves waiting lookups unanswered                 | pipeline progresses while work is pending           | 3     |
| state reset keeps the result FIFO                             | result without a waiting lookup                     | 7     |
| RELOCATE step does not confirm the destination is free        | table and stash agree with completed requests       | 14    |
| FREE step does not confirm the entry is still expired         | table and stash agree with completed requests       | 12    |
| PLACE into S does not raise the overflow count                | overflow counts exact                               | 9     |
| move home keeps the secondary bit                             | entries live in their own buckets                   | 7     |
| PLACE writes a stale version instead of the stash entry's     | live entries carry the last version                 | 11    |
| opener does not compare the stash                             | false miss of a live key                            | 4     |
| PLACE writes the entry and keeps its stash entry              | no duplicate key in table and stash                 | 8     |

The counterexamples of the faults that concern the new mechanisms were:

- PLACE reserving only P. Key 0 is stashed and key 1 lives in bucket 0. An
  open of key 2 places it in bucket 1 and queues the write. The migration of
  key 0 reads buckets 0 and 1 before that write lands, finds bucket 1 free
  and issues PLACE. The PLACE step does not wait for the open, which holds
  bucket 1, reads bucket 1 as free and writes key 0 over key 2.
- Stash compare before the wait. Key 0 is stashed. A CLOSE and an OPEN of key
  0 arrive back to back. The OPEN compares the stash at allocation and finds
  key 0, then waits for the CLOSE, which frees the stash entry. The OPEN
  reopens a stash entry that no longer exists, so key 0 counts as live and is
  nowhere.
- Wait cleared at write issue. Two OPENs of key 0 arrive together. The first
  places key 0 in P. The second reads P before the write lands and misses a
  live key.
- Results across ports only. An UPDATE and an OPEN of key 0 on one port take
  two slots. The OPEN decides and leaves first, and its result fills the
  order queue entry of the UPDATE.
- State reset leaving lookups waiting. A lookup is accepted into the order
  queue and the request FIFO, and the reset flushes the FIFO. The order queue
  entry waits for a result that can never come, and nothing else can move.
- State reset keeping the result FIFO. A result is in the FIFO when the reset
  answers its lookup with DROP. The result then reaches an order queue that
  has no waiting lookup.
- RELOCATE without the room check (scenario DEEP_MIGRATION). Key 0 is
  stashed, key 1 is in bucket 0 and key 2 in bucket 1. An open of key 3
  places it in bucket 2. The migration of key 0 reads bucket 2 before that
  write lands, finds it free and issues RELOCATE of key 1 into bucket 2. The
  step waits for the open, then overwrites key 3.
- FREE without the expiry check. The sweep reads bucket 0 with key 0 expired
  while an OPEN of key 0 reopens it. The FREE step runs after the reopen and
  frees a live entry.

The assertions "stash hit on a key that is not live", "stash hit names the
entry of another key" and "lost update: stash entry misses an update" were
not seen to fail. They are immediate forms of the invariants on table and
stash, which were seen to fail on the stash faults above, and the renaming
of a stash entry by another key needs a second stash entry or a third
request. The assertions on overflow counts below zero and on a full write
queue were not planted. "Open decided without the secondary bucket" fired
first on an earlier form of the opener fault, which made the decision ignore
a stash hit, and is not kept in the fault list.

## 6 Counterexamples in the design

The run found no counterexample in the revision 2 state engine as described.
Every invariant and assertion held in all 1,916,627 states.

## 7 Before and after

The first model of the state pipeline and the revision 2 model are compared
in the following table.

| Item                         | First build model                  | Revision 2 model                          |
|------------------------------|------------------------------------|-------------------------------------------|
| model kind                   | cycle by cycle                     | transaction, every interleaving           |
| slots                        | 2 lookups                          | 2, lookups or steps                       |
| buckets, ways, keys          | 4, 1, 4                            | 4, 1, 4 (3, 1, 3 in three scenarios)      |
| move job                     | one job holding its buckets        | unreserved search and reserving steps, level 2 in one scenario |
| stash                        | none                               | 1 entry                                   |
| sweep                        | one job holding its bucket         | unreserved scan and FREE steps            |
| order queues, state reset    | none                               | 2 ports, reset with flush                 |
| states                       | 2,152,630                          | 1,916,627                                 |
| verifier time                | 211 s                              | 172 s                                     |
| planted faults caught        | 3                                  | 15                                        |

## 8 Decisions taken for the model

- Expiry strikes only an entry whose buckets no slot holds, so a decision
  sees the expiry of the time at which the slot read the entry.
- The decision of a lookup that does not need S is made with its P read, and
  the decision of every other slot with its S read. The bank does not change
  under a holder, so this merges no behaviour that matters.
- An UPDATE or CLOSE of an expired entry is a miss and writes nothing. An
  OPEN of an expired entry, in the table or the stash, reopens it in place.
- A migration job fails and marks its entry for a retry when the search finds
  no room or a step fails its confirmation. It marks the entry only if the
  stash entry still holds the same key.
- The stash scan of a sweep job sets the passed flags of a retrying entry and
  clears its retry flag when both of its buckets have been passed.

## 9 Not checked

The cuts of section 4 are not checked. In particular the refusal with the
stash full, move level 2 against more than one lookup, two-way buckets, the
host SCRUB and the last-seen translation have no model check, and the model
says nothing about latency. Three stash assertions were not seen to fail
(section 5).
