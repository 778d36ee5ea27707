import random

import pytest

from sf_reference import (CLEAN, CORRECTED, EVICT, INVALIDATE, LOOKUP, READ_SHARED,
                          READ_UNIQUE, STATE_E, STATE_I, STATE_S, STATUS_ILLEGAL, STATUS_UE,
                          UNCORRECTABLE, FilterState, Request, Response, bank_of,
                          entry_data, entry_fields, flip_entry_bits, flip_plru_parity,
                          line_addr_of, line_set, line_sub, line_tag, lookup, plru_bits,
                          plru_byte, plru_touch, plru_victim, secded_decode, secded_encode)


def make_line(tag, set_index, sub, bank):
    return line_addr_of(bank, sub, set_index, tag)


# tree PLRU

def test_plru_victim_order():
    bits = 0
    order = []
    for _ in range(8):
        way = plru_victim(bits)
        order.append(way)
        bits = plru_touch(bits, way)
    assert order == [0, 4, 2, 6, 1, 5, 3, 7]


def test_plru_touch_points_away():
    for way in range(8):
        assert plru_victim(plru_touch(0, way)) != way
    bits = 0
    for way in range(8):
        bits = plru_touch(bits, way)
    assert plru_victim(bits) == 0


def test_plru_parity_error_reads_as_zero():
    byte = plru_byte(0b1010011)
    assert plru_bits(byte) == (0b1010011, False)
    assert plru_bits(byte ^ 0x80) == (0, True)


# SEC-DED

def test_secded_classes():
    rng = random.Random(7)
    for data in [0, (1 << 57) - 1] + [rng.getrandbits(57) for _ in range(20)]:
        word = secded_encode(data)
        assert secded_decode(word) == (data, CLEAN)
        for bit in range(64):
            assert secded_decode(word ^ (1 << bit)) == (data, CORRECTED)
        for _ in range(50):
            first, second = rng.sample(range(64), 2)
            assert secded_decode(word ^ (1 << first) ^ (1 << second))[1] == UNCORRECTABLE


def test_secded_zero_word_is_clean_invalid():
    assert secded_encode(0) == 0
    data, kind = secded_decode(0)
    assert kind == CLEAN
    assert entry_fields(data)[1] == STATE_I


def test_injection_bits():
    word = secded_encode(entry_data(0x1234567, STATE_S, 0b101))
    assert secded_decode(word ^ 1)[1] == CORRECTED
    assert secded_decode(word ^ 2)[1] == CORRECTED
    assert secded_decode(word ^ 3)[1] == UNCORRECTABLE


# bank hash

def test_hash_recovers_address_bits():
    rng = random.Random(3)
    for _ in range(2000):
        line = rng.getrandbits(42)
        bank = bank_of(line)
        assert line_addr_of(bank, line_sub(line), line_set(line), line_tag(line)) == line


def test_fold_is_xor_of_two_bit_groups():
    tag = 0b1_01_10_11_00_01
    line = tag << 11
    groups = [(tag >> (2 * i)) & 3 for i in range(16)]
    fold = 0
    for group in groups:
        fold ^= group
    assert bank_of(line) == fold
    assert bank_of(line | (3 << 9)) == fold ^ 3


# opcodes

def test_opcode_table():
    state = FilterState()
    line = make_line(0x55, 17, 1, 2)

    response, state, _ = lookup(state, Request(line, READ_SHARED, 1, 4))
    assert (response.hit, response.state, response.presence) == (0, 0, 0)

    response, state, _ = lookup(state, Request(line, READ_SHARED, 2, 9))
    assert (response.hit, response.state, response.presence) == (1, STATE_S, 1 << 2)

    response, state, _ = lookup(state, Request(line, LOOKUP, 3, 0))
    assert (response.hit, response.state, response.presence) == (1, STATE_S, (1 << 2) | (1 << 4))

    response, state, _ = lookup(state, Request(line, READ_UNIQUE, 4, 10))
    assert response.presence == (1 << 2) | (1 << 4)
    response, state, _ = lookup(state, Request(line, LOOKUP, 5, 0))
    assert (response.state, response.presence) == (STATE_E, 1 << 5)

    response, state, events = lookup(state, Request(line, EVICT, 6, 11))
    assert response.hit == 1 and events.do_write
    response, state, _ = lookup(state, Request(line, LOOKUP, 7, 0))
    assert response.hit == 0
    way = state.get(2, 1, 17).ways[0]
    assert entry_fields(secded_decode(way)[0]) == (line_tag(line), STATE_I, 0)

    response, state, events = lookup(state, Request(line, INVALIDATE, 8, 0))
    assert response.hit == 0 and not events.do_write

    for opcode, core in ((5, 0), (15, 0), (READ_SHARED, 48), (READ_SHARED, 63)):
        before = state
        response, state, events = lookup(state, Request(line, opcode, 9, core))
        assert response == Response(9, core, STATUS_ILLEGAL)
        assert events.illegal and state is before


