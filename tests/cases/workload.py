"""Sustained 32K extended MISO traffic with other channels' bursts between our symbols."""

from scenario import Medium

SEED = 101
OPTIONS = dict(channel=5)


def build(sc):
    sc.medium = Medium(sc.rng, paths=4, centre=1.0, spread=2.0, doppler=0.003)
    sc.load_sets([1])
    sc.configure(enable=1, shift=32)
    sc.settle()

    # PP2 has Dy = 2, so four data symbols warm the grid up
    for n in range(5):
        if n == 4:
            sc.measure()
        if n == 2:
            sc.wait(sc.now + 10000)
            sc.read_status(0x0E, errors=0)
        sc.symbol('32K', pp=2, ext=1)
        sc.others(3, lengths=(50, 300))

    sc.idle(600)
    sc.read_status(0x06, errors=0)
