# Front end reference model

import numpy as np

# decimating FIR, taps 0 to 15; taps 16 to 31 mirror them
FIR_HALF = [-17, 58, 50, -102, -152, 164, 374, -185, -768, 69, 1404, 371, -2506, -1737, 5654, 13707]
FIR_TAPS = FIR_HALF + FIR_HALF[::-1]

# pulse shaper, taps 0 to 7; taps 8 to 15 mirror them
SHAPER_HALF = [11, 52, 137, 272, 439, 606, 741, 814]
SHAPER_TAPS = SHAPER_HALF + SHAPER_HALF[::-1]

ROUND_CYCLES = 128
BLOCK_ROUNDS = 12


def sat(value, limit):
    return max(-limit, min(limit, value))


def fir_output(history):
    """Output of the FIR for the newest 32 samples (history[0] newest)."""
    accumulator = 0
    for k, tap in enumerate(FIR_TAPS):
        accumulator += tap * history[k]
    return sat((accumulator + (1 << 14)) >> 15, 32767)


def fir_outputs(samples, line):
    """FIR outputs of one line for rounds 0.. of the grid, as (round, position, value)."""
    outputs = []
    padded = [0] * 31 + list(samples)
    for round_index in range(len(samples)):
        if round_index % 2 != line % 2:
            continue
        window = padded[round_index:round_index + 32][::-1]
        outputs.append((round_index, (round_index % 12) // 2, fir_output(window)))
    return outputs


def shaper_phase(round_index, line):
    """Phase q of a line's transmit block in a round of the grid."""
    return (round_index - 11 - (line % 2)) % 12


def shaper_codes(symbols, line, rounds):
    """DAC codes of one line for rounds 0..rounds-1, taking symbols in order at q = 0, 4, 8.

    symbols is the sequence that the line's queue hands out, 0 where the queue is empty."""
    history = [0, 0, 0, 0]
    codes = []
    source = iter(symbols)
    for round_index in range(rounds):
        q = shaper_phase(round_index, line)
        if q % 4 == 0:
            history = [next(source, 0)] + history[:3]
        codes.append(sum(SHAPER_TAPS[(q % 4) + 4 * t] * history[t] for t in range(4)))
    return codes


def combined_echo_response():
    """Shaper followed by the FIR (unscaled integers), index = shaper tap + FIR tap."""
    return np.convolve(np.array(SHAPER_TAPS, dtype=np.int64), np.array(FIR_TAPS, dtype=np.int64))


def raised_cosine(centre, length, samples_per_symbol, rolloff, amplitude):
    """Raised-cosine pulse sampled at integer times, peak at the (possibly fractional) centre."""
    pulse = []
    for index in range(length):
        t = (index - centre) / samples_per_symbol
        if abs(t) < 1e-12:
            value = 1.0
        elif abs(abs(2.0 * rolloff * t) - 1.0) < 1e-9:
            value = (np.pi / 4.0) * np.sinc(1.0 / (2.0 * rolloff))
        else:
            value = np.sinc(t) * np.cos(np.pi * rolloff * t) / (1.0 - (2.0 * rolloff * t) ** 2)
        pulse.append(amplitude * value)
    return pulse
