# ============================================================================
# top_start_state_4.py
# Configuration values from random start state 4
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from start_state import build   # noqa: E402,F401

VARIANTS = ("A", "B")
