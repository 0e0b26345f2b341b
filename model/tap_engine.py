# Tap engine and slicer reference model

ECHO_TAPS = 128
DFE_TAPS = 48
TX_HISTORY = 76
DECISION_HISTORY = 51
HISTORY_WORDS = 8
SYMBOL_LEVEL = 4096
THRESHOLD = 2048

# coef_bank numbers of the coefficient window
DFE_BANK = 8
SYMBOL_BANK = 11

# symbol codes, 2'b10 reads as 0
CODE = {1: 0b01, 0: 0b00, -1: 0b11}
VALUE = {0b00: 0, 0b01: 1, 0b10: 0, 0b11: -1}


def sat(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def signed(word, bits):
    word &= (1 << bits) - 1
    return word - (1 << bits) if word >> (bits - 1) else word


def hi(word):
    """Filter half of a coefficient word: bits 31:16 as a signed value."""
    return word >> 16


class TapLine:
    """Per-line state of the tap engine: coefficients, history and stored errors.

    The history keeps symbol codes as written, so that a code 2'b10 reads back
    through the coefficient window as it was written and counts as 0 in the sums."""

    def __init__(self):
        self.echo = [0] * ECHO_TAPS
        self.dfe = [0] * (DFE_TAPS + 1)
        self.tx = [0] * TX_HISTORY
        self.decisions = [0] * DECISION_HISTORY
        self.echo_errors = [0] * 6
        self.dfe_errors = [0] * 3
        self.spare = 0
        self.events = None

    def count(self, name, amount=1):
        if self.events is not None and amount:
            self.events[name] += amount

    # history vector H, words 0 to 7
    def history_word(self, index):
        vector = 0
        for i, code in enumerate(self.tx):
            vector |= code << (2 * i)
        for j, code in enumerate(self.decisions):
            vector |= code << (152 + 2 * j)
        vector |= self.spare << 254
        return (vector >> (32 * index)) & 0xFFFFFFFF

    def load_history_word(self, index, word):
        vector = 0
        for w in range(HISTORY_WORDS):
            vector |= (word if w == index else self.history_word(w)) << (32 * w)
        self.tx = [(vector >> (2 * i)) & 3 for i in range(TX_HISTORY)]
        self.decisions = [(vector >> (152 + 2 * j)) & 3 for j in range(DECISION_HISTORY)]
        # Keep bits 255:254 as the host wrote them, because only the write back
        # of a decision shift rewrites word 7.
        self.spare = (vector >> 254) & 3

    def visit(self, samples, echo_step, dfe_step, adapt):
        """One coefficient pass: returns (echo_residual, dfe_sum, dfe_tap1, dfe_tap2)."""
        t = [VALUE[code] for code in self.tx]
        d = [VALUE[code] for code in self.decisions]

        # echo filter, estimate of element j = 2s + p
        residual = []
        for j in range(6):
            s, p = j // 2, j % 2
            estimate = sum(hi(self.echo[2 * m + p]) * t[9 + m - s] for m in range(64))
            residual.append(sat(samples[j] - estimate, 16))
            self.count("residual saturated", residual[-1] != samples[j] - estimate)

        # DFE sums without the in-block terms
        dfe_sum = []
        for s in range(3):
            total = sum(hi(self.dfe[k]) * d[k - s - 1] for k in range(s + 1, DFE_TAPS + 1))
            dfe_sum.append(sat(total, 16))
            self.count("DFE sum saturated", dfe_sum[-1] != total)
        tap1 = hi(self.dfe[1])
        tap2 = hi(self.dfe[2])

        # block LMS with the previous visit's errors and this visit's history
        if adapt:
            for m in range(64):
                for p in range(2):
                    gradient = sum(self.echo_errors[2 * s + p] * t[12 + m - s] for s in range(3))
                    total = self.echo[2 * m + p] + gradient * (1 << (16 - echo_step))
                    self.echo[2 * m + p] = sat(total, 32)
                    self.count("echo coefficient saturated", self.echo[2 * m + p] != total)
            for k in range(1, DFE_TAPS + 1):
                gradient = sum(self.dfe_errors[s] * d[k + 2 - s] for s in range(3))
                total = self.dfe[k] + gradient * (1 << (16 - dfe_step))
                self.dfe[k] = sat(total, 32)
                self.count("DFE tap saturated", self.dfe[k] != total)

        self.echo_errors = residual
        return residual, dfe_sum, tap1, tap2

    def push_tx(self, codes):
        """Transmit block of the visit as codes, symbol 0 first."""
        self.tx = [codes[2], codes[1], codes[0]] + self.tx[:TX_HISTORY - 3]

    def push_decisions(self, codes, errors):
        self.decisions = [codes[2], codes[1], codes[0]] + self.decisions[:DECISION_HISTORY - 3]
        self.dfe_errors = list(errors)
        self.spare = 0


def coefficient_place(line, bank, address):
    """(kind, index) of a coefficient window word of a line's own addresses."""
    offset = address - 16 * line
    if bank < DFE_BANK:
        return "echo", 16 * bank + offset
    return "dfe", 16 * (bank - DFE_BANK) + offset + 1


class Slicer:
    """Ternary slicer of one line, with the far end's running digital sum tracked as an interval."""

    def __init__(self):
        self.low = 0
        self.high = 5
        self.events = None

    def count(self, name):
        if self.events is not None:
            self.events[name] += 1

    def resolve(self, samples, dfe_sum, tap1, tap2, skip, locked):
        decisions = []
        inputs = []
        for s in range(3):
            y = samples[s] - dfe_sum[s]
            if s >= 1:
                y -= tap1 * decisions[s - 1]
            if s == 2:
                y -= tap2 * decisions[0]
            raw = 1 if y > THRESHOLD else (-1 if y < -THRESHOLD else 0)
            checked = locked and not (skip >> s) & 1
            if checked:
                if raw == 1 and self.low == 5:
                    raw = 0
                    self.count("+1 replaced at the top of the sum")
                if raw == -1 and self.high == 0:
                    raw = 0
                    self.count("-1 replaced at the bottom of the sum")
                if raw == 1:
                    self.low, self.high = self.low + 1, min(self.high + 1, 5)
                elif raw == -1:
                    self.low, self.high = max(self.low - 1, 0), self.high - 1
            elif locked:
                self.count("symbol skipped")
            decisions.append(raw)
            inputs.append(y)
        if not locked:
            self.low, self.high = 0, 5
        slicer_input = [sat(y, 16) for y in inputs]
        errors = [sat(y - SYMBOL_LEVEL * a, 16) for y, a in zip(inputs, decisions)]
        if slicer_input != inputs:
            self.count("slicer input saturated")
        if errors != [y - SYMBOL_LEVEL * a for y, a in zip(inputs, decisions)]:
            self.count("DFE error saturated")
        return decisions, slicer_input, errors
