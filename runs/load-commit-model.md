# Load and commit handshake model

## 1 Run

The model model/load_commit.m covers the host, the rule loader, two rule
engines, core resets, lost answers, garbled images and one corrupted lane
word. It was run with the make target of model/load_commit.mk:

    make model-commit

which executes:

    rumur --output build/model/load_commit/load_commit.c model/load_commit.m
    gcc -O2 -mcx16 -o build/model/load_commit/load_commit build/model/load_commit/load_commit.c -lpthread
    timeout 300 build/model/load_commit/load_commit

The committed sizes and the result are given in the following table.

| Parameter | Value |
|---|---|
| Image versions loaded by the host | 3 |
| Rule engines | 2 (one header each in flight) |
| Image words per bank | 2 |
| Core resets | at most 2 |
| Lost answers | at most 2 |
| Garbled images | at most 1 |
| Corrupted lane words | at most 1 |
| States | 59,007 |
| Rules fired | 221,832 |
| Verifier time | 1 s (4 s with generation and compilation) |
| Result | No error found, liveness proved |

The report ends with these lines:

    Status:

            No error found.

    State Space Explored:

            59007 states, 221832 rules fired in 1s.

A larger one-off run with three engines, three words, three resets and two
garbled images (sizes changed by sed in a scratch copy) explored 372,315
states in 7 s with no error.

Three image versions are used instead of two. With two versions the host
never loads a third image into the bank that a search still reads after the
second flip, so the guard after a flip was never exercised. This was shown by
the unguarded variant, which passed at two versions and failed at three.

## 2 Properties

The following properties are checked.

| Property | Form |
|---|---|
| A header sees one image from search start to search end | assertion at search end over every word and the default actions of the bank |
| The image version seen by searches never decreases | assertion at search start, reset to zero only by a failed re-check |
| A commit never activates an older image | assertion at the flip |
| Committed rules survive a core reset | assertion at the re-check: same bank, same CRC, bank valid, or fallback with the interrupt |
| Fallback to configuration defaults raises the interrupt | invariant |
| Engines are disabled and idle during the re-check | two invariants |
| Commit count equals the number of commits | invariant |
| No unexpected message | error on an answer with no outstanding commit, an image word without a load start (unless a core reset cut the load), and an image word beyond the image length |
| No deadlock | stuttering deadlock detection, and the liveness property that the host can always finish every commit |

## 3 Counterexamples and fixes

The first run of the model failed. The loader checked BUSY before COUNT. The
host committed, the ACK was cleared by a core reset, and the host repeated
the commit during the re-check. The answer was NACK BUSY with a count one
ahead of the expected count, and the host took it for a refusal of an image
that was in fact active. The loader now checks the expected count first, so
the repeated commit gets NACK COUNT, and the host learns from the count field
that its first commit took effect.

Four checks of the design were then removed one at a time in scratch copies,
to show that each is needed. Every variant failed, as shown in the following
table.

| Variant | First violation | Trace |
|---|---|---|
| BUSY before COUNT (first run) | count moved on a NACK | load, commit, ACK, core reset clears it, repeated commit during the re-check gets NACK BUSY with count 1 |
| No guard after a flip | header sees mixed banks | image 1 active, a search starts on its bank, the commit of image 2 flips away while the search runs, and the load of image 3 writes the bank under it |
| No count check | count moved on a NACK | load, commit, ACK lost, repeated commit gets NACK INCOMPLETE although the count moved, and the host reloads an active image |
| No completeness check, no resets | commit restores an older image | load, commit, ACK lost, repeated commit flips back to the previous image |
| No completeness check, with resets | commit restores an older image | load start lost in a core reset, image words dropped, commit flips the stale shadow bank |
| Committed model | none | 59,007 states |

## 4 Directed test cases

Each counterexample is replayed in the unit testbench of tests/unit/host
(tests/unit/host/run.sh), in the section named after it:

1. BUSY before COUNT: commit, core reset before COMMIT_STATUS is read,
   repeated commit with the same count at once during the re-check,
   expecting NACK COUNT with the new count, then a commit with the new count
   during the re-check, expecting NACK BUSY.
2. No guard: commit followed at once by a new load, checking that no lane
   write to the former active bank is issued within the guard. The build
   with a guard of 4,000 cycles shows the first write held to 40,010 ns after
   the flip instead of 37,630 ns.
3. No count check, and no completeness check without resets: commit, ACK not
   read, repeated commit with the same count, expecting NACK COUNT with the
   new count and an unchanged active bank.
4. No completeness check with resets: load start, core reset in the middle of
   the load, the rest of the image, commit, expecting NACK INCOMPLETE, zero
   bytes in LOAD_STATUS and an unchanged active bank.

The decision that a load may start during the re-check is exercised by the
host core reset section, which loads a full image while the re-check runs.

## 5 Decisions

The model fixed these points of the loader:

- The NACK codes are checked in this order: COUNT, BUSY (re-check running),
  INCOMPLETE, then the image checks.
- A core reset clears the load progress, the shadow-complete flag and
  COMMIT_STATUS, and keeps the committed rule state.
- Image words that arrive without a load start are dropped.
- A load may start during the re-check, because it writes only the shadow
  bank. A commit during the re-check is refused with NACK BUSY.
- Lane writes to the shadow bank wait for a guard time after each flip, which
  must exceed the longest search plus the read pipeline of the rule engines.
- A failed re-check clears the valid bit of the active bank and raises the
  bank CRC interrupt, and the bank select stays where it was.

## 6 Not covered

The model does not cover the byte stream, the CRC arithmetic or the header
checks, which the unit testbench covers. The guard time is an assumption of
the model, not a derived figure. SPI framing, MISO timing and the core reset
taking effect only after CS_N rises are not modelled. A corrupted word outside
a core reset is not modelled, because the engines would read it before any
check could run.
