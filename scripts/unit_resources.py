#!/usr/bin/env python3
# ============================================================================
# unit_resources.py
# Cells per top-level unit from a hierarchical synthesis
# ============================================================================

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

# A CCU2C holds two LUT4 positions of a slice, so LUTs count it twice.
COLUMNS = (
    ("LUT4",            "LUT4"),
    ("CCU2C",           "CCU2C"),
    ("TRELLIS_DPR16X4", "LUT RAM"),
    ("TRELLIS_FF",      "FF"),
    ("DP16KD",          "EBR"),
    ("MULT18X18D",      "MULT"),
)

# Primitives that take no logic resources. The tristate drivers of the top
# level stay $_TBUF_ in a hierarchical run and become pad buffers when flat.
IGNORED = ("VLO", "VHI", "TRELLIS_IO", "EHXPLLL", "DCCA", "IDDRX1F", "ODDRX1F",
           "DELAYF", "DELAYG", "DCSC", "EXTREFB", "BB", "IB", "OB", "OBZ", "$_TBUF_")


def synthesize(variant, out):
    sources = []
    for folder in ("common", "shell", "core", "top"):
        sources += sorted(glob.glob(os.path.join(ROOT, "rtl", folder, "*.v")))
    stat_path = os.path.join(out, "stat.json")
    if os.path.exists(stat_path):
        os.remove(stat_path)

    # The production flow flattens; this pass keeps the hierarchy and writes
    # no netlist, so its counts miss the optimizations across unit borders.
    script = "\n".join([
        "read_verilog -I%s %s" % (os.path.join(ROOT, "rtl", "include"), " ".join(sources)),
        "chparam -set VARIANT \"%s\" hcfw_top" % variant,
        "synth_ecp5 -nowidelut -noflatten -top hcfw_top",
        "tee -q -o %s stat -json" % stat_path,
    ])
    script_path = os.path.join(out, "unit_resources.ys")
    with open(script_path, "w") as stream:
        stream.write(script + "\n")
    log_path = os.path.join(out, "yosys.log")
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-s", script_path],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit("unit_resources: yosys failed for variant %s (log %s)" % (variant, log_path))
    if not os.path.exists(stat_path):
        sys.exit("unit_resources: yosys wrote no %s" % stat_path)
    return stat_path


# ----------------------------------------------------------------------------
# Hierarchy
# ----------------------------------------------------------------------------

def base_name(module):
    # $paramod\rx_port\BYPASS=1 and $paramod$<hash>\rule_loader
    name = module.lstrip("\\")
    if name.startswith("$paramod"):
        name = name.split("\\")[1]
    return name


def load_modules(stat_path):
    with open(stat_path) as stream:
        text = stream.read()
    # yosys writes the JSON after its own log lines when tee captures both
    start = text.find("{")
    if start < 0:
        sys.exit("unit_resources: no JSON in %s" % stat_path)
    data = json.loads(text[start:])
    modules = data.get("modules")
    if not modules:
        sys.exit("unit_resources: no modules section in %s" % stat_path)
    # Module names carry a leading backslash where cell types do not
    return {name.lstrip("\\"): {cell.lstrip("\\"): number
                                 for cell, number in info.get("num_cells_by_type", {}).items()}
            for name, info in modules.items()}


def totals(modules, name, memo):
    if name in memo:
        return memo[name]
    counts = {}
    for cell_type, number in modules[name].items():
        if cell_type in modules:
            for key, value in totals(modules, cell_type, memo).items():
                counts[key] = counts.get(key, 0) + number * value
        elif cell_type.startswith("$") and cell_type not in IGNORED:
            sys.exit("unit_resources: unmapped cell %s in %s" % (cell_type, name))
        else:
            counts[cell_type] = counts.get(cell_type, 0) + number
    memo[name] = counts
    return counts


def unit_rows(modules):
    top = [name for name in modules if base_name(name) == "hcfw_top"]
    if len(top) != 1:
        sys.exit("unit_resources: expected one hcfw_top module, found %d" % len(top))
    memo = {}
    rows = {}
    for cell_type, number in modules[top[0]].items():
        unit = base_name(cell_type) if cell_type in modules else "top level"
        counts = totals(modules, cell_type, memo) if cell_type in modules else {cell_type: number}
        scale = number if cell_type in modules else 1
        row = rows.setdefault(unit, {"instances": 0})
        if cell_type in modules:
            row["instances"] += number
        for key, value in counts.items():
            row[key] = row.get(key, 0) + scale * value
    return rows


def check_types(rows):
    known = {column for column, _ in COLUMNS} | set(IGNORED)
    for unit, row in rows.items():
        for key in row:
            if key != "instances" and key not in known:
                sys.exit("unit_resources: cell type %s of %s has no column" % (key, unit))


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(variant, rows):
    lines = ["variant %s" % variant]
    header = "%-22s %9s %8s %8s %8s %8s %8s %6s %5s" % (
        "unit", "instances", "LUTs", "LUT4", "CCU2C", "LUT RAM", "FF", "EBR", "MULT")
    lines.append(header)
    total = {}
    for unit in sorted(rows, key=lambda name: (name == "top level", name)):
        row = rows[unit]
        luts = row.get("LUT4", 0) + 2 * row.get("CCU2C", 0)
        lines.append("%-22s %9s %8d %8d %8d %8d %8d %6d %5d" % (
            unit, row["instances"] or "-", luts, row.get("LUT4", 0), row.get("CCU2C", 0),
            row.get("TRELLIS_DPR16X4", 0), row.get("TRELLIS_FF", 0), row.get("DP16KD", 0),
            row.get("MULT18X18D", 0)))
        for key, value in row.items():
            total[key] = total.get(key, 0) + value
    luts = total.get("LUT4", 0) + 2 * total.get("CCU2C", 0)
    lines.append("%-22s %9s %8d %8d %8d %8d %8d %6d %5d" % (
        "total", "-", luts, total.get("LUT4", 0), total.get("CCU2C", 0),
        total.get("TRELLIS_DPR16X4", 0), total.get("TRELLIS_FF", 0), total.get("DP16KD", 0),
        total.get("MULT18X18D", 0)))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Cells per top-level unit of hcfw_top.")
    parser.add_argument("variants", nargs="*", default=["A", "B"])
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "unit-resources"))
    parser.add_argument("--stat", help="read this stat JSON instead of synthesizing")
    arguments = parser.parse_args()

    if not arguments.stat and shutil.which("yosys") is None:
        sys.exit("unit_resources: yosys not found")

    for variant in arguments.variants:
        variant = variant.upper()
        if not re.fullmatch("[AB]", variant):
            sys.exit("unit_resources: variant must be A or B, not %s" % variant)
        if arguments.stat:
            stat_path = arguments.stat
        else:
            out = os.path.join(arguments.out, variant.lower())
            os.makedirs(out, exist_ok=True)
            stat_path = synthesize(variant, out)
        rows = unit_rows(load_modules(stat_path))
        check_types(rows)
        text = report(variant, rows)
        print(text)
        if not arguments.stat:
            with open(os.path.join(out, "units.txt"), "w") as stream:
                stream.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
