"""Transaction-level reference model of the brg_vcore datapath."""

from dataclasses import dataclass, field

# dsi data types
DT_VSS = 0x01
DT_HSS = 0x21
DT_EOT = 0x08
DT_NULL = 0x09
DT_BLANKING = 0x19
DT_RGB888 = 0x3E
DT_GENERIC_SHORT = 0x03
DT_GENERIC_LONG = 0x29

# data types of long packets in DSI; all others are short
LONG_TYPES = {0x09, 0x19, 0x29, 0x39, 0x0C, 0x1C, 0x2C, 0x3C, 0x0D, 0x1D, 0x3D, 0x0E, 0x1E, 0x2E, 0x3E, 0x0B}

# edp control symbols, as K code bytes
K28_0 = 0x1C
K28_2 = 0x5C
K28_5 = 0xBC
K23_7 = 0xF7
K27_7 = 0xFB
K29_7 = 0xFD
K30_7 = 0xFE

BS = K28_5
BE = K27_7
BF = K30_7
SR = K28_0
FS = K30_7
FE = K23_7
SS = K28_2
SE = K29_7

D10_2 = 0x4A
D11_6 = 0xCB

TPS2_SEQUENCE = [(1, K28_5), (0, D11_6), (1, K28_5), (0, D11_6)] + [(0, D10_2)] * 6

RB_WORDS = 512
WORD_BYTES = 16
IDLE_PERIOD_CLOCKS = 2048
SR_INTERVAL = 512


# dsi header ecc and payload crc

ECC_MASKS = [
    0xF12CB7,
    0xF2555B,
    0x749A6D,
    0xB8E38E,
    0xDF03F0,
    0xEFFC00,
]


def parity(value):
    return bin(value).count("1") & 1


def header_ecc(header24):
    return sum(parity(header24 & mask) << bit for bit, mask in enumerate(ECC_MASKS))


def crc16(data):
    crc = 0xFFFF
    for byte in data:
        for bit in range(8):
            feedback = (crc ^ (byte >> bit)) & 1
            crc >>= 1
            if feedback:
                crc ^= 0x8408
    return crc


def packet_header(data_type, vc, word0, word1):
    header = [((vc & 3) << 6) | (data_type & 0x3F), word0 & 0xFF, word1 & 0xFF]
    header24 = header[0] | (header[1] << 8) | (header[2] << 16)
    return header + [header_ecc(header24)]


def short_packet(data_type, vc=0, data0=0, data1=0):
    return packet_header(data_type, vc, data0, data1)


def eot_packet(vc=0):
    return short_packet(DT_EOT, vc, 0x0F, 0x0F)


def long_packet(data_type, payload, vc=0, crc=None):
    count = len(payload)
    checksum = crc16(payload) if crc is None else crc
    header = packet_header(data_type, vc, count & 0xFF, count >> 8)
    return header + list(payload) + [checksum & 0xFF, checksum >> 8]


