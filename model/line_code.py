# Line code reference model

# MMS43 code table, nibble (first bit leftmost) to (word, next state) for states 1 to 4
MMS43_TEXT = """
0001 0-+ 1 0-+ 2 0-+ 3 0-+ 4
0111 -0+ 1 -0+ 2 -0+ 3 -0+ 4
0100 -+0 1 -+0 2 -+0 3 -+0 4
0010 +-0 1 +-0 2 +-0 3 +-0 4
1011 +0- 1 +0- 2 +0- 3 +0- 4
1110 0+- 1 0+- 2 0+- 3 0+- 4
1001 +-+ 2 +-+ 3 +-+ 4 --- 1
0011 00+ 2 00+ 3 00+ 4 --0 2
1101 0+0 2 0+0 3 0+0 4 -0- 2
1000 +00 2 +00 3 +00 4 0-- 2
0110 -++ 2 -++ 3 --+ 2 --+ 3
1010 ++- 2 ++- 3 +-- 2 +-- 3
1111 ++0 3 00- 1 00- 2 00- 3
0000 +0+ 3 0-0 1 0-0 2 0-0 3
0101 0++ 3 -00 1 -00 2 -00 3
1100 +++ 4 -+- 1 -+- 2 -+- 3
"""

FRAME_SYMBOLS = 120
SYNC_LENGTH = 11
M_POSITION = 119
WORDS_PER_FRAME = 36
BITS_PER_FRAME = 144

TX_SYNC = (1, 1, 1, -1, -1, -1, 1, -1, -1, 1, -1)
RX_SYNC = tuple(reversed(TX_SYNC))

_LEVEL = {"-": -1, "0": 0, "+": 1}


def _parse_table():
    encode = {}
    decode = {}
    for row in MMS43_TEXT.split("\n"):
        fields = row.split()
        if not fields:
            continue
        nibble = int(fields[0], 2)
        for state in range(1, 5):
            word = tuple(_LEVEL[c] for c in fields[2 * state - 1])
            next_state = int(fields[2 * state])
            encode[(state, nibble)] = (word, next_state)
            decode[word] = nibble
    return encode, decode


MMS43_ENCODE, MMS43_DECODE = _parse_table()


def mms43_encode(state, nibble):
    """Return (word, next state) for a state 1..4 and a 4-bit value."""
    return MMS43_ENCODE[(state, nibble)]


def mms43_decode(word):
    """Return (nibble, violation) for a ternary word."""
    word = tuple(word)
    if word in MMS43_DECODE:
        return MMS43_DECODE[word], False
    return 0, True


class Scrambler:
    """Self-synchronizing scrambler, taps given as zero-based state bits."""

    def __init__(self, tap_a, tap_b=22):
        self.tap_a = tap_a
        self.tap_b = tap_b
        self.state = 0

    def scramble(self, bit):
        out = bit ^ ((self.state >> self.tap_a) & 1) ^ ((self.state >> self.tap_b) & 1)
        self.state = ((self.state << 1) | out) & 0x7FFFFF
        return out

    def descramble(self, bit):
        out = bit ^ ((self.state >> self.tap_a) & 1) ^ ((self.state >> self.tap_b) & 1)
        self.state = ((self.state << 1) | bit) & 0x7FFFFF
        return out


def frame_bits(b_octets, d_octets):
    """Arrange 16 B octets (B1, B2 alternating) and 2 D octets into 144 frame bits."""
    bits = []
    for group in range(8):
        for octet in (b_octets[2 * group], b_octets[2 * group + 1]):
            bits.extend((octet >> (7 - i)) & 1 for i in range(8))
        d_octet = d_octets[group // 4]
        shift = 6 - 2 * (group % 4)
        bits.append((d_octet >> (shift + 1)) & 1)
        bits.append((d_octet >> shift) & 1)
    return bits


def split_frame_bits(bits):
    """Inverse of frame_bits: return (16 B octets, 2 D octets)."""
    b_octets = []
    d_octets = [0, 0]
    for group in range(8):
        chunk = bits[18 * group:18 * group + 18]
        for half in range(2):
            value = 0
            for bit in chunk[8 * half:8 * half + 8]:
                value = (value << 1) | bit
            b_octets.append(value)
        d_octets[group // 4] = (d_octets[group // 4] << 2) | (chunk[16] << 1) | chunk[17]
    return b_octets, d_octets


class FrameEncoder:
    """Scrambler, MMS43 encoder with running digital sum and frame builder."""

    def __init__(self, sync, scrambler_tap, m_symbol=0):
        self.sync = sync
        self.scrambler = Scrambler(scrambler_tap)
        self.state = 1
        self.m_symbol = m_symbol

    def frame(self, b_octets, d_octets):
        bits = frame_bits(b_octets, d_octets)
        symbols = list(self.sync)
        for word_index in range(WORDS_PER_FRAME):
            nibble = 0
            for bit in bits[4 * word_index:4 * word_index + 4]:
                nibble = (nibble << 1) | self.scrambler.scramble(bit)
            word, self.state = mms43_encode(self.state, nibble)
            symbols.extend(word)
        symbols.append(self.m_symbol)
        return symbols


class FrameDecoder:
    """MMS43 decoder and descrambler for frames already aligned on the sync word."""

    def __init__(self, scrambler_tap):
        self.scrambler = Scrambler(scrambler_tap)
        self.violations = 0

    def frame(self, symbols):
        bits = []
        for word_index in range(WORDS_PER_FRAME):
            start = SYNC_LENGTH + 3 * word_index
            nibble, violation = mms43_decode(symbols[start:start + 3])
            self.violations += int(violation)
            for i in range(4):
                bits.append(self.scrambler.descramble((nibble >> (3 - i)) & 1))
        return split_frame_bits(bits)


# scrambler taps (zero-based state bit of the middle term)
CORE_SCRAMBLER_TAP = 4
FAR_END_SCRAMBLER_TAP = 17
