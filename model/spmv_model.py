MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
ACC_BITS = 160

CANONICAL_NAN = 0x7FF8_0000_0000_0000
POSITIVE_INFINITY = 0x7FF0_0000_0000_0000
NEGATIVE_INFINITY = 0xFFF0_0000_0000_0000

INDEX_COLUMN = 0x7FFF_FFFF
CLOSING_INDEX = 0xFFFF_FFFF
COUNT_LIMIT = 2047
WINDOW_ENTRIES = 512
WINDOW_BEATS = 256
LANES = 4

ERROR_COL = 1 << 0
ERROR_ROW_OPEN = 1 << 1
ERROR_VEC_LEN = 1 << 2
ERROR_NONFINITE = 1 << 3

ID_VALUE = 0x5350_4D56
STATUS_IDLE = 0x10

REGISTER_ADDRESSES = {
    "ID": 0x00,
    "STATUS": 0x04,
    "ERROR": 0x08,
    "SCRATCH": 0x0C,
    "NNZ_COUNT": 0x10,
    "ROW_COUNT": 0x14,
    "MATRIX_COUNT": 0x18,
    "WINDOW_COUNT": 0x1C,
}


# fp64 fields

def sign_of(value):
    return (value >> 63) & 1


def exponent_of(value):
    return (value >> 52) & 0x7FF


def fraction_of(value):
    return value & ((1 << 52) - 1)


def is_nan(value):
    return exponent_of(value) == 0x7FF and fraction_of(value) != 0


def is_infinity(value):
    return exponent_of(value) == 0x7FF and fraction_of(value) == 0


def is_nonfinite(value):
    return exponent_of(value) == 0x7FF


def is_zero(value):
    """Zeros and subnormals, which every input of the design reads as zero."""
    return exponent_of(value) == 0


def signed_zero(sign):
    return sign << 63


def signed_infinity(sign):
    return (sign << 63) | POSITIVE_INFINITY


def significand_of(value):
    return fraction_of(value) | (1 << 52)


# rounding to fp64

def round_fp64(sign, magnitude, scale):
    """Round sign * magnitude * 2**scale to FP64, flushing to zero after rounding."""
    if magnitude <= 0:
        raise ValueError("rounding takes a nonzero magnitude")
    lead = magnitude.bit_length() - 1
    if lead <= 52:
        significand = magnitude << (52 - lead)
    else:
        drop = lead - 52
        significand = magnitude >> drop
        guard = (magnitude >> (drop - 1)) & 1
        sticky = (magnitude & ((1 << (drop - 1)) - 1)) != 0
        if guard and (sticky or significand & 1):
            significand += 1
        if significand == 1 << 53:
            significand = 1 << 52
            lead += 1
    biased = lead + scale + 1023
    if biased >= 2047:
        return signed_infinity(sign)
    if biased <= 0:
        return signed_zero(sign)
    return (sign << 63) | (biased << 52) | (significand - (1 << 52))


# products

