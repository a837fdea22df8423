"""SISO to MISO and back: each switch makes the next symbol read the grid fresh. Then the
warm-up after each invalidation on a static MISO channel."""

from haarlem_ce_model import schedule
from scenario import STATUS, Medium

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
    after_ops(sc)
    static_warm_up(sc)


# Keeps the next symbol's NOEST events clear of the last STATUS access
def after_ops(sc):
    schedule(sc.ops)
    sc.idle_until(max(op.hi for op in sc.ops) + 320)


# With H1 = 1000 and H2 = 200 on every carrier and no noise, the first estimates after an
# invalidation are provisional and serve only as partners until their carriers come round.
def static_warm_up(sc):
    sc.medium = Medium.echoes([[0.0], [0.0]], [[1000 / sc.amplitude], [200 / sc.amplitude]])
    sc.noise = 0.0
    sc.configure(enable=0)
    sc.load_sets([4, 7])
    sc.configure(enable=1)
    sc.settle()

    # PP1 after a pattern change; NOEST is set during the first four symbols only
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

    # PP8: warm-up lasts 16 symbols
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
