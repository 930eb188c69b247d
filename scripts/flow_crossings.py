#!/usr/bin/env python3
# ============================================================================
# flow_crossings.py
# Routed clock-crossing paths against their bounds
# ============================================================================

"""Classifies the worst routed path of every clock pair in a nextpnr log by
the RTL hierarchy of its endpoint and checks it against the bound of its
crossing kind."""

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from flow_settings_check import CLOCK_OBJECTS, CheckError, read_frequencies  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TOP  = "hcfw_top"
PINS = "pins"


class CrossingError(Exception):
    pass


# ----------------------------------------------------------------------------
# RTL hierarchy and design constants
# ----------------------------------------------------------------------------

MODULE   = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
LABEL    = re.compile(r"\bbegin\s*:\s*(\w+)")
INSTANCE = re.compile(r"(?<![.\w`$])(\w+)(?:\s*#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\))?"
                      r"\s+(\w+)\s*\(")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_design(root):
    """Instances and generate labels of every module under rtl/."""
    bodies = {}
    for path in sorted(glob.glob(os.path.join(root, "rtl", "*", "*.v"))):
        with open(path) as handle:
            for match in MODULE.finditer(strip_comments(handle.read())):
                bodies[match.group(1)] = match.group(2)
    if TOP not in bodies:
        raise CrossingError("module %s not found under %s/rtl" % (TOP, root))
    design = {}
    for name, body in bodies.items():
        instances = {match.group(2): match.group(1) for match in INSTANCE.finditer(body)
                     if match.group(1) in bodies}
        design[name] = (instances, set(LABEL.findall(body)))
    return design


def read_number(root, path, pattern):
    with open(os.path.join(root, path)) as handle:
        match = re.search(pattern, strip_comments(handle.read()))
    if not match:
        raise CrossingError("%s: no match for %s" % (path, pattern))
    return int(match.group(1))


def read_constants(root):
    return {
        "stages":   read_number(root, "rtl/common/sync_bit.v", r"parameter\s+STAGES\s*=\s*(\d+)"),
        "settle":   read_number(root, "rtl/shell/host_regs.v",
                                r"SNAPSHOT_SETTLE\s*=\s*\d*'d(\d+)"),
        "done":     read_number(root, "rtl/shell/host_regs.v",
                                r"SNAPSHOT_DONE_CYCLES\s*=\s*\d*'d(\d+)"),
    }


def resolve(design, cell):
    """Module, instance names and local remainder of a netlist cell name."""
    module = TOP
    hierarchy = []
    parts = cell.split(".")
    for index, part in enumerate(parts):
        instances, labels = design[module]
        base = re.sub(r"\[\d+\]$", "", part)
        if part in instances:
            hierarchy.append(part)
            module = instances[part]
        elif base not in labels:
            return module, hierarchy, ".".join(parts[index:])
    return module, hierarchy, ""


# ----------------------------------------------------------------------------
# Roles of netlist cells
# ----------------------------------------------------------------------------

