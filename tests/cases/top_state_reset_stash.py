# ============================================================================
# top_state_reset_stash.py
# State reset with stash entries and one port's frames in flight
# ============================================================================

from casekit import fragment
from refmodel import codes
from statekit import HOT, HOT_FLOWS, bring_up, check_layout, flows_at_pairs
from statekit import inside_port, outside_port

VARIANTS = ("A", "B")
SLOT_NS  = 84 * 8.0
STASHED  = 4


def build(case):
    tag = iter(range(1, 1 << 30))
    variant = case.variant
    inside, outside = inside_port(variant, 0), outside_port(variant, 0)

    # Nine flows give HOT an overflow count of 7, so the next four stay in the stash
    flows = flows_at_pairs(variant, 0, HOT_FLOWS[variant], HOT)
    fillers, pending = flows[:9], flows[9:9 + STASHED]
    layout = {flow: "P" if index < 2 else "S" for index, flow in enumerate(fillers)}
    layout.update({flow: "stash" for flow in pending})
    check_layout(fillers + pending, layout)
    opened = fillers + pending

    bring_up(case)

    for index, flow in enumerate(opened):
        case.send(inside, flow.from_inside(next(tag)), "ready", 2000.0 + 2000.0 * index)
    case.at("ready", 40000.0)
    case.read("stash_before", codes.REG_TABLE_STATUS, model=True, mask=0x1F3FFFF)

    # Lookups and non-first fragments of the inside port at line rate, and
    # replies from outside, from 20 us before the reset to 40 us after its release
    case.at("ready", 80000.0)
    case.mark("reset")
    for index in range(int(60000.0 / SLOT_NS)):
        flow = opened[index % len(opened)]
        if index % 2:
            frame = flow.from_inside(next(tag))
        else:
            frame = fragment(flow.inside, flow.outside, next(tag), 8, False, index)
        case.send(inside, frame, "reset", -20000.0 + SLOT_NS * index)
        if index % 3 == 0:
            case.send(outside, flow.from_outside(next(tag)), "reset", -20000.0 + SLOT_NS * index)
    case.trigger("released", "state")
    case.reset(codes.RESET_STATE)

    # The port forwards again after the release, lookups without state while it scrubs
    for index in range(20):
        flow = opened[index % len(opened)]
        case.send(inside, flow.from_inside(next(tag)), "released", 60000.0 + 2000.0 * index,
                  latency=True)
        case.send(inside, fragment(flow.inside, flow.outside, next(tag), 16, False, 1000 + index),
                  "released", 61000.0 + 2000.0 * index, latency=True)
    case.at("released", 120000.0)
    case.read("live_during", codes.REG_TABLE_STATUS, expect=[0], mask=0x1F3FFFF)

    # After the scrub the flows open again, into the table and the stash
    case.wait_scrub("rescrubbed")
    for index, flow in enumerate(opened):
        case.send(inside, flow.from_inside(next(tag)), "rescrubbed", 2000.0 + 2000.0 * index,
                  latency=True)
    for index, flow in enumerate(opened):
        case.send(outside, flow.from_outside(next(tag)), "rescrubbed", 40000.0 + 1000.0 * index,
                  latency=True)
    case.at("rescrubbed", 80000.0)
    case.read("live_after", codes.REG_TABLE_STATUS, model=True, mask=0x1F3FFFF)
    case.counters("end")
