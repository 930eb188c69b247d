# ============================================================================
# top_bypass_fill.py
# Bypass frame dropped at the fill level behind a busy egress
# ============================================================================

from casekit import SNMP, management_rules, udp

VARIANTS = ("A",)
BIG      = 2000
FRAME_NS = (8 + BIG) * 8.0
SLOT_NS  = FRAME_NS + 13 * 8.0
DIRECT   = 4

# B0 ends this long after the second direct frame ends. The egress then
# sends that frame for another 7 to 9 us, so B0 waits behind it, starts
# well before the occupancy reaches the fill level and holds B1 back for a
# whole direct frame.
LEAD_NS  = 9000.0


def link_traffic(case, link, bypass_from_t, start_ns, tag):
    """Direct frames keep the merged egress busy while two bypass frames and two
    default frames arrive back to back, all of 2,000 bytes.

    The egress alternates, so B0 goes after the direct frame on the wire and
    a direct frame after B0. B1 then holds the oldest position and waits for
    that frame while B1 and D1 take 1,000 words, past the fill level of 960,
    so B1 is dropped about 6 us after B0 is freed and about 10 us before the
    egress would take it. D1 and D2 are default frames, never dropped at the
    fill level. Returns the ident of B1.
    """
    base = 4 * link
    inside, outside = "10.%d.5.9" % link, "10.%d.5.9" % (100 + link)
    if bypass_from_t:
        sender, direct_source = base + 0, base + 3
        bypass = [udp(inside, outside, 8100 + index, SNMP, next(tag), length=BIG)
                  for index in range(2)]
        default = [udp(inside, outside, 7100 + index, 53, next(tag), length=BIG)
                   for index in range(2)]
        direct = [udp("198.51.100.9", "192.0.2.9", 6100, 6100 + index, next(tag), length=BIG)
                  for index in range(DIRECT)]
    else:
        sender, direct_source = base + 1, base + 2
        case.send(base + 0, udp(inside, outside, 8000, SNMP, next(tag)), "rules", 2000.0)
        case.send(base + 0, udp(inside, outside, 7000, 53, next(tag)), "rules", 4000.0)
        bypass = [udp(outside, inside, SNMP, 8000, next(tag), length=BIG) for _ in range(2)]
        default = [udp("192.0.2.9", "198.51.100.9", 6200, 6200 + index, next(tag), length=BIG)
                   for index in range(2)]
        direct = [udp(outside, inside, 53, 7000, next(tag), length=BIG) for _ in range(DIRECT)]

    for frame in direct:
        case.send(direct_source, frame, "rules", start_ns)
    second_direct_end = start_ns + 8.0 + FRAME_NS + SLOT_NS
    first_bypass = second_direct_end + LEAD_NS - 8.0 - FRAME_NS
    idents = [case.send(sender, frame, "rules", first_bypass) for frame in bypass + default]
    return idents[1]


def build(case):
    tag = iter(range(1, 1 << 30))
    case.start()
    case.load("rules", management_rules())
    case.ports_up()
    case.wait_scrub()
    case.commit("commit", 0)
    case.mark("rules")

    # U0 bypasses toward T0 behind P0, T1 bypasses toward U1 behind C1
    dropped = [link_traffic(case, 0, False, 20000.0, tag),
               link_traffic(case, 1, True, 20000.0, tag)]
    case.model_options["fill_drops"] = dropped
    case.notes.append("frames %s dropped at the bypass fill level" % dropped)

    case.at("rules", 200000.0)
    case.counters("end")
