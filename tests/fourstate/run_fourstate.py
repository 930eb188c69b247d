#!/usr/bin/env python3
# ============================================================================
# run_fourstate.py
# Icarus four-state reset run of one variant
# ============================================================================

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "tests"))

from refmodel import codes, frames                                   # noqa: E402
from refmodel.image import RuleSet, build_image, check_image         # noqa: E402

# ----------------------------------------------------------------------------
# Run settings
# ----------------------------------------------------------------------------

# The run ends when the traffic has drained. These limits end it earlier
# only when something hangs.
RUN_LIMIT_US     = {"A": 1500.0, "B": 8500.0}
PHY_RESET_CYCLES = 1250
SCRUB_WORDS      = 8192
FRAME_BYTES      = 64

# Icarus reports a net used above its declaration as an unbound name, then
# points at the declaration
UNBOUND  = re.compile(r"^(\S+?):(\d+): error: Unable to bind wire/reg/memory `(\w+)'")
DECLARED = re.compile(r"^(\S+?):(\d+):\s+: A symbol with that name was declared here")
ITEM     = re.compile(r"^    (wire|reg|assign|always|localparam|integer|genvar|generate|initial|"
                      r"function|[A-Za-z_]\w*\s+[A-Za-z_#])")
WIRE_SET = re.compile(r"^(\s*wire\s+(?:\[[^\]]+\]\s*)?)(\w+)(\s*=\s*)(.*;.*)$")
REG_ONLY = re.compile(r"^\s*reg\s+(?:\[[^\]]+\]\s*)?(\w+)\s*;\s*$")


END_LINE     = re.compile(r"^END (\S+) us, (\d+) pin errors")
RELEASE_LINE = re.compile(r"^RELEASE .* state (-?[\d.]+) us")
MODEL_ERROR  = re.compile(r"^ERROR: \S+zbt_sram\.v:\d+: sram\d: (.*) at (\d+) ps$")


class BuildError(Exception):
    pass


# ----------------------------------------------------------------------------
# Frames and rule image
# ----------------------------------------------------------------------------


def udp_frame(source, destination, source_port, destination_port, tag):
    header_bytes = 14 + 20 + 8 + 4
    payload = tag.to_bytes(4, "big") + bytes((tag * 13 + i) & 0xFF
                                             for i in range(FRAME_BYTES - header_bytes - 4))
    packet = frames.ipv4(source, destination, codes.PROTOCOL_UDP,
                         frames.udp(source_port, destination_port, payload))
    return frames.ethernet(frames.mac(2), frames.mac(1), frames.ETHERTYPE_IPV4, packet)


def traffic(variant):
    """(ingress, egress, round, frame): one frame in from every port, one out of every port.

    Round 0 opens a connection from T (A) or I (B), and round 1 answers on
    it from P or O, which passes only when its lookup reads the entry back.
    U and C of variant A forward without a lookup.
    """
    plan = []
    if variant == "A":
        for link in range(2):
            t, u, p, c = (4 * link + role for role in range(4))
            inside, outside = "10.%d.2.1" % link, "10.%d.2.1" % (100 + link)
            plan.append((t, p, 0, udp_frame(inside, outside, 3000, 53, 10 * link + 1)))
            plan.append((u, c, 0, udp_frame("192.0.2.%d" % (10 + link), "198.51.100.2",
                                            6000, 6000, 10 * link + 2)))
            plan.append((c, u, 0, udp_frame("198.51.100.2", "192.0.2.%d" % (10 + link),
                                            6100, 6100, 10 * link + 3)))
            plan.append((p, t, 1, udp_frame(outside, inside, 53, 3000, 10 * link + 4)))
    else:
        for segment in range(4):
            i, o = 2 * segment, 2 * segment + 1
            inside, outside = "10.%d.2.1" % segment, "10.%d.2.1" % (100 + segment)
            plan.append((i, o, 0, udp_frame(inside, outside, 3000, 53, 10 * segment + 1)))
            plan.append((o, i, 1, udp_frame(outside, inside, 53, 3000, 10 * segment + 2)))
    return plan


