# ============================================================================
# top_core_check_fails.py
# Corrupted active bank fails its check after a core reset
# ============================================================================

from casekit import DISCARD, SEGMENTS, SNMP, TELNET, management_rules, segment_bring_up
from casekit import segment_rules, tcp, udp
from refmodel import codes
from refmodel.frames import TCP_SYN

VARIANTS = ("A", "B")
SLOT_NS  = 84 * 8.0
FLOWS    = 4
STEPS    = 150
CHECKED  = codes.STATUS_BANK_VALID | codes.STATUS_FROM_IMAGE | codes.STATUS_CHECK_FAILED

# Lane, word and bit of the flip: rule 127 of the last list of A and of
# list 2 of B, both unused, so no search sees the flip before the reset.
# Bit 60 is bit 6 of the destination address, rebuilt into image byte 14.
FLIP = {"A": (15, 15, 60), "B": (11, 31, 60)}

# Offsets from the core reset release: a commit during the check, a STATUS
# read before its earliest end (64 us in A, 128 us in B) and one after it,
# a commit after the check and the clear of IRQ_STATUS bit 1
TIMES = {"A": {"commit": 20000.0, "late": 52000.0, "failed": 80000.0, "again": 90000.0,
               "clear": 100000.0},
         "B": {"commit": 40000.0, "late": 115000.0, "failed": 140000.0, "again": 160000.0,
               "clear": 200000.0}}

# Steps of the traffic after the window in which frames may be lost to the
# reset and the check, and the step from which new flows open
AFTER_STEP = {"A": 80, "B": 110}


def host_sequence(case):
    """Flip, core reset, and every register and pin the failed check changes."""
    variant = case.variant
    case.write(codes.REG_IRQ_ENABLE, 0x2)
    case.sample_irq("pin_before", model=True)

    case.at("rules", 50000.0)
    case.flip_rule_bit(*FLIP[variant])
    case.read("status_flipped", codes.REG_STATUS, mask=CHECKED, model=True)
    case.read("irq_flipped", codes.REG_IRQ_STATUS, mask=0x3, model=True)

    # Core reset in mid-traffic
    case.at("rules", 100000.0)
    case.trigger("released", "core")
    case.reset(codes.RESET_CORE)
    case.at("released", 0.0)
    case.read("status_checking", codes.REG_STATUS, mask=CHECKED, model=True)
    case.read("irq_checking", codes.REG_IRQ_STATUS, mask=0x3, model=True)

    # NACK BUSY during the check
    times = TIMES[variant]
    case.at("released", times["commit"])
    case.commit("commit_checking", 1)
    case.at("released", times["late"])
    case.read("status_late", codes.REG_STATUS, mask=CHECKED, model=True)

    # Failed check: defaults, interrupt, committed rule state
    case.at("released", times["failed"])
    case.read("status_failed", codes.REG_STATUS, mask=CHECKED, model=True)
    case.read("irq_failed", codes.REG_IRQ_STATUS, mask=0x3, model=True)
    case.sample_irq("pin_failed", model=True)
    case.read("crc_failed", codes.REG_ACTIVE_CRC, model=True)

    # NACK INCOMPLETE after the check, then the interrupt cleared
    case.at("released", times["again"])
    case.commit("commit_after", 1)
    case.read("status_after_commit", codes.REG_STATUS, mask=CHECKED, model=True)
    case.at("released", times["clear"])
    case.write(codes.REG_IRQ_STATUS, 0x2)
    case.read("irq_cleared", codes.REG_IRQ_STATUS, mask=0x3, model=True)
    case.sample_irq("pin_cleared", model=True)

    case.at("rules", 500000.0)
    case.counters("end")


def build(case):
    tag = iter(range(1, 1 << 30))
    if case.variant == "B":
        segment_bring_up(case, segment_rules(default_bits=0x7F))
        segment_traffic(case, tag)
    else:
        case.start()
        case.load("rules", management_rules(default_bits=0xDD))
        case.ports_up()
        case.wait_scrub()
        case.commit("commit", 0)
        case.mark("rules")
        link_traffic(case, tag)
    host_sequence(case)


def segment_traffic(case, tag):
    """Verdicts of variant B that change when the segments fall back to their defaults.

    I refreshes four flows opened at the start and sends telnet SYNs that a
    rule drops. O answers on the flows and sends to the accepted discard
    service. The default bit of O3 is DROP in the image. After the check I
    opens new flows, which its default drops, and O answers them.
    """
    after = AFTER_STEP["B"]
    for index in range(STEPS):
        offset = 2000.0 + 4 * SLOT_NS * index
        flow = 8000 + index % FLOWS
        for segment in range(SEGMENTS):
            inside, outside = "10.%d.0.40" % segment, "10.%d.0.40" % (100 + segment)
            inside_port, outside_port = 2 * segment, 2 * segment + 1
            case.send(inside_port, udp(inside, outside, flow, 53, next(tag)), "rules", offset)
            case.send(inside_port, tcp(inside, outside, 9000 + index, TELNET, TCP_SYN, next(tag)),
                      "rules", offset + 2 * SLOT_NS)
            if index >= FLOWS:
                case.send(outside_port, udp(outside, inside, 53, flow, next(tag)), "rules",
                          offset + 2 * SLOT_NS)
            case.send(outside_port, udp("192.0.2.40", inside, 9 + index, DISCARD, next(tag)),
                      "rules", offset + SLOT_NS)
            if index >= after:
                case.send(inside_port, udp(inside, outside, 7000 + index, 53, next(tag)), "rules",
                          offset + SLOT_NS)
            if index > after:
                case.send(outside_port, udp(outside, inside, 53, 6999 + index, next(tag)),
                          "rules", offset + 3 * SLOT_NS)


def link_traffic(case, tag):
    """Verdicts of variant A that change when the links fall back to their defaults.

    T refreshes four flows to P opened at the start, and P answers on their
    encrypted-path entries. U sends to the discard service, which its
    default bit drops in the image, and C sends to U. SNMP flows from T are
    bypassed to U and answered from U before the flip, and opened again
    after the check, when they go to P and are answered from P and U.
    """
    after = AFTER_STEP["A"]
    for index in range(STEPS):
        offset = 2000.0 + 4 * SLOT_NS * index
        flow = 8000 + index % FLOWS
        management = 5000 + index % FLOWS
        snmp_open = index < FLOWS or after <= index < after + FLOWS
        snmp_reply = FLOWS <= index < 3 * FLOWS or index >= after + FLOWS
        for link in range(2):
            base = 4 * link
            inside, outside = "10.%d.0.40" % link, "10.%d.0.40" % (100 + link)
            case.send(base + 0, udp(inside, outside, flow, 53, next(tag)), "rules", offset)
            if index >= FLOWS:
                case.send(base + 2, udp(outside, inside, 53, flow, next(tag)), "rules",
                          offset + 2 * SLOT_NS)
            case.send(base + 1, udp("192.0.2.40", "198.51.100.40", 9, 9 + index, next(tag)),
                      "rules", offset + SLOT_NS)
            case.send(base + 3, udp("198.51.100.40", "192.0.2.40", 9, 9 + index, next(tag)),
                      "rules", offset)
            if snmp_open:
                case.send(base + 0, udp(inside, outside, management, SNMP, next(tag)), "rules",
                          offset + 2 * SLOT_NS)
            if snmp_reply:
                case.send(base + 1, udp(outside, inside, SNMP, management, next(tag)), "rules",
                          offset + 3 * SLOT_NS)
                case.send(base + 2, udp(outside, inside, SNMP, management, next(tag)), "rules",
                          offset + 3 * SLOT_NS)
