"""Warm-up after each grid invalidation on a static MISO channel: the first estimates are
provisional and serve only as partners until their carriers are estimated again."""

from haarlem_ce_model import schedule
from scenario import STATUS, Medium

SEED = 1414
OPTIONS = dict(channel=5, amplitude=900.0, noise=0.0)


# Keeps the next symbol's NOEST events clear of the last STATUS access
def after_ops(sc):
    schedule(sc.ops)
    sc.idle_until(max(op.hi for op in sc.ops) + 320)


def build(sc):
    # H1 = 1000 and H2 = 200 on every carrier
    sc.medium = Medium.echoes([[0.0], [0.0]], [[1000 / 900], [200 / 900]])
    sc.load_sets([4, 5, 7])
    sc.configure(enable=1, shift=0)
    sc.settle()

    # PP1 from a fresh grid; NOEST is set during the first four symbols only
    for _ in range(4):
        sc.symbol('1K', pp=1)
        sc.idle(20)
    after_ops(sc)
    sc.read(STATUS, expect=0x06, mask=0x06)
    sc.write(STATUS, 0x02)
    after_ops(sc)
    for _ in range(6):
        sc.symbol('1K', pp=1)
        sc.idle(20)
    after_ops(sc)
    sc.write(STATUS, 0x02)
    sc.read(STATUS, expect=0x04, mask=0x06)

    # PP8 after a pattern change: warm-up lasts 16 symbols
    after_ops(sc)
    sc.frame()
    for _ in range(34):
        sc.symbol('1K', pp=8)
        sc.idle(20)
    after_ops(sc)
    sc.write(STATUS, 0x02)
    sc.read(STATUS, expect=0x04, mask=0x06)

    # PP7 with a pilot on q = 0 first, so the first partner is q = 1
    after_ops(sc)
    sc.frame()
    for _ in range(9):
        sc.symbol('1K', pp=7)
        sc.idle(20)
    sc.idle(400)
    sc.read_status(0x06, mask=0x07, errors=0)
