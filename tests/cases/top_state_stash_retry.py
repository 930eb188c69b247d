# ============================================================================
# top_state_stash_retry.py
# Stash entries retried after the sweep passes both buckets
# ============================================================================

from dataclasses import dataclass

from refmodel import codes
from refmodel.frames import TCP_ACK, TCP_RST, TCP_SYN
from refmodel.product import MIGRATION_LATEST
from refmodel.table import ConnectionTable
from statekit import SECRET, TURN_AFTER, TURN_BEFORE, bring_up, clock_mark, flow_at
from statekit import inside_port, outside_port, turn_ns

VARIANTS = ("A", "B")

FILL_START = 2000.0
FILL_NS    = 1000.0
OPEN_START = 22000.0
OPEN_NS    = 5000.0
CLOSE_NS   = 5000.0
READ_NS    = 6000.0
REPLY_NS   = 10000.0
QUIET_NS   = 50000.0


@dataclass(frozen=True)
class Layout:
    """A stashed open, its nine fillers and the bucket its retry places it in.

    The fillers have the primary bucket P of the opener. The first two take
    the ways of P and the other seven overflow into their secondaries, so
    the overflow count of P is 7 and the opener goes into the stash with a
    search that fails. An RST then frees a way of P (home "P") or an
    overflowed filler (home "S"), and the retry places the opener there.
    The late flow of an entry placed in S opens after the placement.
    """
    name:    str
    group:   int
    opener:  tuple
    home:    str
    fillers: tuple
    late:    tuple = None


# Openers whose P and S both turn 0.1 to 1.3 ms after the clock mark, from
# inside hosts 1000 to 3399, and the fillers of each P from hosts 4000 on,
# whose secondaries keep clear of the buckets that turn during the case and
# of one another. Every flow is TCP to port 80, and build() checks each
# property that the case relies on. Listed in stash entry order.
LAYOUTS = {
    "A": (
        Layout("K1", 0, (1207, 63046), "P",
               ((4003, 19088), (4003, 58350), (4007, 6948), (4007, 36508), (4009, 8742),
                (4009, 11604), (4009, 45028), (4009, 54206), (4012, 7624))),
        Layout("K0", 1, (2604, 47412), "P",
               ((4013, 12877), (4015, 60211), (4025, 6949), (4026, 24865), (4039, 39356),
                (4040, 7045), (4044, 58423), (4044, 65497), (4045, 33395))),
        Layout("K", 0, (1397, 62627), "S",
               ((4047, 30792), (4053, 2768), (4053, 46848), (4055, 4340), (4059, 37272),
                (4060, 53619), (4061, 2169), (4061, 14637), (4061, 34483)), (4062, 52486)),
        Layout("K2", 1, (1952, 36607), "P",
               ((4063, 42820), (4065, 33657), (4067, 62668), (4068, 65045), (4069, 23540),
                (4069, 62555), (4074, 40526), (4074, 40897), (4081, 48444))),
    ),
    "B": (
        Layout("K1", 0, (1345, 35211), "P",
               ((4000, 61596), (4015, 24255), (4015, 57316), (4018, 36697), (4021, 21216),
                (4021, 64817), (4023, 44688), (4024, 20186), (4024, 38518))),
        Layout("K0", 1, (1533, 6728), "P",
               ((4029, 48096), (4030, 25715), (4030, 27534), (4031, 21480), (4031, 31236),
                (4035, 3919), (4035, 45838), (4037, 9780), (4042, 42725))),
        Layout("K", 0, (1064, 12508), "S",
               ((4045, 1630), (4046, 25251), (4047, 19117), (4048, 47584), (4049, 6824),
                (4049, 7578), (4054, 44936), (4060, 34626), (4069, 20515)), (4072, 2781)),
        Layout("K2", 1, (1911, 15518), "P",
               ((4074, 17448), (4079, 18610), (4080, 2599), (4080, 22437), (4081, 37793),
                (4082, 1025), (4082, 34189), (4083, 24553), (4085, 6334))),
    ),
}


# ----------------------------------------------------------------------------
# Flows
# ----------------------------------------------------------------------------


def tcp_flow(variant, group, host_port):
    host, port = host_port
    return flow_at(variant, group, host, port, outside_port=80, protocol=codes.PROTOCOL_TCP)


class Stashed:
    """The flows of one stash entry, with its buckets and the filler its RST frees."""

    def __init__(self, variant, index, layout):
        self.index   = index
        self.layout  = layout
        self.name    = layout.name
        self.group   = layout.group
        self.opener  = tcp_flow(variant, layout.group, layout.opener)
        self.fillers = [tcp_flow(variant, layout.group, filler) for filler in layout.fillers]
        self.late    = None if layout.late is None else tcp_flow(variant, layout.group,
                                                                   layout.late)
        self.primary, self.secondary = self.opener.pair
        self.closed  = self.fillers[0] if layout.home == "P" else self.fillers[2]
        self.home    = self.primary if layout.home == "P" else self.secondary
        for flow in self.fillers + ([self.late] if self.late else []):
            if flow.pair[0] != self.primary:
                raise ValueError("%s: filler %s is not in bucket %d" % (
                    self.name, flow.describe(), self.primary))

    def turns(self, clock):
        """Turns of P and S after the clock mark, the earlier first."""
        return sorted(turn_ns(bucket) - clock for bucket in (self.primary, self.secondary))


