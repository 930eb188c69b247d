#!/usr/bin/env python3
# ============================================================================
# plant_faults.py
# Draw planted faults and check that the tests catch them
# ============================================================================

"""Draws single-line faults from the RTL, the constraints and the flow
settings into tests/faults/faults.tsv, and runs one fault on a copy of the
tree to show that its checks fail there."""

import argparse
import fnmatch
import glob
import hashlib
import os
import random
import re
import shutil
import signal
import subprocess
import sys

ROOT  = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TABLE = os.path.join(ROOT, "tests", "faults", "faults.tsv")
SEED  = 5541

# Folder of the faulty copies, the draw's scratch copy and the elaboration
# verdicts. HCFW_FAULT_BUILD moves it out of the tree, so that a run started
# by hand never shares it with CI.
BUILD      = os.path.abspath(os.environ.get("HCFW_FAULT_BUILD")
                             or os.path.join(ROOT, "build", "faults"))
ELABORATED = os.path.join(BUILD, "elaborated")

# Cells that the Yosys blackbox library lacks, as flow/lint.sh reads them
LINT_CELLS = os.path.join("flow", "lint_cells.v")

# ----------------------------------------------------------------------------
# Pools and checks
# ----------------------------------------------------------------------------

# Files each stratum draws from, and the number of live rows it keeps. The RTL
# pool holds the stable leaf modules, whose unit tests are short. Each stratum
# is shuffled with its own seed, so a stratum added at the end leaves the
# draws of the others unchanged. The flow, placement and routing strata share
# flow/pnr.sh and are told apart by their operators. A file held by two
# strata belongs to the later one, which is the narrower.
POOLS = {
    "rtl":           (["rtl/common/*.v", "rtl/top/clock_reset.v", "rtl/core/rule_*.v",
                       "rtl/shell/tx_mac.v", "rtl/shell/rx_mac.v"], 3),
    "pins":          (["constraints/hcfw_cabga554.lpf"], 1),
    "clocks":        (["constraints/hcfw_clocks.lpf"], 1),
    "flow":          (["flow/pnr.sh"], 1),
    "state_engine":  (["rtl/core/state_*.v"], 1),
    "verdict_order": (["rtl/core/verdict_order.v"], 1),
    "host_regs":     (["rtl/shell/host_regs.v"], 1),
    "ingress":       (["rtl/shell/ingress_*.v"], 1),
    "placement":     (["flow/pnr.sh"], 1),
    "header_parser": (["rtl/shell/header_parser.v"], 1),
    "egress_merge":  (["rtl/shell/egress_merge.v"], 1),
    "sram_ctrl":     (["rtl/shell/sram_ctrl.v"], 1),
    "limiter":       (["rtl/core/state_limiter.v"], 1),
    "counters":      (["rtl/core/state_counters.v", "rtl/core/drop_log.v",
                       "rtl/shell/ingress_counter_bank.v", "rtl/shell/counter_read_node.v"], 1),
    "mdio":          (["rtl/shell/mdio_master.v"], 1),
    "clock_monitor": (["rtl/top/rx_clock_monitor.v"], 1),
    "clock_reset":   (["rtl/top/clock_reset.v", "rtl/top/pll_*.v", "rtl/top/time_base.v"], 1),
    "routing":       (["flow/pnr.sh"], 1),
}

