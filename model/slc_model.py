"""Transaction-level reference model of the system cache slice."""

BANKS = 4
SETS = 64
MAX_WAYS = 16
CLASSES = 16
TARGET_RESET = 4096
COUNT_MASK = 0x1FFF
PLRU_NODES = MAX_WAYS - 1

INVALID = 0
CLEAN = 1
DIRTY = 2
FILL_PENDING = 3
FILLED = 4
POISONED = 5
FILLED_POISONED = 6

STATE_NAMES = {
    INVALID: "invalid",
    CLEAN: "clean",
    DIRTY: "dirty",
    FILL_PENDING: "fill-pending",
    FILLED: "filled",
    POISONED: "poisoned",
    FILLED_POISONED: "filled-poisoned",
}

BUSY_STATES = (FILL_PENDING, FILLED, FILLED_POISONED)

ERROR_FILL = 1 << 3


def split_address(addr):
    """Bank, set and tag of a 46-bit line address."""
    return addr & 0x3, (addr >> 2) & 0x3F, addr >> 8


def line_address(bank, set_index, tag):
    return (tag << 8) | (set_index << 2) | bank


def default_seed(addr):
    """Seed of a line that was never written back."""
    return addr & 0xFFFFFFFF


def line_words(seed):
    """The eight 64-bit words of the line made from a seed."""
    words = []
    for word in range(8):
        high = (seed ^ 0xA5A50000 ^ word) & 0xFFFFFFFF
        low = (seed + word) & 0xFFFFFFFF
        words.append((high << 32) | low)
    return words


