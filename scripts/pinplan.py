#!/usr/bin/env python3
# ============================================================================
# pinplan.py
# Pin and bank plan of hcfw_top on CABGA554
# ============================================================================

"""Writes constraints/hcfw_cabga554.lpf from the Trellis I/O database, or
checks an existing LPF (and optionally a synthesized netlist) against it."""

import argparse
import json
import os
import re
import sys
from collections import OrderedDict, defaultdict

DEVICE  = "LFE5U-85F"
PACKAGE = "CABGA554"

# ----------------------------------------------------------------------------
# Board facts
# ----------------------------------------------------------------------------

BANK_VCCIO = {0: 2.5, 1: 2.5, 2: 2.5, 3: 2.5, 4: 2.5, 6: 2.5, 7: 3.3, 8: 3.3}

IO_TYPE_VCCIO = {"LVCMOS25": 2.5, "LVCMOS33": 3.3}

BANK_POSITION = {0: "top left", 1: "top right", 2: "right upper", 3: "right lower",
                 4: "bottom right", 6: "left lower", 7: "left upper", 8: "bottom left"}

# Banks that no user signal may take: bank 8 holds the configuration pins
RESERVED_BANKS = {8}

RX_CLOCK_FUNCTIONS = ("PCLKT", "GR_PCLK")
REFERENCE_FUNCTION = "URC_GPLL0T_IN"


class PlanError(Exception):
    pass


class Signal:
    def __init__(self, name, direction, bank, io_type, group, drive=None,
                 slew=None, pull=None, pin_function=None):
        self.name         = name
        self.direction    = direction
        self.bank         = bank
        self.io_type      = io_type
        self.group        = group
        self.drive        = drive
        self.slew         = slew
        self.pull         = pull
        self.pin_function = pin_function
        self.ball         = None

    def attributes(self):
        items = [("IO_TYPE", self.io_type)]
        if self.direction in ("output", "inout"):
            items += [("DRIVE", str(self.drive)), ("SLEWRATE", self.slew)]
        if self.pull:
            items.append(("PULLMODE", self.pull))
        return items


# ----------------------------------------------------------------------------
# Trellis database
# ----------------------------------------------------------------------------

def find_database(explicit):
    if explicit:
        candidates = [explicit]
    elif os.environ.get("TRELLIS_DB"):
        candidates = [os.environ["TRELLIS_DB"]]
    else:
        candidates = ["/usr/local/share/trellis/database", "/usr/share/trellis/database"]
    for candidate in candidates:
        for path in (candidate, os.path.join(candidate, "ECP5", DEVICE, "iodb.json")):
            if os.path.isfile(path):
                return path
    raise PlanError("iodb.json of %s not found in %s; give --database or set TRELLIS_DB to "
                    "the Trellis database folder" % (DEVICE, ", ".join(candidates)))


class Package:
    def __init__(self, path):
        with open(path) as handle:
            database = json.load(handle)
        if PACKAGE not in database.get("packages", {}):
            raise PlanError("%s has no package %s" % (path, PACKAGE))
        metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
        self.pins = {}
        for ball, location in database["packages"][PACKAGE].items():
            key = (location["row"], location["col"], location["pio"])
            if key not in metadata:
                raise PlanError("ball %s has no pio_metadata entry" % ball)
            entry = metadata[key]
            self.pins[ball] = {"bank": entry["bank"], "row": key[0], "col": key[1],
                               "pio": key[2], "function": entry.get("function", "")}

    def bank_pins(self, bank):
        """Balls of a bank in edge order: along the column for the top and
        bottom, along the row for the sides."""
        balls = [b for b, p in self.pins.items() if p["bank"] == bank]
        return sorted(balls, key=lambda b: (self.pins[b]["row"], self.pins[b]["col"],
                                            self.pins[b]["pio"]))

    def bank_size(self, bank):
        return sum(1 for p in self.pins.values() if p["bank"] == bank)


# ----------------------------------------------------------------------------
# Signal list
# ----------------------------------------------------------------------------

