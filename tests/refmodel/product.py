# ============================================================================
# product.py
# Timeline model of the firewall: host, rules, table, ports
# ============================================================================

import copy
import itertools
from collections import Counter
from dataclasses import dataclass, field

from . import codes
from .frames import parse
from .hashing import secret_from_words
from .image import check_image, image_crc, image_length, parse_image
from .image import header_ports
from .table import ConnectionTable, PHASES_PER_SECOND, PlacementUndecided, TableFull
from .table import next_state, opening_state
from .verdict import classify, connection_key, egress_port

# ----------------------------------------------------------------------------
# Assumed latencies, nanoseconds
# ----------------------------------------------------------------------------

# The specification fixes outcomes, not these delays. They bound the windows
# in which the model accepts either of two outcomes, so they are generous.
SEARCH_EARLIEST   = 40
SEARCH_LATEST     = 2500
STATE_EARLIEST    = 80
STATE_LATEST      = 4000
HOST_EFFECT       = 2000
RESET_SPAN        = 3000
BUFFER_RESIDENCE  = 24000
ORDER_WINDOW      = 3000
CORE_CHECK        = {"A": 62000, "B": 150000}
LOOKAHEAD         = BUFFER_RESIDENCE + STATE_LATEST
SCENARIO_LIMIT    = 256
DEPARTURE         = (200, 4000)
DROP_LOG_RECORDS  = 256
LOGGED_REASONS    = range(1, 9)
MIGRATION_LATEST  = 20000
TURN_SLACK        = 60000

# Bank check after a core reset with committed rules: 25 core cycles a rule
# at 100 MHz over the 256 rules of A and the 512 of B. Headers wait in their
# FIFOs of 16 records until it ends, and a frame without a verdict 20 us
# after it was stored is dropped. The margins keep the decided outcomes
# clear of the check's end and of the frame's own deadline.
CHECK_NS          = {"A": 64000, "B": 128000}
CHECK_SPREAD      = 3000
HEADER_FIFO       = 16
LATE_NS           = 20000
CHECK_MARGIN      = 1000

# A one-word register read samples its word within this span before the
# read ends.
READ_SPAN         = 6000

# Transmit reset at the buffer write sides, in ns from the SCK rise that
# samples the last bit of the RESET word, a half bit and the 40 ns SPI tail
# before the host write event. The reset holds the write sides from 293.4 ns
# after the rise at the latest, its bound at -100 ppm, for at least 17 ref
# cycles at +100 ppm from a hold set no earlier than the rise. A frame ends
# at the write side up to 10 rx cycles after its last FCS nibble, twice the
# MAC's 5, and its reception begins as long after its 8 preamble bytes. The
# peer sends a frame up to one byte before its scheduled times.
RISE_BEFORE_WRITE = 80.0
TX_HOLD_LATEST    = 293.4
TX_HOLD_LEAST     = 17 * 40.0 * (1.0 - 100.0e-6)
FRAME_END_SPREAD  = (-16.0, 80.0)
FRAME_BEGIN_LAG   = 64.0 + 80.0

# Rule r of list k sits at word r / L of lane k*L + r mod L. Bits 0 to 170
# of a lane word are rebuilt into image bytes by the check, the rest are not.
LANES_PER_LIST    = {"A": 8, "B": 4}
RULE_IMAGE_BITS   = 171
MODELLED_IRQ      = 0x3

ANNOUNCED = (codes.REG_COMMIT, codes.REG_SCRUB, codes.REG_RESET)


class ModelError(Exception):
    """The stimulus reaches a behaviour that the model does not decide."""


# ----------------------------------------------------------------------------
# Events and outcomes
# ----------------------------------------------------------------------------


@dataclass
class FrameEvent:
    ident:     int
    port:      int
    t_start:   float
    t_end:     float
    data:      bytes
    rx_error:  bool = False
    latency:   bool = False


@dataclass
class HostEvent:
    time:      float
    kind:      str
    address:   int = 0
    value:     int = 0
    image:     bytes = b""
    ident:     int = 0


@dataclass
class Outcome:
    """Where a frame goes, with the counter increments it causes.

    A frame lost in a reset may have been counted before the reset took it,
    so its increments range from counters to counters_max.
    """
    egress:       object
    reason:       int
    epoch:        int = 0
    counters:     Counter = field(default_factory=Counter)
    note:         str = ""
    counters_max: Counter = None

    def as_dict(self):
        result = {"egress": self.egress, "reason": self.reason, "epoch": self.epoch,
                  "counters": {"%s:%s" % key: value for key, value in self.counters.items()},
                  "note": self.note}
        if self.counters_max is not None:
            result["counters_max"] = {"%s:%s" % key: value
                                      for key, value in self.counters_max.items()}
        return result

    def same_as(self, other):
        return (self.egress, self.reason, self.epoch, self.counters, self.counters_max) == \
            (other.egress, other.reason, other.epoch, other.counters, other.counters_max)


# ----------------------------------------------------------------------------
# Product state
# ----------------------------------------------------------------------------


class State:
    def __init__(self, variant):
        self.variant        = variant
        self.rules          = None
        self.commit_count   = 0
        self.active_crc     = 0
        self.shadow_image   = None
        self.shadow_written = bytearray()
        self.shadow_fresh   = False
        self.registers      = dict(codes.REGISTER_DEFAULTS)
        self.secret_words   = [0, 0, 0, 0]
        self.table          = ConnectionTable(0)
        self.scrub_end      = 0.0
        self.commit_status  = (codes.COMMIT_IDLE, 0)
        self.tokens         = None
        self.windows        = []
        self.host_counters  = Counter()
        self.sequence       = [0] * 8
        self.drop_log       = []
        self.drop_lost      = 0
        self.log_undecided  = False
        self.expired        = 0
        self.bank_intact    = True
        self.check          = None
        self.check_failed   = False
        self.irq_events     = {}

    def signature(self):
        return (self.commit_count, self.active_crc, self.rules is None, self.bank_intact,
                self.check_failed, self.table.signature(), self.scrub_end,
                tuple(sorted(self.host_counters.items())))

    def idle(self):
        return {"tcp": self.registers[codes.REG_IDLE_TCP],
                "embryonic": self.registers[codes.REG_IDLE_EMBRYONIC],
                "other": self.registers[codes.REG_IDLE_OTHER],
                "linger": self.registers[codes.REG_LINGER]}


