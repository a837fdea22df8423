"""T2 frames with P2 and frame closing symbols, the edge carriers of every pattern, and frames
whose length is not a multiple of Dy."""

from haarlem_ce_model import schedule
from scenario import CLOSING, P2, STATUS, Header, Medium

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
    after_ops(sc)
    short_frames(sc)


# Keeps the next symbol's NOEST events clear of the last STATUS access
def after_ops(sc):
    schedule(sc.ops)
    sc.idle_until(max(op.hi for op in sc.ops) + 320)


def frame_of(sc, pp, dy, data_symbols):
    sc.frame()
    sc.symbol('1K', pp=pp, kind=P2)
    for l in range(1, data_symbols + 1):
        sc.symbol('1K', pp=pp, phase=l % dy)


# The P2 symbols after each frame start read the grid, and in PP8 one phase waits
# across the frame boundary long enough to reach the weight cap.
def short_frames(sc):
    sc.write(STATUS, 0x02)
    after_ops(sc)

    # PP1: 61 symbols, so l = 60 has phase 0 and the next frame's P2 symbol has phase 0 too
    frame_of(sc, 1, 4, 60)
    sc.idle(400)
    sc.write(STATUS, 0x02)
    sc.read(STATUS, expect=0x04, mask=0x06)
    after_ops(sc)
    sc.frame()
    sc.symbol('1K', pp=1, kind=P2)
    for l in range(1, 9):
        sc.symbol('1K', pp=1, phase=l % 4)
    sc.idle(400)
    sc.read(STATUS, expect=0x04, mask=0x06)

    # PP8: 51 symbols with one P2 symbol, then the next frame
    after_ops(sc)
    frame_of(sc, 8, 16, 50)
    frame_of(sc, 8, 16, 20)
    sc.idle(400)
    sc.write(STATUS, 0x02)
    sc.read_status(0x04, mask=0x07, errors=0)
