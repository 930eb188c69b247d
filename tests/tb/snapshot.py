#!/usr/bin/env python3
# ============================================================================
# snapshot.py
# Bring-up snapshots of the top-level cases
# ============================================================================
#
# A snapshot is keyed on everything that produced its state: the testbench
# binary, the bring-up script lines, the rule images they load, the peer
# clocks, the reference clock and the run options. A case whose own first
# lines give another key fails rather than run from a stale snapshot.

import argparse
import errno
import hashlib
import os
import stat
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)

import casekit       # noqa: E402
import statekit      # noqa: E402

SNAP  = os.path.join(ROOT, "build", "tb", "snap")
TABLE = os.path.join(HERE, "snapshots.tsv")

# Marks that the testbench sets during every bring-up
BRING_UP_MARKS = ("start", "ref_release", "state_release")

READY_SECONDS = 3600.0
FORK_SECONDS  = 120.0


class SnapshotError(Exception):
    pass


# ----------------------------------------------------------------------------
# Bring-ups
# ----------------------------------------------------------------------------


def plain(case):
    """Configuration, port release and scrub, no image (variant A's own rules)."""
    case.start()
    case.ports_up()
    case.wait_scrub()


def rules(case):
    """The management rules of variant A loaded and committed."""
    case.start()
    case.load("rules", casekit.management_rules())
    case.ports_up()
    case.wait_scrub()
    case.commit("commit", 0)


def tick(case):
    """The forwarding image of variant B on the shortened second of +fast_tick."""
    case.fast_tick()
    casekit.forward_bring_up(case)


BRING_UPS = {
    "plain":   (("A", "B"), plain),
    "rules":   (("A",), rules),
    "segment": (("B",), casekit.segment_bring_up),
    "state":   (("A", "B"), statekit.bring_up),
    "forward": (("B",), casekit.forward_bring_up),
    "tick":    (("B",), tick),
}


def bring_up(name, variant):
    """The case of a snapshot: its bring-up, without the marks that end it.

    The bring-up functions end with a mark that names the case's origin (ready, rules),
    which differs between cases, so the run forks before it and every case
    sets its own mark.
    """
    if name not in BRING_UPS:
        raise SnapshotError("no bring-up named %s" % name)
    variants, steps = BRING_UPS[name]
    if variant not in variants:
        raise SnapshotError("bring-up %s is not of variant %s" % (name, variant))
    case = casekit.Case("snapshot_%s" % name, variant)
    steps(case)
    while case.script and case.script[-1].startswith("M "):
        del case.marks[case.script.pop().split()[1]]
    return case


def folder_of(name, variant):
    return os.path.join(SNAP, "%s-%s" % (name, variant.lower()))


def default_binary(variant):
    return os.path.join(ROOT, "build", "tb", "obj" + ("-b" if variant == "B" else ""), "Vhcfw_tb")


# ----------------------------------------------------------------------------
# Key
# ----------------------------------------------------------------------------


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def key(case, lines, binary):
    """Key of the state after the first lines of a case's script."""
    digest = hashlib.sha256()

    def add(text):
        digest.update(text.encode() + b"\n")
    add("hcfw bring-up snapshot 1")
    add("variant %s" % case.variant)
    add("binary %s" % file_digest(binary))
    add("ref_ppm %.3f" % case.ref_ppm)
    for argument in case.plusargs:
        add("plusarg %s" % argument)
    for port in range(8):
        add("peer %d %.3f %.3f" % ((port,) + tuple(case.ppm[port])))
    for line in case.script[:lines]:
        add("line %s" % line)
        if line.startswith("L "):
            add("image %s" % case.images[line.split()[1]].hex())
    return digest.hexdigest()


