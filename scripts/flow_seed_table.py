#!/usr/bin/env python3
# ============================================================================
# flow_seed_table.py
# Markdown table of routed seeds, both variants
# ============================================================================

"""Prints, for every run folder build/pnr-<variant>-seed<N> given, the
achieved frequency of each clock against its target, the hold check, the
routed crossings check, the logic and flip-flop use, the run time and the
share of each shell instance inside its region. A run that did not route is
listed with the last line of its log. A folder without a log is an error."""

import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import flow_report  # noqa: E402

CLOCKS = [("core_clk", "core"), ("tx_clk", "tx"), ("state_clk", "state")]
INSTANCE = re.compile(r"^floorplan: instance (\S+)\s+(\S+)\s+(bound|following)\s+(\d+) of\s+(\d+) cells")


def clock_figures(report):
    figures = {}
    for net, values in report.get("fmax", {}).items():
        name = flow_report.clock_name(net)
        figures[name] = (values["achieved"], values["constraint"])
    return figures


def crossings(root, log):
    result = subprocess.run([sys.executable, os.path.join(HERE, "flow_crossings.py"),
                             "--root", root, log], capture_output=True, text=True)
    summary = [line for line in result.stdout.splitlines() if line.startswith("crossings:")]
    if result.returncode != 0 or not summary:
        return "FAIL"
    return summary[-1].replace("crossings: ", "")


def hold(log):
    lines = open(log, errors="replace").read().splitlines()
    try:
        count, worst, _ = flow_report.hold_check(lines, log)
    except flow_report.ReportError:
        return "not shown"
    if count == 0:
        return "0 violations"
    return "%d, worst %s ns" % (count, "%.3f" % worst if worst is not None else "?")


def shares(out):
    rows = {}
    if not os.path.exists(out):
        return rows
    for line in open(out, errors="replace"):
        match = INSTANCE.match(line.strip())
        if match:
            instance, _, kind, inside, total = match.groups()
            rows[(instance, kind)] = 100.0 * int(inside) / int(total)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--root", default=os.path.dirname(HERE))
    arguments = parser.parse_args()

    lines = ["| Run | core (100) | tx (125) | state (90) | RX worst (125) | Hold | Crossings "
             "| Logic cells | Flip-flops | Run time (min) | Bound inside | Following inside |",
             "|---|---:|---:|---:|---:|---|---|---:|---:|---:|---:|---:|"]
    instance_rows = {}
    status = 0
    for folder in arguments.folders:
        name = os.path.basename(folder.rstrip("/"))
        log = os.path.join(folder, "nextpnr.log")
        if not os.path.exists(log):
            print("flow_seed_table: %s has no nextpnr.log" % folder, file=sys.stderr)
            status = 1
            continue
        report_path = os.path.join(folder, "report.json")
        routed = os.path.exists(report_path) and "fmax" in json.load(open(report_path))
        run_shares = shares(os.path.join(folder + ".out")) or shares(os.path.join(folder, "nextpnr.out"))
        for (instance, kind), share in run_shares.items():
            instance_rows.setdefault((instance, kind), {})[name] = share
        bound = [s for (i, k), s in run_shares.items() if k == "bound"]
        following = [s for (i, k), s in run_shares.items() if k == "following"]
        bound_text = "%.1f%% min" % min(bound) if bound else "-"
        following_text = "%.1f%% min" % min(following) if following else "-"
        if not routed:
            last = open(log, errors="replace").read().splitlines()[-1:] or [""]
            text = " ".join(last[0].replace("Info: ", "").replace("|", " ").split())
            lines.append("| %s | not routed, last log line: %s | | | | | | | | | %s | %s |"
                         % (name, text, bound_text, following_text))
            continue
        report = json.load(open(report_path))
        figures = clock_figures(report)
        cells = []
        for clock, _ in CLOCKS:
            achieved, target = figures.get(clock, (0.0, 0.0))
            cells.append("%.2f%s" % (achieved, "" if achieved >= target else " (miss)"))
        rx = [figures[c] for c in figures if c.startswith("rgmii_rxc")]
        worst_rx = min(rx) if rx else (0.0, 0.0)
        cells.append("%.2f%s" % (worst_rx[0], "" if worst_rx[0] >= worst_rx[1] else " (miss)"))
        used = report.get("utilization", {})
        elapsed = os.path.join(folder, "elapsed_seconds")
        minutes = int(open(elapsed).read()) / 60.0 if os.path.exists(elapsed) else 0.0
        lines.append("| %s | %s | %s | %s | %d | %d | %.0f | %s | %s |"
                     % (name, " | ".join(cells), hold(log), crossings(arguments.root, log),
                        used.get("TRELLIS_COMB", {}).get("used", 0),
                        used.get("TRELLIS_FF", {}).get("used", 0), minutes, bound_text,
                        following_text))
    print("\n".join(lines))

    names = [os.path.basename(f.rstrip("/")) for f in arguments.folders]
    print()
    print("| Instance | Cells | " + " | ".join(names) + " |")
    print("|---|---|" + "---:|" * len(names))
    for (instance, kind) in sorted(instance_rows):
        row = instance_rows[(instance, kind)]
        print("| %s | %s | %s |" % (instance, kind,
                                    " | ".join("%.1f" % row[n] if n in row else "-" for n in names)))
    return status


if __name__ == "__main__":
    sys.exit(main())
