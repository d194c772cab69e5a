import math

import numpy as np

INPUT_RATE = 3.75e6
CHANNEL_RATE = INPUT_RATE / 16

# channel sample n is taken at input sample 16n + 15 through a 256-tap filter
# whose centre is 127.5 samples back, so a burst that starts 120 input samples
# before 16s has its symbols centred on channel samples s, s + 1, ...
BURST_LEAD = 120


class Random:

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFFFFFFFFFF

    def next64(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
        return z ^ (z >> 31)

    def uniform(self):
        return (self.next64() >> 11) / float(1 << 53)

    def integer(self, low, high):
        return low + self.next64() % (high - low + 1)

    def gauss_pair(self):
        radius = math.sqrt(-2.0 * math.log(1.0 - self.uniform()))
        angle = 2.0 * math.pi * self.uniform()
        return radius * math.cos(angle), radius * math.sin(angle)

    def symbols(self, count, qpsk):
        mask = 3 if qpsk else 1
        return [self.next64() & mask for _ in range(count)]


def prototype():
    n = np.arange(256)
    taps = np.sinc((n - 127.5) / 32) * np.kaiser(256, 6.0)
    taps *= 32 * 32768 / taps.sum()
    coef = [int(v) for v in np.floor(taps + 0.5)]
    if max(coef) > 32767 or min(coef) < -32768:
        raise ValueError("prototype taps do not fit 16 bits")
    return coef


def preamble_bits(pre_bpsk, pre_qpsk, qpsk, count=16):
    if qpsk:
        return [(pre_qpsk >> (2 * i)) & 3 for i in range(count)]
    return [(pre_bpsk >> i) & 1 for i in range(count)]


def hz_to_offset(hz):
    return hz / CHANNEL_RATE


def noise(samples, sigma, seed):
    rng = Random(seed)
    out = np.zeros(samples, dtype=complex)
    for m in range(samples):
        level = sigma(m // 16) if callable(sigma) else sigma
        re, im = rng.gauss_pair()
        out[m] = level * complex(re, im)
    return out


def burst_wave(samples, burst):
    out = np.zeros(samples, dtype=complex)
    first = 16 * burst["start"] - BURST_LEAD
    values = []
    for bits in burst["symbols"]:
        re = 1 - 2 * (bits & 1)
        if burst["qpsk"]:
            values.append(complex(re, 1 - 2 * ((bits >> 1) & 1)) / math.sqrt(2))
        else:
            values.append(complex(re, 0))
    span = np.repeat(np.array(values), 64)
    m = np.arange(first, first + len(span))
    keep = (m >= 0) & (m < samples)
    frequency = -burst["channel"] / 32 + burst["offset"] / 16
    phase = 2 * np.pi * frequency * m + burst.get("phase", 0.0)
    out[m[keep]] = burst["amplitude"] * span[keep] * np.exp(1j * phase[keep])
    return out


def quantize(wave):
    re = np.floor(wave.real + 0.5)
    im = np.floor(wave.imag + 0.5)
    clipped = int(np.sum((re > 2047) | (re < -2048) | (im > 2047) | (im < -2048)))
    re = np.clip(re, -2048, 2047).astype(int)
    im = np.clip(im, -2048, 2047).astype(int)
    return [(int(a), int(b)) for a, b in zip(re, im)], clipped
