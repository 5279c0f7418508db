"""Bit-exact reference model of the Walnut-RX receiver, one input word per step."""

import math
import os
import re

SYMBOLS = 8
SLICES = 4
TRIBUTARIES = 4
COMPONENTS = 8
TURN = 1 << 24


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return -magnitude if value < 0 else magnitude


# Rotator table
COS = [round_half_away(255 * math.cos(2 * math.pi * i / 256)) for i in range(256)]
SIN = [round_half_away(255 * math.sin(2 * math.pi * i / 256)) for i in range(256)]


def read_taps(root=None):
    """Return WALNUT_TAPS from the build configuration header."""
    root = root or os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    path = os.path.join(root, "rtl", "walnut_config.vh")
    with open(path) as handle:
        match = re.search(r"`define\s+WALNUT_TAPS\s+(\d+)", handle.read())
    if not match or int(match.group(1)) not in (2, 3):
        raise ValueError("no valid WALNUT_TAPS in " + path)
    return int(match.group(1))


# Sample word packing

def unpack_word(data):
    symbols = []
    for j in range(SYMBOLS):
        field = data >> (24 * j)
        symbols.append(tuple(wrap(field >> (6 * q), 6) for q in range(TRIBUTARIES)))
    return symbols


def pack_word(symbols):
    data = 0
    for j, symbol in enumerate(symbols):
        for q, value in enumerate(symbol):
            data |= (value & 0x3F) << (24 * j + 6 * q)
    return data


# Per-symbol arithmetic

def decide(value):
    if value >= 16:
        return 32
    if value < -16:
        return -32
    return 0


def sign(value):
    return 1 if value >= 0 else -1


def phase_error(real, imag):
    a = abs(real)
    b = abs(imag)
    ring = max(a, b) + (min(a, b) >> 1)
    if ring < 16:
        return 0
    if ring < 40:
        return sign(real) * imag if a >= b else -sign(imag) * real
    return sign(real) * imag - sign(imag) * real


def rotate(real, imag, cosine, sine):
    return (sat((real * cosine + imag * sine + 128) >> 8, 8),
            sat((imag * cosine - real * sine + 128) >> 8, 8))


def rotate_back(real, imag, cosine, sine):
    return (sat((real * cosine - imag * sine + 128) >> 8, 6),
            sat((imag * cosine + real * sine + 128) >> 8, 6))


def identity_taps(taps):
    active = [[0] * COMPONENTS for _ in range(taps)]
    active[1][0] = 256
    active[1][6] = 256
    return active


class Config:
    def __init__(self, kp=7, ki=0, tap_period=64, mu=1, cap_mode=0, taps=3):
        self.kp = kp & 0xF
        self.ki = ki & 0xF
        self.tap_period = tap_period & 0x3FF
        self.mu = mu & 0x1F
        self.cap_mode = cap_mode & 1
        self.taps = taps


class Result:
    def __init__(self, qualified, bits, capture, phase_sum, phase_index):
        self.qualified = qualified
        self.bits = bits
        self.capture = capture
        self.phase_sum = phase_sum
        self.phase_index = phase_index


