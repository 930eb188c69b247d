# ============================================================================
# top_state_move_home_latency.py
# Aligned hits in secondary buckets with moves home
# ============================================================================

from casekit import udp
from refmodel import codes
from refmodel.frames import TCP_RST, TCP_SYN
from statekit import GROUPS, SEARCH_PORTS, candidates, check_layout, flow_at
from statekit import bring_up, flows_with_fillers, inside_port, outside_port

VARIANTS = ("A", "B")
SNMP     = 161
ROUNDS   = 4
OPEN_NS  = 2000.0
ROUND_NS = 30000.0

# Each round is shifted by a fraction of a cycle against the one before,
# so the rounds meet the clock crossings at different phases.
SHIFT_NS = 2.7


def tcp_fillers(variant, group, host, pool=20000):
    """TCP flows grouped by primary bucket, two or more per bucket."""
    by_bucket = {}
    for port in SEARCH_PORTS[:pool]:
        flow = flow_at(variant, group, host, port, protocol=codes.PROTOCOL_TCP)
        by_bucket.setdefault(flow.pair[0], []).append(flow)
    return {bucket: flows for bucket, flows in by_bucket.items() if len(flows) >= 2}


def build(case):
    tag = iter(range(1, 1 << 30))
    variant = case.variant

    # Per round and group: X answered from outside, Y sent from inside and,
    # in variant A, Z answered from U through the SNMP bypass rule. Each
    # lives in its secondary bucket behind two TCP fillers of its primary,
    # and an RST frees the second filler, so its next lookup hits in S and
    # moves the entry home with four writes.
    chosen, steps, used = [], [], set()
    for round_index in range(ROUNDS):
        for group in range(GROUPS[variant]):
            fillers = tcp_fillers(variant, group, host=round_index)
            kinds = [("X", {}), ("Y", {})]
            if variant == "A":
                kinds.append(("Z", {"outside_port": SNMP, "path": codes.PATH_CLEAR}))
            for index, (name, options) in enumerate(kinds):
                pool = candidates(variant, group, 10 + 4 * round_index + index, **options)
                target, pair = flows_with_fillers(pool, fillers, used)
                del fillers[target.pair[0]]
                used.update(target.pair)
                check_layout(pair + [target], {pair[0]: "P", pair[1]: "P", target: "S"})
                chosen.append((round_index, name, group, target))
                steps.append((group, pair, target))
                case.notes.append("round %d %s%d %s, fillers %s and %s" % (
                    round_index, name, group, target.describe(), pair[0].describe(),
                    pair[1].describe()))

    bring_up(case)

    # Fillers, target, then the RST that frees way 1 of the primary
    index = 0
    for group, pair, target in steps:
        port = inside_port(variant, group)
        for frame in (pair[0].from_inside(next(tag), TCP_SYN),
                      pair[1].from_inside(next(tag), TCP_SYN),
                      target.from_inside(next(tag)),
                      pair[1].from_inside(next(tag), TCP_RST)):
            index += 1
            case.send(port, frame, "ready", OPEN_NS * index)
    burst = OPEN_NS * (index + 10)

    # Every port ends a 64-byte frame in the same bit time
    for round_index in range(ROUNDS):
        offset = burst + ROUND_NS * round_index + SHIFT_NS * round_index
        for chosen_round, name, group, flow in chosen:
            if chosen_round != round_index:
                continue
            if name == "X":
                port, frame = outside_port(variant, group), flow.from_outside(next(tag))
            elif name == "Y":
                port, frame = inside_port(variant, group), flow.from_inside(next(tag))
            else:
                port, frame = 4 * group + 1, flow.from_outside(next(tag))
            # In variant A the replies of P and U both leave on T
            shared = "T%d round %d" % (group, round_index) if name != "Y" and variant == "A" \
                else True
            case.send(port, frame, "ready", offset, latency=shared)
        if variant == "A":
            for group in range(2):
                case.send(4 * group + 3, udp("192.0.2.%d" % (10 + group), "198.51.100.2", 6000,
                                             6000 + round_index, next(tag)),
                          "ready", offset, latency=True)

    case.at("ready", burst + ROUND_NS * ROUNDS + 20000.0)
    case.read("live_entries", codes.REG_TABLE_STATUS, model=True, mask=0x1F3FFFF)
    case.counters("end")
