#!/usr/bin/env python3
# ============================================================================
# start_values.py
# Flip-flops read before the first reset edge
# ============================================================================

"""Fails every flip-flop of an elaborated netlist whose start value reaches,
at the first clock edge, state that only configuration sets or a device
output."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.setrecursionlimit(200000)

from flow_crossings import CrossingError, Netlist, base_name  # noqa: E402

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

# Every domain reset comes from a reset_sync whose chain starts asserted, so a
# flip-flop with an asynchronous reset holds its reset value at its first edge.
RESET_FLOPS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}

# A flip-flop with a synchronous reset also takes its reset value at its first
# edge when its SRST pin follows a reset_sync output; one whose SRST is some
# other condition is traced through like one without a reset.
SYNC_FLOPS  = {"$sdff", "$sdffe", "$sdffce"}
OTHER_FLOPS = {"$dff", "$dffe"} | SYNC_FLOPS

# Hard blocks, whose start values belong to their cell models
BLOCKS = {"EHXPLLL", "IDDRX1F"}

# Output registers and pads pass their inputs to the pins at the first edge
PIN_CELLS = {"ODDRX1F": ("D0", "D1"), "OFS1P3BX": ("D", "SP"), "TRELLIS_IO": ("I", "T"),
             "DELAYG": ("A",)}


def start_value(netlist, module, bit):
    return netlist.initial[module].get(bit)


def index_initial(netlist):
    """Configuration value of every bit that has one, per module."""
    netlist.initial = {}
    for name, module in netlist.modules.items():
        values = {}
        for body in module["netnames"].values():
            value = body["attributes"].get("init")
            if value is None:
                continue
            if isinstance(value, int):
                value = format(value, "0%db" % len(body["bits"]))
            for index, bit in enumerate(body["bits"]):
                if index < len(value) and value[-1 - index] in "01":
                    values[bit] = value[-1 - index]
        netlist.initial[name] = values


# ----------------------------------------------------------------------------
# Cone walk
# ----------------------------------------------------------------------------

def follows_reset(netlist, module, bits, stack):
    """True when the logic cone of bits holds the output of a reset_sync,
    directly or through registered copies that start at 1."""
    work = [(module, bit, stack) for bit in bits]
    seen = set()
    while work:
        module, bit, stack = work.pop()
        if (module, bit, stack) in seen or bit in ("0", "1", "x", "z"):
            continue
        seen.add((module, bit, stack))
        driver = netlist.drivers[module].get(bit)
        if driver is None:
            continue
        if driver[0] == "input":
            if stack:
                parent, cell_name = stack[-1]
                connection = netlist.modules[parent]["cells"][cell_name]["connections"]
                work.append((parent, connection[driver[1]][driver[2]], stack[:-1]))
            continue
        _, cell_name, port, index = driver
        cell = netlist.modules[module]["cells"][cell_name]
        kind = cell["type"]
        if kind in netlist.modules:
            if base_name(kind) == "reset_sync":
                return True
            inner = netlist.modules[kind]["ports"][port]["bits"][index]
            work.append((kind, inner, stack + ((module, cell_name),)))
            continue
        if kind in ("$dff", "$dffe"):
            q = cell["connections"]["Q"][index]
            if start_value(netlist, module, q) == "1":
                work.append((module, cell["connections"]["D"][index], stack))
            continue
        if kind in RESET_FLOPS or kind in OTHER_FLOPS or kind in BLOCKS:
            continue
        directions = cell.get("port_directions", {})
        for pin, sources in cell["connections"].items():
            if directions.get(pin) == "input":
                work.extend((module, source, stack) for source in sources)
    return False


def flop_name(netlist, module, stack, cell):
    path = ".".join(name for _, name in stack)
    net = netlist.names[module].get(cell["connections"]["Q"][0], "?")
    return "%s%s%s" % (path, "." if path else "", net.split("[")[0])


# ----------------------------------------------------------------------------
# Values while the resets are asserted
# ----------------------------------------------------------------------------

BITWISE = {"$not", "$pos", "$and", "$or", "$xor", "$xnor", "$mux"}


def is_reset_flop(netlist, module, cell, stack):
    """True for a flip-flop that holds its configuration value while its
    domain reset is asserted, a registered copy of a reset included."""
    kind = cell["type"]
    pins = cell["connections"]
    if kind in RESET_FLOPS:
        return True
    if kind in SYNC_FLOPS:
        return follows_reset(netlist, module, pins["SRST"], stack)
    return kind == "$dff" and len(pins["Q"]) == 1 and \
        start_value(netlist, module, pins["Q"][0]) == "1" and \
        follows_reset(netlist, module, pins["D"], stack)


def value(netlist, module, bit, stack, memo):
    """'0', '1' or None for a bit while every domain reset is asserted: a
    flip-flop with a reset holds its configuration value, one without is
    unknown."""
    if bit in ("0", "1"):
        return bit
    if bit in ("x", "z"):
        return None
    key = (module, bit, stack)
    if key in memo:
        return memo[key]
    memo[key] = None
    driver = netlist.drivers[module].get(bit)
    result = None
    if driver is not None and driver[0] == "input":
        if stack:
            parent, cell_name = stack[-1]
            connection = netlist.modules[parent]["cells"][cell_name]["connections"]
            result = value(netlist, parent, connection[driver[1]][driver[2]], stack[:-1], memo)
    elif driver is not None:
        _, cell_name, port, index = driver
        cell = netlist.modules[module]["cells"][cell_name]
        kind = cell["type"]
        pins = cell["connections"]

        def of(pin, position):
            bits = pins[pin]
            return value(netlist, module, bits[position], stack, memo) \
                if position < len(bits) else "0"

        def every(pin):
            return [value(netlist, module, source, stack, memo) for source in pins[pin]]

        if kind in netlist.modules:
            inner = netlist.modules[kind]["ports"][port]["bits"][index]
            result = value(netlist, kind, inner, stack + ((module, cell_name),), memo)
        elif kind in RESET_FLOPS or kind in OTHER_FLOPS:
            if is_reset_flop(netlist, module, cell, stack):
                result = start_value(netlist, module, pins["Q"][index])
        elif kind in ("$not", "$pos"):
            a = of("A", index)
            result = a if kind == "$pos" or a is None else "10"[int(a)]
        elif kind in ("$and", "$or", "$xor", "$xnor"):
            a, b = of("A", index), of("B", index)
            if kind == "$and":
                result = "0" if "0" in (a, b) else ("1" if a == b == "1" else None)
            elif kind == "$or":
                result = "1" if "1" in (a, b) else ("0" if a == b == "0" else None)
            elif a is not None and b is not None:
                result = str(int(a != b) ^ (kind == "$xnor"))
        elif kind == "$mux":
            select = of("S", 0)
            a, b = of("A", index), of("B", index)
            result = a if select == "0" else b if select == "1" else (a if a == b else None)
        elif kind in ("$logic_not", "$reduce_or", "$reduce_bool", "$reduce_and",
                      "$logic_and", "$logic_or") and index == 0:
            truth = []
            for pin in ("A", "B"):
                if pin in pins:
                    bits = every(pin)
                    if kind == "$reduce_and":
                        truth.append("0" if "0" in bits else "1" if None not in bits else None)
                    else:
                        truth.append("1" if "1" in bits else "0" if None not in bits else None)
            if kind == "$logic_not":
                result = None if truth[0] is None else "10"[int(truth[0])]
            elif kind == "$logic_and":
                result = "0" if "0" in truth else "1" if None not in truth else None
            elif kind == "$logic_or":
                result = "1" if "1" in truth else "0" if None not in truth else None
            else:
                result = truth[0]
        elif kind in ("$eq", "$ne") and index == 0:
            a, b = every("A"), every("B")
            width = max(len(a), len(b))
            a += ["0"] * (width - len(a))
            b += ["0"] * (width - len(b))
            if any(x is not None and y is not None and x != y for x, y in zip(a, b)):
                result = "1" if kind == "$ne" else "0"
            elif None not in a and None not in b:
                result = "0" if kind == "$ne" else "1"
        elif kind in ("$eq", "$ne", "$logic_not", "$reduce_or", "$reduce_bool", "$reduce_and",
                      "$logic_and", "$logic_or"):
            result = "0"
    memo[key] = result
    return result


# ----------------------------------------------------------------------------
# Cone walk
# ----------------------------------------------------------------------------

def sources_of(netlist, module, cell, index, stack, memo):
    """Input bits that output bit index of a combinational cell depends on
    while the resets are asserted."""
    kind = cell["type"]
    pins = cell["connections"]
    directions = cell.get("port_directions", {})

    def known(bit):
        return value(netlist, module, bit, stack, memo)

    if kind in BITWISE and len(pins["Y"]) == len(pins["A"]) and \
            ("B" not in pins or len(pins["B"]) == len(pins["Y"])):
        if kind == "$mux":
            select = known(pins["S"][0])
            if select == "0":
                return [pins["A"][index]]
            if select == "1":
                return [pins["B"][index]]
            return [pins["S"][0], pins["A"][index], pins["B"][index]]
        bits = [pins["A"][index]] + ([pins["B"][index]] if "B" in pins else [])
        if kind == "$and" and "0" in map(known, bits):
            return []
        if kind == "$or" and "1" in map(known, bits):
            return []
        return bits
    if kind in ("$logic_and", "$logic_or", "$reduce_and", "$reduce_or", "$reduce_bool",
                "$logic_not") and value(netlist, module, pins["Y"][index], stack, memo) \
            is not None:
        return []
    return [source for pin, bits in pins.items() if directions.get(pin) == "input"
            for source in bits]


def flop_inputs(netlist, module, cell, indices, stack, memo):
    """Inputs that the next value of a flip-flop without a reset depends on;
    none while its enable is held inactive or its SRST active."""
    pins = cell["connections"]
    sources = []
    if "SRST" in pins:
        reset = value(netlist, module, pins["SRST"][0], stack, memo)
        active = "1" if str(cell["parameters"].get("SRST_POLARITY", "1")).endswith("1") else "0"
        if reset == active:
            return []
    if "EN" in pins:
        enable = value(netlist, module, pins["EN"][0], stack, memo)
        active = "1" if str(cell["parameters"].get("EN_POLARITY", "1")).endswith("1") else "0"
        if enable is not None and enable != active:
            return []
        sources.append(pins["EN"][0])
    sources += [pins["D"][index] for index in indices]
    return sources + pins.get("SRST", [])


def walk(netlist, origins, visited, findings, memo):
    """Follows origins back to flip-flops; records each one without a
    configuration value with the first origin that reached it."""
    work = list(origins)
    while work:
        module, bit, stack, origin = work.pop()
        key = (module, bit, stack)
        if key in visited or bit in ("0", "1", "x", "z"):
            continue
        visited.add(key)
        driver = netlist.drivers[module].get(bit)
        if driver is None:
            continue
        if driver[0] == "input":
            if stack:
                parent, cell_name = stack[-1]
                connection = netlist.modules[parent]["cells"][cell_name]["connections"]
                work.append((parent, connection[driver[1]][driver[2]], stack[:-1], origin))
            continue
        _, cell_name, port, index = driver
        cell = netlist.modules[module]["cells"][cell_name]
        kind = cell["type"]
        if kind in netlist.modules:
            inner = netlist.modules[kind]["ports"][port]["bits"][index]
            work.append((kind, inner, stack + ((module, cell_name),), origin))
            continue
        if kind in BLOCKS or kind.startswith("$mem"):
            continue
        if kind in PIN_CELLS:
            work.extend((module, source, stack, origin) for pin in PIN_CELLS[kind]
                        for source in cell["connections"][pin])
            continue
        if kind in RESET_FLOPS or kind in OTHER_FLOPS:
            q = cell["connections"]["Q"][index]
            if start_value(netlist, module, q) is None:
                findings.setdefault(flop_name(netlist, module, stack, cell), (kind, origin))
                continue
            if is_reset_flop(netlist, module, cell, stack):
                continue

            work.extend((module, source, stack, origin)
                        for source in flop_inputs(netlist, module, cell, [index], stack, memo))
            continue
        for source in sources_of(netlist, module, cell, index, stack, memo):
            work.append((module, source, stack, origin))


def instances(netlist):
    pending = [(netlist.top, ())]
    while pending:
        module, stack = pending.pop()
        yield module, stack
        for cell_name, cell in netlist.modules[module]["cells"].items():
            if cell["type"] in netlist.modules:
                pending.append((cell["type"], stack + ((module, cell_name),)))


def check(netlist_path, out):
    netlist = Netlist(netlist_path)
    index_initial(netlist)

    # State that only configuration sets, and the device outputs
    memo = {}
    origins = []
    kept = 0
    for module, stack in instances(netlist):
        for cell in netlist.modules[module]["cells"].values():
            if cell["type"] not in OTHER_FLOPS:
                continue
            q = cell["connections"]["Q"]
            if not any(start_value(netlist, module, bit) for bit in q) or \
                    is_reset_flop(netlist, module, cell, stack):
                continue
            kept += 1
            origin = "configured " + flop_name(netlist, module, stack, cell)
            origins.extend((module, bit, stack, origin)
                           for bit in flop_inputs(netlist, module, cell, range(len(q)), stack,
                                                  memo))
    outputs = 0
    for port, body in netlist.modules[netlist.top]["ports"].items():
        if body["direction"] in ("output", "inout"):
            outputs += 1
            origins.extend((netlist.top, bit, (), "output " + port) for bit in body["bits"])
    if not kept or not outputs:
        raise CrossingError("%s has %d configured flip-flops and %d outputs"
                            % (netlist_path, kept, outputs))

    # Reset chains that start asserted, which the walk takes for granted
    findings = {}
    for module, stack in instances(netlist):
        if base_name(module) != "reset_sync":
            continue
        for cell in netlist.modules[module]["cells"].values():
            if cell["type"] in RESET_FLOPS and \
                    any(start_value(netlist, module, bit) != "1" for bit in cell["connections"]["Q"]):
                findings[flop_name(netlist, module, stack, cell)] = (cell["type"],
                                                                     "a domain reset")

    walk(netlist, origins, set(), findings, memo)

    out.write("## Start values of %s\n\n" % netlist_path)
    out.write("| Flip-flop | Cell | Reaches | Result |\n|---|---|---|---|\n")
    for name in sorted(findings):
        kind, origin = findings[name]
        out.write("| `%s` | %s | %s | FAIL |\n" % (name, kind, origin))
    for name in sorted(findings):
        out.write("FAIL: %s has no configuration value and reaches %s at its first edge\n"
                  % (name, findings[name][1]))
    out.write("\nconfigured flip-flops: %d, outputs: %d\n" % (kept, outputs))
    out.write("start values: %d flip-flops without a configuration value, %s\n"
              % (len(findings), "fail" if findings else "pass"))
    return len(findings)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="hierarchical yosys JSON netlist of the RTL")
    arguments = parser.parse_args()
    try:
        failures = check(arguments.netlist, sys.stdout)
    except (CrossingError, OSError, KeyError, ValueError) as error:
        print("FAIL: %s" % error)
        print("start values: not checked")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
