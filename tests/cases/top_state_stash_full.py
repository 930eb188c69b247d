# ============================================================================
# top_state_stash_full.py
# Stash full: the seventeenth pending open is refused
# ============================================================================

from refmodel import codes
from statekit import HOT, HOT_FLOWS, bring_up, check_layout, flows_at_pairs
from statekit import inside_port, outside_port

VARIANTS = ("A", "B")
SLOT_NS  = 84 * 8.0


def build(case):
    tag = iter(range(1, 1 << 30))
    variant = case.variant
    inside, outside = inside_port(variant, 0), outside_port(variant, 0)

    # Two flows fill HOT and seven overflow into their secondaries, so the
    # overflow count of HOT is 7. Every later open of HOT goes to the stash,
    # and no migration can place it: a move out of HOT or into a secondary of
    # HOT needs an overflow count below 7. The stash therefore never drains,
    # and the seventeenth pending open finds it full.
    flows = flows_at_pairs(variant, 0, HOT_FLOWS[variant], HOT)
    fillers, pending = flows[:9], flows[9:]
    layout = {flow: "P" if index < 2 else "S" for index, flow in enumerate(fillers)}
    layout.update({flow: "stash" for flow in pending[:16]})
    table = check_layout(fillers + pending[:16], layout)
    if any(table.migration_path(flow.key) is not None for flow in pending[:16]):
        raise ValueError("a stash entry of the case can migrate")
    refused = pending[16]
    case.notes.append("refused open %s" % refused.describe())

    bring_up(case)

    for index, flow in enumerate(fillers):
        case.send(inside, flow.from_inside(next(tag)), "ready", 2000.0 + 2000.0 * index)

    # Seventeen pending opens back to back, at line rate
    start = 30000.0
    for index, flow in enumerate(pending):
        case.send(inside, flow.from_inside(next(tag)), "ready", start + SLOT_NS * index,
                  latency=True)
    case.at("ready", 60000.0)
    case.read("stash_full", codes.REG_TABLE_STATUS, model=True, mask=0x1F3FFFF)

    # Replies: every stashed open passes, the refused one has no entry
    replies = 70000.0
    for index, flow in enumerate(fillers + pending):
        case.send(outside, flow.from_outside(next(tag)), "ready", replies + 1000.0 * index,
                  latency=flow is not refused)
    case.never_on(inside_port(variant, 0), idents=[len(case.sends)],
                  note="reply of the refused open")

    case.at("ready", 140000.0)
    case.read("live_entries", codes.REG_TABLE_STATUS, model=True, mask=0x1F3FFFF)
    case.counters("end")
