# ==============================================================
# tile_codec.py  Tile stream encoder and bit-exact decoder
# ==============================================================

from code_table import MAX_CODE_LENGTH, TABLE_SYMBOLS, TableWords

TILE_WEIGHTS  = 1024
LANE_COUNT    = 4
LANE_WEIGHTS  = 256
HEADER_BYTES  = 16
UNIT_BYTES    = 16
RAW_UNITS     = 65
MAX_UNITS     = 67
RAW_LANE_BITS = 8 * LANE_WEIGHTS

# A lane draws 16 bits a cycle on average from the input buffer's 64-bit port
LANE_SUPPLY_BITS    = 16
LANE_SUPPLY_INITIAL = 64


class DecodeError(Exception):
    pass


def substream_bytes(length_bits):
    return 8 * ((length_bits + 63) // 64)


def round_to_unit(size):
    return UNIT_BYTES * ((size + UNIT_BYTES - 1) // UNIT_BYTES)


def stream_layout(lengths):
    """Byte start of each substream and the stream size in bytes."""
    starts = []
    position = HEADER_BYTES
    for length in lengths:
        starts.append(position)
        position += substream_bytes(length)
    return starts, round_to_unit(position)


# ==============================================================
# Encoder
# ==============================================================

def lane_symbols(lane_weights, table):
    return [table.code_of(value) for value in lane_weights]


def pack_symbols(symbols):
    """Substream bytes (zero padded to 64 bits) and its length in bits."""
    accumulator = 0
    length_bits = 0
    for code, length, literal in symbols:
        accumulator = (accumulator << length) | code
        length_bits += length
        if literal is not None:
            accumulator = (accumulator << 8) | literal
            length_bits += 8
    size = substream_bytes(length_bits)
    accumulator <<= 8 * size - length_bits
    return accumulator.to_bytes(size, "big"), length_bits


def supply_excess(symbol_bits):
    """Largest excess of the first k symbols' bits over 16k + 64."""
    worst = -LANE_SUPPLY_INITIAL
    used = 0
    for count, bits in enumerate(symbol_bits, start=1):
        used += bits
        worst = max(worst, used - LANE_SUPPLY_BITS * count - LANE_SUPPLY_INITIAL)
    return worst


def build_header(lengths, raw, reserved=0):
    header = bytearray(HEADER_BYTES)
    for lane, length in enumerate(lengths):
        header[2 * lane] = length & 0xFF
        header[2 * lane + 1] = (length >> 8) & 0xFF
    header[8] = 1 if raw else 0
    header[8] |= reserved & 0xFE
    return header


def raw_stream(weights):
    stream = build_header([RAW_LANE_BITS] * LANE_COUNT, raw=True)
    stream += bytes(weights)
    return bytes(stream)


class EncodedTile:
    def __init__(self, stream, raw, reason, coded_units, excess, lengths):
        self.stream = stream
        self.raw = raw
        self.reason = reason
        self.coded_units = coded_units
        self.excess = excess
        self.lengths = lengths

    @property
    def units(self):
        return len(self.stream) // UNIT_BYTES


def symbol_stream(lanes):
    """Coded stream, substream lengths and the worst supply excess."""
    lengths = []
    payload = bytearray()
    excess = -LANE_SUPPLY_INITIAL
    for symbols in lanes:
        data, length_bits = pack_symbols(symbols)
        lengths.append(length_bits)
        payload += data
        bits = [length + (8 if literal is not None else 0) for _, length, literal in symbols]
        excess = max(excess, supply_excess(bits))
    stream = build_header(lengths, raw=False) + payload
    stream += bytes(round_to_unit(len(stream)) - len(stream))
    return bytes(stream), lengths, excess


def tile_symbols(weights, table):
    return [lane_symbols(weights[LANE_WEIGHTS * lane:LANE_WEIGHTS * (lane + 1)], table)
            for lane in range(LANE_COUNT)]


def encode_tile(weights, table, force=None):
    """Stream of one tile; force is None, 'coded' or 'raw'."""
    if len(weights) != TILE_WEIGHTS:
        raise ValueError("a tile has 1024 weights")
    weights = [value & 0xFF for value in weights]
    stream, lengths, excess = symbol_stream(tile_symbols(weights, table))
    coded_units = len(stream) // UNIT_BYTES

    reason = "coded"
    if force == "raw":
        reason = "raw on request"
    elif force == "coded":
        reason = "coded on request"
    elif coded_units > RAW_UNITS:
        reason = "raw, longer than raw"
    elif excess > 0:
        reason = "raw, lane supply"

    if reason.startswith("raw"):
        return EncodedTile(raw_stream(weights), True, reason, coded_units, excess,
                           [RAW_LANE_BITS] * LANE_COUNT)
    return EncodedTile(stream, False, reason, coded_units, excess, lengths)


# ==============================================================
# Decoder
# ==============================================================

def decode_lane_raw(data, length_bits):
    if RAW_LANE_BITS > length_bits:
        raise DecodeError("raw substream shorter than 256 bytes")
    return list(data[:LANE_WEIGHTS])


def decode_lane_coded(data, length_bits, table):
    # Bits past the declared length read as zero. A symbol that reaches
    # them is an error, so their value never shows in a good result.
    tail = MAX_CODE_LENGTH + 8
    whole = int.from_bytes(data, "big") >> (8 * len(data) - length_bits)
    window_bits = whole << tail
    total = length_bits + tail
    # Only escape lengths 1 to 11 give an escape, as in the decoder's
    # code table; a copy with 0 or 12 to 15 decodes table symbols alone
    escape_valid = 1 <= table.escape_length <= MAX_CODE_LENGTH
    escape_shift = MAX_CODE_LENGTH - table.escape_length if escape_valid else 0
    escape_prefix = table.escape_left >> escape_shift

    weights = []
    position = 0
    for _ in range(LANE_WEIGHTS):
        window = (window_bits >> (total - position - MAX_CODE_LENGTH)) & 0x7FF
        code_length = 0
        for length in range(1, MAX_CODE_LENGTH + 1):
            if window < table.limit[length]:
                code_length = length
                break
        if code_length == 0:
            raise DecodeError("invalid code")

        if escape_valid and (window >> escape_shift) == escape_prefix:
            literal_end = position + table.escape_length + 8
            literal = (window_bits >> (total - literal_end)) & 0xFF
            weights.append(literal)
            position = literal_end
        else:
            offset = ((window - table.limit[code_length - 1]) & 0xFFF) >> (MAX_CODE_LENGTH - code_length)
            index = (table.first_index[code_length] + offset) & 0x7F
            if index > TABLE_SYMBOLS - 1:
                raise DecodeError("code index above 63")
            weights.append(table.symbols[index])
            position += code_length

        if position > length_bits:
            raise DecodeError("symbols end past the substream length")
    return weights


def parse_header(stream):
    header = stream[:HEADER_BYTES]
    lengths = [header[2 * lane] | (header[2 * lane + 1] << 8) for lane in range(LANE_COUNT)]
    raw = header[8] & 1
    reserved = (header[8] & 0xFE) | any(header[9:HEADER_BYTES])
    return lengths, raw, reserved


def decode_stream(stream, table_words):
    """1024 weights of a fetched stream, or DecodeError."""
    if len(stream) < HEADER_BYTES or len(stream) % UNIT_BYTES:
        raise DecodeError("stream not a whole number of units")
    table = table_words if isinstance(table_words, TableWords) else TableWords(table_words)
    lengths, raw, reserved = parse_header(stream)
    if reserved:
        raise DecodeError("nonzero reserved header bits")
    starts, size = stream_layout(lengths)
    if size > len(stream):
        raise DecodeError("substreams exceed the fetched length")

    weights = []
    for lane in range(LANE_COUNT):
        data = stream[starts[lane]:starts[lane] + substream_bytes(lengths[lane])]
        if raw:
            weights += decode_lane_raw(data, lengths[lane])
        else:
            weights += decode_lane_coded(data, lengths[lane], table)
    return weights


def bits_per_weight(units):
    return 8.0 * UNIT_BYTES * units / TILE_WEIGHTS