# Checks expected to catch a fault, by file pattern, first match wins. An RTL
# file in rtl/common is caught by the unit tests that compile it.
CHECKS = [
    ("rtl/core/rule_*.v",            ["unit.rule_engine"]),
    ("rtl/top/clock_reset.v",        ["unit.clock_reset"]),
    ("rtl/shell/tx_mac.v",           ["unit.egress_port"]),
    ("rtl/shell/rx_mac.v",           ["unit.rx_port"]),
    ("rtl/common/async_fifo.v",      ["unit.ingress_buffer"]),
    ("rtl/common/reset_sync.v",      ["unit.clock_reset", "unit.ingress_buffer"]),
    ("rtl/common/sync_bit.v",        ["unit.clock_reset", "unit.ingress_buffer"]),
    ("rtl/common/sync_pulse.v",      ["unit.clock_reset", "unit.time_base"]),
    ("rtl/common/crc32_byte.v",      ["unit.rx_port"]),
    ("rtl/core/state_limiter.v",     ["unit.state_limiter"]),
    ("rtl/core/state_*.v",           ["unit.state_engine"]),
    ("rtl/core/verdict_order.v",     ["unit.verdict_order"]),
    ("rtl/shell/host_regs.v",        ["unit.host"]),
    ("rtl/shell/ingress_*.v",        ["unit.ingress_buffer"]),
    ("rtl/shell/header_parser.v",    ["unit.rx_port"]),
    ("rtl/shell/egress_merge.v",     ["unit.egress_port"]),
    ("rtl/shell/sram_ctrl.v",        ["unit.sram_ctrl"]),
    ("rtl/core/drop_log.v",          ["unit.host"]),
    ("rtl/shell/counter_read_node.v", ["unit.host"]),
    ("rtl/shell/mdio_master.v",      ["unit.host"]),
    ("rtl/top/rx_clock_monitor.v",   ["unit.rx_clock_monitor"]),
    ("rtl/top/time_base.v",          ["unit.time_base"]),
    ("rtl/top/pll_*.v",              ["unit.flow_scripts"]),
    ("constraints/hcfw_clocks.lpf",  ["flow.settings"]),
    ("constraints/hcfw_cabga554.lpf", ["unit.pinplan"]),
    ("flow/pnr.sh",                  ["flow.settings"]),
]

COLUMNS = ("id", "status", "file", "operator", "anchor", "checks", "original", "faulty")

RUN_TIME_LIMIT = 3600


class FaultError(Exception):
    pass


def checks_for(path):
    for pattern, checks in CHECKS:
        if fnmatch.fnmatch(path, pattern):
            return checks
    raise FaultError("no checks known for %s" % path)


# ----------------------------------------------------------------------------
# Verilog operators
# ----------------------------------------------------------------------------

IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
KEYWORDS   = {"if", "else", "begin", "end", "assign", "wire", "reg", "localparam",
              "parameter", "posedge", "negedge", "or", "always", "signed"}


