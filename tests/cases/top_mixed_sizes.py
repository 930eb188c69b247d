# ============================================================================
# top_mixed_sizes.py
# Frames of 64 to 2,000 bytes on all eight ports
# ============================================================================

import random

from casekit import udp, tcp
from refmodel import codes
from refmodel.frames import TCP_ACK, TCP_SYN

VARIANT = "A"


def build(case):
    generator = random.Random(2)
    tag = iter(range(1, 1 << 30))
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
    sizes = (64, 65, 127, 128, 511, 512, 1023, 1024, 1500, 1518, 1522, 1999, 2000)
    for port in range(8):
        link, role = port >> 2, port & 3
        offset = 160000.0
        while offset < 460000.0:
            length = generator.choice(sizes)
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
