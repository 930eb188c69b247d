# ============================================================================
# top_mixed_sizes.py
# Frames of 64 to 2,000 bytes on all eight ports
# ============================================================================

import random

from casekit import SEGMENTS, inside_port, segment_bring_up, udp, tcp
from refmodel import codes
from refmodel.frames import TCP_ACK, TCP_SYN

VARIANTS = ("A", "B")
SIZES    = (64, 65, 127, 128, 511, 512, 1023, 1024, 1500, 1518, 1522, 1999, 2000)


def build(case):
    generator = random.Random(2)
    tag = iter(range(1, 1 << 30))
    if case.variant == "B":
        build_segments(case, generator, tag)
        return
    case.start()
    case.ports_up()
    case.wait_scrub()

    # Openers from T, then traffic of every size on every port at about 90% load
    for link in range(2):
        for flow in range(8):
            case.send(4 * link, udp("10.%d.0.1" % link, "10.%d.0.1" % (100 + link), 20000 + flow,
                                    4000 + flow, next(tag), length=generator.choice((64, 1518, 2000))),
                      "ready", flow * 17000.0)
        case.send(4 * link, tcp("10.%d.0.2" % link, "10.%d.0.2" % (100 + link), 30000, 443,
                                TCP_SYN, next(tag)), "ready", 140000.0)
    for port in range(8):
        link, role = port >> 2, port & 3
        offset = 160000.0
        while offset < 460000.0:
            length = generator.choice(SIZES)
            if role == codes.ROLE_T:
                flow = generator.randrange(8)
                frame = udp("10.%d.0.1" % link, "10.%d.0.1" % (100 + link), 20000 + flow,
                            4000 + flow, next(tag), length=length)
            elif role == codes.ROLE_P:
                flow = generator.randrange(9)
                if flow == 8:
                    frame = tcp("10.%d.0.2" % (100 + link), "10.%d.0.2" % link, 443, 30000,
                                TCP_SYN | TCP_ACK, next(tag), length=length)
                else:
                    frame = udp("10.%d.0.1" % (100 + link), "10.%d.0.1" % link, 4000 + flow,
                                20000 + flow, next(tag), length=length)
            else:
                frame = udp("192.0.2.%d" % port, "198.51.100.%d" % port, 7, 7, next(tag),
                            length=length)
            case.send(port, frame, "ready", offset)
            offset += (length + 20) * 8.0 / 0.9
    case.at("ready", 520000.0)
    case.counters("end")


def build_segments(case, generator, tag):
    """Openers from I, then every size on every port at about 90% load."""
    segment_bring_up(case)
    for segment in range(SEGMENTS):
        for flow in range(8):
            case.send(inside_port(case.variant, segment),
                      udp("10.%d.0.1" % segment, "10.%d.0.1" % (100 + segment), 20000 + flow,
                          4000 + flow, next(tag), length=generator.choice((64, 1518, 2000))),
                      "rules", flow * 17000.0)
        case.send(inside_port(case.variant, segment), tcp("10.%d.0.2" % segment, "10.%d.0.2" % (100 + segment),
                                            30000, 443, TCP_SYN, next(tag)), "rules", 140000.0)

    # O replies on the UDP flows and answers the SYN, so the entry is established
    for port in range(8):
        segment, role = port >> 1, port & 1
        inside, outside = "10.%d.0.1" % segment, "10.%d.0.1" % (100 + segment)
        offset = 160000.0
        while offset < 460000.0:
            length = generator.choice(SIZES)
            flow = generator.randrange(9 if role == codes.ROLE_O else 8)
            if role == codes.ROLE_I:
                frame = udp(inside, outside, 20000 + flow, 4000 + flow, next(tag), length=length)
            elif flow == 8:
                frame = tcp("10.%d.0.2" % (100 + segment), "10.%d.0.2" % segment, 443, 30000,
                            TCP_SYN | TCP_ACK, next(tag), length=length)
            else:
                frame = udp(outside, inside, 4000 + flow, 20000 + flow, next(tag), length=length)
            case.send(port, frame, "rules", offset)
            offset += (length + 20) * 8.0 / 0.9
    case.at("rules", 520000.0)
    case.counters("end")
