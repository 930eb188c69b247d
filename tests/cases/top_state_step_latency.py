# ============================================================================
# top_state_step_latency.py
# Lookups behind a relocation step and a sweep free step
# ============================================================================

from refmodel import codes
from refmodel.frames import TCP_ACK, TCP_SYN
from statekit import TURN_AFTER, TURN_BEFORE, bring_up, bucket_turning_after, candidates
from statekit import check_layout, clock_mark, filler_pairs, flow_with_full_pair
from statekit import flows_in_bucket, inside_port, outside_port, turn_ns

VARIANTS = ("A", "B")
STEP_NS  = 1000.0


def build(case):
    tag = iter(range(1, 1 << 30))
    variant = case.variant
    inside, outside = inside_port(variant, 0), outside_port(variant, 0)

    # Relocation: the open of K finds P and S full, and its migration moves
    # the filler in way 0 of P to that filler's secondary bucket
    fillers = filler_pairs(variant, 0, host=0)
    flow, pair_p, pair_s = flow_with_full_pair(fillers, candidates(variant, 0, 10))
    check_layout(pair_p + pair_s + [flow], {pair_p[0]: "P", pair_p[1]: "P", pair_s[0]: "P",
                                            pair_s[1]: "P", flow: "stash"})
    case.notes.append("K %s, fillers of P %s %s" % (flow.describe(), pair_p[0].describe(),
                                                    pair_p[1].describe()))

    bring_up(case)
    for index, filler in enumerate(pair_p + pair_s):
        case.send(inside, filler.from_inside(next(tag)), "ready", 2000.0 + 2000.0 * index)
    clock = clock_mark(case, "clock")

    # Replies on both fillers of P every microsecond while K migrates
    case.send(inside, flow.from_inside(next(tag)), "clock", 10000.0, latency=True)
    for index in range(40):
        filler = pair_p[index % 2]
        case.send(outside, filler.from_outside(next(tag)), "clock", 11000.0 + STEP_NS * index,
                  latency=True)

    # Sweep: U expires when the second of its bucket turns, and the sweep
    # frees it with a step that reserves the bucket. The TCP flow W of the
    # same bucket is answered every microsecond around that time.
    case.write(codes.REG_IDLE_OTHER, 0)
    bucket = bucket_turning_after(clock + 300000.0)
    expiring, = flows_in_bucket(variant, 0, bucket, 1)
    waiting, = flows_in_bucket(variant, 0, bucket, 1, first_host=120, outside_port=80,
                               protocol=codes.PROTOCOL_TCP)
    turn = turn_ns(bucket) - clock
    case.notes.append("sweep bucket %d turns at %.1f us after the clock mark, U %s, W %s" % (
        bucket, turn / 1000.0, expiring.describe(), waiting.describe()))
    case.send(inside, expiring.from_inside(next(tag)), "clock", 100000.0)
    case.send(inside, waiting.from_inside(next(tag), TCP_SYN), "clock", 104000.0)
    case.send(outside, waiting.from_outside(next(tag), TCP_SYN | TCP_ACK), "clock", 110000.0,
              latency=True)
    start = turn - TURN_BEFORE
    for index in range(int((TURN_BEFORE + TURN_AFTER) / STEP_NS)):
        case.send(outside, waiting.from_outside(next(tag), TCP_ACK), "clock",
                  start + STEP_NS * index, latency=True)

    case.at("clock", turn + TURN_AFTER + 30000.0)
    case.read("live_entries", codes.REG_TABLE_STATUS, model=True, mask=0x1F3FFFF)
    case.counters("end")