def check_retries(entries):
    """Replays the opens, the RSTs and the retries on a model table.

    Every opener goes to the stash and its search fails. After the RSTs each
    retry places it in its home bucket without a relocation, and the late
    open of the entry placed in S goes to the stash again.
    """
    table = ConnectionTable(SECRET)
    for entry in entries:
        for index, flow in enumerate(entry.fillers):
            placed = table.place(flow.key, codes.TCP_SYN_SENT, 0.5)
            if placed.stashed or placed.secondary != (index >= 2):
                raise ValueError("%s: filler %s lands elsewhere" % (entry.name, flow.describe()))
    for entry in entries:
        if not table.place(entry.opener.key, codes.TCP_SYN_SENT, 0.5).stashed:
            raise ValueError("%s %s does not go to the stash" % (entry.name,
                                                                 entry.opener.describe()))
        if table.migration_path(entry.opener.key) is not None:
            raise ValueError("%s %s can migrate at once" % (entry.name, entry.opener.describe()))
    for entry in entries:
        table.free(entry.closed.key)
    for entry in entries:
        if table.migrate(entry.opener.key, 0.5) != (0, True) or \
                table.lookup(entry.opener.key).bucket != entry.home:
            raise ValueError("%s is not placed in bucket %d" % (entry.name, entry.home))
        if entry.late and not table.place(entry.late.key, codes.TCP_SYN_SENT, 0.5).stashed:
            raise ValueError("late open %s does not go to the stash" % entry.late.describe())


# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------


def build(case):
    tag = iter(range(1, 1 << 30))
    variant = case.variant
    entries = [Stashed(variant, index, layout) for index, layout in enumerate(LAYOUTS[variant])]
    check_retries(entries)

    bring_up(case)
    clock = clock_mark(case, "clock")

    # Read times. The later turns fall in reverse stash order, so a sweep mark
    # applied to the next entry up leaves the first placement undone.
    order = sorted(entries, key=lambda entry: entry.turns(clock)[1])
    if [entry.index for entry in order] != sorted((entry.index for entry in entries),
                                                  reverse=True):
        raise ValueError("the later turns are not in reverse stash order")
    reads = [order[0].turns(clock)[1] - TURN_BEFORE - READ_NS]
    for entry in order:
        earlier, later = entry.turns(clock)
        if later - TURN_BEFORE - READ_NS < reads[-1]:
            raise ValueError("%s turns %.1f us after the read before it" % (
                entry.name, (later - reads[-1]) / 1000.0))
        if not any(earlier + TURN_AFTER <= read for read in reads):
            raise ValueError("%s has no read between its turns" % entry.name)
        reads.append(later + TURN_AFTER)
    for entry in entries:
        earlier, later = entry.turns(clock)
        case.notes.append("%s stash entry %d, %s, turns at %.1f and %.1f us after the clock "
                          "mark, placed in %s" % (entry.name, entry.index, entry.opener.describe(),
                                                  earlier / 1000.0, later / 1000.0,
                                                  entry.layout.home))

    # Fillers, nine per P
    sent = {}
    for entry in entries:
        port = inside_port(variant, entry.group)
        for flow in entry.fillers:
            index = sent.get(port, 0)
            case.send(port, flow.from_inside(next(tag), TCP_SYN), "clock",
                      FILL_START + FILL_NS * index)
            sent[port] = index + 1

    # Openers, RSTs and stash hits. Each RST follows the model's window of the
    # failed migration job, so it never meets that job.
    for entry in entries:
        opened = OPEN_START + OPEN_NS * entry.index
        failed = OPEN_START + MIGRATION_LATEST * (entry.index + 1)
        inside, outside = inside_port(variant, entry.group), outside_port(variant, entry.group)
        case.send(inside, entry.opener.from_inside(next(tag), TCP_SYN), "clock", opened,
                  latency=True)
        case.send(inside, entry.closed.from_inside(next(tag), TCP_RST | TCP_ACK), "clock",
                  failed + CLOSE_NS, latency=True)
        case.send(outside, entry.opener.from_outside(next(tag), TCP_SYN | TCP_ACK), "clock",
                  failed + 2 * CLOSE_NS, latency=True)

    def observe(name, time, watched):
        case.at("clock", time)
        case.read(name, codes.REG_TABLE_STATUS, model=True, mask=0x1F3FFFF)
        for bucket in watched:
            case.read_bucket("%s_%d" % (name, bucket), bucket)

    # Placements, one per later turn
    watched = [entry.home for entry in entries]
    observe("stash_four", reads[0], watched)
    for entry, time in zip(order, reads[1:]):
        observe("placed_%s" % entry.name, time, watched)
        inside, outside = inside_port(variant, entry.group), outside_port(variant, entry.group)
        case.send(outside, entry.opener.from_outside(next(tag), TCP_ACK), "clock",
                  time + REPLY_NS, latency=True)

        # A new open of P goes to the stash only while the count of P is 7
        if entry.late:
            case.send(inside, entry.late.from_inside(next(tag), TCP_SYN), "clock",
                      time + 2 * REPLY_NS, latency=True)
            case.send(outside, entry.late.from_outside(next(tag), TCP_SYN | TCP_ACK), "clock",
                      time + 3 * REPLY_NS, latency=True)
            watched.append(entry.late.pair[1])

    # Counters
    case.at("clock", reads[-1] + QUIET_NS)
    case.counters("end")
