"""Cycle model of the Saffron-DBG clk_sys pipeline, from the observed bus to halt and trace."""

MASK32 = 0xFFFF_FFFF
MASK48 = (1 << 48) - 1

N_ADDR_CMP = 12
N_DATA_CMP = 4
WINDOW_BASE = 0xE004_0000
IDCODE = 0x2000_0001
BUFFER_WORDS = 1536
SYNC_INTERVAL = 64
STAGING_BYTES = 32
REFERENCE_DELAY = 3

# REGISTER ADDRESSES
ID = 0x00
CTRL = 0x01
STATUS = 0x02
CLEAR = 0x03
TRACE_PTR = 0x04
POST_COUNT = 0x05
VECTOR_BASE = 0x06
SW_TRIGGER = 0x07
MBIST_STATUS = 0x08
TS_LOW = 0x26
TS_HIGH = 0x27


def MBIST_FAIL(j):
    return 0x09 + j


def ROUTE(o):
    return 0x10 + o


def EVT(e):
    return 0x18 + e


def CNT_CTRL(c):
    return 0x1C + c


def CNT_LIMIT(c):
    return 0x1E + c


def SEQ(s):
    return 0x20 + s


def CNT_VALUE(c):
    return 0x24 + c


def ACMP_VALUE(k):
    return 0x40 + 4 * k


def ACMP_MASK(k):
    return 0x41 + 4 * k


def ACMP_CTRL(k):
    return 0x42 + 4 * k


def DCMP_VALUE(j):
    return 0x70 + 4 * j


def DCMP_MASK(j):
    return 0x71 + 4 * j


def DCMP_CTRL(j):
    return 0x72 + 4 * j


# CTRL BITS
DEBUG_EN = 1 << 0
TRACE_EN = 1 << 1
PROG_TRACE = 1 << 2
DATA_TRACE = 1 << 3
TS_EN = 1 << 4

# COMPARATOR CONTROL BITS
A_ENABLE, A_RANGE, A_FETCH, A_READ, A_WRITE = 1, 2, 4, 8, 16
D_ENABLE, D_READ, D_WRITE, D_USER, D_PRIV, D_LINK = 1, 8, 16, 32, 64, 128

# MATRIX OUTPUTS
OUT_HALT, OUT_DMA, OUT_TIMER, OUT_START, OUT_STOP, OUT_SEQ_RESET, OUT_CNT_CLEAR, OUT_FLAG = range(8)

# TRACE STATES
OFF, ON, POST, FLUSH, STOPPED = range(5)

# OWNERS
OWNER_IDLE, OWNER_TRACE, OWNER_READOUT, OWNER_MBIST = range(4)

# STATUS BITS
ST_HOST_ABORT = 1 << 16
ST_CPU_ABORT = 1 << 17
ST_START_DROPPED = 1 << 18
ST_TRACE_OVERFLOW = 1 << 19
ST_FLAG = 1 << 20
ST_MBIST_DONE = 1 << 21


def _register_table(n_addr=N_ADDR_CMP):
    """Writable bits and reset value of every read-write register."""
    table = {
        CTRL: (0x1F, 0),
        POST_COUNT: (0xFFFF, 0),
        VECTOR_BASE: (0xFFFF_FC00, 0),
    }
    for o in range(8):
        table[ROUTE(o)] = (0xFF, 0)
    for e in range(4):
        table[EVT(e)] = (MASK32, 0)
    for c in range(2):
        table[CNT_CTRL(c)] = (0x13, 0)
        table[CNT_LIMIT(c)] = (MASK32, 0)
    for s in range(4):
        table[SEQ(s)] = (0x3737, 0)
    for k in range(n_addr):
        table[ACMP_VALUE(k)] = (MASK32, 0)
        table[ACMP_MASK(k)] = (MASK32, MASK32)
        table[ACMP_CTRL(k)] = (0x1F, 0)
    for j in range(N_DATA_CMP):
        table[DCMP_VALUE(j)] = (MASK32, 0)
        table[DCMP_MASK(j)] = (MASK32, MASK32)
        table[DCMP_CTRL(j)] = (0xFFF, 0)
    return table


