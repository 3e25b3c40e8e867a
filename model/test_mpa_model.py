# Reference model tests

import itertools
import random

import pytest

from mpa_model import (
    APPEND, BLOCK_BASE, COLLISION_COUNT, COMMAND, COMMAND_STATUS, CONFIG, CORRECTED_COUNT,
    DROPPED_WRITE_COUNT, FILLING, FREE, FREE_COUNT, INJECT_POSITION, LAST_UNCORRECTABLE, LIVE,
    RELEASE, RESULT_NO_FREE_BLOCK, RESULT_OK, RESULT_TABLE_EMPTY, TABLE_BASE, UNCORRECTABLE_COUNT,
    Lookup, PoolModel, Write, decode, encode,
)

# keep the specification's figures apart from the model's own constants
LATENCY = 12
HOLD_OFF = 16
FILL_ROWS = 256

KEY_LIMIT = 1 << 88
ACTION_LIMIT = 1 << 32


def random_entry(generator):
    return generator.randrange(KEY_LIMIT), generator.randrange(1, ACTION_LIMIT)


def started_model(num_slices=8):
    model = PoolModel(num_slices)
    model.step()
    model.step()
    return model


def start_command(model, operation, table):
    model.register_write(COMMAND, operation << 8 | table)
    while model.command_waiting:
        model.step()
    return model.accept_edge


def run_command(model, operation, table):
    start_command(model, operation, table)
    while model.register_read(COMMAND_STATUS) & 1:
        model.step()
    return model.register_read(COMMAND_STATUS)


def put(model, write, lookups=()):
    outputs = [model.step(lookups, write)]
    while not outputs[-1].write_accepted:
        outputs.append(model.step(lookups, write))
    return outputs


def settle(model, cycles=LATENCY):
    for _ in range(cycles):
        model.step()


def look_up(model, lookups):
    outputs = [model.step(lookups)]
    outputs += [model.step() for _ in range(LATENCY - 1)]
    return outputs[-1].results


def test_check_byte_positions():
    # check d0 at position 3 (c0, c1) and d119 at position 127 (c0 to c6)
    assert encode(1, 0) == 1 | 0b11 << 120 | 1 << 127
    assert encode(0, 1 << 31) == 1 << 119 | 0x7F << 120
    assert encode(0, 0) == 0
    assert decode(0) == (0, 0, False, False)


def test_round_trip():
    generator = random.Random(1)
    for _ in range(500):
        key, action = random_entry(generator)
        assert decode(encode(key, action)) == (key, action, False, False)


def test_single_error_every_bit():
    generator = random.Random(2)
    entries = [(0, 0)] + [random_entry(generator) for _ in range(4)]
    for key, action in entries:
        row = encode(key, action)
        for bit in range(128):
            assert decode(row ^ 1 << bit) == (key, action, True, False), bit


def test_double_error_detected():
    row = encode(*random_entry(random.Random(3)))
    for first, second in itertools.combinations(range(128), 2):
        _, _, corrected, uncorrectable = decode(row ^ 1 << first ^ 1 << second)
        assert uncorrectable and not corrected, (first, second)


def test_block_mapping():
    assert started_model(8).place(9) == (1, 1)
    assert started_model(4).place(29) == (1, 7)
    assert started_model(8).register_read(CONFIG) == 0x0040_4008
    assert started_model(4).register_read(CONFIG) == 0x0040_2004
    assert started_model(4).register_read(FREE_COUNT) == 32


def test_four_slice_block_registers():
    model = started_model(4)
    for _ in range(32):
        run_command(model, APPEND, 2)
    assert run_command(model, APPEND, 2) >> 8 & 3 == RESULT_NO_FREE_BLOCK
    assert model.register_read(BLOCK_BASE + 31) == 31 << 16 | 2 << 8 | LIVE
    assert model.register_read(BLOCK_BASE + 32) == 0
    assert model.register_read(BLOCK_BASE + 63) == 0