def write_stimulus(variant, folder):
    """Writes the frame file and, for variant B, the rule image; returns their paths."""
    frame_path = os.path.join(folder, "frames.txt")
    with open(frame_path, "w") as stream:
        for ingress, egress, round_index, frame in traffic(variant):
            stream.write("F %d %d %d %d\n%s\n" % (ingress, egress, round_index, len(frame),
                                                   " ".join("%02x" % byte for byte in frame)))
    if variant == "A":
        return frame_path, None

    # Variant B drops on I until a commit, so an image with no rules and
    # every default FORWARD is committed first.
    image = build_image(RuleSet("B", [[] for _ in range(4)], 0xFF))
    problems = check_image("B", image)
    if problems:
        raise BuildError("rule image refused by the reference model: %r" % (problems,))
    image_path = os.path.join(folder, "image.hex")
    padded = image + bytes(-len(image) % 4)
    with open(image_path, "w") as stream:
        for index in range(0, len(padded), 4):
            stream.write("%08x\n" % int.from_bytes(padded[index:index + 4], "big"))
    return frame_path, image_path


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------


def rtl_sources():
    sources = []
    for folder in ("common", "shell", "core", "top"):
        sources += sorted(glob.glob(os.path.join(ROOT, "rtl", folder, "*.v")))
    return sources


def module_item_line(lines, index):
    """Index of the module-level item that holds line index."""
    while index > 0 and not ITEM.match(lines[index]):
        index -= 1
    return index


def hoist(copy, use_line, name, declaration_line):
    """Declares name in copy above its first use, at module level."""
    lines = open(copy).read().split("\n")
    declaration = lines[declaration_line - 1]
    target = module_item_line(lines, use_line - 1)
    wire = WIRE_SET.match(declaration)
    if wire and wire.group(2) == name:
        lines[declaration_line - 1] = re.sub(r"^(\s*)wire\s+(?:\[[^\]]+\]\s*)?", r"\1assign ",
                                             declaration, count=1)
        forward = "%s%s;" % (wire.group(1).rstrip() + " ", name)
    elif REG_ONLY.match(declaration) and REG_ONLY.match(declaration).group(1) == name:
        del lines[declaration_line - 1]
        forward = declaration
    else:
        raise BuildError("cannot move the declaration of %s: %r" % (name, declaration.strip()))
    lines.insert(target, forward)
    open(copy, "w").write("\n".join(lines))


