# ============================================================================
# top_repeated_commit.py
# Repeated commit refused with NACK COUNT, stale shadow with INCOMPLETE
# ============================================================================

from casekit import management_rules, segment_rules
from refmodel import codes
from refmodel.image import image_length

VARIANTS = ("A", "B")


def build(case):
    rules = segment_rules if case.variant == "B" else management_rules
    case.start()
    case.read("status_default", codes.REG_STATUS, expect=[0], mask=0x18)
    case.load("first", rules())
    case.read("load_status", codes.REG_LOAD_STATUS,
              expect=[0x70000 | image_length(case.variant)], mask=0x7FFFF)
    case.commit("commit_first", 0)
    case.commit("commit_repeated", 0)
    case.commit("commit_stale", 1)
    case.load("second", rules(default_bits=0x7F))
    case.commit("commit_second", 1)
    case.commit("commit_second_repeated", 1)
    case.read("status_rules", codes.REG_STATUS, expect=[0x18], mask=0x18)
