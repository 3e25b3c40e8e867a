# Adularia-MPA reference model

from collections import deque
from dataclasses import dataclass

LOCAL_BLOCKS = 8
TABLES = 64
ROWS = 256
PORTS = 4
LATENCY = 12
HOLD_OFF = 16
NEW_TAIL_EDGE = 2
BUFFER_DEPTH = 4
COUNTER_MAX = 0xFFFF_FFFF

KEY_BITS = 88
ACTION_BITS = 32
DATA_BITS = KEY_BITS + ACTION_BITS
KEY_MASK = (1 << KEY_BITS) - 1
ACTION_MASK = (1 << ACTION_BITS) - 1
DATA_MASK = (1 << DATA_BITS) - 1

FREE = 0
FILLING = 1
LIVE = 2

APPEND = 0
RELEASE = 1

RESULT_OK = 0
RESULT_NO_FREE_BLOCK = 1
RESULT_TABLE_EMPTY = 2

ID = 0x0000
CONFIG = 0x0001
COMMAND = 0x0002
COMMAND_STATUS = 0x0003
FREE_COUNT = 0x0004
INJECT_POSITION = 0x0006
CORRECTED_COUNT = 0x0010
UNCORRECTABLE_COUNT = 0x0011
LAST_UNCORRECTABLE = 0x0012
COLLISION_COUNT = 0x0013
DROPPED_WRITE_COUNT = 0x0014
TABLE_BASE = 0x0100
BLOCK_BASE = 0x0200

ID_VALUE = 0x4D50_4101
INJECT_RESET = 0x0000_0100
COUNTERS = (CORRECTED_COUNT, UNCORRECTABLE_COUNT, COLLISION_COUNT, DROPPED_WRITE_COUNT)

# place check bits at powers of two and data bits in the other positions
DATA_POSITIONS = [position for position in range(1, 128) if position & (position - 1)]
DATA_INDEX = {position: index for index, position in enumerate(DATA_POSITIONS)}
CHECK_MASKS = [
    sum(1 << index for index, position in enumerate(DATA_POSITIONS) if position >> bit & 1)
    for bit in range(7)
]


def parity(value):
    return value.bit_count() & 1


def check_bits(data):
    return sum(parity(data & mask) << bit for bit, mask in enumerate(CHECK_MASKS))


def encode(key, action):
    data = (action & ACTION_MASK) << KEY_BITS | key & KEY_MASK
    check = check_bits(data)
    overall = parity(data) ^ parity(check)
    return overall << 127 | check << DATA_BITS | data


def decode(row):
    data = row & DATA_MASK
    syndrome = check_bits(data) ^ (row >> DATA_BITS & 0x7F)
    corrected = False
    uncorrectable = False

    # correct a single error, which shows as odd overall parity
    if parity(row):
        corrected = True
        if syndrome in DATA_INDEX:
            data ^= 1 << DATA_INDEX[syndrome]
    elif syndrome:
        uncorrectable = True

    return data & KEY_MASK, data >> KEY_BITS, corrected, uncorrectable


def saturate(value):
    return min(value, COUNTER_MAX)


@dataclass(frozen=True)
class Lookup:
    table: int
    row: int
    key: int


@dataclass(frozen=True)
class Write:
    table: int
    row: int
    key: int
    action: int
    inject: int = 0


@dataclass(frozen=True)
class Result:
    valid: bool = False
    hit: bool = False
    action: int = 0
    ecc_error: bool = False


@dataclass(frozen=True)
class Outputs:
    results: tuple
    write_ready: bool
    write_accepted: bool


IDLE_RESULTS = (Result(),) * PORTS
UNTRANSLATED = -1


@dataclass
class BufferedWrite:
    table: int
    row: int
    data: int
    block: object = UNTRANSLATED


@dataclass
class Engine:
    kind: str
    block: int
    table: int
    count: int = 0


