"""Alstonite-DMC reference model at the host port."""

from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1
OKAY = 0
SLVERR = 2
INCR = 1
BEAT_BYTES = 8
UNIT_BYTES = 32


def fill_pattern(beat_addr):
    """Device content of an 8-byte beat that was never written (beat_addr is addr[27:3])."""
    return ((beat_addr * 0x9E3779B97F4A7C15) & MASK64) ^ 0x0123456789ABCDEF


def merge_bytes(old, new, strobe):
    """Bytes of new where the strobe bit is set, of old elsewhere."""
    result = old
    for byte in range(8):
        if strobe >> byte & 1:
            shift = byte * 8
            result = (result & ~(0xFF << shift) & MASK64) | (new & (0xFF << shift))
    return result


def dram_address(bank, row, col, beat=0):
    """Byte address of a beat: column unit in addr[10:5], bank in addr[13:11], row in addr[27:14]."""
    return (row << 14) | (bank << 11) | (col << 5) | (beat << 3)


@dataclass
class Transaction:
    """One AXI4 burst as the host issues it."""

    write: bool
    id: int
    addr: int
    len: int
    size: int = 3
    burst: int = INCR
    qos: int = 0
    dep: int = 0
    delay: int = 0
    data: list = field(default_factory=list)
    strobes: list = field(default_factory=list)

    @property
    def beats(self):
        return self.len + 1

    @property
    def error(self):
        """Only 8-byte INCR bursts reach the device, every other one is answered with SLVERR."""
        return self.size != 3 or self.burst != INCR

    @property
    def response(self):
        return SLVERR if self.error else OKAY

    @property
    def critical(self):
        return bool(self.qos >> 3 & 1)

    @property
    def deadline_select(self):
        return self.qos & 7

    def beat_address(self, beat):
        """addr[31:28] are ignored and addr[2:0] is taken as 0."""
        return ((self.addr & 0x0FFFFFFF) >> 3) + beat

    def beat_addresses(self):
        return [self.beat_address(beat) for beat in range(self.beats)]

    def units(self):
        """The 32-byte service units of the burst as (row, bank, col), in address order."""
        if self.error:
            return []
        seen = []
        for beat_addr in self.beat_addresses():
            byte_addr = beat_addr << 3
            unit = (byte_addr >> 14 & 0x3FFF, byte_addr >> 11 & 7, byte_addr >> 5 & 0x3F)
            if unit not in seen:
                seen.append(unit)
        return seen

    def crosses_4k(self):
        start = self.addr & ~7
        return (start >> 12) != ((start + self.beats * BEAT_BYTES - 1) >> 12)


class DmcModel:
    """Memory contents as the host sees them, with byte strobes and the response rules."""

    def __init__(self):
        self.memory = {}

    def peek(self, beat_addr):
        return self.memory.get(beat_addr, fill_pattern(beat_addr))

    def write(self, txn):
        """Apply a write in full, as once its B has been received. Returns BRESP."""
        if not txn.error:
            for beat, beat_addr in enumerate(txn.beat_addresses()):
                self.memory[beat_addr] = merge_bytes(self.peek(beat_addr), txn.data[beat], txn.strobes[beat])
        return txn.response

    def read(self, txn):
        """RRESP and data of every beat of a read that no write in flight overlaps."""
        if txn.error:
            return txn.response, [0] * txn.beats
        return txn.response, [self.peek(beat_addr) for beat_addr in txn.beat_addresses()]


def overlaps(first, second):
    """Whether two bursts touch a common beat; bursts answered with SLVERR touch nothing."""
    if first.error or second.error:
        return False
    a = set(first.beat_addresses())
    return any(beat_addr in a for beat_addr in second.beat_addresses())


def conflicts(first, second):
    return (first.write or second.write) and overlaps(first, second)


def per_id_order_ok(txns, issued, completed):
    """Whether the reads (or writes) of every ID complete in the order of their AR (or AW).

    issued and completed are lists of indices into txns, in handshake order and in order of the last R beat
    or the B response. Across IDs the order is free.
    """
    def by_id(order):
        lanes = {}
        for index in order:
            lanes.setdefault(txns[index].id, []).append(index)
        return lanes

    return by_id(issued) == by_id(completed)


class Schedule:
    """Transactions in issue order with their dependencies, and the read results they determine.

    A transaction waits until every transaction with a lower index than its dep has finished (R last beat or
    B). A read is determined when each overlapping write either finished before it was issued or was issued
    after it finished. The generator keeps at most one overlapping write racing a read; such a read returns,
    beat by beat, the data from before or from after that write.
    """

    EXACT = 0
    EITHER = 1

    def __init__(self):
        self.txns = []
        self.model = DmcModel()
        self.history = {}
        self.expected = []

    def last_conflict(self, txn, skip=None):
        for index in range(len(self.txns) - 1, -1, -1):
            if index != skip and conflicts(self.txns[index], txn):
                return index
        return -1

    def add(self, txn, race=False, same_id_order=False):
        """Append a transaction. dep is set here unless the caller allows a race or relies on per-ID order."""
        index = len(self.txns)
        racing = -1
        last = self.last_conflict(txn)
        if race and not txn.write and last >= 0 and self.txns[last].write:
            racing = last
            last = self.last_conflict(txn, skip=racing)
        if same_id_order and txn.write and last >= 0:
            previous = self.txns[last]
            if previous.write and previous.id == txn.id and self.last_conflict(txn, skip=last) < 0:
                last = -1
        txn.dep = max(txn.dep, last + 1)
        self.txns.append(txn)

        if txn.write:
            if not txn.error:
                for beat_addr in txn.beat_addresses():
                    self.history.setdefault(beat_addr, []).append((index, None))
            self.model.write(txn)
            if not txn.error:
                for beat_addr in txn.beat_addresses():
                    self.history[beat_addr][-1] = (index, self.model.peek(beat_addr))
            self.expected.append(None)
            return index

        response, data = self.model.read(txn)
        if racing < 0:
            self.expected.append((response, [(self.EXACT, value, value) for value in data]))
        else:
            beats = []
            for beat_addr, value in zip(txn.beat_addresses(), data):
                before = self.value_before(beat_addr, racing)
                beats.append((self.EITHER if before != value else self.EXACT, value, before))
            self.expected.append((response, beats))
        return index

    def value_before(self, beat_addr, index):
        """A beat's content just before the write with this index was applied."""
        value = fill_pattern(beat_addr)
        for writer, after in self.history.get(beat_addr, []):
            if writer >= index:
                break
            value = after
        return value
