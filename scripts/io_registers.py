#!/usr/bin/env python3
# ============================================================================
# io_registers.py
# RGMII and SRAM pins registered in their I/O cells, from a packed netlist
# ============================================================================

"""Reads a nextpnr-ecp5 JSON written with --write after packing (--pack-only
is enough) and checks that every RGMII and SRAM data, control and clock pin
goes through the register of its I/O cell (IDDRX1F, ODDRX1F or an I/O
flip-flop, packed as IOLOGIC or SIOLOGIC), and that every SRAM data pin takes
its output enable from the tristate register of that cell, so that its pin
timing does not depend on fabric routing. Fails, naming each pin, where a pin
or its output enable is driven or read by a fabric cell, where its I/O logic
holds no register, or where a pin of the list is missing from the netlist."""

import argparse
import json
import re
import sys

# Top-level ports checked, with every bit of each
PORTS = ["rgmii_rxd", "rgmii_rx_ctl", "rgmii_txd", "rgmii_tx_ctl", "rgmii_txc",
         "sram_dq", "sram_a", "sram_we_n", "sram_adv_ld_n", "sram_ce_n", "sram_oe_n", "sram_clk"]

IO_LOGIC = ("IOLOGIC", "SIOLOGIC")

# I/O logic modes of the nextpnr-ecp5 packer that register data; NONE is an
# input or output delay alone
REGISTERED_MODES = ("IDDRX1_ODDRX1", "IREG_OREG", "IDDRXN", "ODDRXN", "MIDDRX_MODDRX")

# Output register to pad, input pad to register
OUTPUT_DATA = ("TXDATA0", "TXDATA1", "TXDATA2", "TXDATA3", "TXDATA4", "TXDATA5", "TXDATA6")
INPUT_DATA = ("RXDATA0", "RXDATA1", "RXDATA2", "RXDATA3", "RXDATA4", "RXDATA5", "RXDATA6", "INFF")

# Ports whose every pin takes its output enable from the tristate register of
# its I/O logic (IOLTO), with nothing on the fabric enable T
REGISTERED_ENABLES = ("sram_dq",)


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                design = json.load(handle)
            modules = design["modules"]
        except (OSError, ValueError, KeyError) as error:
            raise NetlistError("%s: %s" % (path, error))
        if len(modules) != 1:
            raise NetlistError("%s: %d modules, expected the one top of a packed netlist"
                               % (path, len(modules)))
        self.module = list(modules.values())[0]
        self.cells = self.module.get("cells", {})
        self.drivers = {}
        self.users = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.drivers[bit] = (name, port)
                    else:
                        self.users.setdefault(bit, []).append((name, port))
        if not any(c["type"] in ("TRELLIS_IO",) for c in self.cells.values()):
            raise NetlistError("%s holds no TRELLIS_IO cell: not a netlist written by "
                               "nextpnr-ecp5 after packing" % path)
        # Pad net of each I/O buffer
        self.pads = {}
        for name, cell in self.cells.items():
            if cell["type"] == "TRELLIS_IO":
                for bit in cell["connections"].get("B", []):
                    self.pads[bit] = name

    def net(self, cell, port):
        bits = [b for b in self.cells[cell]["connections"].get(port, []) if isinstance(b, int)]
        return bits[0] if bits else None

    def type_of(self, name):
        return self.cells[name]["type"]


def pin_names(netlist, ports):
    """(pin name, pad bit) of every bit of the ports checked"""
    pins = []
    missing = []
    declared = netlist.module.get("ports", {})
    for port in ports:
        if port not in declared:
            missing.append(port)
            continue
        bits = declared[port]["bits"]
        for index, bit in enumerate(bits):
            pins.append(("%s[%d]" % (port, index) if len(bits) > 1 else port, port, bit))
    return pins, missing


def registered(netlist, cell):
    """Why an I/O logic cell does not register, or None"""
    mode = netlist.cells[cell].get("parameters", {}).get("MODE", "NONE")
    if mode not in REGISTERED_MODES:
        return "its I/O logic %s is in mode %s, with no register" % (cell, mode)
    if netlist.net(cell, "CLK") is None:
        return "its I/O logic %s has no clock" % cell
    return None


def registered_enable(netlist, io):
    """Why the output enable of an I/O buffer is not its tristate register, or None"""
    if netlist.net(io, "IOLTO") is None:
        if netlist.net(io, "T") is None:
            return "none, the pad always drives"
        return "taken from the fabric on T, not from the tristate register (IOLTO)"
    driver = netlist.drivers.get(netlist.net(io, "IOLTO"))
    if driver is None or netlist.type_of(driver[0]) not in IO_LOGIC or driver[1] != "IOLTO":
        return "IOLTO not driven by the IOLTO output of I/O logic (%s)" % (driver,)
    cell = driver[0]
    parameters = netlist.cells[cell].get("parameters", {})
    if netlist.net(cell, "TSDATA0") is None:
        return "I/O logic %s has no tristate register input (TSDATA0)" % cell
    if netlist.net(cell, "CLK") is None:
        return "I/O logic %s has no clock" % cell
    if parameters.get("TSREG.OUTREGMODE", "FF") != "FF":
        return "tristate register of %s is a %s" % (cell, parameters["TSREG.OUTREGMODE"])
    selected = netlist.cells[io].get("parameters", {}).get("TRIMUX_TSREG", "PADDT")
    if selected != "IOLTO":
        return "the pad selects %s, not the tristate register (TRIMUX_TSREG)" % selected
    return None