def check_case(case, snapshot):
    """Errors that keep a case from starting at the end of a snapshot's bring-up."""
    lines = len(snapshot.script)
    head = case.script[:lines]
    for number, (mine, theirs) in enumerate(zip(head + [""] * (lines - len(head)),
                                                snapshot.script), 1):
        if mine != theirs:
            return ["script line %d is %r, the snapshot has %r" % (number, mine, theirs)]
    for line in head:
        if line.startswith("L ") and case.images[line.split()[1]] != \
                snapshot.images[line.split()[1]]:
            return ["image %s differs from the snapshot's" % line.split()[1]]
    if case.plusargs != snapshot.plusargs or case.ref_ppm != snapshot.ref_ppm or \
            [tuple(p) for p in case.ppm] != [tuple(p) for p in snapshot.ppm]:
        return ["run options or peer clocks differ from the snapshot's"]
    before = set(BRING_UP_MARKS) | {line.split()[1] for line in head if line.startswith("M ")}
    errors = []
    for send in case.sends:
        if send["mark"] in before:
            errors.append("frame %d starts from mark %s of the bring-up" %
                          (send["ident"], send["mark"]))
    for port, mark, _, _, _ in case.clock_stops:
        if mark in before:
            errors.append("clock stop of port %d starts from mark %s of the bring-up" %
                          (port, mark))
    return errors[:5]


# ----------------------------------------------------------------------------
# Server
# ----------------------------------------------------------------------------


def alive(pid):
    try:
        os.kill(pid, 0)
    except ProcessLookupError:
        return False
    except PermissionError:
        return True
    return True


def read_bytes(path):
    with open(path, "rb") as stream:
        return stream.read()


def read_text(path):
    return read_bytes(path).decode(errors="replace")


def read_fields(path):
    fields = {}
    try:
        for line in read_text(path).splitlines():
            parts = line.split()
            if len(parts) == 2:
                fields[parts[0]] = parts[1]
    except OSError:
        pass
    return fields


def cpu_seconds(pid):
    """CPU time of a running process, user and system, or None off Linux."""
    try:
        fields = read_text("/proc/%d/stat" % pid).rsplit(")", 1)[1].split()
    except (OSError, IndexError):
        return None
    return (int(fields[11]) + int(fields[12])) / float(os.sysconf("SC_CLK_TCK"))


def server_pid(folder):
    pid = read_fields(os.path.join(folder, "ready")).get("pid")
    return int(pid) if pid and alive(int(pid)) else None


def send_request(folder, line):
    """Writes one request line; False when no server reads the FIFO."""
    try:
        handle = os.open(os.path.join(folder, "requests"), os.O_WRONLY | os.O_NONBLOCK)
    except OSError as error:
        if error.errno in (errno.ENXIO, errno.ENOENT):
            return False
        raise
    try:
        os.write(handle, (line + "\n").encode())
    finally:
        os.close(handle)
    return True


def stop(folder):
    """Stops the server of a snapshot folder and removes its key."""
    for name in ("key", "ready.tmp"):
        try:
            os.remove(os.path.join(folder, name))
        except OSError:
            pass
    pid = server_pid(folder)
    if pid:
        send_request(folder, "QUIT")
        deadline = time.time() + 10.0
        while alive(pid) and time.time() < deadline:
            time.sleep(0.1)
        if alive(pid):
            os.kill(pid, 9)
    try:
        os.remove(os.path.join(folder, "ready"))
    except OSError:
        pass


