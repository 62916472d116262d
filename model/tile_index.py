# ==============================================================
# tile_index.py  Memory image, tile index and fetch rule
# ==============================================================

from tile_codec import (DecodeError, MAX_UNITS, TILE_WEIGHTS, UNIT_BYTES,
                        decode_stream)
from code_table import TABLE_WORDS

GROUP_COUNT   = 64
GROUP_TILES   = 32
TILE_COUNT    = GROUP_COUNT * GROUP_TILES
MEMORY_BYTES  = 1 << 20
MEMORY_UNITS  = MEMORY_BYTES // UNIT_BYTES
BASE_MASK     = (1 << 28) - 1
GLEN_MASK     = (1 << 12) - 1
OFFSET_MASK   = (1 << 16) - 1
BEAT_WEIGHTS  = 16
TILE_BEATS    = TILE_WEIGHTS // BEAT_WEIGHTS

# ==============================================================
# Register map
# ==============================================================

ADDRESS_STATUS = 0x0004
ADDRESS_BASE   = 0x0100
ADDRESS_GLEN   = 0x0200
ADDRESS_FINE   = 0x1000
ADDRESS_TABLE  = (0x2000, 0x2080)
FINE_WORDS     = TILE_COUNT // 2
CONFIG_END     = (0xFFFFFFFF, 0xFFFFFFFF)


class Fetch:
    def __init__(self, start_byte, units, error):
        self.start_byte = start_byte
        self.units = units
        self.error = error