RW_REGISTERS = _register_table()
RO_REGISTERS = [ID, STATUS, TRACE_PTR, MBIST_STATUS] + [MBIST_FAIL(j) for j in range(6)] + \
    [CNT_VALUE(0), CNT_VALUE(1), TS_LOW, TS_HIGH]
WO_REGISTERS = [CLEAR, SW_TRIGGER]
ID_VALUE = N_ADDR_CMP | (N_DATA_CMP << 8) | ((IDCODE >> 28) << 16)


def register_exists(address):
    return address in RW_REGISTERS or address in RO_REGISTERS or address in WO_REGISTERS


def reset_registers():
    return {address: reset for address, (_, reset) in RW_REGISTERS.items()}


def write_register(registers, address, value):
    mask = RW_REGISTERS[address][0]
    registers[address] = value & mask


# BUS TRANSFERS

class Transfer:
    """One AHB-Lite transfer as the master issues it, with the slave's wait states."""

    def __init__(self, addr, write=0, size=2, prot=0b0011, wdata=0, rdata=0, waits=0,
                 gap=0, htrans=2, burst=0, lock=0, resp=0):
        self.addr = addr & MASK32
        self.write = write
        self.size = size
        self.prot = prot
        self.wdata = wdata & MASK32
        self.rdata = rdata & MASK32
        self.waits = waits
        self.gap = gap
        self.htrans = htrans
        self.burst = burst
        self.lock = lock
        self.resp = resp

    @property
    def is_fetch(self):
        return (self.prot & 1) == 0

    @property
    def kind(self):
        if self.is_fetch:
            return "fetch"
        return "write" if self.write else "read"

    @property
    def privileged(self):
        return (self.prot >> 1) & 1

    def lane_value(self):
        data = self.wdata if self.write else self.rdata
        return lane_value(self.addr, self.size, data)

    def pack(self):
        """Stimulus line of the testbench, 160 bits."""
        word = self.addr
        word |= self.wdata << 32
        word |= self.rdata << 64
        word |= (self.size & 7) << 96
        word |= (self.burst & 7) << 100
        word |= (self.prot & 15) << 104
        word |= (self.write & 1) << 108
        word |= (self.lock & 1) << 109
        word |= (self.resp & 1) << 110
        word |= (self.htrans & 3) << 112
        word |= (self.waits & 0xFF) << 120
        word |= (self.gap & 0xFFFF) << 128
        return word


def lane_value(addr, size, data):
    if size == 0:
        lane = addr & 3
        return (data >> (8 * lane)) & 0xFF
    if size == 1:
        lane = (addr >> 1) & 1
        return (data >> (16 * lane)) & 0xFFFF
    return data & MASK32


class BusMaster:
    """The CPU as the testbench plays it: pipelined AHB-Lite, no new transfer while halted."""

    def __init__(self, transfers):
        self.transfers = list(transfers)
        self.index = 0
        self.gap_left = self.transfers[0].gap if self.transfers else 0
        self.address_phase = None
        self.data_phase = None
        self.wait_left = 0
        self.completions = []

    def done(self):
        return self.index >= len(self.transfers) and self.address_phase is None and \
            self.data_phase is None

    def drive(self, halt):
        """Bus of this cycle: returns (hready, address-phase transfer or None)."""
        hready = 1
        if self.data_phase is not None and self.wait_left > 0:
            hready = 0
        if self.address_phase is None and not halt and self.index < len(self.transfers):
            if self.gap_left > 0:
                self.gap_left -= 1
            else:
                self.address_phase = self.transfers[self.index]
                self.index += 1
                if self.index < len(self.transfers):
                    self.gap_left = self.transfers[self.index].gap
        return hready, self.address_phase

    def clock(self, hready, cycle):
        """End of the cycle: returns the transfer completed in it, or None."""
        completed = None
        if hready:
            if self.data_phase is not None:
                completed = self.data_phase
                self.completions.append((cycle, completed))
            self.data_phase = self.address_phase
            self.wait_left = self.address_phase.waits if self.address_phase is not None else 0
            self.address_phase = None
        else:
            self.wait_left -= 1
        return completed