def serve(name, variant, binary):
    """Simulates the bring-up and leaves the run serving forks. Prints PASS when ready."""
    folder = folder_of(name, variant)
    os.makedirs(folder, exist_ok=True)
    stop(folder)
    for entry in os.listdir(folder):
        os.remove(os.path.join(folder, entry))
    if not os.access(binary, os.X_OK):
        raise SnapshotError("no testbench binary %s" % binary)

    case = bring_up(name, variant)
    case.write_stimulus(folder)
    with open(os.path.join(folder, "spi.script"), "w") as stream:
        for line in case.script:
            stream.write(line.replace("{folder}", folder) + "\n")
        stream.write("X %s\n" % folder)
    os.mkfifo(os.path.join(folder, "requests"), stat.S_IRUSR | stat.S_IWUSR)
    snapshot_key = key(case, len(case.script), binary)

    command = [binary, "+case=" + folder, "+limit_us=%.1f" % (case.now / 1000.0 + 5000.0),
               "+drain_us=40.0", "+ref_ppm=%.3f" % case.ref_ppm] + case.plusargs
    environment = dict(os.environ)
    environment.setdefault("HCFW_SNAPSHOT_OWNER", str(os.getppid()))
    log = open(os.path.join(folder, "sim.log"), "w")
    process = subprocess.Popen(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                               env=environment)
    start = time.time()
    ready = os.path.join(folder, "ready")
    while not os.path.exists(ready):
        if process.poll() is not None:
            raise SnapshotError("the bring-up run ended with status %d before its snapshot "
                                "(%s)" % (process.returncode, os.path.join(folder, "sim.log")))
        if time.time() - start > READY_SECONDS:
            process.kill()
            raise SnapshotError("the bring-up run did not reach its snapshot")
        time.sleep(0.5)

    # The bring-up itself is checked by every case that forks from it, with
    # the logs copied into the case folder. A poll that timed out or an error
    # of the testbench fails here already.
    problems = [line.strip() for line in read_text(os.path.join(folder, "sim.log")).splitlines()
                if "%Error" in line or "%Fatal" in line]
    problems += ["poll %s ended with %s" % (line.split()[1], line.split()[-1])
                 for line in read_text(os.path.join(folder, "spi.log")).splitlines()
                 if line.startswith("P ") and line.split()[-1] != "ok"]
    if problems:
        stop(folder)
        raise SnapshotError("bring-up: " + "; ".join(problems[:5]))
    with open(os.path.join(folder, "key.tmp"), "w") as stream:
        stream.write(snapshot_key + "\n")
    os.rename(os.path.join(folder, "key.tmp"), os.path.join(folder, "key"))
    fields = read_fields(ready)
    print("snapshot %s of variant %s at %.3f us of simulated time after %.1f s, pid %s" % (
        name, variant, float(fields.get("time_ns", 0.0)) / 1000.0, time.time() - start,
        fields.get("pid")))
    seconds = cpu_seconds(process.pid)
    if seconds is not None:
        print("cpu %.1f s" % seconds)
    print("key %s" % snapshot_key)
    return 0


# ----------------------------------------------------------------------------
# Case runs
# ----------------------------------------------------------------------------


def run_from(name, case, folder, binary, limit_us, drain_us):
    """Runs the rest of a generated case in a fork of the snapshot. Returns the
    lines to print; raises SnapshotError when the snapshot cannot serve it."""
    snapshot = bring_up(name, case.variant)
    errors = check_case(case, snapshot)
    if errors:
        raise SnapshotError("case %s does not start from snapshot %s: %s" %
                            (case.name, name, "; ".join(errors)))
    where = folder_of(name, case.variant)
    try:
        recorded = read_text(os.path.join(where, "key")).strip()
    except OSError:
        raise SnapshotError("no snapshot %s of variant %s in %s (run tests/tb/snapshot.py "
                            "serve %s --variant %s)" % (name, case.variant, where, name,
                                                        case.variant))
    wanted = key(case, len(snapshot.script), binary)
    if recorded != wanted:
        raise SnapshotError("snapshot %s is stale: its key %s is not the case's %s" %
                            (name, recorded[:16], wanted[:16]))
    if server_pid(where) is None:
        raise SnapshotError("snapshot %s of variant %s has no running server" %
                            (name, case.variant))

    for entry in ("sim.pid", "sim.exit", "sim.log"):
        try:
            os.remove(os.path.join(folder, entry))
        except OSError:
            pass
    if not send_request(where, "RUN %s %.1f %.1f %d" % (folder, limit_us, drain_us, os.getpid())):
        raise SnapshotError("snapshot %s takes no requests" % name)
    start = time.time()
    pid_file = os.path.join(folder, "sim.pid")
    while not os.path.exists(pid_file):
        if time.time() - start > FORK_SECONDS or server_pid(where) is None:
            raise SnapshotError("snapshot %s did not fork for the case" % name)
        time.sleep(0.2)
    pid = int(read_text(pid_file))
    while alive(pid):
        time.sleep(0.5)
    lines = ["forked from snapshot %s (key %s) as pid %d" % (name, wanted[:16], pid)]
    exit_record = os.path.join(folder, "sim.exit")
    if not os.path.exists(exit_record):
        lines.append("simulation ended without an exit record")
    elif read_text(exit_record).strip() != "exit":
        lines.append("simulation: " + read_text(exit_record).strip())
    return lines