# yosys names a flip-flop after the net on its Q or DI pin, and that net may
# carry the name of any of its aliases in the hierarchy. Each alias below was
# read from the RTL, and a name that matches none fails as an unsynchronized
# crossing until its alias is added. A reset alias is accepted because every
# rst port of sync_bit, sync_pulse and bus_sync is driven by a reset_sync
# output, and the rst of ack_sync in ingress_buffer is the OR of two of them.
FF = r"_TRELLIS_FF_%s(_\d+)?"
ROLES = [
    ("sync_bit",             r"(chain|q)" + FF % "Q",                               "sync stage"),
    ("sync_bit",             r"(d|chain)" + FF % "DI",                              "sync stage"),
    ("sync_bit",             r"d" + FF % "Q",                                       "sync input"),
    ("sync_bit",             r"rst" + FF % "Q",                                     "reset stage"),
    ("sync_bit",             r"rst_LUT4_Z_[A-D]" + FF % "Q",                        "reset input"),
    ("sync_pulse",           r"(src_rst|dst_rst)" + FF % "Q",                       "reset stage"),
    ("bus_sync",             r"(src_global_rst|dst_rst)" + FF % "Q",                "reset stage"),
    ("reset_sync",           r"(chain|rst_out)" + FF % "(Q|DI)",                    "reset stage"),
    ("async_fifo",           r"(wr_side_reset|rd_side_reset)" + FF % "Q",           "reset stage"),
    ("clock_reset",          r"(ref|tx|core|state|rx)_(global_)?rst(\[\d+\])?" + FF % "Q",
                                                                                    "reset stage"),
    (TOP,                    r"(ref|tx|core|state|rx)_(global_)?rst(\[\d+\])?" + FF % "Q",
                                                                                    "reset stage"),
    ("ingress_buffer",       r"tx_reset_at_rx" + FF % "Q",                          "reset stage"),
    ("async_fifo",           r"(wr_gray|rd_gray)" + FF % "Q",                       "gray pointer"),
    ("async_fifo",           r"memory([.$_].*)?",                                   "fifo storage"),
    ("bus_sync",             r"held" + FF % "Q",                                    "bus copy"),
    ("rx_port",              r"held" + FF % "Q",                                    "counter hold"),
    ("ingress_counter_bank", r"hold" + FF % "Q",                                    "counter hold"),
    ("state_counters",       r"held(\[\d+\])?" + FF % "Q",                          "counter hold"),
    (TOP,                    r"(rx_port_counters|tx_port_counters|global_counters)" + FF % "Q",
                                                                                    "counter hold"),
    ("ingress_counter_bank", r"live" + FF % "Q",                                    "counter live"),
    ("counter_read_node",    r"group_words" + FF % "Q",                             "counter read"),
    (TOP,                    r"(tx|state|rx)_snapshot_clear(\[\d+\])?" + FF % "Q",     "clear copy"),
    ("fanout_copies",        r"fanout_copy" + FF % "Q",                             "fanout copy"),
    (TOP,                    r"\w+(\[\d+\])?\$tr_io",                               "pin"),
]

# Synchronizers of snapshot_clear, whose outputs are quasi-static copies
CLEAR_SYNCHRONIZERS = ("tx_snapshot_clear_sync", "state_snapshot_clear_sync", "clear")

# Fanout copies of the tx snapshot clear, a register stage after its
# synchronizer
CLEAR_FANOUT = ("tx_snapshot_clear_copies",)

# Synchronizers of the gray pointers in async_fifo
POINTER_SYNCHRONIZERS = ("wr_to_rd", "rd_to_wr")


def role(design, cell):
    module, hierarchy, remainder = resolve(design, cell)
    found = None
    for owner, pattern, name in ROLES:
        if owner == module and re.fullmatch(pattern, remainder):
            found = name
            break
    parent = parent_module(design, hierarchy)
    instance = hierarchy[-1] if hierarchy else None
    if parent == "async_fifo" and instance in POINTER_SYNCHRONIZERS:
        found = {"sync stage": "pointer stage", "sync input": "gray pointer"}.get(found, found)
    if parent == TOP and instance in CLEAR_SYNCHRONIZERS and found == "sync stage":
        found = "clear copy"
    if found == "reset input":
        found = "reset stage" if (parent, instance) == ("ingress_buffer", "ack_sync") else None
    if found == "fanout copy":
        found = "late clear copy" if (parent, instance) in [(TOP, name) for name in CLEAR_FANOUT] \
            else None
    return found, module


def parent_module(design, hierarchy):
    """Module that holds the last instance of a hierarchy."""
    module = TOP
    for instance in hierarchy[:-1]:
        module = design[module][0][instance]
    return module if hierarchy else None


# ----------------------------------------------------------------------------
# Crossing kinds and bounds
# ----------------------------------------------------------------------------

# Endpoint rule and bound formula of each kind
KINDS = {
    "synchronizer":   ("first stage of sync_bit (level, pulse or handshake)", "Td"),
    "gray pointer":   ("first stage of an async_fifo pointer synchronizer, no logic",
                       "min(Ts, Td)"),
    "reset":          ("LSR of a reset_sync stage", "Td"),
    "fifo data":      ("read-side register fed from async_fifo storage", "S x Td"),
    "bus copy":       ("bus_sync destination register fed from the held copy", "S x Td"),
    "snapshot clear": ("counter register fed from a copy of snapshot_clear",
                       "SETTLE x Tcore - (S + 2) x Ts"),
    "late clear":     ("counter register fed from a fanout copy of snapshot_clear",
                       "SETTLE x Tcore - (S + 3) x Ts"),
    "held static":    ("counter read register fed from a counter hold register",
                       "DONE x Tcore - Tcore - (S + 4) x Ts"),
    "pin output":     ("pin buffer, I/O timing of its interface", "none"),
}