def test_allocation_order():
    model = started_model()

    # pop blocks in order and link them per table
    assert run_command(model, APPEND, 5) == 0 << 16 | RESULT_OK << 8
    assert run_command(model, APPEND, 9) == 1 << 16 | RESULT_OK << 8
    assert run_command(model, APPEND, 5) == 2 << 16 | RESULT_OK << 8
    assert model.register_read(TABLE_BASE + 5) == 2 << 16 | 2 << 8 | 0
    assert model.register_read(BLOCK_BASE + 0) == 2 << 24 | 0 << 16 | 5 << 8 | LIVE
    assert model.register_read(BLOCK_BASE + 2) >> 16 & 0x3F == 1
    assert model.register_read(FREE_COUNT) == 61

    # release the tail to the end of the free list
    assert run_command(model, RELEASE, 5) == 2 << 16 | RESULT_OK << 8
    assert model.register_read(TABLE_BASE + 5) == 1 << 16 | 0 << 8 | 0
    assert model.register_read(BLOCK_BASE + 2) & 3 == FREE
    blocks = [run_command(model, APPEND, 7) >> 16 & 0x3F for _ in range(62)]
    assert blocks == list(range(3, 64)) + [2]

    # report both errors without a change
    assert run_command(model, APPEND, 7) >> 8 & 3 == RESULT_NO_FREE_BLOCK
    assert run_command(model, RELEASE, 11) >> 8 & 3 == RESULT_TABLE_EMPTY
    assert model.register_read(FREE_COUNT) == 0


def test_release_hold_off():
    model = started_model()
    for table in range(64):
        run_command(model, APPEND, table % 8)
    assert model.register_read(FREE_COUNT) == 0

    # release block 63 (tail of table 7) and ask for it back at once
    accepted = start_command(model, RELEASE, 7)
    model.register_write(COMMAND, APPEND << 8 | 20)
    while model.edge <= accepted + HOLD_OFF:
        assert model.register_read(FREE_COUNT) == 0
        assert model.register_read(BLOCK_BASE + 63) & 3 == FREE
        assert model.command_waiting
        model.step()

    # the push lands at the sixteenth edge, the next command two edges later
    assert model.register_read(FREE_COUNT) == 1
    model.step()
    assert model.command_waiting
    model.step()
    assert model.accept_edge == accepted + HOLD_OFF + 2
    assert model.register_read(COMMAND_STATUS) == 63 << 16 | RESULT_OK << 8 | 1
    assert model.register_read(BLOCK_BASE + 63) & 3 == FILLING


def test_lookup_latency():
    model = started_model()
    run_command(model, APPEND, 3)
    key, action = random_entry(random.Random(4))
    put(model, Write(3, 0x05, key, action))
    settle(model)

    # one result, at the twelfth edge after the lookup is sampled
    lookups = [None, None, Lookup(3, 0x05, key), Lookup(4, 0x05, key)]
    outputs = [model.step(lookups)] + [model.step() for _ in range(2 * LATENCY)]
    valid = [index for index, out in enumerate(outputs) if any(r.valid for r in out.results)]
    assert valid == [LATENCY - 1]
    results = outputs[LATENCY - 1].results
    assert results[2].valid and results[2].hit and results[2].action == action
    assert results[3].valid and not results[3].hit and results[3].action == 0


def test_command_acceptance():
    model = started_model()

    # an append holds the next command through its fill and commit
    first = start_command(model, APPEND, 4)
    second = start_command(model, APPEND, 4)
    assert second == first + FILL_ROWS + 3
    while model.register_read(COMMAND_STATUS) & 1:
        model.step()

    # a release moves the tail two edges after it is accepted
    accepted = start_command(model, RELEASE, 4)
    model.register_write(COMMAND, RELEASE << 8 | 30)
    tails = []
    while model.command_waiting:
        tails.append(model.register_read(TABLE_BASE + 4) >> 8 & 0x3F)
        model.step()
    assert tails[:3] == [1, 1, 0]
    assert model.accept_edge == accepted + HOLD_OFF + 2

    # an error leaves the engine idle, so the next command follows two edges later
    error = model.accept_edge
    assert model.register_read(COMMAND_STATUS) == RESULT_TABLE_EMPTY << 8
    assert start_command(model, RELEASE, 31) == error + 2


