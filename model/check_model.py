#!/usr/bin/env python3
"""Self-test of the Walnut-RX reference model; exits non-zero on any failure."""

import cmath
import math
import random
import sys

import walnut_model as model
from channel import Channel

failures = []


def check(condition, message):
    print("%s  %s" % ("pass" if condition else "FAIL", message))
    if not condition:
        failures.append(message)


def constellation(scale, degrees):
    """The nine duobinary points of one polarization, rotated and rounded."""
    turn = cmath.exp(1j * math.radians(degrees))
    points = []
    for real in (-1, 0, 1):
        for imag in (-1, 0, 1):
            value = complex(real, imag) * scale * turn
            points.append((math.floor(value.real + 0.5), math.floor(value.imag + 0.5)))
    return points


def phase_sum(degrees):
    return sum(model.phase_error(real, imag) for real, imag in constellation(32, degrees))


def run_clean(start_phase, words, config=None):
    """Noiseless channel without dispersion or polarization rotation."""
    channel = Channel(77, start_phase=start_phase, drift=0.0, scale=16.0, rotation=0.0,
                      dispersion=(0.0, 1.0, 0.0), noise=0.0)
    receiver = model.Receiver(config or model.Config())
    previous = [0] * model.SYMBOLS
    errors = []
    for _ in range(words):
        data, nibbles = channel.word(1)
        result = receiver.step(1, data)
        sent = sum(n << (4 * m) for m, n in enumerate([previous[7]] + nibbles[:7]))
        previous = nibbles
        if result.qualified:
            errors.append(min(bin(result.bits ^ sent).count("1"),
                              bin(result.bits ^ model.swap_iq(sent)).count("1")))
    return receiver, errors


def main():
    # Table and packing
    check(model.COS[0] == 255 and model.SIN[0] == 0 and model.SIN[64] == 255
          and model.COS[128] == -255 and model.SIN[192] == -255, "rotator table corners")
    check(model.COS[32] == 180 and model.SIN[32] == 180, "rotator table at 45 degrees")
    pick = random.Random(5)
    symbols = [tuple(pick.randrange(-32, 32) for _ in range(4)) for _ in range(8)]
    check(model.unpack_word(model.pack_word(symbols)) == symbols, "sample word packing")
    check(model.swap_iq(0x00000001) == 0x2 and model.swap_iq(0x80000000) == 0x40000000,
          "IQ swap bit order")

    # Phase detector
    check(all(model.phase_error(r, i) == 0 for r, i in constellation(32, 0)),
          "phase error is zero on every point at 0 degrees")
    edge = model.phase_error(*constellation(32, 40)[7])
    corner = model.phase_error(*constellation(32, 40)[8])
    check(abs(edge - 20.6) <= 1 and abs(corner - 41) <= 1,
          "edge and corner at 40 degrees give %d and %d" % (edge, corner))
    check(phase_sum(40) > 0 and phase_sum(-40) < 0, "pulls back to 0 from +-40 degrees")
    check(phase_sum(50) < 0 and phase_sum(-50) > 0, "pulls on to +-90 from +-50 degrees")

    # Channel with a cross phase and an amplitude step
    (a, b), (c, d) = Channel(3, rotation=15.0, rotation_phase=90.0).jones
    check(abs(abs(a) ** 2 + abs(c) ** 2 - 1) < 1e-12 and abs(a * b + c.conjugate() * d) < 1e-12
          and abs(c.imag) > 0.25, "polarization rotation with a cross phase is unitary and complex")
    plain = Channel(9, scale=8.0, noise=0.0)
    stepped = Channel(9, scale=8.0, noise=0.0, step_symbol=2 * model.SYMBOLS, step_gain=2.0)
    before = [plain.word(1)[0] == stepped.word(1)[0] for _ in range(2)]
    doubled = True
    for _ in range(2):
        weak = model.unpack_word(plain.word(1)[0])
        strong = model.unpack_word(stepped.word(1)[0])
        for weak_symbol, strong_symbol in zip(weak, strong):
            doubled &= all(abs(2 * x - y) <= 1 for x, y in zip(weak_symbol, strong_symbol))
    check(all(before) and doubled, "amplitude step doubles the samples from its symbol on")

    # Clean signal through the identity taps
    receiver, errors = run_clean(0, 300)
    check(len(errors) == 299 and sum(errors) == 0,
          "identity taps decode a clean signal without errors (%d bit errors)" % sum(errors))

    # Carrier loop from 30 degrees
    receiver, errors = run_clean(30, 600)
    residual = (30 - receiver.phase * 360.0 / model.TURN + 45) % 90 - 45
    check(abs(residual) < 3 and sum(errors[-300:]) == 0,
          "loop locks from 30 degrees (residual %.1f degrees)" % residual)

    # Tap engine timing in all-valid traffic
    for period, first, spacing in ((64, 95, 66), (18, 49, 20), (1, 32, 19), (0, 32, 19)):
        receiver, _ = run_clean(0, 400, model.Config(tap_period=period))
        commits = receiver.commits
        gaps = {b - a for a, b in zip(commits, commits[1:])}
        check(commits[0] == first and gaps == {spacing},
              "TAP_PERIOD %d commits at edge %d, then every %s" % (period, commits[0], sorted(gaps)))

    print("%d failures" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
