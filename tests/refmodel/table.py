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
    way:       int = 0
    stashed:   bool = False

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
        self.ways        = {}
        self.stash       = {}
        self.jobs        = {}

    def clone(self):
        return copy.deepcopy(self)

    def signature(self):
        return tuple(sorted((key.path, key.value(), entry.state, entry.last_seen, entry.bucket,
                             entry.stashed) for key, entry in self.entries.items()))

    def clear(self, secret=None):
        if secret is not None:
            self.secret = secret
        self.entries.clear()
        self.occupancy.clear()
        self.overflow.clear()
        self.ways.clear()
        self.stash.clear()
        self.jobs.clear()

    def live(self):
        return len(self.entries)

    def lookup(self, key):
        return self.entries.get(key)

    # ------------------------------------------------------------------------
    # Ways
    # ------------------------------------------------------------------------

    def has_room(self, bucket):
        return self.occupancy.get(bucket, 0) < SLOTS_PER_BUCKET

    def way_keys(self, bucket):
        return self.ways.setdefault(bucket, [None] * SLOTS_PER_BUCKET)

    def put(self, key, entry, bucket, secondary):
        """Writes an entry into the lowest free way of bucket."""
        ways = self.way_keys(bucket)
        entry.bucket, entry.secondary, entry.way = bucket, secondary, ways.index(None)
        entry.stashed = False
        ways[entry.way] = key
        self.occupancy[bucket] = self.occupancy.get(bucket, 0) + 1
        if secondary:
            primary, _ = self.pair_of(key)
            self.overflow[primary] = self.overflow.get(primary, 0) + 1
        self.entries[key] = entry

    def take(self, key):
        """Removes a table entry from its way, keeping the overflow count exact."""
        entry = self.entries[key]
        self.way_keys(entry.bucket)[entry.way] = None
        self.occupancy[entry.bucket] -= 1
        if entry.secondary:
            primary, _ = self.pair_of(key)
            self.overflow[primary] -= 1
        return entry

    # ------------------------------------------------------------------------
    # Opens, frees and moves home
    # ------------------------------------------------------------------------

    def place(self, key, state, time_seconds):
        """Opens an entry in P, else in S, else in the lowest free stash entry."""
        primary, secondary = self.pair_of(key)
        if self.has_room(primary):
            bucket, in_secondary = primary, False
        elif self.has_room(secondary) and self.overflow.get(primary, 0) < OVERFLOW_LIMIT:
            bucket, in_secondary = secondary, True
        else:
            return self.place_in_stash(key, state, time_seconds, primary)
        entry = Entry(state, bucket_now(time_seconds, bucket), bucket, in_secondary)
        self.put(key, entry, bucket, in_secondary)
        return entry

    def place_in_stash(self, key, state, time_seconds, primary):
        """A stash entry keeps its last seen time in the seconds of its primary bucket."""
        if len(self.stash) >= self.stash_limit:
            raise TableFull("open of %r: both buckets and the stash are full" % (key,))
        index = min(set(range(self.stash_limit)) - set(self.stash.values()))
        entry = Entry(state, bucket_now(time_seconds, primary), primary, False, 0, True)
        self.stash[key] = index
        self.entries[key] = entry
        return entry

    def free(self, key):
        if self.entries[key].stashed:
            del self.stash[key]
            del self.entries[key]
            self.jobs.pop(key, None)
            return
        self.take(key)
        del self.entries[key]

    def move_home(self, key, time_seconds):
        """Moves an entry found in its secondary bucket home when its primary has room."""
        entry = self.entries[key]
        primary, _ = self.pair_of(key)
        if entry.stashed or not entry.secondary or not self.has_room(primary):
            return False
        self.relocate(key, time_seconds)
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

    # ------------------------------------------------------------------------
    # Migration of stash entries
    # ------------------------------------------------------------------------

    def pair_of(self, key):
        """Primary and secondary bucket, or the pair that a simulation forces on every key."""
        if self.fixed_pair is None:
            return buckets(key, self.secret)
        return self.fixed_pair

    pair = pair_of

    def alternate(self, key):
        """The other bucket of a table entry."""
        primary, secondary = self.pair_of(key)
        return primary if self.entries[key].secondary else secondary

    def may_leave(self, key):
        """An entry may move to its secondary only while its primary's overflow is below 7."""
        entry = self.entries[key]
        return entry.secondary or self.overflow.get(entry.bucket, 0) < OVERFLOW_LIMIT

    def relocate(self, key, time_seconds):
        """Moves a table entry to its other bucket, translating its last seen time."""
        entry = self.entries[key]
        source, target = entry.bucket, self.alternate(key)
        age = (bucket_now(time_seconds, source) - entry.last_seen) % SECOND_WRAP
        self.take(key)
        self.put(key, entry, target, not entry.secondary)
        entry.last_seen = (bucket_now(time_seconds, target) - age) % SECOND_WRAP

    def migration_path(self, key):
        """Relocations that the depth-2 search of a migration job picks, or None.

        Level one takes the entries of P and S in way order and checks room
        and the overflow rule of the entry itself. Level two checks room and
        the overflow rule of the entry d of an alternate bucket only, so its
        relocation of c may still fail when the job runs.
        """
        primary, secondary = self.pair_of(key)
        if self.has_room(primary) or (self.has_room(secondary) and
                                      self.overflow.get(primary, 0) < OVERFLOW_LIMIT):
            return []
        candidates = [other for bucket in (primary, secondary)
                      for other in self.way_keys(bucket) if other is not None]
        for other in candidates:
            if self.has_room(self.alternate(other)) and self.may_leave(other):
                return [other]
        for other in candidates:
            for second in self.way_keys(self.alternate(other)):
                if second is not None and self.has_room(self.alternate(second)) and \
                        self.may_leave(second):
                    return [second, other]
        return None

    def migrate(self, key, time_seconds):
        """Runs one migration job of a stash entry.

        Each step confirms the room and the overflow rule again and a failed
        step ends the job, so relocations written before it stay. Returns
        the relocations written and whether the entry left the stash.
        """
        path = self.migration_path(key)
        if path is None:
            return 0, False
        written = 0
        for other in path:
            if not (self.has_room(self.alternate(other)) and self.may_leave(other)):
                return written, False
            self.relocate(other, time_seconds)
            written += 1
        primary, secondary = self.pair_of(key)
        if self.has_room(primary):
            bucket, in_secondary = primary, False
        elif self.has_room(secondary) and self.overflow.get(primary, 0) < OVERFLOW_LIMIT:
            bucket, in_secondary = secondary, True
        else:
            return written, False
        entry = self.entries[key]
        age = (bucket_now(time_seconds, primary) - entry.last_seen) % SECOND_WRAP
        del self.stash[key]
        self.jobs.pop(key, None)
        self.put(key, entry, bucket, in_secondary)
        entry.last_seen = (bucket_now(time_seconds, bucket) - age) % SECOND_WRAP
        return written, True

    def buckets_of_job(self, key):
        """Every bucket whose second turning would change what a migration job writes."""
        involved = set(self.pair_of(key))
        for bucket in list(involved):
            for other in self.way_keys(bucket):
                if other is not None:
                    involved.add(self.alternate(other))
                    for second in self.way_keys(self.alternate(other)):
                        if second is not None:
                            involved.add(self.alternate(second))
        return involved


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