def test_released_blocks():
    model = started_model()
    for table in (5, 5, 9):
        run_command(model, APPEND, table)

    # a released block keeps its table and ordinal, and its successor links the free list
    run_command(model, RELEASE, 5)
    assert model.register_read(BLOCK_BASE + 1) == 1 << 16 | 5 << 8 | FREE
    run_command(model, RELEASE, 9)
    assert model.register_read(BLOCK_BASE + 1) >> 24 == 2
    run_command(model, RELEASE, 5)
    assert model.register_read(BLOCK_BASE + 0) & 0xFFFF == 5 << 8 | FREE

    # an emptied table keeps its head and tail
    assert model.register_read(TABLE_BASE + 5) == 0
    assert model.register_read(TABLE_BASE + 9) == 2 << 8 | 2

    # never-used blocks leave first, then the released ones in release order
    blocks = [run_command(model, APPEND, 12) >> 16 & 0x3F for _ in range(64)]
    assert blocks == list(range(3, 64)) + [1, 2, 0]


def test_commit_visibility():
    model = started_model()
    accepted = start_command(model, APPEND, 6)
    commit = accepted + FILL_ROWS + 1

    # writes to the new ordinal are dropped until the commit edge
    while model.edge < commit - 6:
        model.step()
    first_row = model.edge - commit
    while model.edge <= commit + 6:
        row = model.edge - commit - first_row
        assert model.step((), Write(6, row, row + 1, 0x100 + row)).write_accepted
    settle(model)
    assert model.register_read(DROPPED_WRITE_COUNT) == -first_row

    kept = []
    for row in range(13):
        result = look_up(model, [Lookup(6, row, row + 1)])[0]
        kept.append(result.hit)
    assert kept == [False] * -first_row + [True] * (13 + first_row)


def test_hot_table():
    model = started_model()
    run_command(model, APPEND, 1)
    run_command(model, APPEND, 2)
    generator = random.Random(5)
    entries = {row: random_entry(generator) for row in range(10)}
    key, action = entries[0]
    put(model, Write(1, 0, key, action))
    settle(model)

    # look block 0 up in every cycle while writes arrive
    hot = [Lookup(1, 0, key)]
    outputs = put(model, Write(1, 5, *entries[5]), hot)
    outputs += put(model, Write(2, 7, *entries[7]), hot)
    outputs += [model.step(hot) for _ in range(LATENCY)]
    probe = len(outputs)
    outputs.append(model.step(hot + [Lookup(2, 7, entries[7][0])]))
    offered = 0
    for _ in range(40):
        row = 6 + offered
        outputs.append(model.step(hot, Write(1, row, *entries[row])))
        offered += outputs[-1].write_accepted
    assert offered == 3
    assert outputs[probe + LATENCY - 1].results[1].hit
    assert not outputs[-1].write_ready
    assert len(model.buffer) == 4

    # no lookup is displaced while the writes wait
    for out in outputs[LATENCY:]:
        assert out.results[0].valid and out.results[0].hit and out.results[0].action == action

    # a gap lets them land in order
    settle(model, 8)
    assert model.step().write_ready
    for row in (5, 6, 7, 8):
        result = look_up(model, [Lookup(1, row, entries[row][0])])[0]
        assert result.hit and result.action == entries[row][1]
    assert model.register_read(DROPPED_WRITE_COUNT) == 0


def test_collision():
    model = started_model()
    run_command(model, APPEND, 1)
    run_command(model, APPEND, 2)
    put(model, Write(1, 3, 11, 111))
    put(model, Write(2, 3, 22, 222))
    settle(model)

    results = look_up(model, [Lookup(1, 3, 11), Lookup(1, 3, 11), Lookup(2, 3, 22), Lookup(1, 3, 11)])
    assert results[0].hit and results[0].action == 111
    assert results[1].valid and not results[1].hit and results[1].action == 0
    assert not results[1].ecc_error
    assert results[2].hit and results[2].action == 222
    assert results[3].valid and not results[3].hit
    assert model.register_read(COLLISION_COUNT) == 2


