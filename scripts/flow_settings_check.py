#!/usr/bin/env python3
# ============================================================================
# flow_settings_check.py
# Clock constraints and device settings against the specification
# ============================================================================

"""Checks every FREQUENCY of constraints/hcfw_clocks.lpf against the clock
table of doc/specification.rst, the device, constraint files and floorplan
script that flow/pnr.sh passes to nextpnr, and the placer, seed, router and
thread count of flow/pnr.sh and flow/flow.mk against the place and route
settings."""

import argparse
import glob
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# Clock of the specification and the LPF object that carries it
CLOCK_OBJECTS = {
    "ref":      ("PORT", "clk_ref"),
    "tx":       ("NET",  "tx_clk"),
    "core":     ("NET",  "core_clk"),
    "state":    ("NET",  "state_clk"),
    "sram_clk": ("NET",  "sram_clk_shifted"),
}
for port in range(8):
    CLOCK_OBJECTS["rx%d" % port] = ("PORT", "rgmii_rxc[%d]" % port)

FLOORPLAN = "flow/floorplan.py"

# Seed word of a placement array, the script's own seed variable
SEED_WORDS = ('"$seed"', "$seed", '"${seed}"', "${seed}")

# Routing setting, its nextpnr option, the environment name that overrides
# its default in flow/pnr.sh, and its name in messages
ROUTING_SETTINGS = (("router",  "--router",  "ROUTER",  "router"),
                    ("threads", "--threads", "THREADS", "thread count"))


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Specification
# ----------------------------------------------------------------------------

def read_specification(path):
    with open(path) as handle:
        text = handle.read()

    match = re.search(r"\b(LFE5U)-(\d+)F-(\d)BG(\d+)\b", text)
    if not match:
        raise CheckError("%s: no LFE5U device name" % path)
    device = ["--%sk" % match.group(2), "--package", "CABGA%s" % match.group(4),
              "--speed", match.group(3)]

    start = text.find("Clock plan\n")
    if start < 0:
        raise CheckError("%s: no section 'Clock plan'" % path)
    clocks = {}
    in_table = False
    for line in text[start:].split("\n"):
        if line.startswith("+"):
            in_table = True
            continue
        if in_table and not line.startswith("|"):
            break
        if not in_table:
            continue
        cells = [cell.strip() for cell in line.strip("|").split("|")]
        if cells[0] in ("", "Clock"):
            continue
        frequency = re.match(r"([0-9.]+) MHz", cells[1])
        if not frequency:
            raise CheckError("%s: clock %s has no frequency in MHz: %r" % (path, cells[0],
                                                                          cells[1]))
        names = re.match(r"(\w+?)(\d+)\.\.(\w+?)(\d+)$", cells[0])
        if names:
            for index in range(int(names.group(2)), int(names.group(4)) + 1):
                clocks["%s%d" % (names.group(1), index)] = float(frequency.group(1))
        else:
            clocks[cells[0]] = float(frequency.group(1))
    if not clocks:
        raise CheckError("%s: clock table not found in section 'Clock plan'" % path)
    return device, clocks, read_place_settings(text, path)


def read_place_settings(text, path):
    """Placer, seed, router and thread count from the table of section 'Place
    and route settings'."""
    start = text.find("Place and route settings\n")
    if start < 0:
        raise CheckError("%s: no section 'Place and route settings'" % path)
    settings = {}
    rules = 0
    for line in text[start:].split("\n")[2:]:
        if re.match(r"^=+(\s+=+)+\s*$", line):
            rules += 1
            if rules == 3:
                break
            continue
        if rules == 2 and line.strip() and not line.startswith(" "):
            words = line.split()
            if len(words) < 2:
                raise CheckError("%s: unparsed place and route setting: %s" % (path, line))
            settings[words[0]] = words[1]
    for name in ("placer", "seed", "router", "threads"):
        if name not in settings:
            raise CheckError("%s: section 'Place and route settings' gives no %s" % (path, name))
    for name in ("seed", "threads"):
        if not settings[name].isdigit():
            raise CheckError("%s: %s %r is not a number" % (path, name, settings[name]))
    return {"placer":  settings["placer"],
            "seed":    int(settings["seed"]),
            "router":  settings["router"],
            "threads": settings["threads"]}


# ----------------------------------------------------------------------------
# Clock constraints
# ----------------------------------------------------------------------------

FREQUENCY = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;$')


