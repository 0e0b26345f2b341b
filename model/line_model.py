#!/usr/bin/env python3
# One line of the core, closed loop with the bench's AFE and far end

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import front_end  # noqa: E402
import gen_cases  # noqa: E402
import line_code  # noqa: E402
import receive_chain  # noqa: E402
import tap_engine  # noqa: E402


class FarEnd:
    """The bench's far-end transmitter of one line (afe_model)."""

    def __init__(self, line, lead_symbols, sample_phase, pulse, on=True):
        self.line = line
        self.lead = lead_symbols
        self.phase = sample_phase
        self.pulse = pulse
        self.on = on
        self.symbols = []
        self.encoder = line_code.FrameEncoder(line_code.RX_SYNC, line_code.FAR_END_SCRAMBLER_TAP)
        self.frame = 0
        self.history = [0] * 8
        self.count = 0
        self.taken = 0

    def _extend(self):
        if not self.on:
            self.symbols.extend([0] * 120)
            return
        if not self.symbols:
            self.symbols.extend([0] * self.lead)
        b_octets = [gen_cases.octet_value(self.line, 2, 16 * self.frame + i) for i in range(16)]
        d_octets = [gen_cases.octet_value(self.line, 3, 2 * self.frame + i) for i in range(2)]
        self.encoder.m_symbol = (self.frame % 3) - 1
        self.symbols.extend(self.encoder.frame(b_octets, d_octets))
        self.frame += 1

    def next_symbol(self):
        while len(self.symbols) <= self.taken:
            self._extend()
        self.taken += 1
        return self.symbols[self.taken - 1]

    def sample(self):
        """Next receive sample of the far-end signal, one per round."""
        phase = (self.count + 4 - self.phase) % 4
        if phase == 0:
            self.history = [self.next_symbol()] + self.history[:7]
        self.count += 1
        return sum(self.history[i] * self.pulse[4 * i + phase] for i in range(8))


