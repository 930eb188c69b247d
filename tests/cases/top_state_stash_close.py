# ============================================================================
# top_state_stash_close.py
# Stash entries closed by RST and expiring on time
# ============================================================================

from refmodel import codes
from refmodel.frames import TCP_ACK, TCP_RST, TCP_SYN
from statekit import TURN_AFTER, TURN_BEFORE, bring_up, bucket_turning_after, check_layout
from statekit import clock_mark, flows_in_bucket, inside_port, outside_port, turn_ns

VARIANTS = ("A", "B")


def build(case):
    tag = iter(range(1, 1 << 30))
    variant = case.variant
    inside, outside = inside_port(variant, 0), outside_port(variant, 0)

    bring_up(case)
    clock = clock_mark(case, "clock")

    # Nine TCP fillers give bucket H an overflow count of 7, so the TCP flow
    # R and the UDP flow E stay in the stash. H turns to its next second
    # during the case, and E expires then because IDLE_OTHER is 0.
    bucket = bucket_turning_after(clock + 400000.0)
    fillers = flows_in_bucket(variant, 0, bucket, 9, outside_port=80,
                              protocol=codes.PROTOCOL_TCP)
    closed, = flows_in_bucket(variant, 0, bucket, 1, first_host=140, outside_port=80,
                              protocol=codes.PROTOCOL_TCP)
    expiring, = flows_in_bucket(variant, 0, bucket, 1, first_host=150)
    layout = {flow: "P" if index < 2 else "S" for index, flow in enumerate(fillers)}
    layout.update({closed: "stash", expiring: "stash"})
    check_layout(fillers + [closed, expiring], layout)
    turn = turn_ns(bucket) - clock
    case.notes.append("bucket %d turns at %.1f us after the clock mark, R %s, E %s" % (
        bucket, turn / 1000.0, closed.describe(), expiring.describe()))

    case.write(codes.REG_IDLE_OTHER, 0)
    for index, flow in enumerate(fillers):
        case.send(inside, flow.from_inside(next(tag), TCP_SYN), "clock", 10000.0 + 2000.0 * index)

    # R: handshake in the stash, RST from outside, then a late ACK without state
    case.send(inside, closed.from_inside(next(tag), TCP_SYN), "clock", 40000.0, latency=True)
    case.send(outside, closed.from_outside(next(tag), TCP_SYN | TCP_ACK), "clock", 45000.0,
              latency=True)
    case.send(outside, closed.from_outside(next(tag), TCP_ACK), "clock", 50000.0, latency=True)
    case.send(outside, closed.from_outside(next(tag), TCP_RST), "clock", 60000.0, latency=True)
    late = case.send(outside, closed.from_outside(next(tag), TCP_ACK), "clock", 70000.0)
    case.never_on(inside, idents=[late], note="ACK after the RST freed the stash entry")

    # E: replies pass until H turns, then find no entry
    case.send(inside, expiring.from_inside(next(tag)), "clock", 80000.0, latency=True)
    case.send(outside, expiring.from_outside(next(tag)), "clock", 90000.0, latency=True)
    case.at("clock", 110000.0)
    case.read("stash_one", codes.REG_TABLE_STATUS, model=True, mask=0x1F3FFFF)
    case.send(outside, expiring.from_outside(next(tag)), "clock", turn - TURN_BEFORE,
              latency=True)
    expired = case.send(outside, expiring.from_outside(next(tag)), "clock", turn + TURN_AFTER)
    case.never_on(inside, idents=[expired], note="reply after the stash entry expired")

    case.at("clock", turn + TURN_AFTER + 40000.0)
    case.read("stash_none", codes.REG_TABLE_STATUS, model=True, mask=0x1F3FFFF)
    case.counters("end")