class Receiver:
    """Walnut-RX with IQ_SWAP clear, stepped once per presented word."""

    def __init__(self, config):
        self.config = config
        taps = config.taps

        # Datapath history
        self.word = 0
        self.previous_valid = False
        self.previous_symbols = [(0, 0, 0, 0)] * SYMBOLS
        self.accumulator_history = []

        # Carrier loop
        self.integral = 0
        self.phase = 0

        # Tap engine
        self.active = identity_taps(taps)
        self.shadow = [row[:] for row in self.active]
        self.master = [[0] * COMPONENTS for _ in range(taps)]
        self.master[1][0] = 1 << 20
        self.master[1][6] = 1 << 20
        self.accumulators = [[[0] * COMPONENTS for _ in range(taps)] for _ in range(SLICES)]
        self.count = 0
        self.busy = False
        self.snap_edge = None
        self.next_edge = 0
        self.gradients = {}
        self.commits = []

    # Tap-update engine, one clock edge

    def _edge(self, edge):
        gradient = self.gradients.pop(edge - 13, None)
        if gradient is not None:
            for k in range(SLICES):
                for j in range(self.config.taps):
                    row = self.accumulators[k][j]
                    for c in range(COMPONENTS):
                        row[c] = wrap(row[c] + gradient[k][j][c], 24)
            self.count += 1

        if edge == self.snap_edge:
            self._update_master()
            self.accumulators = [[[0] * COMPONENTS for _ in range(self.config.taps)]
                                 for _ in range(SLICES)]
            self.count = 0

        if not self.busy and self.count >= max(self.config.tap_period, 1):
            self.snap_edge = edge + 2
            self.busy = True

        if self.busy and edge == self.snap_edge + 16:
            self.active = [row[:] for row in self.shadow]
            self.busy = False
            self.commits.append(edge)

    def _update_master(self):
        for j in range(self.config.taps):
            for c in range(COMPONENTS):
                total = sum(self.accumulators[k][j][c] for k in range(SLICES))
                self.master[j][c] = sat(self.master[j][c] - (total >> self.config.mu), 24)
                self.shadow[j][c] = sat((self.master[j][c] + (1 << 11)) >> 12, 10)

    # One input word

    def step(self, valid, data):
        t = self.word
        config = self.config
        qualified = bool(valid) and self.previous_valid
        symbols = unpack_word(data)
        window = self.previous_symbols[6:] + symbols

        while self.next_edge <= t + 2:
            self._edge(self.next_edge)
            self.next_edge += 1
        active = self.active

        history = self.accumulator_history
        phase_index = (history[t - 9] >> 16) if t >= 9 else 0
        cosine = COS[phase_index]
        sine = SIN[phase_index]

        bits = 0
        capture = 0
        phase_sum = 0
        errors = []
        for m in range(SYMBOLS):
            # Butterfly FFE
            sxr = sxi = syr = syi = 0
            for j in range(config.taps):
                xi, xq, yi, yq = window[m - j + 2]
                hxxr, hxxi, hxyr, hxyi, hyxr, hyxi, hyyr, hyyi = active[j]
                sxr += hxxr * xi - hxxi * xq + hxyr * yi - hxyi * yq
                sxi += hxxr * xq + hxxi * xi + hxyr * yq + hxyi * yi
                syr += hyxr * xi - hyxi * xq + hyyr * yi - hyyi * yq
                syi += hyxr * xq + hyxi * xi + hyyr * yq + hyyi * yi
            y = [sat((value + 64) >> 7, 10) for value in (sxr, sxi, syr, syi)]

            # Rotator
            zxr, zxi = rotate(y[0], y[1], cosine, sine)
            zyr, zyi = rotate(y[2], y[3], cosine, sine)
            z = (zxr, zxi, zyr, zyi)

            # Slicer, decoder and error
            levels = [decide(value) for value in z]
            for q in range(TRIBUTARIES):
                if levels[q] == 0:
                    bits |= 1 << (4 * m + q)
            error = [sat(z[q] - levels[q], 6) for q in range(TRIBUTARIES)]
            errors.append(rotate_back(error[0], error[1], cosine, sine)
                          + rotate_back(error[2], error[3], cosine, sine))

            phase_sum += phase_error(zxr, zxi) + phase_error(zyr, zyi)

            # Capture word
            if config.cap_mode:
                captured = window[m + 2]
            else:
                captured = z
            for q in range(TRIBUTARIES):
                capture |= (captured[q] & 0xFF) << (32 * m + 8 * q)

        # Carrier loop
        turn_mask = TURN - 1
        error_sum = phase_sum if qualified else 0
        self.integral = (self.integral + (error_sum << config.ki)) & turn_mask
        proportional = ((error_sum << config.kp) + self.integral) & turn_mask
        self.phase = (self.phase + proportional) & turn_mask
        history.append(self.phase)

        # Gradients for the edge t + 13
        if qualified:
            gradient = []
            for k in range(SLICES):
                per_slice = []
                for j in range(config.taps):
                    row = [0] * COMPONENTS
                    for s in range(2):
                        m = 2 * k + s
                        exr, exi, eyr, eyi = errors[m]
                        xi, xq, yi, yq = window[m - j + 2]
                        for base, er, ei, sr, si in ((0, exr, exi, xi, xq), (2, exr, exi, yi, yq),
                                                     (4, eyr, eyi, xi, xq), (6, eyr, eyi, yi, yq)):
                            row[base] += er * sr + ei * si
                            row[base + 1] += ei * sr - er * si
                    per_slice.append(row)
                gradient.append(per_slice)
            self.gradients[t] = gradient

        self.previous_symbols = symbols
        self.previous_valid = bool(valid)
        self.word += 1
        return Result(qualified, bits if qualified else 0, capture if qualified else 0,
                      error_sum, phase_index)


def swap_iq(bits):
    """Exchange bits 4m and 4m+1, and 4m+2 and 4m+3, as IQ_SWAP does."""
    even = bits & 0x55555555
    odd = bits & 0xAAAAAAAA
    return (even << 1) | (odd >> 1)
