# ============================================================================
# casekit.py
# Case builder: stimulus, SPI script and expected outcomes
# ============================================================================

import json
import os
import struct
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))

from refmodel import codes, frames                                   # noqa: E402
from refmodel.image import Rule, RuleSet, build_image                # noqa: E402
from refmodel.image import VARIANT_CODE, image_length                # noqa: E402
from refmodel.product import FrameEvent, HostEvent, Product          # noqa: E402
from refmodel.product import HOST_EFFECT, RESET_SPAN                 # noqa: E402

# ----------------------------------------------------------------------------
# Testbench timing
# ----------------------------------------------------------------------------

SPI_BIT_NS       = 80.0
SPI_TAIL_NS      = 40.0
SPI_IDLE_NS      = 200.0
BYTE_NS          = 8.0
PREAMBLE_BYTES   = 8
GAP_BYTES        = 12
PORT_UP_NS       = 1.2e6
SCRUB_NS         = (5.80e6, 6.10e6)
SNAPSHOT_QUIET   = 40000.0
LATENCY_LIMIT_NS = 2000.0

# Reset releases after configuration, as the testbench marks them in every
# run (ref_release, state_release). A case that predicts the time base
# relies on them, and the checker compares them with the run.
REF_RELEASE_NS   = 739.978
STATE_RELEASE_NS = 43729.799
RELEASE_SLACK_NS = 100.0
REF_PPM          = 30.0
REF_NS           = 40.0 / (1.0 + REF_PPM * 1.0e-6)
PULSE_CROSSING   = 60.0
MS_REF_CYCLES    = 25000
RECOVERY_LIMIT   = 10.0e6

CHECKED_PORT_COUNTERS   = codes.PORT_COUNTERS
CHECKED_GLOBAL_COUNTERS = codes.GLOBAL_COUNTERS


VARIANTS = ("A", "B")


def case_variants(module):
    """Variants that a case file declares in VARIANTS, or in VARIANT, A when neither."""
    variants = tuple(getattr(module, "VARIANTS", (getattr(module, "VARIANT", "A"),)))
    if not variants or any(variant not in VARIANTS for variant in variants):
        raise CaseError("declared variants %r, each must be A or B" % (variants,))
    return variants