def bound(kind, ts, td, core, constants):
    """Bound in ns of a kind, or None for a path that has none."""
    stages = constants["stages"]
    if kind in ("synchronizer", "reset"):
        return td
    if kind == "gray pointer":
        return min(ts, td)
    if kind in ("fifo data", "bus copy"):
        return stages * td
    if kind == "snapshot clear":
        return constants["settle"] * core - (stages + 2) * ts
    if kind == "late clear":
        return constants["settle"] * core - (stages + 3) * ts
    if kind == "held static":
        return (constants["done"] - 1) * core - (stages + 4) * ts
    return None


DATA_PINS = ("DI", "M")


def classify(path, design):
    """Kind of a path, or None and the reason it matches no kind."""
    source_role, _ = role(design, path.start_cell)
    end_role, end_module = role(design, path.end_cell)
    pin = path.end_pin

    if path.to_clock.name == PINS:
        if end_role == "pin":
            return "pin output", ""
        return None, "pin path ends at %s, no pin buffer" % path.end_cell

    # yosys also maps a synchronous set or reset onto LSR, and the log does not
    # show the mode, so a data path into LSR is taken as a synchronous one.
    if source_role in ("fifo storage", "bus copy", "counter hold", "clear copy", "late clear copy"):
        if source_role == "fifo storage":
            return "fifo data", ""
        if source_role == "bus copy":
            return "bus copy", ""
        if source_role == "counter hold":
            if end_role != "counter read":
                return None, "counter hold register read by %s, no counter read node" % \
                    path.end_cell
            return "held static", ""
        if end_role not in ("counter live", "counter hold"):
            return None, "snapshot_clear copy used by %s, no counter register" % path.end_cell
        return ("late clear" if source_role == "late clear copy" else "snapshot clear"), ""

    if pin == "LSR":
        if end_role == "reset stage":
            return "reset", ""
        return None, "asynchronous reset of %s, no reset synchronizer" % path.end_cell

    if pin in DATA_PINS and end_role == "pointer stage":
        if source_role != "gray pointer":
            return None, "pointer synchronizer fed from %s, no gray pointer register" % \
                path.start_cell
        if path.logic_steps:
            return None, "logic between gray pointer and synchronizer, %d %s" % (
                path.logic_steps, "level" if path.logic_steps == 1 else "levels")
        return "gray pointer", ""

    if pin in DATA_PINS and end_role in ("sync stage", "clear copy"):
        return "synchronizer", ""

    return None, "endpoint %s.%s is no synchronizer (%s), unsynchronized crossing" % (
        path.end_cell, pin, end_module if end_role is None else end_role)


# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

class Clock:
    def __init__(self, name, period):
        self.name   = name
        self.period = period


CLOCK_LABEL = re.compile(r"(posedge|negedge) \$glbnet\$(.+?)(\$TRELLIS_IO_IN)?")


# The +-100 ppm of the RX clocks shortens their period by 0.8 ps, below the
# 10 ps resolution of the log, so the nominal periods apply.
def clock_periods(root):
    lpf = os.path.join(root, "constraints", "hcfw_clocks.lpf")
    frequencies = read_frequencies(lpf)
    periods = {}
    for clock, key in CLOCK_OBJECTS.items():
        if key not in frequencies:
            raise CrossingError("%s has no FREQUENCY %s \"%s\"" % (lpf, key[0], key[1]))
        periods[key[1]] = (clock, 1000.0 / frequencies[key])
    return periods


def map_clock(label, periods):
    if label == "<async>":
        return Clock(PINS, None)
    match = CLOCK_LABEL.fullmatch(label)
    if not match or match.group(2) not in periods:
        raise CrossingError("cannot map clock '%s' to a clock of the specification" % label)
    name, period = periods[match.group(2)]
    if match.group(1) == "negedge":
        name += " (negedge)"
    return Clock(name, period)


