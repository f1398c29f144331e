import os
import random
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dps_model as model  # noqa: E402
import make_cases  # noqa: E402

SUBFRAMES = 2


@pytest.fixture(scope="module")
def table():
    return make_cases.coefficient_table()


def random_frame(rng, subframes=SUBFRAMES):
    return [[[model.pack_counts([rng.randint(0, 15) for _ in range(model.GATES)])
              for _ in range(model.LANE_PIXELS)]
             for _ in range(model.LANES)]
            for _ in range(subframes)]


def lane_packets(frames):
    """Packets of every lane in sending order, as (tag, subframe, packet, words)."""
    lanes = [[] for _ in range(model.LANES)]
    for tag, words in frames:
        for subframe, lane_words in enumerate(words):
            for packet in range(model.PACKETS_PER_SUBFRAME):
                for lane in range(model.LANES):
                    data = [lane_words[lane][pixel] for pixel in model.packet_pixels(packet)]
                    lanes[lane].append((tag, subframe, packet, data))
    return lanes


def streams_from(lanes, gap=2):
    """Lane symbol streams with one packet slot of 34 + gap words per item.

    An item is a packet, None for a slot whose packet was lost on the link,
    or a list of packets sent one after the other in the slot. Keeping the
    slots in step keeps the lanes within the sender's skew rule.
    """
    idle = (1, model.control_word(model.IDLE))
    slot = 34 + gap
    streams = []
    for items in lanes:
        symbols = []
        for item in items:
            packets = [] if item is None else item if isinstance(item, list) else [item]
            content = []
            for tag, subframe, packet, data in packets:
                content.extend(model.encode_packet(tag, subframe, packet, data))
            if len(content) > slot:
                raise ValueError("packets do not fit their slot")
            symbols.extend(content + [idle] * (slot - len(content)))
        streams.append(symbols)
    return streams


def zero_packet(words, subframe, lane, packet):
    for pixel in model.packet_pixels(packet):
        words[subframe][lane][pixel] = 0


def copy_words(words):
    return [[list(pixels) for pixels in lanes] for lanes in words]


# CRC-16
def test_crc_check_value():
    assert model.crc16_bytes(b"123456789") == 0x29B1


def test_crc_words_are_taken_msb_first():
    words = [0x20000400, 0x12345678, 0xDEADBEEF]
    data = b"".join(word.to_bytes(4, "big") for word in words)
    assert model.crc16_words(words) == model.crc16_bytes(data)


def test_crc_detects_every_single_bit_error():
    rng = random.Random(1)
    words = [model.sop_word(3, 100, 5)] + [rng.getrandbits(32) for _ in range(32)]
    good = model.crc16_words(words)
    for index in range(len(words)):
        for bit in range(32):
            damaged = list(words)
            damaged[index] ^= 1 << bit
            assert model.crc16_words(damaged) != good


# PACKET ENCODING AND RECEIVER
def push_all(receiver, symbols):
    return [packet for packet in (receiver.push(*symbol) for symbol in symbols) if packet]


def test_packet_round_trip():
    data = list(range(0x1000, 0x1020))
    symbols = model.encode_packet(9, 2047, 7, data)
    assert len(symbols) == 34
    assert symbols[0] == (1, 0x29FFFC00)
    receiver = model.LaneReceiver()
    packets = push_all(receiver, symbols)
    assert packets == [model.Packet(9, 2047, 7, tuple(data))]
    assert receiver.discarded_packets == 0


def test_corrupted_crc_is_discarded():
    symbols = model.encode_packet(1, 4, 2, [0x11111111] * 32)
    ctrl, eop = symbols[-1]
    symbols[-1] = (ctrl, eop ^ 0x0001)
    receiver = model.LaneReceiver()
    assert push_all(receiver, symbols) == []
    assert receiver.discarded_packets == 1


def test_corrupted_data_word_is_discarded():
    symbols = model.encode_packet(1, 4, 2, [0x11111111] * 32)
    symbols[17] = (0, symbols[17][1] ^ 0x00100000)
    receiver = model.LaneReceiver()
    assert push_all(receiver, symbols) == []
    assert receiver.discarded_packets == 1


