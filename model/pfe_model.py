from dataclasses import dataclass, field

# ADDRESS FIELDS

WAYS = 16
MISS_QUEUE_ENTRIES = 16
PREFETCH_ENTRY_LIMIT = 12

INVALID = 0
FILL_PENDING = 1
CLEAN = 2
DIRTY = 3

READ_HIT = 0
WRITE_HIT = 1
FILL_READ = 2
FILL_WRITE = 3
FILL_PREFETCH = 4
VICTIM_READ = 5
DISCARD = 6
FILL_ERROR = 7

DEMAND_INSERT_RRPV = 6
PREFETCH_INSERT_RRPV = 7
MAX_RRPV = 7


def line_of(addr):
    return (addr >> 6) & ((1 << 30) - 1)


def tag_bank(line):
    return line & 1


def set_in_bank(line):
    return (line >> 1) & 0xFF


def command_set(line):
    """Set as the data-bank command carries it: {tag bank, set in bank}."""
    return (tag_bank(line) << 8) | set_in_bank(line)


def tag_of(line):
    return line >> 9


def line_from(tag, cmd_set):
    return (tag << 9) | (set_in_bank_of_cmd(cmd_set) << 1) | (cmd_set >> 8)


def set_in_bank_of_cmd(cmd_set):
    return cmd_set & 0xFF


def line_in_region(line):
    return line & 0x1F


def sampled(line):
    """Sampled sets have address bits [13:11] equal to zero."""
    return (line >> 5) & 0x7 == 0


def sampler_set(line):
    """{addr[14], addr[10:7], addr[6]}: six bits, 64 sets."""
    return (((line >> 8) & 1) << 5) | (((line >> 1) & 0xF) << 1) | (line & 1)


def signature(requester, line):
    return ((requester & 0xFF) << 5) | line_in_region(line)


# TAG ENTRY


def parity16(value):
    value &= 0xFFFF
    value ^= value >> 8
    value ^= value >> 4
    value ^= value >> 2
    value ^= value >> 1
    return value & 1


@dataclass
class Way:
    tag: int = 0
    state: int = INVALID
    prefetched: int = 0
    reused: int = 0
    dead: int = 0
    rrpv: int = 0
    parity_error: bool = False

    def valid(self):
        return self.state in (CLEAN, DIRTY)

    def encode(self):
        word = self.tag & 0x7FFF
        word |= ((self.tag >> 15) & 0x3F) << 16
        word |= self.state << 22
        word |= self.prefetched << 24
        word |= self.reused << 25
        word |= self.dead << 26
        word |= self.rrpv << 27
        word |= parity16(word) << 15
        word |= parity16(word >> 16) << 31
        return word

    @staticmethod
    def decode(word):
        way = Way()
        way.tag = (word & 0x7FFF) | (((word >> 16) & 0x3F) << 15)
        way.state = (word >> 22) & 3
        way.prefetched = (word >> 24) & 1
        way.reused = (word >> 25) & 1
        way.dead = (word >> 26) & 1
        way.rrpv = (word >> 27) & 7
        way.parity_error = parity16(word) != 0 or parity16(word >> 16) != 0
        return way


# REPLACEMENT


def choose_victim(ways, for_prefetch):
    """Return (way index, aging step) or (None, 0) when no way may be taken.

    A way with a parity error counts as invalid. Invalid ways come first, then
    valid ways predicted dead, then the valid way with the largest re-reference
    value, ties to the lowest way. Fill-pending ways are never victims, and a
    prefetch takes only an invalid or predicted-dead way. When the victim is
    chosen by re-reference value below the maximum, every valid way ages by the
    difference in the same set write.
    """
    for index, way in enumerate(ways):
        if way.parity_error or way.state == INVALID:
            return index, 0
    for index, way in enumerate(ways):
        if way.valid() and way.dead:
            return index, 0
    if for_prefetch:
        return None, 0
    valid = [index for index, way in enumerate(ways) if way.valid()]
    if not valid:
        return None, 0
    largest = max(ways[index].rrpv for index in valid)
    victim = min(index for index in valid if ways[index].rrpv == largest)
    return victim, MAX_RRPV - largest


