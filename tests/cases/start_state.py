# ============================================================================
# start_state.py
# Configuration values from a random start state
# ============================================================================

import re

from casekit import CaseError
from refmodel import codes

CHECKED_STATUS = codes.STATUS_BANK_VALID | codes.STATUS_FROM_IMAGE | codes.STATUS_CHECK_FAILED

# STATUS bits of fixed value before any port is up: both PLLs locked, scrub
# running, no port up and no PHY interrupt. The RX clock good bits are left
# out, because they rise while the case reads.
FIXED_STATUS_MASK  = 0x03FF0007
FIXED_STATUS_VALUE = 0x00000007

# IRQ_STATUS bits 2 to 5, clear before the first port comes up, the first
# scrub ends or a PHY pin falls
UNMODELLED_IRQ = 0x3C

# status_led: PLLs locked, no committed rules, no port up, heartbeat low
LEDS      = 0xF
LED_VALUE = 0x1

# Registers whose value after configuration the model gives
MODELLED = (
    ("commit", codes.REG_COMMIT_STATUS),
    ("crc", codes.REG_ACTIVE_CRC),
    ("irq_enable", codes.REG_IRQ_ENABLE),
    ("idle_tcp", codes.REG_IDLE_TCP),
    ("idle_embryonic", codes.REG_IDLE_EMBRYONIC),
    ("idle_other", codes.REG_IDLE_OTHER),
    ("linger", codes.REG_LINGER),
    ("limit_rate", codes.REG_LIMIT_RATE),
    ("limit_burst", codes.REG_LIMIT_BURST),
    ("secret0", codes.REG_HASH_SECRET0),
    ("secret1", codes.REG_HASH_SECRET0 + 1),
    ("secret2", codes.REG_HASH_SECRET0 + 2),
    ("secret3", codes.REG_HASH_SECRET0 + 3),
    ("table", codes.REG_TABLE_STATUS),
    ("log_status", codes.REG_DROP_LOG_STATUS),
)

# Registers that read 0 after configuration and after a core reset
ZERO = (
    ("load_status", codes.REG_LOAD_STATUS),
    ("counter_status", codes.REG_COUNTER_STATUS),
    ("mdio_status", codes.REG_MDIO_STATUS),
)

# LATE_COUNTER and NEWER_COUNTER of every port
LATE_NEWER = 0x0190

# Wait after the core reset release: past the end that a check of a
# committed bank would have (64 us in A, 128 us in B, section 3 of
# tests/tb/README.rst), so a check that runs without rules is seen
AFTER_RESET = {"A": 80000.0, "B": 145000.0}


def seed_of(case):
    match = re.fullmatch(r"top_start_state_(\d+)", case.name)
    if not match:
        raise CaseError("case %s names no seed" % case.name)
    return int(match.group(1))


def configuration_values(case, tag):
    """Every register and pin with a value after configuration."""
    case.read("status_rules_" + tag, codes.REG_STATUS, mask=CHECKED_STATUS, model=True)
    case.read("status_" + tag, codes.REG_STATUS, mask=FIXED_STATUS_MASK,
              expect=[FIXED_STATUS_VALUE])
    case.read("irq_" + tag, codes.REG_IRQ_STATUS, mask=0x3, model=True)
    case.read("irq_other_" + tag, codes.REG_IRQ_STATUS, mask=UNMODELLED_IRQ, expect=[0])
    for name, address in MODELLED:
        case.read("%s_%s" % (name, tag), address, model=True)
    for name, address in ZERO:
        case.read("%s_%s" % (name, tag), address, expect=[0])
    case.read("late_newer_" + tag, LATE_NEWER, 16, expect=[0] * 16)
    case.sample_irq("irq_pin_" + tag, model=True)
    case.sample_led("led_" + tag, LED_VALUE, mask=LEDS)


def build(case):
    seed = seed_of(case)
    case.plusargs += ["+verilator+rand+reset+2", "+verilator+seed+%d" % seed]
    case.release_marks()
    case.start()
    configuration_values(case, "configured")

    # A core reset with no rules committed: no bank check runs
    case.trigger("released", "core")
    case.reset(codes.RESET_CORE)
    case.at("released", AFTER_RESET[case.variant])
    configuration_values(case, "reset")

    # Counters are kept through a core reset, so one snapshot shows those of
    # configuration
    case.counters("end")
