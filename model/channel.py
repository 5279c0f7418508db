"""Duobinary transmitter, dual-polarization channel and 6-bit ADC for Walnut-RX stimulus."""

import cmath
import math
import random

from walnut_model import SYMBOLS, pack_word


class Prbs31:
    """PRBS31 (x^31 + x^28 + 1), one bit per call."""

    def __init__(self, seed):
        self.state = seed & 0x7FFFFFFF or 1

    def next(self):
        bit = ((self.state >> 30) ^ (self.state >> 27)) & 1
        self.state = ((self.state << 1) | bit) & 0x7FFFFFFF
        return bit


class Channel:
    """Turns a precoded PRBS per tributary into sample words.

    The stream advances only in valid words, since gaps in adc_valid hold data
    back rather than drop it. Invalid words are filled with random samples.
    """

    def __init__(self, seed, start_phase=0.0, drift=0.03, scale=15.0,
                 rotation=15.0, rotation_phase=0.0, dispersion=(0.02 + 0.03j, 1.0, -0.01 + 0.04j),
                 noise=0.5, step_symbol=None, step_gain=1.0):
        self.random = random.Random(seed)
        self.sources = [Prbs31(self.random.getrandbits(31)) for _ in range(4)]
        self.precoded = [0, 0, 0, 0]
        self.levels = [-1, -1, -1, -1]
        self.phase = math.radians(start_phase)
        self.phase_step = math.radians(drift) / SYMBOLS
        self.scale = scale
        self.step_symbol = step_symbol
        self.step_gain = step_gain
        self.symbols = 0

        # A phase on the cross terms makes the XY and YX taps complex
        angle = math.radians(rotation)
        if rotation_phase:
            cross = cmath.exp(1j * math.radians(rotation_phase))
            self.jones = ((math.cos(angle), -math.sin(angle) / cross),
                          (math.sin(angle) * cross, math.cos(angle)))
        else:
            self.jones = ((math.cos(angle), -math.sin(angle)), (math.sin(angle), math.cos(angle)))
        self.dispersion = dispersion
        self.noise = noise
        self.history = []
        self.pending = [self._transmit() for _ in range(len(dispersion))]

    def _transmit(self):
        bits = []
        shaped = []
        for q in range(4):
            bit = self.sources[q].next()
            self.precoded[q] ^= bit
            level = 2 * self.precoded[q] - 1
            shaped.append((level + self.levels[q]) / 2)
            self.levels[q] = level
            bits.append(bit)
        return (complex(shaped[0], shaped[1]), complex(shaped[2], shaped[3]), bits)

    def _quantize(self, value):
        level = math.floor(value * self.scale + self.random.gauss(0.0, self.noise) + 0.5)
        return max(-32, min(31, level))

    def symbol(self):
        """Next received symbol as (XI, XQ, YI, YQ) counts, and its four bits."""
        # Dispersion centred on the middle tap
        taps = self.dispersion
        window = self.pending
        x = sum(taps[i] * window[len(taps) - 1 - i][0] for i in range(len(taps)))
        y = sum(taps[i] * window[len(taps) - 1 - i][1] for i in range(len(taps)))
        bits = window[len(taps) // 2][2]
        self.pending = window[1:] + [self._transmit()]

        # Polarization rotation and carrier
        (a, b), (c, d) = self.jones
        carrier = cmath.exp(1j * self.phase)
        self.phase += self.phase_step
        x, y = (a * x + b * y) * carrier, (c * x + d * y) * carrier

        # Amplitude step at the receiver input
        if self.symbols == self.step_symbol:
            self.scale *= self.step_gain
        self.symbols += 1

        samples = tuple(self._quantize(value) for value in (x.real, x.imag, y.real, y.imag))
        return samples, bits

    def word(self, valid):
        """Sample word and the bit nibble of each of its symbols."""
        if not valid:
            samples = [tuple(self.random.randrange(-32, 32) for _ in range(4))
                       for _ in range(SYMBOLS)]
            return pack_word(samples), [0] * SYMBOLS
        symbols = [self.symbol() for _ in range(SYMBOLS)]
        nibbles = [sum(bit << q for q, bit in enumerate(bits)) for _, bits in symbols]
        return pack_word([samples for samples, _ in symbols]), nibbles
