# ============================================================================
# top_state_moves.py
# Two-relocation migration and a move home
# ============================================================================

from refmodel import codes
from refmodel.frames import TCP_ACK, TCP_RST, TCP_SYN
from statekit import bring_up, candidates, check_layout, filler_pairs, flow_at
from statekit import flow_with_full_pair, flows_in_bucket, inside_port, outside_port

VARIANTS = ("A", "B")
OPEN_NS  = 2000.0
REPLY_NS = 10000.0


def level_two_layout(variant):
    """K with P and S full, and the alternate bucket of each of their four entries full.

    No entry of P or S can move to its alternate, so the search of K's
    migration job ends at level 2, and the path moves one entry of an
    alternate bucket and then one entry of P or S.
    """
    fillers = filler_pairs(variant, 0, host=0)
    stashed, pair_p, pair_s = flow_with_full_pair(fillers, candidates(variant, 0, 10))
    blockers = []
    for index, filler in enumerate(pair_p + pair_s):
        blockers += flows_in_bucket(variant, 0, filler.pair[1], 2, first_host=120 + 20 * index)
    return stashed, blockers + pair_p + pair_s + [stashed]


def move_home_layout(variant):
    """Two TCP flows share the primary bucket of the UDP flow H, which then lands in S."""
    by_bucket = {}
    for port in range(1024, 21024):
        flow = flow_at(variant, 1, 0, port, outside_port=80, protocol=codes.PROTOCOL_TCP)
        by_bucket.setdefault(flow.pair[0], []).append(flow)
    for home in candidates(variant, 1, 10):
        residents = by_bucket.get(home.pair[0], [])
        if len(residents) >= 2:
            return home, residents[0], residents[1]


def check_moves(opens, stashed, later):
    """Replays both groups on a model table: two relocations, then H in S."""
    layout = {flow: "P" for flow in opens[:-1]}
    layout[stashed] = "stash"
    table = check_layout(opens, layout)
    path = table.migration_path(stashed.key)
    if path is None or len(path) != 2:
        raise ValueError("migration of %s takes path %r, not two relocations" %
                         (stashed.describe(), path))
    if table.migrate(stashed.key, 0.5) != (2, True):
        raise ValueError("migration of %s does not place it" % stashed.describe())
    closing, staying, home = later
    for flow in later:
        table.place(flow.key, codes.TCP_OPEN, 0.5)
    landed = [table.lookup(flow.key).secondary for flow in later]
    if landed != [False, False, True]:
        raise ValueError("H %s and its residents land as %r" % (home.describe(), landed))
    return [flow for flow in opens if flow.key in path]


def build(case):
    tag = iter(range(1, 1 << 30))
    variant = case.variant

    stashed, opens = level_two_layout(variant)
    home, closing, staying = move_home_layout(variant)
    moved = check_moves(opens, stashed, (closing, staying, home))
    case.notes.append("K %s, moved %s" % (stashed.describe(),
                                          ", ".join(flow.describe() for flow in moved)))
    case.notes.append("H %s, P held by %s and %s" % (home.describe(), closing.describe(),
                                                     staying.describe()))

    bring_up(case)

    # Group 0: twelve entries, then K into the stash and its migration
    inside, outside = inside_port(variant, 0), outside_port(variant, 0)
    for index, flow in enumerate(opens[:-1]):
        case.send(inside, flow.from_inside(next(tag)), "ready", 2000.0 + OPEN_NS * index)
    opened = 2000.0 + OPEN_NS * len(opens) + 10000.0
    case.send(inside, stashed.from_inside(next(tag)), "ready", opened)

    # Replies after the job: K in the table, the two moved entries in their new buckets
    replies = opened + 60000.0
    for index, flow in enumerate([stashed] + moved):
        case.send(outside, flow.from_outside(next(tag)), "ready", replies + REPLY_NS * index,
                  latency=True)

    # Group 1: H opens into S, an RST frees a way of P, and the next hit moves H home
    inside, outside = inside_port(variant, 1), outside_port(variant, 1)
    start = 200000.0
    case.send(inside, closing.from_inside(next(tag), TCP_SYN), "ready", start)
    case.send(inside, staying.from_inside(next(tag), TCP_SYN), "ready", start + REPLY_NS)
    case.send(inside, home.from_inside(next(tag)), "ready", start + 2 * REPLY_NS)
    case.send(outside, home.from_outside(next(tag)), "ready", start + 3 * REPLY_NS)
    case.send(inside, closing.from_inside(next(tag), TCP_RST | TCP_ACK), "ready",
              start + 4 * REPLY_NS)
    case.send(outside, home.from_outside(next(tag)), "ready", start + 5 * REPLY_NS,
              latency=True)
    case.send(outside, home.from_outside(next(tag)), "ready", start + 6 * REPLY_NS,
              latency=True)
    case.send(outside, staying.from_outside(next(tag), TCP_SYN | TCP_ACK), "ready",
              start + 7 * REPLY_NS)

    case.at("ready", start + 8 * REPLY_NS + 40000.0)
    case.read("live_entries", codes.REG_TABLE_STATUS, model=True, mask=0x1F3FFFF)
    case.counters("end")
