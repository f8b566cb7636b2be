"""Bit-exact reference model of the OVIEDO-DSS seeder slice, as seen at its ports and registers."""

HIDDEN = 8
LATENCY = 14
STATION_DEPTH = 256

# Register map
CTRL = 0x000
STATUS = 0x004
WIN01 = 0x008
WIN12 = 0x00C
REFSLOPE = 0x010
FSCALE_A = 0x014
FSCALE_B = 0x018
THRESH = 0x01C
EXTRAP = 0x020
CNT_EVENTS = 0x040
CNT_HITS = 0x044
CNT_DROPS = 0x048
CNT_FORMAT = 0x04C
CNT_CANDIDATES = 0x050
CNT_SEEDS = 0x054

WEIGHT_BASE = 0x1000
TABLE_BASE = 0x2000

# Read-write registers: reset value and the bits that exist
SETTINGS_REGISTERS = {
    CTRL: (0x0000_0000, 0x0000_0001),
    WIN01: (0x7FFF_8000, 0xFFFF_FFFF),
    WIN12: (0x7FFF_8000, 0xFFFF_FFFF),
    REFSLOPE: (0x0000_0000, 0xFFFF_FFFF),
    FSCALE_A: (0x0101_0101, 0xFFFF_FFFF),
    FSCALE_B: (0x0000_0101, 0x001F_FFFF),
    THRESH: (0x0000_0080, 0x0000_00FF),
    EXTRAP: (0x0000_0000, 0x0000_0F0F),
}

COUNTERS = {
    CNT_EVENTS: "events",
    CNT_HITS: "hits",
    CNT_DROPS: "drops",
    CNT_FORMAT: "format",
    CNT_CANDIDATES: "candidates",
    CNT_SEEDS: "seeds",
}

OKAY = 0
ERROR = 1

# Gap marks between the stamps of a word and the word before it
GAP_FREE = 0
GAP_ONE = 1
GAP_FOUR = 2
GAP_TWO = 3


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


def clamp(value, low, high):
    return min(max(value, low), high)


# Requantizations that fell exactly half-way, by sign, to show that the vectors reach them
TIES = {"positive": 0, "negative": 0}


def rq(value, shift):
    if shift == 0:
        return value
    if value & ((1 << shift) - 1) == 1 << (shift - 1):
        TIES["negative" if value < 0 else "positive"] += 1
    return (value + (1 << (shift - 1))) >> shift


def sat8(value):
    return clamp(value, -128, 127)


# Decoded settings, weights and table entries

class Settings:
    def __init__(self, registers):
        win01 = registers[WIN01]
        win12 = registers[WIN12]
        refslope = registers[REFSLOPE]
        scale_a = registers[FSCALE_A]
        scale_b = registers[FSCALE_B]
        extrap = registers[EXTRAP]
        self.win01 = (signed(win01, 16), signed(win01 >> 16, 16))
        self.win12 = (signed(win12, 16), signed(win12 >> 16, 16))
        self.ref01 = signed(refslope, 16)
        self.ref12 = signed(refslope >> 16, 16)
        self.scale = [field(scale_a, 8 * n, 8) for n in range(4)]
        self.scale += [field(scale_b, 0, 8), field(scale_b, 8, 8)]
        self.fshift = field(scale_b, 16, 5)
        self.thresh = signed(registers[THRESH], 8)
        self.extrap_shift = field(extrap, 0, 4)
        self.bin_shift = field(extrap, 8, 4)


class WeightSet:
    def __init__(self, words):
        self.w = []
        for m in range(HIDDEN):
            word = words[0] if m < 5 else words[1]
            base = 48 * (m % 5)
            self.w.append([signed(word >> (base + 8 * n), 8) for n in range(6)])
        self.b = [signed(words[2] >> (16 * m), 16) for m in range(HIDDEN)]
        self.v = [signed(words[3] >> (8 * m), 8) for m in range(HIDDEN)]
        self.bo = signed(words[3] >> 80, 16)
        self.hshift = field(words[3], 96, 5)
        self.oshift = field(words[3], 104, 5)


