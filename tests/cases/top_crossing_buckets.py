# ============================================================================
# top_crossing_buckets.py
# Opens whose primary and secondary buckets cross
# ============================================================================

from casekit import segment_bring_up, udp
from refmodel import codes
from refmodel.frames import ip_to_int
from refmodel.hashing import Key, buckets

VARIANTS = ("A", "B")
SECRET   = 0

# Opening and replying port of the two groups, and the path of their entries
PORTS = {"A": ((0, 2), (4, 6)), "B": ((0, 1), (2, 3))}
PATH  = {"A": codes.PATH_ENCRYPTED, "B": codes.PATH_CLEAR}


def find_key(link, outside, wanted, taken, path=codes.PATH_ENCRYPTED):
    """First inside address and port whose UDP key has the wanted primary bucket."""
    for host in range(1, 255):
        inside = "10.%d.1.%d" % (4 * link, host)
        for port in range(1024, 65536):
            if (inside, port) in taken:
                continue
            key = Key(link, codes.PROTOCOL_UDP, ip_to_int(inside), ip_to_int(outside), port, 53,
                      path)
            primary, secondary = buckets(key, SECRET)
            if wanted is None or primary == wanted:
                taken.add((inside, port))
                return inside, port, primary, secondary
    raise ValueError("no key found")


def build(case):
    tag = iter(range(1, 1 << 30))
    outside = ("10.100.0.20", "10.104.0.20")
    taken = set()

    path = PATH[case.variant]
    (x_in, x_out), (y_in, y_out) = PORTS[case.variant]

    # X on link or segment 0 fills the secondary S of its full primary P. Y
    # on link or segment 1 has S as its primary, so X and Y reserve a crossing
    # pair of buckets.
    x_host, x_port, p_bucket, s_bucket = find_key(0, outside[0], None, taken, path)
    a_host, a_port, _, _ = find_key(0, outside[0], p_bucket, taken, path)
    b_host, b_port, _, _ = find_key(0, outside[0], p_bucket, taken, path)
    y_host, y_port, _, _ = find_key(1, outside[1], s_bucket, taken, path)
    case.notes.append("P %d S %d, X %s:%d, fillers %s:%d %s:%d, Y %s:%d" %
                      (p_bucket, s_bucket, x_host, x_port, a_host, a_port, b_host, b_port,
                       y_host, y_port))

    if case.variant == "B":
        segment_bring_up(case, mark="ready")
    else:
        case.start()
        case.ports_up()
        case.wait_scrub()

    # Fill P, then X and Y from the two groups on the same cycle
    case.send(x_in, udp(a_host, outside[0], a_port, 53, next(tag)), "ready", 2000.0)
    case.send(x_in, udp(b_host, outside[0], b_port, 53, next(tag)), "ready", 12000.0)
    case.send(x_in, udp(x_host, outside[0], x_port, 53, next(tag)), "ready", 30000.0)
    case.send(y_in, udp(y_host, outside[1], y_port, 53, next(tag)), "ready", 30000.0)

    # Replies of all four, then X and Y again from both directions at once
    replies = ((0, a_host, a_port), (0, b_host, b_port), (0, x_host, x_port),
               (1, y_host, y_port))
    for index, (link, host, port) in enumerate(replies):
        case.send((x_out, y_out)[link], udp(outside[link], host, 53, port, next(tag)), "ready",
                  50000.0 + 8000.0 * index)
    for round_index in range(4):
        offset = 100000.0 + 10000.0 * round_index
        case.send(x_in, udp(x_host, outside[0], x_port, 53, next(tag)), "ready", offset)
        case.send(y_in, udp(y_host, outside[1], y_port, 53, next(tag)), "ready", offset)
        case.send(x_out, udp(outside[0], x_host, 53, x_port, next(tag)), "ready", offset + 700.0)
        case.send(y_out, udp(outside[1], y_host, 53, y_port, next(tag)), "ready", offset + 700.0)

    case.at("ready", 200000.0)
    case.read("live_entries", codes.REG_TABLE_STATUS, model=True, mask=0x3FFFF)
    case.counters("end")
