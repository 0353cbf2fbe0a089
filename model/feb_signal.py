from dataclasses import dataclass

import numpy as np

from feb_model import KIND_DOWN, KIND_START, KIND_UP, TS_MASK

SYMBOL = 512
UP_SYMBOLS = 8
PREAMBLE = 10


@dataclass
class Packet:
    tag: int
    ts0: int
    freq: float
    delay: int
    rate: float = 0.0
    amplitude: float = 6000.0

    # the chirp itself starts delay samples before the start window
    def waveform(self, times):
        tau = np.asarray(times, dtype=np.int64) - (self.ts0 - self.delay)
        inside = (tau >= 0) & (tau < PREAMBLE * SYMBOL)
        local = np.mod(tau, SYMBOL)
        chirp_phase = np.mod(local * local + 512 * local, 1024) / 1024.0
        chirp_phase = np.where(tau >= UP_SYMBOLS * SYMBOL, -chirp_phase, chirp_phase)
        t = tau.astype(np.float64)
        offset_phase = (self.freq * t + self.rate * (t * t / (2 * SYMBOL) - t / 2)) / SYMBOL
        signal = self.amplitude * np.exp(2j * np.pi * (chirp_phase + offset_phase))
        return np.where(inside, signal, 0)

    def kind(self, k):
        if k == 0:
            return KIND_START
        return KIND_UP if k < UP_SYMBOLS else KIND_DOWN

    def window_ts(self, k):
        return (self.ts0 + SYMBOL * k) & TS_MASK

    def tone(self, k):
        centre = self.freq + self.rate * k
        if k < UP_SYMBOLS:
            return centre + self.delay
        return centre - self.delay

    def coarse(self, k):
        return int(np.floor(self.tone(k) + 0.5)) % SYMBOL

    def expected(self):
        return {"cfo": self.freq + 8.5 * self.rate, "sto": float(self.delay), "rate": self.rate}


class Scene:
    def __init__(self, packets, noise=100.0, seed=1):
        self.packets = packets
        self.noise = noise
        self.seed = seed

    def samples(self, ts):
        times = np.arange(ts, ts + SYMBOL)
        total = np.zeros(SYMBOL, dtype=np.complex128)
        for packet in self.packets:
            total += packet.waveform(times)
        rng = np.random.default_rng([self.seed, ts])
        total += self.noise * (rng.standard_normal(SYMBOL) + 1j * rng.standard_normal(SYMBOL))
        re = np.clip(np.rint(total.real), -32768, 32767).astype(int)
        im = np.clip(np.rint(total.imag), -32768, 32767).astype(int)
        return [(int(a), int(b)) for a, b in zip(re, im)]