def read_frequencies(path):
    found = {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            match = FREQUENCY.match(line)
            if not match:
                raise CheckError("%s:%d: unparsed line: %s" % (path, number, line))
            key = (match.group(1), match.group(2))
            if key in found:
                raise CheckError("%s:%d: %s %s constrained twice" % (path, number, *key))
            found[key] = float(match.group(3))
    return found


def check_clocks(clocks, frequencies, path):
    errors = []
    for clock, mhz in sorted(clocks.items()):
        if clock not in CLOCK_OBJECTS:
            errors.append("specification clock %s has no LPF object in this check" % clock)
            continue
        kind, name = CLOCK_OBJECTS[clock]
        constrained = frequencies.get((kind, name))
        if constrained is None:
            errors.append("%s: no FREQUENCY %s \"%s\" for clock %s" % (path, kind, name, clock))
        elif abs(constrained - mhz) > 1e-9:
            errors.append("%s: %s \"%s\" is %g MHz, clock %s is %g MHz"
                          % (path, kind, name, constrained, clock, mhz))
        else:
            print("  %-9s %-5s %-20s %7g MHz" % (clock, kind, name, mhz))
    known = {CLOCK_OBJECTS[c] for c in clocks if c in CLOCK_OBJECTS}
    for kind, name in sorted(set(frequencies) - known):
        errors.append("%s: FREQUENCY %s \"%s\" is no clock of the specification"
                      % (path, kind, name))
    return errors


# ----------------------------------------------------------------------------
# Place-and-route settings
# ----------------------------------------------------------------------------

def read_arrays(path):
    """Bash arrays assigned on one line, as word lists."""
    arrays = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\w+)=\((.*)\)\s*$", line.strip())
            if match:
                arrays[match.group(1)] = match.group(2).split()
    return arrays


def check_pnr(device, arrays, root, path):
    errors = []
    if "device" not in arrays:
        errors.append("%s: no device=( ) settings" % path)
    elif arrays["device"] != device:
        errors.append("%s: device settings %s, the specification's device needs %s"
                      % (path, " ".join(arrays["device"]), " ".join(device)))
    else:
        print("  device    %s" % " ".join(device))

    given = arrays.get("constraints", [])
    files = [given[i + 1] for i, word in enumerate(given[:-1]) if word == "--lpf"]
    for lpf in sorted(glob.glob(os.path.join(root, "constraints", "*.lpf"))):
        name = os.path.relpath(lpf, root)
        if name not in files:
            errors.append("%s: %s is not passed to nextpnr" % (path, name))
        else:
            print("  --lpf     %s" % name)

    placement = arrays.get("placement", [])
    if FLOORPLAN not in [placement[i + 1] for i, word in enumerate(placement[:-1])
                         if word == "--pre-place"]:
        errors.append("%s: the shell regions of %s are not set by --pre-place"
                      % (path, FLOORPLAN))
    else:
        print("  --pre-place %s" % FLOORPLAN)

    return errors


# ----------------------------------------------------------------------------
# Placer and seed
# ----------------------------------------------------------------------------

def read_assignments(root, path, name):
    """Every one-line assignment of a bash array, plain or behind a test, with
    its line number."""
    found = []
    with open(os.path.join(root, path)) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"^\s*(?:\[[^\]]*\]\s*&&\s*)?%s=\((.*)\)\s*$" % name, line)
            if match:
                found.append((number, match.group(1).split()))
    return found


def option_values(words, option):
    return [words[i + 1] for i, word in enumerate(words[:-1]) if word == option]


def read_seed_default(root, path):
    """Line and value of the default seed of flow/pnr.sh, seed=${3:-${SEED:-N}}."""
    with open(os.path.join(root, path)) as handle:
        for number, line in enumerate(handle, 1):
            if re.match(r"^\s*seed=", line):
                match = re.search(r":-(\d+)\}+\s*$", line)
                if not match:
                    raise CheckError("%s:%d: no default seed in: %s" % (path, number,
                                                                      line.strip()))
                return number, int(match.group(1))
    raise CheckError("%s: no seed= assignment" % path)


def read_make_seed(root, path):
    """Line and value of SEED ?= N of flow/flow.mk."""
    with open(os.path.join(root, path)) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"^SEED\s*\??=\s*(\S*)\s*$", line)
            if match:
                if not match.group(1).isdigit():
                    raise CheckError("%s:%d: unparsed seed: %s" % (path, number, line.strip()))
                return number, int(match.group(1))
    raise CheckError("%s: no SEED assignment" % path)


