# ============================================================================
# table.py
# Connection table, time base and TCP state rules
# ============================================================================

import copy
from dataclasses import dataclass

from . import codes
from .hashing import buckets, BUCKETS

PHASES_PER_SECOND = 131072
SECOND_WRAP       = 1 << 15
SLOTS_PER_BUCKET  = 2
OVERFLOW_LIMIT    = 7
STASH_ENTRIES     = 16


class PlacementUndecided(Exception):
    """Raised when an open needs a move, which this model does not predict."""


class TableFull(Exception):
    """Raised when an open finds both buckets and the stash without room."""


# ----------------------------------------------------------------------------
# Time base
# ----------------------------------------------------------------------------


def phase_and_second(time_seconds):
    phases = int(time_seconds * PHASES_PER_SECOND)
    return phases % PHASES_PER_SECOND, (phases // PHASES_PER_SECOND) % SECOND_WRAP


def bucket_now(time_seconds, bucket):
    """Bucket b's own second: S - (phi < b ? 1 : 0), modulo 2^15."""
    phase, second = phase_and_second(time_seconds)
    return (second - (1 if phase < bucket else 0)) % SECOND_WRAP


# ----------------------------------------------------------------------------
# Entry
# ----------------------------------------------------------------------------


@dataclass
class Entry:
    state:     int
    last_seen: int
    bucket:    int
    secondary: bool

    def idle_limit(self, idle):
        if self.state == codes.TCP_OPEN:
            return idle["other"]
        if self.state == codes.TCP_SYN_SENT:
            return idle["embryonic"]
        if self.state == codes.TCP_CLOSING:
            return idle["linger"]
        return idle["tcp"]


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------


class ConnectionTable:
    def __init__(self, secret=0, fixed_pair=None, stash_limit=STASH_ENTRIES):
        self.secret      = secret
        self.fixed_pair  = fixed_pair
        self.stash_limit = stash_limit
        self.entries     = {}
        self.occupancy   = {}
        self.overflow    = {}
        self.stash       = {}

    def clone(self):
        return copy.deepcopy(self)

    def signature(self):
        return tuple(sorted((key.path, key.value(), entry.state, entry.last_seen)
                            for key, entry in self.entries.items()))

    def clear(self, secret=None):
        if secret is not None:
            self.secret = secret
        self.entries.clear()
        self.occupancy.clear()
        self.overflow.clear()
        self.stash.clear()

    def pair(self, key):
        """Primary and secondary bucket, or the pair that a simulation forces on every key."""
        if self.fixed_pair is None:
            return buckets(key, self.secret)
        return self.fixed_pair

    def live(self):
        return len(self.entries)

    def lookup(self, key):
        return self.entries.get(key)

    def has_room(self, bucket):
        return self.occupancy.get(bucket, 0) < SLOTS_PER_BUCKET

    def place(self, key, state, time_seconds):
        primary, secondary = self.pair(key)
        for stashed in self.stash:
            if any(self.has_room(bucket) for bucket in self.pair(stashed)):
                raise PlacementUndecided("open of %r while stash entry %r can migrate" %
                                         (key, stashed))
        if self.has_room(primary):
            bucket, in_secondary = primary, False
        elif self.has_room(secondary) and self.overflow.get(primary, 0) < OVERFLOW_LIMIT:
            bucket, in_secondary = secondary, True
            self.overflow[primary] = self.overflow.get(primary, 0) + 1
        elif not self.movable(primary, secondary):
            return self.place_in_stash(key, state, time_seconds, primary)
        else:
            raise PlacementUndecided("open of %r needs a move" % (key,))
        self.occupancy[bucket] = self.occupancy.get(bucket, 0) + 1
        entry = Entry(state, bucket_now(time_seconds, bucket), bucket, in_secondary)
        self.entries[key] = entry
        return entry

    def movable(self, primary, secondary):
        """True unless every entry of both buckets has both of its buckets among them.

        Only then can no move at any depth free a way, so the open goes to
        the stash, and no migration can place it later while the buckets stay full.
        """
        for other, entry in self.entries.items():
            if entry.bucket in (primary, secondary) and \
                    not set(self.pair(other)) <= {primary, secondary}:
                return True
        return False

    def place_in_stash(self, key, state, time_seconds, primary):
        if len(self.stash) >= self.stash_limit:
            raise TableFull("open of %r: both buckets and the stash are full" % (key,))
        entry = Entry(state, bucket_now(time_seconds, primary), primary, False)
        self.stash[key] = entry
        self.entries[key] = entry
        return entry

    def free(self, key):
        entry = self.entries.pop(key)
        if self.stash.pop(key, None) is not None:
            return
        self.occupancy[entry.bucket] -= 1
        if entry.secondary:
            primary, _ = self.pair(key)
            self.overflow[primary] -= 1

    def move_home(self, key, time_seconds):
        """Moves an entry found in its secondary bucket home when its primary has room."""
        entry = self.entries[key]
        primary, _ = self.pair(key)
        if key in self.stash:
            return False
        if not entry.secondary or self.occupancy.get(primary, 0) >= SLOTS_PER_BUCKET:
            return False
        age = (bucket_now(time_seconds, entry.bucket) - entry.last_seen) % SECOND_WRAP
        self.occupancy[entry.bucket] -= 1
        self.occupancy[primary] = self.occupancy.get(primary, 0) + 1
        self.overflow[primary] -= 1
        entry.bucket, entry.secondary = primary, False
        entry.last_seen = (bucket_now(time_seconds, primary) - age) % SECOND_WRAP
        return True

    def refresh(self, key, time_seconds):
        entry = self.entries[key]
        entry.last_seen = bucket_now(time_seconds, entry.bucket)

    def expire(self, idle, time_seconds):
        """Frees every entry whose idle time has run out by time_seconds."""
        expired = []
        for key, entry in list(self.entries.items()):
            if self.expires_by(entry, idle, time_seconds):
                expired.append((key, entry.state))
                self.free(key)
        return expired

    def expires_by(self, entry, idle, time_seconds):
        return (bucket_now(time_seconds, entry.bucket) - entry.last_seen) % SECOND_WRAP > \
            entry.idle_limit(idle)


# ----------------------------------------------------------------------------
# TCP state rules
# ----------------------------------------------------------------------------


def next_state(state, inside, header):
    """State after a passing frame of an existing entry; None frees the entry."""
    if header.protocol != codes.PROTOCOL_TCP:
        return state
    if header.rst:
        return None
    if not inside and header.ack and state == codes.TCP_SYN_SENT:
        state = codes.TCP_ESTABLISHED
    if header.fin:
        if inside:
            if state == codes.TCP_ESTABLISHED:
                state = codes.TCP_FIN_IN
            elif state == codes.TCP_FIN_OUT:
                state = codes.TCP_CLOSING
        else:
            if state == codes.TCP_ESTABLISHED:
                state = codes.TCP_FIN_OUT
            elif state == codes.TCP_FIN_IN:
                state = codes.TCP_CLOSING
    return state


def opening_state(header):
    return codes.TCP_SYN_SENT if header.protocol == codes.PROTOCOL_TCP else codes.TCP_OPEN
