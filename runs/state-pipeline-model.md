# State pipeline model run

## 1 Command and result

The model of the connection-state pipeline was checked with the make target
below on one core of the development machine.

    make model-state

The target runs `rumur --deadlock-detection off --threads 1`, compiles the
verifier with `gcc -O2 -mcx16` and runs it under a 300 s time-out. The closing
lines of the passing run were:

    cover "an open waits behind its own move" hit 8832 times
    cover "a slot waits on the maintenance unit" hit 43188 times
    cover "a move of level two runs" hit 2368 times
    cover "a move of level one runs" hit 9616 times
    cover "an entry of P goes home to S for an open" hit 4272 times
    cover "an entry moves home" hit 18192 times
    cover "the sweep frees a secondary entry" hit 20716 times
    Status:
        No error found.
    State Space Explored:
        2097460 states, 4028142 rules fired in 145s.

The target took 2 min 43 s including the C compilation. A cover that is never
reached counts as an error in rumur, so every listed scenario occurred.

## 2 Checks seen to fail

Three faults were planted in copies of the model to show that the properties
catch them. Each copy was checked with all threads.

| Fault                                                   | First report                                   |
|---------------------------------------------------------|------------------------------------------------|
| Wait mask compares only the primary bucket of holders   | invariant "overflow counts exact" failed       |
| Move search ignores buckets reserved by slots           | error "no free way" (destination filled by a slot) |
| Write data lands three cycles after its address         | assertion "key word of a live entry is stale"  |

## 3 Counterexamples

The first complete run stopped on the assertion "move candidate way is
empty". Start table: A holds Y in its secondary bucket, C holds Z in its
secondary bucket, so the overflow count of A is at its limit, and B and D are
empty. Request: OPEN X (primary A, secondary B). A is full and its overflow
count is saturated, so X cannot go to B although B has room, and the slot asks
for a move with B not full. The maintenance unit assumed that both buckets
were full. The move search now skips empty ways, and an entry of P whose
alternate is S moves there when S has room. Y then goes home to B and X opens
in A. This is a directed case for the testbench.

A second stop reported a deadlock in a drained pipeline with no budget left,
where the only enabled rule changes nothing. It is a property of the
environment, not of the design, so deadlock detection of the verifier is off
and the model asserts progress itself.

## 4 Decisions taken for the model

- A slot releases its buckets three cycles after its last write address,
  because the RTL notices the empty write list a cycle after the last write
  grant (a timing fix). The first passing run used the two-cycle rule of the
  first definition of the pipeline and explored 2,027,764 states in 125 s; both rules pass. The
  maintenance unit keeps the two-cycle rule.

- Two configurations share one run through the start state: two requests and
  no sweep, or one request and one sweep job. Three requests or two sweep jobs
  took more than 4 million states and did not finish in five minutes.
- rumur liveness properties were dropped. The proof of "every request
  retires" on 4.3 million states ran past six minutes. A cycle that changes
  nothing while work is pending is asserted instead.
- The overflow count saturates at one so that the saturated case is reached.
- Start states hold every consistent placement of the four keys, so full
  buckets are reached without the requests that would fill them.

## 5 Not checked

The limiter, the scrub, state reset, result back-pressure, requests of kind
NONE, a sweep meeting two slots, three requests in flight, the RTL read and
hash latencies and fingerprint collisions are outside this model. The header
of the model lists the same cuts.

## 6 Bank priority, retirement per port and one move at a time

The model was brought to the bank and retirement rules of the RTL and run
again with the same target.

    make model-state

- Slots win every bank cycle they want, oldest first. The maintenance unit
  wins the cycles no slot wants, and its turn after TURN_AFTER = 2 lost
  cycles. The RTL turns after fourteen; the smaller value lets the turn
  occur within two requests.
- An opener that needs a move while a move job is requested, waiting or
  running is refused without an entry.
- The younger of the two slots may retire first whenever it is done, since
  the ports of the two requests are not modelled.

The verdict before the move job, the registered bus offers, the maintenance
unit's grant taken over a cycle late, the extra decision stages and the idle
bus cycle between a write and a following read are not modelled. Each of
them only delays an access or a release, and the model header says so.

The closing lines of the passing run were:

    cover "the maintenance unit lost its cycles to slots" hit 4720 times
    cover "a younger slot retires before an older one" hit 5964 times
    cover "an opener decides while another slot's move runs" hit 648 times
    cover "the sweep frees a secondary entry" hit 21796 times
    Status:
        No error found.
        2152630 states, 6252910 rules fired in 211s.

The target took 3 min 48 s including the C compilation, against 2 min 43 s
before. The new covers show that each rule is reached. No fault was planted
for the new rules: refusing a second move is a policy that no invariant of
the table states, so the model shows only that the rule keeps the table
consistent and the pipeline live, not that it is applied.