def compile_design(variant, folder, log, phy_reset_cycles, scrub_words):
    """Compiles with Icarus, moving declarations that follow their first use in a copy."""
    copies = {}
    moved = []
    sources = rtl_sources()
    for attempt in range(20):
        files = [copies.get(path, path) for path in sources]
        command = ["iverilog", "-g2012", "-Wno-timescale", "-I", os.path.join(ROOT, "rtl", "include"),
                   "-s", "fourstate_tb", "-P", "fourstate_tb.VARIANT=\"%s\"" % variant,
                   "-P", "fourstate_tb.PHY_RESET_CYCLES=%d" % phy_reset_cycles,
                   "-P", "fourstate_tb.SCRUB_WORDS=%d" % scrub_words,
                   "-o", os.path.join(folder, "fourstate.vvp"),
                   os.path.join(ROOT, "tests", "sim", "ecp5_sim.v"),
                   os.path.join(ROOT, "tests", "sim", "zbt_sram.v")] + files + \
                  [os.path.join(HERE, "fourstate_tb.sv")]
        result = subprocess.run(command, capture_output=True, text=True)
        log.write(result.stdout + result.stderr)
        if result.returncode == 0:
            return moved
        lines = (result.stdout + result.stderr).splitlines()
        fixes = []
        for index, line in enumerate(lines):
            unbound = UNBOUND.match(line)
            if not unbound or index + 1 >= len(lines):
                continue
            declared = DECLARED.match(lines[index + 1])
            if declared and declared.group(1) == unbound.group(1):
                fixes.append((unbound.group(1), int(unbound.group(2)), unbound.group(3),
                              int(declared.group(2))))
        if not fixes:
            raise BuildError("iverilog: %s" % next((line for line in lines if "error" in line),
                                                   lines[0] if lines else "no output"))
        # One name per pass: a moved line shifts the line numbers of the others
        path, use_line, name, declaration_line = fixes[0]
        originals = {copy: source for source, copy in copies.items()}
        original = originals.get(os.path.abspath(path), os.path.abspath(path))
        if original not in copies:
            copies[original] = os.path.join(folder, "rtl", os.path.basename(original))
            os.makedirs(os.path.dirname(copies[original]), exist_ok=True)
            shutil.copyfile(original, copies[original])
        hoist(copies[original], use_line, name, declaration_line)
        moved.append("%s %s (line %d, used at %d)" % (os.path.relpath(original, ROOT), name,
                                                     declaration_line, use_line))
    raise BuildError("declarations still out of order after 20 passes")


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", choices=("A", "B"), required=True)
    parser.add_argument("--run-us", type=float, default=None,
                        help="limit of the run, by default the variant's")
    parser.add_argument("--stuck", default="", help="planted fault of the testbench")
    parser.add_argument("--folder", default=None)
    parser.add_argument("--phy-reset-cycles", type=int, default=PHY_RESET_CYCLES)
    parser.add_argument("--scrub-words", type=int, default=SCRUB_WORDS)
    parser.add_argument("--no-preload", action="store_true",
                        help="leave the words above the scrub unwritten")
    arguments = parser.parse_args()
    run_us = arguments.run_us or RUN_LIMIT_US[arguments.variant]
    if not 1 <= arguments.scrub_words <= 524288:
        print("FAIL fourstate %s: scrub words %d out of 1 to 524288" %
              (arguments.variant, arguments.scrub_words))
        return 1

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print("FAIL fourstate %s: %s not found" % (arguments.variant, tool))
            return 1

    name = arguments.variant.lower() + ("-stuck-" + arguments.stuck if arguments.stuck else "") + \
        ("-no-preload" if arguments.no_preload else "")
    base = os.environ.get("FOURSTATE_DIR", os.path.join(ROOT, "build", "fourstate"))
    folder = os.path.abspath(arguments.folder or os.path.join(base, name))
    os.makedirs(folder, exist_ok=True)

    start = time.time()
    try:
        frame_path, image_path = write_stimulus(arguments.variant, folder)
        with open(os.path.join(folder, "compile.log"), "w") as log:
            moved = compile_design(arguments.variant, folder, log, arguments.phy_reset_cycles,
                                   arguments.scrub_words)
    except BuildError as error:
        print("FAIL fourstate %s: %s" % (arguments.variant, error))
        return 1
    for item in moved:
        print("declaration moved above its first use: %s" % item)
    compiled = time.time() - start

    command = ["vvp", "-n", os.path.join(folder, "fourstate.vvp"),
               "+run_us=%.1f" % run_us, "+frames=" + frame_path]
    if image_path:
        command.append("+image=" + image_path)
    if arguments.stuck:
        command.append("+stuck=" + arguments.stuck)
    if arguments.no_preload:
        command.append("+no_preload")
    with open(os.path.join(folder, "run.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    elapsed = time.time() - start

    lines = [line.rstrip() for line in open(os.path.join(folder, "run.log"))]
    pin_errors, model_errors, discounted = sram_model_errors(lines)
    shown = 0
    for line in lines:
        if line.startswith(("TB", "RELEASE", "PHY", "ACTIVITY", "HOST", "FRAMES", "END",
                            "FAULT")):
            print(line)
        elif line.startswith("ERROR ") and shown < 20:
            print(line)
            shown += 1
    print("SRAM model errors after the state release %d, reports of its concatenated "
          "unknown checks set aside %d" % (model_errors, discounted))
    end = next((END_LINE.match(line) for line in lines if END_LINE.match(line)), None)
    print("compile %.0f s, run %.0f s of %s us simulated" %
          (compiled, elapsed - compiled, end.group(1) if end else "?"))

    if status != 0 or pin_errors is None or pin_errors + model_errors != 0:
        print("FAIL fourstate %s (log %s)" % (arguments.variant,
                                              os.path.join(folder, "run.log")))
        return 1
    print("PASS fourstate %s" % arguments.variant)
    return 0


def sram_model_errors(lines):
    """Pin errors of the testbench, SRAM model errors after the state release,
    and the model reports set aside.

    The SRAM model tests its control and address inputs with $isunknown of a
    concatenation, which Icarus 13 answers with 1 whatever the value. Those
    two reports are set aside here; the testbench checks the same pins.
    """
    end = next((line for line in lines if line.startswith("END")), None)
    release = next((line for line in lines if line.startswith("RELEASE")), None)
    if end is None or release is None:
        return None, 0, 0
    pin_errors = int(END_LINE.match(end).group(2))
    state_release_ps = float(RELEASE_LINE.match(release).group(1)) * 1.0e6
    model_errors = discounted = 0
    for line in lines:
        report = MODEL_ERROR.match(line)
        if not report or float(report.group(2)) < state_release_ps or state_release_ps < 0:
            continue
        if report.group(1).startswith(("unknown CE#/ADV/LD#", "unknown WE# or address")):
            discounted += 1
        else:
            model_errors += 1
    return pin_errors, model_errors, discounted


if __name__ == "__main__":
    sys.exit(main())