# COMPARATORS AND TRIGGER

def address_match(registers, k, txn, n_addr=N_ADDR_CMP):
    ctrl = registers[ACMP_CTRL(k)]
    if not ctrl & A_ENABLE:
        return 0
    kind_bit = {"fetch": A_FETCH, "read": A_READ, "write": A_WRITE}[txn.kind]
    if not ctrl & kind_bit:
        return 0
    if k % 2 == 0 and ctrl & A_RANGE and k + 1 < n_addr:
        low = registers[ACMP_VALUE(k)]
        high = registers[ACMP_VALUE(k + 1)]
        return int(low <= txn.addr <= high)
    value = registers[ACMP_VALUE(k)]
    mask = registers[ACMP_MASK(k)]
    return int(((txn.addr ^ value) & mask) == 0)


def data_match_unlinked(registers, j, txn):
    ctrl = registers[DCMP_CTRL(j)]
    if not ctrl & D_ENABLE or txn.is_fetch:
        return 0
    size_field = (ctrl >> 1) & 3
    if size_field != 3 and size_field != txn.size:
        return 0
    if not ctrl & (D_WRITE if txn.write else D_READ):
        return 0
    if not ctrl & (D_PRIV if txn.privileged else D_USER):
        return 0
    value = registers[DCMP_VALUE(j)]
    mask = registers[DCMP_MASK(j)]
    return int(((txn.lane_value() ^ value) & mask) == 0)


def event_fires(registers, e, lines):
    word = registers[EVT(e)]
    or_mask = word & 0xFFFF
    and_mask = word >> 16
    if or_mask == 0 and and_mask == 0:
        return 0
    or_ok = or_mask == 0 or (lines & or_mask) != 0
    and_ok = and_mask == 0 or (lines & and_mask) == and_mask
    return int(or_ok and and_ok)


# TRACE PACKETS

def timestamp_packet(value):
    return [0x46] + [(value >> (8 * i)) & 0xFF for i in range(6)]


def branch_packet(addr, n):
    return [0x10 + n] + [(addr >> (8 * i)) & 0xFF for i in range(n)]


def data_packet(txn):
    header = 0x80 | (0x40 if txn.write else 0) | (txn.size << 4)
    value = txn.lane_value()
    return [header] + [(txn.addr >> (8 * i)) & 0xFF for i in range(4)] + \
        [(value >> (8 * i)) & 0xFF for i in range(1 << txn.size)]


def sync_packet(reference, timestamp):
    return [0x7F, 0xA5, 0x5A, 0xA5, 0x5A, 0x00] + \
        [(reference >> (8 * i)) & 0xFF for i in range(4)] + \
        [(timestamp >> (8 * i)) & 0xFF for i in range(6)]


def compression_bytes(addr, reference):
    if reference is None:
        return 4
    for n in range(1, 4):
        if (addr >> (8 * n)) == (reference >> (8 * n)):
            return n
    return 4


class Group:
    """Packets of one traced transaction, with what the checks need to know about them."""

    def __init__(self, cycle):
        self.cycle = cycle
        self.data = []
        self.timestamp_offset = None      # byte offset of the timestamp value in the group
        self.timestamp = None
        self.self_contained = True
        self.reference = None             # reference it was compressed against
        self.records = []                 # what a reader decodes from it


