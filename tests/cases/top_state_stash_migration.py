# ============================================================================
# top_state_stash_migration.py
# Frames of a stashed TCP open during its migration
# ============================================================================

from refmodel import codes
from refmodel.frames import TCP_ACK, TCP_FIN, TCP_SYN
from statekit import bring_up, candidates, check_layout, filler_pairs, flow_with_full_pair
from statekit import inside_port, outside_port

VARIANTS = ("A", "B")
STEP_NS  = 1000.0
EXCHANGE = 36


def build(case):
    tag = iter(range(1, 1 << 30))
    variant = case.variant

    # Per group: P and S of the TCP flow K each hold two fillers
    layouts = []
    for group in range(2):
        fillers = filler_pairs(variant, group, host=0)
        flow, pair_p, pair_s = flow_with_full_pair(
            fillers, candidates(variant, group, 10, outside_port=80,
                                protocol=codes.PROTOCOL_TCP))
        layouts.append((flow, pair_p + pair_s))
        check_layout(pair_p + pair_s + [flow], {pair_p[0]: "P", pair_p[1]: "P", pair_s[0]: "P",
                                                pair_s[1]: "P", flow: "stash"})
        case.notes.append("K%d %s, fillers of P %s %s, of S %s %s" % (
            group, flow.describe(), *(filler.describe() for filler in pair_p + pair_s)))

    bring_up(case)

    for group, (flow, fillers) in enumerate(layouts):
        inside, outside = inside_port(variant, group), outside_port(variant, group)
        start = 2000.0 + 150000.0 * group
        for index, filler in enumerate(fillers):
            case.send(inside, filler.from_inside(next(tag)), "ready", start + 2000.0 * index)

        # SYN into the stash, then the answer and data from outside every
        # microsecond while the entry migrates. The first answer is 3.5 us
        # after the SYN, so the model takes the two in arrival order.
        opened = start + 20000.0
        case.send(inside, flow.from_inside(next(tag), TCP_SYN), "ready", opened, latency=True)
        for index in range(EXCHANGE):
            flags = TCP_SYN | TCP_ACK if index == 0 else TCP_ACK
            case.send(outside, flow.from_outside(next(tag), flags), "ready",
                      opened + 3500.0 + STEP_NS * index, latency=True)

        # FIN both ways: CLOSING is counted only from ESTABLISHED
        closing = opened + 3500.0 + STEP_NS * EXCHANGE + 10000.0
        case.send(inside, flow.from_inside(next(tag), TCP_FIN | TCP_ACK), "ready", closing,
                  latency=True)
        case.send(outside, flow.from_outside(next(tag), TCP_FIN | TCP_ACK), "ready",
                  closing + 5000.0, latency=True)
        case.send(outside, flow.from_outside(next(tag), TCP_ACK), "ready", closing + 10000.0,
                  latency=True)

    case.at("ready", 350000.0)
    case.read("live_entries", codes.REG_TABLE_STATUS, model=True, mask=0x1F3FFFF)
    case.counters("end")