# ----------------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------------

HEADER    = re.compile(r"Critical path report for cross-domain path '(.+?)' -> '(.+?)':$")
COLUMNS   = re.compile(r"type\s+curr\s+total\s+name$")
STEP      = re.compile(r"(clk-to-q|source|routing|logic|setup)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+"
                       r"(Source|Net)\s+(\S+)(\s+\(\d+,\d+\) -> \(\d+,\d+\))?$")
SINK      = re.compile(r"Sink\s+(\S+)$")
DEFINED   = re.compile(r"Defined in:$")
LOCATION  = re.compile(r"\S+:\d+\.\d+-\d+\.\d+$")
SUMMARY   = re.compile(r"(\d+\.\d+) ns logic, (\d+\.\d+) ns routing$")
MAXIMUM   = re.compile(r"Max frequency for clock\s+'([^']+)':\s+[0-9.]+ MHz "
                       r"\((?:PASS|FAIL) at ([0-9.]+) MHz\)")
ROUTED    = "Routing complete."

# Each step and the summary are printed to 10 ps
TOLERANCE = 0.015


class Path:
    def __init__(self, from_label, to_label, line):
        self.from_label  = from_label
        self.to_label    = to_label
        self.line        = line
        self.steps       = []
        self.sinks       = []
        self.logic       = None
        self.routing     = None
        self.from_clock  = None
        self.to_clock    = None

    @property
    def delay(self):
        return self.steps[-1][2]

    @property
    def logic_steps(self):
        return sum(1 for step in self.steps if step[0] == "logic")

    @property
    def start_cell(self):
        return self.steps[0][4].rsplit(".", 1)[0]

    @property
    def end_cell(self):
        return self.sinks[-1].rsplit(".", 1)[0]

    @property
    def end_pin(self):
        return self.sinks[-1].rsplit(".", 1)[1]


def body(line):
    return line[len("Info: "):] if line.startswith("Info: ") else None


def check_section(path):
    where = "line %d ('%s' -> '%s')" % (path.line, path.from_label, path.to_label)
    if not path.steps or not path.sinks or path.logic is None:
        raise CrossingError("%s: section ends before its summary line" % where)
    if path.steps[0][0] not in ("clk-to-q", "source"):
        raise CrossingError("%s: path starts with a %s step" % (where, path.steps[0][0]))
    total = 0.0
    for step in path.steps:
        total += step[1]
        if abs(total - step[2]) > TOLERANCE * len(path.steps):
            raise CrossingError("%s: step totals do not add up at %.2f ns" % (where, step[2]))
    if abs(path.logic + path.routing - path.delay) > TOLERANCE * len(path.steps):
        raise CrossingError("%s: summary %.2f + %.2f ns differs from the total %.2f ns"
                            % (where, path.logic, path.routing, path.delay))


def read_log(log_path):
    """Cross-domain paths and clock constraints printed after routing."""
    try:
        with open(log_path, errors="replace") as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise CrossingError("%s: %s" % (log_path, error))

    routed = next((i for i, line in enumerate(lines) if line.strip() == "Info: " + ROUTED), None)
    if routed is None:
        raise CrossingError("%s: no '%s' line, not a routed log" % (log_path, ROUTED))

    paths = []
    constraints = {}
    current = None
    expect_location = False
    for number, line in enumerate(lines[routed + 1:], routed + 2):
        text = body(line)
        maximum = MAXIMUM.search(line)
        if maximum:
            constraints[maximum.group(1)] = float(maximum.group(2))
        header = HEADER.search(line) if text is not None else None

        if current is not None and current.logic is None:
            if header or text is None:
                check_section(current)
            content = text.strip()
            if expect_location and LOCATION.fullmatch(content):
                continue
            expect_location = False
            step    = STEP.fullmatch(content)
            sink    = SINK.fullmatch(content)
            summary = SUMMARY.fullmatch(content)
            if COLUMNS.fullmatch(content) and not current.steps:
                continue
            if step:
                current.steps.append((step.group(1), float(step.group(2)), float(step.group(3)),
                                      step.group(4), step.group(5)))
            elif sink:
                current.sinks.append(sink.group(1))
            elif DEFINED.fullmatch(content):
                expect_location = True
            elif summary:
                current.logic   = float(summary.group(1))
                current.routing = float(summary.group(2))
                check_section(current)
            else:
                raise CrossingError("%s:%d: unparsed line in a cross-domain section: %s"
                                    % (log_path, number, line.strip()))
            continue

        if header:
            current = Path(header.group(1), header.group(2), number)
            paths.append(current)
            expect_location = False

    if current is not None and current.logic is None:
        check_section(current)
    if not paths:
        raise CrossingError("%s: no cross-domain section after routing" % log_path)
    return paths, constraints


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def number(value):
    return "-" if value is None else "%.2f" % value


