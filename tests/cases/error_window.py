"""Errors near the end of the filter's lookahead: the estimates whose windows the error cut
off leave as zero with the error flag, and a symbol cut without an end strobe drains while the
bus stays idle."""

from scenario import Burst, Medium

SEED = 1515
OPTIONS = dict(channel=4)


def good(sc, size, pp, count):
    for _ in range(count):
        sc.symbol(size, pp=pp)
        sc.others(1, lengths=(20, 100))


def build(sc):
    sc.medium = Medium(sc.rng, paths=3, centre=0.0, spread=1.0, doppler=0.002)
    sc.load_sets([6, 7])
    sc.configure(enable=1, shift=0)
    sc.settle()

    # 8K PP7 (Dx = 24): valid missing at carrier 4,800
    good(sc, '8K', 7, 4)
    burst = sc.symbol('8K', pp=7, put=False)
    burst.insert(4800, Burst(1))
    sc.put(burst)
    good(sc, '8K', 7, 4)

    # 1K PP7: an error after the last pilot-bearing carrier (840) cuts no window
    burst = sc.symbol('1K', pp=7, put=False)
    burst.insert(846, Burst(1))
    sc.put(burst)
    good(sc, '1K', 7, 4)

    # 1K PP7: an early end of symbol just after a pilot-bearing carrier
    burst = sc.symbol('1K', pp=7, put=False)
    burst.cut(481)
    sc.put(burst)
    good(sc, '1K', 7, 4)

    # a symbol that stops without its end strobe, then nothing on the bus for 500 cycles
    burst = sc.symbol('1K', pp=6, put=False)
    burst.cut(600, eos=False)
    sc.put(burst)
    sc.idle(500)
    good(sc, '1K', 6, 4)

    # one missing valid cycle with the filter full
    burst = sc.symbol('2K', pp=6, put=False)
    burst.insert(1000, Burst(1))
    sc.put(burst)
    sc.idle(500)
    good(sc, '1K', 6, 4)

    sc.idle(600)
    sc.read_status(0x07, errors=5)