def rgmii_signals(port, bank):
    rx = "Port %d receive (rx%d clock)" % (port, port)
    tx = "Port %d transmit (tx clock)" % port
    signals = [Signal("rgmii_rxc[%d]" % port, "input", bank, "LVCMOS25", rx,
                      pin_function=RX_CLOCK_FUNCTIONS),
               Signal("rgmii_rx_ctl[%d]" % port, "input", bank, "LVCMOS25", rx)]
    signals += [Signal("rgmii_rxd[%d]" % (4 * port + i), "input", bank, "LVCMOS25", rx)
                for i in range(4)]
    signals += [Signal("rgmii_txc[%d]" % port, "output", bank, "LVCMOS25", tx, 8, "FAST"),
                Signal("rgmii_tx_ctl[%d]" % port, "output", bank, "LVCMOS25", tx, 8, "FAST")]
    signals += [Signal("rgmii_txd[%d]" % (4 * port + i), "output", bank, "LVCMOS25", tx,
                       8, "FAST") for i in range(4)]
    return signals


def plan_signals():
    plan = OrderedDict()

    plan["reference"] = [Signal("clk_ref", "input", 2, "LVCMOS25",
                                "Reference clock (ref, 25 MHz)",
                                pin_function=(REFERENCE_FUNCTION,))]

    for port in range(8):
        plan["rgmii%d" % port] = rgmii_signals(port, 6 if port < 4 else 3)

    data = "SRAM data (state clock)"
    plan["sram_data_low"] = [Signal("sram_dq[%d]" % i, "inout", 0, "LVCMOS25", data, 8, "FAST")
                             for i in range(32)]
    plan["sram_data_high"] = [Signal("sram_dq[%d]" % i, "inout", 1, "LVCMOS25", data, 8, "FAST")
                              for i in range(32, 72)]

    control = "SRAM clocks, address and control (state clock)"
    sram = [Signal("sram_clk[%d]" % i, "output", 2, "LVCMOS25", control, 8, "FAST")
            for i in range(2)]
    sram += [Signal(name, "output", 2, "LVCMOS25", control, 8, "FAST")
             for name in ("sram_ce_n", "sram_we_n", "sram_adv_ld_n", "sram_oe_n")]
    sram += [Signal("sram_a[%d]" % i, "output", 2, "LVCMOS25", control, 8, "FAST")
             for i in range(19)]
    plan["sram_control"] = sram

    host = "Host SPI, interrupt, reset and status (core clock)"
    plan["host"] = [
        Signal("spi_sck",      "input",  7, "LVCMOS33", host),
        Signal("spi_cs_n",     "input",  7, "LVCMOS33", host, pull="UP"),
        Signal("spi_mosi",     "input",  7, "LVCMOS33", host),
        Signal("spi_miso",     "output", 7, "LVCMOS33", host, 8, "SLOW"),
        Signal("host_irq_n",   "output", 7, "LVCMOS33", host, 8, "SLOW"),
        Signal("host_reset_n", "input",  7, "LVCMOS33", host, pull="UP"),
    ] + [Signal("status_led[%d]" % i, "output", 7, "LVCMOS33", host, 8, "SLOW")
         for i in range(4)]

    management = "PHY management (core clock)"
    plan["phy"] = [
        Signal("mdc",            "output", 4, "LVCMOS25", management, 8, "SLOW"),
        Signal("mdio",           "inout",  4, "LVCMOS25", management, 8, "SLOW", "UP"),
        Signal("phy_reset_n[0]", "output", 4, "LVCMOS25", management, 8, "SLOW"),
        Signal("phy_reset_n[1]", "output", 4, "LVCMOS25", management, 8, "SLOW"),
        Signal("phy_irq_n[0]",   "input",  4, "LVCMOS25", management, pull="UP"),
        Signal("phy_irq_n[1]",   "input",  4, "LVCMOS25", management, pull="UP"),
    ]
    return plan


# ----------------------------------------------------------------------------
# Allocation
# ----------------------------------------------------------------------------