@dataclass
class Window:
    """A host event whose effect time is known only to lie in [start, end]."""
    kind:      str
    start:     float
    end:       float
    ports:     tuple = ()
    old_rules: object = None
    new_rules: object = None
    old_epoch: int = 0
    new_epoch: int = 0
    old_table: object = None
    sure_start: float = None
    sure_end:   float = None
    check:      float = None
    fails:      bool = False


@dataclass
class Context:
    rules:     object
    epoch:     int
    dropped:   bool = False
    scrubbing: bool = False
    note:      str = ""
    table:     object = None
    fallback:  bool = False


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------


class Product:
    """Runs a stimulus through the specified behaviour and records every outcome."""

    def __init__(self, variant, scrub_ns=(0.0, 0.0), time_scale=1.0, phase_origin_ns=0.0,
                 phase_ns=None, ms_origin_ns=None, ms_ns=1.0e6, hash_pair=None,
                 clock_stops=(), fill_drops=()):
        self.variant    = variant
        self.scrub_ns   = scrub_ns
        self.time_scale = time_scale
        self.phase_origin_ns = phase_origin_ns
        self.phase_ns   = phase_ns
        self.ms_origin_ns = ms_origin_ns
        self.ms_ns      = ms_ns
        initial = State(variant)
        initial.table.fixed_pair = hash_pair
        initial.scrub_end = scrub_ns[1]
        if scrub_ns[1] > 0:
            initial.windows.append(Window("scrub_end", scrub_ns[0], scrub_ns[1]))
        for port, stop_ns, return_ns in clock_stops:
            self.add_clock_stop(initial, port, stop_ns, return_ns)
        self.scenarios  = [(initial, {})]
        self.clock_stops = list(clock_stops)
        self.write_discards = set()
        self.check_classes = {}
        self.fill_drops = set(fill_drops)
        self.reads      = {}
        self.snapshot_expired = {}
        self.sweep_lag_ns = None if phase_ns is not None else 1.0e6

    # ------------------------------------------------------------------------
    # Time base
    # ------------------------------------------------------------------------

    def seconds(self, time_ns):
        """Time in seconds of the state domain's phase count.

        With phase_ns set, the phase advances every phase_ns from
        phase_origin_ns, as with a shortened second in simulation.
        """
        if self.phase_ns is None:
            return time_ns * 1e-9 * self.time_scale
        return max(0.0, time_ns - self.phase_origin_ns) / self.phase_ns / PHASES_PER_SECOND

    def ms_ticks(self, time_ns):
        """Millisecond pulses of the limiter up to time_ns."""
        if self.ms_origin_ns is None:
            return int(time_ns / self.ms_ns)
        return max(0, int((time_ns - self.ms_origin_ns) / self.ms_ns))

    # ------------------------------------------------------------------------
    # Receive clock stops
    # ------------------------------------------------------------------------

    # A lost clock is seen within 20 us. The port comes up 1 ms after the
    # clock returns, plus up to two windows of the frequency check.
    DETECT_NS  = (0.0, 25000.0)
    RECOVER_NS = (1.0e6, 1.2e6)

    def add_clock_stop(self, state, port, stop_ns, return_ns):
        state.windows.append(Window("reset", stop_ns, return_ns + self.RECOVER_NS[1],
                                    ports=(port,)))
        state.windows.append(Window("down", stop_ns + self.DETECT_NS[0],
                                    return_ns + self.RECOVER_NS[1], ports=(port,),
                                    sure_start=stop_ns + self.DETECT_NS[1],
                                    sure_end=return_ns + self.RECOVER_NS[0]))

    def egress_state(self, state, frame, egress):
        """'up', 'down' or 'either' for the egress port when the frame leaves."""
        leave = (frame.t_end + DEPARTURE[0], frame.t_end + DEPARTURE[1])
        for window in state.windows:
            if window.kind != "down" or egress not in window.ports:
                continue
            if window.sure_start <= leave[0] and leave[1] <= window.sure_end:
                return "down"
            if overlaps(leave, window):
                return "either"
        return "up"
    # ------------------------------------------------------------------------
    # Driver
    # ------------------------------------------------------------------------

    def run(self, frames, host_events):
        self.classify_write_discards(frames, host_events)
        self.classify_checks(frames, host_events)
        items = [(event.time, 1, event) for event in host_events]
        items += [(event.time - LOOKAHEAD, 0, event) for event in host_events
                  if event.kind == "write" and event.address in ANNOUNCED]
        items += [(frame.t_end, 2, frame) for frame in frames]
        items.sort(key=lambda item: (item[0], item[1]))
        frame_items = [item[2] for item in items if item[1] == 2]
        clusters = self.order_clusters(frame_items)
        done = set()
        for _, order, event in items:
            if order == 0:
                self.announce(event)
            elif order == 1:
                self.apply_host(event)
            elif event.ident not in done:
                cluster = clusters.get(event.ident, [event])
                done.update(frame.ident for frame in cluster)
                self.apply_frames(cluster)
        return self.scenarios

    # ------------------------------------------------------------------------
    # Ordering of one connection's frames from two ports
    # ------------------------------------------------------------------------

    def order_clusters(self, frames):
        """Groups frames of one connection from two ports that may be taken in either order.

        UDP and ICMP frames change nothing but the last-seen time once their
        entry exists, so they are grouped only near the first frame of their
        key. TCP frames can change the state at any time and are always grouped.
        """
        keyed = []
        first_seen = {}
        for frame in frames:
            result = parse(frame.data, frame.rx_error)
            if result.status != "good" or result.header.is_arp:
                continue
            header = result.header
            inside_first = (header.protocol, header.src_addr, header.dst_addr,
                            header.src_port, header.dst_port)
            outside_first = (header.protocol, header.dst_addr, header.src_addr,
                             header.dst_port, header.src_port)
            group = codes.group_of(self.variant, frame.port)
            seen = min(first_seen.setdefault((group, inside_first), frame.t_end),
                       first_seen.setdefault((group, outside_first), frame.t_end))
            if header.protocol != codes.PROTOCOL_TCP and frame.t_end - seen > 2 * ORDER_WINDOW:
                continue
            keyed.append((frame, {inside_first, outside_first}, group))
        clusters = {}
        for index, (frame, keys, group) in enumerate(keyed):
            for other, other_keys, other_group in keyed[index + 1:]:
                if other.t_end - frame.t_end > ORDER_WINDOW:
                    break
                if other.port != frame.port and group == other_group and keys & other_keys:
                    cluster = clusters.get(frame.ident, [frame])
                    if other not in cluster:
                        cluster.append(other)
                    for member in cluster:
                        clusters[member.ident] = cluster
        for cluster in clusters.values():
            if len(cluster) > 4:
                raise ModelError("frames %s of one connection are too close to order" %
                                 [frame.ident for frame in cluster])
        return clusters

    # ------------------------------------------------------------------------
    # Frames
    # ------------------------------------------------------------------------

    def apply_frames(self, cluster):
        orders = [list(order) for order in itertools.permutations(cluster)
                  if all(order.index(a) < order.index(b) for a in cluster for b in cluster
                         if a.port == b.port and a.t_end < b.t_end)]
        next_scenarios = []
        for state, history in self.scenarios:
            for order in orders:
                branches = [(copy.deepcopy(state) if len(orders) > 1 else state, {})]
                for frame in order:
                    expanded = []
                    for branch_state, outcomes in branches:
                        for new_state, outcome in self.frame_alternatives(branch_state, frame):
                            expanded.append((new_state, {**outcomes, frame.ident: outcome}))
                    branches = expanded
                for branch_state, outcomes in branches:
                    new_history = dict(history)
                    for ident, outcome in outcomes.items():
                        new_history[ident] = [outcome]
                    next_scenarios.append((branch_state, new_history))
        self.scenarios = merge(next_scenarios)

    def frame_alternatives(self, state, frame):
        """(state after, outcome) pairs for every context the timing allows."""
        variant = self.variant
        port = frame.port
        result = parse(frame.data, frame.rx_error)
        rx_counters, rx_most = receive_counters(port, frame, result)
        if result.status != "good":
            return [(state, Outcome(None, codes.REASON_NONE, state.commit_count, rx_counters,
                                    "rx " + result.status, counters_max=rx_most))]

        if frame.ident in self.write_discards:
            counters = Counter(rx_counters)
            counters[(port, "drop_reset")] += 1
            return [(state, Outcome(None, codes.REASON_NONE, state.commit_count, counters,
                                    "discarded at the write side by a tx reset"))]

        check = self.check_class(state, frame)
        if check == "full":
            counters = Counter(rx_counters)
            counters[(port, "rx_buffer_full")] += 1
            return [(state, Outcome(None, codes.REASON_NONE, state.commit_count, counters,
                                    "header FIFO full in the bank check"))]

        contexts = self.contexts(state, frame, check is not None)
        alternatives = []
        for context in contexts:
            branch = copy.deepcopy(state) if len(contexts) > 1 else state
            if context.dropped:
                trial = copy.deepcopy(state)
                decision = classify(variant, port, result.header, context.rules)
                most = self.decide(trial, frame, result.header, decision,
                                   Context(context.rules, context.epoch)).counters
                if context.fallback:
                    # A header stored after a core reset whose check fails
                    # is searched under the configuration defaults
                    trial = copy.deepcopy(state)
                    fallback = classify(variant, port, result.header, None)
                    most |= self.decide(trial, frame, result.header, fallback,
                                        Context(None, context.epoch)).counters
                most.update(rx_counters)
                for name in ("rx_buffer_full", "drop_late", "drop_reset"):
                    most[(port, name)] += 1
                alternatives.append((branch, Outcome(None, codes.REASON_NONE, context.epoch,
                                                     Counter(), "lost to " + context.note,
                                                     counters_max=most)))
                continue
            decision = classify(variant, port, result.header, context.rules)
            outcome = self.decide(branch, frame, result.header, decision, context)
            branch.sequence[port] = (branch.sequence[port] + 1) % 4096
            outcome.counters.update(rx_counters)
            outcome.epoch = context.epoch
            if frame.ident in self.fill_drops:
                outcome = self.fill_drop(frame, decision, outcome)
                alternatives.append((branch, outcome))
                continue
            if check is not None:
                # The verdict comes after the check. The frame's deadline
                # passes before that for a "late" frame, and either way for
                # a "stored" one. Its verdict is counted all the same.
                late = copy.deepcopy(outcome)
                late.egress, late.reason = None, codes.REASON_LATE
                late.counters[(port, "drop_late")] += 1
                late.note = (late.note + ", " if late.note else "") + "late in the bank check"
                alternatives.append((branch if check == "late" else copy.deepcopy(branch), late))
                if check == "late":
                    continue
            link = "up" if outcome.egress is None else \
                self.egress_state(branch, frame, outcome.egress)
            if link in ("down", "either"):
                # A frame discarded at a port that is down counts in drop_reset
                # of its ingress port (Interface Specification, section 9).
                lost = copy.deepcopy(outcome)
                lost.egress, lost.reason = None, codes.REASON_EGRESS_DOWN
                lost.counters[(port, codes.REASON_COUNTER[codes.REASON_EGRESS_DOWN])] += 1
                lost.note = (lost.note + ", " if lost.note else "") + "egress down"
                alternatives.append((branch if link == "down" else copy.deepcopy(branch), lost))
            if link in ("up", "either"):
                if outcome.egress is not None:
                    outcome.counters[(outcome.egress, "tx_frames")] += 1
                    outcome.counters[(outcome.egress, "tx_bytes")] += result.length
                alternatives.append((branch, outcome))
        return alternatives

    def contexts(self, state, frame, in_check=False):
        search = (frame.t_end + SEARCH_EARLIEST, frame.t_end + SEARCH_LATEST)
        lookup = (frame.t_end + STATE_EARLIEST, frame.t_end + STATE_LATEST)
        span = (frame.t_start, frame.t_end + BUFFER_RESIDENCE)

        # Rules: the latest commit first, so an earlier window can still
        # replace the rules of a frame that precedes a later commit.
        rule_choices = [(state.rules, state.commit_count)]
        for window in reversed([w for w in state.windows if w.kind == "commit"]):
            if search[1] < window.start:
                rule_choices = [(window.old_rules, window.old_epoch)]
            elif overlaps(search, window):
                rule_choices = [(window.old_rules, window.old_epoch),
                                (window.new_rules, window.new_epoch)]

        contexts = [Context(rules, epoch, scrubbing=lookup[0] < state.scrub_end)
                    for rules, epoch in rule_choices]
        for window in state.windows:
            if window.kind == "reset" and frame.port in window.ports and overlaps(span, window):
                if in_check and window.check is not None:
                    continue
                contexts.append(Context(state.rules, state.commit_count, dropped=True,
                                        note="reset", fallback=window.fails))
            elif window.kind == "scrub" and overlaps(lookup, window):
                for context in list(contexts):
                    contexts.append(Context(context.rules, context.epoch,
                                            scrubbing=not context.scrubbing,
                                            table=window.old_table, note="scrub start"))
            elif window.kind == "scrub_end" and overlaps(lookup, window):
                for context in list(contexts):
                    contexts.append(Context(context.rules, context.epoch,
                                            scrubbing=not context.scrubbing,
                                            dropped=context.dropped, note="scrub end"))
        unique = []
        for context in contexts:
            if not any(vars(context) == vars(seen) for seen in unique):
                unique.append(context)
        return unique

    def fill_drop(self, frame, decision, outcome):
        """A bypass frame that its case drops at the bypass fill level of its buffer.

        The model does not follow the occupancy of an ingress buffer, so the
        case names the frames that it drives to the oldest position past the
        fill level while the egress sends another frame. Only a frame that
        its verdict sends to the bypass stream can be dropped there.
        """
        if outcome.egress is None or decision.egress != codes.EGRESS_OTHER or \
                codes.default_egress(self.variant, frame.port) == outcome.egress:
            raise ModelError("frame %d is named for the bypass fill level but its verdict "
                             "does not bypass" % frame.ident)
        dropped = copy.deepcopy(outcome)
        dropped.egress, dropped.reason = None, codes.REASON_BYPASS_FULL
        dropped.counters[(frame.port, "drop_bypass_full")] += 1
        dropped.note = (dropped.note + ", " if dropped.note else "") + "bypass fill level"
        return dropped

    def classify_write_discards(self, frames, host_events):
        """Good frames that a tx reset surely discards at the write side of their buffer.

        Such a frame is in reception when the reset takes hold, or it ends
        while the reset holds the write side, so it releases no header and
        counts in drop_reset of its port. A frame near the edges of that band
        keeps the outcomes of the reset window. The rule does not hold where
        an rx_n reset or a receive clock stop of the port meets the frame,
        since the MAC can then cut it without a status.
        """
        resets = [(event.time, event.value) for event in host_events
                  if event.kind == "write" and event.address == codes.REG_RESET]
        for frame in frames:
            if parse(frame.data, frame.rx_error).status != "good":
                continue
            first, last = frame.t_end + FRAME_END_SPREAD[0], frame.t_end + FRAME_END_SPREAD[1]
            span = (frame.t_start, last)
            cut = [(time - STATE_LATEST, time + RESET_SPAN) for time, mask in resets
                   if mask >> frame.port & 1]
            cut += [(stop_ns, return_ns + self.RECOVER_NS[1])
                    for port, stop_ns, return_ns in self.clock_stops if port == frame.port]
            if any(span[0] <= end and start <= span[1] for start, end in cut):
                continue
            for time, mask in resets:
                if not mask & codes.RESET_TX:
                    continue
                rise = time - RISE_BEFORE_WRITE
                in_reception = frame.t_start + FRAME_BEGIN_LAG <= rise
                held = last <= rise + TX_HOLD_LEAST
                if first >= rise + TX_HOLD_LATEST and (in_reception or held):
                    self.write_discards.add(frame.ident)
                    break

    def classify_checks(self, frames, host_events):
        """Fate of every good frame that ends while a bank check after a core reset runs.

        "full" when the header FIFO of its port surely holds 16 records,
        "late" when its header is surely stored and its deadline surely
        passes before the check ends, "stored" when its header is surely
        stored, and no entry when the timing decides nothing. The FIFO is
        empty after the reset, and a frame that ends near the reset may or
        may not have entered it, so the records are counted as a range.
        """
        resets = sorted(event.time for event in host_events if event.kind == "write" and
                        event.address == codes.REG_RESET and event.value & codes.RESET_CORE)
        fill = {}
        for frame in sorted(frames, key=lambda item: (item.port, item.t_end)):
            if parse(frame.data, frame.rx_error).status != "good" or \
                    frame.ident in self.write_discards:
                continue
            for reset in resets:
                end = reset + CHECK_NS[self.variant]
                if not reset - STATE_LATEST <= frame.t_end < end - CHECK_MARGIN:
                    continue

                # A core reset during the check starts it again
                if any(reset < other <= end for other in resets):
                    continue

                low, high = fill.get((reset, frame.port), (0, 0))
                if frame.t_end < reset + RESET_SPAN:
                    high += 1
                elif high < HEADER_FIFO:
                    low, high = low + 1, high + 1
                    late = frame.t_end + LATE_NS + CHECK_MARGIN < end
                    self.check_classes[frame.ident] = ("late" if late else "stored", reset)
                elif low >= HEADER_FIFO:
                    self.check_classes[frame.ident] = ("full", reset)
                else:
                    high += 1
                fill[(reset, frame.port)] = (low, high)

    def check_class(self, state, frame):
        """The fate of a frame in a bank check, when the reset came with committed rules."""
        if frame.ident not in self.check_classes:
            return None
        fate, reset = self.check_classes[frame.ident]
        if any(window.kind == "reset" and window.check == reset for window in state.windows):
            return fate
        return None

    def decide(self, state, frame, header, decision, context):
        port = frame.port
        counters = Counter()
        egress = egress_port(self.variant, port, decision.egress)

        def finish(passed, reason, note=""):
            if passed:
                counters[(port, "forwarded")] += 1
                return Outcome(egress, codes.REASON_NONE, counters=counters, note=note)
            counters[(port, codes.REASON_COUNTER[reason])] += 1
            if reason in LOGGED_REASONS:
                self.log_drop(state, port, header, reason)
            return Outcome(None, reason, counters=counters, note=note)

        if decision.kind == codes.KIND_NONE:
            if decision.egress == codes.EGRESS_DROP:
                return finish(False, decision.reason)
            return finish(True, codes.REASON_NONE)

        counters[("global", "state_requests")] += 1

        if context.scrubbing:
            if decision.kind == codes.KIND_INSIDE:
                return finish(True, codes.REASON_NONE, "scrubbing")
            return finish(False, codes.REASON_STATE_RESET, "scrubbing")

        time = self.seconds(frame.t_end)
        if context.table is None:
            table = state.table
            running = self.run_jobs(state, frame.t_end + STATE_EARLIEST,
                                    frame.t_end + STATE_LATEST)
        else:
            table = copy.deepcopy(context.table)
            running = []
        state.expired += len(table.expire(state.idle(), time))
        key = connection_key(self.variant, port, header, decision.kind, decision.path)
        before = job_view(table, running)
        outcome = self.decide_lookup(state, table, frame, header, decision, key, time, counters,
                                     finish)
        if job_view(table, running) != before:
            raise ModelError("frame %d changes a bucket of a migration job that may be running" %
                             frame.ident)
        return outcome

    def decide_lookup(self, state, table, frame, header, decision, key, time, counters, finish):
        entry = table.lookup(key)
        inside = decision.kind == codes.KIND_INSIDE

        if entry is None:
            if not inside:
                return finish(False, codes.REASON_NO_STATE)
            if not decision.opener:
                return finish(True, codes.REASON_NONE, "inside without entry")
            if not self.take_token(state, frame.t_end):
                counters[("global", "refused_limiter")] += 1
                return finish(False, codes.REASON_LIMITER)
            try:
                entry = table.place(key, opening_state(header), time)
            except PlacementUndecided as error:
                raise ModelError(str(error))
            except TableFull:
                counters[("global", "refused_full")] += 1
                return finish(True, codes.REASON_NONE, "table full")
            counters[("global", "opens")] += 1
            if entry.stashed:
                table.jobs[key] = (frame.t_end, frame.t_end)
                return finish(True, codes.REASON_NONE, "open into the stash")
            return finish(True, codes.REASON_NONE, "open")

        new = next_state(entry.state, inside, header)
        if new is None:
            table.free(key)
            counters[("global", "closed")] += 1
            return finish(True, codes.REASON_NONE, "closed")
        if new == codes.TCP_CLOSING and entry.state != codes.TCP_CLOSING:
            counters[("global", "closed")] += 1
        lingering = entry.state == codes.TCP_CLOSING
        entry.state = new
        if table.move_home(key, time):
            counters[("global", "moves")] += 1

        # A closing entry keeps the second of the frame that closed it, so
        # the linger counts from the second FIN.
        if not lingering:
            table.refresh(key, time)
        return finish(True, codes.REASON_NONE, "stash hit" if entry.stashed else "hit")

    # ------------------------------------------------------------------------
    # Stash migration and sweep
    # ------------------------------------------------------------------------

    def job_windows(self, table):
        """(key, earliest, due, latest) of every pending migration job, in the order they run.

        One job runs at a time and at most one per sweep job, so a job ends
        at most MIGRATION_LATEST after the later of the time it is due and
        the latest end of the job ahead of it. A new job may run from its
        open. A retried job may run from the turn that makes it due, because
        the state engine counts its phase from the release of the state
        reset and meets that turn later than the model does.
        """
        windows = []
        latest = 0.0
        pending = [(due, table.stash[key], earliest, key)
                   for key, (earliest, due) in table.jobs.items()]
        for due, _, earliest, key in sorted(pending, key=lambda item: item[:2]):
            latest = max(due, latest) + MIGRATION_LATEST
            windows.append((key, earliest, due, latest))
        return windows

    def run_jobs(self, state, earliest_ns, latest_ns):
        """Runs the jobs that surely ended before earliest_ns; returns those that may run by latest_ns."""
        table = state.table
        running = []
        for key, since, due, end in self.job_windows(table):
            if end >= earliest_ns:
                if since <= latest_ns:
                    running.append(key)
                continue
            for bucket in table.buckets_of_job(key):
                if self.turn_ns(bucket, due - TURN_SLACK) < end + TURN_SLACK:
                    raise ModelError("migration job of %r meets the second turn of bucket %d" %
                                     (key, bucket))
            written, placed = table.migrate(key, self.seconds(end))
            if written:
                state.host_counters[("global", "moves")] += written
            if not placed:
                # The entry is tried again once the sweep has passed both its buckets
                retry = max(self.turn_ns(bucket, end) for bucket in table.pair_of(key))
                table.jobs[key] = (retry, retry + TURN_SLACK)
        return running

    def turn_ns(self, bucket, after_ns):
        """First time after after_ns at which the second of bucket turns.

        The phase count is rounded to a millionth of a phase, so a time that
        this function returned is never taken for a time before that turn.
        A retried job starts TURN_SLACK after the turn that made it due, and
        its turn check would otherwise find that turn about two times in three.
        """
        if self.phase_ns is None:
            origin, rate = 0.0, PHASES_PER_SECOND * 1e-9 * self.time_scale
        else:
            origin, rate = self.phase_origin_ns, 1.0 / self.phase_ns
        phases = round(max(0.0, after_ns - origin) * rate, 6)
        turns = (phases - bucket) // PHASES_PER_SECOND + 1
        return origin + (max(turns, 0) * PHASES_PER_SECOND + bucket) / rate

    def refill(self, state, time_ns):
        """Brings the token count up to time_ns under the limiter settings so far.

        The bucket receives LIMIT_RATE tokens at every millisecond pulse and
        holds at most LIMIT_BURST, so a lowered LIMIT_BURST caps it at once.
        It is full at configuration, with the reset value of LIMIT_BURST.
        """
        rate = state.registers[codes.REG_LIMIT_RATE]
        burst = state.registers[codes.REG_LIMIT_BURST]
        if state.tokens is None:
            state.tokens = (codes.REGISTER_DEFAULTS[codes.REG_LIMIT_BURST], 0.0)
        tokens, since = state.tokens
        ticks = self.ms_ticks(time_ns) - self.ms_ticks(since)
        state.tokens = (min(burst, tokens + rate * max(0, ticks)), max(since, time_ns))
        return state.tokens[0]

    def take_token(self, state, time_ns):
        """Token bucket refilled by LIMIT_RATE at every millisecond pulse.

        With LIMIT_RATE 0 the limiter is off and an open takes no token. A
        pulse between the end of the frame and the latest lookup time makes
        the outcome depend on latency, which no case may reach.
        """
        if state.registers[codes.REG_LIMIT_RATE] == 0:
            self.refill(state, time_ns)
            return True
        if self.ms_ticks(time_ns) != self.ms_ticks(time_ns + STATE_LATEST):
            raise ModelError("limiter open at %.0f ns meets a millisecond pulse" % time_ns)
        tokens = self.refill(state, time_ns)
        if tokens <= 0:
            return False
        state.tokens = (tokens - 1, state.tokens[1])
        return True

    def log_drop(self, state, port, header, reason):
        if len(state.drop_log) >= DROP_LOG_RECORDS:
            state.drop_lost += 1
            return
        src_port, dst_port = header_ports(header)
        state.drop_log.append((
            reason << 28 | port << 24 | ((state.sequence[port] & 0xFFF) << 12) |
            (header.protocol & 0xFF),
            header.src_addr & 0xFFFFFFFF, header.dst_addr & 0xFFFFFFFF,
            (src_port & 0xFFFF) << 16 | (dst_port & 0xFFFF)))

    # ------------------------------------------------------------------------
    # Host
    # ------------------------------------------------------------------------

    def announce(self, event):
        """Opens the window of a host event before it, for frames that may see either side."""
        for state, _ in self.scenarios:
            if event.address == codes.REG_COMMIT:
                trial = copy.deepcopy(state)
                trial.windows = []
                self.commit(trial, event.value & 0xFFFF, event.time)
                if trial.commit_count != state.commit_count:
                    state.windows.append(Window("commit", event.time, event.time + HOST_EFFECT,
                                                old_rules=state.rules, new_rules=trial.rules,
                                                old_epoch=state.commit_count,
                                                new_epoch=trial.commit_count))
            elif event.address == codes.REG_SCRUB and event.value & 1:
                state.windows.append(Window("scrub", event.time, event.time + HOST_EFFECT))
            elif event.address == codes.REG_RESET:
                self.announce_reset(state, event.value, event.time)

    def announce_reset(self, state, mask, time):
        ports = tuple(port for port in range(8) if mask >> port & 1)
        if mask & (codes.RESET_TX | codes.RESET_CORE | codes.RESET_STATE):
            ports = tuple(range(8))
        span = RESET_SPAN
        check = None
        if mask & codes.RESET_CORE and state.rules is not None:
            # Headers wait while the active bank is read back after a core
            # reset, so frames are lost to late verdicts until the check ends.
            span += CORE_CHECK[self.variant] + BUFFER_RESIDENCE
            check = time
        if ports:
            state.windows.append(Window("reset", time - STATE_LATEST, time + span, ports=ports,
                                        check=check, fails=check is not None and
                                        not state.bank_intact))
        if mask & codes.RESET_STATE:
            state.windows.append(Window("scrub", time, time + HOST_EFFECT))

    def apply_host(self, event):
        for state, history in self.scenarios:
            state.windows = [window for window in state.windows
                             if window.end + LOOKAHEAD > event.time]
            running = self.run_jobs(state, event.time, event.time)

            # A job without a path changes nothing while the table stays as it is
            running = [key for key in running if state.table.migration_path(key) is not None]
            if running and (event.kind == "read" and event.address == codes.REG_TABLE_STATUS or
                            event.kind == "bucket" or
                            event.kind == "write" and event.address == codes.REG_COUNTER_CONTROL):
                raise ModelError("host access at %.0f ns meets a migration job" % event.time)
            value = self.host_effect(state, event)
            if event.kind in ("read", "bucket"):
                values = value if isinstance(value, list) else [value]
                self.reads.setdefault(event.ident, []).extend(values)
        self.scenarios = merge(self.scenarios)

    def host_effect(self, state, event):
        time = event.time
        if event.kind == "load":
            state.shadow_image = bytes(event.image)
            state.shadow_fresh = len(event.image) == image_length(self.variant) and \
                not check_image(self.variant, event.image)
            return None
        if event.kind == "read":
            return self.read_register(state, event.address, time, event)
        if event.kind == "snapshot":
            return self.snapshot(state, event, time)
        if event.kind == "rule_flip":
            return self.rule_flip(state, event.address, event.value >> 8, event.value & 0xFF, time)
        if event.kind == "bucket":
            return [self.bucket_keys(state, event.value)]
        if event.kind != "write":
            raise ModelError("unknown host event %s" % event.kind)

        address, value = event.address, event.value
        if address == codes.REG_IRQ_ENABLE:
            state.registers[address] = value & 0x3F
        elif address in (codes.REG_LIMIT_RATE, codes.REG_LIMIT_BURST):
            self.refill(state, time)
            state.registers[address] = value
            self.refill(state, time)
        elif address in codes.REGISTER_DEFAULTS:
            state.registers[address] = value
        elif address == codes.REG_IRQ_STATUS:
            self.clear_irq(state, value, time)
        elif codes.REG_HASH_SECRET0 <= address < codes.REG_HASH_SECRET0 + 4:
            state.secret_words[address - codes.REG_HASH_SECRET0] = value
        elif address == codes.REG_COMMIT:
            self.commit(state, value & 0xFFFF, time)
        elif address == codes.REG_SCRUB and value & 1:
            self.scrub(state, time)
        elif address == codes.REG_RESET:
            self.reset(state, value, time)
        return None

    def snapshot(self, state, event, time):
        """Expired count at a counter snapshot: entries past their idle time.

        The sweep frees an expired entry shortly after the second of its
        bucket turns, so an entry that expired sweep_lag_ns before the
        snapshot is counted for sure. Without a bound on the lag (a shortened
        second outruns the sweep) the least count is zero. An entry reopened in
        place at lookup is not freed by the sweep, so it sets no least count.
        """
        idle = state.idle()
        early = set()
        if self.sweep_lag_ns is not None:
            # Count only entries expired at both times. An entry refreshed after
            # the earlier time has a last-seen second beyond that time's own,
            # and its age there wraps to 32,767 s.
            trial = state.table.clone()
            early = {key for key, _ in trial.expire(idle, self.seconds(
                max(0.0, time - self.sweep_lag_ns)))}
        expired = state.table.expire(idle, self.seconds(time))
        sure = sum(1 for key, _ in expired if key in early)
        state.expired += len(expired)
        self.snapshot_expired.setdefault(event.ident, []).append((sure, state.expired))
        return None

    def commit(self, state, expected, time):
        state.irq_events[0] = (time, time + HOST_EFFECT)
        if expected == state.commit_count:
            checking = self.check_running(state, time, time + HOST_EFFECT)
            if checking is None:
                raise ModelError("commit at %.0f ns meets the end of a bank check" % time)
            if checking:
                state.commit_status = (codes.COMMIT_NACK, codes.NACK_BUSY, (codes.NACK_BUSY,))
                return
        problems = []
        if expected != state.commit_count:
            problems.append(codes.NACK_COUNT)
        if state.shadow_image is None:
            problems.append(codes.NACK_INCOMPLETE)
        else:
            problems += check_image(self.variant, state.shadow_image)
            if not state.shadow_fresh:
                problems.append(codes.NACK_INCOMPLETE)
        if problems:
            state.commit_status = (codes.COMMIT_NACK, min(problems), tuple(sorted(set(problems))))
            return
        state.rules = parse_image(self.variant, state.shadow_image)
        state.commit_count = (state.commit_count + 1) & 0xFFFF
        state.active_crc = image_crc(state.shadow_image)
        state.shadow_fresh = False
        state.bank_intact = True
        state.check = None
        state.check_failed = False
        state.commit_status = (codes.COMMIT_ACK, 0, ())

    def scrub(self, state, time):
        for window in state.windows:
            if window.kind == "scrub" and window.start == time:
                window.old_table = state.table.clone()
        state.table.clear(secret_from_words(state.secret_words))
        state.windows.append(Window("scrub", time, time + HOST_EFFECT))
        state.scrub_end = time + self.scrub_ns[1]
        state.windows.append(Window("scrub_end", time + self.scrub_ns[0], state.scrub_end))

    def reset(self, state, mask, time):
        if mask & codes.RESET_CORE:
            self.core_reset(state, time)
        if mask & codes.RESET_STATE:
            # Limiter bucket full
            state.tokens = (state.registers[codes.REG_LIMIT_BURST], time)
            self.scrub(state, time)

    def bucket_keys(self, state, bucket):
        """Keys held in the ways of a bucket, each as path << 118 | key, sorted."""
        return tuple(sorted(key.path << 118 | key.value()
                            for key in state.table.way_keys(bucket) if key is not None))

    # ------------------------------------------------------------------------
    # Core reset, bank check and interrupts
    # ------------------------------------------------------------------------

    def core_reset(self, state, time):
        """Clears the commit answer, the load and the interrupt events, and checks the bank.

        The check runs only on a valid active bank. It fails when a lane word
        of that bank was changed since its commit, and then every port falls
        back to its configuration default from the end of the check, with
        the commit count, the active CRC and the bank select kept and STATUS
        bit 5 set until the next ACK. A header can be searched only after the
        check, so the defaults apply at once.
        """
        if state.check is not None and state.check[3] and \
                self.check_running(state, time, time) is not False:
            raise ModelError("core reset at %.0f ns during a failing bank check" % time)
        state.commit_status = (codes.COMMIT_IDLE, 0, ())
        state.shadow_fresh = False
        for bit in (0, 1):
            if bit in state.irq_events:
                earliest, latest = state.irq_events.pop(bit)
                if latest >= time:
                    raise ModelError("IRQ_STATUS bit %d may be set after the core reset at "
                                     "%.0f ns" % (bit, time))
        if state.rules is None:
            state.check = None
            return
        earliest = time + CHECK_NS[self.variant]
        fails = not state.bank_intact
        state.check = (time, earliest, earliest + CHECK_SPREAD, fails)
        if fails:
            state.rules = None
            state.check_failed = True
            state.irq_events[1] = (earliest, earliest + CHECK_SPREAD)

    def check_running(self, state, first, last):
        """True when a bank check runs from first to last, False when none does, else None."""
        if state.check is None:
            return False
        start, earliest, latest, _ = state.check
        if start <= first and last < earliest:
            return True
        if last < start or first > latest:
            return False
        return None

    def rule_flip(self, state, lane, word, bit, time):
        """Inverts one bit of a lane word of the active bank, as the testbench does.

        The model follows only a flip that leaves every search as it was: a
        bit of the image in a word whose rule is unused, before any core
        reset is announced and outside a check.
        """
        lanes = LANES_PER_LIST[self.variant]
        group, index = lane // lanes, word * lanes + lane % lanes
        if not 0 <= bit < RULE_IMAGE_BITS:
            raise ModelError("bit %d of a lane word is not rebuilt by the bank check" % bit)
        if state.rules is not None and state.rules.rules(group)[index] is not None:
            raise ModelError("the rule flip hits rule %d of list %d, which is in use" %
                             (index, group))
        if self.check_running(state, time, time) is not False or any(
                window.kind == "reset" and window.check is not None and window.check >= time
                for window in state.windows):
            raise ModelError("rule flip at %.0f ns meets a bank check" % time)
        state.bank_intact = False

    def clear_irq(self, state, mask, time):
        for bit in list(state.irq_events):
            if not mask >> bit & 1:
                continue
            earliest, latest = state.irq_events[bit]
            if earliest <= time <= latest:
                raise ModelError("IRQ_STATUS clear at %.0f ns meets the event of bit %d" %
                                 (time, bit))
            if latest < time:
                del state.irq_events[bit]

    def irq_values(self, state, time):
        """Possible values of the modelled IRQ_STATUS bits, 0 commit answered and 1 check failed."""
        values = {0}
        for bit, (earliest, latest) in state.irq_events.items():
            if latest < time - READ_SPAN:
                values = {value | 1 << bit for value in values}
            elif earliest <= time:
                values |= {value | 1 << bit for value in values}
        return sorted(values)

    def status_values(self, state, time):
        """Possible values of STATUS bits 3 (bank valid), 4 (rules from an image) and 5
        (check failed)."""
        valid = codes.STATUS_BANK_VALID | codes.STATUS_FROM_IMAGE
        if state.check is None:
            if state.rules is not None:
                return [valid]
            return [codes.STATUS_CHECK_FAILED if state.check_failed else 0]
        start, earliest, latest, fails = state.check
        values = set()
        if time - READ_SPAN < start:
            values.add(valid)
        if time >= start and time - READ_SPAN <= latest:
            values.add(codes.STATUS_BANK_VALID)
        if time >= earliest:
            values.add(codes.STATUS_CHECK_FAILED if fails else valid)
        return sorted(values)

    def read_register(self, state, address, time, event=None):
        if address == codes.REG_ID:
            return codes.ID_VALUE
        if address == codes.REG_COMMIT_STATUS:
            status = state.commit_status
            return status[0] | (status[1] << 4) | (state.commit_count << 16)
        if address == codes.REG_ACTIVE_CRC:
            return state.active_crc
        if address == codes.REG_STATUS:
            return self.status_values(state, time)
        if address == codes.REG_IRQ_STATUS:
            return self.irq_values(state, time)
        if address == codes.PIN_HOST_IRQ_N:
            enable = state.registers[codes.REG_IRQ_ENABLE]
            if enable & ~MODELLED_IRQ:
                raise ModelError("host_irq_n with IRQ_ENABLE 0x%02x, bits of events the model "
                                 "does not follow" % enable)
            return sorted({int(not value & enable) for value in self.irq_values(state, time)})
        if address == codes.REG_TABLE_STATUS:
            # An expired entry counts as live until the sweep frees it, and
            # the model bounds that only by the entries expired so far.
            state.expired += len(state.table.expire(state.idle(), self.seconds(time)))
            stash = len(state.table.stash) << 20
            return [live | stash for live in range(state.table.live(),
                                                     state.table.live() + state.expired + 1)]
        if address in (codes.REG_DROP_LOG_STATUS, codes.REG_DROP_LOG_DATA) and \
                state.log_undecided:
            raise ModelError("the drop log depends on timing at %.0f ns" % time)
        if address == codes.REG_DROP_LOG_STATUS:
            return len(state.drop_log) | (state.drop_lost & 0xFFFF) << 16
        if address == codes.REG_DROP_LOG_DATA:
            count = max(1, event_count(event))
            words = []
            while len(words) < count:
                record = state.drop_log.pop(0) if state.drop_log else (0, 0, 0, 0)
                words.extend(record)
            return [tuple(words[:count])]
        if address in state.registers:
            return state.registers[address]
        if codes.REG_HASH_SECRET0 <= address < codes.REG_HASH_SECRET0 + 4:
            return state.secret_words[address - codes.REG_HASH_SECRET0]
        return None


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------


