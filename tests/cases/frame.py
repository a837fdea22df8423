"""T2 frames with P2 and frame closing symbols, and the edge carriers of every pattern."""

from scenario import CLOSING, P2, Header, Medium

SEED = 1010
OPTIONS = dict(channel=2)


def build(sc):
    sc.medium = Medium(sc.rng, paths=3, centre=0.0, spread=1.0, doppler=0.003)
    sc.load_sets([0, 5, 6, 7])
    sc.configure(enable=1, shift=0)
    sc.settle()

    # frames of five data symbols in PP3 (Dy = 4)
    for _ in range(2):
        sc.frame()
        sc.symbol('1K', pp=3, kind=P2)
        for _ in range(5):
            sc.symbol('1K', pp=3)
        sc.symbol('1K', pp=3, kind=CLOSING)
        sc.others(2)
    sc.frame()
    sc.symbol('1K', pp=3, kind=P2)
    for _ in range(2):
        sc.symbol('1K', pp=3)

    # For every pattern, a pilot on q = 0 whose partner q = 1 was a pilot of
    # the previous symbol, then the same at q = P_last. The frame starts let
    # the phase step back without a fresh grid.
    for pp in range(1, 9):
        geometry = Header(fft=0, pp=pp - 1)
        dy = geometry.dy
        last = geometry.p_last % dy
        sc.symbol('1K', pp=pp, phase=1 % dy, frame_start=1)
        sc.symbol('1K', pp=pp, phase=0, frame_start=1)
        sc.symbol('1K', pp=pp, phase=(last - 1) % dy, frame_start=1)
        sc.symbol('1K', pp=pp, phase=last)
        sc.others(1)

    sc.idle(600)
    sc.read_status(0x06, errors=0)