def has_function(package, ball, functions):
    return package.pins[ball]["function"].startswith(tuple(functions))


def allocate(package, plan):
    """Ball assignment. Clock inputs take their special pins first; each
    RGMII port then takes a run of consecutive balls of its bank."""
    free = {bank: package.bank_pins(bank) for bank in BANK_VCCIO}

    def take(bank, ball):
        free[bank].remove(ball)
        return ball

    # Reference clock; its complement pin stays free to keep the input quiet
    reference = plan["reference"][0]
    balls = [b for b in free[2] if package.pins[b]["function"] == REFERENCE_FUNCTION]
    if len(balls) != 1:
        raise PlanError("bank 2 has %d %s pins" % (len(balls), REFERENCE_FUNCTION))
    reference.ball = take(2, balls[0])
    for ball in list(free[2]):
        if package.pins[ball]["function"] == REFERENCE_FUNCTION.replace("T_IN", "C_IN"):
            take(2, ball)

    # RGMII receive clocks, then each port's remaining eleven pins
    for bank, ports in ((6, range(0, 4)), (3, range(4, 8))):
        clock_balls = [b for b in free[bank] if has_function(package, b, RX_CLOCK_FUNCTIONS)]
        if len(clock_balls) < len(ports):
            raise PlanError("bank %d has %d clock inputs for %d ports"
                            % (bank, len(clock_balls), len(ports)))
        for port, ball in zip(ports, clock_balls):
            plan["rgmii%d" % port][0].ball = take(bank, ball)
        for port in ports:
            for signal in plan["rgmii%d" % port][1:]:
                if not free[bank]:
                    raise PlanError("bank %d is out of pins at %s" % (bank, signal.name))
                signal.ball = take(bank, free[bank][0])

    # Everything else in edge order of its bank
    for key in ("sram_data_low", "sram_data_high", "sram_control", "host", "phy"):
        for signal in plan[key]:
            if not free[signal.bank]:
                raise PlanError("bank %d is out of pins at %s" % (signal.bank, signal.name))
            signal.ball = take(signal.bank, free[signal.bank][0])


def apply_overrides(plan, overrides):
    signals = {s.name: s for group in plan.values() for s in group}
    for item in overrides:
        name, _, ball = item.partition("=")
        if name not in signals or not ball:
            raise PlanError("bad override %r (expected SIGNAL=BALL with a planned signal)" % item)
        signals[name].ball = ball


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_plan(package, signals):
    """Raises PlanError listing every violation of the board rules."""
    errors = []
    owner = {}
    bank_types = defaultdict(set)

    for signal in signals:
        if signal.ball not in package.pins:
            errors.append("%s: ball %s is not a %s user I/O" % (signal.name, signal.ball, PACKAGE))
            continue
        pin = package.pins[signal.ball]
        if signal.ball in owner:
            errors.append("ball %s used by both %s and %s" % (signal.ball, owner[signal.ball],
                                                             signal.name))
        owner[signal.ball] = signal.name

        if pin["bank"] in RESERVED_BANKS:
            errors.append("%s: ball %s is in reserved bank %d" % (signal.name, signal.ball,
                                                                  pin["bank"]))
        if signal.bank is not None and pin["bank"] != signal.bank:
            errors.append("%s: ball %s is in bank %d, plan says bank %d"
                          % (signal.name, signal.ball, pin["bank"], signal.bank))
        if signal.io_type not in IO_TYPE_VCCIO:
            errors.append("%s: I/O type %s not allowed" % (signal.name, signal.io_type))
        else:
            bank_types[pin["bank"]].add(signal.io_type)
            if IO_TYPE_VCCIO[signal.io_type] != BANK_VCCIO[pin["bank"]]:
                errors.append("%s: %s needs VCCIO %.1f V, bank %d is %.1f V"
                              % (signal.name, signal.io_type, IO_TYPE_VCCIO[signal.io_type],
                                 pin["bank"], BANK_VCCIO[pin["bank"]]))
        if signal.pin_function and not pin["function"].startswith(tuple(signal.pin_function)):
            errors.append("%s: ball %s (%s) is not a %s pin"
                          % (signal.name, signal.ball, pin["function"] or "general",
                             " or ".join(signal.pin_function)))
        if signal.direction in ("output", "inout") and (signal.drive is None or not signal.slew):
            errors.append("%s: output without DRIVE and SLEWRATE" % signal.name)

    for bank, types in bank_types.items():
        if len({IO_TYPE_VCCIO[t] for t in types}) > 1:
            errors.append("bank %d mixes VCCIO of %s" % (bank, ", ".join(sorted(types))))

    names = [s.name for s in signals]
    for name in sorted({n for n in names if names.count(n) > 1}):
        errors.append("signal %s is placed more than once" % name)

    if errors:
        raise PlanError("pin plan violates %d rule(s):\n  %s" % (len(errors), "\n  ".join(errors)))


