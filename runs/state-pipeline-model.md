# State pipeline model run

## 1 Design modelled

The model model/state_pipeline.m follows revision 2 of the connection-state
engine as built in rtl/core/state_engine.v, state_bank.v, state_decide.v and
state_maintenance.v. Lookups and the steps of the maintenance unit share one
in-flight table. A slot reserves the primary bucket P and the secondary
bucket S of its key at allocation and keeps two wait masks. The P mask holds
the older holders of P and the S mask the older holders of S, where a holder
of a bucket is a slot with that bucket as its own P or S. A lookup reads its
P group once its P mask is empty. Its S group, if the P words and the stash
compare call for one, waits for both masks. A step reads P and S back to
back as one group of eight once both masks are empty, and makes one
decision. The steps are RELOCATE (an entry between its P and S), PLACE (a stash entry into
P, else S), FREE (an expired table entry) and STASH_FREE (an expired stash
entry). The move search and the sweep scan read the bank without any
reservation and issue one step at a time, and every step re-reads both
buckets of its key and confirms what the search saw before it writes.

An open whose P and S have no room goes into the stash and is answered at
once. A lookup compares its key with the stash when its P group starts, so
after its P mask has cleared but possibly before its S mask has, as the
probe of state_engine.v starts on the grant of a first group. A stash hit is
updated under the lookup's own reservations. A result leaves ahead of its write-back when no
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
| request or step takes a slot  | intake         | age, P wait mask and S wait mask set                        |
| lookup reads P                | slot           | group read of P, stash compare, decision if S is not needed |
| lookup reads S                | slot           | group read of S and decision                                |
| step reads P and S            | slot           | group of eight and decision                                 |
| write reaches the bank        | bank           | one bucket written, release after the slot's last write     |
| result leaves the engine      | retirement     | result FIFO written                                         |
| result reaches the order queue| core           | oldest waiting lookup of the port answered, heads leave     |
| maintenance search reads      | maintenance    | one unreserved group read, then a step or the next read     |
| sweep job falls due           | phase pulse    | one more sweep job due                                      |
| sweep or migration job starts | maintenance    | one job at a time, alternating while both wait              |
| entry expires                 | time           | a table or stash entry that no slot holds expires           |
| state reset                   | reset          | flush, scrub and order queue answers as above               |

Bank priority, write grouping and the pipeline latencies are not modelled.
The interleaving covers every order of group reads, bank writes and releases
that they can produce, and some orders that the fixed latencies exclude, so a
counterexample must be checked against the RTL timing before it is taken as
a design error. The latency figures are measured by the state engine unit
test, not by this model.

## 2 Command and result

The model was checked at commit dcc76ad of this branch with the make target of
model/state_pipeline.mk on one thread:

    make model-state

which runs:

    rumur --deadlock-detection off --threads 1 --output build/model/state_pipeline/state_pipeline.c model/state_pipeline.m
    gcc -O2 -mcx16 -o build/model/state_pipeline/state_pipeline build/model/state_pipeline/state_pipeline.c -lpthread
    timeout 300 build/model/state_pipeline/state_pipeline

The closing lines of the run were:

    cover "a migration job fails" hit 36006 times
    cover "the sweep has passed both buckets of a retry" hit 414 times
    cover "a close frees a stash entry" hit 27821 times
    cover "a hit in S moves its entry home" hit 27877 times
    cover "a lookup updates its stash entry" hit 55642 times
    cover "an open reopens an expired stash entry" hit 6052 times
    cover "a relocation step writes" hit 23772 times
    cover "a level-2 relocation step writes" hit 920 times
    cover "a relocation step fails its confirmation" hit 3344 times
    cover "a place step writes into S" hit 40190 times
    cover "a place step fails its confirmation" hit 23188 times
    cover "a free step of the sweep writes" hit 4149 times
    cover "a free step finds its entry live again" hit 1604 times
    cover "a stash free step of the sweep runs" hit 168 times
    cover "a lookup reads P ahead of an older holder of S" hit 91677 times
    cover "a lookup decides ahead of an older holder of S" hit 68352 times
    cover "a sweep job follows a migration job while both wait" hit 192 times
    cover "a migration job goes ahead of a due sweep job" hit 7571 times
    cover "a migration job follows a migration job" hit 1781 times
    cover "a state reset answers a waiting lookup" hit 836189 times
    cover "a lookup waits for a step" hit 87648 times
    cover "a step waits for a lookup" hit 118298 times
    cover "a younger result of another port leaves first" hit 19842 times
    Status:
        No error found.
    State Space Explored:
        1872837 states, 5754353 rules fired in 229s.

