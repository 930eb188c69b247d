# ============================================================================
# top_state_secondary_latency.py
# Simultaneous lookups hitting secondary buckets, 2 us latency
# ============================================================================

from casekit import udp
from refmodel import codes
from statekit import GROUPS, bring_up, candidates, filler_pairs, flows_with_fillers
from statekit import check_layout, inside_port, outside_port

VARIANTS = ("A", "B")
SNMP     = 161
ROUNDS   = 3
OPEN_NS  = 2000.0


def build(case):
    tag = iter(range(1, 1 << 30))
    variant = case.variant

    # Per group: X answered from outside, Y sent from inside, and in
    # variant A Z answered from U through the SNMP bypass rule. Each
    # lives in its secondary bucket behind two fillers of its primary.
    chosen, opens, layout = [], [], {}
    for group in range(GROUPS[variant]):
        fillers = filler_pairs(variant, group, host=0)
        kinds = [("X", {}), ("Y", {})]
        if variant == "A":
            kinds.append(("Z", {"outside_port": SNMP, "path": codes.PATH_CLEAR}))
        for index, (name, options) in enumerate(kinds):
            used = {bucket for flow in opens for bucket in flow.pair}
            target, pair = flows_with_fillers(candidates(variant, group, 10 + index, **options),
                                              fillers, used)
            del fillers[target.pair[0]]
            chosen.append((name, group, target))
            opens += pair + [target]
            layout.update({pair[0]: "P", pair[1]: "P", target: "S"})
            case.notes.append("%s%d %s, fillers %s and %s" % (
                name, group, target.describe(), pair[0].describe(), pair[1].describe()))
    check_layout(opens, layout)

    bring_up(case)

    # Fillers first, then the target of each bucket
    for index, flow in enumerate(opens):
        case.send(inside_port(variant, flow.group), flow.from_inside(next(tag)), "ready",
                  OPEN_NS * (1 + index))
    burst = OPEN_NS * (len(opens) + 10)

    # Every port ends a 64-byte frame in the same bit time
    for round_index in range(ROUNDS):
        offset = burst + 30000.0 * round_index
        for name, group, flow in chosen:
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

    case.at("ready", burst + 30000.0 * ROUNDS + 20000.0)
    case.read("live_entries", codes.REG_TABLE_STATUS, model=True, mask=0x1F3FFFF)
    case.counters("end")
