# ============================================================================
# top_state_reset_config.py
# Host secret and limiter bucket after a state reset
# ============================================================================

from casekit import MS_REF_CYCLES, PULSE_CROSSING, REF_NS, REF_RELEASE_NS
from refmodel import codes
from statekit import HOT, HOT_FLOWS, bring_up, check_layout, flow_at, flows_at_pairs
from statekit import inside_port, outside_port

VARIANTS     = ("A", "B")
SECRET       = (0x9E3779B9, 0x7F4A7C15, 0xF39CC060, 0x5CEDC834)
LIMIT_RATE   = 1
LIMIT_BURST  = 100
OPENS        = 90
STASHED      = 4
AFTER_TICK   = 300000.0
OPEN_STEP_NS = 2000.0


def tick_after(time_ns):
    """First millisecond pulse of the limiter after time_ns."""
    period = MS_REF_CYCLES * REF_NS
    origin = REF_RELEASE_NS + PULSE_CROSSING
    return origin + (int((time_ns - origin) // period) + 1) * period


def build(case):
    tag = iter(range(1, 1 << 30))
    variant = case.variant
    inside, outside = inside_port(variant, 0), outside_port(variant, 0)

    # Under the zero secret the last four hot flows would stay in the stash
    hot = flows_at_pairs(variant, 0, HOT_FLOWS[variant], HOT)[:9 + STASHED]
    layout = {flow: "P" if index < 2 else "S" for index, flow in enumerate(hot[:9])}
    layout.update({flow: "stash" for flow in hot[9:]})
    check_layout(hot, layout)
    others = [flow_at(variant, 0, 300, 20000 + index) for index in range(OPENS - len(hot))]
    opened = hot + others

    case.release_marks()
    bring_up(case)

    # Secret and limiter written before the reset, used by the scrub it starts
    for index, word in enumerate(SECRET):
        case.write(codes.REG_HASH_SECRET0 + index, word)
    case.write(codes.REG_LIMIT_BURST, LIMIT_BURST)
    case.write(codes.REG_LIMIT_RATE, LIMIT_RATE)
    case.read("limits", codes.REG_LIMIT_RATE, 2, expect=[LIMIT_RATE, LIMIT_BURST])
    case.trigger("released", "state")
    case.reset(codes.RESET_STATE)
    case.wait_scrub("rescrubbed")

    # More opens than 64 tokens, between two millisecond pulses, then replies
    base = case.absolute_mark("base")
    first = tick_after(base + 20000.0) + AFTER_TICK - base
    for index, flow in enumerate(opened):
        case.send(inside, flow.from_inside(next(tag)), "base", first + OPEN_STEP_NS * index)
    for index, flow in enumerate(hot):
        case.send(outside, flow.from_outside(next(tag)), "base",
                  first + OPEN_STEP_NS * OPENS + 20000.0 + OPEN_STEP_NS * index)

    case.at("base", first + OPEN_STEP_NS * OPENS + 100000.0)
    case.read("table", codes.REG_TABLE_STATUS, model=True, mask=0x1F3FFFF)
    case.counters("end")