def line_beats(seed):
    """The two 256-bit beats of the line made from a seed."""
    words = line_words(seed)
    beats = [0, 0]
    for word, value in enumerate(words):
        beats[word // 4] |= value << (64 * (word % 4))
    return beats


class Way:
    __slots__ = ("state", "cls", "tag", "seed")

    def __init__(self):
        self.state = INVALID
        self.cls = 0
        self.tag = 0
        self.seed = 0

    def __repr__(self):
        return "Way(%s, class %d, tag %#x, seed %#x)" % (
            STATE_NAMES[self.state], self.cls, self.tag, self.seed)


class Set:
    __slots__ = ("ways", "plru")

    def __init__(self, ways):
        self.ways = [Way() for _ in range(ways)]
        self.plru = 0

    def lookup(self, tag):
        for index, way in enumerate(self.ways):
            if way.state != INVALID and way.tag == tag:
                return index
        return None

    def touch(self, index):
        """Point every node on the way's path away from it."""
        node = 0
        low = 0
        size = MAX_WAYS
        while size > 1:
            half = size // 2
            right = index >= low + half
            if right:
                self.plru &= ~(1 << node)
                low += half
            else:
                self.plru |= 1 << node
            node = 2 * node + (2 if right else 1)
            size = half

    def plru_pick(self, candidates):
        """Walk the tree toward the bits, turning aside from empty subtrees."""
        node = 0
        low = 0
        size = MAX_WAYS
        while size > 1:
            half = size // 2
            left_has = any(low <= way < low + half for way in candidates)
            right_has = any(low + half <= way < low + size for way in candidates)
            right = bool(self.plru >> node & 1)
            if right and not right_has:
                right = False
            elif not right and not left_has:
                right = True
            if right:
                low += half
            node = 2 * node + (2 if right else 1)
            size = half
        return low

    def choose_victim(self, over):
        """Victim way for a miss, or None when every way is pending or waiting."""
        for index, way in enumerate(self.ways):
            if way.state == INVALID:
                return index
        free = [index for index, way in enumerate(self.ways)
                if way.state not in BUSY_STATES]
        over_target = [index for index in free if over >> self.ways[index].cls & 1]
        if over_target:
            return self.plru_pick(over_target)
        if free:
            return self.plru_pick(free)
        return None


class PendingFill:
    """A read miss whose fill has not arrived."""
    __slots__ = ("addr", "cls", "set", "way")

    def __init__(self, addr, cls, cache_set, way):
        self.addr = addr
        self.cls = cls
        self.set = cache_set
        self.way = way


class Slice:
    def __init__(self, ways=MAX_WAYS):
        if not 12 <= ways <= MAX_WAYS:
            raise ValueError("ways must be 12 to 16")
        self.way_count = ways
        self.memory = {}
        self.reset()

    def reset(self):
        """Core reset: empty cache, counts 0, targets 4096. Memory keeps its lines."""
        self.sets = [[Set(self.way_count) for _ in range(SETS)] for _ in range(BANKS)]
        self.counts = [0] * CLASSES
        self.targets = [TARGET_RESET] * CLASSES
        self.error_status = 0
        self.memory_reads = []
        self.memory_writes = []
        self.pending = []

    # Registers

    def over(self):
        bits = 0
        for cls in range(CLASSES):
            if self.counts[cls] > self.targets[cls]:
                bits |= 1 << cls
        return bits

    def write_target(self, cls, value):
        self.targets[cls] = value & COUNT_MASK

    def read_count(self, cls):
        return self.counts[cls] & COUNT_MASK

    # Memory

    def memory_seed(self, addr):
        return self.memory.get(addr, default_seed(addr))

    def _write_back(self, addr, seed):
        self.memory_writes.append((addr, seed))
        self.memory[addr] = seed

    # Lookup steps

    def _set_of(self, addr):
        bank, set_index, tag = split_address(addr)
        return self.sets[bank][set_index], tag

    def _check_no_fill(self, addr):
        for pending in self.pending:
            if pending.addr == addr:
                raise ValueError("line %#x already has a fill in progress" % addr)

    def _hit(self, cache_set, index, cls):
        way = cache_set.ways[index]
        if way.cls != cls:
            self.counts[way.cls] -= 1
            self.counts[cls] += 1
            way.cls = cls
        cache_set.touch(index)
        return way

    def _allocate(self, cache_set, addr, cls):
        index = cache_set.choose_victim(self.over())
        if index is None:
            raise ValueError("no way can be chosen for line %#x" % addr)
        way = cache_set.ways[index]
        if way.state != INVALID:
            self.counts[way.cls] -= 1
            if way.state == DIRTY:
                bank, set_index, _ = split_address(addr)
                self._write_back(line_address(bank, set_index, way.tag), way.seed)
        self.counts[cls] += 1
        way.cls = cls
        way.tag = split_address(addr)[2]
        cache_set.touch(index)
        return index, way

    # Mesh requests

    def start_read(self, cls, addr):
        """Look up a read. Returns (error, seed) on a hit, or a PendingFill on a miss."""
        self._check_no_fill(addr)
        cache_set, tag = self._set_of(addr)
        index = cache_set.lookup(tag)
        if index is not None:
            way = self._hit(cache_set, index, cls)
            return int(way.state == POISONED), way.seed
        index, way = self._allocate(cache_set, addr, cls)
        way.state = FILL_PENDING
        self.memory_reads.append(addr)
        pending = PendingFill(addr, cls, cache_set, index)
        self.pending.append(pending)
        return pending

    def finish_fill(self, pending, fill_error=False):
        """Fill a pending read miss from memory and replay it. Returns (error, seed)."""
        self.pending.remove(pending)
        way = pending.set.ways[pending.way]
        way.seed = self.memory_seed(pending.addr)
        if fill_error:
            way.state = FILLED_POISONED
            self.error_status |= ERROR_FILL
        else:
            way.state = FILLED
        self._hit(pending.set, pending.way, pending.cls)
        way.state = POISONED if way.state == FILLED_POISONED else CLEAN
        return int(way.state == POISONED), way.seed

    def read(self, cls, addr, fill_error=False):
        """A whole read line. fill_error: memory flags an error on the fill, if any."""
        result = self.start_read(cls, addr)
        if isinstance(result, PendingFill):
            return self.finish_fill(result, fill_error)
        return result

    def write(self, cls, addr, seed):
        """A whole write line."""
        self._check_no_fill(addr)
        cache_set, tag = self._set_of(addr)
        index = cache_set.lookup(tag)
        if index is not None:
            way = self._hit(cache_set, index, cls)
        else:
            index, way = self._allocate(cache_set, addr, cls)
        way.state = DIRTY
        way.seed = seed & 0xFFFFFFFF

    # Inspection

    def way(self, addr, index):
        return self._set_of(addr)[0].ways[index]

    def find(self, addr):
        """Way index holding a line, or None."""
        cache_set, tag = self._set_of(addr)
        return cache_set.lookup(tag)

    def plru_bits(self, addr):
        return self._set_of(addr)[0].plru

    def check_counts(self):
        """Counts against a census of the tags."""
        census = [0] * CLASSES
        for bank in self.sets:
            for cache_set in bank:
                for way in cache_set.ways:
                    if way.state != INVALID:
                        census[way.cls] += 1
        if census != self.counts:
            raise AssertionError("counts %s, tags hold %s" % (self.counts, census))
