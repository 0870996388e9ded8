# =============================================================================
# skinkor_model.py  Skinkor-OAM reference model
# =============================================================================

NUM_BANKS = 2
PATHS = 1024
INSERT_ENTRIES = 16
NS_PER_SECOND = 1_000_000_000

SYNC_CONTROL = 0b10
TYPE_OAM = 0x4B
TYPE_IDLE = 0x1E
O_CODE = 0xC
IDLE_BLOCK = (TYPE_IDLE << 2) | SYNC_CONTROL

ONE_DM, DMM, DMR1, DMR2 = 1, 2, 3, 4
EVENT_KIND = {ONE_DM: 0, DMM: 1, DMR1: 2, DMR2: 3}

RESULT_TWO_WAY = 1
RESULT_ONE_WAY = 2

COUNT_LIMIT = 65_535
RELEASE_CYCLES = 65_536
JUMP_LIMIT_NS = 8
CROSSING_NINTHS = 48


# -----------------------------------------------------------------------------
# Integer helpers
# -----------------------------------------------------------------------------

def mask(width):
    return (1 << width) - 1


def to_signed(value, width):
    value &= mask(width)
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, width):
    limit = (1 << (width - 1)) - 1
    if value > limit:
        return limit, True
    if value < -limit:
        return -limit, True
    return value, False


# -----------------------------------------------------------------------------
# Bank mapping
# -----------------------------------------------------------------------------

def bank_rows(num_banks=NUM_BANKS):
    return PATHS // num_banks


def bank_of(path, num_banks=NUM_BANKS):
    return path % num_banks


def row_of(path, num_banks=NUM_BANKS):
    return path // num_banks


def path_of(bank, row, num_banks=NUM_BANKS):
    return row * num_banks + bank


def sram_location(row, num_banks=NUM_BANKS):
    """(SRAM of the bank's set, address) of a row; 256 rows per SRAM, interleaved on the low row bit."""
    srams = bank_rows(num_banks) // 256
    return row % srams, row // srams


# -----------------------------------------------------------------------------
# Blocks
# -----------------------------------------------------------------------------

def build_oam_block(message_type, value):
    return ((value & mask(48)) << 18) | (O_CODE << 14) | ((message_type & 0xF) << 10) \
        | (TYPE_OAM << 2) | SYNC_CONTROL


def parse_block(block):
    """Returns (message_type, value) for an OAM delay block, else None."""
    if block & 0x3 != SYNC_CONTROL or (block >> 2) & 0xFF != TYPE_OAM:
        return None
    if (block >> 14) & 0xF != O_CODE:
        return None
    message_type = (block >> 10) & 0xF
    if message_type not in (ONE_DM, DMM, DMR1, DMR2):
        return None
    return message_type, (block >> 18) & mask(48)


# -----------------------------------------------------------------------------
# Stamps and differences
# -----------------------------------------------------------------------------

def stamp(seconds, nanoseconds, ninths, position):
    """Rounds cycle time plus position ninths to {seconds[15:0], ns}."""
    total = nanoseconds * 9 + ninths + position
    rounded = (total + 4) // 9
    seconds += rounded // NS_PER_SECOND
    rounded %= NS_PER_SECOND
    return ((seconds & 0xFFFF) << 32) | rounded


def stamp_low(value):
    return value & mask(40)


def time_difference(later, earlier, width):
    """later - earlier on 40-bit {seconds[7:0], ns} stamps; returns (value, saturated)."""
    seconds = to_signed(((later >> 32) & 0xFF) - ((earlier >> 32) & 0xFF), 8)
    limit = (1 << (width - 1)) - 1
    if seconds not in (-1, 0, 1):
        return (limit if seconds > 0 else -limit), True
    exact = seconds * NS_PER_SECOND + (later & mask(32)) - (earlier & mask(32))
    return saturate(exact, width)


# -----------------------------------------------------------------------------
# Core time
# -----------------------------------------------------------------------------