# ----------------------------------------------------------------------------
# LPF output and input
# ----------------------------------------------------------------------------

def write_lpf(path, plan):
    lines = [
        "# " + "=" * 76,
        "# hcfw_cabga554.lpf",
        "# Pin and I/O standard plan for LFE5U-85F CABGA554",
        "# " + "=" * 76,
        "#",
        "# Generated by scripts/pinplan.py from the Trellis I/O database; edit the",
        "# generator, not this file.",
        "",
    ]
    group = None
    for signal in (s for g in plan.values() for s in g):
        if signal.group != group:
            if group is not None:
                lines.append("")
            group = signal.group
            lines += ["# " + "-" * 76, "# " + group, "# " + "-" * 76, ""]
        attributes = " ".join("%s=%s" % item for item in signal.attributes())
        lines.append('LOCATE COMP "%s" SITE "%s";' % (signal.name, signal.ball))
        lines.append('IOBUF  PORT "%s" %s;' % (signal.name, attributes))
    text = "\n".join(lines) + "\n"
    with open(path, "w") as handle:
        handle.write(text)


LOCATE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
IOBUF  = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)*)\s*;$')


def read_lpf(path):
    """Signals of an LPF that holds only LOCATE and IOBUF lines."""
    located = OrderedDict()
    attributes = {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            match = LOCATE.match(line)
            if match:
                if match.group(1) in located:
                    raise PlanError("%s:%d: %s located twice" % (path, number, match.group(1)))
                located[match.group(1)] = match.group(2)
                continue
            match = IOBUF.match(line)
            if match:
                attributes[match.group(1)] = dict(item.split("=")
                                                  for item in match.group(2).split())
                continue
            raise PlanError("%s:%d: unparsed line: %s" % (path, number, line))

    signals = []
    for name, ball in located.items():
        if name not in attributes:
            raise PlanError("%s: %s has LOCATE but no IOBUF" % (path, name))
        found = attributes[name]
        direction = "output" if "DRIVE" in found else "input"
        signal = Signal(name, direction, None, found.get("IO_TYPE"), None,
                        found.get("DRIVE"), found.get("SLEWRATE"), found.get("PULLMODE"))
        signal.ball = ball
        signals.append(signal)
    for name in attributes:
        if name not in located:
            raise PlanError("%s: %s has IOBUF but no LOCATE" % (path, name))
    return signals


def merge_with_plan(signals, path):
    """Gives LPF signals the bank, direction and pin function of the plan."""
    planned = {s.name: s for group in plan_signals().values() for s in group}
    errors = []
    for signal in signals:
        rule = planned.get(signal.name)
        if rule is None:
            errors.append("%s: %s is not a planned signal" % (path, signal.name))
            continue
        signal.bank         = rule.bank
        signal.pin_function = rule.pin_function
        signal.group        = rule.group
        if (signal.direction == "output") != (rule.direction in ("output", "inout")):
            errors.append("%s: %s has %s attributes, plan says %s"
                          % (path, signal.name, signal.direction, rule.direction))
    located = {s.name for s in signals}
    errors += ["%s: planned signal %s has no pin" % (path, name)
               for name in planned if name not in located]
    if errors:
        raise PlanError("LPF and plan disagree:\n  " + "\n  ".join(errors))


def netlist_ports(path):
    with open(path) as handle:
        netlist = json.load(handle)
    tops = [m for m in netlist["modules"].values()
            if str(m.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        raise PlanError("%s: expected one top module, found %d" % (path, len(tops)))
    names = set()
    for name, port in tops[0]["ports"].items():
        width = len(port["bits"])
        if width == 1 and not port.get("upto") and "offset" not in port:
            names.add(name)
        else:
            offset = port.get("offset", 0)
            names.update("%s[%d]" % (name, offset + i) for i in range(width))
    return names


def check_against_netlist(signals, ports, lpf_path, netlist_path):
    planned = {s.name for s in signals}
    missing = sorted(ports - planned)
    extra   = sorted(planned - ports)
    errors  = ["top port %s has no pin in %s" % (n, lpf_path) for n in missing]
    errors += ["%s constrains %s, which %s lacks" % (lpf_path, n, netlist_path) for n in extra]
    if errors:
        raise PlanError("LPF and netlist disagree:\n  " + "\n  ".join(errors))


# ----------------------------------------------------------------------------
# Bank table
# ----------------------------------------------------------------------------

def bank_table(package, signals):
    use = defaultdict(list)
    for signal in signals:
        use[package.pins[signal.ball]["bank"]].append(signal)
    rows = ["| Bank | Position | VCCIO | Use | Used | Available |",
            "|---|---|---|---|---|---|"]
    total = 0
    for bank in sorted(BANK_VCCIO):
        groups = OrderedDict()
        ports = sorted({int(m.group(1)) for m in
                        (re.match(r"rgmii_\w+\[(\d+)\]", s.name) for s in use[bank]
                         if s.name.startswith(("rgmii_rxc", "rgmii_txc"))) if m})
        if ports:
            groups["RGMII ports %d to %d" % (ports[0], ports[-1])] = None
        for signal in use[bank]:
            if not signal.name.startswith("rgmii_"):
                groups.setdefault(signal.group or "", None)
        rows.append("| %d | %s | %.1f V | %s | %d | %d |"
                    % (bank, BANK_POSITION[bank], BANK_VCCIO[bank],
                       "; ".join(groups) or "none", len(use[bank]), package.bank_size(bank)))
        total += len(use[bank])
    rows.append("| all | | | | %d | %d |" % (total, len(package.pins)))
    return "\n".join(rows)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", help="Trellis database folder or iodb.json")
    parser.add_argument("--output", default="constraints/hcfw_cabga554.lpf")
    parser.add_argument("--check", metavar="LPF", help="check an existing LPF instead of writing")
    parser.add_argument("--netlist", help="yosys JSON whose top ports the LPF must match")
    parser.add_argument("--force", action="append", default=[], metavar="SIGNAL=BALL",
                        help="override one allocation before the checks")
    parser.add_argument("--table", action="store_true", help="print the bank plan")
    arguments = parser.parse_args()

    try:
        package = Package(find_database(arguments.database))
        if arguments.check:
            signals = read_lpf(arguments.check)
            merge_with_plan(signals, arguments.check)
            check_plan(package, signals)
            source = arguments.check
        else:
            plan = plan_signals()
            allocate(package, plan)
            apply_overrides(plan, arguments.force)
            signals = [s for group in plan.values() for s in group]
            check_plan(package, signals)
            write_lpf(arguments.output, plan)
            written = read_lpf(arguments.output)
            merge_with_plan(written, arguments.output)
            check_plan(package, written)
            source = arguments.output
        if arguments.netlist:
            check_against_netlist(signals, netlist_ports(arguments.netlist), source,
                                  arguments.netlist)
    except (PlanError, OSError, ValueError, KeyError) as error:
        print("pinplan: error: %s" % error, file=sys.stderr)
        return 1

    if arguments.table:
        print(bank_table(package, signals))
    print("pinplan: %s: %d signals, every ball used once, bank VCCIO consistent"
          % (source, len(signals)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