def report(log_path, paths, constants, core_period, out):
    out.write("## Clock crossings of %s\n\n" % log_path)
    out.write("nextpnr reports only the worst routed path of each clock pair, so each row "
              "bounds the worst path of its pair and not every crossing of the pair. The other "
              "paths of a pair are no longer than its worst path. A pair whose worst path is "
              "under min(Ts, Td), the smallest bound of the kinds that can join any two "
              "clocks, meets that bound on every path, but the endpoints of its other paths "
              "are not classified.\n\n")
    out.write("Bounds by kind, with Ts the source period, Td the destination period, "
              "S = %d synchronizer stages, SETTLE = %d and DONE = %d core cycles of the "
              "counter snapshot:\n\n" % (constants["stages"], constants["settle"],
                                        constants["done"]))
    out.write("| Kind | Endpoint | Bound |\n|---|---|---|\n")
    for name, (rule, formula) in KINDS.items():
        out.write("| %s | %s | %s |\n" % (name, rule, formula))

    out.write("\n| From | To | Kind | Delay (ns) | Bound (ns) | Margin (ns) | Logic (ns) "
              "| Routing (ns) | min(Ts, Td) (ns) | Startpoint | Endpoint | Result |\n")
    out.write("|---|---|---|---:|---:|---:|---:|---:|---:|---|---|---|\n")
    failures = []
    unbounded = 0
    clocked = under = 0
    for path in paths:
        floor = None
        if path.to_clock.period is not None:
            floor = min(period for period in (path.from_clock.period, path.to_clock.period)
                        if period is not None)
            clocked += 1
            under += path.delay <= floor
        kind, reason = path.kind, path.reason
        limit = margin = None
        if kind is not None and kind != "pin output":
            needs_source = kind in ("gray pointer", "snapshot clear", "late clear", "held static")
            if needs_source and path.from_clock.period is None:
                kind, reason = None, "%s bound needs a source clock" % kind
            else:
                limit = bound(kind, path.from_clock.period, path.to_clock.period,
                              core_period, constants)
                margin = limit - path.delay
                if margin < 0:
                    reason = "%.2f ns over the %s bound of %.2f ns" % (-margin, kind, limit)
        if kind is None or reason:
            result = "FAIL"
            failures.append("%s -> %s: %s" % (path.from_clock.name, path.to_clock.name, reason))
        elif limit is None:
            result = "not bounded"
            unbounded += 1
        else:
            result = "pass"
        out.write("| %s | %s | %s | %.2f | %s | %s | %.2f | %.2f | %s | `%s` | `%s` | %s |\n"
                  % (path.from_clock.name, path.to_clock.name, kind or "none", path.delay,
                     number(limit), number(margin), path.logic, path.routing, number(floor),
                     path.steps[0][4], path.sinks[-1], result))

    out.write("\n")
    for failure in failures:
        out.write("FAIL: %s\n" % failure)
    out.write("worst paths under min(Ts, Td): %d of %d pairs into a clock\n" % (under, clocked))
    if unbounded:
        out.write("pin outputs: %d %s listed without a bound, their timing belongs to the "
                  "I/O budget of each interface\n" % (unbounded, "pair" if unbounded == 1
                                                      else "pairs"))
    out.write("crossings: %d pairs, %d fail\n" % (len(paths), len(failures)))
    return len(failures)


# ----------------------------------------------------------------------------
# Synchronizer sources
# ----------------------------------------------------------------------------

