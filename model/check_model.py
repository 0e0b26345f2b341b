#!/usr/bin/env python3
# Reference model self-checks

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import front_end  # noqa: E402
import line_code  # noqa: E402
import receive  # noqa: E402


def check(condition, what):
    if not condition:
        raise SystemExit("model check failed: " + what)
    print("ok: " + what)


def main():
    # MMS43 table: state bounds, state update, unique decoding
    bounded = True
    for (state, nibble), (word, next_state) in line_code.MMS43_ENCODE.items():
        total = state
        for symbol in word:
            total += symbol
            bounded &= 0 <= total <= 5
        bounded &= next_state == state + sum(word)
    check(bounded, "MMS43 words keep the running digital sum in 0..5 and give the next state")
    check(len(line_code.MMS43_DECODE) == 26 and (0, 0, 0) not in line_code.MMS43_DECODE,
          "every ternary word but 000 decodes")

    # scrambler pairs and frames round trip
    generator = random.Random(7)
    for tap_tx, tap_rx, sync in ((line_code.CORE_SCRAMBLER_TAP, line_code.CORE_SCRAMBLER_TAP, line_code.TX_SYNC),
                                 (line_code.FAR_END_SCRAMBLER_TAP, line_code.FAR_END_SCRAMBLER_TAP,
                                  line_code.RX_SYNC)):
        encoder = line_code.FrameEncoder(sync, tap_tx)
        decoder = line_code.FrameDecoder(tap_rx)
        good = True
        for frame in range(4):
            b_octets = [generator.randrange(256) for _ in range(16)]
            d_octets = [generator.randrange(256) for _ in range(2)]
            symbols = encoder.frame(b_octets, d_octets)
            good &= len(symbols) == 120 and tuple(symbols[:11]) == sync
            decoded_b, decoded_d = decoder.frame(symbols)
            good &= decoded_b == b_octets and decoded_d == d_octets
        check(good and decoder.violations == 0, "frames round trip through scrambler %d" % tap_tx)
    check(sum(line_code.TX_SYNC) == -1 and sum(line_code.RX_SYNC) == -1, "both sync words sum to -1")

    # front end coefficients
    check(sum(front_end.FIR_TAPS) == 32768 and sum(abs(h) for h in front_end.FIR_TAPS) == 54636,
          "FIR taps sum to 32768, absolute sum 54636")
    check(all(sum(front_end.SHAPER_TAPS[phase + 4 * t] for t in range(4)) == 1536 for phase in range(4)),
          "every shaper phase sums to 1536")
    codes = front_end.shaper_codes([1] * 40, 0, 200)
    check(max(abs(code) for code in codes) <= 1536, "DAC codes stay within 1536")

    # interpolator: mu = 0 returns the sample b
    interp = receive.Interpolator()
    out = interp.samples([10, 20, 30, 40, 50, 60])
    check(out == [0, 10, 30], "interpolator at phase 2.0 takes window elements 3, 5 and 7")
    check(receive.weights(1023) == (2728, 8176, 2722), "Farrow weights at mu = 1023")


if __name__ == "__main__":
    main()
