"""Every FFT size in normal carrier mode, and 8K, 16K and 32K extended."""

from scenario import Medium

SEED = 202
OPTIONS = dict(channel=1)


def build(sc):
    sc.medium = Medium(sc.rng, paths=3, centre=0.5, spread=1.5, doppler=0.002)
    sc.load_sets([5, 6])
    sc.configure(enable=1, shift=3)
    sc.settle()

    for size, pp, miso, count in (('1K', 4, 1, 3), ('2K', 2, 0, 1), ('4K', 4, 1, 1)):
        sc.frame()
        for _ in range(count):
            sc.symbol(size, pp=pp, miso=miso)
            sc.others(2, lengths=(20, 200))

    for size, ext, pp, miso in (('8K', 0, 2, 1), ('8K', 1, 8, 1), ('16K', 0, 4, 0),
                                ('16K', 1, 2, 1), ('32K', 0, 2, 1), ('32K', 1, 4, 1)):
        sc.frame()
        sc.symbol(size, pp=pp, ext=ext, miso=miso)
        sc.others(2, lengths=(20, 200))

    sc.idle(600)
    sc.read_status(0x06, errors=0)
