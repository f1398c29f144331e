import collections

# GEOMETRY
LANES = 8
COLUMNS = 64
ROWS = 32
PIXELS = COLUMNS * ROWS
LANE_PIXELS = PIXELS // LANES
WORDS_PER_PACKET = 32
PACKETS_PER_SUBFRAME = LANE_PIXELS // WORDS_PER_PACKET
MAX_SUBFRAMES = 2048
TAGS = 16
GATES = 8
GRAY_GATES = 6
FULL_GATE = 6
AMBIENT_GATE = 7
BINS = 64
ROWS_OF_SOLUTION = 3

# CONTROL WORD TYPES
IDLE = 0x0
SKIP = 0x1
SOP = 0x2
EOP = 0x3

# CRC-16
CRC_POLYNOMIAL = 0x1021
CRC_INITIAL = 0xFFFF

# SEQUENCER TIMING IN RX WORDS
# The slice model advances one lane word per step, which is 10 core cycles.
RELEASE_DEADLINE = 15  # 150 core cycles
RELEASE_SPACING = 26  # 32 accumulate slots of 8 core cycles
GAP_TIMEOUT = 205  # 2,048 core cycles

# RESULT FIELDS
COUNTER_MASK = 0xFFFF
FIELD_MAX = 0xFFFF
COEF_BITS = 10
COEF_USED_BITS = 240
SOLVER_WIDTH = 29

Packet = collections.namedtuple("Packet", "tag subframe packet words")
PixelResult = collections.namedtuple(
    "PixelResult", "bin fraction sums residue_error word")
FrameResult = collections.namedtuple("FrameResult", "tag frame_error words")