def closing(text, start):
    """Index of the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return -1


def code_part(line):
    return line.split("//", 1)[0]


def regions(line):
    """Expression spans of a Verilog line with the name that owns each:
    an if condition, the right side of an assignment or declaration, or a
    port connection."""
    code = code_part(line)
    found = []

    match = re.search(r"\bif\s*\(", code)
    if match:
        start = match.end() - 1
        end = closing(code, start)
        if end > 0:
            found.append(("if", start + 1, end))
        return found

    match = re.match(r"\s*\.(\w+)\s*\(", code)
    if match:
        start = match.end() - 1
        end = closing(code, start)
        if end > 0:
            found.append((match.group(1), start + 1, end))
        return found

    match = re.match(r"\s*(?:assign|wire|localparam)\b[^=;]*?(\w+)\s*(?:\[[^\]]*\])?\s*=(?!=)\s*", code)
    if match and ";" in code:
        found.append((match.group(1), match.end(), code.rindex(";")))
        return found

    match = re.match(r"\s*(\w+)\s*(?:\[[^\]]*\])*\s*<=\s*", code)
    if match and ";" in code and match.group(1) not in KEYWORDS:
        found.append((match.group(1), match.end(), code.rindex(";")))
    return found


def first_identifier(text):
    for match in IDENTIFIER.finditer(text):
        if match.group(0) not in KEYWORDS and not re.match(r"\d", match.group(0)):
            return match.group(0)
    return ""


def invert_condition(line):
    code = code_part(line)
    match = re.search(r"\bif\s*\(", code)
    if not match:
        return []
    start = match.end() - 1
    end = closing(code, start)
    if end < 0:
        return []
    condition = code[start + 1:end]
    faulty = line[:start + 1] + "!(" + condition + ")" + line[end:]
    return [(faulty, "if ... %s" % first_identifier(condition))]


RELATIONAL = re.compile(r"(?<![<>=!])(<=|>=|<|>)(?![<>=])")
SWAPPED    = {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}
OPERAND    = re.compile(r"\d+'[bdh][0-9a-fA-F_]+|[A-Za-z_]\w*|\d+")


def swap_relational(line):
    variants = []
    for owner, start, end in regions(line):
        span = line[start:end]
        for match in RELATIONAL.finditer(span):
            left = first_identifier(span[:match.start()].split("(")[-1]) or owner
            right = OPERAND.search(span, match.end())
            position = start + match.start()
            faulty = line[:position] + SWAPPED[match.group(1)] + line[position + len(match.group(1)):]
            variants.append((faulty, "%s ... %s %s %s" % (owner, left, match.group(1),
                                                          right.group(0) if right else "")))
    return variants


CONSTANT = re.compile(r"\b(\d+)'([dh])([0-9a-fA-F_]+)\b")


def constant_off_by_one(line):
    variants = []
    for owner, start, end in regions(line):
        for match in CONSTANT.finditer(line, start, end):
            width = int(match.group(1))
            base = 10 if match.group(2) == "d" else 16
            value = int(match.group(3).replace("_", ""), base)
            changed = value + 1 if value + 1 < (1 << width) else value - 1
            digits = ("%d" if base == 10 else "%X") % changed
            text = "%d'%s%s" % (width, match.group(2), digits)
            faulty = line[:match.start()] + text + line[match.end():]
            variants.append((faulty, "%s ... %s" % (owner, match.group(0))))
    return variants


RESET_TERM = re.compile(r"(\s*(?:\|\||\|)\s*)(~?\w*(?:rst|reset)\w*)\b"
                        r"|\b(~?\w*(?:rst|reset)\w*)(\s*(?:\|\||\|)\s*)")


def drop_reset_term(line):
    variants = []
    for owner, start, end in regions(line):
        for match in RESET_TERM.finditer(line, start, end):
            term = match.group(2) or match.group(3)
            if term == owner:
                continue
            faulty = line[:match.start()] + line[match.end():]
            variants.append((faulty, "%s ... %s" % (owner, term)))
    return variants


# ----------------------------------------------------------------------------
# Constraint and flow operators
# ----------------------------------------------------------------------------

FREQUENCY = re.compile(r'^(\s*FREQUENCY\s+(?:PORT|NET)\s+("[^"]+")\s+)([0-9.]+)(\s+MHZ\s*;.*)$')


def lower_frequency(line):
    match = FREQUENCY.match(line)
    if not match:
        return []
    lowered = "%g" % (float(match.group(3)) * 0.9)
    return [(match.group(1) + lowered + match.group(4), "FREQUENCY %s" % match.group(2))]


LPF_PIN = re.compile(r'^\s*(LOCATE\s+COMP|IOBUF\s+PORT)\s+("[^"]+")')


def drop_lpf_line(line):
    match = LPF_PIN.match(line)
    if not match:
        return []
    return [("", "%s %s" % (match.group(1).split()[0], match.group(2)))]


def change_io_type(line):
    match = LPF_PIN.match(line)
    if not match or "IO_TYPE=" not in line:
        return []
    for old, new in (("LVCMOS25", "LVCMOS33"), ("LVCMOS33", "LVCMOS25")):
        if "IO_TYPE=" + old in line:
            return [(line.replace("IO_TYPE=" + old, "IO_TYPE=" + new),
                     "IOBUF %s IO_TYPE" % match.group(2))]
    return []


DEVICE_CHANGES = (("--85k", "--45k"), ("--speed 8", "--speed 6"), ("CABGA554", "CABGA381"))


def change_device(line):
    if not re.match(r"\s*device=\(", line):
        return []
    return [(line.replace(old, new), "device=( ... %s" % old)
            for old, new in DEVICE_CHANGES if old in line]


FLOW_OPTION = re.compile(r"--(?:lpf|pre-place)\s+[^\s)]+")


def drop_flow_option(line):
    match = re.match(r"\s*(\w+)=\(", line)
    if not match:
        return []
    variants = []
    for option in FLOW_OPTION.finditer(line):
        start, end = option.start(), option.end()
        if line[start - 1] == " ":
            start -= 1
        elif line[end] == " ":
            end += 1
        variants.append((line[:start] + line[end:],
                         "%s=( ... %s" % (match.group(1), option.group(0))))
    return variants


# Array assignment of a flow script, plain or behind a test
ARRAY_ASSIGNMENT = re.compile(r"^\s*((?:\[[^\]]*\]\s*&&\s*)?)(\w+)=\(")
PLACERS          = ("heap", "sa", "static")


def array_owner(match):
    """Anchor head of an array assignment, with its guard, so that the guarded
    and the plain assignment of one array stay apart."""
    guard = match.group(1).strip()
    return ("%s %s=(" % (guard, match.group(2))).strip()


def change_placer(line):
    match = ARRAY_ASSIGNMENT.match(line)
    placer = re.search(r"--placer\s+(\w+)", line)
    if not match or not placer:
        return []
    variants = []
    for other in PLACERS:
        if other != placer.group(1):
            faulty = line[:placer.start(1)] + other + line[placer.end(1):]
            variants.append((faulty, "%s ... --placer %s to %s"
                             % (array_owner(match), placer.group(1), other)))
    return variants


SEED_DEFAULT = re.compile(r"^(\s*seed=.*:-)(\d+)(\}+\s*)$")
SEED_OPTION  = re.compile(r'\s--seed\s+("?\$\{?seed\}?"?)')


def change_seed(line):
    """A new default seed, or a placer run that no longer takes the seed."""
    match = SEED_DEFAULT.match(line)
    if match:
        value = int(match.group(2))
        return [(match.group(1) + str(value + 1) + match.group(3), "seed default %d" % value)]
    match = ARRAY_ASSIGNMENT.match(line)
    option = SEED_OPTION.search(line)
    if not match or not option:
        return []
    return [(line[:option.start()] + line[option.end():],
             "%s ... --seed %s" % (array_owner(match), option.group(1)))]


ROUTER_DEFAULT  = re.compile(r"^(\s*router=\$\{ROUTER:-)(router\d)(\}\s*)$")
THREADS_DEFAULT = re.compile(r"^(\s*threads=\$\{THREADS:-)(\d+)(\}\s*)$")
ROUTERS         = ("router1", "router2")


def change_router(line):
    match = ROUTER_DEFAULT.match(line)
    if not match:
        return []
    return [(match.group(1) + other + match.group(3), "router default %s to %s"
             % (match.group(2), other)) for other in ROUTERS if other != match.group(2)]


def change_threads(line):
    match = THREADS_DEFAULT.match(line)
    if not match:
        return []
    value = int(match.group(2))
    return [(match.group(1) + str(value + 1) + match.group(3), "threads default %d" % value)]


# The fixed operator list, by stratum
RTL_OPERATORS = [("invert_condition", invert_condition),
                 ("swap_relational", swap_relational),
                 ("constant_off_by_one", constant_off_by_one),
                 ("drop_reset_term", drop_reset_term)]

OPERATORS = {
    "rtl":           RTL_OPERATORS,
    "pins":          [("drop_lpf_line", drop_lpf_line),
                      ("change_io_type", change_io_type)],
    "clocks":        [("lower_frequency", lower_frequency)],
    "flow":          [("change_device", change_device),
                      ("drop_flow_option", drop_flow_option)],
    "state_engine":  RTL_OPERATORS,
    "verdict_order": RTL_OPERATORS,
    "host_regs":     RTL_OPERATORS,
    "ingress":       RTL_OPERATORS,
    "placement":     [("change_placer", change_placer),
                      ("change_seed", change_seed)],
    "header_parser": RTL_OPERATORS,
    "egress_merge":  RTL_OPERATORS,
    "sram_ctrl":     RTL_OPERATORS,
    "limiter":       RTL_OPERATORS,
    "counters":      RTL_OPERATORS,
    "mdio":          RTL_OPERATORS,
    "clock_monitor": RTL_OPERATORS,
    "clock_reset":   RTL_OPERATORS,
    "routing":       [("change_router", change_router),
                      ("change_threads", change_threads)],
}
OPERATOR_FUNCTIONS = {name: function for entries in OPERATORS.values()
                      for name, function in entries}


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

HEADER = """\
# ============================================================================
# faults.tsv
# Planted faults of CI, one per row
# ============================================================================
#
# Generated by scripts/plant_faults.py draw, which adds rows and never
# redraws one. A fault is found by its original line text, else by its
# anchor, which the operator gives again for the rewritten line. Status is
# live, or equivalent when the fault was shown to leave behaviour unchanged,
# with its proof in tests/faults/ under its id. An empty faulty text means
# the line is removed.
"""


def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def unescape(text):
    return re.sub(r"\\(.)", lambda m: "\t" if m.group(1) == "t" else m.group(1), text)


def read_table(path=TABLE):
    rows = []
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields[0] == "id":
                if tuple(fields) != COLUMNS:
                    raise FaultError("%s:%d: columns are not %s" % (path, number, ", ".join(COLUMNS)))
                continue
            if len(fields) != len(COLUMNS):
                raise FaultError("%s:%d: %d fields, expected %d" % (path, number, len(fields),
                                                                    len(COLUMNS)))
            row = dict(zip(COLUMNS, (unescape(f) for f in fields)))
            row["checks"] = row["checks"].split(",")
            if row["status"] not in ("live", "equivalent"):
                raise FaultError("%s:%d: status %r" % (path, number, row["status"]))
            if row["operator"] not in OPERATOR_FUNCTIONS:
                raise FaultError("%s:%d: operator %r" % (path, number, row["operator"]))
            rows.append(row)
    return rows


def write_table(rows, path=TABLE):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    lines = [HEADER.rstrip("\n"), "\t".join(COLUMNS)]
    for row in rows:
        values = dict(row, checks=",".join(row["checks"]))
        lines.append("\t".join(escape(values[column]) for column in COLUMNS))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Locating a fault
# ----------------------------------------------------------------------------

def file_lines(root, path):
    with open(os.path.join(root, path)) as handle:
        return handle.read().split("\n")


def locate(row, root):
    """Line number and faulty text of a row in the tree at root. Raises
    FaultError when the line is gone or cannot be told apart."""
    path = os.path.join(root, row["file"])
    if not os.path.exists(path):
        raise FaultError("%s: file deleted" % row["file"])
    lines = file_lines(root, row["file"])

    exact = [i for i, line in enumerate(lines) if line == row["original"]]
    if len(exact) == 1:
        return exact[0], row["faulty"], "original line"

    function = OPERATOR_FUNCTIONS[row["operator"]]
    followed = []
    for index, line in enumerate(lines):
        if line.strip().startswith(("//", "#")):
            continue
        for faulty, anchor in function(line):
            if anchor == row["anchor"]:
                followed.append((index, faulty))
    if len(followed) == 1:
        return followed[0][0], followed[0][1], "anchor %r" % row["anchor"]
    if not followed:
        raise FaultError("%s: line deleted (neither the original text nor the anchor %r is "
                         "found)" % (row["file"], row["anchor"]))
    raise FaultError("%s: anchor %r matches %d lines" % (row["file"], row["anchor"],
                                                         len(followed)))


# ----------------------------------------------------------------------------
# Tree copies
# ----------------------------------------------------------------------------

def tracked_files(root):
    """Files of a checkout by git, or of a copy (which has no .git) by walking
    it. A copy can lie inside the build folder of a checkout, where git would
    answer for the checkout, with no files."""
    if os.path.exists(os.path.join(root, ".git")):
        output = subprocess.run(["git", "-C", root, "ls-files", "-z"], check=True,
                                capture_output=True).stdout
        return [name for name in output.decode().split("\0") if name]
    files = []
    for folder, subfolders, names in os.walk(root):
        subfolders[:] = [s for s in subfolders if not (folder == root and s == "build")]
        files += [os.path.relpath(os.path.join(folder, n), root) for n in names]
    return sorted(files)


def make_copy(root, destination):
    """Copies the tracked files of the work tree, as they are on disk."""
    if os.path.exists(destination):
        shutil.rmtree(destination)
    for name in tracked_files(root):
        source = os.path.join(root, name)
        if not os.path.isfile(source):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target)


def apply_fault(row, copy):
    index, faulty, how = locate(row, copy)
    lines = file_lines(copy, row["file"])
    original = lines[index]
    if faulty:
        lines[index] = faulty
    else:
        del lines[index]
    with open(os.path.join(copy, row["file"]), "w") as handle:
        handle.write("\n".join(lines))
    return index + 1, original, faulty, how


def design_key(copy, tools):
    """Hash of the RTL of a copy, its lint cells and the tool versions that
    elaborate it."""
    digest = hashlib.sha256(tools.encode())
    paths = sorted(os.path.join(folder, name)
                   for folder, _, names in os.walk(os.path.join(copy, "rtl")) for name in names)
    paths.append(os.path.join(copy, LINT_CELLS))
    for path in paths:
        digest.update(os.path.relpath(path, copy).encode() + b"\0")
        if not os.path.exists(path):
            digest.update(b"missing\0")
            continue
        with open(path, "rb") as handle:
            digest.update(handle.read() + b"\0")
    return digest.hexdigest()


def elaborate(copy):
    """Verilator elaboration of hcfw_top for both variants: the build step that
    decides whether an RTL fault's copy is a design at all. A draw elaborates
    every RTL row again, so each verdict is kept under the hash of the RTL."""
    try:
        datdir = subprocess.run(["yosys-config", "--datdir"], check=True, capture_output=True,
                                text=True).stdout.strip()
        version = subprocess.run(["verilator", "--version"], check=True, capture_output=True,
                                 text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise FaultError("yosys-config or verilator failed: %s" % error)

    record = os.path.join(ELABORATED, design_key(copy, version + "\n" + datdir))
    if os.path.exists(record):
        with open(record) as handle:
            reason = handle.read()
        return reason == "", reason

    builds, reason = elaborate_variants(copy, datdir)
    os.makedirs(ELABORATED, exist_ok=True)
    with open(record + ".part%d" % os.getpid(), "w") as handle:
        handle.write("" if builds else reason or "does not build")
    os.replace(record + ".part%d" % os.getpid(), record)
    return builds, reason


def elaborate_variants(copy, datdir):
    for variant in ("A", "B"):
        command = ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Irtl/include", '-GVARIANT="%s"' % variant,
                   os.path.join(datdir, "ecp5", "cells_bb.v"), LINT_CELLS,
                   "-y", "rtl/common", "-y", "rtl/shell", "-y", "rtl/core", "-y", "rtl/top",
                   "rtl/top/hcfw_top.v", "--top-module", "hcfw_top"]
        try:
            result = subprocess.run(command, cwd=copy, capture_output=True, text=True,
                                    timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise FaultError("verilator did not run: %s" % error)
        if result.returncode != 0:
            errors = [l for l in result.stderr.splitlines() if l.startswith("%Error")]
            return False, "variant %s: %s" % (variant, errors[0] if errors else "status %d"
                                              % result.returncode)
    return True, ""


# ----------------------------------------------------------------------------
# Draw
# ----------------------------------------------------------------------------

def pool_files(root, patterns):
    files = set()
    for pattern in patterns:
        files.update(os.path.relpath(p, root) for p in glob.glob(os.path.join(root, pattern)))
    return sorted(files)


def candidates(root, stratum):
    """Every fault the stratum's operators give on a line whose text is unique
    in its file, in file and line order."""
    patterns, _ = POOLS[stratum]
    found = []
    for path in pool_files(root, patterns):
        lines = file_lines(root, path)
        counts = {}
        for line in lines:
            counts[line] = counts.get(line, 0) + 1
        in_block_comment = False
        for line in lines:
            stripped = line.strip()
            if "/*" in stripped:
                in_block_comment = "*/" not in stripped
                continue
            if in_block_comment:
                in_block_comment = "*/" not in stripped
                continue
            if not stripped or stripped.startswith(("//", "#")) or "\t" in line:
                continue
            if counts[line] != 1:
                continue
            for name, function in OPERATORS[stratum]:
                for faulty, anchor in function(line):
                    if faulty != line:
                        found.append({"file": path, "operator": name, "anchor": anchor,
                                      "original": line, "faulty": faulty})
    return found


def stratum_of(row):
    """Stratum of a row: the last pool that holds its file and its operator."""
    found = None
    for stratum, (patterns, _) in POOLS.items():
        operators = [name for name, _ in OPERATORS[stratum]]
        if row["operator"] in operators and \
                any(fnmatch.fnmatch(row["file"], pattern) for pattern in patterns):
            found = stratum
    if found is None:
        raise FaultError("%s with %s is in no pool" % (row["file"], row["operator"]))
    return found


def is_rtl(row):
    return row["file"].startswith("rtl/")


def draw(arguments):
    rows = read_table(arguments.table)

    scratch = os.path.join(BUILD, "draw")
    numbers = [int(row["id"][1:]) for row in rows]
    next_number = max(numbers, default=0) + 1

    # Existing rows leave only when the line is deleted or the copy does not build
    kept = []
    for row in rows:
        try:
            locate(row, ROOT)
        except FaultError as error:
            print("removed %s: %s" % (row["id"], error))
            continue
        if row["status"] == "live" and is_rtl(row):
            make_copy(ROOT, scratch)
            apply_fault(row, scratch)
            builds, reason = elaborate(scratch)
            if not builds:
                print("removed %s: the faulty copy does not build: %s" % (row["id"], reason))
                continue
        kept.append(row)
    rows = kept

    for stratum in POOLS:
        _, wanted = POOLS[stratum]
        live = [r for r in rows if r["status"] == "live" and stratum_of(r) == stratum]
        pool = candidates(ROOT, stratum)
        random.Random("%d:%s" % (SEED, stratum)).shuffle(pool)
        taken = {(r["file"], r["original"]) for r in rows}
        for candidate in pool:
            if len(live) >= wanted:
                break
            if (candidate["file"], candidate["original"]) in taken:
                continue
            if stratum_of(candidate) != stratum:
                continue
            row = dict(candidate, id="F%02d" % next_number, status="live",
                       checks=checks_for(candidate["file"]))
            if is_rtl(row):
                make_copy(ROOT, scratch)
                apply_fault(row, scratch)
                builds, reason = elaborate(scratch)
                if not builds:
                    print("not taken: %s line %r does not build: %s"
                          % (row["file"], row["faulty"].strip(), reason))
                    taken.add((row["file"], row["original"]))
                    continue
            print("drawn %s: %s %s: %s" % (row["id"], row["file"], row["operator"],
                                           row["faulty"].strip() or "(line removed)"))
            rows.append(row)
            live.append(row)
            taken.add((row["file"], row["original"]))
            next_number += 1
        if len(live) < wanted:
            raise FaultError("%s pool has too few candidates" % stratum)

    write_table(rows, arguments.table)
    print("%s: %d rows" % (os.path.relpath(arguments.table, ROOT), len(rows)))
    return 0


# ----------------------------------------------------------------------------
# Run one fault
# ----------------------------------------------------------------------------

RESULT = re.compile(r"^(PASS|FAIL)\s+(\S+)\s+[0-9.]+ s\s*(.*)$")
STATUS = re.compile(r"^exit status (-?\d+)")


def run_checks(copy, checks, folder):
    """Runs each check in the copy with the copy's own runner."""
    limit = os.environ.get("HCFW_CHECK_TIME_LIMIT")
    if limit:
        print("  time limit of each check: %s s" % limit)
    results = {}
    for check in checks:
        command = [sys.executable, os.path.join(copy, "tests", "run_tests.py"), "--jobs", "1",
                   "--known", os.devnull, "--only", check]
        if limit:
            command += ["--time-limit", limit]
        log_path = os.path.join(folder, "check-%s.log" % check)
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, cwd=copy, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            try:
                process.wait(timeout=RUN_TIME_LIMIT)
            except subprocess.TimeoutExpired:
                # The runner starts each check in a session of its own, so
                # ending the runner alone would leave the simulation running.
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                results[check] = ("TIMEOUT", "runner ended after %d s" % RUN_TIME_LIMIT)
                continue
        for line in open(log_path, errors="replace"):
            match = RESULT.match(line.strip())
            if match and match.group(2) == check:
                results[check] = (match.group(1), match.group(3))
    return results


