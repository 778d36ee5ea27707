"""Reference filter: one lookup in, one response and the new filter state out."""

from dataclasses import dataclass, field, replace
from types import MappingProxyType

WAYS = 8

LOOKUP = 0
READ_SHARED = 1
READ_UNIQUE = 2
EVICT = 3
INVALIDATE = 4

STATE_I = 0
STATE_S = 1
STATE_E = 2

STATUS_OK = 0
STATUS_UE = 1
STATUS_ILLEGAL = 2

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"


# Address fields

def line_sub(line_addr):
    return line_addr & 1


def line_set(line_addr):
    return (line_addr >> 1) & 0xFF


def line_tag(line_addr):
    return (line_addr >> 11) & 0x7FFF_FFFF


def tag_fold(tag):
    for shift in (16, 8, 4, 2):
        tag ^= tag >> shift
    return tag & 3


def bank_of(line_addr):
    return ((line_addr >> 9) & 3) ^ tag_fold(line_tag(line_addr))


def line_addr_of(bank, sub, set_index, tag):
    """Rebuild a line address from where its entry sits, as for a victim."""
    low = bank ^ tag_fold(tag)
    return (tag << 11) | (low << 9) | (set_index << 1) | sub


# Request and response

@dataclass(frozen=True)
class Request:
    line_addr: int
    opcode: int
    txn_id: int = 0
    core_id: int = 0

    def pack(self):
        return (self.line_addr
                | (self.opcode << 42)
                | (self.txn_id << 46)
                | (self.core_id << 54))

    @classmethod
    def unpack(cls, word):
        return cls(word & ((1 << 42) - 1),
                   (word >> 42) & 0xF,
                   (word >> 46) & 0xFF,
                   (word >> 54) & 0x3F)

    @property
    def legal(self):
        return self.opcode <= INVALIDATE and self.core_id <= 47

    @property
    def write_type(self):
        return self.legal and self.opcode != LOOKUP

    @property
    def pair(self):
        return self.core_id >> 1


@dataclass(frozen=True)
class Response:
    txn_id: int
    core_id: int
    status: int = STATUS_OK
    hit: int = 0
    state: int = 0
    presence: int = 0
    victim_valid: int = 0
    victim_line_addr: int = 0
    victim_presence: int = 0
    victim_state: int = 0

    def pack(self):
        return (self.txn_id
                | (self.core_id << 8)
                | (self.status << 14)
                | (self.hit << 16)
                | (self.state << 17)
                | (self.presence << 19)
                | (self.victim_valid << 43)
                | (self.victim_line_addr << 44)
                | (self.victim_presence << 86)
                | (self.victim_state << 110))

    @classmethod
    def unpack(cls, word):
        return cls(word & 0xFF,
                   (word >> 8) & 0x3F,
                   (word >> 14) & 3,
                   (word >> 16) & 1,
                   (word >> 17) & 3,
                   (word >> 19) & 0xFF_FFFF,
                   (word >> 43) & 1,
                   (word >> 44) & ((1 << 42) - 1),
                   (word >> 86) & 0xFF_FFFF,
                   (word >> 110) & 3)


# Entry layout and SEC-DED (64,57)

DATA_POSITIONS = [p for p in range(3, 64) if p & (p - 1)]


def entry_data(tag, state, presence):
    return tag | (state << 31) | (presence << 33)


def entry_fields(data):
    return data & 0x7FFF_FFFF, (data >> 31) & 3, (data >> 33) & 0xFF_FFFF


def _hamming_checks(data):
    checks = 0
    for index, position in enumerate(DATA_POSITIONS):
        if (data >> index) & 1:
            checks ^= position
    return checks


def secded_encode(data):
    checks = _hamming_checks(data)
    overall = (bin(data).count("1") + bin(checks).count("1")) & 1
    return data | (checks << 57) | (overall << 63)


def secded_decode(word):
    """Return the corrected 57-bit data and its class."""
    data = word & ((1 << 57) - 1)
    stored = (word >> 57) & 0x3F
    syndrome = _hamming_checks(data) ^ stored
    parity = bin(word).count("1") & 1
    if parity == 0:
        if syndrome == 0:
            return data, CLEAN
        return data, UNCORRECTABLE
    if syndrome in DATA_POSITIONS:
        data ^= 1 << DATA_POSITIONS.index(syndrome)
    return data, CORRECTED


# Tree PLRU

def plru_bits(byte):
    """Tree bits t0..t6 of a stored byte and whether the parity was wrong."""
    bits = byte & 0x7F
    parity = bin(bits).count("1") & 1
    if parity != (byte >> 7) & 1:
        return 0, True
    return bits, False


def plru_byte(bits):
    return bits | ((bin(bits).count("1") & 1) << 7)


def plru_victim(bits):
    node = 0
    for _ in range(3):
        node = 2 * node + 1 + ((bits >> node) & 1)
    return node - 7


