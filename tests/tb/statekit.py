# ============================================================================
# statekit.py
# Flows with chosen buckets and bring-up for state cases
# ============================================================================

from dataclasses import dataclass

from casekit import management_rules, tcp, udp
from refmodel import codes
from refmodel.frames import ip_to_int
from refmodel.hashing import Key, buckets
from refmodel.image import RuleSet
from refmodel.table import ConnectionTable

SECRET       = 0
SEARCH_PORTS = range(1024, 65536)
GROUPS       = {"A": 2, "B": 4}
HOT          = 70000


# ----------------------------------------------------------------------------
# Hot bucket
# ----------------------------------------------------------------------------

# Flows of group 0 whose primary bucket is HOT, as (inside host, inside
# port), found by statekit.search_primary(variant, 0, HOT, 26)
HOT_FLOWS = {
    "A": [(100, 7426), (100, 22376), (101, 62597), (103, 40507), (111, 26192), (116, 2774),
          (117, 35212), (122, 29602), (132, 7308), (132, 23622), (136, 6331), (137, 20551),
          (140, 32288), (141, 6987), (143, 40530), (147, 48373), (149, 29969), (155, 11397),
          (159, 38548), (160, 8162), (160, 9974), (160, 28334), (161, 45571), (162, 22999),
          (163, 49495), (163, 50175)],
    "B": [(102, 5635), (105, 60736), (108, 38488), (112, 48760), (115, 16058), (115, 58821),
          (118, 34565), (125, 35494), (128, 1130), (131, 13969), (131, 41913), (134, 12886),
          (142, 29898), (143, 48805), (144, 49576), (144, 49945), (146, 62381), (150, 36912),
          (150, 55404), (151, 32259), (154, 21932), (156, 37587), (157, 11395), (157, 44951),
          (161, 57455), (162, 9410)],
}


# ----------------------------------------------------------------------------
# Ports and bring-up
# ----------------------------------------------------------------------------


def inside_port(variant, group):
    """Port that opens connections: T of a link, I of a segment."""
    return 4 * group if variant == "A" else 2 * group


def outside_port(variant, group):
    """Port that answers on the default path: P of a link, O of a segment."""
    return 4 * group + 2 if variant == "A" else 2 * group + 1


def default_path(variant):
    return codes.PATH_ENCRYPTED if variant == "A" else codes.PATH_CLEAR


def bring_up(case, mark="ready"):
    """Configuration, committed rules, port release and scrub.

    Variant A commits the management rules, so a reply from U to the SNMP
    port of a host is a lookup. Variant B commits an empty image that
    forwards on every port, because I drops until the first commit.
    """
    case.mark("origin")
    case.start()
    if case.variant == "A":
        case.load("rules", management_rules())
    else:
        case.load("rules", RuleSet("B", [[] for _ in range(GROUPS["B"])], 0xFF))
    case.ports_up()
    case.wait_scrub("scrubbed")
    case.commit("commit", 0)
    case.mark(mark)


def clock_mark(case, name, after_ns=60000.0):
    """A mark at a fixed time from the start of the run, for cases tied to the time base.

    The polls of the bring-up end earlier in the run than their nominal
    times, so a wait from the origin mark of bring_up, the first command of
    the script, lands on the same time in the run and in the model.
    """
    time = 1000.0 * int((case.now + after_ns) / 1000.0 + 1)
    case.at("origin", time - case.marks["origin"])
    case.mark(name)
    return time


# ----------------------------------------------------------------------------
# Time base
# ----------------------------------------------------------------------------

PHASE_NS = 1.0e9 / 131072

# The time base counts phase pulses from the release of the state reset,
# about 5 pulses after the first pulse of the reference domain, so a bucket
# turns to its next second about 39 us after the model's time for it. Frames
# whose outcome depends on a turn keep TURN_BEFORE and TURN_AFTER from it.
TURN_LAG_NS = 39000.0
TURN_BEFORE = 30000.0
TURN_AFTER  = 100000.0


def bucket_turning_after(time_ns):
    """The first bucket whose second turns after time_ns in the model."""
    return int(time_ns / PHASE_NS) + 1


def turn_ns(bucket):
    """Model time at which bucket turns to second 0."""
    return bucket * PHASE_NS


# ----------------------------------------------------------------------------
# Flows
# ----------------------------------------------------------------------------