def age(ways, step):
    if step == 0:
        return
    for way in ways:
        if way.valid() and not way.parity_error:
            way.rrpv = min(MAX_RRPV, way.rrpv + step)


# MISS QUEUE


@dataclass
class MissEntry:
    line: int
    cmd_set: int
    way: int
    requester: int
    write: bool
    prefetch: bool
    victim_line: int = None
    read_issued: bool = False
    writeback_issued: bool = False
    filled: bool = False


class MissQueue:
    def __init__(self):
        self.entries = [None] * MISS_QUEUE_ENTRIES

    def occupancy(self):
        return sum(entry is not None for entry in self.entries)

    def prefetch_entries(self):
        return sum(entry is not None and entry.prefetch for entry in self.entries)

    def match(self, line):
        """Entry whose line, or whose victim line not yet written back, is line."""
        for index, entry in enumerate(self.entries):
            if entry is None:
                continue
            if entry.line == line:
                return index
            if entry.victim_line == line and not entry.writeback_issued:
                return index
        return None

    def can_allocate(self, prefetch):
        if self.occupancy() == MISS_QUEUE_ENTRIES:
            return False
        if prefetch and self.prefetch_entries() >= PREFETCH_ENTRY_LIMIT:
            return False
        return True

    def allocate(self, entry):
        index = self.entries.index(None)
        self.entries[index] = entry
        return index

    def free_if_done(self, index):
        entry = self.entries[index]
        if entry.filled and (entry.victim_line is None or entry.writeback_issued):
            self.entries[index] = None


# DEAD-BLOCK PREDICTOR


def bit(value, index):
    return (value >> index) & 1


def counter_index(table, sig):
    """Skewed 12-bit counter index of a 13-bit signature in table 0, 1 or 2.

    Each hash maps exactly two signatures to every index, and the pairs
    differ between tables, so two signatures share a counter in at most one.
    """
    if table == 0:
        return ((bit(sig, 12) ^ bit(sig, 11)) << 11) | (sig & 0x7FF)
    if table == 1:
        return (((sig >> 2) & 0x7FF) << 1) | (bit(sig, 1) ^ bit(sig, 0))
    order = [bit(sig, 4), bit(sig, 3), bit(sig, 2), bit(sig, 1), bit(sig, 0),
             bit(sig, 12), bit(sig, 11), bit(sig, 10) ^ bit(sig, 5),
             bit(sig, 9), bit(sig, 8), bit(sig, 7), bit(sig, 6)]
    index = 0
    for value in order:
        index = (index << 1) | value
    return index


@dataclass
class SamplerEntry:
    partial_tag: int = 0
    sig: int = 0
    valid: int = 0
    age: int = 0


class Sampler:
    """64 sampled sets of 8 entries; an access returns the counter update it causes."""

    def __init__(self):
        self.sets = [[SamplerEntry() for _ in range(8)] for _ in range(64)]

    def access(self, line, requester):
        if not sampled(line):
            return None
        entries = self.sets[sampler_set(line)]
        partial_tag = (line >> 9) & 0x7FFF
        hit = next((e for e, entry in enumerate(entries)
                    if entry.valid and entry.partial_tag == partial_tag), None)
        if hit is not None:
            target = hit
            update = (entries[hit].sig, 0)
        else:
            target = next((e for e, entry in enumerate(entries) if not entry.valid), None)
            if target is None:
                target = next((e for e, entry in enumerate(entries) if entry.age == 7), 0)
            update = (entries[target].sig, 1) if entries[target].valid else None
        limit = entries[target].age if entries[target].valid else 7
        for e, entry in enumerate(entries):
            if e != target and entry.valid and entry.age < limit:
                entry.age += 1
        entries[target] = SamplerEntry(partial_tag, signature(requester, line), 1, 0)
        return update