def test_idle_and_skip_inside_packet_are_dropped():
    symbols = model.encode_packet(0, 0, 0, list(range(32)))
    idle = (1, model.control_word(model.IDLE))
    skip = (1, model.control_word(model.SKIP) | 0x0ABCDEF)
    padded = [idle, symbols[0], skip] + symbols[1:10] + [idle, skip] + symbols[10:]
    assert len(push_all(model.LaneReceiver(), padded)) == 1


@pytest.mark.parametrize("count", [31, 33])
def test_wrong_word_count_is_discarded(count):
    data = list(range(count))
    header = model.sop_word(0, 1, 1)
    crc = model.crc16_words([header] + data)
    symbols = [(1, header)] + [(0, word) for word in data] + [(1, model.eop_word(crc))]
    receiver = model.LaneReceiver()
    assert push_all(receiver, symbols) == []
    assert receiver.discarded_packets == 1


def test_sop_inside_packet_discards_the_open_packet():
    first = model.encode_packet(0, 0, 0, [1] * 32)
    second = model.encode_packet(0, 0, 1, [2] * 32)
    receiver = model.LaneReceiver()
    packets = push_all(receiver, first[:20] + second)
    assert [packet.packet for packet in packets] == [1]
    assert receiver.discarded_packets == 1


def test_unknown_control_inside_packet_discards_it():
    symbols = model.encode_packet(0, 0, 0, [1] * 32)
    receiver = model.LaneReceiver()
    assert push_all(receiver, symbols[:5] + [(1, 0x70000000)] + symbols[5:]) == []
    assert receiver.discarded_packets == 1


def test_words_and_eop_outside_packet_are_ignored():
    symbols = [(0, 5), (1, model.eop_word(0)), (1, 0x40000000)]
    symbols += model.encode_packet(0, 0, 0, [3] * 32)
    receiver = model.LaneReceiver()
    assert len(push_all(receiver, symbols)) == 1
    assert receiver.discarded_packets == 0


def test_lane_and_bank_word_layout():
    counts = [1, 2, 3, 4, 5, 6, 7, 15]
    assert model.pack_counts(counts) == 0xF7654321
    assert model.unpack_counts(0xF7654321) == counts
    counters = [30720, 1, 0, 65535, 2, 3, 4, 0x1234]
    word = model.pack_bank_word(counters)
    assert (word >> 48) & 0xFFFF == 65535
    assert word >> 112 == 0x1234
    assert model.unpack_bank_word(word) == counters
    with pytest.raises(ValueError):
        model.pack_counts([16] + [0] * 7)


# GRAY CODE AND BIN DECISION
def test_gray_conversion():
    assert [model.binary_to_gray(value) for value in range(8)] == [0, 1, 3, 2, 6, 7, 5, 4]
    assert model.gray_to_binary(0b100000) == 63
    assert model.gray_to_binary(0b111111) == 42
    for value in range(model.BINS):
        assert model.gray_to_binary(model.binary_to_gray(value)) == value
        step = model.binary_to_gray(value) ^ model.binary_to_gray((value + 1) % model.BINS)
        assert bin(step).count("1") == 1


@pytest.mark.parametrize("ambient", [0, 3, 9])
def test_bin_decision_every_bin(ambient):
    for bin_index in range(model.BINS):
        gray = model.binary_to_gray(bin_index)
        counts = [ambient + 10 * ((gray >> gate) & 1) for gate in range(6)]
        counts += [ambient + 10, ambient]
        assert model.decide_bin(counts) == bin_index


def test_bin_decision_threshold_is_strict():
    # Gate 0 at exactly half the full-range signal counts as 0.
    assert model.decide_bin([5, 0, 0, 0, 0, 0, 10, 0]) == 0
    assert model.decide_bin([6, 0, 0, 0, 0, 0, 10, 0]) == 1
    # Ambient above a gate clamps that gate at zero.
    assert model.decide_bin([2, 8, 0, 0, 0, 0, 12, 3]) == model.gray_to_binary(0b10)
    assert model.decide_bin([9, 9, 9, 9, 9, 9, 2, 5]) == model.gray_to_binary(0b111111)