# Logs of a run that must not differ between a fork and a full run
SAME_FILES = ["marks.log", "spi.log", "mdio.log"] + \
             ["port%d.%s" % (port, kind) for port in range(8) for kind in ("out", "sent")]


def compare_runs(full, forked):
    """Differences between the logs of a full run and of a fork of the same case."""
    differences = []
    for name in SAME_FILES:
        paths = [os.path.join(folder, name) for folder in (full, forked)]
        contents = [read_bytes(path) if os.path.exists(path) else None for path in paths]
        if contents[0] != contents[1]:
            differences.append("%s differs" % name)
    ends = []
    for folder in (full, forked):
        text = read_bytes(os.path.join(folder, "sim.log")).decode(errors="replace")
        ends.append([line for line in text.splitlines() if line.startswith("TB END")])
    if not ends[0] or ends[0] != ends[1]:
        differences.append("TB END lines differ: %s against %s" % (ends[0], ends[1]))
    return differences


def main():
    parser = argparse.ArgumentParser(description="Bring-up snapshots of the top-level cases")
    parser.add_argument("action", choices=("serve", "stop", "same"))
    parser.add_argument("name", nargs="?")
    parser.add_argument("case", nargs="?", help="case of same")
    parser.add_argument("--variant", choices=("A", "B"), default="A")
    parser.add_argument("--binary")
    arguments = parser.parse_args()
    binary = os.path.abspath(arguments.binary or default_binary(arguments.variant))
    try:
        if arguments.action == "serve":
            serve(arguments.name, arguments.variant, binary)
        elif arguments.action == "stop":
            folders = ([folder_of(arguments.name, arguments.variant)] if arguments.name else
                       [os.path.join(SNAP, entry) for entry in sorted(os.listdir(SNAP))]
                       if os.path.isdir(SNAP) else [])
            for folder in folders:
                stop(folder)
        else:
            suffix = "-b" if arguments.variant == "B" else ""
            full = os.path.join(ROOT, "build", "tb", arguments.case + suffix)
            forked = os.path.join(ROOT, "build", "tb", "snap-same",
                                  arguments.case + suffix)
            command = [sys.executable, os.path.join(HERE, "run_case.py"), arguments.case,
                       "--variant", arguments.variant, "--binary", binary,
                       "--folder", forked, "--snapshot", arguments.name]
            result = subprocess.run(command, capture_output=True, text=True)
            print(result.stdout.rstrip())
            if result.returncode != 0:
                raise SnapshotError("the fork run of %s failed" % arguments.case)
            differences = compare_runs(full, forked)
            for line in differences:
                print("ERROR: " + line)
            if differences:
                raise SnapshotError("the fork run of %s differs from its full run" %
                                    arguments.case)
            print("fork run of %s from snapshot %s equals its full run in %s" % (
                arguments.case, arguments.name, ", ".join(SAME_FILES + ["TB END"])))
    except (SnapshotError, OSError) as error:
        print("FAIL: %s" % error)
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
