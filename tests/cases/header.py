"""Header changes between symbols, and invalid headers."""

from scenario import Header, Medium

SEED = 808
OPTIONS = dict(channel=0)


def invalid(sc, length=40, **fields):
    sc.raw_symbol(Header(**fields).encode(), length)
    sc.idle(20)


def build(sc):
    sc.medium = Medium(sc.rng, paths=3, centre=0.0, spread=1.0, doppler=0.002)
    sc.load_sets([5, 6, 1])
    sc.configure(enable=1, shift=0)
    sc.settle()

    for _ in range(3):
        sc.symbol('1K', pp=2)
    invalid(sc, fft=6, pp=1)
    for _ in range(2):
        sc.symbol('1K', pp=2)

    # pattern change
    sc.frame()
    for _ in range(2):
        sc.symbol('1K', pp=4)
    invalid(sc, fft=7, pp=3)
    invalid(sc, fft=0, ext=1, pp=3)

    # FFT size change
    sc.frame()
    for _ in range(2):
        sc.symbol('2K', pp=4)
    invalid(sc, fft=1, pp=3, type=3)

    # MISO change, and a coefficient set change that keeps the grid
    for _ in range(2):
        sc.symbol('2K', pp=4, miso=0)
    sc.frame()
    sc.symbol('1K', pp=2, coef_set=5)
    sc.symbol('1K', pp=2, coef_set=1)
    sc.symbol('1K', pp=2, coef_set=1)
    invalid(sc, fft=5, pp=0)
    invalid(sc, fft=5, ext=1, pp=0)
    invalid(sc, fft=0, pp=1, phase=2)
    invalid(sc, fft=0, pp=0, phase=4, type=1)

    # a valid header whose first index is not 0
    burst = sc.symbol('1K', pp=2, put=False)
    burst.drop(0, 5)
    burst.sos[0] = 1
    sc.put(burst)
    sc.idle(30)

    # carrier mode change
    sc.frame()
    sc.symbol('8K', pp=4)
    sc.symbol('8K', pp=4, ext=1)
    sc.frame()
    for _ in range(3):
        sc.symbol('1K', pp=2)

    sc.idle(600)
    sc.read_status(0x07, errors=9)