The target took 4 min 10 s including generation and compilation, on a
machine whose load average was above 20 during the run. A cover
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

| Scenario            | Requests                                  | Sweep jobs due | Expiries                | State resets | Move depth |
|---------------------|-------------------------------------------|----------------|-----------------------------|--------------|------------|
| TWO_LOOKUPS         | 2 lookups of one port                     | 0              | 1, before the first request | 0            | 1          |
| LOOKUP_AND_SWEEPS   | 1 lookup                                  | 2              | 1                           | 0            | 1          |
| REQUESTS_AND_RESET  | 2 lookups or no-lookup requests, any port | 0              | 0                           | 1            | 1          |
| DEEP_MIGRATION      | 1 lookup, four keys                       | 0              | 1                           | 0            | 2          |

A lookup is OPEN (an INSIDE opener), UPDATE (a frame that changes its entry
on a hit) or CLOSE (RST). A sweep job falls due at any time while the
scenario has one left, which stands for a phase pulse. A sweep job may take
any bucket. A migration job waits when a stash entry is eligible and the
flag swept is set. Only a failed migration job clears swept and only a
finished sweep job sets it, so successful migration jobs follow each other
while no sweep job is due, and a failed one is followed by a sweep job
before the next migration. When a sweep job is due and a migration job
waits, the idle maintenance unit alternates between the two, as the flag
migrated_last of state_maintenance.v does.

TWO_LOOKUPS allows its expiry only before the first request. An expiry
between two lookups that do not overlap leaves the same table as an expiry
before a single lookup, which LOOKUP_AND_SWEEPS covers. An expiry while two
lookups are in flight is not covered.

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
- Liveness beyond the progress invariant. Starvation of a stash entry by
  its retries, or of the sweep by migration, is not checked.
- The sweep order. A sweep job may take any bucket, and at most two sweep
  jobs fall due, so the lag of the sweep behind the phase (R13) is not
  checked.
- The grouping of words in the bank. A group read of P, of S or of both is
  one transition, which covers every order of whole groups but not a group
  that a write of the same bucket splits. Every such write belongs to an
  older holder that the group waits for, or to a younger slot that waits
  for the group.
- Fingerprint collisions. State words hold whole keys.

## 5 Checks seen to fail

The faults are kept in model/state_pipeline_faults.py, which plants each in
a copy of the model and expects its check to report it first. A fault that
reaches the time limit counts as missed. The script plants every fault
before the first run, so a replacement text that the model no longer holds
stops the target at once:

    make model-state-faults

The faults were run on the model before the alternation of sweep and
migration jobs was added (commit 0d18c95, 1,985,825 states in 179 s), and
were not run on the model of section 2. The full target was run once, at
commit 3575a4b of this branch. It took
20 min 30 s on 3 processors, on a machine whose load average stayed between
19 and 35, and failed. It caught 14 of the 18 faults, and the other four ran
into the time limit of 300 s per fault. Those four were then restricted to
the start states of their own scenario, a constant flag added to the assume
on the start table, and run alone at commit 4570162:

    python3 model/state_pipeline_faults.py --model model/state_pipeline.m --out build/model/state_pipeline/faults3 --jobs 3 --only place_reserves_p_only --only step_group_skips_wait_s --only relocate_skips_room_check --only free_skips_expiry_check

This run took 3 min 51 s and caught all four, in 101 s to 198 s each
including generation and compilation.

