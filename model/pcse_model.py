"""Pachino-CSE reference model"""

from collections import Counter, deque
from dataclasses import dataclass

# Code
SYMBOL_BITS = 14
FIELD_POLY = 0x0443
FIELD_ORDER = (1 << SYMBOL_BITS) - 1
T_MAX = 40
CODE_POSITIONS = 8752
PARITY_POSITIONS = 560
DATA_BITS = 8192

# Streams
BEAT_BITS = 128
BEAT_MASK = (1 << BEAT_BITS) - 1
LOCATOR_BEATS = 5
LOCATOR_BITS = LOCATOR_BEATS * BEAT_BITS
SECTOR_BEATS = 64
TAG_BITS = 16
DEGREE_BITS = 6
THRESHOLD_BITS = 6

# Packet types and configuration
TYPE_LOCATOR = 0x1
TYPE_CONFIG = 0x2
ENABLE_RESET = 0xF
THRESHOLD_RESET = 32
ENGINES = 4
MALFORMED_DEGREE = 63

# Antilog table, doubled so that a sum of two logs needs no reduction
EXP = [0] * (2 * FIELD_ORDER)
LOG = [-1] * (1 << SYMBOL_BITS)

# Build the tables
_element = 1
for _power in range(FIELD_ORDER):
    if LOG[_element] >= 0:
        raise ValueError("field polynomial is not primitive")
    EXP[_power] = _element
    EXP[_power + FIELD_ORDER] = _element
    LOG[_element] = _power
    _element <<= 1
    if _element >> SYMBOL_BITS:
        _element ^= (1 << SYMBOL_BITS) | FIELD_POLY
if _element != 1:
    raise ValueError("field polynomial is not primitive")


# Field arithmetic

def gf_add(a, b):
    return a ^ b


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(2^14)")
    return EXP[(FIELD_ORDER - LOG[a]) % FIELD_ORDER]


def gf_div(a, b):
    return gf_mul(a, gf_inv(b))


def gf_pow(a, exponent):
    if a == 0:
        return 1 if exponent == 0 else 0
    return EXP[(LOG[a] * exponent) % FIELD_ORDER]


def alpha_power(exponent):
    return EXP[exponent % FIELD_ORDER]


def gf_mul_bitwise(a, b):
    """Shift-and-add product, kept apart from the tables to check them."""
    product = 0
    for bit in range(SYMBOL_BITS):
        if (b >> bit) & 1:
            product ^= a << bit
    for bit in range(2 * SYMBOL_BITS - 2, SYMBOL_BITS - 1, -1):
        if (product >> bit) & 1:
            product ^= ((1 << SYMBOL_BITS) | FIELD_POLY) << (bit - SYMBOL_BITS)
    return product


# Locator and search

def locator(positions):
    """Return [1, lambda_1, ..., lambda_t] of prod (1 + alpha^d x) over the positions."""
    positions = list(positions)
    if len(set(positions)) != len(positions):
        raise ValueError("repeated position")
    coefficients = [1]
    for position in positions:
        if not 0 <= position < FIELD_ORDER:
            raise ValueError(f"position {position} outside 0..{FIELD_ORDER - 1}")
        root = alpha_power(position)
        product = coefficients + [0]
        for k in range(1, len(product)):
            product[k] ^= gf_mul(root, coefficients[k - 1])
        coefficients = product
    return coefficients


def evaluate(coefficients, x):
    """Evaluate a polynomial given from the constant term upward."""
    total = 0
    for coefficient in reversed(coefficients):
        total = gf_mul(total, x) ^ coefficient
    return total


def chien_search(lambdas):
    """Return the positions d in 0..8751, ascending, where Lambda(alpha^-d) = 0.

    lambdas holds lambda_1 upward, and lambda_0 = 1 is implied.
    """
    terms = [(LOG[value], k) for k, value in enumerate(lambdas, 1) if value]
    roots = []
    for position in range(CODE_POSITIONS):
        total = 1
        for log_value, k in terms:
            total ^= EXP[(log_value - k * position) % FIELD_ORDER]
        if total == 0:
            roots.append(position)
    return roots


# Positions and sector beats

def data_index(position):
    if not PARITY_POSITIONS <= position < CODE_POSITIONS:
        raise ValueError(f"position {position} is not a data position")
    return position - PARITY_POSITIONS


def position_to_beat(position):
    """Return (beat, bit) of a data position."""
    index = data_index(position)
    return SECTOR_BEATS - 1 - index // BEAT_BITS, index % BEAT_BITS


def beat_to_position(beat, bit):
    return PARITY_POSITIONS + (SECTOR_BEATS - 1 - beat) * BEAT_BITS + bit


def beats_to_sector(beats):
    """Pack 64 beats into an 8192-bit integer whose bit q is data index q."""
    if len(beats) != SECTOR_BEATS:
        raise ValueError("a sector has 64 beats")
    sector = 0
    for beat in beats:
        sector = (sector << BEAT_BITS) | (beat & BEAT_MASK)
    return sector


def sector_to_beats(sector):
    return tuple((sector >> (BEAT_BITS * (SECTOR_BEATS - 1 - beat))) & BEAT_MASK
                 for beat in range(SECTOR_BEATS))


def flip_positions(beats, positions):
    """Flip the data positions in a sector and return the new beats."""
    sector = beats_to_sector(beats)
    for position in positions:
        sector ^= 1 << data_index(position)
    return sector_to_beats(sector)


# Locator packet vector

def beats_to_vector(beats):
    vector = 0
    for beat in beats:
        vector = (vector << BEAT_BITS) | (beat & BEAT_MASK)
    return vector