def test_error_injection():
    model = started_model()
    run_command(model, APPEND, 1)

    # flip key bits 0 and 1, then action bits 88 and 90
    put(model, Write(1, 0, 0x1234, 0x55, inject=1))
    put(model, Write(1, 1, 0x1234, 0x55, inject=2))
    model.register_write(INJECT_POSITION, 90 << 8 | 88)
    put(model, Write(1, 2, 0x1234, 0x55, inject=2))
    put(model, Write(1, 3, 0x1234, 0, inject=1))
    settle(model)

    results = [look_up(model, [Lookup(1, row, 0x1234)])[0] for row in range(4)]
    assert results[0].hit and results[0].action == 0x55 and not results[0].ecc_error
    for result in results[1:3]:
        assert result.valid and not result.hit and result.action == 0 and result.ecc_error
    assert not results[3].hit and not results[3].ecc_error
    assert model.register_read(CORRECTED_COUNT) == 2
    assert model.register_read(UNCORRECTABLE_COUNT) == 2
    assert model.register_read(LAST_UNCORRECTABLE) == 1 << 31 | 0 << 16 | 2

    model.register_write(CORRECTED_COUNT, 0)
    assert model.register_read(CORRECTED_COUNT) == 0


def test_core_reset():
    model = started_model()
    run_command(model, APPEND, 1)
    put(model, Write(1, 0, 7, 70))
    settle(model)

    # pull rst_n low so the core's reset rises at edge 2
    outputs = [model.step([Lookup(1, 0, 7)]) for _ in range(LATENCY)]
    outputs.append(model.step([Lookup(1, 0, 7)], rst_n=False))
    assert outputs[-1].write_ready
    outputs.append(model.step([Lookup(1, 0, 7)], Write(1, 1, 8, 80), rst_n=False))
    assert outputs[-1].write_accepted and not outputs[-1].write_ready
    assert outputs[-1].results[0].valid
    for _ in range(4):
        out = model.step([Lookup(1, 0, 7)], Write(1, 1, 8, 80), rst_n=False)
        assert not out.write_ready and not out.write_accepted and not out.results[0].valid

    # release rst_n and take requests again from edge 3
    assert not model.step(rst_n=True).write_ready
    assert model.step(rst_n=True).write_ready
    assert model.register_read(FREE_COUNT) == 64
    outputs = [model.step([Lookup(1, 0, 7)], Write(1, 1, 8, 80))]
    assert outputs[0].write_accepted
    outputs += [model.step() for _ in range(LATENCY)]
    assert [out.results[0].valid for out in outputs] == [False] * 11 + [True, False]
    assert model.register_read(DROPPED_WRITE_COUNT) == 1


def test_write_order_within_block():
    model = started_model()
    run_command(model, APPEND, 1)
    hot = [Lookup(1, 9, 0)]
    put(model, Write(1, 4, 40, 400), hot)
    put(model, Write(1, 4, 40, 401), hot)
    settle(model, 4)
    settle(model)
    result = look_up(model, [Lookup(1, 4, 40)])[0]
    assert result.hit and result.action == 401


def test_write_ready_counts_departures():
    model = started_model()
    run_command(model, APPEND, 1)

    # fill the buffer behind a block that is read in every cycle
    hot = [Lookup(1, 9, 0)]
    for row in range(4):
        put(model, Write(1, row, row, 1), hot)
    assert not model.step(hot).write_ready

    # ready rises at the edge at which the first write leaves
    while len(model.buffer) == 4:
        out = model.step()
        assert out.write_ready == (len(model.buffer) < 4)
    assert len(model.buffer) == 3


@pytest.mark.parametrize("inject", [0, 3])
def test_inject_none(inject):
    model = started_model()
    run_command(model, APPEND, 1)
    put(model, Write(1, 0, 5, 50, inject=inject))
    settle(model)
    assert look_up(model, [Lookup(1, 0, 5)])[0].hit
    assert model.register_read(CORRECTED_COUNT) == 0