def test_victim_after_eight_ways():
    state = FilterState()
    lines = [make_line(0x100 + i, 40, 0, 3) for i in range(9)]
    for i, line in enumerate(lines[:8]):
        _, state, _ = lookup(state, Request(line, READ_SHARED, i, 2 * i))
    response, state, _ = lookup(state, Request(lines[8], READ_UNIQUE, 8, 46))
    assert response.victim_valid == 1
    assert response.victim_line_addr == lines[0]
    assert response.victim_presence == 1
    assert response.victim_state == STATE_S
    assert Response.unpack(response.pack()) == response
    assert (response.pack() >> 44) & ((1 << 42) - 1) == lines[0]
    assert response.pack() >> 110 == STATE_S


def test_uncorrectable_set_changes_nothing():
    state = FilterState()
    line = make_line(0x77, 5, 0, 1)
    _, state, _ = lookup(state, Request(line, READ_SHARED, 1, 0))
    state = flip_entry_bits(state, 1, 0, 5, 3, 3)
    before = state
    response, state, events = lookup(state, Request(line, READ_UNIQUE, 2, 2))
    assert response == Response(2, 2, STATUS_UE)
    assert events.ue and state is before


def test_corrected_word_is_written_back():
    state = FilterState()
    line = make_line(0x99, 6, 1, 0)
    _, state, _ = lookup(state, Request(line, READ_SHARED, 1, 0))
    state = flip_entry_bits(state, 0, 1, 6, 0, 1)
    response, state, events = lookup(state, Request(line, READ_SHARED, 2, 2))
    assert events.ce and response.hit == 1
    assert secded_decode(state.get(0, 1, 6).ways[0])[1] == CLEAN


def test_plru_parity_error_is_counted_and_repaired():
    state = FilterState()
    line = make_line(0x31, 9, 0, 2)
    _, state, _ = lookup(state, Request(line, READ_SHARED, 1, 0))
    state = flip_plru_parity(state, 2, 0, 9)
    _, state, events = lookup(state, Request(line, LOOKUP, 2, 0))
    assert events.plru_error
    _, state, events = lookup(state, Request(line, READ_SHARED, 3, 4))
    assert events.plru_error
    assert plru_bits(state.get(2, 0, 9).plru) == (plru_touch(0, 0), False)


def test_illegal_request_counts_no_error():
    state = FilterState()
    line = make_line(0x42, 11, 1, 3)
    _, state, _ = lookup(state, Request(line, READ_SHARED, 1, 0))
    state = flip_entry_bits(state, 3, 1, 11, 0, 1)
    state = flip_entry_bits(state, 3, 1, 11, 1, 3)
    state = flip_plru_parity(state, 3, 1, 11)

    for opcode, core in ((7, 0), (READ_SHARED, 50)):
        before = state
        response, state, events = lookup(state, Request(line, opcode, 2, core))
        assert response == Response(2, core, STATUS_ILLEGAL)
        assert events.illegal and state is before
        assert not (events.ce or events.ue or events.plru_error)

    response, state, events = lookup(state, Request(line, LOOKUP, 3, 0))
    assert response.status == STATUS_UE
    assert events.ue and events.plru_error


@pytest.mark.parametrize("opcode", [READ_SHARED, READ_UNIQUE, EVICT, INVALIDATE, LOOKUP])
def test_request_packing(opcode):
    request = Request((1 << 41) | 0x2AB, opcode, 0xC3, 47)
    word = request.pack()
    assert word < 1 << 60
    assert Request.unpack(word) == request
    assert (word >> 42) & 0xF == opcode