def check_pin(netlist, pin, port, bit):
    """Faults of one pin and the notes on its registered enable"""
    faults, notes = [], []
    io = netlist.pads.get(bit)
    if io is None:
        return ["no I/O buffer on its pad net"], notes
    direction = netlist.cells[io].get("parameters", {}).get("DIR", "")
    outputs = direction in ("OUTPUT", "BIDIR")
    inputs = direction in ("INPUT", "BIDIR")
    if not (outputs or inputs):
        return ["I/O buffer %s has direction '%s'" % (io, direction)], notes

    if outputs:
        # Data to the pad: from the IOLDO of a registering I/O logic cell
        direct = netlist.net(io, "I")
        if direct is not None:
            driver = netlist.drivers.get(direct)
            faults.append("output driven by fabric cell %s (%s) through I"
                          % (driver[0], netlist.type_of(driver[0])) if driver
                          else "output on I from an undriven net")
        registered_out = netlist.net(io, "IOLDO")
        if registered_out is None and direct is None:
            faults.append("output not driven")
        elif registered_out is not None:
            driver = netlist.drivers.get(registered_out)
            if driver is None or netlist.type_of(driver[0]) not in IO_LOGIC:
                faults.append("IOLDO not driven by I/O logic (%s)" % (driver,))
            else:
                reason = registered(netlist, driver[0])
                if reason:
                    faults.append("output: " + reason)
                elif not any(netlist.net(driver[0], p) is not None for p in OUTPUT_DATA):
                    faults.append("output: I/O logic %s has no output data" % driver[0])
        # Output enable
        enable = netlist.net(io, "T")
        if enable is not None:
            driver = netlist.drivers.get(enable)
            if driver is not None and netlist.type_of(driver[0]) not in IO_LOGIC:
                faults.append("output enable driven by fabric cell %s (%s)"
                              % (driver[0], netlist.type_of(driver[0])))
        if port in REGISTERED_ENABLES:
            reason = registered_enable(netlist, io)
            if reason:
                faults.append("output enable: " + reason)
            else:
                notes.append("output enable in the tristate register of its I/O cell")

    if inputs:
        # Data from the pad: read by the I/O logic cell only, which registers it
        pad_out = netlist.net(io, "O")
        readers = netlist.users.get(pad_out, []) if pad_out is not None else []
        if not readers:
            faults.append("input not read")
        io_readers = []
        for cell, cell_port in readers:
            if netlist.type_of(cell) in IO_LOGIC:
                io_readers.append(cell)
            else:
                faults.append("input read by fabric cell %s (%s) on %s"
                              % (cell, netlist.type_of(cell), cell_port))
        for cell in io_readers:
            reason = registered(netlist, cell)
            if reason:
                faults.append("input: " + reason)
            elif not any(netlist.net(cell, p) is not None for p in INPUT_DATA):
                faults.append("input: I/O logic %s gives no registered data" % cell)
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="nextpnr-ecp5 JSON written with --write after packing")
    parser.add_argument("--ports", help="comma-separated ports to check (default: all RGMII "
                        "and SRAM data, control and clock ports)")
    parser.add_argument("--title", default=None)
    arguments = parser.parse_args()
    ports = arguments.ports.split(",") if arguments.ports else PORTS

    try:
        netlist = Netlist(arguments.netlist)
    except NetlistError as error:
        print("io_registers: error: %s" % error, file=sys.stderr)
        return 1
    pins, missing = pin_names(netlist, ports)
    failures = ["%s: port missing from the netlist" % port for port in missing]
    notes = []
    for pin, port, bit in pins:
        pin_faults, pin_notes = check_pin(netlist, pin, port, bit)
        failures += ["%s: %s" % (pin, fault) for fault in pin_faults]
        notes += ["%s: %s" % (pin, note) for note in pin_notes]

    title = arguments.title or arguments.netlist
    for port in sorted(set(p for _, p, _ in pins) & set(REGISTERED_ENABLES)):
        count = sum(1 for note in notes if re.match(re.escape(port) + r"(\[|:)", note))
        total = sum(1 for _, p, _ in pins if p == port)
        print("io_registers: %s: %d of %d %s output enables in the tristate registers of "
              "their I/O cells" % (title, count, total, port))
    if failures:
        for failure in failures:
            print("io_registers: FAIL %s" % failure, file=sys.stderr)
        bad = set(f.split(": ")[0] for f in failures) - set(missing)
        print("io_registers: %s: FAIL, %d of %d pins not registered in their I/O cells%s"
              % (title, len(bad), len(pins),
                 ", %d ports missing" % len(missing) if missing else ""), file=sys.stderr)
        return 1
    print("io_registers: %s: PASS, %d pins of %d ports registered in their I/O cells"
          % (title, len(pins), len(ports)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
