"""Symbols of ours with no gap between them, mixed with other channels and random idle time."""

from scenario import Medium

SEED = 1212

# A strong, fast-fading channel, so that inputs and estimates saturate
OPTIONS = dict(channel=6, amplitude=1900.0, noise=20.0)


def build(sc):
    sc.medium = Medium(sc.rng, paths=3, centre=0.0, spread=1.0, doppler=0.04, power=(0.9, 0.7))
    sc.load_sets([5])
    sc.configure(enable=1, shift=0)
    sc.settle(junk=True)

    for group in (1, 3, 2, 1, 4, 2, 1, 2):
        for _ in range(group):
            sc.symbol('1K', pp=2)
        sc.idle(int(sc.rng.integers(0, 300)), junk=True)
        sc.others(int(sc.rng.integers(0, 3)))
        sc.idle(int(sc.rng.integers(0, 50)), junk=True)

    # a size change with no gap
    sc.symbol('1K', pp=8)
    sc.symbol('2K', pp=8)
    sc.symbol('2K', pp=8)

    sc.idle(600, junk=True)
    sc.read_status(0x06, errors=0)