The full target was then run on the final model (model/state_pipeline.m as
of commit dcc76ad, unchanged up to commit d09ab79) at a machine load of
about 10, beside five place-and-route runs:

    make model-state-faults

It caught all 18 faults in 3 min 32 s, each first reported by its own check
within 10 s to 83 s. Its closing lines were:

    place_keeps_stash_entry              caught      7    25s  invariant "no duplicate key in table and stash" failed
    18 of 18 faults caught

    real    3m31.661s The results are given in the following table, where
Steps is the length of the counterexample, start state included, and Run
names the run that gives the row.

| Fault                                                         | First report                                        | Steps | Run     |
|---------------------------------------------------------------|-----------------------------------------------------|-------|---------|
| PLACE step reserves only P                                    | table and stash agree with completed requests       | 12    | 4570162 |
| lookup compares the stash at allocation, before its wait      | table and stash agree with completed requests       | 7     | 3575a4b |
| lookup S group does not wait for the older holders of S       | table and stash agree with completed requests       | 11    | 3575a4b |
| step group of eight does not wait for the older holders of S  | table and stash agree with completed requests       | 12    | 4570162 |
| lookup P group waits for the holders of S instead of P        | table and stash agree with completed requests       | 9     | 3575a4b |
| wait clears when the last write issues, before it lands       | false miss of a live key                            | 7     | 3575a4b |
| same, with UPDATE requests only                               | lost update: table entry misses an update           | 7     | 3575a4b |
| same, with CLOSE followed by UPDATE                           | hit on a key that is not live                       | 7     | 3575a4b |
| results leave in slot age order across ports only             | result matched with another lookup of its port      | 8     | 3575a4b |
| state reset leaves waiting lookups unanswered                 | pipeline progresses while work is pending           | 3     | 3575a4b |
| state reset keeps the result FIFO                             | result without a waiting lookup                     | 7     | 3575a4b |
| RELOCATE step does not confirm the destination is free        | table and stash agree with completed requests       | 13    | 4570162 |
| FREE step does not confirm the entry is still expired         | table and stash agree with completed requests       | 12    | 4570162 |
| PLACE into S does not raise the overflow count                | overflow counts exact                               | 8     | 3575a4b |
| move home keeps the secondary bit                             | entries live in their own buckets                   | 7     | 3575a4b |
| PLACE writes a stale version instead of the stash entry's     | live entries carry the last version                 | 10    | 3575a4b |
| opener does not compare the stash                             | false miss of a live key                            | 4     | 3575a4b |
| PLACE writes the entry and keeps its stash entry              | no duplicate key in table and stash                 | 7     | 3575a4b |

A first attempt of the target, on the same model, stopped on a stale
replacement in the opener fault, which led to the planting of every fault
ahead of the runs.

The counterexamples of the faults that concern the waits were:

- PLACE reserving only P. Key 0 is stashed and key 1 lives in bucket 0. The
  migration of key 0 reads buckets 0 and 1, finds bucket 1 free and issues
  PLACE into S, which takes a slot. An open of key 2 takes the next slot and
  does not wait for the PLACE, which holds bucket 1 only as its S. The open
  reads bucket 1 as free and queues key 2 there. The PLACE step reads bucket
  1 before that write lands and writes key 0 over key 2.
- Lookup S group without the S wait. Key 1 lives in bucket 0. An open of key
  2 reads its P, bucket 1, as free and queues key 2 there. A younger open of
  key 0 has bucket 0 as P and bucket 1 as S. It reads P, finds key 1 and
  needs S, then reads bucket 1 before the older open's write lands and
  writes key 0 over key 2.
- Step group of eight without the S wait. Key 0 is stashed and key 1 lives
  in bucket 0. An open of key 2 queues key 2 into bucket 1. The migration of
  key 0 reads bucket 1 before that write lands and issues PLACE into S. The
  PLACE step waits only for the holders of bucket 0, reads bucket 1 as free
  and writes key 0 over key 2.