# DIVISION AND RESULT FORMAT
@pytest.mark.parametrize("amplitude, offset, fraction", [
    (0, 0, 0),
    (0, 5, 0),
    (-7, 3, 0),
    (100, 0, 0),
    (100, -1, 0),
    (-5, -10, 0),
    (100, 100, 255),
    (100, 1000, 255),
    (1, 1, 255),
    (3, 1, 85),
    (3, 2, 170),
    (257, 256, 255),
    (512, 1, 0),
    (512, 2, 1),
    ((1 << 28) - 1, (1 << 28) - 2, 255),
    ((1 << 28) - 1, 1 << 20, 1),
])
def test_divide_depth(amplitude, offset, fraction):
    assert model.divide_depth(amplitude, offset) == fraction


@pytest.mark.parametrize("value, field", [
    (0, 0), (255, 0), (256, 1), (-1, 0), (-256, 0), (-(1 << 28), 0),
    (65535 * 256 + 255, 65535), (65536 * 256, 65535), ((1 << 28) - 1, 65535),
])
def test_scale_field_shifts_down_and_clamps(value, field):
    assert model.scale_field(value) == field


def test_result_word_layout():
    word = model.lane_result_word(0x2A, 0x5C, (0x123456, -300, 0), True)
    assert word & 0x3FFF == (0x2A << 8) | 0x5C
    assert (word >> 14) & 0xFFFF == 0x1234
    assert (word >> 30) & 0xFFFF == 0
    assert (word >> 46) & 1 == 1
    assert (word >> 47) & 1 == 1
    assert word >> 48 == 0
    full = model.stream_word(word, True, 0xB)
    assert (full >> 48) & 1 == 1
    assert (full >> 49) & 0xF == 0xB
    assert full >> 53 == 0
    assert model.lane_result_word(0, 0, (0, 1 << 20, 5), False) >> 46 == 0


# RESIDUE ARITHMETIC
def test_residue_of_negative_values():
    assert model.residue3(-1) == 2
    assert model.residue3(-2) == 1
    assert model.residue3(-3) == 0
    assert model.residue3(-512) == 1
    assert model.residue3(-7 * 5) == (model.residue3(-7) * model.residue3(5)) % 3


@pytest.mark.parametrize("width", [10, 16, 29])
def test_twos_complement_residue_matches_value(width):
    rng = random.Random(width)
    values = [0, 1, -1, 2, -2, (1 << (width - 1)) - 1, -(1 << (width - 1))]
    values += [rng.randrange(-(1 << (width - 1)), 1 << (width - 1)) for _ in range(200)]
    for value in values:
        pattern = value & ((1 << width) - 1)
        assert model.to_signed(pattern, width) == value
        assert model.residue3_twos_complement(pattern, width) == value % 3


def test_checked_dot_exact_without_fault():
    rng = random.Random(2)
    for _ in range(200):
        coefficients = [rng.randint(-512, 511) for _ in range(model.GATES)]
        counts = [rng.randint(0, 30720) for _ in range(model.GATES)]
        total, error = model.checked_dot(coefficients, counts)
        assert total == sum(c * n for c, n in zip(coefficients, counts))
        assert not error


@pytest.mark.parametrize("delta", [1, -1, 2, 1 << 12, -(1 << 20), 4, -5])
def test_residue_check_catches_a_wrong_product(delta):
    coefficients = [-512, 511, -3, 7, 0, -200, 100, -1]
    counts = [30720, 12, 0, 9, 65535, 3, 1, 7]
    total, error = model.checked_dot(coefficients, counts, {(1, 3): delta}, row=1)
    assert error
    assert total == sum(c * n for c, n in zip(coefficients, counts)) + delta


def test_residue_check_misses_multiples_of_three():
    # A mod-3 code cannot see an error that is a multiple of 3.
    coefficients = [5] * model.GATES
    counts = [1] * model.GATES
    _, error = model.checked_dot(coefficients, counts, {(0, 0): 3 << 5})
    assert not error


