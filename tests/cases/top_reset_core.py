# ============================================================================
# top_reset_core.py
# Core reset in mid-traffic, register access right after it
# ============================================================================

from casekit import open_flows, open_segment_flows, segment_traffic, steady_traffic
from refmodel import codes

VARIANTS = ("A", "B")


def build(case):
    """Core reset under the configuration defaults.

    In variant B these drop every frame (I by DEFAULT, O for want of an
    entry), so the case checks that the drops go on through the reset.
    top_core_reset_rules resets the core with a committed image.
    """
    tag = iter(range(1, 1 << 30))
    case.start()
    case.ports_up()
    case.wait_scrub()
    if case.variant == "B":
        start = open_segment_flows(case, "ready", 2000.0, tag)
        segment_traffic(case, "ready", start, start + 120000.0, tag)
    else:
        start = open_flows(case, "ready", 2000.0, tag)
        steady_traffic(case, "ready", start, start + 120000.0, tag)

    # The core reset takes effect when CS_N rises, the next access starts as it ends
    case.at("ready", start + 50000.0)
    case.trigger("released", "core")
    case.reset(codes.RESET_CORE)
    case.at("released", 0.0)
    case.read("id_after", codes.REG_ID, expect=[codes.ID_VALUE])
    case.read("commit_after", codes.REG_COMMIT_STATUS, expect=[0], mask=0x3)
    case.read("idle_after", codes.REG_IDLE_TCP, expect=[3600])
    if case.variant == "B":
        case.read("status_after", codes.REG_STATUS, expect=[0], mask=0x18)

    case.at("ready", start + 170000.0)
    case.counters("end")
