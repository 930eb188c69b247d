# ============================================================================
# top_state_age_boundary.py
# Entry age after moves across a bucket second turn
# ============================================================================

from refmodel import codes
from statekit import TURN_AFTER, TURN_BEFORE, TURN_LAG_NS, bring_up, check_layout, clock_mark
from statekit import flow_in_ranges, flows_in_bucket, inside_port, outside_port, turn_ns
from statekit import bucket_turning_after

VARIANTS = ("A", "B")
STEP_NS  = 10000.0


def build(case):
    tag = iter(range(1, 1 << 30))
    variant = case.variant

    bring_up(case)
    clock = clock_mark(case, "clock")

    # Buckets that have turned to second 0 before the clock mark, and
    # buckets that turn between 160 us and 300 us after the clock mark
    turned = range(0, bucket_turning_after(clock - TURN_LAG_NS) - 10)
    later = range(bucket_turning_after(clock + 160000.0), bucket_turning_after(clock + 300000.0))

    # Group 0, relocation: A in way 0 of P moves to its secondary when K0
    # migrates. P has turned and the secondary has not, so the move
    # translates A's last seen from second 0 to second 32767.
    moved = flow_in_ranges(variant, 0, turned, later)
    primary = moved.pair[0]
    other, stashed = flows_in_bucket(variant, 0, primary, 2)
    s_fillers = flows_in_bucket(variant, 0, stashed.pair[1], 2)
    check_layout([moved, other] + s_fillers + [stashed],
                 {moved: "P", other: "P", s_fillers[0]: "P", s_fillers[1]: "P",
                  stashed: "stash"})

    # Group 1, placement: both entries of P have full alternates, so the
    # migration of K1 moves an entry of S away and places K1 in S. The stash
    # keeps last seen in the seconds of P, which has turned, and S has not.
    placed = flow_in_ranges(variant, 1, turned, later)
    p_fillers = flows_in_bucket(variant, 1, placed.pair[0], 2)
    blockers = [flow for filler in p_fillers
                for flow in flows_in_bucket(variant, 1, filler.pair[1], 2, first_host=120)]
    s_movers = flows_in_bucket(variant, 1, placed.pair[1], 2, first_host=140)
    opens_one = blockers + p_fillers + s_movers + [placed]
    layout = {flow: "P" for flow in blockers + p_fillers + s_movers}
    layout[placed] = "stash"
    check_layout(opens_one, layout)

    for name, flow in (("A", moved), ("K0", stashed), ("K1", placed)):
        primary, secondary = flow.pair
        case.notes.append("%s %s, P turns at %.1f us, S at %.1f us after the clock mark" % (
            name, flow.describe(), (turn_ns(primary) - clock) / 1000.0,
            (turn_ns(secondary) - clock) / 1000.0))

    # Fillers open after the clock mark, when every P has turned
    case.write(codes.REG_IDLE_OTHER, 0)
    for index, flow in enumerate([moved, other] + s_fillers):
        case.send(inside_port(variant, 0), flow.from_inside(next(tag)), "clock",
                  10000.0 + 2000.0 * index)
    for index, flow in enumerate(opens_one[:-1]):
        case.send(inside_port(variant, 1), flow.from_inside(next(tag)), "clock",
                  10000.0 + 2000.0 * index)

    # K0 and K1 go to the stash entries 0 and 1 and migrate in turn. The
    # migration pointer of the engine stands still while the sweep catches
    # up after the scrub, so K1 must not wait in entry 0 behind it.
    case.send(inside_port(variant, 0), stashed.from_inside(next(tag)), "clock", 40000.0)
    case.send(inside_port(variant, 1), placed.from_inside(next(tag)), "clock", 42000.0)

    # Replies to A and K1 every 10 us pass until their new bucket turns,
    # and the next reply after the turn finds no entry
    for group, flow in ((0, moved), (1, placed)):
        turn = turn_ns(flow.pair[1]) - clock
        port = outside_port(variant, group)
        offset = 100000.0 + 2000.0 * group
        while offset < turn - TURN_BEFORE:
            case.send(port, flow.from_outside(next(tag)), "clock", offset, latency=True)
            offset += STEP_NS
        late = case.send(port, flow.from_outside(next(tag)), "clock", turn + TURN_AFTER)
        case.never_on(inside_port(variant, group), idents=[late],
                      note="reply after the entry's new bucket turned")

    case.at("clock", 460000.0)
    case.read("live_entries", codes.REG_TABLE_STATUS, model=True, mask=0x1F3FFFF)
    case.counters("end")