# Cells whose output changes only at a clock edge
FLOP_CELLS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff",
              "$aldffe", "$dffsr", "$dffsre", "$ff", "TRELLIS_FF", "IDDRX1F", "OFS1P3BX"}

# Cells with one input, which cannot glitch on skew between inputs
PASS_CELLS = {"$not": "A", "$pos": "A", "$buf": "A", "DELAYG": "A"}

# Hard-block outputs that are registered inside the block
BLOCK_OUTPUTS = {("EHXPLLL", "LOCK"), ("TRELLIS_IO", "O")}

# Output pins of the device primitives, which carry no port directions
PRIMITIVE_OUTPUTS = {
    "EHXPLLL":    ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3", "LOCK", "INTLOCK", "REFCLK",
                   "CLKINTFB"),
    "IDDRX1F":    ("Q0", "Q1"),
    "ODDRX1F":    ("Q",),
    "OFS1P3BX":   ("Q",),
    "TRELLIS_IO": ("O",),
    "DELAYG":     ("Z",),
}


def base_name(module_type):
    """Module name of a derived module such as $paramod\\sync_bit\\STAGES=2."""
    if module_type.startswith("$paramod"):
        return module_type.split("\\")[1]
    return module_type


class Netlist:
    """Hierarchical yosys JSON netlist with the driver of every bit."""

    def __init__(self, path):
        with open(path) as handle:
            self.modules = json.load(handle)["modules"]
        self.drivers = {}
        for name, module in self.modules.items():
            drivers = {}
            for port, body in module["ports"].items():
                if body["direction"] == "input":
                    for index, bit in enumerate(body["bits"]):
                        drivers[bit] = ("input", port, index)
            for cell_name, cell in module["cells"].items():
                primitive = PRIMITIVE_OUTPUTS.get(cell["type"])
                if primitive is not None:
                    cell["port_directions"] = {port: "output" if port in primitive else "input"
                                               for port in cell["connections"]}
                directions = cell.get("port_directions", {})
                for port, bits in cell["connections"].items():
                    if directions.get(port) == "output":
                        for index, bit in enumerate(bits):
                            drivers[bit] = ("cell", cell_name, port, index)

            # The read side of an inout port is the port itself, whatever
            # drives it as an output
            for port, body in module["ports"].items():
                if body["direction"] == "inout":
                    for index, bit in enumerate(body["bits"]):
                        drivers[bit] = ("input", port, index)
            self.drivers[name] = drivers
        self.names = {}
        for name, module in self.modules.items():
            names = {}
            for net, body in sorted(module["netnames"].items(), key=lambda item: item[1]["hide_name"]):
                for index, bit in enumerate(body["bits"]):
                    label = net if len(body["bits"]) == 1 else "%s[%d]" % (net, index)
                    names.setdefault(bit, label)
            self.names[name] = names
        self.top = next((name for name, module in self.modules.items()
                         if module["attributes"].get("top") not in (None, 0, "0",
                                                                    "00000000000000000000000000000000")),
                        None)
        if self.top is None:
            raise CrossingError("%s names no top module" % path)

    def source(self, module, bit, stack):
        """Kind and description of what drives bit of module; stack holds the
        (module, cell) instances above it."""
        seen = []
        while True:
            if bit in ("0", "1", "x", "z"):
                return "constant", "constant %s" % bit, seen
            driver = self.drivers[module].get(bit)
            if driver is None:
                return "logic", "undriven net in %s" % base_name(module), seen
            if driver[0] == "input":
                _, port, index = driver
                if not stack:
                    return "pin", "pin %s[%d]" % (port, index), seen
                module, cell_name = stack[-1]
                stack = stack[:-1]
                bit = self.modules[module]["cells"][cell_name]["connections"][port][index]
                continue
            _, cell_name, port, index = driver
            cell = self.modules[module]["cells"][cell_name]
            kind = cell["type"]
            if kind in self.modules:
                stack = stack + [(module, cell_name)]
                module = kind
                bit = self.modules[module]["ports"][port]["bits"][index]
                continue
            net = self.names[module].get(cell["connections"][port][index], cell_name)
            where = "%s %s in %s" % (kind, net, base_name(module))
            if kind in FLOP_CELLS:
                return "flip-flop", where, seen
            if (kind, port) in BLOCK_OUTPUTS:
                return "block", where, seen
            if kind in PASS_CELLS and len(cell["connections"][PASS_CELLS[kind]]) == \
                    len(cell["connections"][port]):
                seen.append(kind)
                bit = cell["connections"][PASS_CELLS[kind]][index]
                continue
            return "logic", where, seen

    def synchronizers(self):
        """(instance path, module, stack, d bits) of every sync_bit below the top."""
        found = []
        pending = [(self.top, "", [])]
        while pending:
            module, path, stack = pending.pop()
            for cell_name, cell in sorted(self.modules[module]["cells"].items()):
                kind = cell["type"]
                if kind not in self.modules:
                    continue
                child = (path + "." if path else "") + cell_name
                if base_name(kind) == "sync_bit":
                    found.append((child, module, stack, cell["connections"]["d"]))
                else:
                    pending.append((kind, child, stack + [(module, cell_name)]))
        return sorted(found)


