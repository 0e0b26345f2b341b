# Receive chain of every line: tap engine, interpolator, AGC and slicer

import collections

import receive
import tap_engine

LINES = 32


class ReceiveChain:
    """The four units of the visit with the state of every line.

    A visit is modelled whole, from visit_start to dec_valid, as the units
    hand it on. Only the visits' order matters, because the specification
    gives each unit's per-line state a single writer per visit and every
    write lands before the line's next visit."""

    def __init__(self, lines=LINES):
        self.events = collections.Counter()
        self.taps = [tap_engine.TapLine() for _ in range(lines)]
        self.slicers = [tap_engine.Slicer() for _ in range(lines)]
        self.interps = [receive.Interpolator() for _ in range(lines)]
        self.agcs = [receive.Agc() for _ in range(lines)]
        for unit in self.taps + self.slicers + self.interps + self.agcs:
            unit.events = self.events

    # coefficient window
    def write(self, bank, address, word):
        line = address // 16 if bank != tap_engine.SYMBOL_BANK else address // 8
        taps = self.taps[line]
        if bank == tap_engine.SYMBOL_BANK:
            taps.load_history_word(address % 8, word)
            return
        kind, index = tap_engine.coefficient_place(line, bank, address)
        value = tap_engine.signed(word, 32)
        if kind == "echo":
            taps.echo[index] = value
        else:
            taps.dfe[index] = value

    def read(self, bank, address):
        line = address // 16 if bank != tap_engine.SYMBOL_BANK else address // 8
        taps = self.taps[line]
        if bank == tap_engine.SYMBOL_BANK:
            return taps.history_word(address % 8)
        kind, index = tap_engine.coefficient_place(line, bank, address)
        value = taps.echo[index] if kind == "echo" else taps.dfe[index]
        return value & 0xFFFFFFFF

    def flush(self):
        """Receive FIFO flush: every line's timing loop starts again."""
        for interp in self.interps:
            interp.reset()

    def visit(self, line, samples, tx_codes, skip, locked, echo_step, dfe_step, adapt, found=None):
        """One visit of a line; tx_codes are the visit's transmit symbol codes, symbol 0 first.

        locked and found are the line's frame synchronizer at the visit (locked,
        and sync word found); found is taken to equal locked when not given."""
        if found is None:
            found = locked
        taps = self.taps[line]
        residual, dfe_sum, tap1, tap2 = taps.visit(samples, echo_step, dfe_step, adapt)
        taps.push_tx(tx_codes)
        interp_sample = self.interps[line].samples(residual)
        agc_sample = self.agcs[line].scale(interp_sample)
        decisions, slicer_input, dfe_error = self.slicers[line].resolve(
            agc_sample, dfe_sum, tap1, tap2, skip, locked)
        codes = [tap_engine.CODE[a] for a in decisions]
        taps.push_decisions(codes, dfe_error)
        self.interps[line].update(decisions, slicer_input, found, locked)
        return {
            "echo_residual": residual,
            "dfe_sum": dfe_sum,
            "dfe_tap1": tap1,
            "dfe_tap2": tap2,
            "interp_sample": interp_sample,
            "agc_sample": agc_sample,
            "dec_symbols": codes,
            "decisions": decisions,
            "slicer_input": slicer_input,
            "dfe_error": dfe_error,
        }
