# ============================================================================
# top_table_full.py
# Full buckets and stash refusing an open, its reply dropped
# ============================================================================

from casekit import forward_bring_up, inside_port, outside_port, udp
from refmodel import codes
from refmodel.table import SLOTS_PER_BUCKET, STASH_ENTRIES

VARIANTS     = ("A", "B")
STEP_NS     = 5000.0
REFUSED     = 3
STASH_FIELD = 0x01F00000

# Every key gets the same two buckets, so no move can free a way for another
PRIMARY      = 53
SECONDARY    = 1812
OUTSIDE      = "10.100.7.20"
OUTSIDE_PORT = 53
INSIDE_PORT  = 40000


def build(case):
    tag = iter(range(1, 1 << 30))
    case.hash_pair(PRIMARY, SECONDARY)
    forward_bring_up(case)
    case.mark("ready_full")

    opens = 2 * SLOTS_PER_BUCKET + STASH_ENTRIES + REFUSED

    # Fill the primary, the secondary and the stash, then three more opens
    hosts = ["10.0.7.%d" % (index + 1) for index in range(opens)]
    time = 5000.0
    for host in hosts:
        case.send(inside_port(case.variant, 0), udp(host, OUTSIDE, INSIDE_PORT, OUTSIDE_PORT,
                                                    next(tag)), "ready_full", time)
        time += STEP_NS

    # Replies: the stored ones pass, the refused ones are dropped (NO_STATE)
    time += 20000.0
    for host in hosts:
        case.send(outside_port(case.variant, 0), udp(OUTSIDE, host, OUTSIDE_PORT, INSIDE_PORT,
                                                     next(tag)), "ready_full", time)
        time += STEP_NS

    case.at("ready_full", time + 40000.0)
    case.read("live_entries", codes.REG_TABLE_STATUS, model=True, mask=0x3FFFF)
    case.read("stash_entries", codes.REG_TABLE_STATUS, expect=[STASH_ENTRIES << 20],
              mask=STASH_FIELD)
    case.read("drop_log_status", codes.REG_DROP_LOG_STATUS, model=True)
    case.read("drop_log", codes.REG_DROP_LOG_DATA, 4 * REFUSED, model=True)
    case.read("drop_log_empty", codes.REG_DROP_LOG_STATUS, model=True)
    case.counters("end")