@dataclass(frozen=True)
class Flow:
    """One connection: frames from its inside port open and refresh it, replies come back."""
    variant:      str
    group:        int
    inside:       str
    outside:      str
    inside_port:  int
    outside_port: int
    protocol:     int = codes.PROTOCOL_UDP
    path:         int = None

    @property
    def key(self):
        path = default_path(self.variant) if self.path is None else self.path
        return Key(self.group, self.protocol, ip_to_int(self.inside), ip_to_int(self.outside),
                   self.inside_port, self.outside_port, path)

    @property
    def pair(self):
        return buckets(self.key, SECRET)

    def from_inside(self, tag, flags=0, length=64):
        if self.protocol == codes.PROTOCOL_TCP:
            return tcp(self.inside, self.outside, self.inside_port, self.outside_port, flags, tag,
                       length)
        return udp(self.inside, self.outside, self.inside_port, self.outside_port, tag, length)

    def from_outside(self, tag, flags=0, length=64):
        if self.protocol == codes.PROTOCOL_TCP:
            return tcp(self.outside, self.inside, self.outside_port, self.inside_port, flags, tag,
                       length)
        return udp(self.outside, self.inside, self.outside_port, self.inside_port, tag, length)

    def describe(self):
        primary, secondary = self.pair
        return "%s:%d-%s:%d P %d S %d" % (self.inside, self.inside_port, self.outside,
                                          self.outside_port, primary, secondary)


def flow_at(variant, group, host, port, outside_port=53, protocol=codes.PROTOCOL_UDP, path=None,
            outside=None):
    inside = "10.%d.%d.%d" % (group, 40 + host // 250, 1 + host % 250)
    outside = outside or "10.%d.9.9" % (100 + group)
    return Flow(variant, group, inside, outside, port, outside_port, protocol, path)


def filler_pairs(variant, group, host, pool=20000):
    """Buckets that are the primary of at least two flows of a pool, with those flows."""
    by_bucket = {}
    for port in SEARCH_PORTS[:pool]:
        flow = flow_at(variant, group, host, port)
        by_bucket.setdefault(flow.pair[0], []).append(flow)
    return {bucket: flows for bucket, flows in by_bucket.items() if len(flows) >= 2}


def flows_with_fillers(targets, fillers, avoid=()):
    """Pairs each target flow with two fillers of its primary bucket.

    targets is an iterator of candidate flows. A candidate is taken when
    its primary holds two fillers and no bucket of it is in avoid.
    """
    for flow in targets:
        primary, secondary = flow.pair
        if primary in fillers and primary not in avoid and secondary not in avoid:
            return flow, fillers[primary][:2]
    raise ValueError("no target flow found")


def check_layout(opens, expected):
    """Replays opens on a model table and checks where each flow lands.

    expected maps a flow to "P", "S" or "stash".
    """
    table = ConnectionTable(SECRET)
    for flow in opens:
        table.place(flow.key, codes.TCP_OPEN, 0.5)
    for flow, where in expected.items():
        entry = table.lookup(flow.key)
        landed = "stash" if entry.stashed else "S" if entry.secondary else "P"
        if landed != where:
            raise ValueError("flow %s lands in %s, not %s" % (flow.describe(), landed, where))
    return table


def candidates(variant, group, first_host, **options):
    """Flows of successive inside hosts, for searches over a pool of fillers."""
    host = first_host
    while True:
        for port in range(20000, 65536):
            yield flow_at(variant, group, host, port, **options)
        host += 1


def flow_with_full_pair(fillers, targets, avoid=()):
    """A target whose P and S both hold two fillers: its open goes to the stash.

    Returns the target, the fillers of P and the fillers of S; the buckets
    taken are removed from fillers.
    """
    for flow in targets:
        primary, secondary = flow.pair
        if primary in fillers and secondary in fillers and not {primary, secondary} & set(avoid):
            pair_p, pair_s = fillers.pop(primary)[:2], fillers.pop(secondary)[:2]
            return flow, pair_p, pair_s
    raise ValueError("no target flow found")


def search_primary(variant, group, primary, count, first_host=100, **options):
    """(host, port) of count flows whose primary bucket is primary, over successive hosts.

    About 131,072 keys are hashed for each flow found, so a case that needs
    many keeps the result as constants and checks them with flows_at_pairs.
    """
    found = []
    host = first_host
    while len(found) < count:
        for port in SEARCH_PORTS:
            if flow_at(variant, group, host, port, **options).pair[0] == primary:
                found.append((host, port))
                if len(found) == count:
                    break
        host += 1
    return found


def flows_in_bucket(variant, group, primary, count, first_host=100, **options):
    return [flow_at(variant, group, host, port, **options)
            for host, port in search_primary(variant, group, primary, count, first_host,
                                             **options)]


def flows_at_pairs(variant, group, pairs, primary):
    """Flows of (host, port) pairs found by search_primary, checked against their bucket."""
    flows = [flow_at(variant, group, host, port) for host, port in pairs]
    for flow in flows:
        if flow.pair[0] != primary:
            raise ValueError("flow %s is not in bucket %d" % (flow.describe(), primary))
    return flows


if __name__ == "__main__":
    import sys
    found = search_primary(sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), int(sys.argv[4]))
    print(found)


def flow_in_ranges(variant, group, primaries, secondaries, first_host=200, **options):
    """The first flow whose primary and secondary buckets lie in the given ranges.

    A primary range of 800 buckets and a secondary range of 25 take about
    900,000 keys.
    """
    host = first_host
    while True:
        for port in SEARCH_PORTS:
            flow = flow_at(variant, group, host, port, **options)
            primary, secondary = flow.pair
            if primary in primaries and secondary in secondaries:
                return flow
        host += 1