def encode_weight_set(w, b, v, bo, hshift, oshift):
    """Four 256-bit words of one set; w, b and v may hold up to ten neurons."""
    words = [0, 0, 0, 0]
    for m, row in enumerate(w):
        for n, weight in enumerate(row):
            words[m // 5] |= (weight & 0xFF) << (48 * (m % 5) + 8 * n)
    for m, bias in enumerate(b):
        words[2] |= (bias & 0xFFFF) << (16 * m)
    for m, weight in enumerate(v):
        words[3] |= (weight & 0xFF) << (8 * m)
    words[3] |= (bo & 0xFFFF) << 80
    words[3] |= (hshift & 0x1F) << 96
    words[3] |= (oshift & 0x1F) << 104
    return words


def encode_table_entry(factors, half_widths):
    entry = 0
    for layer in range(4):
        entry |= (factors[layer] & 0xFF) << (16 * layer)
        entry |= (half_widths[layer] & 0xFF) << (16 * layer + 8)
    return entry


# Scoring

def features(settings, hits):
    (x0, w0), (x1, w1), (x2, w2) = hits
    d01 = x1 - x0
    d12 = x2 - x1
    raw = [d01, d12, d12 - d01, d01 - settings.ref01, d12 - settings.ref12, w0 + w2 - 2 * w1]
    return [sat8(rq(raw[n] * settings.scale[n], settings.fshift)) for n in range(6)]


def quality(weights, f):
    hidden = []
    for m in range(HIDDEN):
        total = weights.b[m] + sum(weights.w[m][n] * f[n] for n in range(6))
        hidden.append(clamp(rq(total, weights.hshift), 0, 127))
    total = weights.bo + sum(weights.v[m] * hidden[m] for m in range(HIDDEN))
    return sat8(rq(total, weights.oshift))


def slope_bin(settings, d12):
    return clamp((d12 >> settings.bin_shift) + 128, 0, 255)


def windows(settings, entry, x2, d12):
    result = []
    for layer in range(4):
        factor = signed(entry >> (16 * layer), 8)
        half_width = field(entry, 16 * layer + 8, 8)
        centre = clamp(x2 + rq(d12 * factor, settings.extrap_shift), 0, 65535)
        result.append((centre, half_width))
    return result


def seed_word(tag, quality_value, bin_value, window_list):
    word = 1 << 127
    word |= (tag & 0x7F) << 120
    word |= bin_value << 104
    word |= (quality_value & 0xFF) << 96
    for layer, (centre, half_width) in enumerate(window_list):
        word |= centre << (24 * layer)
        word |= half_width << (24 * layer + 16)
    return word


def trailer_word(tag):
    return (tag & 0x7F) << 120


# Candidates and throughput marks

def candidates(settings, x0, x1, x2):
    lo01, hi01 = settings.win01
    lo12, hi12 = settings.win12
    found = []
    for i, a in enumerate(x0):
        for j, b in enumerate(x1):
            if not lo01 <= b - a <= hi01:
                continue
            for k, c in enumerate(x2):
                if lo12 <= c - b <= hi12:
                    found.append((i, j, k))
    return found


def gap_marks(triplets, n2):
    """Mark for each candidate n the specified stamp difference to candidate n - 1, which is the
    time between finding n and finding n + 1."""
    first_k = {}
    count = {}
    for i, j, k in triplets:
        first_k.setdefault((i, j), k)
        count[(i, j)] = count.get((i, j), 0) + 1

    marks = [GAP_FREE] * len(triplets)
    for n in range(1, len(triplets) - 1):
        i, j, k1 = triplets[n]
        ni, nj, nk = triplets[n + 1]
        if (ni, nj) == (i, j) and nk == k1 + 1:
            marks[n] = GAP_ONE
        elif ni == i and nj == j + 1 and first_k[(i, j)] == nk and count[(i, j)] >= 3:
            # A range that ends one short of the list is closed by the last probe of the list,
            # which discards nothing, so that wrap costs one probe and not a redirect.
            if k1 == n2 - 1:
                marks[n] = GAP_ONE
            elif k1 == n2 - 2:
                marks[n] = GAP_TWO
            else:
                marks[n] = GAP_FOUR
    return marks


# Events

class Event:
    def __init__(self, wset, tag, weight_words):
        self.wset = wset
        self.tag = tag
        self.weights = WeightSet(weight_words)
        self.stations = [[], [], []]
        self.settings = None


class Word:
    def __init__(self, data, last, gap, event):
        self.data = data
        self.last = last
        self.gap = gap
        self.event = event


class Slice:
    """State visible at the ports. The caller decides when each stored event is started, since that
    depends on timing the bench arranges."""

    def __init__(self):
        self.weight_memory = [None] * 64
        self.table = [None] * 256
        self.words = []
        self.core_reset()

    def core_reset(self):
        self.registers = {address: reset for address, (reset, _) in SETTINGS_REGISTERS.items()}
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.current = None
        self.stored = []
        self.event_count = 0
        self.drained = True

    # Hit stream

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFF_FFFF

    def beat(self, data, last):
        layer = field(data, 16, 4)
        if self.current is None:
            if layer != 15:
                self.count("format")
                return
            wset = field(data, 0, 4)
            words = self.weight_memory[4 * wset:4 * wset + 4]
            if None in words:
                raise ValueError(f"weight set {wset} used before it was written")
            self.current = Event(wset, field(data, 8, 7), words)
            self.count("events")
            self.drained = False
        elif layer >= 12:
            self.count("format")
        else:
            station = self.current.stations[layer // 4]
            if len(station) < STATION_DEPTH:
                station.append((field(data, 0, 16), field(data, 20, 4)))
                self.count("hits")
            else:
                self.count("drops")
        if last and self.current is not None:
            self.stored.append(self.current)
            self.current = None

    # Enumerator and pipeline

    def start(self, count=None):
        """Start the next stored events with the registers as they are now, and return their words."""
        count = len(self.stored) if count is None else count
        produced = []
        for _ in range(count):
            event = self.stored.pop(0)
            event.settings = Settings(self.registers)
            event.index = self.event_count
            self.event_count += 1
            produced += self.walk(event)
        self.words += produced
        return produced

    def walk(self, event):
        settings = event.settings
        stations = event.stations
        xs = [[x for x, _ in station] for station in stations]
        triplets = candidates(settings, *xs)
        marks = gap_marks(triplets, len(xs[2]))
        event.triplets = triplets
        event.qualities = []

        produced = []
        for n, (i, j, k) in enumerate(triplets):
            self.count("candidates")
            hits = (stations[0][i], stations[1][j], stations[2][k])
            x1 = hits[1][0]
            x2 = hits[2][0]
            d12 = x2 - x1
            value = quality(event.weights, features(settings, hits))
            event.qualities.append(value)
            last = n == len(triplets) - 1
            if value >= settings.thresh:
                bin_value = slope_bin(settings, d12)
                entry = self.table[bin_value]
                if entry is None:
                    raise ValueError(f"window table entry {bin_value} used before it was written")
                data = seed_word(event.tag, value, bin_value, windows(settings, entry, x2, d12))
                previous_kept = n > 0 and event.qualities[n - 1] >= settings.thresh
                gap = marks[n] if previous_kept else GAP_FREE
                produced.append(Word(data, last, gap, event))
                self.count("seeds")
            elif last:
                produced.append(Word(trailer_word(event.tag), True, GAP_FREE, event))
        if not triplets:
            produced.append(Word(trailer_word(event.tag), True, GAP_FREE, event))
        return produced

    def drain(self):
        """Every started event has left the pipeline."""
        self.drained = True

    # Control port

    def idle(self):
        enabled = self.registers[CTRL] & 1
        return not enabled and self.current is None and not self.stored and self.drained

    def status(self):
        value = 1 if self.idle() else 0
        if self.current is not None:
            value |= 2
        return value

    def access(self, address, write, data=0, size=2, core_in_reset=False):
        """One AHB transfer; returns (response, read data)."""
        if core_in_reset or size != 2 or address & 3:
            return ERROR, 0
        if address in SETTINGS_REGISTERS:
            if write:
                self.registers[address] = data & SETTINGS_REGISTERS[address][1]
                return OKAY, 0
            return OKAY, self.registers[address]
        if address == STATUS:
            return OKAY, 0 if write else self.status()
        if address in COUNTERS:
            return OKAY, 0 if write else self.counters[COUNTERS[address]]
        if WEIGHT_BASE <= address < WEIGHT_BASE + 0x800:
            if not self.idle():
                return ERROR, 0
            word, lane = divmod(address - WEIGHT_BASE, 32)
            return self.memory_access(self.weight_memory, word, lane // 4, 32 * 8, write, data)
        if TABLE_BASE <= address < TABLE_BASE + 0x800:
            if not self.idle():
                return ERROR, 0
            entry, lane = divmod(address - TABLE_BASE, 8)
            return self.memory_access(self.table, entry, lane // 4, 64, write, data)
        return ERROR, 0

    @staticmethod
    def memory_access(memory, index, lane, bits, write, data):
        shift = 32 * lane
        if write:
            old = memory[index] if memory[index] is not None else 0
            memory[index] = (old & ~(0xFFFF_FFFF << shift) & ((1 << bits) - 1)) | (data << shift)
            return OKAY, 0
        if memory[index] is None:
            return OKAY, None
        return OKAY, field(memory[index], shift, 32)