- Lookup P group waiting for the S holders instead of the P holders. The
  table is empty. Opens of key 0 and key 1 share bucket 0 as P, and bucket 2,
  the S of key 1, has no holder. Both read bucket 0 as free and both write
  it, so key 0 is lost.
- Stash compare before the wait. Key 0 is stashed. A CLOSE and an OPEN of key
  0 arrive back to back. The OPEN compares the stash at allocation and finds
  key 0, then waits for the CLOSE, which frees the stash entry. The OPEN
  reopens a stash entry that no longer exists, so key 0 counts as live and is
  nowhere.
- Wait cleared at write issue. Two OPENs of key 0 arrive together. The first
  places key 0 in P. The second reads P before the write lands and misses a
  live key.
- Results across ports only. Opens of key 1 and key 2 on one port take two
  slots in that order. They share only bucket 2, the S of key 2, so the
  younger open reads its P without waiting, decides on P alone and leaves
  first. Its result fills the order queue entry of the open of key 1.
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

The run found no counterexample in the state engine as built. Every
invariant and assertion held in all 1,872,837 states. A lookup read its P
group ahead of an older holder of S in 91,677 explored transitions and
decided on P alone ahead of one in 68,352, so the per-bucket wait was
exercised against every property of section 3 at the model's size.

## 7 Before and after

The model before and after the per-bucket waits, the group of eight and the
new job order are compared in the following table. The figures of the first
column are those of the previous version of this record, and those of the
second come from the runs of section 2 and section 5.

| Item                         | One wait mask per slot                    | Per-bucket waits                              |
|------------------------------|-------------------------------------------|-----------------------------------------------|
| wait of a lookup             | older holders of P or S, before P         | holders of P before P, of P and S before S    |
| stash compare                | at the P group, after the whole wait      | at the P group, after the P wait              |
| step reads                   | P group, then S group                     | one group of eight, one decision              |
| job order                    | a sweep job before every migration job    | back to back until one fails, alternating with due sweeps |
| sweep jobs                   | start at any time                         | fall due at any time                          |
| states                       | 1,916,627                                 | 1,872,837                                     |
| verifier time                | 172 s                                     | 229 s, load average above 20                  |
| make model-state             | 3 min 4 s                                 | 4 min 10 s                                    |
| planted faults caught        | 15 of 15                                  | 18 of 18 in one run of make model-state-faults (section 5) |

## 8 Decisions taken for the model

- Expiry strikes only an entry whose buckets no slot holds, so a decision
  sees the expiry of the time at which the slot read the entry.
- The decision of a lookup that does not need S is made with its P read, and
  the decision of every other lookup with its S read. The stash compare is
  taken with the P read in both cases, as the probe of the RTL starts with
  the first group and is not repeated for the S group.
- A step reads P and S in one transition. Both of its buckets are reserved
  and both waits are clear, so no write can land between the two halves.
- An UPDATE or CLOSE of an expired entry is a miss and writes nothing. An
  OPEN of an expired entry, in the table or the stash, reopens it in place.
- A migration job fails and marks its entry for a retry when the search finds
  no room or a step fails its confirmation. It marks the entry only if the
  stash entry still holds the same key. A failed job clears swept.
- The stash scan of a sweep job sets the passed flags of a retrying entry and
  clears its retry flag when both of its buckets have been passed. A finished
  sweep job sets swept.
- The job order is that of state IDLE in state_maintenance.v at commit
  4322908, with the flag migrated_last. The move of the stash pointer past
  an ineligible entry at the start of a sweep job has no effect with one
  stash entry.

## 9 Not checked

The cuts of section 4 are not checked. In particular the refusal with the
stash full, move level 2 against more than one lookup, two-way buckets, the
host SCRUB and the last-seen translation have no model check, and the model
says nothing about latency. No cover shows a migration job after a failed
one and a sweep job, because the model keeps no record of a failed job. The
alternation of sweep and migration jobs is a liveness property and is not
checked. The covers of section 2 show only that each order occurs. Three
stash assertions were not seen to fail (section 5). Four faults are caught
only from the start states of their own scenario, because on all start
states they ran into the time limit.