def check_sources(netlist_path, out):
    """Fails every synchronizer whose input is not a flip-flop, a pin or a
    registered hard-block output."""
    netlist = Netlist(netlist_path)
    synchronizers = netlist.synchronizers()
    if not synchronizers:
        raise CrossingError("no sync_bit instance below %s" % netlist.top)
    out.write("## Synchronizer sources of %s\n\n" % netlist_path)
    out.write("| Synchronizer | Source | Through | Result |\n|---|---|---|---|\n")
    failures = 0
    tally = {}
    for path, module, stack, bits in synchronizers:
        for bit in bits:
            kind, where, through = netlist.source(module, bit, stack)
            pointer = path.rsplit(".", 1)[-1] in POINTER_SYNCHRONIZERS
            result = "pass"
            if kind == "logic":
                result = "FAIL"
            elif pointer and kind != "flip-flop":
                result = "FAIL"
            failures += result == "FAIL"
            tally[kind] = tally.get(kind, 0) + 1
            out.write("| `%s` | %s: %s | %s | %s |\n" % (path, kind, where,
                                                        ", ".join(through) or "-", result))
            if result == "FAIL":
                out.write("FAIL: %s fed from %s, no flip-flop\n" % (path, where))
    out.write("\nsources: %s\n" % ", ".join("%d %s" % (count, kind)
                                             for kind, count in sorted(tally.items())))
    out.write("synchronizers: %d, %d fail\n" % (len(synchronizers), failures))
    return failures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", nargs="?", help="nextpnr log of a routed run")
    parser.add_argument("--root", default=ROOT, help="tree whose RTL and constraints apply")
    parser.add_argument("--sources", metavar="JSON",
                        help="check the synchronizer sources of a yosys JSON netlist instead")
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.root)

    if arguments.sources:
        try:
            failures = check_sources(arguments.sources, sys.stdout)
        except (CrossingError, OSError, KeyError, ValueError) as error:
            print("FAIL: %s" % error)
            print("synchronizers: not checked")
            return 1
        return 1 if failures else 0
    if arguments.log is None:
        parser.error("a nextpnr log or --sources is needed")

    try:
        design    = read_design(root)
        constants = read_constants(root)
        periods   = clock_periods(root)
        paths, constraints = read_log(arguments.log)

        for net, mhz in sorted(constraints.items()):
            match = CLOCK_LABEL.fullmatch("posedge " + net)
            if not match or match.group(2) not in periods:
                raise CrossingError("cannot map clock '%s' to a clock of the specification"
                                    % net)
            period = periods[match.group(2)][1]
            if abs(1000.0 / mhz - period) > 1e-3:
                raise CrossingError("log constrains %s to %g MHz, hcfw_clocks.lpf to %g MHz"
                                    % (net, mhz, 1000.0 / period))

        for path in paths:
            path.from_clock = map_clock(path.from_label, periods)
            path.to_clock   = map_clock(path.to_label, periods)
            path.kind, path.reason = classify(path, design)
    except (CrossingError, CheckError, OSError) as error:
        print("FAIL: %s" % error)
        print("crossings: not checked")
        return 1

    core_period = periods[CLOCK_OBJECTS["core"][1]][1]
    failures = report(arguments.log, paths, constants, core_period, sys.stdout)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
