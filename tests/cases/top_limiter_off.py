# ============================================================================
# top_limiter_off.py
# Opens with the limiter off, then the limiter turned on
# ============================================================================

from casekit import inside_port, limiter_tick_after, segment_bring_up, udp
from refmodel import codes

VARIANTS    = ("A", "B")
LIMIT_RATE  = 1
LIMIT_BURST = 16
OFF_OPENS   = 24
EXTRA_OPENS = 4
OPEN_STEP   = 84 * 8.0
AFTER_TICK  = 100000.0
EXTRA_AT    = 40000.0


def open_frame(group, index, tag):
    return udp("10.%d.8.%d" % (group, index + 1), "10.%d.8.1" % (100 + group), 21000 + index,
               53, tag)


def build(case):
    tag = iter(range(1, 1 << 30))
    if case.variant == "B":
        segment_bring_up(case, mark="ready")
    else:
        case.start()
        case.ports_up()
        case.wait_scrub()
    links = range(2) if case.variant == "A" else range(4)

    # Limiter off (LIMIT_RATE 0 from configuration) with a lowered burst:
    # more opens than the burst pass and take no token
    case.write(codes.REG_LIMIT_BURST, LIMIT_BURST)
    case.read("limits_off", codes.REG_LIMIT_RATE, 2, expect=[0, LIMIT_BURST])
    case.mark("off")
    for index in range(OFF_OPENS):
        group = links[index % len(links)]
        case.send(inside_port(case.variant, group), open_frame(group, index, next(tag)),
                  "off", 5000.0 + index * OPEN_STEP)
    case.at("off", 5000.0 + OFF_OPENS * OPEN_STEP + 20000.0)

    # Limiter on: the bucket is full, so LIMIT_BURST opens pass between two
    # millisecond pulses and the opens after them are refused
    case.write(codes.REG_LIMIT_RATE, LIMIT_RATE)
    base = case.absolute_mark("base")
    start = limiter_tick_after(base + 20000.0) + AFTER_TICK - base
    for index in range(LIMIT_BURST):
        group = links[index % len(links)]
        case.send(inside_port(case.variant, group),
                  open_frame(group, OFF_OPENS + index, next(tag)), "base",
                  start + index * OPEN_STEP)
    for index in range(EXTRA_OPENS):
        group = links[index % len(links)]
        case.send(inside_port(case.variant, group),
                  open_frame(group, OFF_OPENS + LIMIT_BURST + index, next(tag)), "base",
                  start + EXTRA_AT + index * 2 * OPEN_STEP)
    case.notes.append("burst at %.0f ns after base" % start)

    case.at("base", start + EXTRA_AT + 40000.0)
    case.read("live_entries", codes.REG_TABLE_STATUS, model=True, mask=0x3FFFF)
    case.counters("end")