class DeadBlockPredictor:
    """Three skewed tables of 4096 two-bit counters and the sampler that trains them.

    Timing (the reserved update cycle, the queue of four updates) is left to
    the RTL; the model applies every update at once.
    """

    def __init__(self, enabled=False, threshold=8):
        self.enabled = enabled
        self.threshold = threshold
        self.tables = [[0] * 4096 for _ in range(3)]
        self.sampler = Sampler()

    def predict(self, sig):
        if not self.enabled:
            return 0
        total = sum(self.tables[t][counter_index(t, sig)] for t in range(3))
        return 1 if total >= self.threshold else 0

    def update(self, sig, dead):
        for t in range(3):
            index = counter_index(t, sig)
            if dead:
                self.tables[t][index] = min(3, self.tables[t][index] + 1)
            else:
                self.tables[t][index] = max(0, self.tables[t][index] - 1)

    def observe(self, line, requester):
        update = self.sampler.access(line, requester)
        if update is not None:
            self.update(*update)


# REGION PREFETCHER


def bump(issued, useful, add_issued, add_useful):
    """Add to both 4-bit counters; a sum of 16 takes one off both."""
    issued += add_issued
    useful += add_useful
    if issued == 16 or useful == 16:
        issued = max(0, issued - 1)
        useful = max(0, useful - 1)
    return issued, useful


def confidence_level(issued, useful, untried_level):
    if issued < 4:
        return untried_level
    if 4 * useful >= 3 * issued:
        return 3
    if 2 * useful >= issued:
        return 2
    return 0


def merge_writeback(stored, written):
    """Training-table entry after a write-back; stored is None on a miss.

    Entries are (footprint, issued, useful). A miss stores the write-back only
    when its footprint has two lines or more.
    """
    footprint, issued, useful = written
    if stored is None:
        return written if bin(footprint).count("1") >= 2 else None
    issued_sum = stored[1] + issued
    useful_sum = stored[2] + useful
    if issued_sum > 15 or useful_sum > 15:
        issued_sum //= 2
        useful_sum //= 2
    low_confidence = issued_sum >= 4 and 2 * useful_sum < issued_sum
    merged = footprint if low_confidence else stored[0] | footprint
    return merged, issued_sum, useful_sum


def prefetch_candidates(stored, active, requester, missed_offset):
    """Lines in region a trigger sends, in order.

    stored = (footprint, issued, useful) from the table, active = the same of
    the active region (its footprint holds the missed line), requester =
    (issued, useful) of the requester's counters.
    """
    candidates = stored[0] & ~active[0]
    region_level = confidence_level(stored[1] + active[1], stored[2] + active[2], 1)
    requester_level = confidence_level(requester[0], requester[1], 0)
    limit = [2, 4, 8, 16][max(region_level, requester_level)]
    outstanding = max(0, active[1] - active[2])
    budget = max(0, limit - outstanding)
    order = []
    for j in range(31):
        offset = (missed_offset + 1 + j) % 32
        if candidates >> offset & 1 and len(order) < budget:
            order.append(offset)
    return order


# TAGS


@dataclass
class Outcome:
    line: int
    write: bool
    hit: bool
    cmd_set: int
    way: int
    op: int
    victim_line: int = None
    victim_dirty: bool = False
    mq: int = None
    commands: list = field(default_factory=list)


class Counters:
    NAMES = ["DEMAND_HITS", "DEMAND_MISSES", "PREFETCH_ISSUED", "PREFETCH_USEFUL",
             "PREFETCH_DROPPED", "WRITEBACKS", "STALE_FILLS", "FILL_ERRORS",
             "PARITY_ERRORS", "DBP_UPDATE_DROPS", "TRAIN_DROPS", "RETRIES"]

    def __init__(self):
        self.values = {name: 0 for name in self.NAMES}

    def add(self, name, amount=1):
        self.values[name] = (self.values[name] + amount) & 0xFFFFFFFF


