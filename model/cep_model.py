"""Danang-CEP reference model"""

MASK32 = 0xFFFFFFFF
HALF = 1 << 31

# Register addresses
ID = 0x000
CTRL = 0x004
STATUS = 0x008
BIST_FAIL = 0x00C
PATTERN = 0x010
WINDOW = 0x014
PREDICATE = 0x018
FIELDS = 0x01C
HASH_SEED = 0x020
TICK = 0x024
FILTER = 0x040
EVENT_COUNT = 0x080
LATE_COUNT = 0x084
PARTIAL_COUNT = 0x088
OVERWRITE_COUNT = 0x08C
MATCH_COUNT = 0x090
NOW = 0x094

# Block code of the ID register, and the revision of a design file that gives none
BLOCK_CODE = 0x434550
REVISION = 0x05


def id_value(revision=REVISION):
    return BLOCK_CODE << 8 | revision


# Control and status bits
ENABLE = 1 << 0
BIST_START = 1 << 1
COUNTER_CLEAR = 1 << 2
BUSY = 1 << 0
STALLED = 1 << 1
BIST_RUN = 1 << 2
BIST_DONE = 1 << 3
BIST_PASS = 1 << 4
TIME_VALID = 1 << 5

OKAY = 0
SLVERR = 2

# Writable bits and reset values of the locked registers
LOCKED = {
    PATTERN: (0x00077777, 0x00000002),
    WINDOW: (0x7FFFFFFF, 0),
    PREDICATE: (0x00000777, 0),
    FIELDS: (0x1F0F0703, 0),
    HASH_SEED: (0xFFFFFFFF, 0xFFFFFFFF),
    TICK: (0x0000FFFF, 0),
}
for _i in range(8):
    LOCKED[FILTER + 4 * _i] = (0x0001FFFF, 0)

ROWS = 256
SLOTS = 4
NODES = 3

# Cycles after an acceptance before the engine is surely empty
EMPTY_MIN = 0
EMPTY_MAX = 20

# Purge holds: an event 2^30 or more past the time at which the nodes last settled may be held
# for up to HOLD_MAX cycles at its three nodes, and up to HOLD_EVENTS events can be in flight behind
# the last acceptance.
# The nodes settle at the first event after their rows are cleared and in every idle gap of
# SETTLE_CYCLES or more.
HOLD_SPAN = 1 << 30
HOLD_MAX = 3300
HOLD_EVENTS = 32
SETTLE_CYCLES = 18000


class AmbiguousTime(Exception):
    """An outcome that depends on where the tick falls inside its tolerance."""


def crc32_key(key, seed):
    crc = seed & MASK32
    for i in range(8):
        crc ^= (key >> (8 * i)) & 0xFF
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc


def bucket_and_tag(key, seed):
    crc = crc32_key(key, seed)
    return crc & 0xFF, (crc >> 8) & 0xFFFF


def predicate_holds(code, event_attr, entry_attr):
    if code == 1:
        return event_attr == entry_attr
    if code == 2:
        return event_attr != entry_attr
    if code == 3:
        return event_attr < entry_attr
    if code == 4:
        return event_attr > entry_attr
    return True


class Entry:
    __slots__ = ("tag", "start", "start_ts", "attr")

    def __init__(self, tag, start, start_ts, attr):
        self.tag = tag
        self.start = start
        self.start_ts = start_ts
        self.attr = attr


class Match:
    __slots__ = ("key", "start_ts", "end_ts")

    def __init__(self, key, start_ts, end_ts):
        self.key = key
        self.start_ts = start_ts
        self.end_ts = end_ts

    @property
    def beat(self):
        return (self.end_ts << 96) | (self.start_ts << 64) | self.key

    def __repr__(self):
        return "Match(key=%016x, start=%08x, end=%08x)" % (self.key, self.start_ts, self.end_ts)


class Event:
    __slots__ = ("key", "ts", "attr", "type", "bucket", "tag", "positions")

    def __init__(self, key, ts, attr, type_, bucket, tag, positions):
        self.key = key
        self.ts = ts
        self.attr = attr
        self.type = type_
        self.bucket = bucket
        self.tag = tag
        self.positions = positions


class Counters:
    def __init__(self):
        self.event = 0
        self.late = 0
        self.partial = 0
        self.match = 0
        self.overwrite_low = 0
        self.overwrite_high = 0

    def copy(self):
        other = Counters()
        other.__dict__.update(self.__dict__)
        return other