class Encoder:
    """Encoder state that lives across groups of one trace window."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.last_fetch = None
        self.reference = None

    def form(self, registers, txn, cycle, timestamp, start, stop):
        ctrl = registers[CTRL]
        group = Group(cycle)
        group.reference = self.reference
        content = []
        records = []
        if txn is not None and txn.is_fetch:
            branch = self.last_fetch is None or \
                txn.addr != ((self.last_fetch[0] + self.last_fetch[1]) & MASK32)
            self.last_fetch = (txn.addr, 1 << txn.size)
            if branch and ctrl & PROG_TRACE:
                n = compression_bytes(txn.addr, self.reference)
                if n < 4:
                    group.self_contained = False
                content += branch_packet(txn.addr, n)
                records.append(("branch", txn.addr))
                self.reference = txn.addr
        if txn is not None and not txn.is_fetch and not txn.write and ctrl & PROG_TRACE:
            base = registers[VECTOR_BASE]
            if base <= txn.addr < base + 1024:
                vector = (txn.addr - base) // 4
                content += [0x20, vector]
                records.append(("exception", vector))
        if txn is not None and not txn.is_fetch and ctrl & DATA_TRACE:
            content += data_packet(txn)
            records.append(("data", txn.write, txn.size, txn.addr, txn.lane_value()))
        if not content and not start and not stop:
            return None
        if start:
            group.data.append(0x60)
            group.records.append(("start",))
        if content and ctrl & TS_EN:
            group.timestamp_offset = len(group.data) + 1
            group.timestamp = timestamp
            group.data += timestamp_packet(timestamp)
            group.records.append(("timestamp", timestamp))
        group.data += content
        group.records += records
        if stop:
            group.data.append(0x61)
            group.records.append(("stop",))
        return group


class Packer:
    """Staging register, word writes, sync insertion and drops, one call per trace cycle."""

    def __init__(self, buffer):
        self.buffer = buffer
        self.reset()

    def reset(self):
        self.staging = []                 # list of (byte, kind) with kind None, "ts" or "ref"
        self.dropping = False
        self.words_since_sync = 0
        self.drop_cycles = []
        self.self_contained_until = None  # last cycle of the window after a no-fit drop
        self.held_syncs = []              # cycles of a due sync held back in FLUSH

    def cycle(self, cycle, group, flushing, reference, timestamp, overflow_flag, hold_sync=False):
        # a sync is due from the cycle after the 64th word, because the count is a register
        sync_due = self.words_since_sync >= SYNC_INTERVAL
        if sync_due and hold_sync and not flushing:
            self.held_syncs.append(cycle)

        # word write
        if len(self.staging) >= 16:
            self.buffer.write(self.staging[:16])
            self.staging = self.staging[16:]
            self.words_since_sync += 1
        elif flushing and self.staging:
            self.buffer.write(self.staging + [(0, None)] * (16 - len(self.staging)))
            self.staging = []
            self.words_since_sync += 1

        # sync
        if not flushing and not hold_sync and sync_due and len(self.staging) <= 16:
            self.staging += [(0, None)] * ((16 - len(self.staging) % 16) % 16)
            marker = len(self.staging)
            packet = sync_packet(reference if reference is not None else 0, timestamp)
            kinds = [None] * 6 + ["ref" if reference is None else None] * 4 + ["sync_ts"] * 6
            self.staging += list(zip(packet, kinds))
            self.buffer.note_sync(marker, reference, timestamp)
            self.words_since_sync = 0

        # group
        if group is None:
            return None
        needed = len(group.data) + (1 if self.dropping else 0)
        in_window = self.self_contained_until is not None and cycle <= self.self_contained_until
        if (self.dropping or in_window) and not group.self_contained:
            # refused without a reference reset, and the window is not restarted
            self.dropping = True
            return "dropped"
        if len(self.staging) + needed > STAGING_BYTES:
            self.dropping = True
            overflow_flag[0] = True
            self.drop_cycles.append(cycle)
            self.self_contained_until = cycle + REFERENCE_DELAY - 1
            return "no_room"
        if self.dropping:
            self.staging.append((0x50, None))
            self.buffer.records.append(("overflow",))
            self.dropping = False
        kinds = [None] * len(group.data)
        if group.timestamp_offset is not None:
            for i in range(6):
                kinds[group.timestamp_offset + i] = "ts"
        base = len(self.staging)
        self.staging += list(zip(group.data, kinds))
        if group.timestamp_offset is not None:
            self.buffer.note_timestamp(base + group.timestamp_offset, group.timestamp)
        self.buffer.records += group.records
        return "appended"

    def empty(self):
        return not self.staging


class TraceBuffer:
    """Words written since the arm, with the byte kinds that the bench must treat apart."""

    def __init__(self):
        self.words = {}                   # index -> (list of 16 (byte, kind), serial)
        self.serial = 0                   # every word ever written, across arms
        self.index_of = {}
        self.fields = []                  # (serial, byte offset, kind, value)
        self.records = []
        self.reset()

    def reset(self):
        self.pointer = 0
        self.wrapped = 0
        self.written = 0
        self._pending = []                # fields still in staging: (staging offset, kind, value)

    def write(self, word):
        self.words[self.pointer] = (list(word), self.serial)
        self.index_of[self.serial] = self.pointer
        for offset, kind, value in self._pending:
            if offset < 16:
                self.fields.append((self.serial, offset, kind, value))
        self._pending = [(o - 16, k, v) for o, k, v in self._pending if o >= 16]
        self.serial += 1
        self.written += 1
        self.pointer += 1
        if self.pointer == BUFFER_WORDS:
            self.pointer = 0
            self.wrapped = 1

    def note_timestamp(self, staging_offset, value):
        self._pending.append((staging_offset, "ts", value))

    def note_sync(self, staging_offset, reference, timestamp):
        self._pending.append((staging_offset + 10, "sync_ts", timestamp))

    def word_value(self, index):
        if index not in self.words:
            return 0, 0
        word, _ = self.words[index]
        value = 0
        care = 0
        for i, (byte, kind) in enumerate(word):
            value |= byte << (8 * i)
            if kind is None:
                care |= 1 << i
        return value, care

    def live_fields(self):
        """Timestamp fields whose bytes all still stand in the buffer: (index, offset, kind, value)."""
        live = []
        for serial, offset, kind, value in self.fields:
            first = self.index_of[serial]
            if self.words[first][1] != serial:
                continue
            if offset + 6 > 16:
                if serial + 1 not in self.index_of:
                    continue
                second = self.index_of[serial + 1]
                if self.words[second][1] != serial + 1:
                    continue
            live.append((first, offset, kind, value))
        return live

    def stream(self):
        """Bytes of the buffer in write order from the oldest word."""
        order = list(range(self.pointer, BUFFER_WORDS)) + list(range(self.pointer)) \
            if self.wrapped else list(range(self.pointer))
        data = []
        for index in order:
            data += [byte for byte, _ in self.words[index][0]]
        return data


# PIPELINE

class Pipeline:
    """The clk_sys domain from capture to the buffer, with debug enabled and registers static.

    Cycle 0 is the first cycle of the stimulus. The timestamp reads `timestamp_base + cycle`.
    """

    def __init__(self, registers, n_addr=N_ADDR_CMP, timestamp_base=0, trace_armed=None):
        self.r = dict(registers)
        self.n_addr = n_addr
        self.timestamp_base = timestamp_base
        self.captured = None
        self.delay = [None, None, None]
        self.address_matches = 0
        self.data_matches_raw = 0
        self.events = 0
        self.terminal = [0, 0]
        self.entered_s3 = 0
        self.state = 0
        self.count = [0, 0]
        self.outputs = [0] * 8
        self.flag = 0
        self.software_trigger = 0
        self.encoder = Encoder()
        self.buffer = TraceBuffer()
        self.packer = Packer(self.buffer)
        self.overflow = [False]
        self.start_dropped = False
        self.owner = OWNER_IDLE
        self.trace = OFF
        self.post_left = 0
        self.start_pending = False
        self.invalidate_at = []
        self.groups = []
        self.start_cycle = None
        self.stop_cycle = None
        self.end_cycle = None
        if trace_armed is None:
            trace_armed = bool(self.r[CTRL] & TRACE_EN)
        self.trace_en = trace_armed
        if self.trace_en and self.r[ROUTE(OUT_START)] == 0:
            self._start(-1)

    def rearm(self, ctrl):
        """CTRL written with TRACE_EN cleared and then set again, while the bus is idle."""
        self.r[CTRL] = ctrl
        self.trace = OFF
        self.owner = OWNER_IDLE
        self.trace_en = bool(ctrl & TRACE_EN)
        self.buffer.reset()
        self.packer.reset()
        self.invalidate_at = []
        self.start_pending = False
        if self.trace_en and self.r[ROUTE(OUT_START)] == 0:
            self._start(-1)

    def _start(self, cycle):
        if self.owner != OWNER_IDLE:
            self.start_dropped = True
            return False
        self.trace = ON
        self.owner = OWNER_TRACE
        self.start_pending = True
        self.encoder.reset()
        self.start_cycle = cycle
        return True

    def lines(self):
        """Match lines of this cycle, with the data comparator links applied."""
        lines = self.address_matches
        for j in range(N_DATA_CMP):
            if not (self.data_matches_raw >> j) & 1:
                continue
            ctrl = self.r[DCMP_CTRL(j)]
            if ctrl & D_LINK:
                index = (ctrl >> 8) & 0xF
                if index >= self.n_addr or not (self.address_matches >> index) & 1:
                    continue
            lines |= 1 << (12 + j)
        return lines

    def clock(self, cycle, completed):
        """Advance over the edge at the end of `cycle`, with the transaction completed in it."""
        r = self.r

        # matrix, edge 4
        inputs = self.events | (self.terminal[0] << 4) | (self.terminal[1] << 5) | \
            (self.entered_s3 << 6) | (self.software_trigger << 7)
        fire = [int((r[ROUTE(o)] & inputs) != 0) for o in range(8)]
        next_outputs = [self.outputs[o] | fire[o] for o in range(3)] + fire[3:]

        # events, counters, sequencer, edge 3
        lines = self.lines()
        events = 0
        for e in range(4):
            events |= event_fires(r, e, lines) << e
        next_terminal = [0, 0]
        next_count = list(self.count)
        for c in range(2):
            ctrl = r[CNT_CTRL(c)]
            if self.outputs[OUT_CNT_CLEAR]:
                next_count[c] = 0
                continue
            if ctrl & 0x10 and (events >> (ctrl & 3)) & 1:
                limit = r[CNT_LIMIT(c)]
                if limit != 0 and ((self.count[c] + 1) & MASK32) == limit:
                    next_terminal[c] = 1
                    next_count[c] = 0
                else:
                    next_count[c] = (self.count[c] + 1) & MASK32
        sources = [(events >> 0) & 1, (events >> 1) & 1, (events >> 2) & 1, (events >> 3) & 1,
                   self.terminal[0], self.terminal[1], 0, 0]
        seq = r[SEQ(self.state)]
        next_state = self.state
        if sources[seq & 7]:
            next_state = (seq >> 4) & 3
        elif sources[(seq >> 8) & 7]:
            next_state = (seq >> 12) & 3
        if self.outputs[OUT_SEQ_RESET]:
            next_state = 0
        next_entered = int(next_state == 3 and self.state != 3)

        # comparator match registers, edge 2
        next_address = 0
        next_data = 0
        if self.captured is not None:
            for k in range(self.n_addr):
                next_address |= address_match(r, k, self.captured, self.n_addr) << k
            for j in range(N_DATA_CMP):
                next_data |= data_match_unlinked(r, j, self.captured) << j

        # trace at E1, edge 5
        self._trace_edge(cycle, fire[OUT_STOP])

        # shift everything
        if self.outputs[OUT_FLAG]:
            self.flag = 1
        self.outputs = next_outputs
        self.events = events
        self.terminal = next_terminal
        self.count = next_count
        self.state = next_state
        self.entered_s3 = next_entered
        self.address_matches = next_address
        self.data_matches_raw = next_data
        self.delay = [self.captured] + self.delay[:2]
        self.captured = completed
        self.software_trigger = 0

    def _trace_edge(self, cycle, next_stop_mark=0):
        txn = self.delay[2]
        start_mark = self.outputs[OUT_START]
        stop_mark = self.outputs[OUT_STOP]
        form_cycle = cycle + 1
        traced = False
        start_here = False
        stop_here = False
        before = self.trace
        if before == OFF and self.trace_en and start_mark:
            start_here = self._start(cycle)
        if self.trace == ON:
            traced = True
            if stop_mark:
                stop_here = True
                self.stop_cycle = cycle
                if self.r[POST_COUNT] == 0:
                    self.trace = FLUSH
                else:
                    self.trace = POST
                    self.post_left = self.r[POST_COUNT]
        elif self.trace == POST and before == POST:
            traced = True
            self.post_left -= 1
            if self.post_left == 0:
                self.trace = FLUSH

        group = None
        if traced:
            for drop in self.invalidate_at:
                if drop + REFERENCE_DELAY <= form_cycle:
                    self.encoder.reference = None
            self.invalidate_at = [d for d in self.invalidate_at if d + REFERENCE_DELAY > form_cycle]
            timestamp = (self.timestamp_base + form_cycle) & MASK48
            group = self.encoder.form(self.r, txn, form_cycle, timestamp,
                                      self.start_pending, stop_here)
            if group is not None:
                self.start_pending = False
                self.groups.append(group)
        elif start_here:
            self.start_pending = True

        # packer, same cycle as the group
        # The packer decides on a group two cycles after E1, so FLUSH has already begun there
        # for the last two groups of the trace. A due sync is held back for them.
        if before in (ON, POST, FLUSH) or self.trace in (ON, POST, FLUSH):
            flushing = before == FLUSH
            ending = self.trace in (FLUSH, STOPPED) or \
                (self.trace == POST and self.post_left == 1) or \
                (self.trace == ON and next_stop_mark and self.r[POST_COUNT] == 0)
            reference = self.encoder.reference if group is None else group.reference
            result = self.packer.cycle(form_cycle, group, flushing, reference,
                                       (self.timestamp_base + form_cycle) & MASK48, self.overflow,
                                       hold_sync=ending)
            if group is not None:
                group.result = result
                if result == "no_room":
                    self.invalidate_at.append(form_cycle)
            if before == FLUSH and self.packer.empty():
                self.trace = STOPPED
                self.owner = OWNER_IDLE
                self.end_cycle = form_cycle

    def status(self):
        value = self.owner | (self.trace << 2) | (self.state << 5)
        value |= self.outputs[0] << 7 | self.outputs[1] << 8 | self.outputs[2] << 9
        if self.start_dropped:
            value |= ST_START_DROPPED
        if self.overflow[0]:
            value |= ST_TRACE_OVERFLOW
        if self.flag or self.outputs[OUT_FLAG]:
            value |= ST_FLAG
        return value


def run(registers, transfers, cycles, n_addr=N_ADDR_CMP, extra=None):
    """Simulate `cycles` cycles of stimulus; returns the pipeline and the per-cycle outputs."""
    pipe = Pipeline(registers, n_addr)
    master = BusMaster(transfers)
    outputs = []
    for cycle in range(cycles):
        halt = pipe.outputs[OUT_HALT]
        outputs.append(pipe.outputs[OUT_HALT] | pipe.outputs[OUT_DMA] << 1 |
                       pipe.outputs[OUT_TIMER] << 2)
        hready, _ = master.drive(halt)
        completed = master.clock(hready, cycle)
        if extra is not None:
            extra(pipe, cycle)
        pipe.clock(cycle, completed)
    return pipe, master, outputs