class PoolModel:
    def __init__(self, num_slices=8):
        self.num_slices = num_slices
        self.blocks = LOCAL_BLOCKS * num_slices
        self.memory = [[0] * ROWS for _ in range(self.blocks)]
        self.pending_command = None
        self.prepared = False
        self.edge = 0
        self.accept_edge = None

        # start in reset, as if the pin were low at power-up
        self.pin_sample = False
        self.reset = True
        self.write_ready = False
        self.clear_core()

    def place(self, block):
        return block % self.num_slices, block // self.num_slices

    def clear_core(self):
        self.state = [FREE] * self.blocks
        self.block_table = [0] * self.blocks
        self.ordinal = [0] * self.blocks
        self.successor = [0] * self.blocks
        self.head = [0] * TABLES
        self.tail = [0] * TABLES
        self.length = [0] * TABLES
        self.live = {}
        self.free_list = deque(range(self.blocks))
        self.fresh_next = 0
        self.engine = None
        self.prepared = False
        self.last_command = 0
        self.last_result = RESULT_OK
        self.last_block = 0
        self.inject_position = INJECT_RESET
        self.corrected_count = 0
        self.uncorrectable_count = 0
        self.collision_count = 0
        self.dropped_write_count = 0
        self.last_uncorrectable = 0
        self.buffer = []
        self.input_stage = [None] * PORTS
        self.translate_stage = [None] * PORTS
        self.result_stages = deque([IDLE_RESULTS] * (LATENCY - 2))

    def translate(self, table, row):
        return self.live.get((table, row >> 8))

    # clock one rising edge and return the outputs driven after it
    def step(self, lookups=(), write=None, rst_n=True):
        lookups = list(lookups) + [None] * (PORTS - len(lookups))
        accepted = write is not None and self.write_ready
        reset_next = not self.pin_sample

        if self.reset:
            self.clear_core()
        else:
            self.clock_core(lookups, write if accepted else None)

        # Count the writes that stay after this edge, with the one just accepted and without
        # those that issued or dropped. The reset that rises at this edge forces ready low.
        self.write_ready = not reset_next and len(self.buffer) < BUFFER_DEPTH
        self.reset = reset_next
        self.pin_sample = rst_n
        self.edge += 1
        return Outputs(self.result_stages[-1], self.write_ready, accepted)

    def clock_core(self, lookups, write):
        engine_idle = self.engine is None

        # serve the lookups at TX
        read_blocks = {entry[1] for entry in self.translate_stage if entry and entry[1] is not None}
        results = self.serve(self.translate_stage)

        # give the lane to zero-fill first, then to a buffered write
        zero_fill = self.engine is not None and self.engine.kind == "fill"
        if zero_fill:
            self.memory[self.engine.block][self.engine.count] = 0
        self.issue_writes(zero_fill, read_blocks)

        # translate at TM against the descriptors before this edge
        self.translate_stage = [
            (lookup, self.translate(lookup.table, lookup.row)) if lookup else None
            for lookup in self.input_stage
        ]
        for entry in self.buffer:
            entry.block = self.translate(entry.table, entry.row)

        # register the new requests
        self.input_stage = lookups
        if write is not None:
            self.buffer.append(BufferedWrite(write.table, write.row, self.encode_write(write)))

        self.step_engine(engine_idle)
        self.result_stages.appendleft(results)
        self.result_stages.pop()

    def serve(self, entries):
        results = list(IDLE_RESULTS)
        served = set()
        logged = False

        for port, entry in enumerate(entries):
            if entry is None:
                continue
            lookup, block = entry
            if block is None:
                results[port] = Result(valid=True)
                continue
            if block in served:
                self.collision_count = saturate(self.collision_count + 1)
                results[port] = Result(valid=True)
                continue
            served.add(block)

            row_in_block = lookup.row & 0xFF
            key, action, corrected, uncorrectable = decode(self.memory[block][row_in_block])
            if corrected:
                self.corrected_count = saturate(self.corrected_count + 1)
            if uncorrectable:
                self.uncorrectable_count = saturate(self.uncorrectable_count + 1)
                if not logged:
                    self.last_uncorrectable = 1 << 31 | block << 16 | row_in_block
                    logged = True

            hit = not uncorrectable and key == lookup.key and action != 0
            results[port] = Result(True, hit, action if hit else 0, uncorrectable)

        return tuple(results)

    def issue_writes(self, zero_fill, read_blocks):
        kept = []
        issued = False
        waiting_blocks = set()

        for entry in self.buffer:
            if entry.block is UNTRANSLATED:
                kept.append(entry)
                continue
            if entry.block is None:
                self.dropped_write_count = saturate(self.dropped_write_count + 1)
                continue
            blocked = zero_fill or issued or entry.block in read_blocks or entry.block in waiting_blocks
            if not blocked:
                self.memory[entry.block][entry.row & 0xFF] = entry.data
                issued = True
                continue
            waiting_blocks.add(entry.block)
            kept.append(entry)

        self.buffer = kept

    def encode_write(self, write):
        row = encode(write.key, write.action)
        first = self.inject_position & 0x7F
        second = self.inject_position >> 8 & 0x7F
        if write.inject in (1, 2):
            row ^= 1 << first
        if write.inject == 2:
            row ^= 1 << second
        return row

    def step_engine(self, engine_idle):
        engine = self.engine

        # Read the commanded table in one idle cycle and accept in the next
        if engine_idle:
            if self.pending_command is not None and self.prepared:
                self.accept_command(*self.pending_command)
                self.pending_command = None
                self.prepared = False
            else:
                self.prepared = self.pending_command is not None
        elif engine.kind == "fill":
            engine.count += 1
            if engine.count == ROWS:
                engine.kind = "commit"
        elif engine.kind == "commit":
            self.commit(engine.block, engine.table)
            self.engine = None
        elif engine.kind == "hold":
            engine.count -= 1
            if engine.count == HOLD_OFF - NEW_TAIL_EDGE and self.length[engine.table]:
                self.tail[engine.table] = self.live[(engine.table, self.length[engine.table] - 1)]
            if engine.count == 0:
                self.push_free(engine.block)
                self.engine = None

    # Link a released block after the last released block still on the free list
    def push_free(self, block):
        if self.free_list and self.free_list[-1] < self.fresh_next:
            self.successor[self.free_list[-1]] = block
        self.free_list.append(block)

    def pop_free(self):
        block = self.free_list.popleft()
        self.fresh_next = max(self.fresh_next, block + 1)
        return block

    def accept_command(self, operation, table):
        self.last_command = operation << 8 | table
        self.accept_edge = self.edge
        self.last_block = 0

        if operation == APPEND:
            if not self.free_list:
                self.last_result = RESULT_NO_FREE_BLOCK
                return
            block = self.pop_free()
            self.state[block] = FILLING
            self.block_table[block] = table
            self.ordinal[block] = self.length[table]
            self.engine = Engine("fill", block, table)
        else:
            if self.length[table] == 0:
                self.last_result = RESULT_TABLE_EMPTY
                return
            # free the tail now and move the table's tail later, during the hold-off
            block = self.tail[table]
            self.state[block] = FREE
            del self.live[(table, self.ordinal[block])]
            self.length[table] -= 1
            self.engine = Engine("hold", block, table, HOLD_OFF)

        self.last_result = RESULT_OK
        self.last_block = block

    def commit(self, block, table):
        if self.length[table] == 0:
            self.head[table] = block
        else:
            self.successor[self.tail[table]] = block
        self.tail[table] = block
        self.length[table] += 1
        self.state[block] = LIVE
        self.live[(table, self.ordinal[block])] = block

    # Register transfers are modelled at the command level. The delay of the crossing
    # between clocks and the hold of blocked after a core reset are left out.
    @property
    def command_waiting(self):
        return self.pending_command is not None

    def cancel_command(self):
        self.pending_command = None
        self.prepared = False

    def register_write(self, address, value):
        if address == COMMAND:
            if self.pending_command is not None:
                raise RuntimeError("a command transfer is already waiting")
            self.pending_command = (value >> 8 & 1, value & 0x3F)
        elif address == INJECT_POSITION:
            self.inject_position = value & 0x7F7F
        elif address == CORRECTED_COUNT:
            self.corrected_count = 0
        elif address == UNCORRECTABLE_COUNT:
            self.uncorrectable_count = 0
        elif address == COLLISION_COUNT:
            self.collision_count = 0
        elif address == DROPPED_WRITE_COUNT:
            self.dropped_write_count = 0

    def register_read(self, address):
        if address == ID:
            return ID_VALUE
        if address == CONFIG:
            return TABLES << 16 | self.blocks << 8 | self.num_slices
        if address == COMMAND:
            return self.last_command
        if address == COMMAND_STATUS:
            busy = self.engine is not None
            return self.last_block << 16 | self.last_result << 8 | busy
        if address == FREE_COUNT:
            return len(self.free_list)
        if address == INJECT_POSITION:
            return self.inject_position
        if address == CORRECTED_COUNT:
            return self.corrected_count
        if address == UNCORRECTABLE_COUNT:
            return self.uncorrectable_count
        if address == LAST_UNCORRECTABLE:
            return self.last_uncorrectable
        if address == COLLISION_COUNT:
            return self.collision_count
        if address == DROPPED_WRITE_COUNT:
            return self.dropped_write_count
        if TABLE_BASE <= address < TABLE_BASE + TABLES:
            table = address - TABLE_BASE
            return self.length[table] << 16 | self.tail[table] << 8 | self.head[table]
        if BLOCK_BASE <= address < BLOCK_BASE + self.blocks:
            block = address - BLOCK_BASE
            return (self.successor[block] << 24 | self.ordinal[block] << 16
                    | self.block_table[block] << 8 | self.state[block])
        return 0