class Engine:
    """Transaction-level model of cep_top, one accepted event at a time."""

    def __init__(self, revision=REVISION):
        self.revision = revision
        self.registers = {}
        # Refuse a late decision within this many tick steps of its boundary. A case may take 0 where
        # TICK is far above the cycles that the engine takes to become empty.
        self.tick_margin = 2
        self.config_reset()
        self.core_reset()

    # Resets

    def config_reset(self):
        self.enable = 0
        for address, (_, value) in LOCKED.items():
            self.registers[address] = value
        self.bist_done = False

    def core_reset(self):
        self.counters = Counters()
        self.now = 0
        self.time_valid = False
        self.tick_low = 0
        self.tick_high = 0
        self.ticked = False
        self.unwrapped_now = 0
        self.may_hold = False
        self.bist_done = False
        self.stalled = False
        self.clear_rows()

    def clear_rows(self):
        self.settled_time = None
        self.rows = [[[None] * SLOTS for _ in range(ROWS)] for _ in range(NODES + 1)]
        self.pointers = [[0] * ROWS for _ in range(NODES + 1)]

    # Configuration fields

    @property
    def length(self):
        return self.registers[PATTERN] & 7

    def selected_filter(self, position):
        return (self.registers[PATTERN] >> (4 + 4 * position)) & 7

    @property
    def window(self):
        return self.registers[WINDOW]

    def predicate(self, node):
        return (self.registers[PREDICATE] >> (4 * (node - 1))) & 7

    @property
    def tick(self):
        return self.registers[TICK]

    def lanes(self):
        fields = self.registers[FIELDS]
        return fields & 3, (fields >> 8) & 7, (fields >> 16) & 15, (fields >> 24) & 31

    def filter_matches(self, index, type_):
        value = self.registers[FILTER + 4 * index]
        if not (value >> 16) & 1:
            return False
        return ((type_ ^ value) & (value >> 8) & 0xFF) == 0

    # Register access

    def locked(self, busy):
        return bool(self.enable) or busy

    def write(self, address, value, busy=False):
        """Apply a write and return its response."""
        address &= 0xFFC
        value &= MASK32
        if address == CTRL:
            enable = value & ENABLE
            if enable and not self.enable:
                self.clear_rows()
                self.time_valid = False
                self.tick_low = self.tick_high = 0
                self.ticked = False
            self.enable = enable
            if value & COUNTER_CLEAR:
                self.counters = Counters()
                self.stalled = False
            if value & BIST_START:
                self.run_bist()
            return OKAY
        if address in LOCKED:
            if self.locked(busy):
                return SLVERR
            if address == PATTERN and not 2 <= (value & 7) <= 4:
                return SLVERR
            self.registers[address] = value & LOCKED[address][0]
            return OKAY
        if address in (ID, STATUS, BIST_FAIL, EVENT_COUNT, LATE_COUNT, PARTIAL_COUNT,
                       OVERWRITE_COUNT, MATCH_COUNT, NOW):
            return OKAY
        return SLVERR

    def read(self, address, busy=False):
        """Return (low, high, response) for a read, the value lying in [low, high]."""
        address &= 0xFFC
        counters = self.counters
        if address in LOCKED:
            value = self.registers[address]
            return value, value, OKAY
        exact = {
            ID: id_value(self.revision),
            CTRL: self.enable,
            STATUS: self.status(busy),
            BIST_FAIL: 0,
            EVENT_COUNT: counters.event & MASK32,
            LATE_COUNT: counters.late & MASK32,
            PARTIAL_COUNT: counters.partial & MASK32,
            MATCH_COUNT: counters.match & MASK32,
        }
        if address in exact:
            return exact[address], exact[address], OKAY
        if address == OVERWRITE_COUNT:
            return counters.overwrite_low & MASK32, counters.overwrite_high & MASK32, OKAY
        if address == NOW:
            return self.now_range()[0], self.now_range()[1], OKAY
        return 0, 0, SLVERR

    def status(self, busy=False):
        value = BUSY if busy else 0
        if self.stalled:
            value |= STALLED
        if self.bist_done:
            value |= BIST_DONE | BIST_PASS
        if self.time_valid:
            value |= TIME_VALID
        return value

    def now_range(self):
        return (self.now + self.tick_low) & MASK32, (self.now + self.tick_high) & MASK32

    def refuse(self):
        """Note a beat that the port refused.

        Only a refusal with matching enabled sets STALLED. A case that can't tell whether a beat
        was refused sets stalled to None, and STATUS then reads as if the flag were clear.
        """
        if self.enable:
            self.stalled = True

    def run_bist(self):
        self.clear_rows()
        self.bist_done = True

    # Time

    def tick_steps(self, cycles_low, cycles_high=None):
        """Return the fewest and most steps of the tick in an idle gap of so many cycles after an acceptance."""
        if cycles_high is None:
            cycles_high = cycles_low
        if not (self.time_valid and self.tick):
            return 0, 0
        empty_max = EMPTY_MAX + (HOLD_MAX * HOLD_EVENTS if self.may_hold else 0)
        return (max(0, (cycles_low - empty_max - 1) // self.tick),
                max(0, (cycles_high - EMPTY_MIN) // self.tick))

    def idle(self, cycles_low, cycles_high=None):
        """Let the engine stand idle for a gap that ends with the next acceptance."""
        low, high = self.tick_steps(cycles_low, cycles_high)
        self.tick_low += low
        self.tick_high += high
        self.ticked = self.ticked or bool(self.tick and self.time_valid)
        if cycles_low >= SETTLE_CYCLES + EMPTY_MAX + (HOLD_MAX * HOLD_EVENTS if self.may_hold else 0):
            self.settled_time = self.unwrapped_now
            self.may_hold = False

    def now_after(self, cycles_low, cycles_high):
        """Return the range of NOW read this many cycles after the last acceptance, without changing state."""
        low, high = self.tick_steps(cycles_low, cycles_high)
        return (self.now + self.tick_low + low) & MASK32, (self.now + self.tick_high + high) & MASK32

    # Events

    def classify(self, beat):
        key_lane, ts_lane, attr_lane, type_byte = self.lanes()
        key = (beat >> (64 * key_lane)) & ((1 << 64) - 1)
        ts = (beat >> (32 * ts_lane)) & MASK32
        attr = (beat >> (16 * attr_lane)) & 0xFFFF
        type_ = (beat >> (8 * type_byte)) & 0xFF
        bucket, tag = bucket_and_tag(key, self.registers[HASH_SEED])
        positions = [k for k in range(self.length)
                     if self.filter_matches(self.selected_filter(k), type_)]
        return Event(key, ts, attr, type_, bucket, tag, positions)

    def is_late(self, ts):
        if not self.time_valid:
            return False
        margin = self.tick_margin if self.ticked else 0
        decisions = set()
        for steps in range(self.tick_low - margin, self.tick_high + margin + 1):
            now = (self.now + max(0, steps)) & MASK32
            decisions.add(((ts - now) & MASK32) >= HALF)
        if len(decisions) > 1:
            raise AmbiguousTime("timestamp %08x lies within two ticks of the late boundary" % ts)
        return decisions.pop()

    def event(self, beat, gap=None):
        """Accept one beat after an idle gap since the last acceptance, and return its matches.

        The gap is a number of cycles, or the fewest and most cycles that it may take.
        """
        if isinstance(gap, tuple):
            self.idle(*gap)
        elif gap is not None:
            self.idle(gap)
        if not self.enable:
            return []
        event = self.classify(beat)
        self.counters.event += 1
        if self.is_late(event.ts):
            self.counters.late += 1
            return []
        self.advance_time(event.ts)
        return self.process(event)

    def advance_time(self, ts):
        if self.time_valid:
            self.unwrapped_now += self.tick_low + ((ts - self.now - self.tick_low) & MASK32)
        else:
            self.unwrapped_now = ts
            self.time_valid = True
        self.now = ts
        self.tick_low = self.tick_high = 0
        self.ticked = False
        if self.settled_time is None:
            self.settled_time = self.unwrapped_now
        self.may_hold = self.may_hold or self.unwrapped_now - self.settled_time >= HOLD_SPAN

    def process(self, event):
        time = self.unwrapped_now
        carried = []
        if 0 in event.positions:
            carried = [Entry(event.tag, time, event.ts, event.attr)]
        matches = []
        for node in range(1, NODES + 1):
            group = []
            if node in event.positions:
                hits = self.probe(node, event, time)
                group = [Entry(event.tag, hit.start, hit.start_ts, event.attr) for hit in hits]
                if node == self.length - 1:
                    matches = [Match(event.key, hit.start_ts, event.ts) for hit in group]
                    self.counters.match += len(matches)
                    group = []
                else:
                    self.counters.partial += len(group)
            self.insert(node, event.bucket, carried, time)
            carried = group
        return matches

    def probe(self, node, event, time):
        row = self.rows[node][event.bucket]
        pointer = self.pointers[node][event.bucket]
        code = self.predicate(node)
        hits = []
        for i in range(SLOTS):
            entry = row[(pointer + i) % SLOTS]
            if entry is None or entry.tag != event.tag:
                continue
            if not 0 <= time - entry.start <= self.window:
                continue
            if predicate_holds(code, event.attr, entry.attr):
                hits.append(entry)
        return hits

    def insert(self, node, bucket, group, time):
        row = self.rows[node][bucket]
        for entry in group:
            pointer = self.pointers[node][bucket]
            old = row[pointer]
            if old is not None:
                self.counters.overwrite_high += 1
                if time - old.start <= self.window:
                    self.counters.overwrite_low += 1
            row[pointer] = entry
            self.pointers[node][bucket] = (pointer + 1) % SLOTS


def make_beat(key, ts, attr, type_, lanes, filler=0):
    """Build a 256-bit beat with the fields in the given lanes over a background of filler bits."""
    key_lane, ts_lane, attr_lane, type_byte = lanes
    beat = filler & ((1 << 256) - 1)
    beat &= ~(((1 << 64) - 1) << (64 * key_lane))
    beat |= (key & ((1 << 64) - 1)) << (64 * key_lane)
    beat &= ~(MASK32 << (32 * ts_lane))
    beat |= (ts & MASK32) << (32 * ts_lane)
    beat &= ~(0xFFFF << (16 * attr_lane))
    beat |= (attr & 0xFFFF) << (16 * attr_lane)
    beat &= ~(0xFF << (8 * type_byte))
    beat |= (type_ & 0xFF) << (8 * type_byte)
    return beat
