#!/usr/bin/env python3
# ============================================================================
# flow_pll_check.py
# PLL settings against the ECP5 sysCLOCK limits and ecppll
# ============================================================================

"""Reads the EHXPLLL parameters of rtl/top/pll_*.v, derives PFD, VCO, output
frequencies and phases, checks them against the device limits and the
frequencies the design needs, and cross-checks the phase convention with
ecppll."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT         = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
REFERENCE_MHZ = 25.0

# ECP5 sysCLOCK PLL limits, MHz
LIMITS = {
    "input":  (8.0, 400.0),
    "pfd":    (3.125, 400.0),
    "vco":    (400.0, 800.0),
    "output": (3.125, 400.0),
}

# File, output, net, MHz, degrees after CLKOP
EXPECTED = [
    ("pll_tx_core.v", "CLKOP", "tx_clk",           125.0, 0.0),
    ("pll_tx_core.v", "CLKOS", "core_clk",         100.0, None),
    ("pll_state.v",   "CLKOP", "state_clk",         90.0, 0.0),
    ("pll_state.v",   "CLKOS", "sram_clk_shifted",  90.0, 81.0),
]

OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")


class CheckError(Exception):
    pass


def read_parameters(path, overrides):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index("EHXPLLL"):]
    parameters = dict(re.findall(r"\.([A-Z0-9_]+)\s*\(\s*(\"?[\w.]+\"?)\s*\)", body))
    for item in overrides:
        name, _, value = item.partition("=")
        parameters[name] = value
    return parameters


def integer(parameters, name, default=None):
    value = parameters.get(name, default)
    if value is None:
        raise CheckError("parameter %s missing" % name)
    return int(str(value).strip('"'))


def derive(parameters):
    feedback = parameters.get("FEEDBK_PATH", '"CLKOP"').strip('"')
    if feedback not in OUTPUTS:
        raise CheckError("FEEDBK_PATH %s is not an output divider" % feedback)
    clki  = integer(parameters, "CLKI_DIV")
    clkfb = integer(parameters, "CLKFB_DIV")
    pfd   = REFERENCE_MHZ / clki
    vco   = pfd * clkfb * integer(parameters, feedback + "_DIV")
    outputs = {}
    for name in OUTPUTS:
        enabled = parameters.get(name + "_ENABLE", '"ENABLED"' if name == "CLKOP" else '"DISABLED"')
        if enabled.strip('"') != "ENABLED":
            continue
        divider = integer(parameters, name + "_DIV")
        cphase  = integer(parameters, name + "_CPHASE", divider - 1)
        fphase  = integer(parameters, name + "_FPHASE", 0)
        outputs[name] = {"divider": divider, "cphase": cphase, "fphase": fphase,
                         "mhz": vco / divider,
                         "vco_periods": cphase - (divider - 1) + fphase / 8.0}
    return pfd, vco, outputs


def check_limits(name, pfd, vco, outputs):
    errors = []
    for label, value in (("input", REFERENCE_MHZ), ("pfd", pfd), ("vco", vco)):
        low, high = LIMITS[label]
        if not low <= value <= high:
            errors.append("%s: %s %.3f MHz outside %.3f..%.1f" % (name, label, value, low, high))
    for output, entry in outputs.items():
        low, high = LIMITS["output"]
        if not low <= entry["mhz"] <= high:
            errors.append("%s: %s %.3f MHz outside %.3f..%.1f" % (name, output, entry["mhz"], low, high))
        if not 1 <= entry["divider"] <= 128:
            errors.append("%s: %s_DIV %d outside 1..128" % (name, output, entry["divider"]))
        if not 0 <= entry["cphase"] <= 127 or not 0 <= entry["fphase"] <= 7:
            errors.append("%s: %s phase setting out of range" % (name, output))
    return errors


def phase_degrees(outputs, output):
    reference = outputs["CLKOP"]
    entry = outputs[output]
    lag = (entry["vco_periods"] - reference["vco_periods"]) * 360.0 / entry["divider"]
    return lag % 360.0


def ecppll_phase(phase):
    """Phase in degrees that ecppll's own settings give for a 90 MHz pair."""
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "pll.v")
        result = subprocess.run(["ecppll", "-i", "25", "-o", "90", "--clkout1", "90",
                                 "--phase1", str(phase), "-f", path],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError("ecppll failed: %s" % result.stderr.strip())
        _, _, outputs = derive(read_parameters(path, []))
    return phase_degrees(outputs, "CLKOS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--override", action="append", default=[], metavar="FILE:NAME=VALUE",
                        help="change one parameter before the checks")
    arguments = parser.parse_args()

    errors = []
    try:
        derived = {}
        for name in sorted({item[0] for item in EXPECTED}):
            overrides = [o.split(":", 1)[1] for o in arguments.override if o.startswith(name + ":")]
            parameters = read_parameters(os.path.join(ROOT, "rtl", "top", name), overrides)
            pfd, vco, outputs = derive(parameters)
            derived[name] = outputs
            errors += check_limits(name, pfd, vco, outputs)
            print("%-14s CLKI_DIV %d CLKFB_DIV %d  PFD %.3f MHz  VCO %.1f MHz"
                  % (name, integer(parameters, "CLKI_DIV"), integer(parameters, "CLKFB_DIV"),
                     pfd, vco))

        for name, output, net, mhz, degrees in EXPECTED:
            entry = derived[name].get(output)
            if entry is None:
                errors.append("%s: %s (%s) not enabled" % (name, output, net))
                continue
            lag = phase_degrees(derived[name], output)
            print("  %-6s %-17s DIV %3d  CPHASE %3d FPHASE %d  %8.3f MHz  %6.1f deg  %6.3f ns"
                  % (output, net, entry["divider"], entry["cphase"], entry["fphase"],
                     entry["mhz"], lag, lag / 360.0 * 1000.0 / entry["mhz"]))
            if abs(entry["mhz"] - mhz) > 1e-6:
                errors.append("%s: %s is %.3f MHz, %s needs %.3f" % (name, output, entry["mhz"],
                                                                     net, mhz))
            if degrees is not None and abs(lag - degrees) > 1e-6:
                errors.append("%s: %s lags CLKOP by %.1f deg, %s needs %.1f"
                              % (name, output, lag, net, degrees))

        reference = ecppll_phase(90)
        print("ecppll: 90 MHz pair at --phase1 90 gives %.1f deg by the same arithmetic" % reference)
        if abs(reference - 90.0) > 1e-6:
            errors.append("phase arithmetic disagrees with ecppll (%.1f deg)" % reference)
    except (CheckError, OSError, ValueError, KeyError) as error:
        errors.append(str(error))

    if errors:
        print("flow_pll_check: FAIL\n  " + "\n  ".join(errors), file=sys.stderr)
        return 1
    print("flow_pll_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