def run(line, rounds, echo_pairs, echo_step, dfe_step, adapt=True, far_end_on=True, trace=False, offset=0,
        visits=None):
    """Run one line for a number of rounds; offset moves the far end by quarter symbols.

    visits, a list, receives the inputs of each visit of the line."""
    pulse, _ = gen_cases.channel_pulse()
    far_end = FarEnd(line, 12 + line % 3, (line % 2 + 1 + offset) % 4, pulse, far_end_on)
    chain = receive_chain.ReceiveChain()

    dac_history = [0] * 1024
    samples = []
    block = []
    tx_queue = {}
    shaper_history = [0, 0, 0, 0]
    encoder = line_code.FrameEncoder(line_code.TX_SYNC, line_code.CORE_SCRAMBLER_TAP)
    tx_block_symbols = []
    sync_mode = "HUNT"
    position = 0
    sync_count = 0
    last_eleven = [0] * 11
    locked_at = None
    decided = []

    for round_index in range(rounds):
        # DAC code of this round from the transmit schedule
        q = front_end.shaper_phase(round_index, line)
        if q % 4 == 0:
            block_index = (round_index - 23 - line % 2) // 12
            symbol = tx_queue.get(block_index, [0, 0, 0])[q // 4]
            shaper_history = [symbol] + shaper_history[:3]
        code = sum(front_end.SHAPER_TAPS[(q % 4) + 4 * t] * shaper_history[t] for t in range(4))

        # receive sample: far end plus the echo of earlier codes
        echo = 0
        for delay, gain in echo_pairs:
            echo += dac_history[(round_index - 1 - delay) % 1024] * gain
        echo = int(echo / 1024)
        value = max(-32767, min(32767, far_end.sample() + echo))
        dac_history[round_index % 1024] = code
        samples.append(value if round_index >= 2 else 0)

        # FIR output of this line's rounds
        if round_index % 2 != line % 2:
            continue
        window = [samples[round_index - k] if round_index - k >= 0 else 0 for k in range(32)]
        output = front_end.fir_output(window)
        p = (round_index % 12) // 2
        if p == 0:
            block = [output]
        elif block and len(block) == p:
            block.append(output)
        else:
            block = []
        if len(block) != 6:
            continue
        m = round_index // 12

        # visit of receive block m
        if not tx_block_symbols:
            frame = encoder.frame([0] * 16, [0] * 2)
            tx_block_symbols = list(frame)
        tx_symbols = tx_block_symbols[:3]
        tx_block_symbols = tx_block_symbols[3:]
        tx_queue[m] = tx_symbols
        tx_codes = [tap_engine.CODE[a] for a in tx_symbols]
        skip = 0
        if sync_mode != "HUNT":
            for i in range(3):
                frame_symbol = (position + i) % 120
                if frame_symbol <= 10 or frame_symbol == 119:
                    skip |= 1 << i
        locked = sync_mode == "LOCKED"
        found = sync_mode != "HUNT"
        result = chain.visit(line, block, tx_codes, skip, locked, echo_step, dfe_step, adapt, found=found)
        decisions = result["decisions"]
        decided.extend(decisions)
        if visits is not None:
            visits.append({"samples": list(block), "tx_codes": tx_codes, "skip": skip, "locked": locked, "found": found,
                           "echo_step": echo_step, "dfe_step": dfe_step, "adapt": adapt})

        # frame sync of line_rx
        for symbol in decisions:
            last_eleven = last_eleven[1:] + [symbol]
            found = tuple(last_eleven) == line_code.RX_SYNC
            if sync_mode == "HUNT":
                if found:
                    sync_mode, sync_count, position = "CONFIRM", 0, 11
                continue
            p_now = position
            position = (position + 1) % 120
            if p_now == 10:
                if sync_mode == "CONFIRM":
                    if found:
                        sync_count += 1
                        if sync_count == 2:
                            sync_mode, sync_count = "LOCKED", 0
                            locked_at = round_index
                    else:
                        sync_mode, sync_count = "HUNT", 0
                elif found:
                    sync_count = 0
                else:
                    sync_count += 1
                    if sync_count == 4:
                        sync_mode, sync_count = "HUNT", 0

        if trace and m < 40:
            print("block %d residual %s interp %s agc %s decisions %s gain %d phase %d" % (
                m, result["echo_residual"], result["interp_sample"], result["agc_sample"], decisions,
                chain.agcs[line].gain, chain.interps[line].phase))

    return {"locked_at_round": locked_at, "taps": chain.taps[line], "interp": chain.interps[line],
            "agc": chain.agcs[line], "decided": decided}


def main():
    parser = argparse.ArgumentParser(description="closed-loop model of one line with the bench's far end")
    parser.add_argument("--line", type=int, default=0)
    parser.add_argument("--ms", type=float, default=3.0)
    parser.add_argument("--echo", choices=["none", "short", "tail"], default="short")
    parser.add_argument("--echo-step", type=int, default=13)
    parser.add_argument("--dfe-step", type=int, default=10)
    parser.add_argument("--offset", type=int, default=0, help="far-end timing offset in quarter symbols")
    parser.add_argument("--silent", action="store_true")
    parser.add_argument("--trace", action="store_true")
    args = parser.parse_args()
    pairs = {"none": [], "short": gen_cases.ECHO_SHORT, "tail": gen_cases.ECHO_TAIL}[args.echo]
    rounds = int(args.ms * 480)
    result = run(args.line, rounds, pairs, args.echo_step, args.dfe_step, far_end_on=not args.silent, trace=args.trace,
                 offset=args.offset)
    if result["locked_at_round"] is None:
        print("line %d: no frame lock in %.1f ms" % (args.line, args.ms))
    else:
        print("line %d: locked at %.3f ms" % (args.line, result["locked_at_round"] / 480.0))
    print("gain %d phase %d acq_count %d" % (result["agc"].gain, result["interp"].phase, result["interp"].acq_count))
    taps = result["taps"]
    print("echo coefficients 0..7 %s, 120..127 %s" % ([c >> 16 for c in taps.echo[:8]], [c >> 16 for c in taps.echo[120:]]))
    print("DFE taps 1..6 %s" % [c >> 16 for c in taps.dfe[1:7]])


if __name__ == "__main__":
    main()
