"""SISO to MISO and back: each switch makes the next symbol read the grid fresh."""

from scenario import Medium

SEED = 404
OPTIONS = dict(channel=3)


def build(sc):
    sc.medium = Medium(sc.rng, paths=3, centre=0.0, spread=1.5, doppler=0.003)
    sc.load_sets([5])
    sc.configure(enable=1, shift=0)
    sc.settle()

    for miso, count in ((0, 5), (1, 5), (0, 5), (1, 1), (0, 1)):
        for _ in range(count):
            sc.symbol('1K', pp=2, miso=miso)
            sc.others(1, lengths=(30, 120))

    # a switch in PP8, with the phase running on across it
    sc.symbol('1K', pp=8, miso=1)
    sc.symbol('1K', pp=8, miso=0)
    sc.symbol('1K', pp=8, miso=0)

    sc.idle(600)
    sc.read_status(0x06, errors=0)
