"""SHIFT written during symbols, with positive, negative and extreme values, and strong
channels that saturate both transmitters in the rotation before the filter and in the
inverse rotation."""

import numpy as np

from scenario import SHIFT, Medium

SEED = 1111
OPTIONS = dict(channel=3)


def build(sc):
    sc.medium = Medium(sc.rng, paths=3, centre=3.0, spread=1.0, doppler=0.002)
    sc.load_sets([6, 7, 1])
    sc.configure(enable=1, shift=6)
    sc.settle()

    for _ in range(4):
        sc.symbol('1K', pp=4)
        sc.others(1)

    # each write lands in the middle of a symbol, which keeps its shift
    for value in (40, -25, 200, -32768, 32767, -1, 6, 6):
        start = sc.now
        sc.write(SHIFT, value & 0xFFFF, at=start + 300)
        sc.read(SHIFT, expect=value & 0xFFFF, at=start + 300)
        sc.symbol('1K', pp=4)
        sc.others(1)

    # The first transmitter is strong at the low carriers and the second at the
    # high ones. A shift of 3200 (128 modulo 1024) keeps the phasor at 1 on the
    # pilot-bearing carriers of PP6 and turns it by 45 degrees per carrier, so the
    # inverse rotation saturates every part of both estimates both ways.
    sc.medium = Medium.echoes(delays=([0.0, 0.6], [0.0, 0.6]), gains=([1.05, 1.05], [1.05, -1.05]))
    sc.amplitude = 2000.0
    sc.write(SHIFT, 3200)
    sc.read(SHIFT, expect=3200)
    sc.settle()
    for _ in range(4):
        sc.symbol('1K', pp=6)
        sc.others(1)

    # Both transmitters lie on the 45-degree diagonal, each strong where the other
    # is weak, so the pilots of PP2 stay within the input range. A shift of 192 turns
    # pilot-bearing carrier q by q * 45 degrees, and the odd ones drive the rotation
    # before the filter into both limits of each part, the first transmitter from
    # positive values and the second from negative ones. The full-band set passes the
    # rotated values through at phase 0.
    diagonal = 0.7 * np.exp(1j * np.pi / 4)
    sc.medium = Medium.echoes(
        delays=([-0.6, 0.0, 0.6], [-0.6, 0.0, 0.6]),
        gains=([diagonal / 2, diagonal, diagonal / 2], [diagonal / 2, -diagonal, diagonal / 2]))
    sc.write(SHIFT, 192)
    sc.read(SHIFT, expect=192)
    sc.settle()
    for _ in range(4):
        sc.symbol('1K', pp=2)
        sc.others(1)

    sc.idle(600)
    sc.read_status(0x06, errors=0)
