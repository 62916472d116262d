# ==============================================================
# code_table.py  Canonical-Huffman code table and its words
# ==============================================================

MAX_CODE_LENGTH = 11
TABLE_SYMBOLS   = 64
TABLE_WORDS     = 32
ESCAPE          = "escape"
WINDOW_SPAN     = 1 << MAX_CODE_LENGTH


# ==============================================================
# Length-limited code lengths
# ==============================================================

def package_merge(weights, limit):
    """Optimal code lengths of at most `limit` bits for positive weights."""
    count = len(weights)
    if count == 0:
        return []
    if count == 1:
        return [1]
    if count > (1 << limit):
        raise ValueError("too many symbols for the length limit")

    leaves = sorted((weight, (index,)) for index, weight in enumerate(weights))
    current = list(leaves)
    for _ in range(limit - 1):
        packages = []
        for pair in range(0, len(current) - 1, 2):
            first = current[pair]
            second = current[pair + 1]
            packages.append((first[0] + second[0], first[1] + second[1]))
        current = sorted(leaves + packages, key=lambda item: item[0])

    lengths = [0] * count
    for _, members in current[:2 * count - 2]:
        for index in members:
            lengths[index] += 1
    return lengths


# ==============================================================
# Table built from code lengths
# ==============================================================

class CodeTable:
    """Canonical code over up to 64 byte values and one escape.

    Within one length the values keep the order given and the escape comes
    last, so that first_index counts table values only. Phantom codes are
    11-bit codes after every real code; they decode to an index above 63
    and exist only to build malformed streams.
    """

    def __init__(self, value_lengths, escape_length, phantom_codes=0):
        if len(value_lengths) > TABLE_SYMBOLS:
            raise ValueError("more than 64 table values")
        values = [value for value, _ in value_lengths]
        if len(set(values)) != len(values):
            raise ValueError("repeated table value")
        for value, length in value_lengths:
            if not 0 <= value <= 255 or not 1 <= length <= MAX_CODE_LENGTH:
                raise ValueError("bad value or length")
        if not 1 <= escape_length <= MAX_CODE_LENGTH:
            raise ValueError("bad escape length")

        # canonical order
        entries = []
        for order, (value, length) in enumerate(value_lengths):
            entries.append((length, 0, order, value))
        entries.append((escape_length, 1, 0, ESCAPE))
        entries.sort()
        for index in range(phantom_codes):
            entries.append((MAX_CODE_LENGTH, 2, index, None))

        kraft = sum(1 << (MAX_CODE_LENGTH - entry[0]) for entry in entries)
        if kraft > WINDOW_SPAN:
            raise ValueError("code lengths over-subscribe the code space")

        # code assignment
        self.codes = {}
        self.phantoms = []
        self.symbols = []
        self.limit = [0] * (MAX_CODE_LENGTH + 1)
        self.first_index = [0] * (MAX_CODE_LENGTH + 1)
        code = 0
        position = 0
        for length in range(1, MAX_CODE_LENGTH + 1):
            self.first_index[length] = len(self.symbols)
            code <<= 1
            while position < len(entries) and entries[position][0] == length:
                _, kind, _, value = entries[position]
                if kind == 0:
                    self.codes[value] = (code, length)
                    self.symbols.append(value)
                elif kind == 1:
                    self.codes[ESCAPE] = (code, length)
                else:
                    self.phantoms.append((code, length))
                code += 1
                position += 1
            self.limit[length] = code << (MAX_CODE_LENGTH - length)

        self.escape_code, self.escape_length = self.codes[ESCAPE]
        self.complete = kraft == WINDOW_SPAN
        for code, length in self.phantoms:
            index = self.phantom_index(code, length)
            if index <= TABLE_SYMBOLS - 1:
                raise ValueError("phantom code would decode to a table value")

    def phantom_index(self, code, length):
        left = code << (MAX_CODE_LENGTH - length)
        offset = (left - self.limit[length - 1]) >> (MAX_CODE_LENGTH - length)
        return (self.first_index[length] + offset) & 0x7F

    def code_of(self, value):
        """(code, length, literal) used to send one byte value."""
        if value in self.codes:
            code, length = self.codes[value]
            return code, length, None
        return self.escape_code, self.escape_length, value

    def bits_of(self, value):
        if value in self.codes:
            return self.codes[value][1]
        return self.escape_length + 8

    def words(self):
        """The 32 words of one table copy."""
        words = [0] * TABLE_WORDS
        for length in range(1, MAX_CODE_LENGTH + 1):
            words[length - 1] = self.limit[length] | (self.first_index[length] << 16)
        escape_left = self.escape_code << (MAX_CODE_LENGTH - self.escape_length)
        words[11] = escape_left | (self.escape_length << 16)
        padded = self.symbols + [0] * (TABLE_SYMBOLS - len(self.symbols))
        for word in range(16):
            packed = 0
            for byte in range(4):
                packed |= padded[4 * word + byte] << (8 * byte)
            words[16 + word] = packed
        return words

    def length_histogram(self):
        histogram = [0] * (MAX_CODE_LENGTH + 1)
        for _, length in self.codes.values():
            histogram[length] += 1
        return histogram


# ==============================================================
# Table built from weight statistics
# ==============================================================

def table_from_counts(counts, phantom_codes=0, lengthen=()):
    """Table for a histogram of 256 byte values (index = byte value).

    The 64 most frequent values become table values, the rest share the
    escape. `lengthen` names values whose code is forced to 11 bits after
    the optimal lengths are found, which leaves the code incomplete.
    """
    ranked = sorted(range(256), key=lambda value: (-counts[value], value))
    chosen = [value for value in ranked[:TABLE_SYMBOLS] if counts[value] > 0]
    escape_weight = sum(counts[value] for value in ranked[TABLE_SYMBOLS:])
    weights = [counts[value] for value in chosen] + [max(escape_weight, 1)]
    lengths = package_merge(weights, MAX_CODE_LENGTH)

    value_lengths = list(zip(chosen, lengths[:-1]))
    escape_length = lengths[-1]
    if lengthen:
        value_lengths = [(value, MAX_CODE_LENGTH if value in lengthen else length)
                         for value, length in value_lengths]
    if phantom_codes:
        escape_length = MAX_CODE_LENGTH
    return CodeTable(value_lengths, escape_length, phantom_codes)


# ==============================================================
# Table read back from its words
# ==============================================================

class TableWords:
    """Decoder's view of one table copy, taken from the 32 words only."""

    def __init__(self, words):
        self.limit = [0] * (MAX_CODE_LENGTH + 1)
        self.first_index = [0] * (MAX_CODE_LENGTH + 1)
        for length in range(1, MAX_CODE_LENGTH + 1):
            word = words[length - 1]
            self.limit[length] = word & 0xFFF
            self.first_index[length] = (word >> 16) & 0x7F
        self.escape_length = (words[11] >> 16) & 0xF
        self.escape_left = words[11] & 0x7FF
        self.symbols = []
        for word in range(16):
            for byte in range(4):
                self.symbols.append((words[16 + word] >> (8 * byte)) & 0xFF)
