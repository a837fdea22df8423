"""PP1 to PP8 on small FFT sizes, each past its warm-up."""

from scenario import Medium

SEED = 303
OPTIONS = dict(channel=2)


def build(sc):
    sc.medium = Medium(sc.rng, paths=3, centre=0.0, spread=1.0, doppler=0.002)
    sc.load_sets([4, 1, 2, 3])
    sc.configure(enable=1, shift=0)
    sc.settle()

    for pp, size, miso in ((1, '1K', 1), (2, '1K', 1), (3, '1K', 0), (4, '1K', 1),
                           (5, '1K', 1), (6, '1K', 1), (7, '1K', 1), (8, '1K', 1)):
        dy = (4, 2, 4, 2, 4, 2, 4, 16)[pp - 1]
        sc.frame()
        for _ in range(2 * dy + 1):
            sc.symbol(size, pp=pp, miso=miso)
            sc.idle(int(sc.rng.integers(0, 12)))

    sc.idle(600)
    sc.read_status(0x06, errors=0)
