"""Frames whose length is not a multiple of Dy: the P2 symbols after the frame start read the
grid, and one phase waits across the frame boundary, so its extrapolation reaches the weight cap."""

from haarlem_ce_model import schedule
from scenario import P2, STATUS, Medium

SEED = 1313
OPTIONS = dict(channel=3)


# Keeps the next symbol's NOEST events clear of the last STATUS access
def after_ops(sc):
    schedule(sc.ops)
    sc.idle_until(max(op.hi for op in sc.ops) + 320)


def frame(sc, pp, dy, data_symbols):
    sc.frame()
    sc.symbol('1K', pp=pp, kind=P2)
    for l in range(1, data_symbols + 1):
        sc.symbol('1K', pp=pp, phase=l % dy)


def build(sc):
    sc.medium = Medium(sc.rng, paths=3, centre=0.0, spread=1.0, doppler=0.002)
    sc.load_sets([4, 5])
    sc.configure(enable=1, shift=0)
    sc.settle()

    # PP1: 61 symbols, so l = 60 has phase 0 and the next frame's P2 symbol has phase 0 too
    frame(sc, 1, 4, 60)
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
    frame(sc, 8, 16, 50)
    frame(sc, 8, 16, 20)
    sc.idle(400)
    sc.write(STATUS, 0x02)
    sc.read_status(0x04, mask=0x07, errors=0)
