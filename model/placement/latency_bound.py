#!/usr/bin/env python3
# ============================================================================
# latency_bound.py
# Worst-case forwarding latency from bank word counts
# ============================================================================

import argparse
import math
import sys

# ----------------------------------------------------------------------------
# Clocks at -100 ppm
# ----------------------------------------------------------------------------

STATE_NS = 1e3 / (90.0 * 0.9999)
CORE_NS  = 1e3 / (100.0 * 0.9999)
TX_NS    = 1e3 / (125.0 * 0.9999)

# ----------------------------------------------------------------------------
# Stage latencies, ns
# ----------------------------------------------------------------------------

# Pipeline depths are those the units are built to; each is listed in the
# specification as a figure to confirm against the RTL.
RX_TO_HEADER_FIFO = 6 * TX_NS                 # IDDR, MAC, FCS check, release
HEADER_CROSSING   = 1 * TX_NS + 4 * CORE_NS
ENGINE_PIPELINE   = 8                         # issue, 6 stages, verdict map
REQUEST_CROSSING  = 1 * CORE_NS + 4 * STATE_NS
HASH_AND_ALLOCATE = 4 * STATE_NS
RESULT_CROSSING   = 1 * STATE_NS + 4 * CORE_NS
SEQUENCER         = 2 * CORE_NS
VERDICT_CROSSING  = 1 * CORE_NS + 4 * TX_NS
TX_START          = 8 * TX_NS                 # pairing, buffer read, preamble

LIMIT_NS = 2000.0

# ----------------------------------------------------------------------------
# Bank word phases
# ----------------------------------------------------------------------------

# Each list holds the bank accesses of one request in dependent groups: a
# group can issue only when the data of the previous group has returned.
LOOKUP_SECONDARY_HIT = [2, 2, 1, 4]           # P state, S state, S key, move home
OPEN_DEPTH1_MOVE     = [2, 2, 4, 4, 8, 4, 4, 3]
OPEN_DEPTH2_MOVE     = [2, 2, 4, 4, 8, 8, 16, 4, 4, 4, 3]
SWEEP_JOB            = 10


def engine_finish_cycles(variant):
    """Core cycles from the header records reaching the engines to each
    request leaving them, and the number of engines."""
    if variant == "A":
        return [16 * (n + 1) + ENGINE_PIPELINE for n in range(4)], 2
    return [32 * (n + 1) + ENGINE_PIPELINE for n in range(2)], 4


def requests(variant, first_request):
    finish, engines = engine_finish_cycles(variant)
    start = RX_TO_HEADER_FIFO + HEADER_CROSSING
    result = []
    for rank, cycles in enumerate(finish):
        for engine in range(engines):
            arrival = (start + cycles * CORE_NS + REQUEST_CROSSING +
                       HASH_AND_ALLOCATE + engine * STATE_NS)
            # Variant A: the C ports need no lookup and are taken first, which
            # leaves the lookups latest
            needs_lookup = not (variant == "A" and rank == 0)
            phases = list(LOOKUP_SECONDARY_HIT) if needs_lookup else []
            result.append({"arrival": arrival, "phases": phases})
    if first_request is not None:
        oldest_lookup = next(r for r in result if r["phases"])
        oldest_lookup["phases"] = list(first_request)
    return result


def schedule(variant, first_request, slots, read_gap, sweep_words):
    """Cycle schedule of the in-flight table: allocation and retirement in
    age order, one bank access per cycle to the oldest ready request, a sweep
    job in progress ahead of all. Returns the time the youngest result leaves
    the state engine, in ns."""
    pending = requests(variant, first_request)
    origin = min(r["arrival"] for r in pending)
    for r in pending:
        r["allocatable"] = int(math.ceil((r["arrival"] - origin) / STATE_NS))
        r["phase"] = 0
        r["left"] = r["phases"][0] if r["phases"] else 0
        r["ready"] = 0
        r["done"] = None

    active, retired = [], 0
    following = 0
    sweep_left = sweep_words
    cycle = 0
    last_retire = 0
    while retired < len(pending):
        while (following < len(pending) and len(active) < slots and
               pending[following]["allocatable"] <= cycle):
            request = pending[following]
            request["ready"] = max(request["ready"], cycle)
            if not request["phases"]:
                request["done"] = cycle
            active.append(request)
            following += 1

        # Bank cycle
        if sweep_left:
            sweep_left -= 1
        else:
            for request in active:
                if request["done"] is None and request["ready"] <= cycle:
                    request["left"] -= 1
                    if request["left"] == 0:
                        request["phase"] += 1
                        if request["phase"] == len(request["phases"]):
                            request["done"] = cycle + 2
                        else:
                            request["left"] = request["phases"][request["phase"]]
                            request["ready"] = cycle + read_gap
                    break

        # Retirement in age order
        while active and active[0]["done"] is not None and active[0]["done"] <= cycle:
            active.pop(0)
            retired += 1
            last_retire = cycle
        cycle += 1
    return origin + (last_retire + 1) * STATE_NS


def main():
    parser = argparse.ArgumentParser(description="worst-case latency bound")
    parser.add_argument("--slots", type=int, default=4)
    parser.add_argument("--read-gap", type=int, default=6,
                        help="state cycles from a read address to a dependent address")
    arguments = parser.parse_args()

    output = RESULT_CROSSING + SEQUENCER + VERDICT_CROSSING + TX_START
    cases = [("secondary hits", None),
             ("one depth-1 move job", OPEN_DEPTH1_MOVE),
             ("one depth-2 move job", OPEN_DEPTH2_MOVE)]

    print("slots %d, read gap %d state cycles, sweep job %d words, limit %.0f ns"
          % (arguments.slots, arguments.read_gap, SWEEP_JOB, LIMIT_NS))
    print("%-8s %-22s %12s %12s  %s" % ("variant", "case", "state ns", "total ns", "result"))
    for variant in "AB":
        for name, first in cases:
            state_done = schedule(variant, first, arguments.slots, arguments.read_gap,
                                  SWEEP_JOB)
            total = state_done + output
            verdict = "meets" if total < LIMIT_NS else "EXCEEDS"
            print("%-8s %-22s %12.0f %12.0f  %s" % (variant, name, state_done, total, verdict))
    return 0


if __name__ == "__main__":
    sys.exit(main())
