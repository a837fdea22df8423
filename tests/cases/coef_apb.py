"""Coefficient accesses against traffic, register decoding and readback while disabled, and
commands when the channel stops."""

from haarlem_ce_model import schedule
from scenario import COEF_ADDR, COEF_CMD, COEF_DATA, CTRL, ERRCNT, ID, STATUS, Medium

import coefficients

SEED = 707
OPTIONS = dict(channel=7)
UPPER = 0x5A3C9601


def build(sc):
    sc.medium = Medium(sc.rng, paths=3, centre=0.0, spread=0.8, doppler=0.002)

    # bits above the last tap are stored as well
    sc.load_sets([7], upper=UPPER)
    address = 7 * 32 + 5
    word = coefficients.word(7, 5, sc.taps, UPPER)
    sc.write(COEF_ADDR, address)
    sc.write(COEF_CMD, 0)
    for n in range(4):
        sc.read(COEF_DATA[n], expect=(word >> (32 * n)) & 0xFFFFFFFF)
    sc.read(COEF_ADDR, expect=address + 1)
    sc.coef_addr = address + 1
    sc.coef_data = [(word >> (32 * n)) & 0xFFFFFFFF for n in range(4)]

    # decoding
    sc.read(ID, expect=0x48434531)
    sc.write(ID, 0x12345678, slverr=False)
    sc.read(ID + 1, expect=0x48434531)
    sc.read(COEF_CMD, expect=0, slverr=False)
    sc.write(ERRCNT, 0xFFFF, slverr=False)
    sc.read(ERRCNT, expect=0)
    sc.read(0x018, expect=0, slverr=True)
    sc.read(0xFFC, expect=0, slverr=True)
    sc.write(0x040, 0xFFFFFFFF, slverr=True)
    sc.read(CTRL, expect=0)

    sc.configure(enable=1, shift=0)
    sc.settle()
    for _ in range(3):
        sc.symbol('1K', pp=7)
        sc.others(2)

    # RUNNING: the command is refused and COEF_ADDR stays
    sc.idle(200)
    sc.write(COEF_CMD, 1, slverr=True)
    sc.read(COEF_ADDR, expect=address + 1)
    sc.settle()
    for _ in range(3):
        sc.symbol('1K', pp=7)
        sc.others(2)

    # ENABLE cleared during a symbol: it completes, and BUSY refuses the command
    start = sc.now
    sc.write(CTRL, 7 << 4, at=start + 100)
    sc.write(COEF_CMD, 0, at=start + 100, slverr=True)
    sc.read(COEF_ADDR, expect=address + 1, at=start + 100)
    sc.read(STATUS, expect=0x08, mask=0x0C, at=start + 100)
    sc.symbol('2K', pp=7)
    sc.others(2)

    # not accepted: no estimates
    sc.symbol('1K', pp=7)
    sc.idle(400)

    # new filters for the first phases of set 7, taken from set 3
    sc.wait(sc.now)
    for r in range(6):
        sc.coef_write(7 * 32 + r, coefficients.word(3, r, sc.taps))
    sc.read(COEF_ADDR, expect=7 * 32 + 6)
    sc.read(STATUS, expect=0x00, mask=0x0C)

    sc.configure(enable=1)
    sc.settle()
    sc.frame()
    for _ in range(5):
        sc.symbol('1K', pp=7)
        sc.others(1)

    sc.idle(600)
    sc.read_status(0x06, errors=0)
    schedule(sc.ops)
    sc.idle_until(max(op.hi for op in sc.ops) + 320)
    stopped_channel(sc)


# Commands are refused while the last symbol is still being filtered, and accepted once
# ENABLE is cleared with no further symbol on the bus.
def stopped_channel(sc):
    sc.configure(enable=0)
    sc.load_sets([5, 6])
    sc.configure(enable=1)
    sc.settle()
    for _ in range(3):
        sc.symbol('1K', pp=2)
        sc.others(1)

    # ENABLE cleared during symbol A, and symbol B follows A with no gap. B is not
    # accepted, and a command sent just before B starts meets A's last carriers in the filter.
    a = sc.now
    sc.write(CTRL, sc.channel << 4, at=a + 300)
    sc.symbol('1K', pp=2)
    b = sc.now
    sc.write(COEF_CMD, 0, at=b - 100, slverr=True)
    sc.read(COEF_ADDR, expect=sc.coef_addr, at=b - 100)
    sc.symbol('1K', pp=2)
    sc.idle(400)
    sc.read(STATUS, expect=0x00, mask=0x0C)

    # running again, then the bus stops and ENABLE is cleared with no start of symbol after it
    sc.configure(enable=1)
    sc.settle()
    for _ in range(3):
        sc.symbol('1K', pp=2)
        sc.others(1)
    sc.idle(400)
    sc.write(CTRL, sc.channel << 4)
    sc.read(STATUS, expect=0x00, mask=0x0C)
    address = 6 * 32 + 3
    sc.write(COEF_ADDR, address)
    sc.write(COEF_CMD, 0, slverr=False)
    word = coefficients.word(6, 3, sc.taps)
    for n in range(4):
        sc.read(COEF_DATA[n], expect=(word >> (32 * n)) & 0xFFFFFFFF)
    sc.coef_addr = address + 1
    sc.coef_data = [(word >> (32 * n)) & 0xFFFFFFFF for n in range(4)]
    sc.coef_write(5 * 32 + 0, coefficients.word(6, 0, sc.taps))
    sc.read(COEF_ADDR, expect=5 * 32 + 1)

    # the new filter for phase 0 of set 5 is used from the next symbol on
    sc.configure(enable=1)
    sc.settle()
    sc.frame()
    for _ in range(4):
        sc.symbol('1K', pp=2)
        sc.others(1)
    sc.idle(600)
    sc.read_status(0x06, mask=0x07, errors=0)
