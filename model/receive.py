# Interpolator, timing loop and AGC reference model

PHASE_RESET = 1 << 21
PHASE_LIMIT = 1 << 22
TRACKING = 127
GAIN_RESET = 65536
GAIN_MIN = 4096
GAIN_MAX = 4194303


def sat16(value):
    return max(-32768, min(32767, value))


def weights(mu):
    """Farrow weights m1, m2, m3 of a fraction mu (0 to 1023), in units of 2^-14."""
    return (8 * mu) // 3, (mu * mu) // 128, ((mu * mu * mu) // 131072) // 3


class Interpolator:
    """Cubic Lagrange interpolator and Mueller-Muller timing loop of one line."""

    def __init__(self):
        self.events = None
        self.reset()

    def count(self, name):
        if self.events is not None:
            self.events[name] += 1

    def reset(self):
        """Reset values, also written by a receive flush.

        The flush marks the stored residuals as unwritten, and an unwritten
        residual reads as its reset value 0."""
        self.stored = [0] * 5
        self.phase = PHASE_RESET
        self.integ = 0
        self.acq_count = 0
        self.quality = 0
        self.last_decision = 0
        self.last_sample = 0

    def samples(self, residual):
        """Three symbol-spaced samples of a block of six residuals."""
        window = self.stored + list(residual)
        self.stored = list(residual[1:6])
        ip = self.phase >> 20
        m1, m2, m3 = weights((self.phase >> 10) & 1023)
        self.count("interpolator at integer part %d" % ip)
        out = []
        for k in range(3):
            j = 2 * k + ip
            a, b, c, d = window[j:j + 4]
            c1 = -2 * a - 3 * b + 6 * c - d
            c2 = a - 2 * b + c
            c3 = -a + 3 * b - 3 * c + d
            y = b + ((c1 * m1 + c2 * m2 + c3 * m3 + 8192) >> 14)
            out.append(sat16(y))
            if out[-1] != y:
                self.count("interpolator output saturated")
        return out

    def update(self, decisions, slicer_input, found=False, locked=False):
        """Loop update from the slicer's results of the visit.

        found and locked are the line's frame synchronizer at the visit:
        sync word found (confirming or locked), and locked."""
        previous_a = [self.last_decision] + list(decisions[:2])
        previous_s = [self.last_sample] + list(slicer_input[:2])
        error = sum(previous_a[k] * slicer_input[k] - decisions[k] * previous_s[k] for k in range(3))
        quality_block = sum(min(abs(s - 4096 * a), 2047) for s, a in zip(slicer_input, decisions))

        tracking = self.acq_count == TRACKING
        proportional = error * (2 if tracking else 8)

        if tracking:
            integ_new = max(-131072, min(131071, self.integ + (error >> 6)))
            if integ_new != self.integ + (error >> 6):
                self.count("loop integrator limited")
        else:
            integ_new = 0
        raw = self.phase + proportional + integ_new
        quality_new = self.quality + quality_block if 96 <= self.acq_count <= 126 else 0
        poor = self.acq_count == 126 and quality_new >= 47616

        if poor and not found:
            integer = 2 if (raw >> 20) & 1 else 1
            self.phase = (integer << 20) | (raw & 0xFFFFF)
            self.acq_count = 0
            self.count("false lock, phase moved by half a symbol")
        elif not tracking:
            if found:
                self.phase = max(0, min(PHASE_LIMIT - 1, raw))
                if self.phase != raw:
                    self.count("acquisition phase held at an end")
            elif 1 << 19 <= raw < 7 << 19:
                self.phase = raw
            else:
                integer = 1 if (raw >> 20) & 1 else 2
                self.phase = (integer << 20) | (raw & 0xFFFFF)
                self.count("acquisition phase moved by a symbol")
            if poor and not locked:
                self.acq_count = 95
                self.count("acquisition extended while the frame is confirmed")
            else:
                self.acq_count += 1
                if self.acq_count == TRACKING:
                    self.count("acquisition ended in tracking")
        else:
            if raw < 0:
                self.phase = 0
                self.acq_count = 0
                self.count("tracked phase held at 0")
            elif raw >= PHASE_LIMIT:
                self.phase = PHASE_LIMIT - 1
                self.acq_count = 0
                self.count("tracked phase held at the top")
            else:
                self.phase = raw
        self.integ = integ_new
        self.quality = quality_new
        self.last_decision = decisions[2]
        self.last_sample = slicer_input[2]


class Agc:
    """Per-line gain with peak-based adaptation."""

    def __init__(self):
        self.gain = GAIN_RESET
        self.events = None

    def count(self, name):
        if self.events is not None:
            self.events[name] += 1

    def scale(self, samples):
        g16 = self.gain >> 6
        products = [(x * g16 + 512) >> 10 for x in samples]
        out = [sat16(value) for value in products]
        if out != products:
            self.count("AGC output saturated")
        peak = max(abs(y) for y in out)
        error = 4096 - peak
        total = self.gain + ((error * g16) >> 12)
        self.gain = max(GAIN_MIN, min(GAIN_MAX, total))
        if self.gain != total:
            self.count("gain held at %s" % ("1/16" if total < GAIN_MIN else "its top"))
        return out
