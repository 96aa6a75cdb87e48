"""Reference model of the line and table format of the specification."""

from dataclasses import dataclass, field
from typing import NamedTuple, Optional, Sequence

TABLE_LOG = 9
TABLE_SIZE = 1 << TABLE_LOG
LINE_BYTES = 64
BEAT_BYTES = 32
STEP = (TABLE_SIZE >> 1) + (TABLE_SIZE >> 3) + 3
STATES = 4

TABLE_BASE = 0x1000
SET_SPAN = 0x800


class Entry(NamedTuple):
    symbol: int
    nbits: int
    baseline: int


class LineTooLong(ValueError):
    pass


# normalization

def normalize(counts: Sequence[int]) -> list:
    """Scale raw symbol counts (256 values) to normalized counts adding up to 512.

    Every symbol with a count above 0 gets at least 1.
    """
    if len(counts) != 256:
        raise ValueError("counts must have 256 entries")
    total = sum(counts)
    used = [s for s in range(256) if counts[s] > 0]
    if not used:
        raise ValueError("no symbol has a count")

    norm = [0] * 256
    for s in used:
        norm[s] = max(1, (counts[s] * TABLE_SIZE + total // 2) // total)

    # settle the rounding on the symbols that can best take it
    surplus = sum(norm) - TABLE_SIZE
    while surplus != 0:
        if surplus > 0:
            s = max((s for s in used if norm[s] > 1), key=lambda s: (norm[s], -s))
            norm[s] -= 1
            surplus -= 1
        else:
            s = max(used, key=lambda s: (counts[s] / norm[s], -s))
            norm[s] += 1
            surplus += 1
    return norm


# table build

def spread(norm: Sequence[int]) -> list:
    """Symbol held by each of the 512 states."""
    check_normalized(norm)
    holder = [0] * TABLE_SIZE
    position = 0
    for s in range(256):
        for _ in range(norm[s]):
            holder[position] = s
            position = (position + STEP) % TABLE_SIZE
    return holder


def check_normalized(norm: Sequence[int]) -> None:
    if len(norm) != 256:
        raise ValueError("normalized counts must have 256 entries")
    if any(n < 0 for n in norm) or sum(norm) != TABLE_SIZE:
        raise ValueError("normalized counts must be at least 0 and add up to 512")


def build_table(norm: Sequence[int]) -> list:
    """Decode table (512 Entry) of a table set from normalized counts."""
    holder = spread(norm)
    next_x = list(norm)
    table = []
    for u in range(TABLE_SIZE):
        s = holder[u]
        x = next_x[s]
        next_x[s] += 1
        nbits = TABLE_LOG - (x.bit_length() - 1)
        baseline = (x << nbits) - TABLE_SIZE
        table.append(Entry(s, nbits, baseline))
    return table


def table_from_counts(counts: Sequence[int]) -> list:
    return build_table(normalize(counts))


# bit stream

class BitWriter:
    def __init__(self):
        self.value = 0
        self.size = 0

    def write(self, value: int, nbits: int) -> None:
        if value >> nbits:
            raise ValueError("field wider than its bit count")
        self.value |= value << self.size
        self.size += nbits

    def finish(self) -> bytes:
        value = self.value | (1 << self.size)
        length = self.size // 8 + 1
        return value.to_bytes(length, "little")


# encoder

def encode_map(table: Sequence[Entry]) -> dict:
    """For each symbol, the state reached from each next state (None where no interval covers it)."""
    targets = {}
    for u, e in enumerate(table):
        row = targets.setdefault(e.symbol, [None] * TABLE_SIZE)
        low = e.baseline
        for x in range(low, low + (1 << e.nbits)):
            if x >= TABLE_SIZE:
                raise ValueError("entry %d reaches past state 511" % u)
            if row[x] is not None:
                raise ValueError("entries %d and %d of symbol %d overlap" % (row[x], u, e.symbol))
            row[x] = u
    return targets


def encode_line(data: bytes, table: Sequence[Entry], start_states: Sequence[int] = (0, 0, 0, 0),
                targets: Optional[dict] = None, allow_long: bool = False) -> bytes:
    """Compress a 64-byte line.

    start_states are the states left after the last symbol decodes (any 0 to
    511). targets is encode_map(table), passed in to save rebuilding it.
    Raises LineTooLong if the stream exceeds 64 bytes and allow_long is false.
    """
    if len(data) != LINE_BYTES:
        raise ValueError("a line is 64 bytes")
    if targets is None:
        targets = encode_map(table)
    states = list(start_states)
    if len(states) != STATES or any(not 0 <= x < TABLE_SIZE for x in states):
        raise ValueError("four start states of 0 to 511")

    writer = BitWriter()
    for i in range(LINE_BYTES - 1, -1, -1):
        k = i % STATES
        row = targets.get(data[i])
        u = row[states[k]] if row else None
        if u is None:
            raise ValueError("symbol %d at byte %d cannot be coded with this table" % (data[i], i))
        e = table[u]
        writer.write(states[k] - e.baseline, e.nbits)
        states[k] = u
    for k in range(STATES - 1, -1, -1):
        writer.write(states[k], TABLE_LOG)

    stream = writer.finish()
    if len(stream) > LINE_BYTES and not allow_long:
        raise LineTooLong("stream of %d bytes" % len(stream))
    return stream


# SEC-DED

DATA_BITS = 21
CODE_BITS = 27
CHECK_POSITIONS = (1, 2, 4, 8, 16)
DATA_POSITIONS = tuple(p for p in range(1, CODE_BITS) if p not in CHECK_POSITIONS)

NO_ERROR = "none"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"


def pack_entry(e: Entry) -> int:
    """21 data bits of an entry, also the APB table write word."""
    return (e.symbol & 0xFF) | (e.nbits & 0xF) << 8 | (e.baseline & 0x1FF) << 12


def unpack_entry(d: int) -> Entry:
    return Entry(d & 0xFF, (d >> 8) & 0xF, (d >> 12) & 0x1FF)


def secded_encode(d: int) -> int:
    """27-bit codeword of 21 data bits."""
    c = 0
    for i, p in enumerate(DATA_POSITIONS):
        if (d >> i) & 1:
            c |= 1 << p
    for j, p in enumerate(CHECK_POSITIONS):
        parity = 0
        for q in DATA_POSITIONS:
            if (q >> j) & 1:
                parity ^= (c >> q) & 1
        c |= parity << p
    c |= (bin(c).count("1") & 1)
    return c


def secded_decode(c: int) -> tuple:
    """(data, outcome, syndrome) of a read codeword; bits 31 to 27 are ignored.

    An uncorrectable codeword gives its data bits as read.
    """
    c &= (1 << CODE_BITS) - 1
    syndrome = 0
    for p in range(1, CODE_BITS):
        if (c >> p) & 1:
            syndrome ^= p
    parity = bin(c).count("1") & 1

    if parity == 0 and syndrome == 0:
        outcome = NO_ERROR
    elif parity == 1 and syndrome < CODE_BITS:
        outcome = CORRECTED
        c ^= 1 << syndrome
    else:
        outcome = UNCORRECTABLE

    d = 0
    for i, p in enumerate(DATA_POSITIONS):
        d |= ((c >> p) & 1) << i
    return d, outcome, syndrome


def stored_codewords(table: Sequence[Entry], flip: int = 0) -> list:
    """Codewords held in the macros after writing a set with ECC_FLIP set to flip."""
    return [secded_encode(pack_entry(e)) ^ (flip & ((1 << CODE_BITS) - 1)) for e in table]


# APB table load

def table_write_words(table: Sequence[Entry]) -> list:
    return [pack_entry(e) for e in table]


def table_address(table_set: int, index: int) -> int:
    return TABLE_BASE + table_set * SET_SPAN + 4 * index


# decoder

@dataclass
class DecodeResult:
    data: bytes
    missing_marker: bool = False
    run_out: bool = False
    left_over: bool = False
    nbits_above_9: bool = False
    length_error: bool = False
    uncorrectable: bool = False
    corrected_reads: int = 0
    uncorrectable_reads: int = 0
    entries_read: list = field(default_factory=list)
    corrected_bytes: list = field(default_factory=list)

    @property
    def stream_err(self) -> bool:
        return self.missing_marker or self.run_out or self.left_over or self.nbits_above_9 or self.length_error

    @property
    def err(self) -> bool:
        return self.stream_err or self.uncorrectable


def decode_line(stream: bytes, table: Sequence, length: Optional[int] = None) -> DecodeResult:
    """Decode a compressed line.

    table holds 512 Entry, or 512 stored codewords (int) that are checked and
    corrected on every read. length is in_len and defaults to len(stream).
    The data of a line with err is not defined by the specification; the
    model's continuation after a fault is its own (see the tests).
    """
    if length is None:
        length = len(stream)
    result = DecodeResult(data=b"")
    if not 1 <= length <= LINE_BYTES:
        result.length_error = True
    used = min(max(length, 1), LINE_BYTES)
    line = bytes(stream[:used]).ljust(used, b"\0")
    value = int.from_bytes(line, "little")

    last = line[used - 1]
    if last == 0:
        result.missing_marker = True
        pos = 8 * (used - 1)
    else:
        pos = 8 * (used - 1) + last.bit_length() - 1

    def read(k):
        nonlocal pos
        if k > pos:
            result.run_out = True
        low = pos - k
        if low >= 0:
            bits = (value >> low) & ((1 << k) - 1)
        else:
            bits = (value << -low) & ((1 << k) - 1)
        pos = low
        return bits

    def entry(u):
        result.entries_read.append(u)
        item = table[u]
        if isinstance(item, Entry):
            return item
        d, outcome, _ = secded_decode(item)
        if outcome == CORRECTED:
            result.corrected_reads += 1
            result.corrected_bytes.append(len(result.entries_read) - 1)
        elif outcome == UNCORRECTABLE:
            result.uncorrectable_reads += 1
            result.uncorrectable = True
        return unpack_entry(d)

    states = [read(TABLE_LOG) for _ in range(STATES)]
    out = bytearray(LINE_BYTES)
    for i in range(LINE_BYTES):
        k = i % STATES
        e = entry(states[k])
        out[i] = e.symbol
        if e.nbits > TABLE_LOG:
            result.nbits_above_9 = True
        states[k] = (e.baseline + read(e.nbits)) % TABLE_SIZE
    if pos > 0:
        result.left_over = True
    result.data = bytes(out)
    return result


# corrected-read count

def corrected_steps(result: DecodeResult) -> int:
    """What one line adds to ECC_COUNT: the steps with a corrected read.

    Step j reads the entries of bytes 2j and 2j + 1 in one cycle, and the lane
    reports one flag for both, so a step counts once however many of its two
    entries are corrected.
    """
    return len({i // 2 for i in result.corrected_bytes})


# header checks at the input

def header_error(length: int, beats: int) -> bool:
    """Length faults found on the first beat: the line is released with err."""
    if not 1 <= length <= LINE_BYTES:
        return True
    return (beats == 1) != (length <= BEAT_BYTES)


def line_beats(stream: bytes, fill: int = 0) -> list:
    """in_data words of a compressed line: one beat up to 32 bytes, else two."""
    count = 1 if len(stream) <= BEAT_BYTES else 2
    padded = bytes(stream).ljust(count * BEAT_BYTES, bytes([fill]))
    return [int.from_bytes(padded[b * BEAT_BYTES:(b + 1) * BEAT_BYTES], "little") for b in range(count)]


def output_beats(data: bytes) -> list:
    """outN_data of the two output beats of a decoded line."""
    return [int.from_bytes(data[b * BEAT_BYTES:(b + 1) * BEAT_BYTES], "little") for b in range(2)]
