#!/usr/bin/env python3
# ============================================================================
# test_rate_check.py
# Planted errors against every check of the rate checker
# ============================================================================

import os
import shutil
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import rate_case       # noqa: E402
import rate_check      # noqa: E402
from refmodel import codes                                           # noqa: E402

SLOT_NS     = 84 * 8.0
LATENCY_NS  = 900.0
PREAMBLE    = bytes([0x55] * 7 + [0xD5])


# ----------------------------------------------------------------------------
# A run that meets every check
# ----------------------------------------------------------------------------


def write_clean_run(folder):
    """Run files as a correct design would leave them, from the model's outcomes."""
    case, expected = rate_case.build("A", folder, measure_ns=40000.0, warmup_ns=50000.0)
    traffic = 2.0e6
    frames = expected["frames"]
    stimulus = {}
    for send in case.sends:
        stimulus[str(send["ident"])] = send["frame"]

    sent = {port: [] for port in range(8)}
    out = {port: [] for port in range(8)}
    for ident, info in sorted(frames.items(), key=lambda item: item[1]["slot"]):
        first = traffic + info["slot"] * SLOT_NS
        last = first + (8 + len(stimulus[ident])) * 8.0
        sent[info["port"]].append("S %s %.3f %.3f" % (ident, first, last))
        if info["egress"] is not None:
            start = last + LATENCY_NS - len(PREAMBLE) * 8.0
            data = PREAMBLE + stimulus[ident]
            out[info["egress"]].append("R %.3f %.3f %d 0 %s" % (
                start, start + 8.0 * (len(data) - 1), len(data), data.hex()))
    for port in range(8):
        with open(os.path.join(folder, "port%d.sent" % port), "w") as stream:
            stream.write("\n".join(sent[port]) + "\n")
        with open(os.path.join(folder, "port%d.out" % port), "w") as stream:
            stream.write("\n".join(out[port]) + ("\n" if out[port] else ""))

    window_start = traffic + expected["warmup_ns"]
    window_end = window_start + expected["measure_ns"]
    offered = sum(1 for ident, info in frames.items() if info["lookup"] and
                  window_start <= traffic + info["slot"] * SLOT_NS +
                  (8 + len(stimulus[ident])) * 8.0 < window_end)
    cycles = int(expected["measure_ns"] * 0.089991)
    with open(os.path.join(folder, "rate_probe.log"), "w") as stream:
        stream.write("PRELOAD 6000000.000 %d\n" % expected["preload"]["words"])
        stream.write("WINDOW_START %.3f live 0 stash 0\n" % window_start)
        stream.write("WINDOW_END %.3f live 0 stash 0\n" % window_end)
        stream.write("BANK cycles %d reads %d writes %d idle %d turnaround %d\n" %
                     (cycles, cycles // 2, cycles // 4, cycles - cycles // 2 - cycles // 4, 10))
        stream.write("LOOKUPS requests %d results %d\n" % (offered, offered))
        stream.write("STASH peak 1 sum 10\n")
        stream.write("ENGINE latency_sum %d latency_max 40 over_45 0\n" % (30 * offered))
        stream.write("RUN_END 9000000.000 stash_peak_all 2 live 0\n")

    counters = expected["counters"]
    lines = ["P id 53601.000 0000 48434657      ok",
             "R version 58961.000 0001 0001010a",
             "P commit_done 6000000.000 0014 00010002 ok",
             "R commit 6000100.000 0014 00010002"]
    for port in range(8):
        values = [counters.get("%d:%s" % (port, name), 0) for name in codes.PORT_COUNTERS]
        lines.append("R end_port%d 9000000.000 %04x %s" % (
            port, codes.REG_PORT_COUNTER + 16 * port, " ".join("%08x" % v for v in values)))
    values = [counters.get("global:%s" % name, 0) for name in codes.GLOBAL_COUNTERS]
    values[codes.GLOBAL_COUNTERS.index("scrubs")] = 1
    lines.append("R end_global 9000000.000 0180 %s" % " ".join("%08x" % v for v in values))
    lines.append("R table_status 8990000.000 002b 00000000")
    with open(os.path.join(folder, "spi.log"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "sim.log"), "w") as stream:
        stream.write("TB END 9100000.000 ns, SRAM words written 0, 0\n")
    return expected


# ----------------------------------------------------------------------------
# Planted errors
# ----------------------------------------------------------------------------


def edit(folder, name, change):
    path = os.path.join(folder, name)
    lines = open(path).read().splitlines()
    lines = change(lines)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def plant_simulation(folder, expected):
    edit(folder, "sim.log", lambda lines: ["%Error: zbt_sram.v:200: sram0: contention on DQ"])


def plant_preload(folder, expected):
    edit(folder, "rate_probe.log",
         lambda lines: [line.replace("PRELOAD 6000000.000 %d" % expected["preload"]["words"],
                                     "PRELOAD 6000000.000 %d" % (expected["preload"]["words"]
                                                                 - 2)) for line in lines])


def plant_setup(folder, expected):
    edit(folder, "spi.log", lambda lines: [line.replace("R commit 6000100.000 0014 00010002",
                                                        "R commit 6000100.000 0014 00000013")
                                           for line in lines])


def plant_outcomes(folder, expected):
    edit(folder, "port2.out", lambda lines: lines[1:])


def plant_order(folder, expected):
    def swap(lines):
        lines[3], lines[4] = lines[4], lines[3]
        return lines
    edit(folder, "port2.out", swap)


def plant_counters(folder, expected):
    def change(lines):
        for index, line in enumerate(lines):
            if line.startswith("R end_port0 "):
                parts = line.split()
                parts[4 + codes.PORT_COUNTERS.index("drop_late")] = "00000001"
                lines[index] = " ".join(parts)
        return lines
    edit(folder, "spi.log", change)


def plant_latency(folder, expected):
    def change(lines):
        parts = lines[0].split()
        parts[1] = "%.3f" % (float(parts[1]) + 1200.0)
        parts[2] = "%.3f" % (float(parts[2]) + 1200.0)
        lines[0] = " ".join(parts)
        return lines
    edit(folder, "port%d.out" % expected["probe_egress"], change)


def plant_lookup_rate(folder, expected):
    def change(lines):
        for index, line in enumerate(lines):
            if line.startswith("LOOKUPS"):
                parts = line.split()
                parts[4] = str(int(parts[4]) - 100)
                lines[index] = " ".join(parts)
        return lines
    edit(folder, "rate_probe.log", change)


def plant_figures(folder, expected):
    edit(folder, "rate_probe.log", lambda lines: [line for line in lines
                                                  if not line.startswith("STASH")])


PLANTS = {
    "simulation":  plant_simulation,
    "preload":     plant_preload,
    "setup":       plant_setup,
    "outcomes":    plant_outcomes,
    "order":       plant_order,
    "counters":    plant_counters,
    "latency":     plant_latency,
    "lookup_rate": plant_lookup_rate,
    "figures":     plant_figures,
}


def failed_checks(folder):
    report = rate_check.check(folder)
    return sorted(name for name in rate_check.CHECKS if report.failures[name]), report


def main():
    work = tempfile.mkdtemp(prefix="rate_check_")
    status = 0
    try:
        clean = os.path.join(work, "clean")
        os.makedirs(clean)
        expected = write_clean_run(clean)
        failed, report = failed_checks(clean)
        print("clean run: %s" % ("every check passes" if not failed else "fails " +
                                 ", ".join(failed)))
        if failed:
            for name in failed:
                for error in report.failures[name][:5]:
                    print("  %s: %s" % (name, error))
            status = 1

        for name in rate_check.CHECKS:
            copy = os.path.join(work, name)
            shutil.copytree(clean, copy)
            PLANTS[name](copy, expected)
            failed, report = failed_checks(copy)
            caught = failed == [name]
            print("planted %-12s -> fails %-30s %s" % (name, ", ".join(failed) or "nothing",
                                                       "PASS" if caught else "FAIL"))
            if not caught:
                status = 1
    finally:
        shutil.rmtree(work, ignore_errors=True)
    print("PASS" if status == 0 else "FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
