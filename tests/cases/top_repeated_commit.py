# ============================================================================
# top_repeated_commit.py
# Repeated commit refused with NACK COUNT, stale shadow with INCOMPLETE
# ============================================================================

from casekit import management_rules
from refmodel import codes

VARIANT = "A"


def build(case):
    case.start()
    case.read("status_default", codes.REG_STATUS, expect=[0], mask=0x18)
    case.load("first", management_rules())
    case.read("load_status", codes.REG_LOAD_STATUS, expect=[0x70000 | 6164], mask=0x7FFFF)
    case.commit("commit_first", 0)
    case.commit("commit_repeated", 0)
    case.commit("commit_stale", 1)
    case.load("second", management_rules(default_bits=0x7F))
    case.commit("commit_second", 1)
    case.commit("commit_second_repeated", 1)
    case.read("status_rules", codes.REG_STATUS, expect=[0x18], mask=0x18)