def plru_touch(bits, way):
    node = 0
    for level in (2, 1, 0):
        right = (way >> level) & 1
        if right:
            bits &= ~(1 << node)
        else:
            bits |= 1 << node
        node = 2 * node + 1 + right
    return bits


# Filter state

@dataclass(frozen=True)
class SetState:
    ways: tuple = (0,) * WAYS
    plru: int = 0


EMPTY_SET = SetState()


@dataclass(frozen=True)
class FilterState:
    sets: MappingProxyType = field(default_factory=lambda: MappingProxyType({}))

    def get(self, bank, sub, set_index):
        return self.sets.get((bank, sub, set_index), EMPTY_SET)

    def with_set(self, bank, sub, set_index, value):
        sets = dict(self.sets)
        sets[(bank, sub, set_index)] = value
        return FilterState(MappingProxyType(sets))


@dataclass(frozen=True)
class Events:
    ce: bool = False
    ue: bool = False
    plru_error: bool = False
    illegal: bool = False
    do_write: bool = False
    word: int = 0


def flip_entry_bits(state, bank, sub, set_index, way, mask):
    """Flip stored codeword bits of one way, as the entry error injection does."""
    current = state.get(bank, sub, set_index)
    ways = list(current.ways)
    ways[way] ^= mask
    return state.with_set(bank, sub, set_index, replace(current, ways=tuple(ways)))


def flip_plru_parity(state, bank, sub, set_index):
    current = state.get(bank, sub, set_index)
    return state.with_set(bank, sub, set_index, replace(current, plru=current.plru ^ 0x80))


# Lookup

def lookup(state, request):
    """Apply one request; return (response, new state, events)."""
    # The bank still reads the set of an illegal request, but it counts no
    # corrected, uncorrectable or PLRU parity error for it.
    if not request.legal:
        response = Response(request.txn_id, request.core_id, STATUS_ILLEGAL)
        return response, state, Events(illegal=True)

    bank = bank_of(request.line_addr)
    sub = line_sub(request.line_addr)
    set_index = line_set(request.line_addr)
    tag = line_tag(request.line_addr)
    current = state.get(bank, sub, set_index)

    # read and correct
    decoded = []
    classes = []
    for word in current.ways:
        data, kind = secded_decode(word)
        decoded.append(data)
        classes.append(kind)
    ce = CORRECTED in classes
    ue = UNCORRECTABLE in classes
    bits, plru_error = plru_bits(current.plru)

    if ue:
        response = Response(request.txn_id, request.core_id, STATUS_UE)
        return response, state, Events(ce, ue, plru_error)

    fields = [entry_fields(data) for data in decoded]
    hit_way = None
    for way, (way_tag, way_state, _) in enumerate(fields):
        if way_state in (STATE_S, STATE_E) and way_tag == tag:
            hit_way = way
            break

    pair_bit = 1 << request.pair
    opcode = request.opcode
    new_fields = list(fields)
    response = Response(request.txn_id, request.core_id)
    touched = None

    # hit
    if hit_way is not None:
        _, found_state, found_presence = fields[hit_way]
        response = replace(response, hit=1, state=found_state, presence=found_presence)
        target = hit_way
        if opcode == READ_SHARED:
            new_fields[hit_way] = (tag, STATE_S, found_presence | pair_bit)
            touched = hit_way
        elif opcode == READ_UNIQUE:
            new_fields[hit_way] = (tag, STATE_E, pair_bit)
            touched = hit_way
        elif opcode == EVICT:
            presence = found_presence & ~pair_bit
            new_fields[hit_way] = (tag, found_state if presence else STATE_I, presence)
        elif opcode == INVALIDATE:
            new_fields[hit_way] = (tag, STATE_I, 0)

    # miss
    else:
        target = None
        if opcode in (READ_SHARED, READ_UNIQUE):
            invalid = [w for w, f in enumerate(fields) if f[1] not in (STATE_S, STATE_E)]
            target = invalid[0] if invalid else plru_victim(bits)
            victim_tag, victim_state, victim_presence = fields[target]
            if victim_state in (STATE_S, STATE_E):
                response = replace(response,
                                   victim_valid=1,
                                   victim_line_addr=line_addr_of(bank, sub, set_index, victim_tag),
                                   victim_presence=victim_presence,
                                   victim_state=victim_state)
            new_state = STATE_S if opcode == READ_SHARED else STATE_E
            new_fields[target] = (tag, new_state, pair_bit)
            touched = target

    # write back
    do_write = request.write_type and target is not None
    word_index = (target // 2) if target is not None else 0
    ways = list(current.ways)
    if do_write:
        for way in (2 * word_index, 2 * word_index + 1):
            ways[way] = secded_encode(entry_data(*new_fields[way]))
    plru = current.plru
    if touched is not None:
        plru = plru_byte(plru_touch(bits, touched))
    new_set = SetState(tuple(ways), plru)
    if new_set != current:
        state = state.with_set(bank, sub, set_index, new_set)
    events = Events(ce, ue, plru_error, do_write=do_write, word=word_index)
    return response, state, events