def event_count(event):
    """Words of a model read: the value field of a read event, 1 when unset."""
    return event.value if event is not None and event.value else 1


def receive_counters(port, frame, result):
    """Least and greatest receive counter increments of one frame.

    Each frame counts in exactly one of rx_frames, rx_fcs_errors,
    rx_symbol_errors, rx_length_errors and rx_not_ip: rx_frames and rx_bytes
    count only frames that pass every receive check. The two bounds are equal.
    """
    counts = Counter()
    name = {"good": "rx_frames", "fcs": "rx_fcs_errors", "symbol": "rx_symbol_errors",
            "length": "rx_length_errors", "not_ip": "rx_not_ip"}[result.status]
    counts[(port, name)] += 1
    if result.status == "good":
        counts[(port, "rx_bytes")] += len(frame.data)
    return counts, Counter(counts)


def job_view(table, keys):
    """Ways of every bucket of the given migration jobs, and whether each entry is still stashed."""
    view = []
    for key in keys:
        view.append((key, key in table.stash))
        for bucket in sorted(table.buckets_of_job(key)):
            view.append((bucket, tuple(table.way_keys(bucket))))
    return view


def overlaps(span, window):
    return span[0] <= window.end and window.start <= span[1]


def merge(scenarios):
    """Joins scenarios that reached the same state, keeping every outcome either allowed."""
    merged = {}
    for state, history in scenarios:
        signature = state.signature()
        if signature not in merged:
            merged[signature] = [state, history, None]
            continue
        entry = merged[signature]
        kept_state = entry[0]
        if (state.drop_log, state.drop_lost) != (kept_state.drop_log, kept_state.drop_lost):
            kept_state.log_undecided = True
        kept_state.expired = max(kept_state.expired, state.expired)

        # A history shares its outcome lists with the history of the frame
        # before, so the kept history and each of its lists are copied before
        # their first change. Copying every list on each merge made the model
        # quadratic in the frames of a case.
        if entry[2] is None:
            entry[1], entry[2] = dict(entry[1]), set()
        kept, owned = entry[1], entry[2]
        for ident, outcomes in history.items():
            bucket = kept.get(ident)
            if bucket is None:
                bucket = kept[ident] = []
                owned.add(ident)
            for outcome in outcomes:
                if not any(outcome.same_as(seen) for seen in bucket):
                    if ident not in owned:
                        bucket = kept[ident] = list(bucket)
                        owned.add(ident)
                    bucket.append(outcome)
    if len(merged) > SCENARIO_LIMIT:
        raise ModelError("more than %d distinct scenarios" % SCENARIO_LIMIT)
    return [(state, history) for state, history, _ in merged.values()]
