QUANT_SCALE = (
    (26214, 23302, 20560, 18396, 16384, 14564),
    (18396, 16384, 14564, 13107, 11651, 10280),
)
DEQUANT_SCALE = (
    (40, 45, 51, 57, 64, 72),
    (57, 64, 72, 80, 90, 102),
)

BEAT_HEADER = 0
BEAT_COEF = 1
BEAT_CONFIG_HEADER = 2
BEAT_CONFIG_DATA = 3

TARGET_KERNEL = 0
TARGET_RATE = 1
TARGET_OFFSET = 2
TARGET_RESERVED = 3

KERNEL_WORDS = 512
RATE_ENTRIES = 256
POSITIONS = 16


def clip16(value):
    return max(-32768, min(32767, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ARITHMETIC

def forward(kernel, coefs):
    return [clip16((sum(row[j] * coefs[j] for j in range(len(coefs))) + 64) >> 7) for row in kernel]


def shift_of(qp, t):
    return qp // 6 + t


def quantize(y, qp, t, rect, offset):
    scale = QUANT_SCALE[rect][qp % 6]
    s = shift_of(qp, t)
    magnitude = (abs(y) * scale + (offset << (s + 5 - rect))) >> (14 + s - rect)
    magnitude = min(32767, magnitude)
    return -magnitude if y < 0 else magnitude


def dequantize(level, qp, t, rect):
    s = shift_of(qp, t)
    e = s - 6 - rect
    product = level * DEQUANT_SCALE[rect][qp % 6]
    if e >= 0:
        return clip16(product << e)
    return clip16((product + (1 << (-e - 1))) >> (-e))


def inverse(kernel, dequantized, n):
    return [clip16((sum(kernel[i][j] * dequantized[i] for i in range(POSITIONS)) + 64) >> 7) for j in range(n)]


def kernel_cost(kernel, candidate, rate, offsets):
    """Levels, reconstruction, distortion, rate and cost of one kernel."""
    c = candidate
    kept = 8 if c.eight else POSITIONS
    y = forward(kernel, c.coefs)
    levels = [quantize(y[i], c.qp, c.t, c.rect, offsets[i]) if i < kept else 0 for i in range(POSITIONS)]
    dequantized = [dequantize(levels[i], c.qp, c.t, c.rect) if i < kept else 0 for i in range(POSITIONS)]
    recon = inverse(kernel, dequantized, c.n)
    distortion = sum((x - z) ** 2 for x, z in zip(c.coefs, recon)) + c.energy_zero
    bits = sum(rate[i * 16 + min(abs(levels[i]), 15)] for i in range(kept))
    cost = distortion + (((c.lam * bits) << c.lam_shift) >> 10)
    return {"y": y, "levels": levels, "dequantized": dequantized, "recon": recon,
            "distortion": distortion, "rate": bits, "cost": cost}


def decide(cost_off, cost_1, cost_2):
    best, best_cost = 0, cost_off
    if cost_1 < best_cost:
        best, best_cost = 1, cost_1
    if cost_2 < best_cost:
        best, best_cost = 2, cost_2
    return best, best_cost


# CANDIDATES

class Candidate:
    def __init__(self, tag=0, short=False, eight=False, rect=0, tset=0, qp=30, t=2,
                 lam=0, lam_shift=0, cost_off=0, energy_zero=0, coefs=None):
        self.tag = tag
        self.short = short
        self.eight = eight
        self.rect = rect
        self.tset = tset
        self.qp = qp
        self.t = t
        self.lam = lam
        self.lam_shift = lam_shift
        self.cost_off = cost_off
        self.energy_zero = energy_zero
        self.coefs = list(coefs) if coefs is not None else [0] * self.n

    @property
    def n(self):
        return 16 if self.short else 48

    def header0(self):
        payload = (to_unsigned(self.cost_off, 48)
                   | to_unsigned(self.qp, 7) << 48
                   | to_unsigned(self.t, 4) << 55
                   | to_unsigned(self.tset, 2) << 59
                   | (self.rect & 1) << 61
                   | int(self.short) << 62
                   | 1 << 63)
        return beat(BEAT_HEADER, payload, self.tag)

    def header1(self, tag=0):
        payload = (to_unsigned(self.energy_zero, 40)
                   | to_unsigned(self.lam, 18) << 40
                   | to_unsigned(self.lam_shift, 4) << 58
                   | int(self.eight) << 62)
        return beat(BEAT_HEADER, payload, tag)

    def coef_beats(self, tags=None):
        beats = []
        for b in range(self.n // 4):
            payload = 0
            for k in range(4):
                payload |= to_unsigned(self.coefs[4 * b + k], 16) << (16 * k)
            beats.append(beat(BEAT_COEF, payload, tags[b] if tags else 0))
        return beats

    def beats(self):
        return [self.header0(), self.header1()] + self.coef_beats()


def beat(kind, payload, tag=0):
    return kind << 70 | (tag & 63) << 64 | (payload & ((1 << 64) - 1))


def decode_header0(payload):
    c = Candidate(tag=0,
                  short=bool(payload >> 62 & 1),
                  rect=payload >> 61 & 1,
                  tset=payload >> 59 & 3,
                  t=to_signed(payload >> 55, 4),
                  qp=payload >> 48 & 127,
                  cost_off=payload & ((1 << 48) - 1))
    return c


def decode_header1(candidate, payload):
    candidate.energy_zero = payload & ((1 << 40) - 1)
    candidate.lam = payload >> 40 & ((1 << 18) - 1)
    candidate.lam_shift = payload >> 58 & 15
    candidate.eight = bool(payload >> 62 & 1)


# CONFIGURATION

def config_header(target, start, count, tag=0):
    return beat(BEAT_CONFIG_HEADER, (target & 3) | (start & 1023) << 8 | (count & 4095) << 20, tag)


def kernel_word_address(store, tset, column, short):
    """Address as seen by a configuration packet: bit 8 selects store B (kernel 2)."""
    return store << 8 | tset * 64 + (48 if short else 0) + column


def kernel_packet(start, words, tag=0):
    beats = [config_header(TARGET_KERNEL, start, 2 * len(words), tag)]
    for word in words:
        beats.append(beat(BEAT_CONFIG_DATA, word & ((1 << 64) - 1)))
        beats.append(beat(BEAT_CONFIG_DATA, word >> 64 & ((1 << 64) - 1)))
    return beats


def rate_packet(start, entries, junk=None):
    """Entries, four to a beat; junk fills the unused upper bits of each field."""
    beats = [config_header(TARGET_RATE, start, (len(entries) + 3) // 4)]
    for k in range(0, len(entries), 4):
        payload = 0
        for m, entry in enumerate(entries[k:k + 4]):
            field = entry & 0xFFF | ((junk[k + m] & 0xF) << 12 if junk else 0)
            payload |= field << (16 * m)
        beats.append(beat(BEAT_CONFIG_DATA, payload))
    return beats


def offset_packet(start, offsets, junk=None):
    beats = [config_header(TARGET_OFFSET, start, (len(offsets) + 3) // 4)]
    for k in range(0, len(offsets), 4):
        payload = 0
        for m, value in enumerate(offsets[k:k + 4]):
            field = value & 0x1FF | ((junk[k + m] & 0x7F) << 9 if junk else 0)
            payload |= field << (16 * m)
        beats.append(beat(BEAT_CONFIG_DATA, payload))
    return beats


def kernel_words(kernel):
    """Column words of a 16 x N kernel: byte i of word j is K[i][j]."""
    words = []
    for j in range(len(kernel[0])):
        word = 0
        for i in range(POSITIONS):
            word |= to_unsigned(kernel[i][j], 8) << (8 * i)
        words.append(word)
    return words


class Config:
    """Kernel store, rate table and rounding offsets. None marks contents never written."""

    def __init__(self):
        self.kernel_store = [None] * KERNEL_WORDS
        self.rate = [None] * RATE_ENTRIES
        self.offsets = [None] * POSITIONS

    def copy(self):
        other = Config()
        other.kernel_store = list(self.kernel_store)
        other.rate = list(self.rate)
        other.offsets = list(self.offsets)
        return other

    def kernel(self, tset, index, short):
        """Kernel index 1 or 2 of a set, as a 16 x N matrix."""
        n = 16 if short else 48
        matrix = [[0] * n for _ in range(POSITIONS)]
        for j in range(n):
            word = self.kernel_store[kernel_word_address(index - 1, tset, j, short)]
            if word is None:
                raise ValueError(f"kernel {index} of set {tset} column {j} read before it was written")
            for i in range(POSITIONS):
                matrix[i][j] = to_signed(word >> (8 * i), 8)
        return matrix

    def check_loaded(self):
        if None in self.rate or None in self.offsets:
            raise ValueError("rate table or offsets read before they were written")


# RESULT

class Result:
    def __init__(self, candidate, index, cost, levels, recon, detail=None):
        self.candidate = candidate
        self.index = index
        self.cost = cost
        self.levels = levels
        self.recon = recon
        self.detail = detail

    def beats(self):
        """The eight 144-bit result beats."""
        c = self.candidate
        chosen = self.index != 0
        levels = self.levels if chosen else [0] * POSITIONS
        recon = (self.recon + [0] * (48 - len(self.recon))) if chosen else [0] * 48
        values = [levels[0:8], levels[8:16]] + [recon[8 * m:8 * m + 8] for m in range(6)]
        beats = []
        for b in range(8):
            payload = 0
            for k, value in enumerate(values[b]):
                payload |= to_unsigned(value, 16) << (16 * k)
            side = b | (self.cost >> (6 * b) & 63) << 3
            if b == 0:
                side |= (c.tag & 63) << 9
            elif b == 1:
                side |= self.index << 9
            beats.append(side << 128 | payload)
        return beats


def evaluate(candidate, config):
    c = candidate
    config.check_loaded()
    costs = []
    for index in (1, 2):
        kernel = config.kernel(c.tset, index, c.short)
        costs.append(kernel_cost(kernel, c, config.rate, config.offsets))
    index, cost = decide(c.cost_off, costs[0]["cost"], costs[1]["cost"])
    levels = costs[index - 1]["levels"] if index else [0] * POSITIONS
    recon = costs[index - 1]["recon"] if index else [0] * c.n
    return Result(c, index, cost, levels, recon, costs)


# PARSER

class Parser:
    """Beat outcomes of the candidate-stream parser, in the order in which beats are transferred."""

    def __init__(self, config):
        self.config = config
        self.reset()

    def reset(self):
        self.state = "IDLE"
        self.candidate = None
        self.coefs = []
        self.packet = None

    def _start_candidate(self, payload, tag):
        self.candidate = decode_header0(payload)
        self.candidate.tag = tag
        self.coefs = []
        self.state = "HDR1"

    def _start_config(self, payload):
        target = payload & 3
        start = payload >> 8 & 1023
        count = payload >> 20 & 4095
        self.packet = {"target": target, "start": start, "count": count, "taken": 0, "low": None}
        self.state = "CFG_DATA" if count else "IDLE"

    def _config_data(self, payload):
        p = self.packet
        k = p["taken"]
        if p["target"] == TARGET_KERNEL:
            if k % 2 == 0:
                p["low"] = payload
            else:
                address = (p["start"] + k // 2) % KERNEL_WORDS
                self.config.kernel_store[address] = payload << 64 | p["low"]
        elif p["target"] == TARGET_RATE:
            for m in range(4):
                self.config.rate[(p["start"] + 4 * k + m) % RATE_ENTRIES] = payload >> (16 * m) & 0xFFF
        elif p["target"] == TARGET_OFFSET:
            for m in range(4):
                self.config.offsets[(p["start"] + 4 * k + m) % POSITIONS] = payload >> (16 * m) & 0x1FF
        p["taken"] = k + 1
        if p["taken"] == p["count"]:
            self.state = "IDLE"

    def step(self, data):
        """Take one beat. Returns the Result of a candidate handed over by this beat, else None."""
        kind = data >> 70 & 3
        tag = data >> 64 & 63
        payload = data & ((1 << 64) - 1)
        first = kind == BEAT_HEADER and payload >> 63 & 1
        second = kind == BEAT_HEADER and not first

        if first:
            self._start_candidate(payload, tag)
            return None
        if kind == BEAT_CONFIG_HEADER:
            self._start_config(payload)
            return None

        if self.state == "HDR1" and second:
            decode_header1(self.candidate, payload)
            self.state = "COEF"
            return None
        if self.state == "COEF" and kind == BEAT_COEF:
            for k in range(4):
                self.coefs.append(to_signed(payload >> (16 * k), 16))
            if len(self.coefs) < self.candidate.n:
                return None
            self.candidate.coefs = self.coefs
            self.state = "IDLE"
            return evaluate(self.candidate, self.config)
        if self.state == "CFG_DATA" and kind == BEAT_CONFIG_DATA:
            self._config_data(payload)
            return None

        # stray or out of sequence: abandon and drop the beat
        self.state = "IDLE"
        return None

    def droppable(self, data):
        """True when this beat would be dropped by a parser in IDLE."""
        kind = data >> 70 & 3
        first = kind == BEAT_HEADER and data >> 63 & 1
        return not first and kind != BEAT_CONFIG_HEADER
