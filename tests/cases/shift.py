"""SHIFT written during symbols, with positive, negative and extreme values."""

from scenario import SHIFT, Medium

SEED = 1111
OPTIONS = dict(channel=3)


def build(sc):
    sc.medium = Medium(sc.rng, paths=3, centre=3.0, spread=1.0, doppler=0.002)
    sc.load_sets([6])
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

    sc.idle(600)
    sc.read_status(0x06, errors=0)
