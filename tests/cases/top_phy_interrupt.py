# ============================================================================
# top_phy_interrupt.py
# PHY interrupt pins in STATUS, IRQ_STATUS and host_irq_n
# ============================================================================

from refmodel import codes

VARIANTS   = ("A", "B")
PHY_PINS  = 0x03000000
PHY_EVENT = 0x20
SETTLE_NS = 1000.0


def check(case, name, pins, event, host_pin):
    case.read("status_" + name, codes.REG_STATUS, expect=[pins << 24], mask=PHY_PINS)
    case.read("irq_" + name, codes.REG_IRQ_STATUS, expect=[event], mask=PHY_EVENT)
    case.sample_irq("pin_" + name, host_pin)


def build(case):
    case.start()
    case.write(codes.REG_IRQ_ENABLE, PHY_EVENT)
    check(case, "idle", 0b00, 0, 1)

    # Left PHY (ports 0 to 3) pulls phy_irq_n[0] low, then lets go
    case.phy_irq(0b10)
    case.delay(SETTLE_NS)
    check(case, "left", 0b01, PHY_EVENT, 0)
    case.phy_irq(0b11)
    case.delay(SETTLE_NS)
    check(case, "left_released", 0b00, PHY_EVENT, 0)

    # The event bit stays until written with 1
    case.write(codes.REG_IRQ_STATUS, PHY_EVENT)
    check(case, "cleared", 0b00, 0, 1)

    # Right PHY (ports 4 to 7), then the enable taken away
    case.phy_irq(0b01)
    case.delay(SETTLE_NS)
    check(case, "right", 0b10, PHY_EVENT, 0)
    case.write(codes.REG_IRQ_ENABLE, 0)
    check(case, "masked", 0b10, PHY_EVENT, 1)

    # Both pins low, a held level sets no second event after the clear
    case.phy_irq(0b00)
    case.delay(SETTLE_NS)
    case.write(codes.REG_IRQ_STATUS, PHY_EVENT)
    case.write(codes.REG_IRQ_ENABLE, PHY_EVENT)
    check(case, "both", 0b11, 0, 1)
    case.phy_irq(0b11)
    case.delay(SETTLE_NS)
    check(case, "end", 0b00, 0, 1)
