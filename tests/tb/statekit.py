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

SECRET   = 0
SEARCH_PORTS = range(1024, 65536)
GROUPS   = {"A": 2, "B": 4}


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
    case.start()
    if case.variant == "A":
        case.load("rules", management_rules())
    else:
        case.load("rules", RuleSet("B", [[] for _ in range(GROUPS["B"])], 0xFF))
    case.ports_up()
    case.wait_scrub("scrubbed")
    case.commit("commit", 0)
    case.mark(mark)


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


def flows_with_primary(variant, group, primary, count, host=0, **options):
    """The first count flows of one inside host whose primary bucket is primary.

    About 131,072 keys are hashed for each flow found.
    """
    found = []
    for port in SEARCH_PORTS:
        flow = flow_at(variant, group, host, port, **options)
        if flow.pair[0] == primary:
            found.append(flow)
            if len(found) == count:
                return found
    raise ValueError("only %d flows of host %d in bucket %d" % (len(found), host, primary))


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


def search_primary(variant, group, primary, count, first_host=100):
    """(host, port) of count UDP flows whose primary bucket is primary, over successive hosts.

    About 131,072 keys are hashed for each flow found, so cases keep the
    result as constants and check them with flows_at_pairs.
    """
    found = []
    host = first_host
    while len(found) < count:
        for port in SEARCH_PORTS:
            if flow_at(variant, group, host, port).pair[0] == primary:
                found.append((host, port))
                if len(found) == count:
                    break
        host += 1
    return found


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