def vector_to_beats(vector, count=LOCATOR_BEATS):
    return tuple((vector >> (BEAT_BITS * (count - 1 - beat))) & BEAT_MASK
                 for beat in range(count))


def lambda_offset(k):
    """Return the low bit of lambda_k in L."""
    return 578 - SYMBOL_BITS * (k - 1)


def locator_vector(tag, degree, lambdas, threshold=0, packet_type=TYPE_LOCATOR):
    """Build L from lambda_1 upward. Threshold fills L[613:608] as on the engine port."""
    if len(lambdas) > T_MAX:
        raise ValueError("more than 40 coefficients")
    vector = packet_type << 636
    vector |= (tag & 0xFFFF) << 620
    vector |= (degree & 0x3F) << 614
    vector |= (threshold & 0x3F) << 608
    for k, value in enumerate(lambdas, 1):
        vector |= (value & FIELD_ORDER) << lambda_offset(k)
    return vector


def locator_packet(tag, positions, threshold=0):
    """Return the five beats of a well-formed locator for a set of error positions."""
    coefficients = locator(positions)
    return vector_to_beats(locator_vector(tag, len(coefficients) - 1, coefficients[1:], threshold))


@dataclass(frozen=True)
class Locator:
    tag: int
    degree: int
    lambdas: tuple
    threshold: int = THRESHOLD_RESET


def parse_locator(vector):
    return Locator(
        tag=(vector >> 620) & 0xFFFF,
        degree=(vector >> 614) & 0x3F,
        lambdas=tuple((vector >> lambda_offset(k)) & FIELD_ORDER for k in range(1, T_MAX + 1)),
        threshold=(vector >> 608) & 0x3F,
    )


def config_beat(enable_mask, threshold):
    return (TYPE_CONFIG << 124) | ((enable_mask & 0xF) << 120) | ((threshold & 0x3F) << 114)


# Correction of one sector

@dataclass(frozen=True)
class SectorResult:
    tag: int
    data: tuple
    errors: int
    uncorrectable: bool
    over_threshold: bool


def correct_sector(entry, beats):
    """Search with all 40 coefficients and flip data roots unless the degree is above 40."""
    roots = chien_search(entry.lambdas)
    data = tuple(beats)
    if entry.degree <= T_MAX:
        data = flip_positions(data, [d for d in roots if d >= PARITY_POSITIONS])
    uncorrectable = entry.degree > T_MAX or len(roots) != entry.degree
    return SectorResult(
        tag=entry.tag,
        data=data,
        errors=len(roots),
        uncorrectable=uncorrectable,
        over_threshold=uncorrectable or len(roots) >= entry.threshold,
    )


# Block at transaction level

class BlockModel:
    """Takes loc_* and din_* beats in stream order and pairs them into results."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.enable_mask = ENABLE_RESET
        self.threshold = THRESHOLD_RESET
        self.loc_error = False
        self.din_error = False
        self.results = []
        self.locators = deque()
        self.sectors = deque()
        self.packet = []
        self.dropping = False
        self.sector_beats = []

    # Locator stream

    def loc_beat(self, data, last):
        if self.dropping:
            self.dropping = not last
            return
        self.packet.append(data & BEAT_MASK)
        packet_type = self.packet[0] >> 124
        if packet_type == TYPE_LOCATOR:
            self._locator_beat(last)
        elif packet_type == TYPE_CONFIG:
            self._config_beat(last)
        else:
            self.loc_error = True
            self.packet = []
            self.dropping = not last

    def _locator_beat(self, last):
        complete = len(self.packet) == LOCATOR_BEATS
        if not (last or complete):
            return
        if last and complete:
            entry = parse_locator(beats_to_vector(self.packet))
        else:
            self.loc_error = True
            tag = (self.packet[0] >> 108) & 0xFFFF
            entry = Locator(tag=tag, degree=MALFORMED_DEGREE, lambdas=(0,) * T_MAX)
        self.locators.append(Locator(entry.tag, entry.degree, entry.lambdas, self.threshold))
        self.packet = []
        self._pair()

    def _config_beat(self, last):
        beat = self.packet[0]
        self.packet = []
        mask = (beat >> 120) & 0xF
        if not last or mask == 0:
            self.loc_error = True
            return
        self.enable_mask = mask
        self.threshold = (beat >> 114) & 0x3F

    def send_locator(self, beats, last_beat=None):
        """Send beats with loc_last on last_beat (the final beat when None, never when -1)."""
        if last_beat is None:
            last_beat = len(beats) - 1
        for index, beat in enumerate(beats):
            self.loc_beat(beat, index == last_beat)

    # Data stream

    def din_beat(self, data, last):
        self.sector_beats.append(data & BEAT_MASK)
        complete = len(self.sector_beats) == SECTOR_BEATS
        if last != complete:
            self.din_error = True
        if complete:
            self.sectors.append(tuple(self.sector_beats))
            self.sector_beats = []
            self._pair()

    def send_sector(self, beats, last_beat=SECTOR_BEATS - 1):
        for index, beat in enumerate(beats):
            self.din_beat(beat, index == last_beat)

    # Pairing and output

    def _pair(self):
        while self.locators and self.sectors:
            self.results.append(correct_sector(self.locators.popleft(), self.sectors.popleft()))

    def engine_enabled(self, engine):
        return bool((self.enable_mask >> engine) & 1)

    def output(self):
        """Return the results as a multiset, since the order across engines is free."""
        return Counter(self.results)

    def output_by_tag(self):
        by_tag = {}
        for result in self.results:
            by_tag.setdefault(result.tag, Counter())[result] += 1
        return by_tag
