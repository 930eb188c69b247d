# ============================================================================
# top_core_check_drops.py
# Late verdicts and full header FIFOs during the bank check
# ============================================================================

from casekit import inside_port, management_rules, outside_port, segment_bring_up, udp
from refmodel import codes

VARIANTS = ("A", "B")
SLOT_NS  = 84 * 8.0
BURST    = 24
SHORT    = 10

# Offsets from the core reset release: two reads of STATUS that bound the
# check of 64 us (A) or 128 us (B) with the read transaction inside, and the
# frames after the check, past the model's window and the buffer residence
BOUNDS_NS = {"A": (52000.0, 76000.0), "B": (115000.0, 140000.0)}
AFTER_NS  = {"A": 100000.0, "B": 190000.0}


def hosts(group):
    return "10.%d.3.7" % group, "10.%d.3.7" % (100 + group)


def bring_up(case):
    if case.variant == "B":
        segment_bring_up(case)
        return
    case.start()
    case.load("rules", management_rules())
    case.ports_up()
    case.wait_scrub()
    case.commit("commit", 0)
    case.mark("rules")


def build(case):
    tag = iter(range(1, 1 << 30))
    variant = case.variant
    bring_up(case)

    # One flow per group, opened and answered before the reset
    for group in range(2):
        inside, outside = hosts(group)
        case.send(inside_port(variant, group), udp(inside, outside, 7000, 53, next(tag)),
                  "rules", 2000.0 + 4000.0 * group)
        case.send(outside_port(variant, group), udp(outside, inside, 53, 7000, next(tag)),
                  "rules", 20000.0 + 4000.0 * group)

    case.at("rules", 60000.0)
    case.trigger("released", "core")
    case.reset(codes.RESET_CORE)
    case.at("released", 0.0)
    case.read("status_checking", codes.REG_STATUS, expect=[0x08], mask=0x18)

    # Back-to-back frames from 5 us after the release. The first 16 of a
    # port fill its header FIFO and are dropped after 20 us without a
    # verdict, the rest find the FIFO full.
    bursts = [(inside_port(variant, 0), 0, True, BURST),
              (outside_port(variant, 0), 0, False, SHORT),
              (inside_port(variant, 1), 1, True, SHORT),
              (outside_port(variant, 1), 1, False, BURST)]
    for port, group, from_inside, count in bursts:
        inside, outside = hosts(group)
        for index in range(count):
            frame = udp(inside, outside, 7000, 53, next(tag)) if from_inside else \
                udp(outside, inside, 53, 7000, next(tag))
            case.send(port, frame, "released", 5000.0 + SLOT_NS * index)

    # Still checking before the nominal end, done after it
    before, after = BOUNDS_NS[variant]
    case.at("released", before)
    case.read("status_late_in_check", codes.REG_STATUS, expect=[0x08], mask=0x18)
    case.at("released", after)
    case.read("status_past_check", codes.REG_STATUS, expect=[0x18], mask=0x18)

    # The same flows pass again after the check
    after = AFTER_NS[variant]
    for port, group, from_inside, _ in bursts:
        inside, outside = hosts(group)
        for index in range(2):
            frame = udp(inside, outside, 7000, 53, next(tag)) if from_inside else \
                udp(outside, inside, 53, 7000, next(tag))
            case.send(port, frame, "released", after + 2000.0 * index, latency="after%d" % port)

    case.at("released", after + 50000.0)
    case.read("status_after", codes.REG_STATUS, expect=[0x18], mask=0x18)
    case.read("irq_after", codes.REG_IRQ_STATUS, expect=[0], mask=0x2)
    case.counters("end")