# CRC-16
def crc16_update(crc, value, width):
    for bit in range(width - 1, -1, -1):
        feedback = ((crc >> 15) ^ (value >> bit)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLYNOMIAL
    return crc


def crc16_bytes(data, crc=CRC_INITIAL):
    for byte in data:
        crc = crc16_update(crc, byte, 8)
    return crc


def crc16_words(words, crc=CRC_INITIAL):
    for word in words:
        crc = crc16_update(crc, word, 32)
    return crc


# GRAY CODE
def binary_to_gray(value):
    return value ^ (value >> 1)


def gray_to_binary(gray):
    value = gray
    shift = gray >> 1
    while shift:
        value ^= shift
        shift >>= 1
    return value


# LANE WORDS
def pack_counts(counts):
    word = 0
    for gate, count in enumerate(counts):
        if not 0 <= count <= 15:
            raise ValueError("gate count out of range: %r" % (count,))
        word |= count << (4 * gate)
    return word


def unpack_counts(word):
    return [(word >> (4 * gate)) & 0xF for gate in range(GATES)]


def pack_bank_word(counters):
    word = 0
    for gate, counter in enumerate(counters):
        word |= (counter & COUNTER_MASK) << (16 * gate)
    return word


def unpack_bank_word(word):
    return [(word >> (16 * gate)) & COUNTER_MASK for gate in range(GATES)]


# PACKET ENCODING
def sop_word(tag, subframe, packet):
    if not (0 <= tag < TAGS and 0 <= subframe < MAX_SUBFRAMES
            and 0 <= packet < PACKETS_PER_SUBFRAME):
        raise ValueError("position out of range")
    return (SOP << 28) | (tag << 24) | (subframe << 13) | (packet << 10)


def eop_word(crc):
    return (EOP << 28) | (crc & 0xFFFF)


def control_word(kind):
    return kind << 28


def encode_packet(tag, subframe, packet, words):
    if len(words) != WORDS_PER_PACKET:
        raise ValueError("a packet carries 32 data words")
    header = sop_word(tag, subframe, packet)
    crc = crc16_words([header] + list(words))
    symbols = [(1, header)]
    symbols.extend((0, word) for word in words)
    symbols.append((1, eop_word(crc)))
    return symbols


# LANE RECEIVER
class LaneReceiver:
    """Control decoding, packet framing and CRC check of one lane."""

    def __init__(self):
        self.header = None
        self.words = []
        self.good_packets = 0
        self.discarded_packets = 0

    def _discard(self):
        self.header = None
        self.words = []
        self.discarded_packets += 1

    def push(self, ctrl, word):
        """Take one lane symbol and return a good Packet when one ends."""
        if not ctrl:
            if self.header is not None:
                self.words.append(word)
            return None

        kind = (word >> 28) & 0xF
        if kind in (IDLE, SKIP):
            return None

        if kind == SOP:
            # An SOP inside a packet discards that packet and opens its own.
            if self.header is not None:
                self._discard()
            self.header = word
            self.words = []
            return None

        if self.header is None:
            return None

        if kind != EOP:
            self._discard()
            return None

        header = self.header
        words = self.words
        self.header = None
        self.words = []
        if len(words) != WORDS_PER_PACKET:
            self.discarded_packets += 1
            return None
        if crc16_words([header] + words) != word & 0xFFFF:
            self.discarded_packets += 1
            return None
        self.good_packets += 1
        return Packet((header >> 24) & 0xF, (header >> 13) & 0x7FF,
                      (header >> 10) & 0x7, tuple(words))


# PACKET POSITIONS
def position_of(packet):
    return (packet.tag, packet.subframe, packet.packet)


def next_position(position, subframes):
    tag, subframe, packet = position
    packet += 1
    if packet == PACKETS_PER_SUBFRAME:
        packet = 0
        subframe += 1
    if subframe == subframes:
        subframe = 0
        tag = (tag + 1) % TAGS
    return (tag, subframe, packet)


def compare_position(head, expected):
    """Return -1 when head is behind expected, 0 when equal, 1 when ahead."""
    head_tag, head_subframe, head_packet = head
    expected_tag, expected_subframe, expected_packet = expected
    if head_tag == expected_tag:
        head_index = (head_subframe << 3) | head_packet
        expected_index = (expected_subframe << 3) | expected_packet
        if head_index == expected_index:
            return 0
        return 1 if head_index > expected_index else -1
    distance = (head_tag - expected_tag) % TAGS
    return 1 if distance <= 7 else -1


# RESIDUE ARITHMETIC
def residue3(value):
    return value % 3


def residue3_twos_complement(pattern, width):
    """Residue mod 3 of a two's complement bit pattern, by bit weights."""
    total = 0
    for bit in range(width):
        if (pattern >> bit) & 1:
            weight = 1 if bit % 2 == 0 else 2
            if bit == width - 1:
                weight = 3 - weight
            total += weight
    return total % 3


def to_signed(pattern, width):
    pattern &= (1 << width) - 1
    if pattern >> (width - 1):
        return pattern - (1 << width)
    return pattern


def checked_dot(coefficients, counts, faults=None, row=0):
    """Multiply-accumulate with a mod-3 residue check after every step.

    faults maps (row, gate) to a value added to that product, to model a
    wrong multiplier output.
    """
    total = 0
    residue = 0
    error = False
    for gate in range(GATES):
        product = coefficients[gate] * counts[gate]
        if faults and (row, gate) in faults:
            product += faults[(row, gate)]
        total += product
        residue = (residue + residue3(coefficients[gate]) * residue3(counts[gate])) % 3
        if residue3(total) != residue:
            error = True
    return total, error


# COEFFICIENT TABLE
def pack_coefficients(matrix, spare=0):
    word = 0
    for row in range(ROWS_OF_SOLUTION):
        for gate in range(GATES):
            value = matrix[row][gate]
            if not -512 <= value <= 511:
                raise ValueError("coefficient out of range: %r" % (value,))
            word |= (value & 0x3FF) << (COEF_BITS * (8 * row + gate))
    return word | ((spare & 0xFFFF) << COEF_USED_BITS)


def unpack_coefficients(word):
    return [[to_signed(word >> (COEF_BITS * (8 * row + gate)), COEF_BITS)
             for gate in range(GATES)] for row in range(ROWS_OF_SOLUTION)]


# SOLVER
def decide_bin(counts):
    ambient = counts[AMBIENT_GATE]
    half = max(counts[FULL_GATE] - ambient, 0) // 2
    gray = 0
    for gate in range(GRAY_GATES):
        if max(counts[gate] - ambient, 0) > half:
            gray |= 1 << gate
    return gray_to_binary(gray)


def divide_depth(amplitude, offset):
    if offset <= 0 or amplitude <= 0:
        return 0
    if offset >= amplitude:
        return 255
    return (256 * offset) // amplitude


def scale_field(value):
    return min(max(value >> 8, 0), FIELD_MAX)


def lane_result_word(bin_index, fraction, sums, residue_error):
    amplitude, ambient, _ = sums
    word = (bin_index << 8) | fraction
    word |= scale_field(amplitude) << 14
    word |= scale_field(ambient) << 30
    word |= (1 if amplitude > 0 else 0) << 46
    word |= (1 if residue_error else 0) << 47
    return word


def solve_pixel(counts, table, faults=None):
    """Solve one pixel from its eight counters and the 64 table words."""
    bin_index = decide_bin(counts)
    matrix = unpack_coefficients(table[bin_index])
    sums = []
    residue_error = False
    for row in range(ROWS_OF_SOLUTION):
        total, error = checked_dot(matrix[row], counts, faults, row)
        if not -(1 << (SOLVER_WIDTH - 1)) <= total < (1 << (SOLVER_WIDTH - 1)):
            raise ValueError("sum exceeds the solver width: %d" % total)
        sums.append(total)
        residue_error = residue_error or error
    fraction = divide_depth(sums[0], sums[2])
    word = lane_result_word(bin_index, fraction, sums, residue_error)
    return PixelResult(bin_index, fraction, tuple(sums), residue_error, word)


def stream_word(lane_word, frame_error, tag):
    return lane_word | ((1 if frame_error else 0) << 48) | ((tag & 0xF) << 49)


# RASTER MAPPING
def raster_to_lane(raster):
    return raster % LANES, raster // LANES


def lane_to_raster(lane, pixel):
    return pixel * LANES + lane


def packet_pixels(packet):
    return range(packet * WORDS_PER_PACKET, (packet + 1) * WORDS_PER_PACKET)


# FRAME ARITHMETIC
def accumulate(bank, packet, words, first):
    for offset, word in enumerate(words):
        pixel = packet * WORDS_PER_PACKET + offset
        counts = unpack_counts(word)
        if first:
            bank[pixel] = counts
        else:
            bank[pixel] = [(total + count) & COUNTER_MASK
                           for total, count in zip(bank[pixel], counts)]


def solve_frame(banks, table, tag, frame_error):
    """Solve every pixel, clear the banks and return the raster stream."""
    words = []
    for raster in range(PIXELS):
        lane, pixel = raster_to_lane(raster)
        result = solve_pixel(banks[lane][pixel], table)
        words.append(stream_word(result.word, frame_error, tag))
    for bank in banks:
        for pixel in range(LANE_PIXELS):
            bank[pixel] = [0] * GATES
    return FrameResult(tag, frame_error, words)


def frame_from_words(frame_words, table, tag, frame_error=False):
    """Results of one frame sent without loss.

    frame_words[subframe][lane][pixel] is the lane word of that pixel.
    """
    banks = [[[0] * GATES for _ in range(LANE_PIXELS)] for _ in range(LANES)]
    for subframe, lanes in enumerate(frame_words):
        for lane in range(LANES):
            for packet in range(PACKETS_PER_SUBFRAME):
                words = [lanes[lane][pixel] for pixel in packet_pixels(packet)]
                accumulate(banks[lane], packet, words, subframe == 0)
    return solve_frame(banks, table, tag, frame_error)


# LANE STREAMS
def lane_streams(frames, gap=2):
    """Symbol streams of the eight lanes for frames sent back to back.

    frames is a list of (tag, frame_words) with frame_words as in
    frame_from_words. Each packet is followed by gap IDLE words.
    """
    streams = [[] for _ in range(LANES)]
    for tag, frame_words in frames:
        for subframe, lanes in enumerate(frame_words):
            for packet in range(PACKETS_PER_SUBFRAME):
                for lane in range(LANES):
                    words = [lanes[lane][pixel] for pixel in packet_pixels(packet)]
                    streams[lane].extend(encode_packet(tag, subframe, packet, words))
                    streams[lane].extend([(1, control_word(IDLE))] * gap)
    return streams


# SLICE
class SliceModel:
    """Receivers, frame sequencer, banks, solvers and merge of the slice.

    Time advances one lane word per step on every lane together. A lane
    symbol of None stands for a lane whose clock is stopped in that step.
    The decisions follow the placement rules exactly. Only the release
    instants are approximated to whole lane words, so a packet that ends
    within one word of a release deadline can be placed differently from
    the RTL.
    """

    def __init__(self, table, subframes=MAX_SUBFRAMES):
        if not 1 <= subframes <= MAX_SUBFRAMES:
            raise ValueError("subframes out of range")
        self.table = list(table)
        self.subframes = subframes
        self.receivers = [LaneReceiver() for _ in range(LANES)]
        self.heads = [collections.deque() for _ in range(LANES)]
        self.banks = [[[0] * GATES for _ in range(LANE_PIXELS)]
                      for _ in range(LANES)]
        self.time = 0
        self.resync = True
        self.expected = None
        self.first_hold = None
        self.last_release = None
        self.frame_open = False
        self.frame_error = False
        self.frames = []
        self.releases = []
        self.fill_packets = 0
        self.stale_packets = 0
        self.aborted_frames = 0

    @property
    def crc_errors(self):
        return sum(receiver.discarded_packets for receiver in self.receivers)

    def step(self, symbols):
        for lane, symbol in enumerate(symbols):
            if symbol is None:
                continue
            packet = self.receivers[lane].push(*symbol)
            if packet is not None:
                self.heads[lane].append(packet)
        self._sequence()
        self.time += 1

    def run(self, streams):
        length = max(len(stream) for stream in streams)
        idle = (1, control_word(IDLE))
        for index in range(length):
            self.step([stream[index] if index < len(stream) else idle
                       for stream in streams])
        self.drain()
        return self.frames

    def drain(self, limit=1000000):
        """Step with idle lanes until every held packet is placed."""
        idle = [(1, control_word(IDLE))] * LANES
        for _ in range(limit):
            if not self.frame_open and not any(self.heads):
                return
            self.step(idle)
        raise RuntimeError("slice model did not settle")

    # FRAME SEQUENCER
    def _sequence(self):
        if self.resync:
            for heads in self.heads:
                while heads and (heads[0].subframe or heads[0].packet):
                    heads.popleft()
                    self.stale_packets += 1
            if self.expected is None:
                for heads in self.heads:
                    if heads:
                        self.expected = (heads[0].tag, 0, 0)
                        break
            if self.expected is None:
                return

        for heads in self.heads:
            while heads and compare_position(position_of(heads[0]), self.expected) < 0:
                heads.popleft()
                self.stale_packets += 1

        holding = [bool(heads) for heads in self.heads]
        if not any(holding):
            if self.frame_open and self.time - self.last_release >= GAP_TIMEOUT:
                self._abort()
            return

        if self.first_hold is None:
            self.first_hold = self.time
        ready = all(holding) or self.time - self.first_hold >= RELEASE_DEADLINE
        spaced = (self.last_release is None
                  or self.time - self.last_release >= RELEASE_SPACING)
        if ready and spaced:
            self._release()

    def _release(self):
        tag, subframe, packet = self.expected
        first = subframe == 0
        if first and packet == 0:
            self.frame_open = True
            self.frame_error = False

        for lane, heads in enumerate(self.heads):
            if heads and position_of(heads[0]) == self.expected:
                words = heads.popleft().words
            else:
                words = [0] * WORDS_PER_PACKET
                self.fill_packets += 1
                self.frame_error = True
            accumulate(self.banks[lane], packet, words, first)

        self.releases.append((self.time, self.expected))
        self.last_release = self.time
        self.first_hold = None
        self.resync = False

        if subframe == self.subframes - 1 and packet == PACKETS_PER_SUBFRAME - 1:
            self.frames.append(solve_frame(self.banks, self.table, tag,
                                           self.frame_error))
            self.frame_open = False
        self.expected = next_position(self.expected, self.subframes)

    def _abort(self):
        self.aborted_frames += 1
        self.frame_open = False
        self.resync = True
        self.expected = None
        self.first_hold = None
