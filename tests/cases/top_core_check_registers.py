# ============================================================================
# top_core_check_registers.py
# Registers after a failed bank check, IRQ_STATUS bit 2 at a core reset
# ============================================================================

from casekit import management_rules, segment_bring_up
from refmodel import codes

VARIANTS   = ("A", "B")
CHECKED    = codes.STATUS_BANK_VALID | codes.STATUS_FROM_IMAGE
PORTS_UP   = 0x00FF0000
PORT_EVENT = 0x04
EVENTS     = 0x37
LEDS       = 0x7
LED_RULES  = 0x2

# Lane, word and bit of the flip: rule 127 of the last list of A and of
# list 2 of B, both unused, so no search sees the flip before the reset
FLIP = {"A": (15, 15, 60), "B": (11, 31, 60)}

# Offsets of the flip and of the core reset from the origin, the reset more
# than the model's lookahead of 28 us after the flip
FLIP_AT  = 80000.0
RESET_AT = 120000.0

# Offsets from the core reset release: after the earliest end of the check
# (64 us in A, 128 us in B) and the clear of IRQ_STATUS bit 1
TIMES = {"A": {"failed": 80000.0, "clear": 100000.0},
         "B": {"failed": 140000.0, "clear": 200000.0}}

# Receive clock stop that changes the port up bit of port 7
STOPPED_PORT = 7
STOP_NS      = 60000.0
DOWN_READ_NS = 46000.0


def rule_state(case, tag):
    """Every register that shows the committed rule state and the check."""
    case.read("status_" + tag, codes.REG_STATUS, mask=CHECKED, model=True)
    case.read("irq_" + tag, codes.REG_IRQ_STATUS, mask=0x3, model=True)
    case.read("commit_" + tag, codes.REG_COMMIT_STATUS, model=True)
    case.read("crc_" + tag, codes.REG_ACTIVE_CRC, model=True)


def port_state(case, tag, ports=PORTS_UP, event=0):
    case.read("ports_" + tag, codes.REG_STATUS, mask=PORTS_UP, expect=[ports])
    case.read("port_event_" + tag, codes.REG_IRQ_STATUS, mask=PORT_EVENT, expect=[event])


def build(case):
    variant = case.variant
    if variant == "B":
        segment_bring_up(case)
    else:
        case.start()
        case.load("rules", management_rules())
        case.ports_up()
        case.wait_scrub()
        case.commit("commit", 0)
        case.mark("rules")

    # Events of the bring-up cleared, every port up and the rules committed
    case.write(codes.REG_IRQ_STATUS, EVENTS)
    rule_state(case, "before")
    port_state(case, "before")
    case.sample_led("led_before", LEDS, mask=LEDS)

    # Flip of an unused rule, then a core reset whose check fails
    case.at("rules", FLIP_AT)
    case.flip_rule_bit(*FLIP[variant])
    case.at("rules", RESET_AT)
    case.trigger("released", "core")
    case.reset(codes.RESET_CORE)
    case.at("released", 0.0)
    port_state(case, "released")

    # After the check: the host sees that the active bank failed it
    times = TIMES[variant]
    case.at("released", times["failed"])
    rule_state(case, "failed")
    port_state(case, "failed")
    case.sample_led("led_failed", LEDS & ~LED_RULES, mask=LEDS)

    # The failure stays visible in STATUS once its event is cleared
    case.at("released", times["clear"])
    case.write(codes.REG_IRQ_STATUS, 0x2)
    rule_state(case, "cleared")
    port_state(case, "cleared")
    case.counters("end")

    # A port up bit that changes sets IRQ_STATUS bit 2
    case.mark("port_test")
    case.stop_clock(STOPPED_PORT, "port_test", 2000.0, STOP_NS, "port_back")
    case.at("port_test", 2000.0 + DOWN_READ_NS)
    port_state(case, "down", PORTS_UP & ~(1 << (16 + STOPPED_PORT)), PORT_EVENT)