def check_placement(settings, root, pnr="flow/pnr.sh", make="flow/flow.mk"):
    placer, seed = settings["placer"], settings["seed"]
    errors = []
    assignments = read_assignments(root, pnr, "placement")
    if not assignments:
        errors.append("%s: no placement=( ) settings" % pnr)
    for number, words in assignments:
        placers = option_values(words, "--placer")
        seeds = option_values(words, "--seed")
        if placers != [placer]:
            errors.append("%s:%d: placer %s, the specification's placer is %s"
                          % (pnr, number, " ".join(placers) or "not set", placer))
        elif len(seeds) != 1 or seeds[0] not in SEED_WORDS:
            errors.append("%s:%d: placement does not pass --seed \"$seed\" (seed %s)"
                          % (pnr, number, " ".join(seeds) or "not set"))
        else:
            print("  %-16s --placer %s --seed %s" % ("%s:%d" % (pnr, number), placer, seeds[0]))

    number, value = read_seed_default(root, pnr)
    if value != seed:
        errors.append("%s:%d: default seed %d, the specification's seed is %d"
                      % (pnr, number, value, seed))
    else:
        print("  %-16s default seed %d" % ("%s:%d" % (pnr, number), value))

    number, value = read_make_seed(root, make)
    if value != seed:
        errors.append("%s:%d: SEED %d, the specification's seed is %d"
                      % (make, number, value, seed))
    else:
        print("  %-16s SEED %d" % ("%s:%d" % (make, number), value))
    return errors


# ----------------------------------------------------------------------------
# Router and threads
# ----------------------------------------------------------------------------

def read_default(root, path, name, variable):
    """Line and value of the default of name=${VARIABLE:-value} in flow/pnr.sh."""
    with open(os.path.join(root, path)) as handle:
        for number, line in enumerate(handle, 1):
            if re.match(r"^\s*%s=" % name, line):
                match = re.match(r"^\s*%s=\$\{%s:-([\w.]+)\}\s*$" % (name, variable), line)
                if not match:
                    raise CheckError("%s:%d: no default %s in: %s" % (path, number, name,
                                                                    line.strip()))
                return number, match.group(1)
    raise CheckError("%s: no %s= assignment" % (path, name))


def check_routing(settings, root, pnr="flow/pnr.sh"):
    errors = []
    assignments = read_assignments(root, pnr, "routing")
    if not assignments:
        errors.append("%s: no routing=( ) settings" % pnr)
    for number, words in assignments:
        for name, option, _, _ in ROUTING_SETTINGS:
            values = option_values(words, option)
            accepted = ('"$%s"' % name, "$%s" % name, '"${%s}"' % name, "${%s}" % name)
            if len(values) != 1 or values[0] not in accepted:
                errors.append("%s:%d: routing does not pass %s \"$%s\" (%s %s)"
                              % (pnr, number, option, name, option,
                                 " ".join(values) or "not set"))
            else:
                print("  %-16s %s %s" % ("%s:%d" % (pnr, number), option, values[0]))

    for name, _, variable, label in ROUTING_SETTINGS:
        number, value = read_default(root, pnr, name, variable)
        if value != settings[name]:
            errors.append("%s:%d: default %s %s, the specification's %s is %s"
                          % (pnr, number, label, value, label, settings[name]))
        else:
            print("  %-16s default %s %s" % ("%s:%d" % (pnr, number), label, value))
    return errors


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=ROOT, help="tree to check")
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.root)

    errors = []
    try:
        device, clocks, settings = read_specification(
            os.path.join(root, "doc", "specification.rst"))
        lpf = os.path.join(root, "constraints", "hcfw_clocks.lpf")
        print("clocks of %s:" % os.path.relpath(lpf, root))
        errors += check_clocks(clocks, read_frequencies(lpf), os.path.relpath(lpf, root))
        pnr = os.path.join(root, "flow", "pnr.sh")
        print("settings of %s:" % os.path.relpath(pnr, root))
        errors += check_pnr(device, read_arrays(pnr), root, os.path.relpath(pnr, root))
        print("placer and seed:")
        errors += check_placement(settings, root)
        print("router and threads:")
        errors += check_routing(settings, root)
    except (CheckError, OSError, ValueError) as error:
        errors.append(str(error))

    if errors:
        for error in errors:
            print("FAIL: %s" % error)
        return 1
    print("flow_settings_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