def flip_header_bits(packet, bits):
    """Return the packet with header bits (0 to 31) inverted, for ECC tests."""
    damaged = list(packet)
    for bit in bits:
        damaged[bit // 8] ^= 1 << (bit % 8)
    return damaged


def check_header(header):
    """Decode a header as the receiver does: (status, header bytes)."""
    header24 = header[0] | (header[1] << 8) | (header[2] << 16)
    syndrome = header_ecc(header24) ^ (header[3] & 0x3F)
    if syndrome == 0:
        return "ok", list(header)
    for bit in range(24):
        if header_ecc(1 << bit) == syndrome:
            fixed = header24 ^ (1 << bit)
            return "single", [fixed & 0xFF, (fixed >> 8) & 0xFF, fixed >> 16, header[3]]
    if bin(syndrome).count("1") == 1:
        return "single", list(header)
    return "double", list(header)


# ppi lane distribution

def pad_burst(burst, lanes=4, trail=0x00):
    """Pad a burst to whole 16-bit words on every lane with trailing bytes."""
    unit = 2 * lanes
    padded = list(burst)
    while len(padded) % unit:
        padded.append(trail)
    return padded


def distribute(burst, lanes=4):
    """Split a padded burst into per-lane lists of 16-bit PPI words."""
    padded = pad_burst(burst, lanes)
    words = [[] for _ in range(lanes)]
    for start in range(0, len(padded), 2 * lanes):
        for lane in range(lanes):
            low = padded[start + lane]
            high = padded[start + lane + lanes]
            words[lane].append(low | (high << 8))
    return words


def merge(words):
    """Join per-lane PPI words back into the burst byte order."""
    lanes = len(words)
    burst = []
    for index in range(len(words[0])):
        burst += [words[lane][index] & 0xFF for lane in range(lanes)]
        burst += [words[lane][index] >> 8 for lane in range(lanes)]
    return burst


# host side

@dataclass
class HostLine:
    line: int
    pixels: list = None
    header_bits: tuple = ()
    crc_error: bool = False
    payload_error: int = None
    cut_after: int = None


def host_burst(entry, vss, vc=0):
    """Bytes of one line's burst: sync, optional pixels, end of transmission."""
    burst = short_packet(DT_VSS if vss else DT_HSS, vc)
    if entry.pixels is not None:
        payload = list(entry.pixels)
        crc = crc16(payload)
        if entry.crc_error:
            crc ^= 0x0101
        if entry.payload_error is not None:
            payload[entry.payload_error] ^= 0x5A
        packet = long_packet(DT_RGB888, payload, vc, crc)
        if entry.header_bits:
            packet = flip_header_bits(packet, entry.header_bits)
        burst += packet
    burst += eot_packet(vc)
    if entry.cut_after is not None:
        burst = burst[:entry.cut_after]
    return burst


# receiver and rate buffer write side

@dataclass
class LineRecord:
    frame: int
    line: int
    addr: int


@dataclass
class WriteSide:
    vc: int = 0
    words: int = 0
    frame: int = 0
    line: int = 0
    seen_vss: bool = False
    records: list = field(default_factory=list)
    memory: dict = field(default_factory=dict)
    counts: dict = field(default_factory=lambda: dict(ecc_single=0, ecc_double=0, crc_error=0))

    def take_burst(self, burst):
        """Parse one burst as pkt_parse and rb_write do, with unlimited space."""
        position = 0
        while position + 4 <= len(burst):
            status, header = check_header(burst[position:position + 4])
            if status == "double":
                self.counts["ecc_double"] += 1
                return
            if status == "single":
                self.counts["ecc_single"] += 1
            data_type = header[0] & 0x3F
            vc = header[0] >> 6
            long = data_type in LONG_TYPES
            count = header[1] | (header[2] << 8) if long else 0
            end = position + 4 + (count + 2 if long else 0)
            ours = vc == self.vc
            if ours and data_type == DT_VSS:
                self.frame ^= 1
                self.line = 0
                self.seen_vss = True
            elif ours and data_type == DT_HSS:
                self.line += 1
            elif ours and data_type == DT_RGB888 and self.seen_vss:
                payload = burst[position + 4:min(end - 2, len(burst))]
                self.write_line(payload)
                if end <= len(burst) and crc16(payload) != (burst[end - 2] | (burst[end - 1] << 8)):
                    self.counts["crc_error"] += 1
            if end > len(burst):
                return
            position = end

    def write_line(self, payload):
        self.records.append(LineRecord(self.frame, self.line, self.words % 1024))
        for start in range(0, len(payload), WORD_BYTES):
            chunk = payload[start:start + WORD_BYTES]
            self.memory[self.words % RB_WORDS] = chunk + [0] * (WORD_BYTES - len(chunk))
            self.words += 1


def gray(value):
    return value ^ (value >> 1)


def free_words(write_pointer, release_pointer):
    return RB_WORDS - ((write_pointer - release_pointer) % 1024)


# record use and frame lock

def record_for_row(queue, parity, row):
    """Apply the record rules for active row `row` of frame parity `parity`.

    Returns the record to use or None (row sent as zeros), and removes
    discarded and used records from the front of `queue`.
    """
    while queue:
        head = queue[0]
        if head.frame == parity and head.line < row:
            queue.pop(0)
            continue
        if head.frame == parity and head.line == row:
            return queue.pop(0)
        return None
    return None


def lock_ready(queue, sent_parity, v_start, written_bytes, watermark, after_clear=False):
    """Frame lock test at the end of the back porch.

    Drops records of the frame just sent and returns (locked, parity of the
    next frame). `written_bytes(record)` gives the bytes written of a line.
    """
    while queue:
        head = queue[0]
        if not after_clear and head.frame == sent_parity:
            queue.pop(0)
            continue
        if head.line < v_start:
            queue.pop(0)
            continue
        if head.line > v_start:
            return True, head.frame
        return written_bytes(head) >= watermark, head.frame
    return False, None


# link configuration

@dataclass
class LinkConfig:
    lanes: int = 4
    h_total: int = 2080
    h_start: int = 112
    h_active: int = 1920
    h_sync: int = 32
    v_total: int = 8
    v_start: int = 3
    v_active: int = 4
    v_sync: int = 1
    mvid: int = 0
    nvid: int = 0
    watermark: int = 256
    tu_valid: int = 0
    misc0: int = 0x20
    misc1: int = 0x00
    h_sync_polarity: int = 0
    v_sync_polarity: int = 0
    pattern: int = 0
    link_enable: int = 1
    dsi_enable: int = 1
    vc: int = 0
    lane_polarity: int = 0

    def lane_code(self):
        return {1: 0, 2: 1, 4: 2}[self.lanes]

    def ctrl(self):
        return (self.link_enable | (self.lane_code() << 1) | (self.pattern << 3)
                | (self.dsi_enable << 5))

    def registers(self):
        """Register bytes 0x00 to 0x3F as the ring writes them."""
        image = [0] * 64
        image[0x02] = self.ctrl()

        def put(address, value, count):
            for index in range(count):
                image[address + index] = (value >> (8 * index)) & 0xFF

        put(0x04, self.h_total, 2)
        put(0x06, self.h_start, 2)
        put(0x08, self.h_active, 2)
        put(0x0A, self.h_sync | (self.h_sync_polarity << 15), 2)
        put(0x0C, self.v_total, 2)
        put(0x0E, self.v_start, 2)
        put(0x10, self.v_active, 2)
        put(0x12, self.v_sync | (self.v_sync_polarity << 15), 2)
        put(0x14, self.mvid, 3)
        put(0x17, self.nvid, 3)
        put(0x1A, self.watermark, 2)
        put(0x1C, self.tu_valid, 2)
        image[0x1E] = self.misc0
        image[0x1F] = self.misc1
        image[0x20] = self.vc
        image[0x21] = self.lane_polarity & 0x0F
        return image

    def pixel_rate(self):
        return 4.0 * self.mvid / self.nvid


def tu_valid_for(lanes, mvid, nvid, margin=0.01):
    """TU_VALID (6.10) for RGB888: symbols per TU per lane, rounded up with margin."""
    exact = 64.0 * 3.0 * 4.0 * mvid / (nvid * 4.0 * lanes)
    value = int(exact * (1.0 + margin) * 1024.0) + 1
    if value >= 64 * 1024:
        value = 64 * 1024 - 1
    return value


def msa_rows(config):
    """The four MSA rows of nine bytes each, row n for lane n of four."""
    mvid = [(config.mvid >> 16) & 0xFF, (config.mvid >> 8) & 0xFF, config.mvid & 0xFF]
    nvid = [(config.nvid >> 16) & 0xFF, (config.nvid >> 8) & 0xFF, config.nvid & 0xFF]

    def word(value):
        return [(value >> 8) & 0xFF, value & 0xFF]

    h_sync = config.h_sync | (config.h_sync_polarity << 15)
    v_sync = config.v_sync | (config.v_sync_polarity << 15)
    return [
        mvid + word(config.h_total) + word(config.v_total) + word(h_sync),
        mvid + word(config.h_start) + word(config.v_start) + word(v_sync),
        mvid + word(config.h_active) + word(config.v_active) + [0x00, 0x00],
        mvid + nvid + [config.misc0, config.misc1, 0x00],
    ]


def msa_lane_symbols(config, lane):
    """(k, byte) symbols of the MSA on one lane: SS SS, nine bytes, SE per row."""
    rows = msa_rows(config)
    symbols = []
    for row in range(lane, 4, config.lanes):
        symbols += [(1, SS), (1, SS)] + [(0, byte) for byte in rows[row]] + [(1, SE)]
    return symbols


# pacer and tu packing

class Pacer:
    """Pixel step of the raster: 4 x Mvid per link clock, whole Nvid advance."""

    def __init__(self, mvid, nvid):
        self.mvid = mvid
        self.nvid = nvid
        self.accumulator = 0

    def step(self):
        self.accumulator += 4 * self.mvid
        pixels = min(self.accumulator // self.nvid, 6)
        self.accumulator -= pixels * self.nvid
        return pixels


def tu_counts(tu_valid, data_symbols):
    """Valid counts of the TUs of one line on one lane; the last one may be short."""
    whole = tu_valid >> 10
    fraction = tu_valid & 0x3FF
    accumulator = 0
    counts = []
    remaining = data_symbols
    while remaining > 0:
        accumulator += fraction
        count = whole + (accumulator >> 10)
        accumulator &= 0x3FF
        count = min(count, 64, remaining)
        counts.append(count)
        remaining -= count
    return counts


def tu_symbols(data, counts):
    """Data bytes of one lane framed into TUs with FS/FE fill; the tail is open."""
    symbols = []
    position = 0
    for index, count in enumerate(counts):
        symbols += [(0, byte) for byte in data[position:position + count]]
        position += count
        if index == len(counts) - 1:
            break
        fill = 64 - count
        if fill == 1:
            symbols.append((1, FE))
        elif fill >= 2:
            symbols += [(1, FS)] + [(0, 0x00)] * (fill - 2) + [(1, FE)]
    return symbols


def window_demand(lanes, phase, count):
    """Lane phase after a clock of count data symbols per lane, the bytes it consumes, the
    bytes its symbols span, and the bytes the window must keep for the next two clocks."""
    group = 3 * lanes
    total = phase + count
    groups = 2 if total >= 6 else 1 if total >= 3 else 0
    phase_next = total - 3 * groups
    consume = group * groups
    if count == 0:
        need = 0
    elif total - 1 >= 3:
        need = 2 * group - 2 + (total - 4)
    else:
        need = group - 2 + (total - 1)
    # four lanes consume 12 or 24 bytes a clock, so the window keeps enough for the next two clocks
    keep = 6 + 4 * phase_next if lanes == 4 else 0
    return phase_next, consume, need, keep


def window_target(lanes, phase, counts):
    """Bytes that must be in view in a clock for its own symbols and, with 16 bytes read in each
    later clock, for the next two: counts holds the data symbols per lane of the three clocks."""
    phase_1, consume_0, need_0, _ = window_demand(lanes, phase, counts[0])
    phase_2, consume_1, need_1, _ = window_demand(lanes, phase_1, counts[1])
    _, _, need_2, _ = window_demand(lanes, phase_2, counts[2])
    return need_0, max(need_0, consume_0 + need_1 - 16, consume_0 + consume_1 + need_2 - 32)


def window_clock(stage_bytes, lanes, level, phase, count, read_bytes=4, ahead=None):
    """One link clock of the staging window: bytes read, new level and phase, and
    whether the lane mapper lacks bytes. Reads come in units of read_bytes, at most
    16 bytes a clock. Without ahead the window reads as much as it has room for; with
    ahead, the counts of the next two clocks, it reads the least that keeps this clock
    and the next two supplied."""
    phase_next, consume, need, keep = window_demand(lanes, phase, count)
    if ahead is None:
        read = min(16, (stage_bytes + consume - level) // read_bytes * read_bytes)
        short = level + read < max(need, consume + keep)
    else:
        _, target = window_target(lanes, phase, (count,) + tuple(ahead))
        read = min(16, max(0, -(-(target - level) // read_bytes) * read_bytes))
        short = level + read < need
        if level + read - consume > stage_bytes:
            raise ValueError("window over %d bytes" % stage_bytes)
    return read, max(level + read - consume, 0), phase_next, short


def sent_bytes(lanes, phase, count):
    """Window offsets of the bytes that the data symbols of one clock carry: pixel i on lane i mod
    lanes, three symbols a pixel, from lane symbol phase on."""
    group = 3 * lanes
    return {((phase + j) // 3) * group + 3 * lane + (phase + j) % 3 for lane in range(lanes) for j in range(count)}


def unit_counts(valid):
    return [max(0, min(4, valid - 4 * clock)) for clock in range(16)]


def window_unit(stage_bytes, lanes, level, phase, valid, read_bytes=4, valid_next=None, waiting=frozenset()):
    """One transfer unit of valid data symbols per lane; returns level, phase and the short clocks.
    With valid_next the window reads late, looking two clocks ahead into the next unit, and the
    result also has the read-to-symbol figures of the unit's columns (7 link clocks of pipeline plus
    the clocks from the read to the first of its bytes on the lanes) and the window offsets of the
    columns read in the last clock that have sent no byte yet."""
    short = []
    counts = unit_counts(valid)
    if valid_next is None:
        for clock in range(16):
            _, level, phase, lacking = window_clock(stage_bytes, lanes, level, phase, counts[clock], read_bytes)
            if lacking:
                short.append(clock)
        return level, phase, short
    counts += unit_counts(valid_next)[:2]
    figures = []
    for clock in range(16):
        read, level_next, phase_next, lacking = window_clock(
            stage_bytes, lanes, level, phase, counts[clock], read_bytes, counts[clock + 1:clock + 3])
        if lacking:
            short.append(clock)
        sent = sent_bytes(lanes, phase, counts[clock])
        fresh = {level + offset for offset in range(0, read, 4)}
        for column in sorted(waiting) + sorted(fresh):
            if sent & set(range(column, column + 4)):
                figures.append(7 if column in fresh else 8)
            elif column not in fresh:
                figures.append(None)
        consume = window_demand(lanes, phase, counts[clock])[1]
        waiting = frozenset(column - consume for column in fresh if not sent & set(range(column, column + 4)))
        level, phase = level_next, phase_next
    return level, phase, short, figures, waiting


def window_shortfalls(stage_bytes, lanes, read_bytes=4, late=False):
    """Every unit length after every reachable window state from a row start,
    with the buffer always ready; returns the (level, phase, valid) that run short.
    With late reads every unit length may follow every other, and a unit is also
    a fault where a column waits more than a clock for its first byte to leave;
    the result then adds the largest read-to-symbol figure."""
    if late:
        return window_late_shortfalls(stage_bytes, lanes, read_bytes)
    level, phase = 0, 0
    states = set()
    for _ in range(4):
        _, level, phase, _ = window_clock(stage_bytes, lanes, level, phase, 0, read_bytes)
        states.add((level, phase))
    pending = list(states)
    shortfalls = []
    while pending:
        level, phase = pending.pop()
        for valid in range(1, 65):
            state_next = window_unit(stage_bytes, lanes, level, phase, valid, read_bytes)
            if state_next[2]:
                shortfalls.append((level, phase, valid))
            elif state_next[:2] not in states:
                states.add(state_next[:2])
                pending.append(state_next[:2])
    return shortfalls


def window_late_shortfalls(stage_bytes, lanes, read_bytes=4):
    # a row starts with an empty window and a unit of no data symbols, the clocks up to BE
    states = {(0, 0, frozenset(), 0)}
    pending = list(states)
    shortfalls = []
    largest = 0
    while pending:
        state = pending.pop()
        level, phase, waiting, valid = state
        for valid_next in range(1, 65):
            level_next, phase_next, short, figures, waiting_next = window_unit(
                stage_bytes, lanes, level, phase, valid, read_bytes, valid_next, waiting)
            if short or None in figures:
                shortfalls.append((level, phase, valid))
                continue
            largest = max([largest] + figures)
            state_next = (level_next, phase_next, waiting_next, valid_next)
            if state_next not in states:
                states.add(state_next)
                pending.append(state_next)
    return shortfalls, largest


def window_line(stage_bytes, lanes, pixels, tu_valid, lead=3, written=None, write_clocks=4, late=True):
    """One line through the read side and the packer as the RTL decides them, clock by clock.
    written is the number of words written at the line start (None: the whole line), and one
    more word follows every write_clocks clocks. Returns the clocks that count an underflow,
    the clocks whose symbols see a wrong byte, and the read-to-symbol figure of every column
    read (7 link clocks of pipeline plus the clocks from its read to the first of its bytes on
    the lanes, None for a column of which no byte is sent). late selects the read rule of the
    RTL; without it the window reads as many columns as it has room for."""
    line_bytes = 3 * pixels
    line_words = (line_bytes + 15) // 16
    line_syms = 3 * (-(-pixels // lanes))

    # symbol counts per clock: lead clocks up to and with BE, then the transfer units
    counts = [0] * lead
    whole, fraction = tu_valid >> 10, tu_valid & 0x3FF
    accumulator = fraction
    tu_next = whole
    remaining = line_syms
    while remaining > 0:
        tu_len = min(remaining, tu_next)
        remaining -= tu_len
        counts += [max(0, min(4, tu_len - 4 * clock)) for clock in range(16)]
        accumulator += fraction
        tu_next = whole + (accumulator >> 10)
        accumulator &= 0x3FF
    counts += [0] * 18

    def available(word, clock):
        return written is None or word < written + clock // write_clocks

    level, phase = 0, 0
    rd_word, rd_column = 0, 0
    words_left = line_words
    ready_one = line_words > 0 and available(0, 0)
    ready_two = line_words > 1 and available(1, 0)
    done = line_words == 0
    window = []
    position = 0
    underflows, wrong = [], []
    read_clock = {}
    first_sent = {}
    for clock, count in enumerate(counts[:-2], start=1):
        ready = 4 if ready_two else 4 - rd_column if ready_one else 0
        ready_end = ready_one and words_left == 1
        phase_next, consume, need, keep = window_demand(lanes, phase, count)
        if late:
            # the least that keeps this clock and the next two supplied, and zero columns past the line
            _, target = window_target(lanes, phase, counts[clock - 1:clock + 2])
            room = min(4, max(0, -(-(target - level) // 4)))
            real = min(ready, room)
            fill = level + 4 * real
            pad = ready_end and real == ready and fill < need
            span = level + 4 * room if pad else fill
            short = span < need
        else:
            room = min(4, (stage_bytes + consume - level) >> 2)
            real = min(ready, room)
            fill = level + 4 * real
            # below 28 bytes the last columns of a line come with zero columns for its padding
            pad = stage_bytes < 28 and ready_end and real == ready and fill < need
            span = level + 4 * room if pad else fill
            short = span < need or (fill < consume + keep and not ready_end)
        columns = room if short or pad else real
        if short and not done:
            underflows.append(clock)

        # window bytes are stream offsets, None for a zero column
        start = 16 * rd_word + 4 * rd_column
        if short:
            window += [None] * (4 * columns)
        else:
            window += list(range(start, start + 4 * real)) + [None] * (4 * (columns - real))
            for column in range(start, start + 4 * real, 4):
                read_clock[column] = clock
        for index in range(need):
            expected = position + index
            got = window[index] if index < len(window) else "missing"
            if expected < line_bytes and got != expected:
                wrong.append(clock)
                break
            if expected >= line_bytes and got is not None and got < line_bytes:
                wrong.append(clock)
                break
        for index in sent_bytes(lanes, phase, count):
            if index < len(window) and window[index] is not None:
                first_sent.setdefault(window[index] & ~3, clock)
        del window[:consume]
        position += consume
        level += 4 * columns - consume
        phase = phase_next
        if not 0 <= level <= stage_bytes or len(window) != level:
            raise ValueError("window level %d out of range at clock %d" % (level, clock))

        # read side: a skip moves on as a read does
        taken = real if not short else columns if not done else 0
        if taken and not done:
            column_sum = rd_column + taken
            if column_sum >= 4:
                rd_word += 1
                rd_column = column_sum - 4
                ready_one = available(rd_word, clock) and words_left > 1
                ready_two = available(rd_word + 1, clock) and words_left > 2
                done = words_left == 1
                words_left -= 1
                continue
            rd_column = column_sum
        ready_one = available(rd_word, clock) and words_left != 0
        ready_two = available(rd_word + 1, clock) and words_left > 1
        done = words_left == 0
    figures = [7 + first_sent[column] - read_clock[column] if column in first_sent else None
               for column in sorted(read_clock)]
    return underflows, wrong, figures


def line_shortfalls(stage_bytes, lanes, pixels, tu_values, leads=(3, 4)):
    """Lines of every length in pixels with every TU_VALID and lead, the buffer holding the whole
    line; returns the (pixels, tu_valid, lead) that underflow or see a wrong byte."""
    faults = []
    for count in pixels:
        for tu_valid in tu_values:
            for lead in leads:
                underflows, wrong, figures = window_line(stage_bytes, lanes, count, tu_valid, lead)
                if underflows or wrong or max([0] + [f for f in figures if f is not None]) > 8:
                    faults.append((count, tu_valid, lead))
    return faults


def line_slack(config):
    """Symbols between the last data symbol of a line and its BS, less the BE sequence."""
    active_symbols = int(4 * config.h_active / config.pixel_rate()) - 4
    data = 3 * ((config.h_active + config.lanes - 1) // config.lanes)
    counts = tu_counts(config.tu_valid, data)
    end = 64 * (len(counts) - 1) + counts[-1]
    return active_symbols - end


def lane_bytes(line_bytes, lanes, lane):
    """Bytes of one line that go to one lane: pixel i to lane i mod lanes, padded
    with zero pixels to ceil(pixels / lanes) on every lane."""
    pixels = len(line_bytes) // 3
    result = []
    for pixel in range(lane, lanes * ((pixels + lanes - 1) // lanes), lanes):
        result += line_bytes[3 * pixel:3 * pixel + 3] if pixel < pixels else [0x00] * 3
    return result


# scrambler and 8b/10b

class Scrambler:
    """x^16 + x^5 + x^4 + x^3 + 1, one step per bit, output taken from bit 15."""

    def __init__(self):
        self.lfsr = 0xFFFF

    def mask(self):
        value = 0
        for bit in range(8):
            value |= ((self.lfsr >> 15) & 1) << bit
            self.advance_bit()
        return value

    def advance_bit(self):
        feedback = (self.lfsr >> 15) & 1
        self.lfsr = (self.lfsr << 1) & 0xFFFF
        if feedback:
            self.lfsr ^= 0x0039

    def symbol(self, k, byte, scramble=True):
        mask = self.mask()
        if k or not scramble:
            return byte
        return byte ^ mask


def lfsr_recovery_rows():
    """Rows of the GF(2) map from 16 scrambler output bits to the state after them.

    Output bit t (t = 0 first) of two scrambled zero bytes is a linear function
    of the starting state. Inverting that map and running the state 16 steps on
    gives row r: bit r of the new state is the parity of (row r & outputs).
    """
    def outputs_of(state):
        scrambler = Scrambler()
        scrambler.lfsr = state
        return scrambler.mask() | (scrambler.mask() << 8), scrambler.lfsr

    columns = [outputs_of(1 << bit) for bit in range(16)]
    # solve outputs = A * state for state with Gauss-Jordan on augmented rows
    rows = []
    for t in range(16):
        coefficients = sum(((columns[bit][0] >> t) & 1) << bit for bit in range(16))
        rows.append([coefficients, 1 << t])
    for bit in range(16):
        pivot = next(index for index in range(bit, 16) if (rows[index][0] >> bit) & 1)
        rows[bit], rows[pivot] = rows[pivot], rows[bit]
        for index in range(16):
            if index != bit and (rows[index][0] >> bit) & 1:
                rows[index][0] ^= rows[bit][0]
                rows[index][1] ^= rows[bit][1]
    # rows[bit][1] now selects the outputs whose parity gives start bit `bit`
    start_rows = [rows[bit][1] for bit in range(16)]
    final_rows = []
    for r in range(16):
        mask = 0
        for bit in range(16):
            if (columns[bit][1] >> r) & 1:
                mask ^= start_rows[bit]
        final_rows.append(mask)
    return final_rows


CODE_5B6B = [
    (0b100111, 0b011000), (0b011101, 0b100010), (0b101101, 0b010010), (0b110001, 0b110001),
    (0b110101, 0b001010), (0b101001, 0b101001), (0b011001, 0b011001), (0b111000, 0b000111),
    (0b111001, 0b000110), (0b100101, 0b100101), (0b010101, 0b010101), (0b110100, 0b110100),
    (0b001101, 0b001101), (0b101100, 0b101100), (0b011100, 0b011100), (0b010111, 0b101000),
    (0b011011, 0b100100), (0b100011, 0b100011), (0b010011, 0b010011), (0b110010, 0b110010),
    (0b001011, 0b001011), (0b101010, 0b101010), (0b011010, 0b011010), (0b111010, 0b000101),
    (0b110011, 0b001100), (0b100110, 0b100110), (0b010110, 0b010110), (0b110110, 0b001001),
    (0b001110, 0b001110), (0b101110, 0b010001), (0b011110, 0b100001), (0b101011, 0b010100),
]
CODE_K28_6B = (0b001111, 0b110000)
CODE_3B4B = [
    (0b1011, 0b0100), (0b1001, 0b1001), (0b0101, 0b0101), (0b1100, 0b0011),
    (0b1101, 0b0010), (0b1010, 0b1010), (0b0110, 0b0110), (0b1110, 0b0001),
]
CODE_A7 = (0b0111, 0b1000)
CODE_K28_3B4B = [
    (0b1011, 0b0100), (0b0110, 0b1001), (0b1010, 0b0101), (0b1100, 0b0011),
    (0b1101, 0b0010), (0b0101, 0b1010), (0b1001, 0b0110), (0b0111, 0b1000),
]
K_CODES = [0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE]


def ones(value):
    return bin(value).count("1")


def encode_8b10b(byte, k, disparity):
    """Encode one symbol. disparity is -1 or +1. Returns (code, new disparity).

    The code's bit 0 is 'a', the first bit on the wire.
    """
    low = byte & 0x1F
    high = byte >> 5
    if k and byte not in K_CODES:
        raise ValueError("no such control symbol")
    six_pair = CODE_K28_6B if (k and low == 28) else CODE_5B6B[low]
    six = six_pair[0] if disparity < 0 else six_pair[1]
    if ones(six) != 3:
        disparity = -disparity
    if k and low == 28:
        four_pair = CODE_K28_3B4B[high]
    elif k:
        four_pair = CODE_A7
    elif high == 7 and ((disparity < 0 and low in (17, 18, 20)) or (disparity > 0 and low in (11, 13, 14))):
        four_pair = CODE_A7
    else:
        four_pair = CODE_3B4B[high]
    four = four_pair[0] if disparity < 0 else four_pair[1]
    if ones(four) != 2:
        disparity = -disparity
    # the tables list abcdei and fghj with 'a' and 'f' as the most significant bit
    text = format(six, "06b") + format(four, "04b")
    code = sum(int(text[index]) << index for index in range(10))
    return code, disparity


def decode_table():
    """1024 entries: [7:0] byte, [8] k, [9] legal from RD-, [10] legal from RD+, [11] flips RD."""
    table = [0] * 1024
    for k in (0, 1):
        for byte in range(256):
            if k and byte not in K_CODES:
                continue
            for start, legal_bit in ((-1, 9), (1, 10)):
                code, end = encode_8b10b(byte, k, start)
                entry = table[code] & ~0x1FF
                entry |= byte | (k << 8) | (1 << legal_bit)
                if end != start:
                    entry |= 1 << 11
                table[code] = entry
    return table


class LaneEncoder:
    """Scrambler and 8b/10b of one lane, one symbol at a time."""

    def __init__(self):
        self.scrambler = Scrambler()
        self.disparity = -1

    def symbol(self, k, byte, scramble=True, seed_after=False):
        value = self.scrambler.symbol(k, byte, scramble)
        if seed_after:
            self.scrambler.lfsr = 0xFFFF
        code, self.disparity = encode_8b10b(value, k, self.disparity)
        return code


# link transmitter

@dataclass
class LinkSymbol:
    k: int
    byte: int
    scramble: bool = True
    seed_after: bool = False


class LinkTransmitter:
    """Link side from the raster on: one list of symbols per lane per clock.

    The model keeps control sequences on whole clock words; the block is free
    to place them at any symbol, and the bench does not depend on it.
    """

    def __init__(self, config, lines_of_frame, frames):
        self.config = config
        self.lines_of_frame = lines_of_frame
        self.frames = frames
        self.pacer = Pacer(config.mvid, config.nvid)
        self.encoders = [LaneEncoder() for _ in range(4)]
        self.blanking_count = 0
        self.queues = [[] for _ in range(4)]

    def blanking_start(self, vertical, msa):
        config = self.config
        for lane in range(config.lanes):
            if self.blanking_count % SR_INTERVAL == 0:
                sequence = [LinkSymbol(1, SR), LinkSymbol(1, BF), LinkSymbol(1, BF),
                            LinkSymbol(1, SR, seed_after=True)]
            else:
                sequence = [LinkSymbol(1, BS), LinkSymbol(1, BF), LinkSymbol(1, BF), LinkSymbol(1, BS)]
            sequence += [LinkSymbol(0, 0x01 if vertical else 0x00),
                         LinkSymbol(0, config.mvid & 0xFF), LinkSymbol(0, 0x00)]
            if msa:
                sequence += [LinkSymbol(k, byte) for k, byte in msa_lane_symbols(config, lane)]
            self.queues[lane] = sequence
        self.blanking_count += 1

    def active_start(self, line_bytes):
        config = self.config
        for lane in range(config.lanes):
            data = lane_bytes(line_bytes, config.lanes, lane)
            counts = tu_counts(config.tu_valid, len(data))
            sequence = [LinkSymbol(1, BE), LinkSymbol(1, BF), LinkSymbol(1, BF), LinkSymbol(1, BE)]
            sequence += [LinkSymbol(k, byte) for k, byte in tu_symbols(data, counts)]
            sequence += [LinkSymbol(1, FS)]
            self.queues[lane] = sequence

    def run(self):
        """Yield per clock a list of four 40-bit lane words and the lane enables."""
        config = self.config
        for frame in range(self.frames):
            for line in range(config.v_total):
                active_row = line - config.v_start
                active = 0 <= active_row < config.v_active
                vertical_first = line == config.v_start + config.v_active or (
                    config.v_start + config.v_active == config.v_total and line == 0)
                pixel = 0
                be_sent = bs_sent = False
                while pixel < config.h_total:
                    if active and not be_sent and pixel >= config.h_start:
                        self.active_start(self.lines_of_frame(frame, active_row))
                        be_sent = True
                    if not bs_sent and pixel >= config.h_start + config.h_active:
                        next_active = config.v_start <= line + 1 < config.v_start + config.v_active
                        self.blanking_start(not next_active, vertical_first)
                        bs_sent = True
                    yield self.clock()
                    pixel += self.pacer.step()

    def clock(self):
        words = []
        for lane in range(4):
            encoder = self.encoders[lane]
            word = 0
            for slot in range(4):
                if lane >= self.config.lanes:
                    code = encoder.symbol(0, D10_2, scramble=False)
                else:
                    item = self.queues[lane].pop(0) if self.queues[lane] else LinkSymbol(0, 0x00)
                    code = encoder.symbol(item.k, item.byte, item.scramble, item.seed_after)
                word |= code << (10 * slot)
            # a lane in use is sent in its polarity; the others were never in use
            if lane < self.config.lanes and (self.config.lane_polarity >> lane) & 1:
                word ^= (1 << 40) - 1
            words.append(word)
        enables = [int(lane < self.config.lanes) for lane in range(4)]
        return words, enables


# link decoder for captured streams

@dataclass
class DecodedLine:
    lane_data: list
    tu_counts: list


class LinkDecoder:
    """Decodes per-lane 40-bit words into control events and lines."""

    def __init__(self, lanes, polarity=0):
        self.lanes = lanes
        self.polarity = polarity
        self.table = decode_table()
        self.disparity = [-1] * 4
        self.scramblers = [Scrambler() for _ in range(4)]
        self.synced = [False] * 4
        self.state = ["blank"] * 4
        self.lane_data = [[] for _ in range(4)]
        self.counts = [[] for _ in range(4)]
        self.position = [0] * 4
        self.in_tu = [0] * 4
        self.lines = []
        self.events = []
        self.msa = [[] for _ in range(4)]
        self.errors = []
        self.previous = [[] for _ in range(4)]

    def symbols(self, lane, word):
        if (self.polarity >> lane) & 1:
            word ^= (1 << 40) - 1
        for slot in range(4):
            code = (word >> (10 * slot)) & 0x3FF
            entry = self.table[code]
            legal = (entry >> 9) & 1 if self.disparity[lane] < 0 else (entry >> 10) & 1
            if not legal:
                self.errors.append((lane, "bad code 0x%03x" % code))
            if (entry >> 11) & 1:
                self.disparity[lane] = -self.disparity[lane]
            k = (entry >> 8) & 1
            byte = entry & 0xFF
            mask = self.scramblers[lane].mask()
            if not k:
                byte ^= mask
            yield k, byte

    def feed(self, words, enables):
        for lane in range(self.lanes):
            for k, byte in self.symbols(lane, words[lane]):
                self.take(lane, k, byte)

    def take(self, lane, k, byte):
        history = self.previous[lane]
        history.append((k, byte))
        del history[:-4]
        if k and byte == SR and len(history) == 4 and history[0] == (1, SR):
            self.scramblers[lane].lfsr = 0xFFFF
            self.synced[lane] = True
        if not self.synced[lane]:
            return
        state = self.state[lane]
        if k and byte == BE and history[0] == (1, BE) and len(history) == 4:
            self.state[lane] = "active"
            self.lane_data[lane] = []
            self.counts[lane] = []
            self.position[lane] = 0
            self.in_tu[lane] = 0
            return
        if k and byte in (BS, SR) and history[0] in ((1, BS), (1, SR)) and len(history) == 4:
            if state in ("active", "fill"):
                self.counts[lane].append(self.in_tu[lane])
                self.finish_line(lane)
            self.state[lane] = "blank"
            return
        if state == "active":
            if k and byte == FS:
                self.state[lane] = "fill"
            elif k and byte == FE:
                pass
            elif not k:
                self.lane_data[lane].append(byte)
                self.in_tu[lane] += 1
            self.advance_tu(lane)
        elif state == "fill":
            if k and byte == FE:
                self.state[lane] = "active"
            self.advance_tu(lane)

    def advance_tu(self, lane):
        self.position[lane] += 1
        if self.position[lane] % 64 == 0:
            self.counts[lane].append(self.in_tu[lane])
            self.in_tu[lane] = 0

    def finish_line(self, lane):
        if lane == self.lanes - 1:
            self.lines.append(DecodedLine([list(self.lane_data[n]) for n in range(self.lanes)],
                                          [list(self.counts[n]) for n in range(self.lanes)]))


def join_lanes(lane_data, lanes, pixels):
    """Rebuild the line bytes from per-lane bytes."""
    line = []
    for pixel in range(pixels):
        lane = pixel % lanes
        index = 3 * (pixel // lanes)
        line += lane_data[lane][index:index + 3]
    return line


# registers read back
BLOCK_ID = 0xB6
MAP_VERSION = 0x04

MBIST_ELEMENTS = [("up", "w0"), ("up", "r0 w1"), ("up", "r1 w0"), ("down", "r0 w1"), ("down", "r1 w0"),
                  ("up", "r0")]
MBIST_MACROS = 8
MBIST_WORDS = 256


def mbist_data(background, address, value):
    """Word of data 0 or 1 for one address: solid 0, or checkerboard 0x55555555 at even words."""
    word = 0
    if background:
        word = 0xAAAAAAAA if address & 1 else 0x55555555
    return word ^ (0xFFFFFFFF if value else 0)


class MemoryTest:
    """March C- over the eight macros on both backgrounds, with the MBIST registers it leaves.

    A macro is a list of 256 words; a fault hook may change a word after every write
    (stuck bits) and returns the word to store."""

    def __init__(self, fault=None):
        self.arrays = [[0] * MBIST_WORDS for _ in range(MBIST_MACROS)]
        self.fault = fault or (lambda macro, address, word: word)
        self.enable_clocks = 0
        self.fail_map = 0
        self.first = None

    def run(self):
        self.enable_clocks = 1
        for background in (0, 1):
            for element, (order, operations) in enumerate(MBIST_ELEMENTS):
                if background or element:
                    self.enable_clocks += 1
                addresses = range(MBIST_WORDS) if order == "up" else range(MBIST_WORDS - 1, -1, -1)
                for address in addresses:
                    for operation in operations.split():
                        value = int(operation[1])
                        self.enable_clocks += 1
                        if operation[0] == "w":
                            for macro in range(MBIST_MACROS):
                                word = mbist_data(background, address, value)
                                self.arrays[macro][address] = self.fault(macro, address, word)
                        else:
                            self.compare(background, element, address, mbist_data(background, address, value))
        self.enable_clocks += 2
        return self

    def compare(self, background, element, address, expected):
        failing = [macro for macro in range(MBIST_MACROS) if self.arrays[macro][address] != expected]
        for macro in failing:
            self.fail_map |= 1 << macro
        if failing and self.first is None:
            macro = failing[0]
            self.first = (macro, background, element, address, self.arrays[macro][address] ^ expected)

    def registers(self):
        """MBIST_STATUS to MBIST_BITS (0x34 to 0x3C) after a test that ran to its end."""
        fail = 1 if self.fail_map else 0
        macro, background, element, address, bits = self.first or (0, 0, 0, 0, 0)
        return {0x34: 0x02 | (fail << 2), 0x35: 0, 0x36: self.fail_map,
                0x37: macro | (background << 3) | (element << 4), 0x38: address,
                0x39: bits & 0xFF, 0x3A: (bits >> 8) & 0xFF, 0x3B: (bits >> 16) & 0xFF, 0x3C: bits >> 24}


class MemoryTestFlag:
    """STATUS bit 6: set once for each start, when done or aborted is read with a failing macro."""

    def __init__(self):
        self.reported = True
        self.status = 0

    def start(self):
        self.reported = False

    def results(self, ended, fail_map):
        if ended and fail_map and not self.reported:
            self.reported = True
            self.status |= 0x40

    def write_status(self, value):
        self.status &= ~value

    def ring_reset(self):
        self.reported = True
        self.status = 0