def fmul(a, b):
    sign = sign_of(a) ^ sign_of(b)
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if is_infinity(a) or is_infinity(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        return signed_infinity(sign)
    if is_zero(a) or is_zero(b):
        return signed_zero(sign)
    magnitude = significand_of(a) * significand_of(b)
    return round_fp64(sign, magnitude, exponent_of(a) + exponent_of(b) - 2150)


# accumulator

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


class Accumulator:
    """One lane's share: A (160-bit two's complement) with block exponent B."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.total = 0
        self.block = 0
        self.empty = True
        self.nan = False
        self.positive_infinity = False
        self.negative_infinity = False

    def add(self, product):
        if is_nan(product):
            self.nan = True
            return
        if is_infinity(product):
            if sign_of(product):
                self.negative_infinity = True
            else:
                self.positive_infinity = True
            return
        if is_zero(product):
            return
        step = exponent_of(product) - 1
        block = step >> 5
        offset = step & 31
        term = significand_of(product) << (offset + 32)
        if sign_of(product):
            term = -term
        if self.empty:
            self.total = term
            self.block = block
            self.empty = False
            return
        distance = block - self.block
        if distance > 0:
            self.total = (self.total >> (32 * min(distance, 5))) + term
            self.block = block
        elif distance == 0:
            self.total = self.total + term
        else:
            self.total = self.total + (term >> (32 * min(-distance, 5)))
        self.total = wrap(self.total, ACC_BITS)

    def close(self):
        if self.nan or (self.positive_infinity and self.negative_infinity):
            return CANONICAL_NAN
        if self.positive_infinity:
            return POSITIVE_INFINITY
        if self.negative_infinity:
            return NEGATIVE_INFINITY
        if self.empty or self.total == 0:
            return 0
        sign = 1 if self.total < 0 else 0
        return round_fp64(sign, abs(self.total), 32 * (self.block - 1) - 1074)


def share(products):
    accumulator = Accumulator()
    for product in products:
        accumulator.add(product)
    return accumulator.close()


# row sum

def row_sum(shares):
    shares = list(shares)
    if any(is_nan(value) for value in shares):
        return CANONICAL_NAN
    positive = any(value == POSITIVE_INFINITY for value in shares)
    negative = any(value == NEGATIVE_INFINITY for value in shares)
    if positive and negative:
        return CANONICAL_NAN
    if positive:
        return POSITIVE_INFINITY
    if negative:
        return NEGATIVE_INFINITY
    terms = [value for value in shares if not is_zero(value)]
    if not terms:
        return 0
    top = max(exponent_of(value) for value in terms)
    total = 0
    for value in terms:
        magnitude = (significand_of(value) << 72) >> (top - exponent_of(value))
        total += -magnitude if sign_of(value) else magnitude
    # exact cancellation is taken as positive zero, as for an accumulator sum of zero
    if total == 0:
        return 0
    return round_fp64(1 if total < 0 else 0, abs(total), top - 1147)


# bus words

def record_word(value, column, row_end):
    return (value & MASK64) | ((column & INDEX_COLUMN) << 64) | ((row_end & 1) << 95)


def nz_beat(records, window_end=False, matrix_end=False, filler=0, keep_noise=0):
    """Beat word of up to four records, each (value, column, row_end) or None.

    filler gives the data bits of absent slots, keep_noise the eleven ignored
    TKEEP bits of each group, so that a test can show that both are ignored.
    """
    data = 0
    keep = 0
    for slot in range(LANES):
        record = records[slot] if slot < len(records) else None
        noise = (keep_noise >> (11 * slot)) & 0x7FF
        if record is None:
            word = (filler >> (96 * slot)) & ((1 << 96) - 1)
            group = noise << 1
        else:
            word = record_word(*record)
            group = (noise << 1) | 1
        data |= word << (96 * slot)
        keep |= group << (12 * slot)
    return {"data": data, "keep": keep, "user": int(bool(window_end)), "last": int(bool(matrix_end))}


def vector_beats(entries, length=WINDOW_BEATS):
    """Vector beats of a window: entry 2a in bits 63:0, 2a+1 in 127:64, TLAST on beat length-1."""
    beats = []
    for address in range(length):
        low = entries[2 * address] & MASK64
        high = entries[2 * address + 1] & MASK64
        beats.append({"data": low | (high << 64), "last": int(address == length - 1)})
    return beats


def result_word(value, index, count):
    return (value & MASK64) | ((index & MASK32) << 64) | ((count & MASK32) << 96)


# engine

class Engine:
    """The engine from one reset onwards, in the order of its streams."""

    def __init__(self):
        self.results = []
        self.error = 0
        self.nnz_count = 0
        self.row_count = 0
        self.matrix_count = 0
        self.scratch = 0
        self.row_index = 0
        self.window_number = 0
        self.windows = []
        self.loading = {}
        self.load_beats = 0
        self.window_in_use = 0
        self.window_ends = 0
        self.open_count = 0
        self.open_mask = 0
        self.lanes = [Accumulator() for _ in range(LANES)]

    # vector stream

    def vector_beat(self, beat):
        address = self.load_beats
        self.loading[2 * address] = beat["data"] & MASK64
        self.loading[2 * address + 1] = (beat["data"] >> 64) & MASK64
        self.load_beats += 1
        if self.load_beats == WINDOW_BEATS and not beat["last"]:
            raise ValueError("a window of more than 256 beats is not defined")
        if beat["last"]:
            if self.load_beats != WINDOW_BEATS:
                self.error |= ERROR_VEC_LEN
            self.windows.append(self.loading)
            self.loading = {}
            self.load_beats = 0

    # nonzero stream

    def gather(self, column):
        if self.window_in_use >= len(self.windows):
            raise ValueError(f"window {self.window_in_use} is used before it is loaded")
        entry = column & (WINDOW_ENTRIES - 1)
        window = self.windows[self.window_in_use]
        if entry not in window:
            raise ValueError(f"entry {entry} of window {self.window_in_use} is not loaded")
        return window[entry]

    def finish_row(self, forced):
        if self.open_mask == 0:
            return
        if forced:
            self.error |= ERROR_ROW_OPEN
        shares = [self.lanes[lane].close() for lane in range(LANES) if self.open_mask >> lane & 1]
        count = min(self.open_count, COUNT_LIMIT)
        value = row_sum(shares)
        # the engine sets NONFINITE when the host takes the beat, which is the same once every result has left
        if is_nonfinite(value):
            self.error |= ERROR_NONFINITE
        self.results.append({"data": result_word(value, self.row_index, count), "last": 0})
        self.row_count += 1
        self.row_index = (self.row_index + 1) & MASK32
        for lane in self.lanes:
            lane.clear()
        self.open_mask = 0
        self.open_count = 0

    def nz_beat(self, beat):
        for slot in range(LANES):
            if not (beat["keep"] >> (12 * slot)) & 1:
                continue
            word = beat["data"] >> (96 * slot)
            value = word & MASK64
            column = (word >> 64) & INDEX_COLUMN
            row_end = (word >> 95) & 1
            if column == INDEX_COLUMN:
                self.finish_row(forced=True)
                self.row_index = value & MASK32
                continue
            self.nnz_count = (self.nnz_count + 1) & MASK32
            if column >> 9 != self.window_number:
                self.error |= ERROR_COL
            self.lanes[slot].add(fmul(value, self.gather(column)))
            self.open_mask |= 1 << slot
            self.open_count += 1
            if row_end:
                self.finish_row(forced=False)
        if beat["user"] or beat["last"]:
            self.finish_row(forced=True)
        if beat["user"]:
            self.window_ends += 1
            self.window_in_use += 1
        if beat["last"]:
            self.results.append({"data": result_word(0, CLOSING_INDEX, 0), "last": 1})
            self.matrix_count += 1
            self.row_index = 0
            self.window_number = 0
        elif beat["user"]:
            self.window_number += 1

    def run(self, nz_beats, vector_beats):
        for beat in vector_beats:
            self.vector_beat(beat)
        for beat in nz_beats:
            self.nz_beat(beat)
        return self.results

    # registers

    def window_count(self):
        return min(len(self.windows), self.window_ends + 1)

    def registers(self):
        return {
            "ID": ID_VALUE,
            "STATUS": STATUS_IDLE,
            "ERROR": self.error,
            "SCRATCH": self.scratch,
            "NNZ_COUNT": self.nnz_count,
            "ROW_COUNT": self.row_count,
            "MATRIX_COUNT": self.matrix_count,
            "WINDOW_COUNT": self.window_count(),
        }

    def register_write(self, address, data):
        address &= 0xFC
        if address == REGISTER_ADDRESSES["ERROR"]:
            self.error &= ~data
        elif address == REGISTER_ADDRESSES["SCRATCH"]:
            self.scratch = data & MASK32

    def register_read(self, address):
        address &= 0xFC
        for name, place in REGISTER_ADDRESSES.items():
            if place == address:
                return self.registers()[name]
        return 0


def run_engine(nz_beats, vector_beats):
    """Result beats and final registers of one stretch of traffic after a reset."""
    engine = Engine()
    results = engine.run(nz_beats, vector_beats)
    return results, engine.registers()