class CoreTime:
    def __init__(self):
        self.reset_core()

    def reset_core(self):
        self.seconds = 0
        self.nanoseconds = 0
        self.ninths = 0
        self.locked = False
        self.jumps = 0

    def reset_tod(self):
        self.locked = False

    def total_ninths(self):
        return (self.seconds * NS_PER_SECOND + self.nanoseconds) * 9 + self.ninths

    def set_total_ninths(self, total):
        self.ninths = total % 9
        nanoseconds = total // 9
        self.seconds = (nanoseconds // NS_PER_SECOND) & mask(48)
        self.nanoseconds = nanoseconds % NS_PER_SECOND

    def advance(self, cycles=1):
        self.set_total_ninths(self.total_ninths() + 8 * cycles)

    def sample(self, tod_seconds, tod_nanoseconds):
        """Applies one time-of-day sample at its core arrival; returns True on a jump."""
        target = (tod_seconds * NS_PER_SECOND + tod_nanoseconds) * 9 + CROSSING_NINTHS
        if not self.locked:
            self.set_total_ninths(target)
            self.locked = True
            return False
        if abs(target - self.total_ninths()) > JUMP_LIMIT_NS * 9:
            self.set_total_ninths(target)
            self.jumps = min(self.jumps + 1, mask(32))
            return True
        return False

    def stamp(self, position):
        return stamp(self.seconds, self.nanoseconds, self.ninths, position)


# -----------------------------------------------------------------------------
# Rx extraction
# -----------------------------------------------------------------------------

class Event:
    def __init__(self, kind, path, tag=0, a=0, b=0):
        self.kind = kind
        self.path = path
        self.tag = tag
        self.a = a
        self.b = b

    def __repr__(self):
        return f"Event({self.kind}, {self.path}, {self.tag}, {self.a:#x}, {self.b:#x})"


def make_event(message_type, value, path, rx_stamp):
    receive = stamp_low(rx_stamp)
    if message_type == ONE_DM:
        delay, saturated = time_difference(receive, stamp_low(value), 24)
        return Event(0, path, 0, (delay & mask(24)) | (int(saturated) << 24), 0)
    if message_type == DMM:
        return Event(1, path, 0, stamp_low(value), receive)
    tag = (value >> 40) & 0xFF
    if message_type == DMR1:
        difference, _ = time_difference(receive, stamp_low(value), 30)
        return Event(2, path, tag, difference & mask(30), 0)
    return Event(3, path, tag, stamp_low(value), 0)


def rx_extract(blocks, paths, valids, core_time, events_enable):
    """One cycle of eight positions; returns (out_blocks, events)."""
    out_blocks = []
    events = []
    for position in range(8):
        parsed = parse_block(blocks[position])
        if parsed is None:
            out_blocks.append(blocks[position])
            continue
        out_blocks.append(IDLE_BLOCK)
        if valids[position] and events_enable:
            message_type, value = parsed
            events.append(make_event(message_type, value, paths[position],
                                     core_time.stamp(position)))
    return out_blocks, events


# -----------------------------------------------------------------------------
# Event queue
# -----------------------------------------------------------------------------

class EventQueue:
    DEPTH = 16

    def __init__(self, bank, num_banks=NUM_BANKS):
        self.bank = bank
        self.num_banks = num_banks
        self.entries = []
        self.drops = 0

    def reset(self):
        self.entries = []

    def write_cycle(self, events):
        """Takes the bank's events in lane order; returns the number dropped."""
        dropped = 0
        for event in events:
            if bank_of(event.path, self.num_banks) != self.bank:
                continue
            if len(self.entries) < self.DEPTH:
                self.entries.append(event)
            else:
                dropped += 1
        self.drops = min(self.drops + dropped, mask(32))
        return dropped

    def pop(self):
        return self.entries.pop(0) if self.entries else None


# -----------------------------------------------------------------------------
# Result records
# -----------------------------------------------------------------------------

def encode_result(kind, path, delay, saturated, variation=0):
    return (kind << 60) | ((path & 0x3FF) << 50) | (int(delay < 0) << 49) \
        | (int(saturated) << 48) | ((variation & mask(24)) << 24) | (delay & mask(24))


def decode_result(record):
    return {
        "type": record >> 60,
        "path": (record >> 50) & 0x3FF,
        "negative": (record >> 49) & 1,
        "saturated": (record >> 48) & 1,
        "variation": to_signed(record >> 24, 24),
        "delay": to_signed(record, 24),
    }


# -----------------------------------------------------------------------------
# Rows
# -----------------------------------------------------------------------------

MIN_SWEEP = 0x7FFFFF
MAX_SWEEP = -0x7FFFFF


class RowA:
    def __init__(self):
        self.reply_t1 = 0
        self.reply_t2 = 0
        self.reply_tag = 0
        self.reply_pending = False
        self.assembly = 0
        self.assembly_tag = 0
        self.assembly_valid = False

    def pack(self):
        return (self.reply_t1 & mask(40)) | ((self.reply_t2 & mask(40)) << 40) \
            | (self.reply_tag << 80) | (int(self.reply_pending) << 88) \
            | ((self.assembly & mask(30)) << 89) | (self.assembly_tag << 119) \
            | (int(self.assembly_valid) << 127)


class RowB:
    def __init__(self):
        self.minimum = MIN_SWEEP
        self.maximum = MAX_SWEEP
        self.last = 0
        self.sum = 0
        self.count = 0

    def pack(self):
        return (self.minimum & mask(24)) | ((self.maximum & mask(24)) << 24) \
            | ((self.last & mask(24)) << 48) | ((self.sum & mask(40)) << 72) \
            | (self.count << 112)

    def field(self, index):
        """Register view of one field; fields 0 to 5."""
        values = [self.minimum, self.maximum, self.last, self.sum & mask(32),
                  to_signed(self.sum >> 32, 8), self.count]
        return values[index] & mask(32)

    def update(self, delay):
        """Applies one two-way delay; returns the variation."""
        variation = 0 if self.count == 0 else saturate(delay - self.last, 24)[0]
        self.minimum = min(self.minimum, delay)
        self.maximum = max(self.maximum, delay)
        self.last = delay
        if self.count < COUNT_LIMIT:
            self.sum += delay
            self.count += 1
        return variation


class RowC:
    def __init__(self):
        self.enable = False
        self.one_way = False
        self.exponent = 0
        self.phase = 0
        self.request_pending = False

    def write(self, data):
        self.enable = bool(data & 1)
        self.one_way = bool((data >> 1) & 1)
        self.exponent = (data >> 2) & 0xF
        self.phase = (data >> 6) & 0xFFFF

    def read(self):
        return int(self.enable) | (int(self.one_way) << 1) | (self.exponent << 2) \
            | (self.phase << 6) | (int(self.request_pending) << 22)


# -----------------------------------------------------------------------------
# Insert buffer
# -----------------------------------------------------------------------------

class Entry:
    def __init__(self, path, message, grant_cycle, t1=0, t2=0, tag=0):
        self.path = path
        self.message = message
        self.grant_cycle = grant_cycle
        self.t1 = t1
        self.t2 = t2
        self.tag = tag


class InsertBuffer:
    def __init__(self, num_banks=NUM_BANKS):
        self.num_banks = num_banks
        self.entries_per_bank = INSERT_ENTRIES // num_banks
        self.reset()

    def reset(self):
        self.entries = [None] * INSERT_ENTRIES
        self.stale = [False] * PATHS
        self.missed = 0

    def choose(self, path):
        first = bank_of(path, self.num_banks) * self.entries_per_bank
        own = range(first, first + self.entries_per_bank)
        if any(self.entries[e] is not None and self.entries[e].path == path for e in own):
            return None
        allowed = [own[-1]] if self.stale[path] else list(own)
        for index in allowed:
            if self.entries[index] is None:
                return index
        return None

    def allocate_cycle(self, bank_request, scheduler_request, cycle):
        """One bank's cycle; requests are Entry or None. Returns (bank_entry, scheduler_entry)."""
        if bank_request is not None:
            index = self.choose(bank_request.path)
            if index is not None:
                bank_request.grant_cycle = cycle
                self.entries[index] = bank_request
            return index, None
        if scheduler_request is not None:
            index = self.choose(scheduler_request.path)
            if index is not None:
                scheduler_request.grant_cycle = cycle
                self.entries[index] = scheduler_request
            return None, index
        return None, None

    def complete(self, index):
        path = self.entries[index].path
        self.entries[index] = None
        self.stale[path] = False

    def expire(self, cycle):
        released = 0
        for index, entry in enumerate(self.entries):
            if entry is not None and cycle - entry.grant_cycle >= RELEASE_CYCLES:
                self.entries[index] = None
                self.stale[entry.path] = True
                released += 1
        self.missed = min(self.missed + released, mask(32))
        return released


def reply_blocks(entry, t3):
    """DMR-1 and DMR-2 blocks of a reply entry sent with Tx stamp t3."""
    dmr1 = build_oam_block(DMR1, (entry.tag << 40) | (entry.t1 & mask(40)))
    residence, _ = time_difference(stamp_low(t3), entry.t2, 40)
    dmr2 = build_oam_block(DMR2, (entry.tag << 40) | (residence & mask(40)))
    return dmr1, dmr2


# -----------------------------------------------------------------------------
# Scheduler
# -----------------------------------------------------------------------------

def request_due(row_c, tick):
    if not row_c.enable:
        return False
    period_mask = (1 << row_c.exponent) - 1
    return row_c.request_pending or ((tick & 0xFFFF) ^ row_c.phase) & period_mask == 0


def scheduler_write_back(row_c, due, granted):
    row_c.request_pending = bool(row_c.enable and due and not granted)


class PendingReplyFlops:
    def __init__(self, rows):
        self.flops = [False] * rows

    def cycle(self, set_row=None, clear_row=None):
        if clear_row is not None:
            self.flops[clear_row] = False
        if set_row is not None:
            self.flops[set_row] = True


# -----------------------------------------------------------------------------
# Context bank
# -----------------------------------------------------------------------------

class ContextBank:
    def __init__(self, bank, insert_buffer):
        self.bank = bank
        self.insert_buffer = insert_buffer
        self.num_banks = insert_buffer.num_banks
        self.rows = bank_rows(self.num_banks)
        self.pending_replies = PendingReplyFlops(self.rows)
        self.results = []
        self.tag_mismatches = 0
        self.negative_delays = 0
        self.sweep()

    def sweep(self):
        self.rows_a = [RowA() for _ in range(self.rows)]
        self.rows_b = [RowB() for _ in range(self.rows)]

    def path(self, row):
        return path_of(self.bank, row, self.num_banks)

    def row(self, path):
        return row_of(path, self.num_banks)

    def count_negative(self, delay):
        if delay < 0:
            self.negative_delays = min(self.negative_delays + 1, mask(32))

    def allocate_reply(self, row, cycle):
        row_a = self.rows_a[row]
        request = Entry(self.path(row), "reply", cycle, row_a.reply_t1, row_a.reply_t2,
                        row_a.reply_tag)
        index, _ = self.insert_buffer.allocate_cycle(request, None, cycle)
        row_a.reply_pending = index is None
        if index is None:
            self.pending_replies.cycle(set_row=row)
        return index

    def operate(self, event, cycle=0):
        """Applies one queue event; returns the result record or None."""
        row = self.row(event.path)
        row_a = self.rows_a[row]
        if event.kind == 0:
            delay = to_signed(event.a, 24)
            self.count_negative(delay)
            record = encode_result(RESULT_ONE_WAY, event.path, delay, (event.a >> 24) & 1)
            self.results.append(record)
            return record
        if event.kind == 1:
            row_a.reply_t1 = event.a & mask(40)
            row_a.reply_t2 = event.b & mask(40)
            row_a.reply_tag = (row_a.reply_tag + 1) & 0xFF
            self.allocate_reply(row, cycle)
            return None
        if event.kind == 2:
            row_a.assembly = to_signed(event.a, 30)
            row_a.assembly_tag = event.tag
            row_a.assembly_valid = True
            return None
        if not row_a.assembly_valid or row_a.assembly_tag != event.tag:
            self.tag_mismatches = min(self.tag_mismatches + 1, mask(32))
            return None
        delay, saturated = saturate(row_a.assembly - to_signed(event.a, 40), 24)
        row_a.assembly_valid = False
        variation = self.rows_b[row].update(delay)
        self.count_negative(delay)
        record = encode_result(RESULT_TWO_WAY, event.path, delay, saturated, variation)
        self.results.append(record)
        return record

    def reply_fetch(self, row, cycle=0):
        if not self.rows_a[row].reply_pending:
            return None
        return self.allocate_reply(row, cycle)

    def stats_read(self, row, field):
        return self.rows_b[row].field(field)

    def stats_clear(self, row):
        self.rows_b[row] = RowB()
        return 0


# -----------------------------------------------------------------------------
# Ring words
# -----------------------------------------------------------------------------

OP_READ, OP_WRITE = 1, 2
OP_READ_RESPONSE, OP_WRITE_RESPONSE, OP_ERROR = 8, 9, 10


def encode_ring(hops, operation, address, data):
    return ((hops & 0xFF) << 56) | ((operation & 0xF) << 52) \
        | ((address & mask(20)) << 32) | (data & mask(32))


def decode_ring(word):
    return (word >> 56) & 0xFF, (word >> 52) & 0xF, (word >> 32) & mask(20), word & mask(32)


def ring_forward(word):
    """Ring out word for an arriving word, or None when the request is for this node."""
    hops, operation, address, data = decode_ring(word)
    if operation in (OP_READ, OP_WRITE):
        if hops == 0:
            return None
        return encode_ring(hops - 1, operation, address, data)
    return word


# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

ID_VALUE = 0x534B4F41
COUNTER_NAMES = ["event_drops_0", "event_drops_1", "event_drops_2", "event_drops_3",
                 "result_drops", "missed_tx", "tag_mismatches", "neg_delays",
                 "tod_jumps", "ring_overlaps", "oam_received", "oam_sent"]


class Registers:
    def __init__(self, num_banks=NUM_BANKS):
        self.num_banks = num_banks
        self.core_in_reset = False
        self.sweep_busy = False
        self.time_locked = False
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.config = [RowC() for _ in range(1024)]
        self.stats = [RowB() for _ in range(1024)]

    def count(self, name, amount=1):
        self.counters[name] = min(self.counters[name] + amount, mask(32))

    def reset_core(self):
        overlaps = self.counters["ring_overlaps"]
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.counters["ring_overlaps"] = overlaps
        self.config = [RowC() for _ in range(1024)]
        self.stats = [RowB() for _ in range(1024)]
        self.time_locked = False

    def reset_ring(self):
        self.counters["ring_overlaps"] = 0

    def access(self, operation, address, data=0):
        """Returns (response operation, data)."""
        error = (OP_ERROR, 0)
        if self.core_in_reset or operation not in (OP_READ, OP_WRITE):
            return error
        write = operation == OP_WRITE
        reply = OP_WRITE_RESPONSE if write else OP_READ_RESPONSE
        if address == 0x00000:
            return (reply, 0 if write else ID_VALUE)
        if address == 0x00001:
            status = int(self.sweep_busy) | (int(self.time_locked) << 1) | (self.num_banks << 4)
            return (reply, 0 if write else status)
        if address == 0x00002:
            if write:
                self.counters = {name: 0 for name in COUNTER_NAMES}
            return (reply, 0)
        if 0x00010 <= address <= 0x0001B:
            return (reply, 0 if write else self.counters[COUNTER_NAMES[address - 0x10]])
        if 0x01000 <= address < 0x01400:
            row = self.config[address - 0x01000]
            if write:
                row.write(data)
                return (reply, 0)
            return (reply, row.read())
        if 0x02000 <= address < 0x04000 and (address & 7) <= 5:
            path = (address - 0x02000) >> 3
            if write:
                self.stats[path] = RowB()
                return (reply, 0)
            return (reply, self.stats[path].field(address & 7))
        return error


# -----------------------------------------------------------------------------
# Reset effects
# -----------------------------------------------------------------------------

RESET_EFFECTS = {
    "core": "queues and insert buffer empty, counters zero, time unlocked, sweep of A B C",
    "half": "result FIFO emptied, records arriving in reset dropped and counted",
    "tod": "held sample discarded, next sample loaded as at lock",
    "ring": "ring node cleared, configuration and core counters kept",
}


def stats_tuple(row_b):
    return (row_b.minimum, row_b.maximum, row_b.last, row_b.sum, row_b.count)