class PfeModel:
    """Tag state of both banks, driven one request at a time.

    A demand miss allocates at once and its fill completes before the next
    request, which is how the directed cases are run (one request in flight,
    prefetch off). Partial steps (allocate, fill, write-back) are also
    available for sequences with several misses outstanding.
    """

    def __init__(self, dbp=None):
        self.sets = {}
        self.queue = MissQueue()
        self.dbp = dbp or DeadBlockPredictor()
        self.counters = Counters()

    def ways(self, cmd_set):
        if cmd_set not in self.sets:
            self.sets[cmd_set] = [Way() for _ in range(WAYS)]
        return self.sets[cmd_set]

    def find(self, line):
        ways = self.ways(command_set(line))
        tag = tag_of(line)
        for index, way in enumerate(ways):
            if way.valid() and not way.parity_error and way.tag == tag:
                return index
        return None

    def check_set(self, cmd_set):
        seen = set()
        for way in self.sets.get(cmd_set, []):
            if way.state == INVALID or way.parity_error:
                continue
            if way.tag in seen:
                raise AssertionError(f"set {cmd_set:#x} holds tag {way.tag:#x} twice")
            seen.add(way.tag)

    def lookup(self, line, write, requester, dead=0):
        """Demand lookup up to the C5 decision; a miss allocates an entry."""
        cmd_set = command_set(line)
        ways = self.ways(cmd_set)
        for way in ways:
            if way.parity_error:
                self.counters.add("PARITY_ERRORS")
        if self.queue.match(line) is not None:
            raise AssertionError("lookup of a line held by the miss queue; the model runs one request at a time")
        hit_way = self.find(line)
        if hit_way is not None:
            way = ways[hit_way]
            if way.prefetched and not way.reused:
                self.counters.add("PREFETCH_USEFUL")
            way.reused = 1
            way.rrpv = 0
            way.dead = dead
            if write:
                way.state = DIRTY
            self.counters.add("DEMAND_HITS")
            op = WRITE_HIT if write else READ_HIT
            return Outcome(line, write, True, cmd_set, hit_way, op, commands=[(op, cmd_set, hit_way)])

        victim, step = choose_victim(ways, for_prefetch=False)
        if victim is None or not self.queue.can_allocate(prefetch=False):
            raise AssertionError("no victim or no entry; the model runs one request at a time")
        age(ways, step)
        old = ways[victim]
        outcome = Outcome(line, write, False, cmd_set, victim, FILL_WRITE if write else FILL_READ)
        if old.valid() and not old.parity_error:
            outcome.victim_line = line_from(old.tag, cmd_set)
            outcome.victim_dirty = old.state == DIRTY
        for index, way in enumerate(ways):
            if way.parity_error:
                ways[index] = Way()
        entry = MissEntry(line, cmd_set, victim, requester, write, False,
                          victim_line=outcome.victim_line if outcome.victim_dirty else None)
        outcome.mq = self.queue.allocate(entry)
        if outcome.victim_dirty:
            outcome.commands.append((VICTIM_READ, cmd_set, victim))
        ways[victim] = Way(tag=tag_of(line), state=FILL_PENDING, rrpv=DEMAND_INSERT_RRPV, dead=dead)
        self.counters.add("DEMAND_MISSES")
        self.check_set(cmd_set)
        return outcome

    def issue_writeback(self, mq):
        entry = self.queue.entries[mq]
        entry.writeback_issued = True
        self.counters.add("WRITEBACKS")
        self.queue.free_if_done(mq)

    def complete_fill(self, mq, error=False):
        entry = self.queue.entries[mq]
        way = self.ways(entry.cmd_set)[entry.way]
        if error:
            self.ways(entry.cmd_set)[entry.way] = Way()
            self.counters.add("FILL_ERRORS")
        else:
            way.state = DIRTY if entry.write else CLEAN
            way.prefetched = 1 if entry.prefetch else 0
            way.rrpv = PREFETCH_INSERT_RRPV if entry.prefetch else DEMAND_INSERT_RRPV
        entry.filled = True
        self.queue.free_if_done(mq)
        self.check_set(entry.cmd_set)

    def access(self, line, write, requester):
        """One demand request carried to its end: lookup, write-back, fill."""
        outcome = self.lookup(line, write, requester)
        if not outcome.hit:
            if outcome.victim_dirty:
                self.issue_writeback(outcome.mq)
            self.complete_fill(outcome.mq)
            outcome.commands.append((outcome.op, outcome.cmd_set, outcome.way))
        return outcome