class MemoryImage:
    """LPDDR5 window, coarse and fine index and both table copies."""

    def __init__(self):
        self.memory = bytearray(MEMORY_BYTES)
        self.defined = bytearray(MEMORY_UNITS)
        self.base = [0] * GROUP_COUNT
        self.table_select = [0] * GROUP_COUNT
        self.glen = [0] * GROUP_COUNT
        self.offsets = [0] * TILE_COUNT
        self.tables = [[0] * TABLE_WORDS, [0] * TABLE_WORDS]

    # ----------------------------------------------------------
    # Building
    # ----------------------------------------------------------

    def write_bytes(self, byte_address, data):
        end = byte_address + len(data)
        if byte_address % UNIT_BYTES or len(data) % UNIT_BYTES:
            raise ValueError("memory writes are whole units")
        if end > MEMORY_BYTES:
            data = data[:max(0, MEMORY_BYTES - byte_address)]
            end = byte_address + len(data)
        if end <= byte_address:
            return
        first_unit = byte_address // UNIT_BYTES
        last_unit = end // UNIT_BYTES
        for unit in range(first_unit, last_unit):
            if self.defined[unit]:
                raise ValueError("memory unit 0x%x written twice" % unit)
            self.defined[unit] = 1
        self.memory[byte_address:end] = data

    def place_group(self, group, base_units, streams, table_select):
        """Streams of one group stored back to back from base_units."""
        if len(streams) != GROUP_TILES:
            raise ValueError("a group has 32 tiles")
        self.base[group] = base_units & BASE_MASK
        self.table_select[group] = table_select
        offset = 0
        for index, stream in enumerate(streams):
            self.offsets[GROUP_TILES * group + index] = offset
            self.write_bytes(UNIT_BYTES * (base_units + offset), stream)
            offset += len(stream) // UNIT_BYTES
        self.glen[group] = offset
        if offset > GLEN_MASK:
            raise ValueError("group length over 12 bits")
        return offset

    def set_table(self, copy, words):
        self.tables[copy] = list(words)

    # ----------------------------------------------------------
    # Fetch rule
    # ----------------------------------------------------------

    def fetch(self, tile):
        group = tile // GROUP_TILES
        start = self.offsets[tile]
        if tile % GROUP_TILES == GROUP_TILES - 1:
            end = self.glen[group]
        else:
            end = self.offsets[tile + 1]
        units = end - start
        start_units = (self.base[group] + start) & BASE_MASK
        error = None
        if units < 0:
            error = "format: negative length"
        elif units == 0:
            error = "format: zero length"
        elif units > MAX_UNITS:
            error = "format: length over 67 units"
        elif UNIT_BYTES * (start_units + units) > MEMORY_BYTES:
            error = "bus: fetch beyond the memory window"
        return Fetch(UNIT_BYTES * start_units, units, error)

    def expected(self, tile):
        """(1024 weights, None) or (1024 zeros, reason)."""
        fetch = self.fetch(tile)
        if fetch.error:
            return [0] * TILE_WEIGHTS, fetch.error
        stream = bytes(self.memory[fetch.start_byte:fetch.start_byte + UNIT_BYTES * fetch.units])
        table = self.tables[self.table_select[tile // GROUP_TILES]]
        try:
            return decode_stream(stream, table), None
        except DecodeError as error:
            return [0] * TILE_WEIGHTS, "stream: " + str(error)

    # ----------------------------------------------------------
    # Configuration writes
    # ----------------------------------------------------------

    def config_writes(self):
        writes = []
        for copy in (0, 1):
            for word, data in enumerate(self.tables[copy]):
                writes.append((ADDRESS_TABLE[copy] + 4 * word, data))
        for group in range(GROUP_COUNT):
            data = ((self.base[group] & BASE_MASK) << 4) | (self.table_select[group] & 1)
            writes.append((ADDRESS_BASE + 4 * group, data))
        for group in range(GROUP_COUNT):
            writes.append((ADDRESS_GLEN + 4 * group, self.glen[group] & GLEN_MASK))
        for word in range(FINE_WORDS):
            low = self.offsets[2 * word] & OFFSET_MASK
            high = self.offsets[2 * word + 1] & OFFSET_MASK
            writes.append((ADDRESS_FINE + 4 * word, low | (high << 16)))
        return writes

    def apply_write(self, address, data):
        if ADDRESS_BASE <= address < ADDRESS_BASE + 4 * GROUP_COUNT:
            group = (address - ADDRESS_BASE) // 4
            self.base[group] = (data >> 4) & BASE_MASK
            self.table_select[group] = data & 1
        elif ADDRESS_GLEN <= address < ADDRESS_GLEN + 4 * GROUP_COUNT:
            self.glen[(address - ADDRESS_GLEN) // 4] = data & GLEN_MASK
        elif ADDRESS_FINE <= address < ADDRESS_FINE + 4 * FINE_WORDS:
            word = (address - ADDRESS_FINE) // 4
            self.offsets[2 * word] = data & OFFSET_MASK
            self.offsets[2 * word + 1] = (data >> 16) & OFFSET_MASK
        elif ADDRESS_TABLE[0] <= address < ADDRESS_TABLE[1] + 4 * TABLE_WORDS:
            copy = (address - ADDRESS_TABLE[0]) // (4 * TABLE_WORDS)
            word = ((address - ADDRESS_TABLE[0]) // 4) % TABLE_WORDS
            self.tables[copy][word] = data
        elif address == ADDRESS_STATUS:
            pass
        else:
            raise ValueError("write to unmapped address 0x%x" % address)


# ==============================================================
# Hex files
# ==============================================================

def unit_hex(data):
    return data[::-1].hex().upper()


def weights_beats(weights):
    beats = []
    for beat in range(TILE_BEATS):
        beats.append(bytes(weights[BEAT_WEIGHTS * beat:BEAT_WEIGHTS * (beat + 1)]))
    return beats


def data_lines(path):
    """Lines of a hex file without comments or blank lines."""
    lines = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                lines.append(text)
    return lines


def read_config(path, image):
    ended = False
    for text in data_lines(path):
        if ended:
            raise ValueError("%s: entry after the end marker" % path)
        value = int(text.replace("_", ""), 16)
        address, data = value >> 32, value & 0xFFFFFFFF
        if (address, data) == CONFIG_END:
            ended = True
            continue
        image.apply_write(address, data)
    if not ended:
        raise ValueError("%s: no end marker" % path)


def read_words(path, width_bytes):
    """Sparse $readmemh image as {index: bytes, little-endian}."""
    entries = {}
    index = 0
    for text in data_lines(path):
        if text.startswith("@"):
            index = int(text[1:], 16)
            continue
        value = int(text.replace("_", ""), 16)
        entries[index] = value.to_bytes(width_bytes, "little")
        index += 1
    return entries


def read_memory(path, image):
    for unit, data in read_words(path, UNIT_BYTES).items():
        if unit >= MEMORY_UNITS:
            raise ValueError("%s: word 0x%x outside the memory window" % (path, unit))
        image.memory[UNIT_BYTES * unit:UNIT_BYTES * (unit + 1)] = data
        image.defined[unit] = 1
