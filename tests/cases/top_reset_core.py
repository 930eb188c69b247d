# ============================================================================
# top_reset_core.py
# Core reset in mid-traffic, register access right after it
# ============================================================================

from casekit import open_flows, steady_traffic
from refmodel import codes

VARIANT = "A"


def build(case):
    tag = iter(range(1, 1 << 30))
    case.start()
    case.ports_up()
    case.wait_scrub()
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

    case.at("ready", start + 170000.0)
    case.counters("end")
