# ============================================================================
# top_drop_log_empty_read.py
# Drop log read while empty as a record completes
# ============================================================================

from casekit import TELNET, fragment, segment_bring_up, tcp
from refmodel import codes
from refmodel.frames import TCP_SYN

VARIANTS    = ("A", "B")
TRIALS      = 12
BURST_WORDS = 8
FRAME_BYTES = 64
GAP_NS      = 2000.0

# A read word is fetched 8 SCK periods (640 ns) before its first bit, and
# the words of a burst follow every 32 periods (2,560 ns), word 0 fetched
# 1,920 ns after the transaction starts. The frame ends of the trials step
# by half that window over 3,840 ns, so for any record latency at least one
# record completes between a fetch from the empty log and its first bit.
FIRST_END_NS = 1400.0
END_STEP_NS  = 320.0


def dropped_frame(case, trial, tag):
    """A frame whose drop reason the core decides: FRAGMENT from P0, RULE from I0."""
    if case.variant == "A":
        return 2, fragment("10.100.9.1", "10.0.9.1", tag, 100 + trial, False, 0x5100 + trial)
    return 0, tcp("10.0.9.1", "10.100.9.1", 40000 + trial, TELNET, TCP_SYN, tag)


def build(case):
    tag = iter(range(1, 1 << 30))
    if case.variant == "B":
        segment_bring_up(case, mark="ready")
    else:
        case.start()
        case.ports_up()
        case.wait_scrub()
    case.read("log_status_before", codes.REG_DROP_LOG_STATUS, model=True)

    # Each trial reads a burst from the empty log while its frame is dropped
    for trial in range(TRIALS):
        mark = "trial%d" % trial
        case.delay(GAP_NS)
        case.mark(mark)
        port, frame = dropped_frame(case, trial, next(tag))
        frame_end = FIRST_END_NS + trial * END_STEP_NS
        case.send(port, frame, mark, frame_end - (FRAME_BYTES + 9) * 8.0)
        case.read("log_trial%d" % trial, codes.REG_DROP_LOG_DATA, BURST_WORDS, model=True,
                  empty_first=True)

    case.read("log_status_after", codes.REG_DROP_LOG_STATUS, model=True)
    case.delay(40000.0)
    case.counters("end")