def outcome(verdict, reason):
    """What a check's result says of a fault: caught only when the check ended
    by itself with a failing exit status. A time-out, a signal or a run that
    ended without a verdict leaves the fault not caught."""
    if verdict == "PASS":
        return "passes"
    if verdict == "TIMEOUT" or reason.startswith("time limit"):
        return "timed out"
    status = STATUS.match(reason)
    if status and int(status.group(1)) > 0:
        return "fails"
    if status:
        return "ended by signal %d" % -int(status.group(1))
    return "ended without a verdict"


def first_error(path):
    try:
        with open(path, errors="replace") as handle:
            for line in handle:
                if line.startswith(("ERROR", "FAIL", "%Error")):
                    return line.strip()[:160]
    except OSError:
        pass
    return ""


def run(arguments):
    rows = {row["id"]: row for row in read_table(arguments.table)}
    if arguments.fault not in rows:
        raise FaultError("no fault %s in %s" % (arguments.fault, arguments.table))
    row = rows[arguments.fault]
    if row["status"] != "live":
        print("PASS %s is listed as %s and not run" % (row["id"], row["status"]))
        return 0

    # Copy and fault
    folder = os.path.join(BUILD, row["id"])
    copy = os.path.join(folder, "tree")
    make_copy(ROOT, copy)
    line, original, faulty, how = apply_fault(row, copy)
    print("%s %s line %d (found by %s), %s" % (row["id"], row["file"], line, how,
                                              row["operator"]))
    print("  original: %s" % original.strip())
    print("  faulty:   %s" % (faulty.strip() or "(line removed)"))

    # Build
    if is_rtl(row):
        builds, reason = elaborate(copy)
        if not builds:
            print("FAIL %s: the faulty copy does not build (%s); run plant_faults.py draw"
                  % (row["id"], reason))
            return 1
        print("  copy elaborates for both variants")

    # Checks
    results = run_checks(copy, row["checks"], folder)
    caught = []
    for check in row["checks"]:
        verdict, reason = results.get(check, (None, ""))
        if verdict is None:
            print("FAIL %s: check %s did not run in the copy (%s)"
                  % (row["id"], check, os.path.join(folder, "check-%s.log" % check)))
            return 1
        if verdict == "FAIL" and reason.startswith("cannot run"):
            print("FAIL %s: check %s could not run in the copy: %s" % (row["id"], check, reason))
            return 1
        result = outcome(verdict, reason)
        print("  %-24s %s: %s" % (check, result, reason))
        if result == "timed out":
            first = first_error(os.path.join(copy, "build", "tests", check + ".log"))
            if first:
                print("  %-24s first error before the limit: %s" % ("", first))
        if result == "fails":
            caught.append(check)
    if not caught:
        print("FAIL %s: not caught by %s; only a check that ends with its own failing "
              "verdict catches a fault" % (row["id"], ", ".join(row["checks"])))
        return 1
    print("PASS %s caught by %s" % (row["id"], ", ".join(caught)))
    return 0


# ----------------------------------------------------------------------------
# Mark an equivalent fault
# ----------------------------------------------------------------------------

def mark(arguments):
    rows = read_table(arguments.table)
    found = [row for row in rows if row["id"] == arguments.fault]
    if not found:
        raise FaultError("no fault %s in %s" % (arguments.fault, arguments.table))
    found[0]["status"] = "equivalent"
    write_table(rows, arguments.table)
    print("%s marked equivalent; the next draw adds a live row in its place" % arguments.fault)
    return 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default=TABLE)
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("draw", help="add rows until every pool has its live faults")
    one = commands.add_parser("run", help="plant one fault in a copy and run its checks")
    one.add_argument("fault")
    equivalent = commands.add_parser("mark", help="mark a fault shown to be equivalent")
    equivalent.add_argument("fault")
    arguments = parser.parse_args()
    arguments.table = os.path.abspath(arguments.table)

    try:
        return {"draw": draw, "run": run, "mark": mark}[arguments.command](arguments)
    except (FaultError, OSError, subprocess.CalledProcessError) as error:
        print("FAIL plant_faults: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
