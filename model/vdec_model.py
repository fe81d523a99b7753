import zlib
from collections import Counter, namedtuple
from dataclasses import dataclass, field

import numpy as np

# FORMAT CONSTANTS
WIDTH = 1920
MAX_HEIGHT = 1080
PACKETS = 24
GROUPS = 1920
REGION_WORDS = 480
BAND_WORDS = (15, 15, 30, 60, 120, 240)  # LL5, H5, H4, H3, H2, H1
BAND_OFFSETS = (0, 15, 30, 60, 120, 240)
GAIN = ((5, 5, 4, 3, 2, 1), (4, 4, 3, 2, 1, 0))  # per vertical band L, H
MAX_COUNT = 15
MAX_MAGNITUDE = 32767
SAMPLE_MIN = 4
SAMPLE_MAX = 1019

DEADZONE = 0
UNIFORM = 1

SOC = b"\xff\x10"
EOC = b"\xff\x11"
PIH = b"\xff\x12"
PIH_LENGTH = 8

SOP = 0x100
EOP = 0x200

Picture = namedtuple("Picture", "y cb cr")


def packet_fields(packet):
    """Return (v, c, b) of packet index p = 12v + 6c + b."""
    return packet // 12, (packet // 6) % 2, packet % 6


PACKET_WORDS = tuple(BAND_WORDS[p % 6] for p in range(PACKETS))
PACKET_OFFSETS = tuple(REGION_WORDS * (p // 6) + BAND_OFFSETS[p % 6] for p in range(PACKETS))
PACKET_GAIN = np.array([GAIN[p // 12][p % 6] for p in range(PACKETS)], dtype=np.int64)
GROUP_PACKET = np.repeat(np.arange(PACKETS), PACKET_WORDS)
NIBBLE_WEIGHTS = np.array([8, 4, 2, 1], dtype=np.int64)


def packet_slice(packet):
    return slice(PACKET_OFFSETS[packet], PACKET_OFFSETS[packet] + PACKET_WORDS[packet])


# ARITHMETIC
def wrap16(values, stats=None):
    wrapped = ((values + 0x8000) & 0xFFFF) - 0x8000
    if stats is not None:
        stats["wrap"] += int(np.count_nonzero(wrapped != values))
    return wrapped


def bit_length(values):
    values = np.asarray(values, dtype=np.int64)
    lengths = np.zeros(values.shape, dtype=np.int64)
    for bit in range(16):
        lengths += (values >> bit) > 0
    return lengths


def output_samples(values, stats=None):
    samples = values + 512
    if stats is not None:
        stats["clamp_low"] += int(np.count_nonzero(samples < SAMPLE_MIN))
        stats["clamp_high"] += int(np.count_nonzero(samples > SAMPLE_MAX))
    return np.clip(samples, SAMPLE_MIN, SAMPLE_MAX)


# 5/3 LIFTING ON THE LAST AXIS
def forward_lift(x):
    even = x[..., 0::2]
    odd = x[..., 1::2]
    next_even = np.concatenate((even[..., 1:], even[..., -1:]), axis=-1)
    high = odd - ((even + next_even) >> 1)
    previous_high = np.concatenate((high[..., :1], high[..., :-1]), axis=-1)
    low = even + ((previous_high + high + 2) >> 2)
    return low, high


def inverse_lift(low, high, stats=None):
    previous_high = np.concatenate((high[..., :1], high[..., :-1]), axis=-1)
    even = wrap16(low - ((previous_high + high + 2) >> 2), stats)
    next_even = np.concatenate((even[..., 1:], even[..., -1:]), axis=-1)
    odd = wrap16(high + ((even + next_even) >> 1), stats)
    x = np.empty(low.shape[:-1] + (2 * low.shape[-1],), dtype=np.int64)
    x[..., 0::2] = even
    x[..., 1::2] = odd
    return x


# FORWARD TRANSFORM
def forward_transform(picture):
    """Return bands[v][component][b], each an array of shape (K, band length)."""
    bands = [[None] * 3 for _ in range(2)]
    for component, samples in enumerate(picture):
        x = np.asarray(samples, dtype=np.int64) - 512
        low, high = forward_lift(x.T)
        for v, lines in enumerate((low.T, high.T)):
            highs = []
            for _ in range(5):
                lines, detail = forward_lift(lines)
                highs.append(detail)
            bands[v][component] = [lines] + highs[::-1]
    return bands


def bands_to_groups(bands):
    precincts = bands[0][0][0].shape[0]
    groups = np.empty((precincts, GROUPS, 4), dtype=np.int64)
    for packet in range(PACKETS):
        v, c, b = packet_fields(packet)
        if c == 0:
            words = bands[v][0][b].reshape(precincts, -1, 4)
        else:
            cb = bands[v][1][b].reshape(precincts, -1, 2)
            cr = bands[v][2][b].reshape(precincts, -1, 2)
            words = np.concatenate((cb, cr), axis=2)
        groups[:, packet_slice(packet)] = words
    return groups


def groups_to_bands(groups):
    precincts = groups.shape[0]
    bands = [[[None] * 6 for _ in range(3)] for _ in range(2)]
    for packet in range(PACKETS):
        v, c, b = packet_fields(packet)
        words = groups[:, packet_slice(packet)]
        if c == 0:
            bands[v][0][b] = words.reshape(precincts, -1)
        else:
            bands[v][1][b] = words[:, :, :2].reshape(precincts, -1)
            bands[v][2][b] = words[:, :, 2:].reshape(precincts, -1)
    return bands


def forward_groups(picture):
    height = picture.y.shape[0]
    if height % 2 or not 2 <= height <= MAX_HEIGHT:
        raise ValueError(f"frame height {height} is not even or out of range")
    return bands_to_groups(forward_transform(picture))


# QUANTIZATION
def truncations(q, r=0):
    """Truncation T of every group for precinct quantization q and refinement r.

    Packets below r keep one more bitplane, as with the refinement of a JPEG XS precinct header.
    """
    refined = (np.arange(PACKETS) < r).astype(np.int64)
    return np.maximum(0, q - PACKET_GAIN - refined)[GROUP_PACKET]


def quantize(groups, q, qtype, r=0):
    shift = truncations(q, r)[:, None]
    magnitude = np.abs(groups)
    if qtype == DEADZONE:
        m = magnitude >> shift
    else:
        m = (magnitude + ((1 << shift) >> 1)) >> shift
    m = np.minimum(m, MAX_MAGNITUDE)
    counts = bit_length(m.max(axis=-1))
    return m, groups < 0, counts


def dequantize(m, negative, q, qtype, stats=None, r=0):
    shift = truncations(q, r)[:, None]
    if qtype == DEADZONE:
        magnitude = (m << shift) + ((1 << shift) >> 1)
    else:
        magnitude = m << shift
    magnitude = np.where(m == 0, 0, magnitude)
    if stats is not None:
        stats["saturate"] += int(np.count_nonzero(magnitude > MAX_MAGNITUDE))
    magnitude = np.minimum(magnitude, MAX_MAGNITUDE)
    return np.where(negative, -magnitude, magnitude)


# BIT PACKING
def pack_codes(values, lengths):
    """Pack codes MSB first and pad the last byte with zero bits."""
    values = np.asarray(values, dtype=np.int64).ravel()
    lengths = np.broadcast_to(np.asarray(lengths, dtype=np.int64), values.shape)
    if values.size == 0:
        return b""
    width = int(lengths.max())
    shifts = lengths[:, None] - 1 - np.arange(width)[None, :]
    bits = (values[:, None] >> np.maximum(shifts, 0)) & 1
    return np.packbits(bits[shifts >= 0].astype(np.uint8)).tobytes()


def predicted_codes(delta):
    """Variable-length codes of count residuals: '0', '10 1..1 0' or '11 1..1 0'."""
    size = np.abs(delta)
    prefix = np.where(delta > 0, 2, 3)
    ones = ((1 << np.maximum(size - 1, 0)) - 1) << 1
    values = np.where(size == 0, 0, (prefix << size) | ones)
    lengths = np.where(size == 0, 1, size + 2)
    return values, lengths


def data_nibbles(m, negative, counts):
    """Sign nibble and bitplane nibbles (plane M-1 first) of every group with M > 0."""
    coded = counts > 0
    m = m[coded]
    counts = counts[coded]
    signs = negative[coded].astype(np.int64) @ NIBBLE_WEIGHTS
    planes = counts[:, None] - 1 - np.arange(MAX_COUNT)[None, :]
    bits = (m[:, None, :] >> np.maximum(planes, 0)[:, :, None]) & 1
    nibbles = np.concatenate((signs[:, None], bits @ NIBBLE_WEIGHTS), axis=1)
    valid = np.concatenate((np.ones((len(counts), 1), dtype=bool), planes >= 0), axis=1)
    return nibbles[valid]


# PRECINCT SIZE AND RATE CONTROL
def packet_sizes(counts, above, allow_predicted):
    """Bytes of each packet and the choice of predicted counts, for the given counts."""
    offsets = list(PACKET_OFFSETS)
    data_bits = np.add.reduceat(np.where(counts > 0, 4 + 4 * counts, 0), offsets)
    raw_bytes = (4 * np.array(PACKET_WORDS) + 7) // 8
    _, lengths = predicted_codes(counts - above)
    predicted_bytes = (np.add.reduceat(lengths, offsets) + 7) // 8
    if allow_predicted:
        predicted = predicted_bytes < raw_bytes
    else:
        predicted = np.zeros(PACKETS, dtype=bool)
    count_bytes = np.where(predicted, predicted_bytes, raw_bytes)
    return 5 + count_bytes + (data_bits + 7) // 8, predicted


def precinct_size(groups, q, qtype, above, allow_predicted, r=0):
    _, _, counts = quantize(groups, q, qtype, r)
    sizes, _ = packet_sizes(counts, above, allow_predicted)
    return 5 + int(sizes.sum())


def choose_q(groups, qtype, above, allow_predicted, budget):
    """Finest (Q, R) whose precinct fits the budget, else the coarsest Q.

    R = PACKETS at Q equals R = 0 at Q - 1, so once Q is found the refinement is searched below PACKETS.
    """
    for q in range(MAX_COUNT + 1):
        if precinct_size(groups, q, qtype, above, allow_predicted) <= budget:
            break
    else:
        return MAX_COUNT, 0
    if q == 0:
        return 0, 0
    for r in range(PACKETS - 1, 0, -1):
        if precinct_size(groups, q, qtype, above, allow_predicted, r) <= budget:
            return q, r
    return q, 0


# ENCODER
def encode_precinct(groups, q, qtype, above, count_mode, r=0):
    """Return the precinct bytes and its counts. count_mode is auto, raw or predicted."""
    m, negative, counts = quantize(groups, q, qtype, r)
    if count_mode == "auto":
        _, predicted = packet_sizes(counts, above, True)
    else:
        predicted = np.full(PACKETS, count_mode == "predicted")

    body = bytearray()
    for packet in range(PACKETS):
        part = packet_slice(packet)
        if predicted[packet]:
            count_bytes = pack_codes(*predicted_codes(counts[part] - above[part]))
        else:
            count_bytes = pack_codes(counts[part], 4)
        data_bytes = pack_codes(data_nibbles(m[part], negative[part], counts[part]), 4)
        body.append(int(predicted[packet]))
        body += len(count_bytes).to_bytes(2, "big")
        body += len(data_bytes).to_bytes(2, "big")
        body += count_bytes
        body += data_bytes
    return len(body).to_bytes(3, "big") + bytes([q, r]) + bytes(body), counts


def picture_header(height, qtype):
    return PIH + PIH_LENGTH.to_bytes(2, "big") + WIDTH.to_bytes(2, "big") + height.to_bytes(2, "big") + bytes([qtype, 0])


def encode_groups(groups, qtype, bytes_per_precinct=None, q=None, count_mode="auto"):
    """Codestream of one frame from its coefficient groups (K, 1920, 4).

    Either q (one value or one per precinct) or bytes_per_precinct (average budget) is given. The
    rate control carries unused budget forward to the next precinct.
    """
    precincts = groups.shape[0]
    if q is not None:
        q_list = [q] * precincts if np.isscalar(q) else list(q)
    stream = bytearray(SOC + picture_header(2 * precincts, qtype))
    above = np.zeros(GROUPS, dtype=np.int64)
    spent = 0
    for k in range(precincts):
        allow_predicted = k > 0 or count_mode == "predicted"
        if q is None:
            budget = (k + 1) * bytes_per_precinct - spent
            q_k, r_k = choose_q(groups[k], qtype, above, allow_predicted and count_mode != "raw", budget)
        else:
            q_k, r_k = q_list[k], 0
        mode = "raw" if count_mode == "auto" and k == 0 else count_mode
        precinct, above = encode_precinct(groups[k], q_k, qtype, above, mode, r_k)
        spent += len(precinct)
        stream += precinct
    stream += EOC
    return bytes(stream)


def encode_picture(picture, qtype, bytes_per_precinct=None, q=None, count_mode="auto"):
    return encode_groups(forward_groups(picture), qtype, bytes_per_precinct, q, count_mode)


def frame_records(codestream):
    """Byte records {eop, sop, byte} of one frame as the MAC delivers it."""
    records = list(codestream)
    records[0] |= SOP
    records[-1] |= EOP
    return records


# DECODER
class StreamError(Exception):
    pass


@dataclass
class PacketInfo:
    precinct: int
    index: int
    predicted: bool
    count_bytes: int
    data_bytes: int
    counts: np.ndarray


@dataclass
class FrameResult:
    start: int
    end: int = 0
    height: int = 0
    qtype: int = 0
    error: str = ""
    picture: Picture = None
    coefficients: np.ndarray = None
    q: list = field(default_factory=list)
    packets: list = field(default_factory=list)
    stats: Counter = field(default_factory=Counter)

    @property
    def good(self):
        return not self.error


class FrameReader:
    """Bytes of one frame with the MAC framing checks."""

    def __init__(self, records, start):
        self.data = np.asarray(records, dtype=np.int64)
        self.start = start
        self.position = start

    def take(self, count, last=False):
        end = self.position + count
        if end > len(self.data):
            self.position = len(self.data)
            raise StreamError("stream ends inside the frame")
        chunk = self.data[self.position:end]
        sop = (chunk & SOP) != 0
        eop = (chunk & EOP) != 0
        if self.position == self.start:
            sop[0] = False
        if last:
            eop[-1] = False
        flagged = np.flatnonzero(sop | eop)
        if flagged.size:
            first = int(flagged[0])
            if sop[first]:
                self.position += first
                raise StreamError("in_sop inside the frame")
            self.position += first + 1
            raise StreamError("in_eop before the end of the frame")
        self.position = end
        return (chunk & 0xFF).astype(np.uint8).tobytes()


def decode_counts(payload, words, predicted, above):
    bits = np.unpackbits(np.frombuffer(payload, dtype=np.uint8)).astype(np.int64)
    if not predicted:
        if len(bits) < 4 * words:
            raise StreamError("count sub-packet too short")
        counts = bits[:4 * words].reshape(words, 4) @ NIBBLE_WEIGHTS
        used = 4 * words
    else:
        index = np.where(bits == 0, np.arange(len(bits)), len(bits))
        next_zero = np.minimum.accumulate(index[::-1])[::-1].tolist()
        bit_list = bits.tolist()
        counts = np.empty(words, dtype=np.int64)
        position = 0
        for group in range(words):
            if position >= len(bit_list):
                raise StreamError("count sub-packet too short")
            if bit_list[position] == 0:
                delta = 0
                position += 1
            else:
                if position + 2 >= len(bit_list) or next_zero[position + 2] >= len(bit_list):
                    raise StreamError("count sub-packet too short")
                end = next_zero[position + 2]
                delta = end - position - 1
                if bit_list[position + 1]:
                    delta = -delta
                position = end + 1
            counts[group] = above[group] + delta
            if not 0 <= counts[group] <= MAX_COUNT:
                raise StreamError("count outside 0..15")
        used = position
    if (used + 7) // 8 != len(payload):
        raise StreamError("count sub-packet length mismatch")
    return counts


def decode_data(payload, counts):
    lengths = np.where(counts > 0, 4 + 4 * counts, 0)
    total = int(lengths.sum())
    if (total + 7) // 8 != len(payload):
        raise StreamError("data sub-packet length mismatch")
    bits = np.unpackbits(np.frombuffer(payload, dtype=np.uint8)).astype(np.int64)
    bits = np.append(bits, np.zeros(64, dtype=np.int64))
    starts = np.cumsum(lengths) - lengths
    lane = np.arange(4)
    negative = (bits[starts[:, None] + lane] == 1) & (counts[:, None] > 0)
    m = np.zeros((len(counts), 4), dtype=np.int64)
    for plane_index in range(MAX_COUNT):
        valid = counts > plane_index
        plane = np.maximum(counts - 1 - plane_index, 0)
        value = bits[starts[:, None] + 4 + 4 * plane_index + lane]
        m += np.where(valid[:, None], value << plane[:, None], 0)
    return m, negative


def horizontal_synthesis(groups, stats=None):
    """L and H lines (Y, Cb, Cr) of one precinct from its dequantized groups."""
    bands = groups_to_bands(groups[None])
    lines = []
    for v in range(2):
        components = []
        for component in range(3):
            line = bands[v][component][0][0]
            for b in range(1, 6):
                line = inverse_lift(line, bands[v][component][b][0], stats)
            components.append(line)
        lines.append(components)
    return lines


def parse_picture_header(reader, frame):
    if reader.take(2) != SOC:
        raise StreamError("SOC marker")
    header = reader.take(2 + PIH_LENGTH)
    if header[:2] != PIH:
        raise StreamError("PIH marker")
    if int.from_bytes(header[2:4], "big") != PIH_LENGTH:
        raise StreamError("Lpih")
    if int.from_bytes(header[4:6], "big") != WIDTH:
        raise StreamError("Wf")
    frame.height = int.from_bytes(header[6:8], "big")
    if frame.height % 2 or not 2 <= frame.height <= MAX_HEIGHT:
        raise StreamError("Hf")
    frame.qtype = header[8]
    if frame.qtype > UNIFORM:
        raise StreamError("Qpih")


def decode_precinct(reader, frame, k, above):
    """Dequantized groups and counts of precinct k."""
    header = reader.take(5)
    precinct_bytes = int.from_bytes(header[:3], "big")
    q = header[3]
    r = header[4]
    if q > MAX_COUNT:
        raise StreamError("Q outside 0..15")
    if r > PACKETS:
        raise StreamError("R outside 0..24")
    frame.q.append(q)

    counts = np.zeros(GROUPS, dtype=np.int64)
    m = np.zeros((GROUPS, 4), dtype=np.int64)
    negative = np.zeros((GROUPS, 4), dtype=bool)
    consumed = 0
    for packet in range(PACKETS):
        part = packet_slice(packet)
        header = reader.take(5)
        flags = header[0]
        count_bytes = int.from_bytes(header[1:3], "big")
        data_bytes = int.from_bytes(header[3:5], "big")
        if flags & 0xFE:
            raise StreamError("packet flags")
        predicted = bool(flags & 1)
        counts[part] = decode_counts(reader.take(count_bytes), PACKET_WORDS[packet], predicted, above[part])
        m[part], negative[part] = decode_data(reader.take(data_bytes), counts[part])
        frame.packets.append(PacketInfo(k, packet, predicted, count_bytes, data_bytes, counts[part].copy()))
        consumed += 5 + count_bytes + data_bytes
    if consumed != precinct_bytes:
        raise StreamError("Lprc mismatch")
    return dequantize(m, negative, q, frame.qtype, frame.stats, r), counts


def decode_frame(reader, frame):
    parse_picture_header(reader, frame)
    precincts = frame.height // 2
    planes = [np.zeros((frame.height, WIDTH >> (component > 0)), dtype=np.int64) for component in range(3)]
    frame.coefficients = np.zeros((precincts, GROUPS, 4), dtype=np.int64)
    stats = frame.stats

    above = np.zeros(GROUPS, dtype=np.int64)
    previous_even = None
    previous_high = None
    for k in range(precincts):
        frame.coefficients[k], above = decode_precinct(reader, frame, k, above)
        low, high = horizontal_synthesis(frame.coefficients[k], stats)

        # Vertical pass against the line memory
        upper_high = high if k == 0 else previous_high
        even = [wrap16(low[c] - ((upper_high[c] + high[c] + 2) >> 2), stats) for c in range(3)]
        for c in range(3):
            if k > 0:
                odd = wrap16(previous_high[c] + ((previous_even[c] + even[c]) >> 1), stats)
                planes[c][2 * k - 1] = output_samples(odd, stats)
            planes[c][2 * k] = output_samples(even[c], stats)
        previous_even = even
        previous_high = high

    # End-of-frame pass
    for c in range(3):
        last = wrap16(previous_high[c] + previous_even[c], stats)
        planes[c][2 * precincts - 1] = output_samples(last, stats)

    if reader.take(2, last=True) != EOC:
        raise StreamError("EOC marker")
    frame.picture = Picture(*planes)


def decode_stream(records):
    """Decode byte records {eop, sop, byte}. Return the frames and the number of stream errors.

    After an error the frame is dropped and bytes are discarded up to the next in_sop. An in_sop
    inside a frame ends that frame and starts the next one on the same byte.
    """
    records = np.asarray(records, dtype=np.int64)
    frames = []
    errors = 0
    position = 0
    while position < len(records):
        if not records[position] & SOP:
            position += 1
            continue
        frame = FrameResult(start=position)
        reader = FrameReader(records, position)
        try:
            decode_frame(reader, frame)
        except StreamError as error:
            frame.error = str(error)
            frame.picture = None
            errors += 1
        frame.end = reader.position
        frames.append(frame)
        position = max(reader.position, position + 1)
    return frames, errors


def decode_codestream(codestream):
    """Decode one frame given as plain bytes."""
    frames, _ = decode_stream(frame_records(codestream))
    return frames[0]


# BT.1120 LINE DATA
def line_words(picture, line):
    """The 1920 words {Y, C} of an active line, C running Cb0 Cr0 Cb1 Cr1 ..."""
    chroma = np.empty(WIDTH, dtype=np.int64)
    chroma[0::2] = picture.cb[line]
    chroma[1::2] = picture.cr[line]
    return (picture.y[line].astype(np.int64) << 10) | chroma


def line_crc(words):
    words = np.asarray(words, dtype=np.int64)
    octets = np.stack((words & 0xFF, (words >> 8) & 0xFF, words >> 16), axis=1)
    return zlib.crc32(octets.astype(np.uint8).tobytes())


def picture_crcs(picture):
    return [line_crc(line_words(picture, line)) for line in range(picture.y.shape[0])]


def psnr(reference, decoded):
    """PSNR in dB of each component against a 10-bit peak."""
    figures = []
    for original, result in zip(reference, decoded):
        error = np.mean((np.asarray(original, dtype=np.float64) - result) ** 2)
        figures.append(float("inf") if error == 0 else 10 * np.log10(1023.0 ** 2 / error))
    return figures