def test_residue_error_reaches_result_word(table):
    counts = [20, 2, 2, 2, 2, 2, 25, 2]
    clean = model.solve_pixel(counts, table)
    faulty = model.solve_pixel(counts, table, {(2, 6): 1 << 9})
    assert not clean.residue_error
    assert faulty.residue_error
    assert (faulty.word >> 47) & 1 == 1
    assert faulty.sums[2] == clean.sums[2] + (1 << 9)


# COEFFICIENTS AND SOLVER
def test_coefficient_packing():
    matrix = [[(8 * row + gate) * 21 - 512 for gate in range(8)] for row in range(3)]
    word = model.pack_coefficients(matrix, 0xA5C3)
    assert word >> 240 == 0xA5C3
    assert (word >> 10) & 0x3FF == (matrix[0][1] & 0x3FF)
    assert (word >> 230) & 0x3FF == (matrix[2][7] & 0x3FF)
    assert model.unpack_coefficients(word) == matrix
    with pytest.raises(ValueError):
        model.pack_coefficients([[512] * 8] * 3)


def test_table_is_q2_8_pseudo_inverse(table):
    assert len(table) == model.BINS
    for bin_index, word in enumerate(table):
        assert word >> 240 == make_cases.SPARE_PATTERN
        for row in model.unpack_coefficients(word):
            assert all(-512 <= value <= 511 for value in row)
        # A clean return at the bin centre solves to its amplitude and ambient.
        amplitude, ambient = 400, 60
        gray = model.binary_to_gray(bin_index)
        counts = [ambient + amplitude * ((gray >> gate) & 1) for gate in range(6)]
        counts += [ambient + amplitude * 5 // 4, ambient]
        result = model.solve_pixel(counts, table)
        assert result.bin == bin_index
        assert abs(result.sums[0] - 256 * amplitude) <= 256 * 4
        assert abs(result.sums[1] - 256 * ambient) <= 256 * 4
        assert abs(result.fraction - 128) <= 4


def test_solver_width_holds_worst_case(table):
    for word in table:
        matrix = model.unpack_coefficients(word)
        for row in matrix:
            worst = sum(abs(value) for value in row) * 15 * model.MAX_SUBFRAMES
            assert worst < 1 << 28


# PLACEMENT RULES
def test_compare_position():
    assert model.compare_position((3, 5, 2), (3, 5, 2)) == 0
    assert model.compare_position((3, 5, 3), (3, 5, 2)) == 1
    assert model.compare_position((3, 4, 7), (3, 5, 0)) == -1
    assert model.compare_position((3, 2047, 7), (3, 0, 0)) == 1
    for distance in range(1, 16):
        expected = 1 if distance <= 7 else -1
        assert model.compare_position(((14 + distance) % 16, 0, 0), (14, 2047, 7)) == expected


def test_next_position_wraps_subframe_and_tag():
    assert model.next_position((0, 0, 7), 2) == (0, 1, 0)
    assert model.next_position((0, 1, 7), 2) == (1, 0, 0)
    assert model.next_position((15, 0, 7), 1) == (0, 0, 0)
    assert model.next_position((4, 2046, 7), 2048) == (4, 2047, 0)


def run_slice(table, lanes, **options):
    slice_model = model.SliceModel(table, SUBFRAMES)
    frames = slice_model.run(streams_from(lanes, **options))
    return slice_model, frames


@pytest.fixture(scope="module")
def workload():
    rng = random.Random(7)
    return [(tag, random_frame(rng)) for tag in (5, 6)]


def test_clean_frames_match_direct_sum(table, workload):
    slice_model, frames = run_slice(table, lane_packets(workload))
    assert frames == [model.frame_from_words(words, table, tag) for tag, words in workload]
    assert [frame.tag for frame in frames] == [5, 6]
    assert slice_model.fill_packets == 0
    assert slice_model.crc_errors == 0


def test_lost_packet_is_zero_filled(table, workload):
    lanes = lane_packets(workload)
    index = next(i for i, item in enumerate(lanes[2]) if item[:3] == (6, 1, 3))
    lanes[2][index] = None
    slice_model, frames = run_slice(table, lanes)

    changed = copy_words(workload[1][1])
    zero_packet(changed, 1, 2, 3)
    assert frames[0] == model.frame_from_words(workload[0][1], table, 5)
    assert frames[1] == model.frame_from_words(changed, table, 6, frame_error=True)
    assert slice_model.fill_packets == 1


def test_lost_packet_in_subframe_zero_writes_zeros(table, workload):
    lanes = lane_packets(workload)
    index = next(i for i, item in enumerate(lanes[7]) if item[:3] == (6, 0, 6))
    lanes[7][index] = None
    _, frames = run_slice(table, lanes)
    changed = copy_words(workload[1][1])
    zero_packet(changed, 0, 7, 6)
    assert frames[1] == model.frame_from_words(changed, table, 6, frame_error=True)


def test_repeated_packet_is_dropped(table, workload):
    lanes = lane_packets(workload)
    index = next(i for i, item in enumerate(lanes[5]) if item[:3] == (5, 0, 4))
    lanes[5][index] = [lanes[5][index], lanes[5][index]]
    slice_model, frames = run_slice(table, lanes, gap=40)
    assert frames == [model.frame_from_words(words, table, tag) for tag, words in workload]
    assert slice_model.stale_packets == 1
    assert slice_model.fill_packets == 0


def test_reordered_packets(table, workload):
    # Lane 3 sends packet 5 in the slot of packet 4. Position 4 is zero-filled
    # on lane 3 and its packet 5 is placed. Lane 3 then holds position 5 a
    # whole packet before the other lanes, so the release deadline zero-fills
    # position 5 on them, and every late packet is dropped.
    lanes = lane_packets(workload)
    first = next(i for i, item in enumerate(lanes[3]) if item[:3] == (5, 1, 4))
    lanes[3][first], lanes[3][first + 1] = lanes[3][first + 1], lanes[3][first]
    slice_model, frames = run_slice(table, lanes)
    changed = copy_words(workload[0][1])
    zero_packet(changed, 1, 3, 4)
    for lane in range(model.LANES):
        if lane != 3:
            zero_packet(changed, 1, lane, 5)
    assert frames[0] == model.frame_from_words(changed, table, 5, frame_error=True)
    assert frames[1] == model.frame_from_words(workload[1][1], table, 6)
    assert slice_model.fill_packets == 8
    assert slice_model.stale_packets == 8


def test_crc_failure_is_zero_filled(table, workload):
    streams = streams_from(lane_packets(workload))
    # Symbol 1 is the first data word of the first packet of lane 4.
    ctrl, word = streams[4][1]
    streams[4][1] = (ctrl, word ^ 0x8)
    slice_model = model.SliceModel(table, SUBFRAMES)
    frames = slice_model.run(streams)
    changed = copy_words(workload[0][1])
    zero_packet(changed, 0, 4, 0)
    assert frames[0] == model.frame_from_words(changed, table, 5, frame_error=True)
    assert slice_model.crc_errors == 1
    assert slice_model.fill_packets == 1


def test_lane_skew_changes_nothing(table, workload):
    streams = streams_from(lane_packets(workload))
    idle = (1, model.control_word(model.SKIP))
    for lane in range(model.LANES):
        streams[lane] = [idle] * (12 * lane // 7) + streams[lane]
    frames = model.SliceModel(table, SUBFRAMES).run(streams)
    assert frames == [model.frame_from_words(words, table, tag) for tag, words in workload]


def test_stopped_lane_does_not_stall_the_others(table, workload):
    streams = streams_from(lane_packets(workload))
    streams[6] = [None] * len(streams[6])
    slice_model = model.SliceModel(table, SUBFRAMES)
    frames = slice_model.run(streams)
    assert len(frames) == 2
    for (tag, words), frame in zip(workload, frames):
        changed = copy_words(words)
        for subframe in range(SUBFRAMES):
            for packet in range(model.PACKETS_PER_SUBFRAME):
                zero_packet(changed, subframe, 6, packet)
        assert frame == model.frame_from_words(changed, table, tag, frame_error=True)
    assert slice_model.fill_packets == 2 * SUBFRAMES * model.PACKETS_PER_SUBFRAME


def test_subframe_zero_replaces_stale_bank_contents(table, workload):
    slice_model = model.SliceModel(table, SUBFRAMES)
    for bank in slice_model.banks:
        for pixel in range(model.LANE_PIXELS):
            bank[pixel] = [4800 + pixel] * model.GATES
    frames = slice_model.run(streams_from(lane_packets(workload)))
    assert frames == [model.frame_from_words(words, table, tag) for tag, words in workload]


def test_resync_waits_for_subframe_zero(table, workload):
    lanes = lane_packets(workload)
    # Start in the middle of the first frame: its remaining packets are
    # discarded and the second frame is the first one solved.
    lanes = [packets[12:] for packets in lanes]
    slice_model, frames = run_slice(table, lanes)
    assert frames == [model.frame_from_words(workload[1][1], table, 6)]
    assert slice_model.stale_packets == 8 * 4


def test_resync_adopts_tag_of_lowest_lane(table, workload):
    # Lane 0 starts at the second frame, so its tag is adopted and the other
    # lanes' packets of the first frame fall behind.
    lanes = lane_packets(workload)
    lanes[0] = lanes[0][16:]
    _, frames = run_slice(table, lanes)
    changed = copy_words(workload[1][1])
    for lane in range(1, model.LANES):
        for subframe in range(SUBFRAMES):
            for packet in range(model.PACKETS_PER_SUBFRAME):
                zero_packet(changed, subframe, lane, packet)
    assert frames == [model.frame_from_words(changed, table, 6, frame_error=True)]


def test_gap_timeout_aborts_the_frame(table, workload):
    lanes = lane_packets(workload)
    streams = streams_from([packets[:5] for packets in lanes])
    idle = (1, model.control_word(model.IDLE))
    pause = [idle] * (model.GAP_TIMEOUT + 50)
    rest = streams_from([packets[16:] for packets in lanes])
    slice_model = model.SliceModel(table, SUBFRAMES)
    frames = slice_model.run([head + pause + tail for head, tail in zip(streams, rest)])
    assert slice_model.aborted_frames == 1
    assert frames == [model.frame_from_words(workload[1][1], table, 6)]


def test_slice_result_stream_is_raster_ordered(table):
    words = [[[model.pack_counts([0] * 6 + [0, 0])] * model.LANE_PIXELS
              for _ in range(model.LANES)] for _ in range(SUBFRAMES)]
    # One bright pixel at row 3, column 21: lane 5, lane pixel 26.
    gray = model.binary_to_gray(9)
    bright = [8 * ((gray >> gate) & 1) for gate in range(6)] + [10, 0]
    words[0][5][26] = model.pack_counts(bright)
    frame = model.frame_from_words(words, table, 0)
    raster = 64 * 3 + 21
    assert model.raster_to_lane(raster) == (5, 26)
    assert model.lane_to_raster(5, 26) == raster
    lit = [index for index, word in enumerate(frame.words) if word & (1 << 46)]
    assert lit == [raster]
    assert (frame.words[raster] >> 8) & 0x3F == 9


# WORKLOAD CASES
def test_workload_cases_are_current():
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "make_cases.py")
    result = subprocess.run([sys.executable, script, "--check"],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr


def test_workload_case_sizes():
    folder = make_cases.DEFAULT_OUTPUT
    sizes = {"coef.hex": (64, 64), "words.hex": (12288, 8), "expected.hex": (6144, 16)}
    for name, (lines, digits) in sizes.items():
        with open(os.path.join(folder, name)) as handle:
            content = handle.read().splitlines()
        assert content[0] == make_cases.HEADER
        assert len(content) == lines + 1
        for line in content[1:]:
            assert len(line) == digits
            int(line, 16)
