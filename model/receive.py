# Interpolator, timing loop and AGC reference model


def sat16(value):
    return max(-32768, min(32767, value))


def weights(mu):
    """Farrow weights m1, m2, m3 of a fraction mu (0 to 1023), in units of 2^-14."""
    return (8 * mu) // 3, (mu * mu) // 128, ((mu * mu * mu) // 131072) // 3


class Interpolator:
    """Cubic Lagrange interpolator and Mueller-Muller timing loop of one line."""

    def __init__(self):
        self.stored = [0] * 5
        self.phase = 1 << 21
        self.integ = 0
        self.acq_count = 0
        self.quality = 0
        self.last_decision = 0
        self.last_sample = 0
        self.m = (0, 0, 0)

    def samples(self, residual):
        """Three symbol-spaced samples of a block of six residuals."""
        window = self.stored + list(residual)
        self.stored = list(residual[1:6])
        ip = self.phase >> 20
        m1, m2, m3 = self.m
        out = []
        for k in range(3):
            j = 2 * k + ip
            a, b, c, d = window[j:j + 4]
            c1 = -2 * a - 3 * b + 6 * c - d
            c2 = a - 2 * b + c
            c3 = -a + 3 * b - 3 * c + d
            out.append(sat16(b + ((c1 * m1 + c2 * m2 + c3 * m3 + 8192) >> 14)))
        return out

    def update(self, decisions, slicer_input):
        """Loop update from the slicer's results of the visit."""
        previous_a = [self.last_decision] + list(decisions[:2])
        previous_s = [self.last_sample] + list(slicer_input[:2])
        error = sum(previous_a[k] * slicer_input[k] - decisions[k] * previous_s[k] for k in range(3))
        quality_block = sum(min(abs(s - 4096 * a), 2047) for s, a in zip(slicer_input, decisions))

        tracking = self.acq_count == 127
        proportional = error * (2 if tracking else 8)
        integral = error >> (6 if tracking else 2)

        integ_new = max(-131072, min(131071, self.integ + integral))
        raw = self.phase + proportional + integ_new
        quality_new = self.quality + quality_block if 96 <= self.acq_count <= 126 else 0

        if self.acq_count == 126 and quality_new >= 47616:
            integer = 2 if (raw >> 20) & 1 else 1
            self.phase = (integer << 20) | (raw & 0xFFFFF)
            self.acq_count = 0
        elif not tracking:
            integer = 1 if (raw >> 20) & 1 else 2
            self.phase = (integer << 20) | (raw & 0xFFFFF)
            self.acq_count += 1
        else:
            if raw < 0:
                self.phase = 0
                self.acq_count = 0
            elif raw >= 1 << 22:
                self.phase = (1 << 22) - 1
                self.acq_count = 0
            else:
                self.phase = raw
        self.integ = integ_new
        self.quality = quality_new
        self.m = weights((self.phase >> 10) & 1023)
        self.last_decision = decisions[2]
        self.last_sample = slicer_input[2]


class Agc:
    """Per-line gain with peak-based adaptation."""

    def __init__(self):
        self.gain = 65536

    def scale(self, samples):
        g16 = self.gain >> 6
        out = [sat16((x * g16 + 512) >> 10) for x in samples]
        peak = max(abs(y) for y in out)
        error = 4096 - peak
        self.gain = max(4096, min(4194303, self.gain + ((error * g16) >> 12)))
        return out