def limiter_tick_after(time_ns):
    """First millisecond pulse of the limiter after time_ns, as the state domain sees it."""
    period = MS_REF_CYCLES * REF_NS
    origin = REF_RELEASE_NS + PULSE_CROSSING
    return origin + (int((time_ns - origin) // period) + 1) * period


def transaction_ns(byte_count):
    return byte_count * 8 * SPI_BIT_NS + SPI_TAIL_NS + SPI_IDLE_NS


class CaseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------


class Case:
    def __init__(self, name, variant="A"):
        self.name        = name
        self.variant     = variant
        self.ppm         = [(-90.0 + 25.0 * port, 4.0 + port) for port in range(8)]
        self.ref_ppm     = 30.0
        self.script      = []
        self.host_events = []
        self.reads       = {}
        self.snapshots   = {}
        self.snapshot_writes = {}
        self.images      = {}
        self.marks       = {"start": 1.0}
        self.now         = 1.0
        self.sends       = []
        self.limit_us    = None
        self.drain_us    = 40.0
        self.pending_trigger = None
        self.truncations = []
        self.absent      = []
        self.notes       = []
        self.polls       = []
        self.plusargs    = []
        self.model_options = {"ms_origin_ns": REF_RELEASE_NS + PULSE_CROSSING,
                              "ms_ns": MS_REF_CYCLES * REF_NS}
        self.clock_stops = []
        self.recoveries  = []
        self.mdio        = None
        self.timing_marks = {}
        self.snapshot_events = {}

    # ------------------------------------------------------------------------
    # SPI script
    # ------------------------------------------------------------------------

    def require_start(self):
        # Writes before the register port answers after configuration are
        # lost, and the model does not know it, so a case must poll first
        if "id" not in self.polls:
            raise CaseError("host access before start() has seen the register port answer")

    def write(self, address, value):
        self.require_start()
        self.script.append("W %04x %08x" % (address, value & 0xFFFFFFFF))
        effect = self.now + 7 * 8 * SPI_BIT_NS + SPI_TAIL_NS
        self.host_events.append(HostEvent(effect, "write", address, value & 0xFFFFFFFF))
        self.now += transaction_ns(7)

    def read(self, tag, address, count=1, expect=None, mask=0xFFFFFFFF, model=False,
             same_as=None, empty_first=False):
        """Reads count words. expect gives fixed values, model asks the model for them.

        A model read of more than one word (the drop log) is compared word by
        word. same_as names an earlier read whose words this one must repeat.
        empty_first lets a burst begin with words of an empty drop log, read
        before a record that the model has already logged had completed.
        """
        self.require_start()
        if tag in self.reads:
            raise CaseError("read tag %s used twice" % tag)
        self.script.append("R %s %04x %d" % (tag, address, count))
        self.now += transaction_ns(4 + 4 * count)
        entry = {"address": address, "count": count, "mask": mask,
                 "expect": expect, "model": None}
        if empty_first:
            if address != codes.REG_DROP_LOG_DATA or count < 2:
                raise CaseError("read %s: empty_first needs a burst of DROP_LOG_DATA" % tag)
            entry["empty_first"] = True
        if same_as is not None:
            if same_as not in self.reads:
                raise CaseError("read %s repeats unknown read %s" % (tag, same_as))
            entry["same_as"] = same_as
        if model:
            ident = len(self.reads) + 1
            self.host_events.append(HostEvent(self.now, "read", address, count if count > 1 else 0,
                                              ident=ident))
            entry["model"] = ident
        self.reads[tag] = entry

    def poll(self, tag, address, mask, value, timeout_ns, nominal_ns=None):
        self.polls.append(tag)
        self.script.append("P %s %04x %08x %08x %.1f" % (tag, address, mask, value, timeout_ns))
        self.now += transaction_ns(8)
        if nominal_ns is not None:
            self.now = max(self.now, nominal_ns)

    def mark(self, name):
        if name in self.marks:
            raise CaseError("mark %s set twice" % name)
        self.script.append("M %s" % name)
        self.marks[name] = self.now

    def at(self, mark, offset_ns):
        self.script.append("A %s %.1f" % (mark, offset_ns))
        self.now = max(self.now, self.marks[mark] + offset_ns)

    def delay(self, nanoseconds):
        self.script.append("D %.1f" % nanoseconds)
        self.now += nanoseconds

    def trigger(self, name, net, nominal_delay_ns=1000.0):
        """The mark name is set when the reset of net (rx0..rx7, tx, core, state) next ends."""
        self.script.append("T %s %s" % (name, net))
        self.pending_trigger = (name, nominal_delay_ns)

    def reset(self, mask):
        self.write(codes.REG_RESET, mask)
        pending = self.pending_trigger
        if pending:
            self.marks[pending[0]] = self.now + pending[1]
            self.pending_trigger = None
            if mask & codes.RESET_TX:
                # A transmit reset may cut the frame on the wire, so a short
                # frame near its release mark is not an error
                self.truncations.append({"mark": pending[0], "before": -20000.0,
                                         "after": 2000.0})
        elif mask & codes.RESET_TX:
            raise CaseError("a transmit reset needs a trigger mark for its truncation window")

    def load(self, tag, rule_set=None, image=None):
        self.require_start()
        image = build_image(rule_set) if image is None else image
        self.images[tag] = image
        self.script.append("L %s %s" % (tag, "{folder}/image_%s.hex" % tag))
        self.now += transaction_ns(7) + transaction_ns(3 + len(image))
        self.host_events.append(HostEvent(self.now, "load", image=image))
        return image

    def commit(self, tag, expected_count):
        self.write(codes.REG_COMMIT, expected_count)
        self.poll(tag + "_done", codes.REG_COMMIT_STATUS, 0x2, 0x2, 100000.0)
        self.read(tag, codes.REG_COMMIT_STATUS, model=True)

    def counters(self, tag):
        self.write(codes.REG_COUNTER_CONTROL, 1)
        self.snapshot_writes[tag] = self.host_events[-1].time
        ident = "snapshot_%s" % tag
        self.host_events.append(HostEvent(self.host_events[-1].time, "snapshot", ident=ident))
        self.snapshot_events[tag] = ident
        self.poll(tag + "_snap", codes.REG_COUNTER_STATUS, 1, 1, 100000.0)
        snapshot_time = self.now
        for port in range(8):
            self.read("%s_port%d" % (tag, port), codes.REG_PORT_COUNTER + 16 * port, 16)
        self.read("%s_global" % tag, codes.REG_GLOBAL_COUNTER, 8)
        self.snapshots[tag] = snapshot_time

    def start(self):
        """Waits until the register port answers after configuration."""
        self.poll("id", codes.REG_ID, 0xFFFFFFFF, codes.ID_VALUE, 500000.0, 60000.0)
        self.read("version", codes.REG_VERSION, expect=[0x00000100 | VARIANT_CODE[self.variant]],
                  mask=0x0000FFFF)

    def ports_up(self):
        """Waits until every port has seen its clock for the release time."""
        self.poll("ports_up", codes.REG_STATUS, 0x00FF0000, 0x00FF0000, 2.5e6, PORT_UP_NS)
        self.mark("up")

    def bring_up(self):
        self.start()
        self.ports_up()

    def wait_scrub(self, mark="ready"):
        self.poll(mark + "_scrub", codes.REG_STATUS, codes.STATUS_SCRUB_BUSY, 0, 7.0e6,
                  self.scrub_end_nominal())
        self.mark(mark)

    def scrub_end_nominal(self):
        latest = SCRUB_NS[1]
        for event in self.host_events:
            if event.kind == "write" and (
                    (event.address == codes.REG_SCRUB and event.value & 1) or
                    (event.address == codes.REG_RESET and event.value & codes.RESET_STATE)):
                latest = max(latest, event.time + SCRUB_NS[1])
        return latest + 10000.0

    def scrub_starts(self):
        """Earliest and latest start of every scrub, the one after configuration first.

        A request that arrives during a running scrub starts a second scrub
        when the first ends. A request before a pending scrub has started
        would join it, which no case is meant to reach.
        """
        requests = []
        for event in self.host_events:
            if event.kind != "write":
                continue
            if event.address == codes.REG_SCRUB and event.value & 1:
                requests.append((event.time, event.time + HOST_EFFECT))
            elif event.address == codes.REG_RESET and event.value & codes.RESET_STATE:
                requests.append((event.time, event.time + RESET_SPAN + HOST_EFFECT))
        starts = [(0.0, SCRUB_NS[1] - SCRUB_NS[0])]
        for earliest, latest in sorted(requests):
            last_earliest, last_latest = starts[-1]
            if earliest < last_latest:
                raise CaseError("scrub request at %.0f ns may join the scrub pending since "
                                "%.0f ns" % (earliest, last_earliest))
            starts.append((max(earliest, last_earliest + SCRUB_NS[0]),
                           max(latest, last_latest + SCRUB_NS[1])))
        return starts

    def scrubs_started(self, earliest_snapshot, latest_snapshot):
        """Least and greatest number of scrubs started by a snapshot."""
        starts = self.scrub_starts()
        least = sum(1 for _, latest in starts if latest < earliest_snapshot)
        most = sum(1 for earliest, _ in starts if earliest <= latest_snapshot)
        return [least, most]

    def end(self):
        self.script.append("E")

    # ------------------------------------------------------------------------
    # Simulation hooks and pins
    # ------------------------------------------------------------------------

    def release_marks(self):
        """Marks at the first ref and state reset releases, checked against the run."""
        self.marks.setdefault("ref_release", REF_RELEASE_NS)
        self.marks.setdefault("state_release", STATE_RELEASE_NS)
        self.timing_marks = {"ref_release": REF_RELEASE_NS, "state_release": STATE_RELEASE_NS}

    def fast_tick(self):
        """Shortened second: one phase per reference cycle from the state release."""
        self.release_marks()
        self.plusargs.append("+fast_tick")
        self.model_options.update(phase_origin_ns=STATE_RELEASE_NS + PULSE_CROSSING,
                                  phase_ns=REF_NS)

    def second_ns(self):
        if "phase_ns" not in self.model_options:
            return 1.0e9
        return self.model_options["phase_ns"] * 131072

    def bucket_boundary(self, bucket, after_ns):
        """First time after after_ns at which the second of bucket turns."""
        origin = self.model_options.get("phase_origin_ns", 0.0)
        phase = self.second_ns() / 131072
        turns = int((after_ns - origin - bucket * phase) // self.second_ns()) + 1
        return origin + bucket * phase + max(0, turns) * self.second_ns()

    def absolute_mark(self, name, margin_ns=20000.0):
        """A mark at a known time after configuration, checked against the run.

        The script waits from the ref release mark, so the mark does not
        depend on how long the polls before it took.
        """
        self.release_marks()
        target = self.now + margin_ns
        self.at("ref_release", target - REF_RELEASE_NS)
        self.mark(name)
        self.timing_marks[name] = target
        return target

    def hash_pair(self, primary, secondary):
        """Every key gets the same primary and secondary bucket."""
        self.plusargs.append("+hash_pair=%d,%d" % (primary, secondary))
        self.model_options["hash_pair"] = (primary, secondary)

    def stop_clock(self, port, mark, offset_ns, length_ns, return_mark):
        """Stops the receive clock of port, and marks its return."""
        if return_mark in self.marks:
            raise CaseError("mark %s set twice" % return_mark)
        self.clock_stops.append((port, mark, offset_ns, length_ns, return_mark))
        self.marks[return_mark] = self.marks[mark] + offset_ns + length_ns

    def recovery(self, port, mark, idents, limit_ns=RECOVERY_LIMIT):
        """The first of idents forwarded must leave within limit_ns of mark."""
        self.recoveries.append({"port": port, "mark": mark, "limit_ns": limit_ns,
                                "idents": [str(ident) for ident in idents]})

    def phy_irq(self, value):
        """Drives phy_irq_n[1:0]."""
        self.script.append("I %x" % (value & 3))
        self.now += 10.0

    def sample_irq(self, tag, expect=None, model=False):
        """Records host_irq_n at this point of the script, expect or model giving its level."""
        if tag in self.reads:
            raise CaseError("read tag %s used twice" % tag)
        self.script.append("S %s" % tag)
        entry = {"address": codes.PIN_HOST_IRQ_N, "count": 1, "mask": 1, "expect": [expect],
                 "model": None}
        if model:
            entry["model"] = len(self.reads) + 1
            self.host_events.append(HostEvent(self.now, "read", codes.PIN_HOST_IRQ_N,
                                              ident=entry["model"]))
        self.reads[tag] = entry

    def sample_led(self, tag, expect, mask=0x7):
        """Records status_led[3:0] at this point of the script. Bit 3 is the heartbeat."""
        if tag in self.reads:
            raise CaseError("read tag %s used twice" % tag)
        self.script.append("G %s" % tag)
        self.reads[tag] = {"address": codes.PIN_STATUS_LED, "count": 1, "mask": mask,
                           "expect": [expect], "model": None}

    def read_bucket(self, tag, bucket):
        """Records the four words of a bucket of the SRAM model, checked against the
        keys that the model holds in that bucket."""
        if tag in self.reads:
            raise CaseError("read tag %s used twice" % tag)
        self.script.append("B %s %d" % (tag, bucket))
        ident = len(self.reads) + 1
        self.host_events.append(HostEvent(self.now, "bucket", codes.SRAM_BUCKET, bucket,
                                          ident=ident))
        self.reads[tag] = {"address": codes.SRAM_BUCKET, "count": 4,
                           "mask": (1 << 72) - 1, "expect": None, "model": ident,
                           "bucket": bucket}
        self.now += 1.0

    def flip_rule_bit(self, lane, word, bit):
        """Inverts a bit of a lane word of the active rule bank at this point of the script.

        The script command sets the mark rule_flip, so a case can flip after
        the fork of a bring-up snapshot.
        """
        if "rule_flip" in self.marks:
            raise CaseError("mark rule_flip set twice")
        self.script.append("F %d %d %d" % (lane, word, bit))
        self.marks["rule_flip"] = self.now
        self.host_events.append(HostEvent(self.now, "rule_flip", lane, word << 8 | bit))

    # ------------------------------------------------------------------------
    # Frames
    # ------------------------------------------------------------------------

    def send(self, port, frame, mark, offset_ns, rx_error_at=None, latency=False):
        """latency True checks the frame, a group name checks the first of its group to leave."""
        ident = len(self.sends) + 1
        self.sends.append({"ident": ident, "port": port, "frame": bytes(frame), "mark": mark,
                           "offset": float(offset_ns), "rx_error_at": rx_error_at,
                           "latency": latency})
        return ident

    def never_on(self, port, source=None, idents=None, note=""):
        """A case-level check that no frame of source, or of idents, leaves port."""
        self.absent.append({"port": port, "source": source,
                            "idents": None if idents is None else [str(i) for i in idents],
                            "note": note})

    # ------------------------------------------------------------------------
    # Generation
    # ------------------------------------------------------------------------

    def schedule(self):
        """Nominal times of every frame, as the peers will send them."""
        events = []
        free = {port: 0.0 for port in range(8)}
        for send in sorted(self.sends, key=lambda item: (item["port"], self.marks[item["mark"]] +
                                                           item["offset"], item["ident"])):
            port = send["port"]
            start = max(self.marks[send["mark"]] + send["offset"], free[port]) + BYTE_NS
            end = start + (PREAMBLE_BYTES + len(send["frame"])) * BYTE_NS
            free[port] = end + GAP_BYTES * BYTE_NS
            send["t_start"], send["t_end"] = start, end
            events.append(FrameEvent(send["ident"], port, start, end, send["frame"],
                                     send["rx_error_at"] is not None, send["latency"]))
        return events

    def generate(self, folder):
        os.makedirs(folder, exist_ok=True)
        for name in os.listdir(folder):
            if name.endswith((".stim", ".out", ".sent", ".log", ".hex", ".script", ".json",
                          ".clock")):
                os.remove(os.path.join(folder, name))
        if not self.script or self.script[-1] != "E":
            self.end()

        idents = {}
        for send in self.sends:
            key = send["frame"]
            if key in idents:
                raise CaseError("frames %d and %d are identical" % (idents[key], send["ident"]))
            idents[key] = send["ident"]

        frame_events = self.schedule()
        stops = [(port, self.marks[mark] + offset, self.marks[mark] + offset + length)
                 for port, mark, offset, length, _ in self.clock_stops]
        model = Product(self.variant, scrub_ns=SCRUB_NS, clock_stops=stops, **self.model_options)
        scenarios = model.run(frame_events, self.host_events)

        for snapshot_tag, snapshot_time in self.snapshots.items():
            for send in self.sends:
                if snapshot_time - SNAPSHOT_QUIET < send["t_end"] < snapshot_time:
                    raise CaseError("frame %d ends %.0f ns before snapshot %s" %
                                    (send["ident"], snapshot_time - send["t_end"], snapshot_tag))

        self.write_stimulus(folder)
        self.write_script(folder)
        self.write_expected(folder, scenarios, model)
        return scenarios

    def write_stimulus(self, folder):
        for port in range(8):
            with open(os.path.join(folder, "port%d.stim" % port), "w") as stream:
                stream.write("P %.3f %.3f\n" % self.ppm[port])
                for send in sorted((s for s in self.sends if s["port"] == port),
                                   key=lambda item: item["t_start"]):
                    error_index = -1 if send["rx_error_at"] is None else send["rx_error_at"]
                    stream.write("F %d %s %.3f %d %d\n%s\n" % (
                        send["ident"], send["mark"], send["offset"], error_index,
                        len(send["frame"]), send["frame"].hex()))
            stops = [stop for stop in self.clock_stops if stop[0] == port]
            if stops:
                with open(os.path.join(folder, "port%d.clock" % port), "w") as stream:
                    for _, mark, offset, length, return_mark in stops:
                        stream.write("C %s %.3f %.3f %s\n" % (mark, offset, length, return_mark))
        for tag, image in self.images.items():
            with open(os.path.join(folder, "image_%s.hex" % tag), "w") as stream:
                padded = image + bytes(-len(image) % 4)
                for index in range(0, len(padded), 4):
                    stream.write("%08x\n" % struct.unpack("!I", padded[index:index + 4])[0])

    def write_script(self, folder):
        with open(os.path.join(folder, "spi.script"), "w") as stream:
            for line in self.script:
                stream.write(line.replace("{folder}", folder) + "\n")

    def write_expected(self, folder, scenarios, model):
        frames_out = {}
        for send in self.sends:
            frames_out[send["ident"]] = {
                "port": send["port"], "hex": send["frame"].hex(), "t_start": send["t_start"],
                "t_end": send["t_end"], "latency": send["latency"], "mark": send["mark"],
                "offset": send["offset"]}
        scenario_out = []
        for state, history in scenarios:
            scenario_out.append({
                "frames": {str(ident): [outcome.as_dict() for outcome in outcomes]
                           for ident, outcomes in history.items()},
                "host_counters": {"%s:%s" % key: value
                                  for key, value in state.host_counters.items()}})
        reads = {}
        for tag, entry in self.reads.items():
            entry = dict(entry)
            if entry["model"] is not None:
                values = model.reads.get(entry["model"], [])
                if "bucket" in entry:
                    entry["expect"] = sorted(set(tuple(value) for value in values))
                    entry["any_of_keys"] = True
                elif entry["count"] > 1:
                    entry["expect"] = sorted(set(tuple(value) for value in values))
                    entry["any_of_words"] = True
                else:
                    entry["expect"] = sorted(set(values))
                    entry["any_of"] = True
            reads[tag] = entry
        snapshots = {}
        for tag, time in self.snapshots.items():
            snapshots[tag] = {"time": time,
                              "frames": [send["ident"] for send in self.sends
                                         if send["t_end"] < time],
                              "ranges": {"global:scrubs": self.scrubs_started(
                                  self.snapshot_writes[tag], time)}}
            expired = model.snapshot_expired.get(self.snapshot_events.get(tag), [])
            if expired:
                snapshots[tag]["ranges"]["global:expired"] = [
                    min(low for low, _ in expired), max(high for _, high in expired)]
        expected = {
            "case": self.name, "variant": self.variant, "frames": frames_out,
            "scenarios": scenario_out, "reads": reads, "snapshots": snapshots,
            "marks": self.marks, "absent": self.absent, "truncations": self.truncations,
            "latency_limit_ns": LATENCY_LIMIT_NS,
            "checked_port_counters": CHECKED_PORT_COUNTERS,
            "checked_global_counters": CHECKED_GLOBAL_COUNTERS,
            "port_counters": codes.PORT_COUNTERS, "global_counters": codes.GLOBAL_COUNTERS,
            "limit_us": self.limit_us or (self.now / 1000.0 + 1000.0),
            "drain_us": self.drain_us, "ref_ppm": self.ref_ppm, "notes": self.notes,
            "plusargs": self.plusargs, "recoveries": self.recoveries,
            "timing_marks": self.timing_marks, "release_slack_ns": RELEASE_SLACK_NS,
        }
        if self.mdio is not None:
            expected["mdio"] = self.mdio
        with open(os.path.join(folder, "expected.json"), "w") as stream:
            json.dump(expected, stream, indent=1, sort_keys=True)


# ----------------------------------------------------------------------------
# Frame helpers for cases
# ----------------------------------------------------------------------------


def udp(source, destination, source_port, destination_port, tag, length=64,
        more_fragments=False, fragment_offset=0, identification=0):
    header_bytes = 14 + 20 + 8 + 4
    payload = tag.to_bytes(4, "big") + bytes((tag * 13 + i) & 0xFF
                                             for i in range(max(0, length - header_bytes - 4)))
    packet = frames.ipv4(source, destination, codes.PROTOCOL_UDP,
                         frames.udp(source_port, destination_port, payload),
                         identification=identification, more_fragments=more_fragments,
                         fragment_offset=fragment_offset)
    return frames.ethernet(frames.mac(2), frames.mac(1), frames.ETHERTYPE_IPV4, packet)


def tcp(source, destination, source_port, destination_port, flags, tag, length=64):
    header_bytes = 14 + 20 + 20 + 4
    payload = tag.to_bytes(4, "big") + bytes((tag * 7 + i) & 0xFF
                                             for i in range(max(0, length - header_bytes - 4)))
    packet = frames.ipv4(source, destination, codes.PROTOCOL_TCP,
                         frames.tcp(source_port, destination_port, flags, payload,
                                    sequence=tag))
    return frames.ethernet(frames.mac(2), frames.mac(1), frames.ETHERTYPE_IPV4, packet)


def fragment(source, destination, tag, offset_units, more, identification, length=64):
    header_bytes = 14 + 20 + 4
    payload = tag.to_bytes(4, "big") + bytes((tag * 3 + i) & 0xFF
                                             for i in range(max(0, length - header_bytes - 4)))
    packet = frames.ipv4(source, destination, codes.PROTOCOL_UDP, payload,
                         identification=identification, more_fragments=more,
                         fragment_offset=offset_units)
    return frames.ethernet(frames.mac(2), frames.mac(1), frames.ETHERTYPE_IPV4, packet)


def arp(sender, target, tag):
    body = frames.arp(1, sender, target)
    return frames.ethernet(b"\xff" * 6, frames.mac(1), frames.ETHERTYPE_ARP,
                           body + tag.to_bytes(4, "big") + bytes(14))


def raw(ethertype, tag, length=64):
    payload = tag.to_bytes(4, "big") + bytes(max(0, length - 14 - 4 - 4))
    return frames.ethernet(frames.mac(2), frames.mac(1), ethertype, payload)


def corrupt_fcs(frame):
    return frame[:-1] + bytes([frame[-1] ^ 0x5A])


# ----------------------------------------------------------------------------
# Ports by role
# ----------------------------------------------------------------------------


def inside_port(variant, group):
    """Port that opens connections: T of a link (A), I of a segment (B)."""
    return 4 * group if variant == "A" else 2 * group


def outside_port(variant, group):
    """Port that answers on the connections: P of a link (A), O of a segment (B)."""
    return 4 * group + 2 if variant == "A" else 2 * group + 1


def lookup_path(variant):
    """Path bit of the inside-to-outside connections: encrypted in A, clear in B."""
    return codes.PATH_ENCRYPTED if variant == "A" else codes.PATH_CLEAR


def forward_rules():
    """Empty image of variant B that forwards on every port."""
    return RuleSet("B", [[] for _ in range(4)], 0xFF)


def forward_bring_up(case):
    """Configuration, port release and scrub with the configuration defaults.

    Variant B drops on I until a commit, so B loads the empty forwarding
    image during the scrub and commits it.
    """
    case.start()
    if case.variant == "B":
        case.load("rules", forward_rules())
    case.ports_up()
    case.wait_scrub()
    if case.variant == "B":
        case.commit("commit", 0)


# ----------------------------------------------------------------------------
# Rule set of the cases
# ----------------------------------------------------------------------------

SSH  = 22
SNMP = 161


def management_rules(default_bits=0xFF, extra=()):
    """Bypass of SSH and SNMP between T and U, ARP toward T accepted, on both links."""
    T, U, P = codes.ROLE_T, codes.ROLE_U, codes.ROLE_P
    rules = [
        Rule(codes.ACTION_BYPASS, roles=(T,), protocol=codes.PROTOCOL_TCP, dst_ports=(SSH, SSH)),
        Rule(codes.ACTION_BYPASS, roles=(U,), protocol=codes.PROTOCOL_TCP, src_ports=(SSH, SSH)),
        Rule(codes.ACTION_BYPASS, roles=(T,), protocol=codes.PROTOCOL_UDP,
             dst_ports=(SNMP, SNMP)),
        Rule(codes.ACTION_BYPASS, roles=(U,), protocol=codes.PROTOCOL_UDP,
             src_ports=(SNMP, SNMP)),
        Rule(codes.ACTION_ACCEPT, roles=(U, P), match_ipv4=False, match_arp=True),
        Rule(codes.ACTION_BYPASS, roles=(T,), match_ipv4=False, match_arp=True),
    ] + list(extra)
    return RuleSet("A", [list(rules), list(rules)], default_bits)


# ----------------------------------------------------------------------------
# Background traffic of the cases
# ----------------------------------------------------------------------------

SLOT_NS = 84 * BYTE_NS


def open_flows(case, mark, start_ns, tag, flows=8):
    """UDP flows from T of both links, one frame each, before steady traffic."""
    for link in range(2):
        for flow in range(flows):
            case.send(4 * link, udp("10.%d.2.%d" % (link, flow + 1), "10.%d.2.1" % (100 + link),
                                    3000 + flow, 53, next(tag)), mark,
                      start_ns + flow * 2 * SLOT_NS + link * SLOT_NS)
    return start_ns + flows * 2 * SLOT_NS + 10000.0


def steady_traffic(case, mark, start_ns, end_ns, tag, flows=8, every=2, ports=range(8)):
    """Traffic on every port at 1/every of line rate: T and P on the open flows, U and C free."""
    slot = 0
    offset = start_ns
    while offset < end_ns:
        flow = slot % flows
        for link in range(2):
            inside = "10.%d.2.%d" % (link, flow + 1)
            outside = "10.%d.2.1" % (100 + link)
            frames_of_link = {
                0: udp(inside, outside, 3000 + flow, 53, next(tag)),
                1: udp("192.0.2.%d" % (10 + link), "198.51.100.2", 6000, 6000 + slot % 1000,
                       next(tag)),
                2: udp(outside, inside, 53, 3000 + flow, next(tag)),
                3: udp("198.51.100.2", "192.0.2.%d" % (10 + link), 6100, 6100 + slot % 1000,
                       next(tag)),
            }
            for role, frame in frames_of_link.items():
                if 4 * link + role in ports:
                    case.send(4 * link + role, frame, mark, offset)
        slot += 1
        offset += every * SLOT_NS


# ----------------------------------------------------------------------------
# Variant B segments, rule set and traffic
# ----------------------------------------------------------------------------

SEGMENTS = 4
DISCARD  = 9
TELNET   = 23


def segment_rules(default_bits=0xFF, extra=()):
    """ARP and the discard service accepted from O, telnet from I dropped, on every segment."""
    I, O = codes.ROLE_I, codes.ROLE_O
    rules = [
        Rule(codes.ACTION_ACCEPT, roles=(O,), match_ipv4=False, match_arp=True),
        Rule(codes.ACTION_ACCEPT, roles=(O,), protocol=codes.PROTOCOL_UDP,
             dst_ports=(DISCARD, DISCARD)),
        Rule(codes.ACTION_DROP, roles=(I,), protocol=codes.PROTOCOL_TCP,
             dst_ports=(TELNET, TELNET)),
    ] + list(extra)
    return RuleSet("B", [list(rules) for _ in range(SEGMENTS)], default_bits)


def segment_bring_up(case, rule_set=None, mark="rules"):
    """Configuration, one committed image, port release and scrub.

    The configuration default of I is DROP, so every variant B case that
    forwards needs a committed image. The 12,308-byte load outlasts both the
    port release and the scrub.
    """
    case.start()
    case.load("rules", rule_set or segment_rules())
    case.ports_up()
    case.wait_scrub("scrubbed")
    case.commit("commit", 0)
    case.mark(mark)


def segment_hosts(segment, flow):
    return "10.%d.2.%d" % (segment, flow + 1), "10.%d.2.1" % (100 + segment)


def open_segment_flows(case, mark, start_ns, tag, flows=8):
    """UDP flows from I of every segment, one frame each, before steady traffic."""
    for segment in range(SEGMENTS):
        for flow in range(flows):
            inside, outside = segment_hosts(segment, flow)
            case.send(inside_port("B", segment), udp(inside, outside, 3000 + flow, 53, next(tag)),
                      mark, start_ns + flow * SEGMENTS * SLOT_NS + segment * SLOT_NS)
    return start_ns + flows * SEGMENTS * SLOT_NS + 10000.0


def segment_traffic(case, mark, start_ns, end_ns, tag, flows=8, every=2, ports=range(8)):
    """Traffic on every port at 1/every of line rate.

    I sends on the open flows. O sends, in turn, a reply, a frame to the
    accepted discard service, another reply and an unsolicited frame.
    """
    slot = 0
    offset = start_ns
    while offset < end_ns:
        flow = slot % flows
        for segment in range(SEGMENTS):
            inside, outside = segment_hosts(segment, flow)
            if slot % 4 == 1:
                reply = udp("198.51.100.2", "10.%d.2.200" % segment, 6100 + slot % 1000, DISCARD,
                            next(tag))
            elif slot % 4 == 3:
                reply = udp("198.51.100.3", inside, 6200, 6200 + slot % 1000, next(tag))
            else:
                reply = udp(outside, inside, 53, 3000 + flow, next(tag))
            frames_of_segment = {
                inside_port("B", segment):  udp(inside, outside, 3000 + flow, 53, next(tag)),
                outside_port("B", segment): reply,
            }
            for port, frame in frames_of_segment.items():
                if port in ports:
                    case.send(port, frame, mark, offset)
        slot += 1
        offset += every * SLOT_NS
