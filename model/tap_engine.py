# Tap engine and slicer reference model

ECHO_TAPS = 128
DFE_TAPS = 48
TX_HISTORY = 76
DECISION_HISTORY = 51


def sat(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def hi(word):
    """Filter half of a coefficient word: bits 31:16 as a signed value."""
    return word >> 16


class TapLine:
    """Per-line state of the tap engine: coefficients, history and stored errors."""

    def __init__(self):
        self.echo = [0] * ECHO_TAPS
        self.dfe = [0] * (DFE_TAPS + 1)
        self.tx = [0] * TX_HISTORY
        self.decisions = [0] * DECISION_HISTORY
        self.echo_errors = [0] * 6
        self.dfe_errors = [0] * 3

    def visit(self, samples, echo_step, dfe_step, adapt):
        """One coefficient pass: returns (echo_residual, dfe_sum, dfe_tap1, dfe_tap2)."""
        tx = self.tx
        decisions = self.decisions

        residual = []
        for j in range(6):
            s, p = j // 2, j % 2
            estimate = sum(hi(self.echo[2 * m + p]) * tx[9 + m - s] for m in range(64))
            residual.append(sat(samples[j] - estimate, 16))

        dfe_sum = []
        for s in range(3):
            total = sum(hi(self.dfe[k]) * decisions[k - s - 1] for k in range(s + 1, DFE_TAPS + 1))
            dfe_sum.append(sat(total, 16))
        tap1 = hi(self.dfe[1])
        tap2 = hi(self.dfe[2])

        # block LMS with the previous visit's errors and this visit's history
        if adapt:
            for m in range(64):
                for p in range(2):
                    gradient = sum(self.echo_errors[2 * s + p] * tx[12 + m - s] for s in range(3))
                    self.echo[2 * m + p] = sat(self.echo[2 * m + p] + gradient * (1 << (16 - echo_step)), 32)
            for k in range(1, DFE_TAPS + 1):
                gradient = sum(self.dfe_errors[s] * decisions[k + 2 - s] for s in range(3))
                self.dfe[k] = sat(self.dfe[k] + gradient * (1 << (16 - dfe_step)), 32)

        self.echo_errors = residual
        return residual, dfe_sum, tap1, tap2

    def push_tx(self, symbols):
        """Transmit block of the visit, symbol 0 first."""
        self.tx = [symbols[2], symbols[1], symbols[0]] + self.tx[:TX_HISTORY - 3]

    def push_decisions(self, symbols, errors):
        self.decisions = [symbols[2], symbols[1], symbols[0]] + self.decisions[:DECISION_HISTORY - 3]
        self.dfe_errors = list(errors)


class Slicer:
    """Ternary slicer with the far end's running digital sum tracked as an interval."""

    def __init__(self):
        self.low = 0
        self.high = 5

    def resolve(self, samples, dfe_sum, tap1, tap2, skip, locked):
        decisions = []
        inputs = []
        for s in range(3):
            y = samples[s] - dfe_sum[s]
            if s >= 1:
                y -= tap1 * decisions[s - 1]
            if s == 2:
                y -= tap2 * decisions[0]
            raw = 1 if y > 2048 else (-1 if y < -2048 else 0)
            checked = locked and not (skip >> s) & 1
            if checked:
                if raw == 1 and self.low == 5:
                    raw = 0
                if raw == -1 and self.high == 0:
                    raw = 0
                if raw == 1:
                    self.low, self.high = self.low + 1, min(self.high + 1, 5)
                elif raw == -1:
                    self.low, self.high = max(self.low - 1, 0), self.high - 1
            decisions.append(raw)
            inputs.append(y)
        if not locked:
            self.low, self.high = 0, 5
        slicer_input = [sat(y, 16) for y in inputs]
        errors = [sat(y - 4096 * a, 16) for y, a in zip(inputs, decisions)]
        return decisions, slicer_input, errors
